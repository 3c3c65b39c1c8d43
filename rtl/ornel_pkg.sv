package ornel_pkg;

  // descriptor queue depth per lane (4 to 16)
  localparam int DESC_DEPTH = 8;

  // scan chains per lane; the top has 4 * LANE_CHAINS
  localparam int LANE_CHAINS = 8;

  localparam int LANES = 4;
  localparam int SEQ_BITS = 12;
  localparam int TILE_BITS = 8;
  localparam int SLOTS = 16;

  // receiver buffers at the top, in entries per lane
  localparam int FILL_REQ_CREDITS = 4;
  localparam int RES_CREDITS = 4;

  // register reset values
  localparam logic [7:0] BUDGET_RESET = 8'd56;
  localparam logic [4:0] RUN_RESET = 5'd8;
  localparam logic [7:0] WIDTH_TILES_RESET = 8'd240;
  localparam logic [7:0] HEIGHT_TILES_RESET = 8'd135;

  // normalizer reciprocals, round(2^18 / (4 * S))
  function automatic logic [16:0] norm_recip(input logic [5:0] weight_sum);
    case (weight_sum)
      6'd1: norm_recip = 17'd65536;
      6'd2: norm_recip = 17'd32768;
      6'd4: norm_recip = 17'd16384;
      6'd6: norm_recip = 17'd10923;
      6'd8: norm_recip = 17'd8192;
      6'd12: norm_recip = 17'd5461;
      6'd16: norm_recip = 17'd4096;
      6'd24: norm_recip = 17'd2731;
      default: norm_recip = 17'd1820;
    endcase
  endfunction

endpackage
