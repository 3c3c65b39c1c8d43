`timescale 1ns/1ps

module ornel_dealer_tb;
  import ornel_pkg::*;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  int               errors = 0;

  always #3.75 clk = ~clk;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("%s", what);
    end
  endtask

  logic [4:0]       cfg_run = 5'd8;
  logic             in_valid = 1'b0;
  logic             taken;
  logic [LANES-1:0] deal;
  logic [LANES-1:0] desc_credit = '0;
  logic [LANES-1:0] credit_return;

  ornel_dealer u_dealer (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_run(cfg_run),
    .in_valid(in_valid),
    .taken(taken),
    .deal(deal),
    .desc_credit(desc_credit),
    .credit_return(credit_return)
  );

  // lane queues and the credit pool the ingress would keep
  int queue_fill [LANES];
  int drain_chance [LANES];
  int pool;

  // reference dealer
  int reference_credit [LANES];
  int reference_lane;
  int reference_count;
  int reference_run;
  int run_started_at;
  int runs_ended_by_length;
  int runs_ended_by_credit;
  int waits;
  int deals [LANES];

  function automatic int clamp_run(input logic [4:0] value);
    return value == 0 ? 1 : int'(value);
  endfunction

  // A run ends after RUN pixels, or early for lack of credit only towards a lane that holds at least
  // DESC_DEPTH - 2 credits; otherwise the pixel waits. Returns -1 for a wait.
  function automatic int expected_lane();
    bit run_done;
    run_done = reference_count >= reference_run;
    if (reference_credit[reference_lane] > 0 && !run_done) return reference_lane;
    for (int offset = 1; offset <= LANES; offset++) begin
      int candidate;
      candidate = (reference_lane + offset) % LANES;
      if (reference_credit[candidate] > 0 && (run_done || reference_credit[candidate] >= DESC_DEPTH - 2)) return candidate;
    end
    return -1;
  endfunction

  task automatic expected_deal(input int lane);
    if (lane != reference_lane || reference_count >= reference_run || reference_credit[lane] == 0) begin
      if (reference_count >= reference_run) begin
        runs_ended_by_length++;
      end else begin
        runs_ended_by_credit++;
      end
      reference_count = 0;
    end
    reference_lane = lane;
    reference_count++;
  endtask

  // a pixel that is not taken stays offered, as the sized stage holds it
  task automatic run_phase(input logic [4:0] run, input int cycles, input int offer_chance);
    int lane;
    logic [LANES-1:0] dealt;
    logic [LANES-1:0] returned;
    cfg_run = run;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (!in_valid) begin
        in_valid = pool > 0 && $urandom_range(99) < offer_chance;
      end
      for (int index = 0; index < LANES; index++) begin
        desc_credit[index] = queue_fill[index] > 0 && $urandom_range(99) < drain_chance[index];
      end
      reference_run = clamp_run(cfg_run);
      #1;
      if (in_valid) begin
        lane = expected_lane();
        if (lane >= 0) begin
          check(taken && deal == LANES'(1) << lane, $sformatf("dealt %b, taken %b, expected lane %0d", deal, taken, lane));
          expected_deal(lane);
          deals[lane]++;
        end else begin
          check(!taken && deal == '0, $sformatf("dealt %b, taken %b, expected a wait", deal, taken));
          waits++;
        end
      end else begin
        check(!taken && deal == '0, "deal without a pixel");
      end
      dealt = deal;
      returned = credit_return;
      @(posedge clk);
      #0.1;
      if (dealt != '0) begin
        in_valid = 1'b0;
      end
      for (int index = 0; index < LANES; index++) begin
        if (dealt[index]) begin
          queue_fill[index]++;
          reference_credit[index]--;
          pool--;
          check(queue_fill[index] <= DESC_DEPTH, $sformatf("lane %0d queue overflow", index));
        end
        if (desc_credit[index]) begin
          queue_fill[index]--;
        end
        if (returned[index]) begin
          reference_credit[index]++;
          pool++;
        end
      end
    end
  endtask

  initial begin
    for (int index = 0; index < LANES; index++) begin
      queue_fill[index] = 0;
      reference_credit[index] = DESC_DEPTH;
      deals[index] = 0;
    end
    pool = LANES * DESC_DEPTH;
    reference_lane = 0;
    reference_count = 0;
    reference_run = 8;
    runs_ended_by_length = 0;
    runs_ended_by_credit = 0;
    waits = 0;

    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    // fast lanes: runs end on length
    drain_chance = '{90, 90, 90, 90};
    run_phase(5'd8, 3000, 100);
    run_phase(5'd1, 2000, 100);
    run_phase(5'd0, 2000, 100);
    run_phase(5'd3, 2000, 70);

    // slow lanes with long runs: runs end on credit
    drain_chance = '{5, 20, 40, 80};
    run_phase(5'd31, 6000, 100);
    run_phase(5'd16, 6000, 50);
    drain_chance = '{0, 30, 0, 30};
    run_phase(5'd8, 3000, 100);
    drain_chance = '{60, 60, 60, 60};
    run_phase(5'd8, 3000, 100);

    $display("runs ended by length %0d, by credit %0d; %0d cycles waited; deals %0d %0d %0d %0d",
             runs_ended_by_length, runs_ended_by_credit, waits, deals[0], deals[1], deals[2], deals[3]);
    check(runs_ended_by_length > 100, "too few runs ended by length");
    check(runs_ended_by_credit > 100, "too few runs ended by credit");
    check(waits > 100, "too few waits for the run's own lane");
    for (int index = 0; index < LANES; index++) begin
      check(deals[index] > 100, $sformatf("lane %0d starved", index));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $fatal(1, "BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
