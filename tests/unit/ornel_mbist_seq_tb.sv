`timescale 1ns/1ps

module ornel_mbist_seq_tb;

  logic clk_core = 1'b0;
  logic clk_vid = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic mbist_en = 1'b0;
  logic mbist_start = 1'b0;
  int errors = 0;

  always #3.75 clk_core = ~clk_core;
  always #6.734 clk_vid = ~clk_vid;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, what);
    end
  endtask

  logic        egress_stop;
  logic        egress_stopped;
  logic        mbist_mode;
  logic        rob_clock_select;
  logic        bist_en_a;
  logic        bist_en_b;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [31:0] bist_wdata;
  logic        bist_compare;
  logic        bist_expect;
  logic        bist_clear;
  logic [1:0]  bank_fail;
  logic        lane_start;
  logic [3:0]  lane_done;
  logic [3:0]  lane_fail;
  logic        invalidate;
  logic        mbist_done;
  logic        mbist_fail;
  logic [6:0]  status;

  ornel_mbist_seq u_dut (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .mbist_en(mbist_en),
    .mbist_start(mbist_start),
    .egress_stop(egress_stop),
    .egress_stopped(egress_stopped),
    .mbist_mode(mbist_mode),
    .rob_clock_select(rob_clock_select),
    .bist_en_a(bist_en_a),
    .bist_en_b(bist_en_b),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .rob_bist_fail(|bank_fail),
    .lane_start(lane_start),
    .lane_done(lane_done),
    .lane_fail(lane_fail),
    .invalidate(invalidate),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .status(status)
  );

  // reorder memories with port B on the switched clock
  logic       clk_port_b;
  logic       read_en = 1'b0;
  logic [7:0] read_addr = '0;

  ornel_clock_mux u_rob_b_clock_mux (
    .clk0(clk_vid),
    .clk1(clk_core),
    .select(rob_clock_select),
    .clk_out(clk_port_b)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [31:0] read_data;

    ornel_sram_2p u_sram (
      .clk_a(clk_core),
      .a_en(1'b0),
      .a_addr(8'd0),
      .a_wdata(32'd0),
      .clk_b(clk_port_b),
      .b_en(read_en),
      .b_addr(read_addr),
      .b_rdata(read_data),
      .test_mode(1'b0),
      .bist_en_a(bist_en_a),
      .bist_en_b(bist_en_b),
      .bist_men(bist_men),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr),
      .bist_wdata(bist_wdata),
      .bist_compare(bist_compare),
      .bist_expect(bist_expect),
      .bist_clear(bist_clear),
      .bist_fail(bank_fail[bank])
    );
  end

  // video egress: reads every cycle unless held, acknowledges once no read is in flight
  logic [1:0] hold_sync = 2'b00;
  logic [1:0] in_flight = 2'b00;
  logic       egress_stopped_q = 1'b0;
  int         egress_reads = 0;

  always @(posedge clk_vid) begin
    hold_sync <= {hold_sync[0], egress_stop};
    read_en <= ~hold_sync[1];
    read_addr <= read_addr + 8'd1;
    in_flight <= {in_flight[0], read_en};
    egress_stopped_q <= hold_sync[1] & ~read_en & (in_flight == 2'b00);
    if (read_en) begin
      egress_reads++;
    end
  end

  assign egress_stopped = egress_stopped_q;

  // port B may only be switched while the egress has nothing in flight
  always @(posedge clk_port_b) begin
    if (rob_clock_select) begin
      check(!read_en && in_flight == 2'b00, "egress read while port B runs on the core clock");
    end
  end

  // lanes: start and flags pass a register on each side, done drops at start
  logic [3:0] lane_start_in = '0;
  logic [3:0] lane_running = '0;
  int         lane_cycles [4];
  int         lane_length [4];
  logic [3:0] lane_inject_fail = '0;
  logic [3:0] lane_deaf = '0;
  logic [3:0] lane_done_raw = '0;
  logic [3:0] lane_fail_raw = '0;
  logic [3:0] lane_done_out = '0;
  logic [3:0] lane_fail_out = '0;
  int         lane_starts = 0;
  realtime    lane_done_time [4];

  always @(posedge clk_core) begin
    lane_done_out <= lane_done_raw;
    lane_fail_out <= lane_fail_raw;
    for (int lane = 0; lane < 4; lane++) begin
      lane_start_in[lane] <= lane_start;
      if (lane_start_in[lane] && !lane_deaf[lane]) begin
        check(mbist_mode, "lane started outside mbist mode");
        lane_running[lane] <= 1'b1;
        lane_cycles[lane] = 0;
        lane_done_raw[lane] <= 1'b0;
        lane_fail_raw[lane] <= 1'b0;
        if (lane == 0) begin
          lane_starts++;
        end
      end else if (lane_running[lane]) begin
        lane_cycles[lane]++;
        if (lane_cycles[lane] == lane_length[lane]) begin
          lane_running[lane] <= 1'b0;
          lane_done_raw[lane] <= 1'b1;
          lane_fail_raw[lane] <= lane_inject_fail[lane];
          lane_done_time[lane] = $realtime;
        end
      end
    end
  end

  assign lane_done = lane_done_out;
  assign lane_fail = lane_fail_out;

  // reorder engine completion and invalidate pulses
  realtime march_done_time;
  logic    march_busy_seen = 1'b0;
  int      invalidates = 0;
  realtime invalidate_time;
  realtime done_time;
  logic    previous_done = 1'b0;

  always @(posedge clk_core) begin
    if (march_busy_seen && !u_dut.u_march.busy) begin
      march_done_time = $realtime;
    end
    march_busy_seen <= u_dut.u_march.busy;
    if (invalidate) begin
      invalidates++;
      invalidate_time = $realtime;
    end
    if (mbist_done && !previous_done) begin
      done_time = $realtime;
    end
    previous_done <= mbist_done;
  end

  // stuck-at fault in one reorder memory, restored after every edge
  bit         fault_on = 0;

  always @(posedge clk_core) begin
    if (fault_on) begin
      #0.1;
      g_bank[1].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[8'd77][5] = 1'b1;
    end
  end

  always @(posedge clk_core) begin
    if (rst_n) begin
      check(rob_clock_select == (mbist_mode & ~test_mode), "port B clock select follows mbist mode");
      check(egress_stop || !mbist_mode, "egress held for as long as mbist mode lasts");
    end
  end

  task automatic run_test(input string what, input int timeout_cycles);
    int cycles = 0;
    realtime last_lane;
    march_done_time = -1;
    invalidates = 0;
    @(negedge clk_core);
    mbist_start = 1'b1;
    while (mbist_done && cycles < 8) begin
      @(negedge clk_core);
      cycles++;
    end
    check(!mbist_done, {what, ": done cleared at start"});
    while (!mbist_done && cycles < timeout_cycles) begin
      @(negedge clk_core);
      cycles++;
    end
    check(mbist_done, {what, ": done"});
    last_lane = lane_done_time[0];
    for (int lane = 1; lane < 4; lane++) begin
      if (lane_done_time[lane] > last_lane) begin
        last_lane = lane_done_time[lane];
      end
    end
    repeat (3) @(negedge clk_core);
    check(march_done_time > 0 && done_time > march_done_time, {what, ": done after the reorder engine"});
    check(done_time > last_lane + 7.5, {what, ": done after the last lane and its port registers"});
    check(invalidates == 1, $sformatf("%s: %0d invalidate pulses", what, invalidates));
    check(invalidate_time == done_time, {what, ": invalidate with the rise of done"});
    mbist_start = 1'b0;
    repeat (4) @(negedge clk_core);
  endtask

  int reads_before;

  initial begin
    lane_length[0] = 3000;
    lane_length[1] = 4000;
    lane_length[2] = 5000;
    lane_length[3] = 9000;
    repeat (4) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (10) @(negedge clk_core);
    check(!mbist_mode && !egress_stop && !mbist_done && !mbist_fail, "idle after reset");
    check(egress_reads > 0, "egress reads in functional mode");

    // a start outside mbist mode is ignored
    mbist_start = 1'b1;
    repeat (20) @(negedge clk_core);
    check(!lane_start && lane_starts == 0 && !u_dut.u_march.busy, "no start outside mbist mode");

    // mode entry waits for the egress, with start already held
    mbist_en = 1'b1;
    fork
      begin
        @(posedge egress_stop);
      end
      begin
        repeat (10) @(negedge clk_core);
        check(0, "stop request to the egress");
      end
    join_any
    disable fork;
    while (!egress_stopped) begin
      @(negedge clk_core);
      check(!mbist_mode, "mbist mode before the egress acknowledged");
    end
    repeat (20) @(negedge clk_core);
    check(mbist_mode, "mbist mode after the acknowledge");
    repeat (5) @(negedge clk_core);
    check(lane_starts == 1, "start held from before mode entry runs once");
    mbist_start = 1'b0;
    while (!mbist_done) begin
      @(negedge clk_core);
    end
    check(!mbist_fail && status == 7'b0000_001, "first run passes");
    repeat (10) @(negedge clk_core);
    check(lane_starts == 1, "held start does not repeat");

    // a run with stale done flags and a slow lane 0
    lane_length[0] = 12000;
    lane_length[3] = 2000;
    run_test("stale done flags", 20000);
    check(!mbist_fail && status == 7'b0000_001, "second run passes");

    // lane 2 fails
    lane_length[0] = 2000;
    lane_inject_fail[2] = 1'b1;
    run_test("lane fail", 20000);
    check(mbist_fail && status == 7'b0100_011, $sformatf("lane 2 failure reported, status %b", status));
    lane_inject_fail[2] = 1'b0;

    // reorder memory fails
    fault_on = 1;
    run_test("reorder fail", 20000);
    check(mbist_fail && status == 7'b0000_111, $sformatf("reorder failure reported, status %b", status));
    fault_on = 0;
    #1;
    g_bank[1].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[8'd77][5] = 1'b0;

    // fail flags clear at the next start
    run_test("clean run after failures", 20000);
    check(!mbist_fail && status == 7'b0000_001, "fail flags cleared by a new run");

    // test mode keeps port B on its functional clock path
    test_mode = 1'b1;
    #1;
    check(!rob_clock_select, "no core clock on port B in test mode");
    test_mode = 1'b0;

    // leaving mbist mode during a run waits for the run, and a start pending at its end is dropped
    @(negedge clk_core);
    mbist_start = 1'b1;
    while (mbist_done) begin
      @(negedge clk_core);
    end
    mbist_start = 1'b0;
    repeat (6) @(negedge clk_core);
    mbist_start = 1'b1;
    repeat (10) @(negedge clk_core);
    mbist_en = 1'b0;
    repeat (100) @(negedge clk_core);
    check(mbist_mode && egress_stop, "mbist mode kept while the run lasts");
    while (!mbist_done) begin
      @(negedge clk_core);
    end
    repeat (10) @(negedge clk_core);
    mbist_start = 1'b0;
    check(lane_starts == 6, $sformatf("%0d lane starts in all", lane_starts));
    check(!mbist_mode, "mbist mode left after the run");
    check(!egress_stop, "stop request released");
    reads_before = egress_reads;
    repeat (40) @(negedge clk_core);
    check(egress_reads > reads_before, $sformatf("egress reads again after mbist mode (%0d, %0d)", reads_before, egress_reads));

    // a lane whose done never falls holds the result back
    mbist_en = 1'b1;
    while (!mbist_mode) begin
      @(negedge clk_core);
    end
    lane_deaf[1] = 1'b1;
    @(negedge clk_core);
    mbist_start = 1'b1;
    repeat (20000) @(negedge clk_core);
    check(!mbist_done, "no done while a lane has not run");

    if (errors == 0) begin
      $display("PASS ornel_mbist_seq_tb");
    end else begin
      $display("FAIL ornel_mbist_seq_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL ornel_mbist_seq_tb: timeout");
    $finish;
  end

  final begin
    if (errors != 0) begin
      $error("ornel_mbist_seq_tb failed");
    end
  end

endmodule
