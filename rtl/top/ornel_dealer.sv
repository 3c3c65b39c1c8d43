module ornel_dealer
  import ornel_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [4:0]       cfg_run,

  // one pixel offered this cycle, and whether it was dealt
  input  logic             in_valid,
  output logic             taken,
  output logic [LANES-1:0] deal,

  // credits from the lanes, and the same pulses a cycle later
  input  logic [LANES-1:0] desc_credit,
  output logic [LANES-1:0] credit_return
);

  localparam int CREDIT_BITS = $clog2(DESC_DEPTH + 1);
  localparam int LANE_BITS = $clog2(LANES);

  logic [4:0]             run_length;
  logic [CREDIT_BITS-1:0] credit [LANES];
  logic [LANES-1:0]       has_credit;
  logic [LANES-1:0]       well_stocked;
  logic [LANES-1:0]       eligible;
  logic                   run_done;
  logic                   hold_back;
  logic [LANE_BITS-1:0]   lane;
  logic [4:0]             run_count;
  logic                   stay;
  logic [LANE_BITS-1:0]   next_lane;
  logic [LANE_BITS-1:0]   chosen;

  assign run_length = cfg_run == 5'd0 ? 5'd1 : cfg_run;

  // top side credit register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= desc_credit;
    end
  end

  always_comb begin
    for (int index = 0; index < LANES; index++) begin
      has_credit[index] = credit[index] != '0;
      well_stocked[index] = credit[index] >= CREDIT_BITS'(DESC_DEPTH - 2);
    end
  end

  // next lane with a credit in round robin order after the current one
  function automatic logic [LANE_BITS-1:0] next_with_credit(input logic [LANE_BITS-1:0] current, input logic [LANES-1:0] credited);
    next_with_credit = current;
    for (int offset = LANES - 1; offset >= 1; offset--) begin
      if (credited[LANE_BITS'(current + offset)]) begin
        next_with_credit = LANE_BITS'(current + offset);
      end
    end
  endfunction

  // A run shorter than RUN moves on for lack of credit only to a lane that holds at least
  // DESC_DEPTH - 2 credits; otherwise the pixel waits for its own lane, so that raster runs keep
  // their tile rows together.
  assign run_done = run_count >= run_length;
  assign eligible = run_done ? has_credit : has_credit & well_stocked;
  assign next_lane = next_with_credit(lane, eligible);

  assign stay = has_credit[lane] & ~run_done;
  assign chosen = stay ? lane : next_lane;
  assign hold_back = ~stay & ~eligible[next_lane];
  assign taken = in_valid & ~hold_back;

  always_comb begin
    deal = '0;
    deal[chosen] = taken;
  end

  // lane and run count change only on a deal
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane <= '0;
      run_count <= '0;
    end else if (taken) begin
      lane <= chosen;
      run_count <= stay ? run_count + 5'd1 : 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < LANES; index++) begin
        credit[index] <= CREDIT_BITS'(DESC_DEPTH);
      end
    end else begin
      for (int index = 0; index < LANES; index++) begin
        credit[index] <= credit[index] - deal[index] + credit_return[index];
      end
    end
  end

`ifndef SYNTHESIS
  // the ingress reserves a credit for every pixel, so some lane always has one
  assert property (@(posedge clk) in_valid |-> has_credit != '0)
    else $error("pixel dealt with no lane credit");
`endif

endmodule
