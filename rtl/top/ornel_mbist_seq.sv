module ornel_mbist_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        mbist_en,
  input  logic        mbist_start,

  output logic        egress_stop,
  input  logic        egress_stopped,
  output logic        mbist_mode,
  output logic        rob_clock_select,

  output logic        bist_en_a,
  output logic        bist_en_b,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic [31:0] bist_wdata,
  output logic        bist_compare,
  output logic        bist_expect,
  output logic        bist_clear,
  input  logic        rob_bist_fail,

  output logic        lane_start,
  input  logic [3:0]  lane_done,
  input  logic [3:0]  lane_fail,

  output logic        invalidate,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic [6:0]  status
);

  logic       start_sync;
  logic       stopped_sync;
  logic       enable_q;
  logic       stop_q;
  logic       mode_q;
  logic       start_armed_q;
  logic       start_q;
  logic       running_q;
  logic       top_armed_q;
  logic [3:0] lane_armed_q;
  logic       done_q;
  logic       fail_q;
  logic       top_fail_q;
  logic [3:0] lane_fail_result_q;
  logic       invalidate_q;
  logic [3:0] lane_done_q;
  logic [3:0] lane_fail_q;

  logic       march_done;
  logic       start_now;
  logic       all_done;
  logic       top_fail;

  ornel_sync #(
    .WIDTH(2)
  ) u_input_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d({mbist_start, egress_stopped}),
    .q({start_sync, stopped_sync})
  );

  // mode entry
  // a new stop request waits for the acknowledge of the previous one to drop, so a stale
  // acknowledge can never let the reorder port B clock switch under a running egress read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      stop_q <= 1'b0;
      mode_q <= 1'b0;
    end else begin
      enable_q <= mbist_en;
      stop_q <= mode_q | (enable_q & (stop_q | ~stopped_sync));
      if (enable_q & stop_q & stopped_sync) begin
        mode_q <= 1'b1;
      end else if (~enable_q & ~running_q & ~start_q) begin
        mode_q <= 1'b0;
      end
    end
  end

  assign egress_stop = stop_q;
  assign mbist_mode = mode_q;
  assign rob_clock_select = mode_q & ~test_mode;

  // start
  // a start held from before mode entry runs once, and the pin must fall before the next run;
  // no run starts once mbist_en has fallen, because mode exit may already be under way
  assign start_now = enable_q & mode_q & ~running_q & start_sync & start_armed_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_armed_q <= 1'b1;
      start_q <= 1'b0;
    end else begin
      start_q <= start_now;
      if (start_now) begin
        start_armed_q <= 1'b0;
      end else if (~start_sync) begin
        start_armed_q <= 1'b1;
      end
    end
  end

  assign lane_start = start_q;

  // reorder buffer engine
  ornel_march u_march (
    .clk(clk),
    .rst_n(rst_n),
    .start(start_q),
    .busy(),
    .done(march_done),
    .bist_en_a(bist_en_a),
    .bist_en_b(bist_en_b),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear)
  );

  // lane flags, registered at the top side of the lane ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_done_q <= 4'd0;
      lane_fail_q <= 4'd0;
    end else begin
      lane_done_q <= lane_done;
      lane_fail_q <= lane_fail;
    end
  end

  // completion
  // done flags stay high from the previous run until each engine has seen its start,
  // so a flag only counts after it has been seen low in this run
  assign top_fail = rob_bist_fail;
  assign all_done = top_armed_q & march_done & (&(lane_armed_q & lane_done_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      top_armed_q <= 1'b0;
      lane_armed_q <= 4'd0;
      done_q <= 1'b0;
      fail_q <= 1'b0;
      top_fail_q <= 1'b0;
      lane_fail_result_q <= 4'd0;
      invalidate_q <= 1'b0;
    end else begin
      invalidate_q <= running_q & all_done;
      if (start_q) begin
        running_q <= 1'b1;
        top_armed_q <= 1'b0;
        lane_armed_q <= 4'd0;
        done_q <= 1'b0;
        fail_q <= 1'b0;
        top_fail_q <= 1'b0;
        lane_fail_result_q <= 4'd0;
      end else if (running_q) begin
        top_armed_q <= top_armed_q | ~march_done;
        lane_armed_q <= lane_armed_q | ~lane_done_q;
        if (all_done) begin
          running_q <= 1'b0;
          done_q <= 1'b1;
          fail_q <= top_fail | (|lane_fail_q);
          top_fail_q <= top_fail;
          lane_fail_result_q <= lane_fail_q;
        end
      end
    end
  end

  assign invalidate = invalidate_q;
  assign mbist_done = done_q;
  assign mbist_fail = fail_q;
  assign status = {lane_fail_result_q, top_fail_q, fail_q, done_q};

endmodule
