package txd_pkg;

  localparam int SLOTS = 64;

  localparam logic [1:0] TYPE_DCT = 2'd0;
  localparam logic [1:0] TYPE_IDTX = 2'd1;
  localparam logic [1:0] TYPE_WHT = 2'd2;

  // exponential-Golomb length of abs(level) - 15, at eight units a bit
  function automatic logic [7:0] escape_cost(input logic [14:0] magnitude);
    logic [14:0] excess;
    logic [3:0] msb;
    excess = magnitude - 15'd14;
    msb = 4'd0;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (excess[bit_index]) begin
        msb = 4'(bit_index);
      end
    end
    if (magnitude < 15'd15) begin
      return 8'd0;
    end
    return 8'd8 + {msb, 4'd0};
  endfunction

endpackage
