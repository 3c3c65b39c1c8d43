`timescale 1ns/1ps

module ornel_reorder_tb;

  logic     clk_core = 1'b0;
  logic     clk_vid = 1'b0;
  logic     rst_core_pin_n = 1'b0;
  logic     rst_vid_pin_n = 1'b0;
  realtime  vid_half = 6.734;
  int       errors = 0;

  always #3.75 clk_core = ~clk_core;

  initial begin
    #1.234;
    forever #(vid_half) clk_vid = ~clk_vid;
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("%s", what);
    end
  endtask

  // resets as the top builds them
  logic rst_core_n;
  logic rst_read_n;
  logic rst_vid_n;

  ornel_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_n(rst_core_pin_n),
    .test_mode(1'b0),
    .rst_sync_n(rst_core_n)
  );

  ornel_reset_sync u_read_reset (
    .clk(clk_vid),
    .rst_n(rst_core_pin_n),
    .test_mode(1'b0),
    .rst_sync_n(rst_read_n)
  );

  ornel_reset_sync u_vid_reset (
    .clk(clk_vid),
    .rst_n(rst_vid_pin_n),
    .test_mode(1'b0),
    .rst_sync_n(rst_vid_n)
  );

  logic [1:0]       write_en = '0;
  logic [1:0][7:0]  write_addr = '0;
  logic [1:0]       write_lap = '0;
  logic [1:0][31:0] write_data = '0;
  logic [9:0]       commit_ptr;
  logic [9:0]       free_ptr;
  logic [9:0]       read_commit_ptr;
  logic [9:0]       read_free_ptr;
  logic [1:0]       read_en;
  logic [7:0]       read_addr;
  logic [1:0][31:0] read_data;
  logic             bist_fail;
  logic             vid_valid;
  logic             vid_ready = 1'b0;
  logic [9:0]       vid_y;
  logic [9:0]       vid_cb;
  logic [9:0]       vid_cr;
  logic             vid_sof;
  logic             vid_eol;
  logic [15:0]      underrun_gray;
  logic             read_hold = 1'b0;
  logic             read_idle;

  ornel_reorder u_reorder (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_vid(clk_vid),
    .rst_read_n(rst_read_n),
    .clk_port_b(clk_vid),
    .test_mode(1'b0),
    .write_en(write_en),
    .write_addr(write_addr),
    .write_lap(write_lap),
    .write_data(write_data),
    .commit_ptr(commit_ptr),
    .free_ptr(free_ptr),
    .read_commit_ptr(read_commit_ptr),
    .read_free_ptr(read_free_ptr),
    .read_en(read_en),
    .read_addr(read_addr),
    .read_data(read_data),
    .bist_en_a(1'b0),
    .bist_en_b(1'b0),
    .bist_men(1'b0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_addr(8'd0),
    .bist_wdata(32'd0),
    .bist_compare(1'b0),
    .bist_expect(1'b0),
    .bist_clear(1'b0),
    .bist_fail(bist_fail)
  );

  ornel_egress u_egress (
    .clk_vid(clk_vid),
    .rst_vid_n(rst_vid_n),
    .rst_read_n(rst_read_n),
    .scan_en(1'b0),
    .commit_ptr(read_commit_ptr),
    .free_ptr(read_free_ptr),
    .read_en(read_en),
    .read_addr(read_addr),
    .read_data(read_data),
    .vid_valid(vid_valid),
    .vid_ready(vid_ready),
    .vid_y(vid_y),
    .vid_cb(vid_cb),
    .vid_cr(vid_cr),
    .vid_sof(vid_sof),
    .vid_eol(vid_eol),
    .underrun_gray(underrun_gray),
    .read_hold(read_hold),
    .read_idle(read_idle)
  );

  // pixel contents, with an epoch so that a pixel from before a core reset shows
  int epoch = 0;

  function automatic logic [31:0] pixel(input int seq, input int pixel_epoch);
    logic [31:0] value;
    value = 32'(seq * 32'h2545_f491 + pixel_epoch * 32'h9e37_79b9);
    value[30] = seq % 97 == 0;
    value[31] = seq % 40 == 39;
    return value;
  endfunction

  // writer in place of the collector: results come back out of order
  int  next_seq = 0;
  int  dealt [$];
  int  written_count = 0;
  bit  writer_on = 1'b0;
  int  deal_chance = 80;
  int  write_chance = 80;

  always @(negedge clk_core) begin
    int pick;
    int seq;
    logic [1:0] used;
    write_en <= '0;
    if (!rst_core_n) begin
      next_seq = 0;
      dealt.delete();
    end else if (writer_on) begin
      if (dealt.size() < 40 && 10'(next_seq - int'(free_ptr)) < 10'd512 && $urandom_range(99) < deal_chance) begin
        dealt.push_back(next_seq);
        next_seq++;
      end
      used = '0;
      for (int attempt = 0; attempt < 2; attempt++) begin
        if (dealt.size() > 0 && $urandom_range(99) < write_chance) begin
          pick = $urandom_range(dealt.size() - 1);
          seq = dealt[pick];
          if (!used[seq % 2]) begin
            used[seq % 2] = 1'b1;
            write_en[seq % 2] <= 1'b1;
            write_addr[seq % 2] <= 8'(seq >> 1);
            write_lap[seq % 2] <= 1'((seq >> 9) & 1);
            write_data[seq % 2] <= pixel(seq, epoch);
            dealt.delete(pick);
            written_count++;
          end
        end
      end
    end
  end

  // video sink
  int  expected_seq = 0;
  int  received = 0;
  int  ready_chance = 100;
  bit  armed = 1'b0;
  int  underruns = 0;
  int  bubbles = 0;
  bit  count_bubbles = 1'b0;

  always @(negedge clk_vid) begin
    vid_ready <= $urandom_range(99) < ready_chance;
    if (count_bubbles && !vid_valid) begin
      bubbles++;
    end
  end

  // transfers are taken at the edge, so a reset that asserts before it cancels one
  always @(posedge clk_vid) begin
    if (vid_valid && vid_ready) begin
      check({vid_eol, vid_sof, vid_cr, vid_cb, vid_y} == pixel(expected_seq, epoch),
            $sformatf("pixel %0d reads %h, expected %h", expected_seq,
                      {vid_eol, vid_sof, vid_cr, vid_cb, vid_y}, pixel(expected_seq, epoch)));
      if (vid_sof) begin
        armed = 1'b1;
      end
      expected_seq++;
      received++;
    end else if (vid_ready && armed && rst_vid_n && rst_read_n) begin
      underruns++;
    end
  end

  // Gray pointers change one bit per source cycle
  logic [9:0] last_commit_gray;
  logic [9:0] last_free_gray;

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      check($countones(u_reorder.commit_gray ^ last_commit_gray) <= 1, "commit Gray code changed more than one bit");
    end
    last_commit_gray <= u_reorder.commit_gray;
  end

  always @(posedge clk_vid) begin
    if (rst_read_n) begin
      check($countones(u_reorder.free_gray ^ last_free_gray) <= 1, "free Gray code changed more than one bit");
    end
    last_free_gray <= u_reorder.free_gray;
  end

  // no read while the egress reports idle
  always @(posedge clk_vid) begin
    if (read_idle && read_hold) begin
      check(read_en == '0, "read issued while idle");
    end
  end

  function automatic int from_gray(input logic [15:0] gray);
    int value;
    value = 0;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index + 1] ^ gray[bit_index];
    end
    return value;
  endfunction

  task automatic wait_for(input int count, input int limit_us);
    int start;
    realtime deadline;
    start = received;
    deadline = $realtime + limit_us * 1us;
    while (received < start + count && $realtime < deadline) begin
      @(negedge clk_core);
    end
    check(received >= start + count, $sformatf("only %0d of %0d pixels within %0d us", received - start, count, limit_us));
  endtask

  initial begin
    int target;
    last_commit_gray = '0;
    last_free_gray = '0;
    #40 rst_core_pin_n = 1'b1;
    rst_vid_pin_n = 1'b1;
    #100;

    // first access right after the resets
    writer_on = 1'b1;
    ready_chance = 60;
    wait_for(3000, 200);

    // fill the buffer while the sink waits, then check for bubbles and that
    // every pixel written leaves
    ready_chance = 0;
    #3us;
    check(vid_valid, "no pixel offered with the buffer full");
    check(10'(next_seq - int'(free_ptr)) >= 10'd500, "window did not fill");
    deal_chance = 0;
    #1us;
    ready_chance = 100;
    @(negedge clk_vid);
    @(negedge clk_vid);
    count_bubbles = 1'b1;
    target = received + 400;
    wait (received >= target);
    count_bubbles = 1'b0;
    check(bubbles == 0, $sformatf("%0d bubbles with pixels committed", bubbles));
    #2us;
    check(dealt.size() == 0 && expected_seq == next_seq, $sformatf("%0d of %0d pixels left the port", expected_seq, next_seq));
    deal_chance = 80;
    wait_for(2000, 200);

    // underruns: a slow writer starves the sink
    deal_chance = 10;
    write_chance = 20;
    ready_chance = 100;
    wait_for(1500, 400);
    deal_chance = 80;
    write_chance = 80;
    ready_chance = 70;
    #2us;
    check(armed, "no frame start seen");
    check(from_gray(underrun_gray) == underruns, $sformatf("underrun count %0d, expected %0d",
                                                           from_gray(underrun_gray), underruns));
    check(underruns > 100, "too few underruns to test the counter");
    $display("underruns %0d", underruns);

    // the count saturates; the counter is preset to save a long run
    ready_chance = 100;
    deal_chance = 0;
    #2us;
    force u_egress.underruns = 16'hfffd;
    @(posedge clk_vid);
    release u_egress.underruns;
    #1us;
    check(u_egress.underruns == 16'hffff && underrun_gray == 16'h8000, $sformatf("underrun count %h does not saturate", u_egress.underruns));
    deal_chance = 80;
    ready_chance = 70;

    // video reset alone in mid-stream, twice
    for (int trial = 0; trial < 2; trial++) begin
      #(1us + $urandom_range(1000) * 1ns);
      #0.3 rst_vid_pin_n = 1'b0;
      #0.1;
      check(!vid_valid, "vid_valid not cleared by the video reset");
      #(200ns + $urandom_range(200) * 1ns);
      rst_vid_pin_n = 1'b1;
      armed = 1'b0;
      underruns = 0;
      wait_for(1500, 200);
    end
    check(from_gray(underrun_gray) == underruns, "underrun count after a video reset");

    // hold for the memory test, then resume
    read_hold = 1'b1;
    #500ns;
    check(read_idle, "egress not idle under hold");
    #1us;
    read_hold = 1'b0;
    wait_for(1000, 200);

    // video clock faster than the core clock
    vid_half = 2.913;
    ready_chance = 90;
    wait_for(3000, 200);

    // core reset in mid-stream restarts both pointers
    vid_half = 6.734;
    #1us;
    @(negedge clk_core);
    #0.2 rst_core_pin_n = 1'b0;
    #0.1;
    check(!vid_valid, "vid_valid not cleared by the core reset");
    #300ns;
    epoch++;
    expected_seq = 0;
    armed = 1'b0;
    underruns = 0;
    rst_core_pin_n = 1'b1;
    wait_for(3000, 200);

    $display("pixels %0d, written %0d", received, written_count);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $fatal(1, "BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
