`timescale 1ns/1ps

module ornel_fill_arbiter_tb;
  import ornel_pkg::*;

  localparam int ORDER_DEPTH = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;

  always #3.75 clk = ~clk;

  // A fault puts the model out of step with the arbiter, so the run stops at the fortieth error.
  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("%s", what);
      if (errors == 40) begin
        $fatal(1, "BENCH FAIL, stopped at %0d errors", errors);
      end
    end
  endtask

  logic [23:0]                     frame_base = 24'h12_3400;
  logic [7:0]                      width_tiles = 8'd240;
  logic [LANES-1:0]                fill_req_valid = '0;
  logic [LANES-1:0][TILE_BITS-1:0] fill_req_tile_x = '0;
  logic [LANES-1:0][TILE_BITS-1:0] fill_req_tile_y = '0;
  logic [LANES-1:0][1:0]           fill_req_pair = '0;
  logic [LANES-1:0]                fill_req_credit;
  logic [LANES-1:0]                fill_valid;
  logic [127:0]                    fill_data;
  logic                            fs_req_valid;
  logic                            fs_req_ready = 1'b0;
  logic [31:0]                     fs_req_addr;
  logic                            fs_rsp_valid = 1'b0;
  logic                            fs_rsp_ready;
  logic [127:0]                    fs_rsp_data = '0;
  logic                            fs_rsp_last = 1'b0;
  logic [3:0]                      fill_pending;
  logic                            fill_idle;

  ornel_fill_arbiter u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .frame_base(frame_base),
    .width_tiles(width_tiles),
    .fill_req_valid(fill_req_valid),
    .fill_req_tile_x(fill_req_tile_x),
    .fill_req_tile_y(fill_req_tile_y),
    .fill_req_pair(fill_req_pair),
    .fill_req_credit(fill_req_credit),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fs_req_valid(fs_req_valid),
    .fs_req_ready(fs_req_ready),
    .fs_req_addr(fs_req_addr),
    .fs_rsp_valid(fs_rsp_valid),
    .fs_rsp_ready(fs_rsp_ready),
    .fs_rsp_data(fs_rsp_data),
    .fs_rsp_last(fs_rsp_last),
    .fill_pending(fill_pending),
    .fill_idle(fill_idle)
  );

  // A row pair is named by one key, {tile_x, tile_y, pair}.
  function automatic int make_key(input int tile_x, input int tile_y, input int pair);
    return (tile_x << 10) | (tile_y << 2) | pair;
  endfunction

  function automatic logic [31:0] key_address(input int key);
    int tile_x;
    int tile_y;
    tile_x = (key >> 10) & 255;
    tile_y = (key >> 2) & 255;
    return {frame_base, 8'd0} + 32'((tile_y * int'(width_tiles) + tile_x) * 256 + (key & 3) * 64);
  endfunction

  // lane models
  int          lane_credit [LANES];
  logic [LANES-1:0] credit_delayed;
  logic [31:0] expected [LANES][$];
  int          beat_count [LANES];
  int          script [LANES][$];
  int          beats_seen;
  int          requests_sent;
  int          request_chance;
  int          key_pool [$];

  // arbiter model: receiver buffers, the order queue and the reads between the buffers and the port
  typedef struct {
    int               key;
    logic [LANES-1:0] lanes;
    int               beats;
    int               slot;
  } read_t;

  int               buffered [LANES][$];
  read_t            reads [$];
  int               unrequested [$];
  int               last_grant;
  int               issues;
  int               joins;
  int               joins_on_first_beat;
  int               two_candidates;
  logic [LANES-1:0] sent;
  int               sent_key [LANES];
  bit               beat_sent;
  bit               accepting;

  // frame store model, reset with the block
  logic [31:0] store_queue [$];
  int          store_beat;
  int          store_ready_chance;
  int          store_valid_chance;
  bit          store_hold;

  task automatic reset_models();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_credit[lane] = FILL_REQ_CREDITS;
      expected[lane].delete();
      beat_count[lane] = 0;
      script[lane].delete();
      buffered[lane].delete();
    end
    credit_delayed = '0;
    reads.delete();
    unrequested.delete();
    last_grant = 0;
    issues = 0;
    sent = '0;
    beat_sent = 1'b0;
    accepting = 1'b0;
    store_queue.delete();
    store_beat = 0;
    fill_req_valid = '0;
    fs_req_ready = 1'b0;
    fs_rsp_valid = 1'b0;
    fs_rsp_last = 1'b0;
  endtask

  // The youngest read that holds the lane, or -1.
  function automatic int youngest_read(input int lane);
    int found;
    found = -1;
    foreach (reads[index]) begin
      if (reads[index].lanes[lane]) begin
        found = index;
      end
    end
    return found;
  endfunction

  // The read that the lane's buffer head joins at the coming edge, or -1. The read must hold the row pair,
  // have sent no beat and be younger than every read the lane still waits for. A row pair can be read
  // twice when the first read was closed to a lane by its order, and both reads can then be open to
  // another lane. The arbiter takes the one in the lower order-queue slot.
  function automatic int join_target(input int lane, output int candidates);
    int target;
    target = -1;
    candidates = 0;
    if (buffered[lane].size() == 0) begin
      return -1;
    end
    for (int index = youngest_read(lane) + 1; index < reads.size(); index++) begin
      if (reads[index].key == buffered[lane][0] && reads[index].beats == 0) begin
        candidates++;
        if (target < 0 || reads[index].slot < reads[target].slot) begin
          target = index;
        end
      end
    end
    return target;
  endfunction

  // Decisions of the edge just past, judged on the state before it: joins, the one issue, the beat.
  task automatic arbiter_model();
    int               target [LANES];
    int               candidates [LANES];
    logic [LANES-1:0] contending;
    int               path;
    int               grant;
    int               issuing;
    logic [LANES-1:0] head_lanes;

    path = unrequested.size() + int'(accepting);
    accepting = 1'b0;
    contending = '0;
    grant = -1;
    for (int offset = 1; offset <= LANES; offset++) begin
      int lane;
      lane = (last_grant + offset) % LANES;
      target[lane] = join_target(lane, candidates[lane]);
      contending[lane] = buffered[lane].size() != 0 && target[lane] < 0;
      if (contending[lane] && grant < 0) begin
        grant = lane;
      end
    end

    // takes
    issuing = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (target[lane] >= 0) begin
        check(fill_req_credit[lane], $sformatf("lane %0d could join the read of %h but its request was not taken",
                                               lane, key_address(buffered[lane][0])));
      end
      if (fill_req_credit[lane]) begin
        if (buffered[lane].size() == 0) begin
          check(1'b0, $sformatf("request credit to lane %0d with no request in its buffer", lane));
        end else if (target[lane] < 0) begin
          check(issuing < 0, $sformatf("lanes %0d and %0d issued in one cycle", issuing, lane));
          issuing = lane;
        end
      end
    end

    // the one issue, over the lanes that do not join
    if (grant >= 0 && path < 2 && reads.size() < ORDER_DEPTH) begin
      check(issuing == grant, $sformatf("issue by lane %0d, expected lane %0d in round robin after lane %0d",
                                        issuing, grant, last_grant));
    end else if (issuing >= 0) begin
      check(1'b0, $sformatf("lane %0d issued with %0d reads in the request path and %0d outstanding",
                            issuing, path, reads.size()));
      issuing = -1;
    end

    // joins enter their reads, then the issue enters the order queue
    for (int lane = 0; lane < LANES; lane++) begin
      if (fill_req_credit[lane] && target[lane] >= 0) begin
        reads[target[lane]].lanes[lane] = 1'b1;
        joins++;
        if (candidates[lane] > 1) begin
          two_candidates++;
        end
        if (target[lane] == 0 && beat_sent) begin
          joins_on_first_beat++;
        end
      end
    end
    if (issuing >= 0) begin
      reads.push_back('{key: buffered[issuing][0], lanes: LANES'(1) << issuing, beats: 0, slot: issues % ORDER_DEPTH});
      unrequested.push_back(buffered[issuing][0]);
      issues++;
      last_grant = issuing;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (fill_req_credit[lane] && buffered[lane].size() != 0) begin
        void'(buffered[lane].pop_front());
      end
      if (sent[lane]) begin
        buffered[lane].push_back(sent_key[lane]);
      end
    end

    // the beat goes to every lane of the head read, the lanes that joined at this edge included
    head_lanes = '0;
    if (beat_sent) begin
      check(reads.size() != 0, "frame store beat with no read outstanding");
      if (reads.size() != 0) begin
        head_lanes = reads[0].lanes;
        reads[0].beats++;
        if (reads[0].beats == 4) begin
          void'(reads.pop_front());
        end
      end
    end
    check(fill_valid == head_lanes, $sformatf("fill_valid %b, expected %b", fill_valid, head_lanes));
    check(fill_pending == 4'(reads.size()), $sformatf("fill_pending %0d with %0d reads outstanding",
                                                      fill_pending, reads.size()));
  endtask

  // one clock cycle: look at the outputs, drive the inputs, account for the edge
  task automatic cycle();
    int key;
    logic [31:0] address;
    @(negedge clk);

    arbiter_model();

    // fill bus, one beat shared by every lane of its read
    for (int lane = 0; lane < LANES; lane++) begin
      if (fill_valid[lane]) begin
        beats_seen++;
        if (expected[lane].size() == 0) begin
          check(1'b0, $sformatf("beat for lane %0d with nothing outstanding", lane));
        end else begin
          check(fill_data[31:0] == expected[lane][0] && fill_data[33:32] == 2'(beat_count[lane]),
                $sformatf("lane %0d beat %0d carries %h/%0d, expected %h",
                          lane, beat_count[lane], fill_data[31:0], fill_data[33:32], expected[lane][0]));
          check(fill_data[127:96] == ~fill_data[31:0], "fill data corrupted");
          beat_count[lane]++;
          if (beat_count[lane] == 4) begin
            beat_count[lane] = 0;
            void'(expected[lane].pop_front());
          end
        end
      end
    end

    // credits come back through the lane's input register
    for (int lane = 0; lane < LANES; lane++) begin
      if (credit_delayed[lane]) begin
        lane_credit[lane]++;
        check(lane_credit[lane] <= FILL_REQ_CREDITS, $sformatf("lane %0d has more request credits than entries", lane));
      end
    end
    credit_delayed = fill_req_credit;

    // lane requests, a scripted one first
    for (int lane = 0; lane < LANES; lane++) begin
      fill_req_valid[lane] = 1'b0;
      sent[lane] = 1'b0;
      if (lane_credit[lane] > 0 && (script[lane].size() != 0 || $urandom_range(99) < request_chance)) begin
        if (script[lane].size() != 0) begin
          key = script[lane].pop_front();
        end else if (key_pool.size() != 0) begin
          key = key_pool[$urandom_range(key_pool.size() - 1)];
        end else begin
          key = make_key($urandom_range(int'(width_tiles) - 1), $urandom_range(134), $urandom_range(3));
        end
        fill_req_valid[lane] = 1'b1;
        fill_req_tile_x[lane] = 8'(key >> 10);
        fill_req_tile_y[lane] = 8'(key >> 2);
        fill_req_pair[lane] = 2'(key);
        lane_credit[lane]--;
        expected[lane].push_back(key_address(key));
        sent[lane] = 1'b1;
        sent_key[lane] = key;
        requests_sent++;
      end
    end

    // frame store response side, in request order, from the cycle after the request
    fs_rsp_valid = !store_hold && store_queue.size() > 0 && $urandom_range(99) < store_valid_chance;
    beat_sent = fs_rsp_valid;
    if (fs_rsp_valid) begin
      address = store_queue[0];
      fs_rsp_data = {~address, 32'($urandom), 30'($urandom), 2'(store_beat), address};
      fs_rsp_last = store_beat == 3;
      check(fs_rsp_ready, "response port not ready out of reset");
      store_beat++;
      if (store_beat == 4) begin
        store_beat = 0;
        void'(store_queue.pop_front());
      end
    end else begin
      fs_rsp_last = 1'b0;
    end

    // frame store request side, in issue order
    fs_req_ready = $urandom_range(99) < store_ready_chance;
    if (fs_req_valid && fs_req_ready) begin
      check(fs_req_addr[5:0] == 6'd0, "request not 64-byte aligned");
      if (unrequested.size() == 0) begin
        check(1'b0, $sformatf("frame store request for %h with no read issued", fs_req_addr));
      end else begin
        check(fs_req_addr == key_address(unrequested[0]), $sformatf("frame store request for %h, expected %h",
                                                                    fs_req_addr, key_address(unrequested[0])));
        void'(unrequested.pop_front());
      end
      accepting = 1'b1;
      store_queue.push_back(fs_req_addr);
    end
  endtask

  task automatic drain();
    int guard;
    bit empty;
    request_chance = 0;
    store_hold = 1'b0;
    guard = 0;
    while (guard < 2000) begin
      cycle();
      guard++;
      if (store_queue.size() == 0 && fill_idle) begin
        empty = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          if (expected[lane].size() != 0 || script[lane].size() != 0 || lane_credit[lane] != FILL_REQ_CREDITS) begin
            empty = 1'b0;
          end
        end
        if (empty) begin
          break;
        end
      end
    end
    check(guard < 2000, "fills did not drain");
    check(fill_pending == 4'd0, "requests still counted after the drain");
  endtask

  // Scripted cases on an idle arbiter. Each counts the reads that reach the frame store port and the joins.
  int case_issues;
  int case_joins;
  int case_requests;

  task automatic start_case(input int ready_chance);
    request_chance = 0;
    store_ready_chance = ready_chance;
    store_valid_chance = 100;
    case_issues = issues;
    case_joins = joins;
    case_requests = requests_sent;
  endtask

  task automatic end_case(input string name, input int reads_expected, input int joins_expected);
    store_ready_chance = 100;
    drain();
    $display("%s: %0d reads, %0d joins", name, issues - case_issues, joins - case_joins);
    check(issues - case_issues == reads_expected && joins - case_joins == joins_expected,
          $sformatf("%s: %0d reads and %0d joins, expected %0d and %0d", name, issues - case_issues,
                    joins - case_joins, reads_expected, joins_expected));
    check(reads_expected + joins_expected == requests_sent - case_requests, $sformatf("%s: requests not sent", name));
  endtask

  task automatic joined_cases();
    int a;
    int b;
    int c;
    a = make_key(4, 9, 1);
    b = make_key(3, 9, 1);
    c = make_key(5, 9, 2);

    // both lanes in the same cycle: one issues, the other joins in the next cycle
    start_case(100);
    script[0].push_back(a);
    script[1].push_back(a);
    end_case("same cycle", 1, 1);

    // lane 1 one cycle later, which joins in the cycle after the issue
    start_case(100);
    script[0].push_back(a);
    cycle();
    script[1].push_back(a);
    end_case("one cycle after the issue", 1, 1);

    // lane 1 while the read waits in the request path or at the port
    for (int delay = 2; delay <= 8; delay++) begin
      start_case(0);
      script[0].push_back(a);
      repeat (delay) cycle();
      script[1].push_back(a);
      repeat (12) cycle();
      end_case($sformatf("%0d cycles after lane 0, port held", delay), 1, 1);
    end

    // requested and answer held: lane 1's head is decided at the edge of the first beat, and takes it
    start_case(100);
    store_hold = 1'b1;
    script[0].push_back(a);
    repeat (12) cycle();
    check(store_queue.size() == 1, "read not at the frame store");
    script[1].push_back(a);
    cycle();
    store_hold = 1'b0;
    end_case("in the cycle of the first beat", 1, 1);

    // one cycle later the first beat has left, so lane 1 needs a read of its own
    start_case(100);
    store_hold = 1'b1;
    script[0].push_back(a);
    repeat (12) cycle();
    script[1].push_back(a);
    store_hold = 1'b0;
    end_case("after the first beat", 2, 0);

    // a younger read joined while the head read sends its beats
    start_case(100);
    store_hold = 1'b1;
    script[0].push_back(a);
    script[0].push_back(c);
    repeat (12) cycle();
    store_hold = 1'b0;
    cycle();
    script[2].push_back(c);
    end_case("younger read during the head's beats", 2, 1);

    // R24: lane 1 holds B then A, and lane 0's A is issued ahead of lane 1's B. Lane 1 must not join it.
    start_case(0);
    script[0].push_back(a);
    cycle();
    script[1].push_back(b);
    script[1].push_back(a);
    repeat (12) cycle();
    end_case("R24, behind an older read of the lane", 3, 0);

    // as R24 with the answers held, and then lane 2 asks for A, which both reads of A are open to
    start_case(100);
    store_hold = 1'b1;
    script[0].push_back(a);
    cycle();
    script[1].push_back(b);
    script[1].push_back(a);
    repeat (10) cycle();
    check(store_queue.size() == 3, "R24: lane 1's read of A not at the frame store");
    script[2].push_back(a);
    repeat (12) cycle();
    end_case("R24, and a lane free to join either read", 3, 1);

    // lane 1 holds B then A, and lane 0's A is issued after lane 1's B, so lane 1 joins it
    start_case(0);
    script[1].push_back(b);
    cycle();
    script[0].push_back(a);
    cycle();
    script[1].push_back(a);
    repeat (12) cycle();
    end_case("behind an older read of the lane, joined read younger", 2, 1);

    // R25: twelve joins onto four held reads, then four more reads issue with the answers still held, and
    // twelve more joins while eight reads are outstanding. A ninth read waits for the first answer.
    start_case(100);
    store_hold = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int pair = 0; pair < 4; pair++) begin
        script[lane].push_back(make_key(20, 30, pair));
      end
    end
    repeat (40) cycle();
    check(joins - case_joins == 12 && issues - case_issues == 4, $sformatf("R25: %0d joins and %0d reads, expected 12 and 4",
                                                                          joins - case_joins, issues - case_issues));
    for (int pair = 0; pair < 4; pair++) begin
      script[0].push_back(make_key(21, 30, pair));
    end
    repeat (40) cycle();
    check(store_queue.size() == 8 && fill_pending == 4'd8, $sformatf("R25: %0d reads at the frame store after 12 joins, fill_pending %0d, expected 8 and 8",
                                                                    store_queue.size(), fill_pending));
    for (int lane = 1; lane < LANES; lane++) begin
      for (int pair = 0; pair < 4; pair++) begin
        script[lane].push_back(make_key(21, 30, pair));
      end
    end
    script[1].push_back(make_key(22, 30, 0));
    repeat (40) cycle();
    check(joins - case_joins == 24 && store_queue.size() == 8 && buffered[1].size() == 1,
          $sformatf("R25: %0d joins, %0d reads at the frame store, expected 24 and 8 with lane 1's ninth read waiting",
                    joins - case_joins, store_queue.size()));
    end_case("R25, joins beside eight reads", 9, 24);
  endtask

  // Two or three lanes ask for one row pair at random offsets while the answer is held for a random time,
  // so that requests meet the read in the request path, at the port, at its first beat and after it.
  task automatic random_offsets(input int trials);
    int key;
    int first;
    int offset;
    int release_step;
    for (int trial = 0; trial < trials; trial++) begin
      key = make_key($urandom_range(int'(width_tiles) - 1), $urandom_range(134), $urandom_range(3));
      first = $urandom_range(LANES - 1);
      offset = $urandom_range(14);
      release_step = $urandom_range(2, 14);
      store_ready_chance = $urandom_range(30, 100);
      store_valid_chance = 100;
      store_hold = 1'b1;
      script[first].push_back(key);
      for (int step = 0; step < 16; step++) begin
        if (step == offset) begin
          script[(first + 1) % LANES].push_back(key);
        end
        if (step == offset + 1 && trial % 2 == 0) begin
          script[(first + 2) % LANES].push_back(key);
        end
        if (step == release_step) begin
          store_hold = 1'b0;
        end
        cycle();
      end
      drain();
    end
  endtask

  // control outputs are known from the first edge after the reset, in a four-state simulator
  always @(negedge clk) begin
    if (rst_n) begin
      check(!$isunknown({fill_req_credit, fill_valid, fs_req_valid, fs_rsp_ready, fill_pending, fill_idle}),
            "a control output is unknown after reset");
    end
  end

  // core reset in the cycle after an issue, with the read in the tile index stage: the read is gone with
  // the reset and never reaches the frame store
  task automatic reset_after_issue();
    int guard;
    request_chance = 0;
    store_ready_chance = 100;
    store_valid_chance = 100;
    script[2].push_back(make_key(7, 8, 2));
    guard = 0;
    while (fill_req_credit == '0 && guard < 20) begin
      cycle();
      guard++;
    end
    check(u_dut.index_valid, "no read in the tile index stage at the reset");
    #1 rst_n = 1'b0;
    reset_models();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) cycle();
    drain();
  endtask

  // core reset while the response is at beat position beat_position
  task automatic reset_during_response(input int beat_position);
    int guard;
    guard = 0;
    store_valid_chance = 100;
    request_chance = 30;
    while (!(store_queue.size() > 0 && store_beat == beat_position && fs_rsp_valid) && guard < 1000) begin
      cycle();
      guard++;
    end
    check(guard < 1000, $sformatf("no response reached beat %0d", beat_position));

    // assert in mid-cycle, ahead of the edge that would take the beat
    #1 rst_n = 1'b0;
    #0.1;
    check(!fs_rsp_ready && !fs_req_valid && fill_valid == '0 && fill_req_credit == '0,
          "port outputs not cleared at the reset's assertion");
    reset_models();
    repeat (3) begin
      @(negedge clk);
      check(!fs_rsp_ready && !fs_req_valid, "port active in reset");
    end
    rst_n = 1'b1;
    check(!fs_rsp_ready, "response port ready in the cycle the reset ends");
    store_valid_chance = 60;
    request_chance = 40;
    repeat (300) cycle();
    drain();
  endtask

  initial begin
    beats_seen = 0;
    requests_sent = 0;
    joins = 0;
    joins_on_first_beat = 0;
    two_candidates = 0;
    store_hold = 1'b0;
    reset_models();
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    // random traffic with back-pressure on both sides
    store_ready_chance = 70;
    store_valid_chance = 70;
    request_chance = 20;
    repeat (3000) cycle();
    drain();

    // saturated lanes, fast store
    store_ready_chance = 100;
    store_valid_chance = 100;
    request_chance = 100;
    repeat (3000) cycle();
    drain();

    // scripted joins
    joined_cases();

    random_offsets(400);

    // lanes that share six row pairs, so that most requests can join
    for (int pair = 0; pair < 6; pair++) begin
      key_pool.push_back(make_key(100 + pair / 4, 60, pair % 4));
    end
    store_ready_chance = 60;
    store_valid_chance = 80;
    request_chance = 40;
    repeat (4000) cycle();
    drain();
    store_ready_chance = 100;
    store_valid_chance = 50;
    request_chance = 100;
    repeat (2000) cycle();
    drain();
    key_pool.delete();

    // other frame shadows
    width_tiles = 8'd17;
    frame_base = 24'hff_fff0;
    store_ready_chance = 40;
    store_valid_chance = 90;
    request_chance = 50;
    repeat (2000) cycle();
    drain();

    // core reset at every beat position of a response
    store_ready_chance = 80;
    for (int beat_position = 0; beat_position < 4; beat_position++) begin
      reset_during_response(beat_position);
    end
    reset_after_issue();

    $display("requests %0d, beats %0d, joins %0d (%0d on a first beat), join choices between two reads %0d",
             requests_sent, beats_seen, joins, joins_on_first_beat, two_candidates);
    check(beats_seen > 5000, "too little traffic");
    check(joins > 1000 && joins_on_first_beat > 10 && two_candidates > 0, "too few joins");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $fatal(1, "BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
