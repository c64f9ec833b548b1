`timescale 1ns/1ps

module sram_reads_tb;

  localparam int MACROS = 7;
  localparam int REPORTED = 10;

  txd_tb bench ();

  int rec_beats = 0;
  int rec_unknown = 0;
  int ec_beats = 0;
  int ec_unknown = 0;
  int read_data [MACROS];
  logic [MACROS-1:0] unknown;

  initial begin
    for (int macro = 0; macro < MACROS; macro++)
      read_data[macro] = 0;
  end

  // the netlist keeps the macros' instance names
  assign unknown[0] = $isunknown(bench.dut.\u_inbuf0.u_macro .rd_out);
  assign unknown[1] = $isunknown(bench.dut.\u_inbuf1.u_macro .rd_out);
  assign unknown[2] = $isunknown(bench.dut.\u_lvl_dct.u_macro .rd_out);
  assign unknown[3] = $isunknown(bench.dut.\u_lvl_idtx.u_macro .rd_out);
  assign unknown[4] = $isunknown(bench.dut.\u_lvl_wht.u_macro .rd_out);
  assign unknown[5] = $isunknown(bench.dut.\u_rec_dct.u_macro .rd_out);
  assign unknown[6] = $isunknown(bench.dut.\u_rec_idtx.u_macro .rd_out);

  // mid-cycle, where every output has settled since the rising edge
  always @(negedge bench.clk) begin
    if (bench.judge && !bench.core_in_reset) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        if (!unknown[macro])
          read_data[macro]++;
      end

      if (bench.rec_valid !== 1'b0) begin
        rec_beats++;
        if ($isunknown({bench.rec_valid, bench.rec_data, bench.rec_first, bench.rec_ctx})) begin
          rec_unknown++;
          if (rec_unknown <= REPORTED)
            $display("UNKNOWN rec at %0t: valid %b data %h first %b ctx %h", $realtime, bench.rec_valid,
                     bench.rec_data, bench.rec_first, bench.rec_ctx);
        end
      end

      if (bench.ec_valid !== 1'b0) begin
        ec_beats++;
        if ($isunknown({bench.ec_valid, bench.ec_data, bench.ec_type, bench.ec_ctx, bench.ec_first, bench.ec_last})) begin
          ec_unknown++;
          if (ec_unknown <= REPORTED)
            $display("UNKNOWN ec at %0t: valid %b data %h type %h ctx %h first %b last %b", $realtime, bench.ec_valid,
                     bench.ec_data, bench.ec_type, bench.ec_ctx, bench.ec_first, bench.ec_last);
        end
      end
    end
  end

  // expired exists only in the SRAM model that ends read data after a cycle
  final begin
    $display("SRAMREADS rec %0d %0d ec %0d %0d", rec_beats, rec_unknown, ec_beats, ec_unknown);
    $display("SRAMDATA 0 %0d %0d", read_data[0], bench.dut.\u_inbuf0.u_macro .expired);
    $display("SRAMDATA 1 %0d %0d", read_data[1], bench.dut.\u_inbuf1.u_macro .expired);
    $display("SRAMDATA 2 %0d %0d", read_data[2], bench.dut.\u_lvl_dct.u_macro .expired);
    $display("SRAMDATA 3 %0d %0d", read_data[3], bench.dut.\u_lvl_idtx.u_macro .expired);
    $display("SRAMDATA 4 %0d %0d", read_data[4], bench.dut.\u_lvl_wht.u_macro .expired);
    $display("SRAMDATA 5 %0d %0d", read_data[5], bench.dut.\u_rec_dct.u_macro .expired);
    $display("SRAMDATA 6 %0d %0d", read_data[6], bench.dut.\u_rec_idtx.u_macro .expired);
  end

endmodule
