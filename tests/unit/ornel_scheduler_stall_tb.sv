`timescale 1ns/1ps

module ornel_scheduler_stall_tb;
  import ornel_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  int   errors = 0;

  always #3.75 clk = ~clk;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("%s", what);
    end
  endtask

  logic                desc_valid = 1'b0;
  logic                desc_ready;
  logic [15:0]         desc_u = '0;
  logic [15:0]         desc_v = '0;
  logic [11:0]         desc_dudx = '0;
  logic [11:0]         desc_dvdx = '0;
  logic [11:0]         desc_dudy = '0;
  logic [11:0]         desc_dvdy = '0;
  logic [SEQ_BITS-1:0] desc_seq = '0;
  logic [7:0]          cfg_budget = 8'd56;
  logic [4:0]          cfg_run = 5'd8;
  logic                seq_error;
  logic                busy;
  logic                frame_start;
  logic [23:0]         frame_base;
  logic [7:0]          width_tiles;
  logic [7:0]          height_tiles;
  logic [9:0]          commit_ptr = '0;
  logic [9:0]          free_ptr = '0;
  logic [LANES-1:0]    lane_desc_valid;
  logic [15:0]         lane_desc_u;
  logic [15:0]         lane_desc_v;
  logic [11:0]         lane_desc_dudx;
  logic [11:0]         lane_desc_dvdx;
  logic [11:0]         lane_desc_dudy;
  logic [11:0]         lane_desc_dvdy;
  logic [1:0]          lane_desc_nx;
  logic [1:0]          lane_desc_ny;
  logic [SEQ_BITS-1:0] lane_desc_seq;
  logic                lane_desc_sof;
  logic                lane_desc_eol;
  logic [LANES-1:0]    lane_desc_credit = '0;

  ornel_scheduler u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_u(desc_u),
    .desc_v(desc_v),
    .desc_dudx(desc_dudx),
    .desc_dvdx(desc_dvdx),
    .desc_dudy(desc_dudy),
    .desc_dvdy(desc_dvdy),
    .desc_seq(desc_seq),
    .desc_sof(1'b0),
    .desc_eol(1'b0),
    .cfg_budget(cfg_budget),
    .cfg_run(cfg_run),
    .cfg_frame_base(24'h00_1000),
    .cfg_width_tiles(8'd100),
    .cfg_height_tiles(8'd50),
    .seq_error_clear(1'b0),
    .seq_error(seq_error),
    .busy(busy),
    .frame_start(frame_start),
    .frame_base(frame_base),
    .width_tiles(width_tiles),
    .height_tiles(height_tiles),
    .commit_ptr(commit_ptr),
    .free_ptr(free_ptr),
    .fill_idle(1'b1),
    .lane_desc_valid(lane_desc_valid),
    .lane_desc_u(lane_desc_u),
    .lane_desc_v(lane_desc_v),
    .lane_desc_dudx(lane_desc_dudx),
    .lane_desc_dvdx(lane_desc_dvdx),
    .lane_desc_dudy(lane_desc_dudy),
    .lane_desc_dvdy(lane_desc_dvdy),
    .lane_desc_nx(lane_desc_nx),
    .lane_desc_ny(lane_desc_ny),
    .lane_desc_seq(lane_desc_seq),
    .lane_desc_sof(lane_desc_sof),
    .lane_desc_eol(lane_desc_eol),
    .lane_desc_credit(lane_desc_credit)
  );

  // reference arithmetic
  function automatic int axis_size(input logic [11:0] du, input logic [11:0] dv);
    int a;
    int b;
    int length;
    int n;
    a = $signed(du) < 0 ? -$signed(du) : $signed(du);
    b = $signed(dv) < 0 ? -$signed(dv) : $signed(dv);
    length = (a > b ? a : b) + ((a > b ? b : a) >> 1);
    n = (length + 255) >> 8;
    return n < 1 ? 1 : (n > 4 ? 4 : n);
  endfunction

  int balance;

  task automatic budget_clamp(inout int nx, inout int ny);
    int available;
    int budget;
    budget = cfg_budget < 8 ? 8 : (cfg_budget > 128 ? 128 : int'(cfg_budget));
    available = balance + budget;
    while (8 * nx * ny > available && (nx != 1 || ny != 1)) begin
      if (nx >= ny) begin
        nx--;
      end else begin
        ny--;
      end
    end
    if (8 * nx * ny <= available) begin
      balance = available - 8 * nx * ny > 128 ? 128 : available - 8 * nx * ny;
    end else begin
      balance = 0;
    end
  endtask

  // reference dealer
  int credit [LANES];
  int current_lane;
  int run_count;
  int returns [2][LANES];

  function automatic int run_length();
    return cfg_run == 0 ? 1 : int'(cfg_run);
  endfunction

  // the lane the waiting pixel goes to at the next edge, or -1 while it waits
  function automatic int expected_lane();
    bit run_done;
    run_done = run_count >= run_length();
    if (credit[current_lane] > 0 && !run_done) return current_lane;
    for (int offset = 1; offset <= LANES; offset++) begin
      int candidate;
      candidate = (current_lane + offset) % LANES;
      if (credit[candidate] > 0 && (run_done || credit[candidate] >= DESC_DEPTH - 2)) return candidate;
    end
    return -1;
  endfunction

  typedef struct {
    logic [15:0] u;
    logic [15:0] v;
    logic [11:0] dudx;
    logic [11:0] dvdx;
    logic [11:0] dudy;
    logic [11:0] dvdy;
    int          seq;
  } descriptor_t;

  descriptor_t accepted [$];
  descriptor_t offer;
  bit          offering;
  int          offer_chance;
  int          wide_chance;
  int          accepted_count;
  int          dealt_count;
  int          popped_count;
  int          wait_cycles;
  int          ready_low_cycles;
  int          dealt_to [LANES];
  bit          pixel_waiting;

  // lanes: queues drained at random, or held with no credit returned
  int          lane_queue [LANES][$];
  int          drain_chance;
  bit          hold_credits;

  task automatic new_offer();
    bit wide;
    wide = $urandom_range(99) < wide_chance;
    offer.u = 16'($urandom);
    offer.v = 16'($urandom);
    offer.dudx = wide ? 12'($urandom_range(1800, 800)) : 12'($urandom);
    offer.dvdx = 12'($urandom_range(255));
    offer.dudy = 12'($urandom_range(255));
    offer.dvdy = wide ? 12'(-$urandom_range(1800, 800)) : 12'($urandom);
    offering = 1'b1;
  endtask

  task automatic cycle();
    int lane;
    int nx;
    int ny;
    int expected;
    descriptor_t pixel;
    @(negedge clk);

    // The deal of the edge just passed, against the state before it. Two registers are read inside the
    // scheduler: the budget balance, and the sized stage's valid, which tells when the dealer had a pixel.
    check($countones(lane_desc_valid) <= 1, "descriptor to two lanes");
    lane = -1;
    for (int index = 0; index < LANES; index++) begin
      if (lane_desc_valid[index]) begin
        lane = index;
      end
    end
    expected = pixel_waiting ? expected_lane() : -1;
    if (pixel_waiting && expected < 0) begin
      wait_cycles++;
    end
    check(lane == expected, $sformatf("deal to lane %0d, expected %0d (pixel waiting %b, credits %0d %0d %0d %0d, run %0d of %0d)",
                                      lane, expected, pixel_waiting, credit[0], credit[1], credit[2], credit[3],
                                      run_count, run_length()));
    if (lane >= 0) begin
      if (accepted.size() == 0) begin
        check(1'b0, "descriptor dealt that was never accepted");
      end else begin
        pixel = accepted.pop_front();
        nx = axis_size(pixel.dudx, pixel.dvdx);
        ny = axis_size(pixel.dudy, pixel.dvdy);
        budget_clamp(nx, ny);
        check(lane_desc_seq == SEQ_BITS'(pixel.seq), $sformatf("seq %0d dealt, expected %0d", lane_desc_seq, pixel.seq));
        check(lane_desc_u == pixel.u && lane_desc_v == pixel.v && lane_desc_dudx == pixel.dudx && lane_desc_dvdx == pixel.dvdx
              && lane_desc_dudy == pixel.dudy && lane_desc_dvdy == pixel.dvdy,
              $sformatf("fields of seq %0d changed", pixel.seq));
        check(int'(lane_desc_nx) + 1 == nx && int'(lane_desc_ny) + 1 == ny,
              $sformatf("seq %0d grid %0dx%0d, expected %0dx%0d", pixel.seq, lane_desc_nx + 1, lane_desc_ny + 1, nx, ny));
        check(credit[lane] > 0, $sformatf("lane %0d dealt with no credit", lane));
        run_count = (lane == current_lane && run_count < run_length() && credit[lane] > 0) ? run_count + 1 : 1;
        current_lane = lane;
        credit[lane]--;
        lane_queue[lane].push_back(pixel.seq);
        check(lane_queue[lane].size() <= DESC_DEPTH, $sformatf("lane %0d queue overflow", lane));
        dealt_count++;
        dealt_to[lane]++;
      end
    end
    check(int'(u_dut.u_budget.balance) == balance,
          $sformatf("budget balance %0d, expected %0d after %0d deals", u_dut.u_budget.balance, balance, dealt_count));

    // credits come back two edges after their pulse
    for (int index = 0; index < LANES; index++) begin
      credit[index] += returns[1][index];
      returns[1][index] = returns[0][index];
      returns[0][index] = 0;
    end

    // the port register, the skid entry and the sized stage hold a pixel each, and no more
    check(accepted_count - dealt_count <= 3, $sformatf("%0d pixels between the port and the lanes", accepted_count - dealt_count));
    if (accepted_count - dealt_count == 3) begin
      check(!desc_ready, "desc_ready high with the port register, skid entry and sized stage full");
    end
    ready_low_cycles = desc_ready ? 0 : ready_low_cycles + 1;
    pixel_waiting = u_dut.sized_valid;

    // lanes pop, or keep their credits while held
    lane_desc_credit = '0;
    for (int index = 0; index < LANES; index++) begin
      if (!hold_credits && lane_queue[index].size() > 0 && $urandom_range(99) < drain_chance) begin
        void'(lane_queue[index].pop_front());
        lane_desc_credit[index] = 1'b1;
        returns[0][index] = 1;
        popped_count++;
      end
    end
    commit_ptr = 10'(popped_count);
    free_ptr = 10'(popped_count);

    // descriptor port
    if (!offering && $urandom_range(99) < offer_chance) begin
      new_offer();
    end
    desc_valid = offering;
    desc_u = offer.u;
    desc_v = offer.v;
    desc_dudx = offer.dudx;
    desc_dvdx = offer.dvdx;
    desc_dudy = offer.dudy;
    desc_dvdy = offer.dvdy;
    desc_seq = SEQ_BITS'(accepted_count);
    #1;
    if (desc_valid && desc_ready) begin
      offer.seq = accepted_count;
      accepted.push_back(offer);
      accepted_count++;
      offering = 1'b0;
    end
  endtask

  task automatic run(input int cycles);
    repeat (cycles) cycle();
  endtask

  // no credit returns for a while, then the lanes drain again
  task automatic hold_and_release(input int hold_cycles, input int release_cycles);
    int accepted_before;
    int dealt_before;
    hold_credits = 1'b1;
    run(hold_cycles - 50);
    accepted_before = accepted_count;
    dealt_before = dealt_count;
    run(50);
    check(accepted_count == accepted_before && dealt_count == dealt_before, "pixels moved with every credit held");
    check(ready_low_cycles >= 50, "desc_ready high with every credit held");
    hold_credits = 1'b0;
    run(release_cycles);
  endtask

  task automatic drain();
    int guard;
    offer_chance = 0;
    guard = 0;
    while ((offering || accepted.size() != 0) && guard < 5000) begin
      cycle();
      guard++;
    end
    check(guard < 5000, "scheduler did not drain");
  endtask

  initial begin
    balance = 128;
    current_lane = 0;
    run_count = 0;
    for (int index = 0; index < LANES; index++) begin
      credit[index] = DESC_DEPTH;
      returns[0][index] = 0;
      returns[1][index] = 0;
      dealt_to[index] = 0;
    end
    accepted_count = 0;
    dealt_count = 0;
    popped_count = 0;
    wait_cycles = 0;
    ready_low_cycles = 0;
    pixel_waiting = 1'b0;
    offering = 1'b0;
    hold_credits = 1'b0;
    drain_chance = 50;
    offer_chance = 100;
    wide_chance = 100;

    // the reset must fall once, because the ingress counters run on a gated clock that is off in reset
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // RUN 5 with no credit returned: runs of 5 to lanes 0 to 3, then three more to lane 0, whose
    // fourth pixel waits because no other lane holds DESC_DEPTH - 2 credits
    cfg_run = 5'd5;
    hold_credits = 1'b1;
    run(2000);
    $display("held: dealt %0d (%0d %0d %0d %0d), accepted %0d, desc_ready low for %0d cycles", dealt_count, dealt_to[0],
             dealt_to[1], dealt_to[2], dealt_to[3], accepted_count, ready_low_cycles);
    check(dealt_to[0] == DESC_DEPTH && dealt_to[1] == 5 && dealt_to[2] == 5 && dealt_to[3] == 5,
          "pixels dealt with every credit held differ from runs of 5");
    check(accepted_count - dealt_count == 3, "stages not full with every credit held");
    check(ready_low_cycles > 1900, "desc_ready high with every credit held");
    hold_credits = 1'b0;
    run(1000);

    // holds at every run length, budget and grid mix
    for (int round = 0; round < 40; round++) begin
      cfg_run = 5'($urandom_range(31));
      cfg_budget = round % 4 == 0 ? 8'($urandom) : 8'd56;
      wide_chance = round % 3 == 0 ? 30 : 100;
      offer_chance = round % 5 == 0 ? 60 : 100;
      drain_chance = $urandom_range(90, 10);
      hold_and_release($urandom_range(600, 200), $urandom_range(400, 20));
    end
    drain();

    $display("accepted %0d, dealt %0d, %0d cycles with a pixel waiting for its lane", accepted_count, dealt_count, wait_cycles);
    check(accepted_count == dealt_count, "descriptors lost");
    check(wait_cycles > 5000, "too few cycles with a pixel waiting for its lane");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $fatal(1, "BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
