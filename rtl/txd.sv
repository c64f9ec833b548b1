module txd (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic [63:0]  in_data,
  input  logic [95:0]  in_desc,

  output logic         rec_valid,
  output logic [31:0]  rec_data,
  output logic         rec_first,
  output logic [3:0]   rec_ctx,

  output logic         ec_valid,
  input  logic         ec_ready,
  output logic [63:0]  ec_data,
  output logic [1:0]   ec_type,
  output logic [3:0]   ec_ctx,
  output logic         ec_first,
  output logic         ec_last,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  localparam int P = 2;

  // resets
  logic rst_core;
  logic rst_axi;

  txd_reset_sync u_rst_sync_core (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .rst       (rst_core)
  );

  txd_reset_sync u_rst_sync_axi (
    .clk       (axi_clk),
    .rst_n_pin (axi_rst_n),
    .rst       (rst_axi)
  );

  // block start bus
  logic         blk_start_next;
  logic         blk_start;
  logic [143:0] blk_residual;
  logic [127:0] blk_source;
  logic [127:0] blk_pred;
  logic [5:0]   blk_slot;
  logic [3:0]   blk_ctx;
  logic         blk_chroma;
  logic [11:0]  blk_dc_q;
  logic [11:0]  blk_ac_q;
  logic [15:0]  blk_dc_fq;
  logic [15:0]  blk_ac_fq;
  logic [7:0]   blk_rnd;
  logic [23:0]  blk_lambda;
  logic [2:0]   blk_eligible;

  // control between the domains
  logic         run;
  logic [2:0]   type_enable;
  logic         tbl_req;
  logic         tbl_grant;
  logic [6:0]   slots_used;
  logic         input_stopped;
  logic         proto_error;
  logic [4:0]   count_clear;
  logic [31:0]  count_dct;
  logic [31:0]  count_idtx;
  logic [31:0]  count_wht;
  logic [31:0]  count_none;
  logic [31:0]  count_proto;
  logic         proto_seen;

  // unit status for the clock gates
  logic         input_capture_valid;
  logic         input_busy;
  logic         dct_busy;
  logic         idtx_busy;
  logic         wht_busy;
  logic         select_busy;
  logic         output_busy;
  logic         regs_busy;

  // gated clocks
  logic         gclk_input;
  logic         gclk_dct;
  logic         gclk_idtx;
  logic         gclk_wht;
  logic         gclk_select;
  logic         gclk_output;
  logic         gclk_regs;

  // input buffers
  logic         inb0_ce;
  logic         inb0_we;
  logic [7:0]   inb0_addr;
  logic [63:0]  inb0_wdata;
  logic [63:0]  inb0_rdata;
  logic         inb1_ce;
  logic         inb1_we;
  logic [7:0]   inb1_addr;
  logic [63:0]  inb1_wdata;
  logic [63:0]  inb1_rdata;
  logic         inb_rd;
  logic         inb_rd_set;
  logic [7:0]   inb_rd_addr;

  // kept source rows
  logic         keep_valid;
  logic         keep_set;
  logic [1:0]   keep_row;
  logic [31:0]  keep_data;

  // SRAM data use at the output
  logic [2:0]   lvl_used;
  logic [1:0]   rec_used;

  // lane results
  logic         dct_rate_valid;
  logic [12:0]  dct_rate;
  logic         dct_dist_valid;
  logic [19:0]  dct_dist;
  logic         dct_rate_busy;
  logic         idtx_rate_valid;
  logic [12:0]  idtx_rate;
  logic         idtx_dist_valid;
  logic [19:0]  idtx_dist;
  logic         idtx_rate_busy;
  logic         wht_rate_valid;
  logic [12:0]  wht_rate;
  logic         wht_rate_busy;

  // rate lookups
  logic         dct_rt_chroma;
  logic [3:0]   dct_rt_index0;
  logic [3:0]   dct_rt_index1;
  logic [7:0]   dct_rt_cost0;
  logic [7:0]   dct_rt_cost1;
  logic         idtx_rt_chroma;
  logic [3:0]   idtx_rt_index0;
  logic [3:0]   idtx_rt_index1;
  logic [7:0]   idtx_rt_cost0;
  logic [7:0]   idtx_rt_cost1;
  logic         wht_rt_chroma;
  logic [3:0]   wht_rt_index0;
  logic [3:0]   wht_rt_index1;
  logic [7:0]   wht_rt_cost0;
  logic [7:0]   wht_rt_cost1;

  // rate-table write bus
  logic [2:0]   tbl_wr_arm;
  logic [2:0]   tbl_wr;
  logic [2:0]   tbl_wr_word;
  logic [31:0]  tbl_wr_data;
  logic [3:0]   tbl_wr_strb;
  logic [2:0]   tbl_rd_word;
  logic [31:0]  tbl_rd_data_dct;
  logic [31:0]  tbl_rd_data_idtx;
  logic [31:0]  tbl_rd_data_wht;

  // level macros
  logic         dct_lvl_we;
  logic [7:0]   dct_lvl_addr;
  logic [63:0]  dct_lvl_wdata;
  logic         idtx_lvl_we;
  logic [7:0]   idtx_lvl_addr;
  logic [63:0]  idtx_lvl_wdata;
  logic         wht_lvl_we;
  logic [7:0]   wht_lvl_addr;
  logic [63:0]  wht_lvl_wdata;
  logic         lvl_dct_rd;
  logic         lvl_idtx_rd;
  logic         lvl_wht_rd;
  logic [7:0]   lvl_rd_addr;
  logic [63:0]  lvl_dct_rdata;
  logic [63:0]  lvl_idtx_rdata;
  logic [63:0]  lvl_wht_rdata;

  // reconstruction macros
  logic         dct_rec_we;
  logic [7:0]   dct_rec_addr;
  logic [31:0]  dct_rec_wdata;
  logic         idtx_rec_we;
  logic [7:0]   idtx_rec_addr;
  logic [31:0]  idtx_rec_wdata;
  logic         rec_dct_rd;
  logic         rec_idtx_rd;
  logic [7:0]   rec_rd_addr;
  logic [31:0]  rec_dct_rdata;
  logic [31:0]  rec_idtx_rdata;

  // decisions
  logic         dec_valid;
  logic [1:0]   dec_type;
  logic [5:0]   dec_slot;
  logic [3:0]   dec_ctx;
  logic         slot_release;

  // clock gate enables
  // Each enable is registered on the ungated clock one cycle ahead of the
  // edge that it opens, and is held high during its domain's reset so that
  // every flop behind the gate sees the reset.
  logic enable_input;
  logic enable_dct;
  logic enable_idtx;
  logic enable_wht;
  logic enable_select;
  logic enable_output;
  logic enable_regs;

  always_ff @(posedge clk) begin
    enable_input <= rst_core | (in_valid & in_ready) | input_capture_valid | input_busy;
    enable_dct <= rst_core | blk_start_next | blk_start | dct_busy;
    enable_idtx <= rst_core | blk_start_next | blk_start | idtx_busy;
    enable_wht <= rst_core | blk_start_next | blk_start | wht_busy;
    enable_select <= rst_core | blk_start_next | blk_start | input_capture_valid
                   | (count_clear != 5'd0) | dct_busy | idtx_busy | wht_busy | select_busy;
    enable_output <= rst_core | select_busy | dct_busy | dec_valid | output_busy;
  end

  always_ff @(posedge axi_clk) begin
    enable_regs <= rst_axi | axi_awvalid | axi_wvalid | axi_arvalid | regs_busy;
  end

  txd_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (enable_input),
    .test_enable (scan_en),
    .gated_clk   (gclk_input)
  );

  txd_clock_gate u_gate_dct (
    .clk         (clk),
    .enable      (enable_dct),
    .test_enable (scan_en),
    .gated_clk   (gclk_dct)
  );

  txd_clock_gate u_gate_idtx (
    .clk         (clk),
    .enable      (enable_idtx),
    .test_enable (scan_en),
    .gated_clk   (gclk_idtx)
  );

  txd_clock_gate u_gate_wht (
    .clk         (clk),
    .enable      (enable_wht),
    .test_enable (scan_en),
    .gated_clk   (gclk_wht)
  );

  txd_clock_gate u_gate_select (
    .clk         (clk),
    .enable      (enable_select),
    .test_enable (scan_en),
    .gated_clk   (gclk_select)
  );

  txd_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (enable_output),
    .test_enable (scan_en),
    .gated_clk   (gclk_output)
  );

  txd_clock_gate u_gate_regs (
    .clk         (axi_clk),
    .enable      (enable_regs),
    .test_enable (scan_en),
    .gated_clk   (gclk_regs)
  );

  // input

  txd_input #(
    .P (P)
  ) u_input (
    .clk            (clk),
    .gclk           (gclk_input),
    .rst            (rst_core),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_first       (in_first),
    .in_data        (in_data),
    .in_desc        (in_desc),
    .run            (run),
    .type_enable    (type_enable),
    .tbl_req        (tbl_req),
    .tbl_grant      (tbl_grant),
    .rate_busy      ({wht_rate_busy, idtx_rate_busy, dct_rate_busy}),
    .blk_start_next (blk_start_next),
    .blk_start      (blk_start),
    .blk_residual   (blk_residual),
    .blk_source     (blk_source),
    .blk_pred       (blk_pred),
    .blk_slot       (blk_slot),
    .blk_ctx        (blk_ctx),
    .blk_chroma     (blk_chroma),
    .blk_dc_q       (blk_dc_q),
    .blk_ac_q       (blk_ac_q),
    .blk_dc_fq      (blk_dc_fq),
    .blk_ac_fq      (blk_ac_fq),
    .blk_rnd        (blk_rnd),
    .blk_lambda     (blk_lambda),
    .blk_eligible   (blk_eligible),
    .inb0_ce        (inb0_ce),
    .inb0_we        (inb0_we),
    .inb0_addr      (inb0_addr),
    .inb0_wdata     (inb0_wdata),
    .inb1_ce        (inb1_ce),
    .inb1_we        (inb1_we),
    .inb1_addr      (inb1_addr),
    .inb1_wdata     (inb1_wdata),
    .inb_rd         (inb_rd),
    .inb_rd_set     (inb_rd_set),
    .inb_rd_addr    (inb_rd_addr),
    .slot_release   (slot_release),
    .slots_used     (slots_used),
    .stopped        (input_stopped),
    .proto_error    (proto_error),
    .capture_valid  (input_capture_valid),
    .busy           (input_busy)
  );


  // Each macro has its own clock gate, opened by its chip enable in the cycles in which it is
  // read or written (see txd_sram_256x64), because each one is shared by two units behind
  // different unit gates. The gates pass the clock in scan shift.
  txd_sram_256x64 u_inbuf0 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (inb0_ce),
    .we    (inb0_we),
    .addr  (inb0_addr),
    .wdata (inb0_wdata),
    .rdata (inb0_rdata),
    .rdata_used (keep_valid && !keep_set)
  );

  txd_sram_256x64 u_inbuf1 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (inb1_ce),
    .we    (inb1_we),
    .addr  (inb1_addr),
    .wdata (inb1_wdata),
    .rdata (inb1_rdata),
    .rdata_used (keep_valid && keep_set)
  );

  // DCT_DCT lane
  txd_dct_lane #(
    .P (P)
  ) u_dct (
    .clk          (gclk_dct),
    .rst          (rst_core),
    .blk_start    (blk_start),
    .blk_residual (blk_residual),
    .blk_slot     (blk_slot),
    .blk_chroma   (blk_chroma),
    .blk_dc_q     (blk_dc_q),
    .blk_ac_q     (blk_ac_q),
    .blk_dc_fq    (blk_dc_fq),
    .blk_ac_fq    (blk_ac_fq),
    .blk_rnd      (blk_rnd),
    .rt_chroma    (dct_rt_chroma),
    .rt_index0    (dct_rt_index0),
    .rt_index1    (dct_rt_index1),
    .rt_cost0     (dct_rt_cost0),
    .rt_cost1     (dct_rt_cost1),
    .lvl_we       (dct_lvl_we),
    .lvl_addr     (dct_lvl_addr),
    .lvl_wdata    (dct_lvl_wdata),
    .inb_rd       (inb_rd),
    .inb_rd_set   (inb_rd_set),
    .inb_rd_addr  (inb_rd_addr),
    .inb0_rdata   (inb0_rdata),
    .inb1_rdata   (inb1_rdata),
    .keep_valid   (keep_valid),
    .keep_set     (keep_set),
    .keep_row     (keep_row),
    .keep_data    (keep_data),
    .rec_blocked  (rec_dct_rd),
    .rec_we       (dct_rec_we),
    .rec_addr     (dct_rec_addr),
    .rec_wdata    (dct_rec_wdata),
    .rate_valid   (dct_rate_valid),
    .rate         (dct_rate),
    .dist_valid   (dct_dist_valid),
    .distortion   (dct_dist),
    .rate_busy    (dct_rate_busy),
    .busy         (dct_busy)
  );

  // IDTX lane
  txd_idtx_lane #(
    .P (P)
  ) u_idtx (
    .clk          (gclk_idtx),
    .rst          (rst_core),
    .blk_start    (blk_start),
    .blk_residual (blk_residual),
    .blk_source   (blk_source),
    .blk_pred     (blk_pred),
    .blk_slot     (blk_slot),
    .blk_chroma   (blk_chroma),
    .blk_dc_q     (blk_dc_q),
    .blk_ac_q     (blk_ac_q),
    .blk_dc_fq    (blk_dc_fq),
    .blk_ac_fq    (blk_ac_fq),
    .blk_rnd      (blk_rnd),
    .rt_chroma    (idtx_rt_chroma),
    .rt_index0    (idtx_rt_index0),
    .rt_index1    (idtx_rt_index1),
    .rt_cost0     (idtx_rt_cost0),
    .rt_cost1     (idtx_rt_cost1),
    .lvl_we       (idtx_lvl_we),
    .lvl_addr     (idtx_lvl_addr),
    .lvl_wdata    (idtx_lvl_wdata),
    .rec_blocked  (rec_idtx_rd),
    .rec_we       (idtx_rec_we),
    .rec_addr     (idtx_rec_addr),
    .rec_wdata    (idtx_rec_wdata),
    .rate_valid   (idtx_rate_valid),
    .rate         (idtx_rate),
    .dist_valid   (idtx_dist_valid),
    .distortion   (idtx_dist),
    .rate_busy    (idtx_rate_busy),
    .busy         (idtx_busy)
  );

  // lossless lane
  txd_wht_lane #(
    .P (P)
  ) u_wht (
    .clk          (gclk_wht),
    .rst          (rst_core),
    .blk_start    (blk_start),
    .blk_residual (blk_residual),
    .blk_slot     (blk_slot),
    .blk_chroma   (blk_chroma),
    .rt_chroma    (wht_rt_chroma),
    .rt_index0    (wht_rt_index0),
    .rt_index1    (wht_rt_index1),
    .rt_cost0     (wht_rt_cost0),
    .rt_cost1     (wht_rt_cost1),
    .lvl_we       (wht_lvl_we),
    .lvl_addr     (wht_lvl_addr),
    .lvl_wdata    (wht_lvl_wdata),
    .rate_valid   (wht_rate_valid),
    .rate         (wht_rate),
    .rate_busy    (wht_rate_busy),
    .busy         (wht_busy)
  );

  // rate tables, on the register clock beside their lanes
  txd_rate_table u_rate_dct (
    .clk           (axi_clk),
    .rst           (rst_axi),
    .scan_en       (scan_en),
    .wr_arm        (tbl_wr_arm[0]),
    .wr            (tbl_wr[0]),
    .wr_word       (tbl_wr_word),
    .wr_data       (tbl_wr_data),
    .wr_strb       (tbl_wr_strb),
    .rd_word       (tbl_rd_word),
    .rd_data       (tbl_rd_data_dct),
    .lookup_chroma (dct_rt_chroma),
    .lookup_index0 (dct_rt_index0),
    .lookup_index1 (dct_rt_index1),
    .lookup_cost0  (dct_rt_cost0),
    .lookup_cost1  (dct_rt_cost1)
  );

  txd_rate_table u_rate_idtx (
    .clk           (axi_clk),
    .rst           (rst_axi),
    .scan_en       (scan_en),
    .wr_arm        (tbl_wr_arm[1]),
    .wr            (tbl_wr[1]),
    .wr_word       (tbl_wr_word),
    .wr_data       (tbl_wr_data),
    .wr_strb       (tbl_wr_strb),
    .rd_word       (tbl_rd_word),
    .rd_data       (tbl_rd_data_idtx),
    .lookup_chroma (idtx_rt_chroma),
    .lookup_index0 (idtx_rt_index0),
    .lookup_index1 (idtx_rt_index1),
    .lookup_cost0  (idtx_rt_cost0),
    .lookup_cost1  (idtx_rt_cost1)
  );

  txd_rate_table u_rate_wht (
    .clk           (axi_clk),
    .rst           (rst_axi),
    .scan_en       (scan_en),
    .wr_arm        (tbl_wr_arm[2]),
    .wr            (tbl_wr[2]),
    .wr_word       (tbl_wr_word),
    .wr_data       (tbl_wr_data),
    .wr_strb       (tbl_wr_strb),
    .rd_word       (tbl_rd_word),
    .rd_data       (tbl_rd_data_wht),
    .lookup_chroma (wht_rt_chroma),
    .lookup_index0 (wht_rt_index0),
    .lookup_index1 (wht_rt_index1),
    .lookup_cost0  (wht_rt_cost0),
    .lookup_cost1  (wht_rt_cost1)
  );

  // level macros, the lane's write goes first
  txd_sram_256x64 u_lvl_dct (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (dct_lvl_we | lvl_dct_rd),
    .we    (dct_lvl_we),
    .addr  (dct_lvl_we ? dct_lvl_addr : lvl_rd_addr),
    .wdata (dct_lvl_wdata),
    .rdata (lvl_dct_rdata),
    .rdata_used (enable_output && lvl_used[0])
  );

  txd_sram_256x64 u_lvl_idtx (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (idtx_lvl_we | lvl_idtx_rd),
    .we    (idtx_lvl_we),
    .addr  (idtx_lvl_we ? idtx_lvl_addr : lvl_rd_addr),
    .wdata (idtx_lvl_wdata),
    .rdata (lvl_idtx_rdata),
    .rdata_used (enable_output && lvl_used[1])
  );

  txd_sram_256x64 u_lvl_wht (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (wht_lvl_we | lvl_wht_rd),
    .we    (wht_lvl_we),
    .addr  (wht_lvl_we ? wht_lvl_addr : lvl_rd_addr),
    .wdata (wht_lvl_wdata),
    .rdata (lvl_wht_rdata),
    .rdata_used (enable_output && lvl_used[2])
  );

  // reconstruction macros, the output's read goes first
  txd_sram_256x32 u_rec_dct (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (rec_dct_rd | dct_rec_we),
    .we    (dct_rec_we & ~rec_dct_rd),
    .addr  (rec_dct_rd ? rec_rd_addr : dct_rec_addr),
    .wdata (dct_rec_wdata),
    .rdata (rec_dct_rdata),
    .rdata_used (enable_output && rec_used[0])
  );

  txd_sram_256x32 u_rec_idtx (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (rec_idtx_rd | idtx_rec_we),
    .we    (idtx_rec_we & ~rec_idtx_rd),
    .addr  (rec_idtx_rd ? rec_rd_addr : idtx_rec_addr),
    .wdata (idtx_rec_wdata),
    .rdata (rec_idtx_rdata),
    .rdata_used (enable_output && rec_used[1])
  );

  // selector
  txd_select u_select (
    .clk             (gclk_select),
    .rst             (rst_core),
    .blk_start       (blk_start),
    .blk_slot        (blk_slot),
    .blk_ctx         (blk_ctx),
    .blk_lambda      (blk_lambda),
    .blk_eligible    (blk_eligible),
    .dct_rate_valid  (dct_rate_valid),
    .dct_rate        (dct_rate),
    .dct_dist_valid  (dct_dist_valid),
    .dct_dist        (dct_dist),
    .idtx_rate_valid (idtx_rate_valid),
    .idtx_rate       (idtx_rate),
    .idtx_dist_valid (idtx_dist_valid),
    .idtx_dist       (idtx_dist),
    .wht_rate_valid  (wht_rate_valid),
    .wht_rate        (wht_rate),
    .dec_valid       (dec_valid),
    .dec_type        (dec_type),
    .dec_slot        (dec_slot),
    .dec_ctx         (dec_ctx),
    .proto_error     (proto_error),
    .count_clear     (count_clear),
    .count_dct       (count_dct),
    .count_idtx      (count_idtx),
    .count_wht       (count_wht),
    .count_none      (count_none),
    .count_proto     (count_proto),
    .busy            (select_busy)
  );

  // output
  txd_output u_output (
    .clk            (gclk_output),
    .rst            (rst_core),
    .dec_valid      (dec_valid),
    .dec_type       (dec_type),
    .dec_slot       (dec_slot),
    .dec_ctx        (dec_ctx),
    .keep_valid     (keep_valid),
    .keep_set       (keep_set),
    .keep_row       (keep_row),
    .keep_data      (keep_data),
    .rec_dct_rd     (rec_dct_rd),
    .rec_idtx_rd    (rec_idtx_rd),
    .rec_rd_addr    (rec_rd_addr),
    .rec_dct_rdata  (rec_dct_rdata),
    .rec_idtx_rdata (rec_idtx_rdata),
    .lvl_dct_busy   (dct_lvl_we),
    .lvl_idtx_busy  (idtx_lvl_we),
    .lvl_wht_busy   (wht_lvl_we),
    .lvl_dct_rd     (lvl_dct_rd),
    .lvl_idtx_rd    (lvl_idtx_rd),
    .lvl_wht_rd     (lvl_wht_rd),
    .lvl_rd_addr    (lvl_rd_addr),
    .lvl_dct_rdata  (lvl_dct_rdata),
    .lvl_idtx_rdata (lvl_idtx_rdata),
    .lvl_wht_rdata  (lvl_wht_rdata),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_first      (rec_first),
    .rec_ctx        (rec_ctx),
    .ec_valid       (ec_valid),
    .ec_ready       (ec_ready),
    .ec_data        (ec_data),
    .ec_type        (ec_type),
    .ec_ctx         (ec_ctx),
    .ec_first       (ec_first),
    .ec_last        (ec_last),
    .slot_release   (slot_release),
    .busy           (output_busy),
    .lvl_used       (lvl_used),
    .rec_used       (rec_used)
  );

  // register file
  logic regs_awready;
  logic regs_wready;
  logic regs_arready;

  // STATUS.PROTO_SEEN follows counter 4: set where it counts, cleared where it clears.
  // It stays on the free-running clock, where release 3.1 built it from a spare flop,
  // so that its set and clear edges are unchanged.
  always_ff @(posedge clk) begin
    if (rst_core || count_clear[4]) begin
      proto_seen <= 1'b0;
    end else if (proto_error) begin
      proto_seen <= 1'b1;
    end
  end

  txd_regs u_regs (
    .clk              (axi_clk),
    .gclk             (gclk_regs),
    .rst              (rst_axi),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (regs_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (regs_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (regs_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .run              (run),
    .type_enable      (type_enable),
    .tbl_req          (tbl_req),
    .tbl_grant        (tbl_grant),
    .tbl_wr_arm       (tbl_wr_arm),
    .tbl_wr           (tbl_wr),
    .tbl_wr_word      (tbl_wr_word),
    .tbl_wr_data      (tbl_wr_data),
    .tbl_wr_strb      (tbl_wr_strb),
    .tbl_rd_word      (tbl_rd_word),
    .tbl_rd_data_dct  (tbl_rd_data_dct),
    .tbl_rd_data_idtx (tbl_rd_data_idtx),
    .tbl_rd_data_wht  (tbl_rd_data_wht),
    .core_rst         (rst_core),
    .core_stopped     (input_stopped),
    .core_slots_used  (slots_used),
    .count_dct        (count_dct),
    .count_idtx       (count_idtx),
    .count_wht        (count_wht),
    .count_none       (count_none),
    .count_proto      (count_proto),
    .count_clear      (count_clear),
    .proto_seen       (proto_seen),
    .busy             (regs_busy)
  );

  assign axi_awready = regs_awready & ~rst_axi;
  assign axi_wready = regs_wready & ~rst_axi;
  assign axi_arready = regs_arready & ~rst_axi;

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
