diff --git a/tb/ornel_tb.sv b/tb/ornel_tb.sv
index 84a70b0..f7f94ee 100644
--- a/tb/ornel_tb.sv
+++ b/tb/ornel_tb.sv
@@ -529,8 +529,56 @@ module ornel_tb;
   int underrun_cycles = 0;
   logic frame_started = 1'b0;
 
+  // underrun clear
+  // The bench predicts the act of a clear written while the handshake is idle: at the third clk_vid
+  // edge after its write response the count becomes 0, and an underrun in the cycle that ends there is lost.
+  // Clears that wait behind another, or meet a reset, are judged from reads and from the underruns
+  // that the port showed before and after the times between which they may act.
+  localparam real CLEAR_GUARD_NS = 0.001;
+  longint underrun_total = 0;
+  realtime vid_edge_time = 0.0;
+  realtime write_address_time = 0.0;
+  realtime write_response_time = 0.0;
+  realtime read_address_time = 0.0;
+  logic predict_clear = 1'b0;
+  logic clear_counting = 1'b0;
+  logic clear_acting = 1'b0;
+  logic clear_dropped = 1'b0;
+  logic clear_ambiguous = 1'b0;
+  realtime clear_response_time = 0.0;
+  realtime clear_reset_time = -1.0;
+  realtime clear_phase = 0.0;
+  int clear_edges = 0;
+  int vid_burst = 0;
+  logic vid_plan_on = 1'b0;
+  logic [15:0] vid_plan = '0;
+
+  function automatic void watch_clear();
+    clear_response_time = $realtime;
+    clear_reset_time = -1.0;
+    clear_edges = 0;
+    clear_counting = 1'b1;
+    clear_acting = 1'b1;
+    clear_dropped = 1'b0;
+    clear_ambiguous = $realtime - vid_edge_time < CLEAR_GUARD_NS;
+  endfunction
+
+  // an AXI reset drops a clear that no clk_vid edge has sampled by its first clk_axil edge
+  always @(posedge clk_axil) begin
+    if (!rst_axil_n && clear_acting && clear_reset_time < 0.0) begin
+      clear_reset_time = $realtime;
+      if ($realtime - vid_edge_time < CLEAR_GUARD_NS) clear_ambiguous = 1'b1;
+      if (clear_edges == 0) begin
+        clear_acting = 1'b0;
+        clear_dropped = 1'b1;
+      end
+    end
+  end
+
   always @(posedge clk_vid) begin
     logic [31:0] word;
+    logic underrun;
+    underrun = 1'b0;
     word = {vid_eol, vid_sof, vid_cr, vid_cb, vid_y};
     if (!checks_on) begin
       vid_was_stalled = 1'b0;
@@ -543,6 +591,7 @@ module ornel_tb;
       vid_was_stalled = 1'b0;
       underrun_cycles = 0;
       frame_started = 1'b0;
+      clear_acting = 1'b0;
     end else begin
       if (vid_out_of_reset_cycles < 1000) vid_out_of_reset_cycles++;
       if (vid_out_of_reset_cycles > 4 && $isunknown(vid_valid)) fail("vid_valid unknown");
@@ -551,11 +600,35 @@ module ornel_tb;
         else if (word !== vid_stalled_word) fail("video word changed while stalled");
       end
       if (vid_valid === 1'b1 && vid_ready) output_pixel();
-      else if (frame_started && vid_ready && vid_valid === 1'b0) underrun_cycles++;
+      else if (frame_started && vid_ready && vid_valid === 1'b0) underrun = 1'b1;
+      if (underrun) begin
+        underrun_cycles++;
+        underrun_total++;
+      end
       vid_was_stalled = vid_valid === 1'b1 && !vid_ready;
       vid_stalled_word = word;
+      if (clear_counting) begin
+        if ($realtime - clear_response_time < CLEAR_GUARD_NS) clear_ambiguous = 1'b1;
+        if (clear_reset_time >= 0.0 && $realtime - clear_reset_time < CLEAR_GUARD_NS) clear_ambiguous = 1'b1;
+        if ($realtime > clear_response_time) begin
+          clear_edges++;
+          if (clear_edges == 1) clear_phase = $realtime - clear_response_time;
+          if (clear_edges == 3 && clear_acting) begin
+            underrun_cycles = 0;
+            clear_acting = 1'b0;
+          end
+        end
+      end
+    end
+    vid_edge_time = $realtime;
+    if (vid_burst > 0) begin
+      vid_ready <= checks_on;
+      vid_burst--;
+    end else if (vid_plan_on) begin
+      vid_ready <= checks_on && clear_counting && clear_edges < 15 && vid_plan[clear_edges + 1];
+    end else begin
+      vid_ready <= checks_on && !vid_hold && chance(STREAM_VIDEO, vid_ready_percent);
     end
-    vid_ready <= checks_on && !vid_hold && chance(STREAM_VIDEO, vid_ready_percent);
   end
 
   function automatic void output_pixel();
@@ -607,10 +680,15 @@ module ornel_tb;
     s_axil_bready = 1'b1;
     while (!response_done) begin
       @(posedge clk_axil);
-      if (s_axil_awvalid && s_axil_awready) address_done = 1'b1;
+      if (s_axil_awvalid && s_axil_awready) begin
+        address_done = 1'b1;
+        write_address_time = $realtime;
+      end
       if (s_axil_wvalid && s_axil_wready) data_done = 1'b1;
       if (s_axil_bvalid && s_axil_bready) begin
         response_done = 1'b1;
+        write_response_time = $realtime;
+        if (predict_clear) watch_clear();
         if (!(address_done && data_done)) fail($sformatf("write response to %h before its address and data", address));
         if (s_axil_bresp !== 2'b00) fail($sformatf("write to %h: bresp %b", address, s_axil_bresp));
       end
@@ -641,7 +719,10 @@ module ornel_tb;
     s_axil_rready = 1'b1;
     while (!response_done) begin
       @(posedge clk_axil);
-      if (s_axil_arvalid && s_axil_arready) address_done = 1'b1;
+      if (s_axil_arvalid && s_axil_arready) begin
+        address_done = 1'b1;
+        read_address_time = $realtime;
+      end
       if (s_axil_rvalid && s_axil_rready) begin
         response_done = 1'b1;
         data = s_axil_rdata;
@@ -963,7 +1044,7 @@ module ornel_tb;
     logic [31:0] data;
     check_model();
 
-    axil_expect(ADDR_ID, 32'h4F50_0100);
+    axil_expect(ADDR_ID, 32'h4F50_0101);
     axil_expect(ADDR_CONTROL, 32'h0);
     axil_expect(ADDR_BUDGET, 32'd56);
     axil_expect(ADDR_RUN, 32'd8);
@@ -988,7 +1069,7 @@ module ornel_tb;
     axil_write(ADDR_CONTROL, 32'hFFFF_FFFF);
     axil_expect(ADDR_CONTROL, 32'h0);
     axil_write(ADDR_ID, 32'h1234_5678);
-    axil_expect(ADDR_ID, 32'h4F50_0100);
+    axil_expect(ADDR_ID, 32'h4F50_0101);
     axil_write(ADDR_STATUS, 32'hFFFF_FFFF);
     axil_expect(ADDR_STATUS, 32'h0);
     axil_write(ADDR_ERROR, 32'hFFFF_FFFF);
@@ -1288,6 +1369,7 @@ module ornel_tb;
         case (name)
           "start_rates": run_start_rates();
           "bank_bursts": run_bank_bursts();
+          "underrun_clear": run_underrun_clear();
           default: fail($sformatf("no run named %s after +then", name));
         endcase
         name = "";
@@ -1854,6 +1936,15 @@ module ornel_tb;
     vid_period = run_vid_period;
     check(underrun_cycles > 65536, $sformatf("only %0d underrun cycles before the saturation check", underrun_cycles));
     check_underrun();
+
+    // a clear from saturation loads every bit of the count
+    vid_hold = 1'b1;
+    predict_clear = 1'b1;
+    axil_write(ADDR_UNDERRUN, 32'h1, 4'h1);
+    predict_clear = 1'b0;
+    repeat (4) @(posedge clk_vid);
+    check(underrun_cycles == 0, $sformatf("%0d underrun cycles after a clear with vid_ready low", underrun_cycles));
+    check_underrun();
   endtask
 
   // fill requests of one lane against its pixels' footprints
@@ -2197,6 +2288,614 @@ module ornel_tb;
     back_to_functional();
   endtask
 
+  // Underrun clear and ID of release 1.4. The port is held with vid_ready low while no pixel is in
+  // flight, so that each underrun is one that the bench makes, except in the traffic stretch. A stretch
+  // that repeats a clear stops at its first failure, so that each stretch's messages stay within the
+  // bench's first 25.
+  localparam int CLEAR_IDLE_CYCLES = 40;
+  localparam int CLEAR_READ_CYCLES = 8;
+  localparam real SLOW_VID_PERIOD = 100.0;
+  // clk_axil cycles that a reset moves through a slow clk_vid period (7 x 15 ns > 100 ns)
+  localparam int SLOW_RESET_STEPS = 7;
+
+  function automatic realtime axil_period();
+    return 2.0 * core_period;
+  endfunction
+
+  function automatic int axil_cycles(realtime from, realtime to);
+    return $rtoi((to - from) / axil_period() + 0.5);
+  endfunction
+
+  task automatic clear_write(input logic predict, input logic align = 1'b1, input logic [31:0] data = 32'h1,
+                             input logic [3:0] strobe = 4'h1, input logic [11:0] address = ADDR_UNDERRUN);
+    predict_clear = predict;
+    axil_write(address, data, strobe, align);
+    predict_clear = 1'b0;
+  endtask
+
+  // underrun cycles at the port, which holds no pixel
+  task automatic underruns(int count);
+    vid_burst = count;
+    repeat (count + 2) @(posedge clk_vid);
+  endtask
+
+  task automatic settle_count();
+    repeat (4) @(posedge clk_vid);
+    repeat (6) @(posedge clk_axil);
+  endtask
+
+  task automatic clear_idle();
+    repeat (CLEAR_IDLE_CYCLES) @(posedge clk_axil);
+    clear_counting = 1'b0;
+  endtask
+
+  task automatic until_axil_negedge(realtime at);
+    while ($realtime < at - 0.01) @(negedge clk_axil);
+  endtask
+
+  // vid_ready held low until the count has crossed, then the count against the port's underruns since
+  // the last predicted clear, and against want where it is given
+  task automatic expect_count(input string what, input int want, output int count, input logic modelled = 1'b1);
+    logic [31:0] data;
+    logic held;
+    held = vid_hold;
+    vid_hold = 1'b1;
+    settle_count();
+    axil_read(ADDR_UNDERRUN, data);
+    count = int'(data);
+    if (want >= 0 && data !== 32'(want)) fail($sformatf("%s: UNDERRUN reads %0d, want %0d", what, data, want));
+    if (modelled && data !== 32'(underrun_cycles)) begin
+      fail($sformatf("%s: UNDERRUN reads %0d, the port showed %0d underruns since the clear", what, data, underrun_cycles));
+    end
+    vid_hold = held;
+  endtask
+
+  // a short frame, after which the port counts underruns
+  task automatic clear_frame();
+    logic plan;
+    plan = vid_plan_on;
+    vid_plan_on = 1'b0;
+    for (int i = 0; i < 6; i++) send(make_desc(16 * (12 + 2 * i), 16 * 9 + 8, 256, 0, 0, 256, i == 0, i == 5));
+    wait_idle();
+    vid_plan_on = plan;
+  endtask
+
+  // After a reset of the video side the count is 0 and counts nothing before a pixel with sof. The
+  // handshake must have completed, so that a later clear acts as predicted.
+  task automatic after_video_reset(string what);
+    int count;
+    clear_idle();
+    expect_count(what, 0, count);
+    underruns(3);
+    expect_count({what, ", before the first pixel with sof"}, 0, count);
+    clear_frame();
+    underruns(5);
+    expect_count({what, ", after a frame"}, -1, count);
+    check(count >= 5, $sformatf("%s: %0d underruns after a frame, want at least 5", what, count));
+    clear_write(1'b1);
+    clear_idle();
+    expect_count({what, ", a clear after it"}, 0, count);
+  endtask
+
+  task automatic clear_id();
+    logic [31:0] data;
+    axil_read(ADDR_ID, data);
+    check(data === 32'h4F50_0101, $sformatf("ID reads %h, want 4f500101 (block 4F50, version 01, revision 01)", data));
+    axil_write(ADDR_ID, 32'h0000_0000);
+    axil_read(ADDR_ID, data);
+    check(data === 32'h4F50_0101, $sformatf("ID reads %h after a write, want 4f500101", data));
+  endtask
+
+  // only a write of 1 with wstrb[0] to UNDERRUN clears it
+  task automatic clear_decode();
+    int count_before;
+    int count;
+    underruns(5);
+    expect_count("clear decode, before the writes", 5, count_before);
+    axil_write(ADDR_UNDERRUN, 32'hFFFF_FFFE);
+    axil_write(ADDR_UNDERRUN, 32'hFFFF_FFFF, 4'b1110);
+    axil_write(ADDR_UNDERRUN, 32'h0000_0000, 4'h0);
+    axil_write(ADDR_ERROR, 32'h0000_0001);
+    axil_write(ADDR_MBIST, 32'h0000_0001);
+    axil_write(ADDR_UNDERRUN + 12'h800, 32'h0000_0001, 4'h1);
+    clear_idle();
+    expect_count("clear decode: writes without wdata[0] and wstrb[0], or to other offsets", count_before, count);
+
+    clear_write(1'b1);
+    clear_idle();
+    expect_count("clear decode: wdata[0] with wstrb[0] alone", 0, count);
+    underruns(3);
+    settle_count();
+    clear_write(1'b1, 1'b1, 32'hFFFF_FFFF, 4'hF);
+    clear_idle();
+    expect_count("clear decode: all ones", 0, count);
+    underruns(2);
+    settle_count();
+    clear_write(1'b1, 1'b1, 32'h0000_0001, 4'h1, ADDR_UNDERRUN + 12'd3);
+    clear_idle();
+    expect_count("clear decode: byte address 0x023", 0, count);
+  endtask
+
+  // Underruns at chosen clk_vid edges after the write response (bit n for the nth edge; the first
+  // edge's cycle begins before the response, so it is left out). The bench relies on the act at the
+  // third edge: one at the second edge is cleared, one at the third is lost to the clear, which wins,
+  // and one at the fourth is the first counted after it.
+  task automatic clear_meets_underrun();
+    logic [15:0] plans[5] = '{16'h0008, 16'h0004, 16'h0010, 16'h0018, 16'h000C};
+    int wants[5] = '{0, 0, 1, 1, 0};
+    realtime phase_low;
+    realtime phase_high;
+    int clears;
+    int count;
+    int first_error;
+    phase_low = 1000.0;
+    phase_high = 0.0;
+    clears = 0;
+    first_error = errors;
+    for (int round = 0; round < 4 && errors == first_error; round++) begin
+      for (int p = 0; p < 5 && errors == first_error; p++) begin
+        underruns(3 + p);
+        settle_count();
+        repeat (round + p) @(posedge clk_axil);
+        vid_plan = plans[p];
+        clear_write(1'b1);
+        repeat (6) @(posedge clk_vid);
+        vid_plan = '0;
+        if (clear_ambiguous) fail("clear meeting an underrun: a clk_vid edge at the write response");
+        if (clear_phase < phase_low) phase_low = clear_phase;
+        if (clear_phase > phase_high) phase_high = clear_phase;
+        expect_count($sformatf("clear meeting an underrun, underruns at edges %b after the response", plans[p][7:0]),
+                     wants[p], count);
+        clears++;
+        clear_idle();
+      end
+    end
+    $display("clear meeting an underrun: %0d clears, first clk_vid edge %0.3f to %0.3f ns after the write response",
+             clears, phase_low, phase_high);
+  endtask
+
+  // Pairs of clears 44 clk_axil cycles apart, which is within 0.07 ns of a whole number of clk_vid
+  // periods at 15 and 13.468 ns, so both see the same phase. The first reads at odd and the second at
+  // even cycles after the write response. Each new pair moves the phase on by 0.46 ns.
+  task automatic clear_latency();
+    localparam int PAIRS = 30;
+    localparam int LAST_READ = 13;
+    realtime next_response;
+    realtime phase_low;
+    realtime phase_high;
+    int worst;
+    int exact;
+    int first_error;
+    first_error = errors;
+    next_response = 0.0;
+    phase_low = 1000.0;
+    phase_high = 0.0;
+    worst = 0;
+    exact = 0;
+    for (int pair = 0; pair < PAIRS && errors == first_error; pair++) begin
+      int stale_last;
+      int cleared_first;
+      stale_last = 0;
+      cleared_first = 1000;
+      for (int half = 0; half < 2; half++) begin
+        int old_count;
+        realtime response;
+        underruns(3 + pair % 4);
+        settle_count();
+        old_count = underrun_cycles;
+        check(old_count > 0, "clear latency: no underrun before the clear");
+        if (next_response > 0.0) begin
+          if ($realtime > next_response - 1.5 * axil_period()) fail("clear latency: the bench is behind its schedule");
+          until_axil_negedge(next_response - 1.5 * axil_period());
+        end else begin
+          @(negedge clk_axil);
+        end
+        clear_write(1'b1, 1'b0);
+        response = write_response_time;
+        for (int offset = 1 + half; offset <= LAST_READ; offset += 2) begin
+          logic [31:0] data;
+          int at;
+          until_axil_negedge(response + (real'(offset) - 0.5) * axil_period());
+          axil_read(ADDR_UNDERRUN, data, 1'b0);
+          at = axil_cycles(response, read_address_time);
+          check(at == offset, $sformatf("clear latency: read address taken %0d cycles after the response, want %0d", at, offset));
+          if (data == 32'd0) begin
+            if (at < cleared_first) cleared_first = at;
+          end else if (data == 32'(old_count)) begin
+            if (at > stale_last) stale_last = at;
+          end else begin
+            fail($sformatf("clear latency: read %0d cycles after the response returned %0d, neither %0d nor 0", at, data, old_count));
+          end
+          if (at >= CLEAR_READ_CYCLES && data != 32'd0) begin
+            fail($sformatf("clear latency: read %0d clk_axil cycles after the write response returned %0d, not the cleared count",
+                           at, data));
+          end
+        end
+        if (clear_ambiguous) fail("clear latency: a clk_vid edge at the write response");
+        if (clear_phase < phase_low) phase_low = clear_phase;
+        if (clear_phase > phase_high) phase_high = clear_phase;
+        next_response = response + real'(half == 0 ? 44 : 53) * axil_period();
+      end
+      if (cleared_first == stale_last + 1) exact++;
+      if (stale_last + 1 > worst) worst = stale_last + 1;
+    end
+    clear_counting = 1'b0;
+    $display("clear latency: %0d pairs, first clk_vid edge %0.3f to %0.3f ns after the write response, %0d pairs exact to a cycle",
+             PAIRS, phase_low, phase_high, exact);
+    $display("clear latency: the first read of the cleared count comes at most %0d clk_axil cycles after the write response (bound %0d)",
+             worst, CLEAR_READ_CYCLES);
+    $display("FIGURE underrun_clear_read_cycles %0d", worst);
+  endtask
+
+  // Three clears 3 clk_axil cycles apart while the port counts an underrun in every cycle. The second
+  // waits for the first handshake and the third joins it, so the count falls twice. By the
+  // specification's handshake the second cannot act within 6.5 clk_axil cycles of the first
+  // response: two clk_vid edges to the acknowledge, two clk_axil edges to see it, two clk_vid edges to
+  // see the request fall, two clk_axil edges to see the acknowledge fall and two clk_vid edges to
+  // pass the new request.
+  task automatic clear_back_to_back();
+    int values[$];
+    realtime times[$];
+    realtime first;
+    realtime third;
+    longint waited_total;
+    longint joined_total;
+    longint final_total;
+    int falls;
+    realtime second_fall;
+    int count;
+    vid_plan_on = 1'b0;
+    vid_hold = 1'b0;
+    repeat (20) @(posedge clk_vid);
+    fork
+      begin
+        logic [31:0] data;
+        @(negedge clk_axil);
+        repeat (45) begin
+          axil_read(ADDR_UNDERRUN, data, 1'b0);
+          values.push_back(int'(data));
+          times.push_back(read_address_time);
+        end
+      end
+      begin
+        repeat (4) @(posedge clk_axil);
+        clear_write(1'b1);
+        first = write_response_time;
+        clear_write(1'b0);
+        clear_write(1'b0);
+        third = write_response_time;
+        until_axil_negedge(first + 6.5 * axil_period());
+        waited_total = underrun_total;
+        until_axil_negedge(third + 20.0 * axil_period());
+        joined_total = underrun_total;
+      end
+    join
+    vid_hold = 1'b1;
+    settle_count();
+    final_total = underrun_total;
+    expect_count("back-to-back clears", -1, count, 1'b0);
+    if (longint'(count) > final_total - waited_total || longint'(count) < final_total - joined_total) begin
+      fail($sformatf("back-to-back clears: UNDERRUN reads %0d, want %0d to %0d for a last clear between 6.5 cycles after the first response and 20 after the third",
+                     count, final_total - joined_total, final_total - waited_total));
+    end
+    falls = 0;
+    second_fall = 0.0;
+    for (int i = 1; i < values.size(); i++) begin
+      if (values[i] < values[i-1]) begin
+        falls++;
+        if (falls == 1 && axil_cycles(first, times[i]) > CLEAR_READ_CYCLES + 2) begin
+          fail($sformatf("back-to-back clears: the count first fell at a read %0d cycles after the first response",
+                         axil_cycles(first, times[i])));
+        end
+        if (falls == 2) second_fall = times[i];
+      end
+    end
+    check(falls == 2, $sformatf("back-to-back clears: the count fell %0d times in %0d reads, want 2", falls, values.size()));
+    $display("back-to-back clears: responses at 0, 3 and %0d cycles, the count fell twice, the second time by a read %0d cycles after the first response",
+             axil_cycles(first, third), axil_cycles(first, second_fall));
+
+    // back to a predicted count
+    vid_plan_on = 1'b1;
+    vid_hold = 1'b0;
+    clear_idle();
+    clear_write(1'b1);
+    clear_idle();
+    expect_count("back-to-back clears, a clear after them", 0, count);
+  endtask
+
+  // A clear in the middle of traffic, while underruns are counted. Each read is made with vid_ready
+  // held low, and then the traffic goes on.
+  task automatic clear_in_traffic();
+    int count_before;
+    int count_after;
+    int counted;
+    int base;
+    int first_error;
+    vid_plan_on = 1'b0;
+    vid_ready_percent = 100;
+    new_frame(32'h0A80_0000, 8, 4);
+    base = accepted_count;
+    send_traffic(800, 4, 60, 200, 1100, 40, 1'b1);
+    counted = 0;
+    first_error = errors;
+    for (int k = 0; k < 4 && errors == first_error; k++) begin
+      wait_accepted(base + 200 * k + 100);
+      expect_count($sformatf("clear in traffic, before clear %0d", k), -1, count_before);
+      check(count_before > 0, $sformatf("clear in traffic: no underrun before clear %0d", k));
+      wait_accepted(base + 200 * k + 120);
+      clear_write(1'b1);
+      wait_accepted(base + 200 * k + 180);
+      while (clear_acting) @(posedge clk_vid);
+      expect_count($sformatf("clear in traffic, after clear %0d", k), -1, count_after);
+      counted += count_after;
+      $display("clear in traffic: %0d underruns before clear %0d, %0d after it", count_before, k, count_after);
+    end
+    check(counted > 0, "clear in traffic: no underrun after any clear");
+    wait_idle();
+    expect_count("clear in traffic, at the end", -1, count_after);
+    clear_counting = 1'b0;
+  endtask
+
+  // AXI reset: a request that no clk_vid edge has sampled by the reset's first clk_axil edge is
+  // dropped, and one that an edge has sampled is carried out. At 13.468 ns an edge always comes
+  // first. With clk_vid at 100 ns the write is placed just after or just before a clk_vid edge.
+  task automatic axil_reset_in_clear();
+    int count;
+    int old_count;
+    int dropped;
+    int carried;
+    int first_error;
+    real run_vid_period;
+
+    underruns(5);
+    settle_count();
+    clear_write(1'b1);
+    rst_axil_n = 1'b0;
+    mirror_axil_reset();
+    repeat (2) @(negedge clk_axil);
+    rst_axil_n = 1'b1;
+    clear_idle();
+    check(!clear_dropped && !clear_ambiguous, "AXI reset with a clear in flight: no clk_vid edge before the reset at 13.468 ns");
+    expect_count("AXI reset with a clear in flight", 0, count);
+    underruns(4);
+    clear_idle();
+    expect_count("AXI reset with a clear in flight, underruns after it", 4, count);
+
+    run_vid_period = vid_period;
+    vid_period = SLOW_VID_PERIOD;
+    repeat (3) @(posedge clk_vid);
+    dropped = 0;
+    carried = 0;
+    first_error = errors;
+    for (int trial = 0; trial < 6 && errors == first_error; trial++) begin
+      underruns(2 + trial);
+      settle_count();
+      old_count = underrun_cycles;
+      @(posedge clk_vid);
+      if (trial % 2 == 1) begin
+        // response within 15 ns before the next clk_vid edge
+        until_axil_negedge($realtime + vid_period - 1.5 * axil_period() - 15.0 + 0.02);
+      end else begin
+        @(negedge clk_axil);
+      end
+      clear_write(1'b1, 1'b0);
+      rst_axil_n = 1'b0;
+      mirror_axil_reset();
+      repeat (2) @(negedge clk_axil);
+      rst_axil_n = 1'b1;
+      repeat (3 * CLEAR_IDLE_CYCLES) @(posedge clk_axil);
+      if (clear_ambiguous) begin
+        fail($sformatf("AXI reset with a clear in flight: trial %0d has a clk_vid edge at the response or the reset", trial));
+      end else if (clear_dropped) begin
+        dropped++;
+        expect_count("AXI reset with a clear in flight, no clk_vid edge before the reset", old_count, count);
+      end else begin
+        carried++;
+        expect_count("AXI reset with a clear in flight, sampled before the reset", 0, count);
+      end
+      clear_counting = 1'b0;
+    end
+    check(errors > first_error || dropped == 3 && carried == 3,
+          $sformatf("AXI reset with a clear in flight: %0d clears dropped and %0d carried out, want 3 of each", dropped, carried));
+    vid_period = run_vid_period;
+    repeat (3) @(posedge clk_vid);
+  endtask
+
+  // A second clear waits behind the first when the AXI reset comes, and is dropped, so the count runs
+  // on from the first.
+  task automatic axil_reset_waiting_clear();
+    int count;
+    vid_plan_on = 1'b0;
+    vid_hold = 1'b0;
+    repeat (10) @(posedge clk_vid);
+    clear_write(1'b1);
+    clear_write(1'b0);
+    rst_axil_n = 1'b0;
+    mirror_axil_reset();
+    repeat (2) @(negedge clk_axil);
+    rst_axil_n = 1'b1;
+    repeat (60) @(posedge clk_axil);
+    expect_count("AXI reset with a waiting clear", -1, count);
+    vid_plan_on = 1'b1;
+    vid_hold = 1'b0;
+    clear_idle();
+  endtask
+
+  // A clear written in the first cycle that the port accepts after an AXI reset. With the handshake
+  // idle it acts as predicted. With the video side still acknowledging the clear before the reset, it
+  // must wait for that acknowledge to fall. At 100 ns a clk_vid period is longer than the gap from the
+  // reset to the new response, and the reset moves through that period in steps of one clk_axil cycle
+  // after the first clear acts, so that in some trials the video side does not see the request low
+  // before the new one, and in others it sees the low but not a request that lasts one clk_axil cycle.
+  task automatic clear_after_axil_reset();
+    int count;
+    int first_error;
+    realtime released;
+    real run_vid_period;
+
+    underruns(5);
+    settle_count();
+    @(negedge clk_axil);
+    rst_axil_n = 1'b0;
+    mirror_axil_reset();
+    repeat (3) @(negedge clk_axil);
+    rst_axil_n = 1'b1;
+    released = $realtime;
+    clear_write(1'b1, 1'b0);
+    $display("clear after the AXI reset: address taken at the %0d. clk_axil edge after the release",
+             axil_cycles(released, write_address_time + 0.5 * axil_period()));
+    clear_idle();
+    expect_count("clear after the AXI reset", 0, count);
+
+    run_vid_period = vid_period;
+    first_error = errors;
+    for (int trial = 0; trial < 1 + SLOW_RESET_STEPS && errors == first_error; trial++) begin
+      longint after_response;
+      longint after_window;
+      longint final_total;
+      realtime response;
+      int delay;
+      delay = trial == 0 ? 0 : trial - 1;
+      vid_period = trial > 0 ? SLOW_VID_PERIOD : run_vid_period;
+      vid_plan_on = 1'b0;
+      vid_hold = 1'b0;
+      repeat (10) @(posedge clk_vid);
+      clear_write(1'b1);
+      wait (!clear_acting);
+      repeat (delay) @(negedge clk_axil);
+      @(negedge clk_axil);
+      rst_axil_n = 1'b0;
+      mirror_axil_reset();
+      @(negedge clk_axil);
+      rst_axil_n = 1'b1;
+      clear_write(1'b0, 1'b0);
+      response = write_response_time;
+      after_response = underrun_total;
+      until_axil_negedge(response + 80.0 * axil_period());
+      after_window = underrun_total;
+      repeat (10) @(posedge clk_axil);
+      vid_hold = 1'b1;
+      settle_count();
+      final_total = underrun_total;
+      expect_count("clear after the AXI reset, acknowledge held", -1, count, 1'b0);
+      if (longint'(count) > final_total - after_response || longint'(count) < final_total - after_window) begin
+        fail($sformatf("clear after the AXI reset, acknowledge held, clk_vid %0.3f ns, reset %0d clk_axil cycles after the clear acted: UNDERRUN reads %0d, want %0d to %0d for a clear within 80 cycles of its response",
+                       vid_period, delay, count, final_total - after_window, final_total - after_response));
+      end
+      vid_plan_on = 1'b1;
+      vid_hold = 1'b0;
+      clear_idle();
+      clear_write(1'b1);
+      clear_idle();
+      expect_count("clear after the AXI reset, acknowledge held, a clear after it", 0, count);
+    end
+    $display("clear after the AXI reset, acknowledge held: one trial at %0.3f ns, %0d at %0.3f ns with the reset 0 to %0d clk_axil cycles after the clear acted",
+             run_vid_period, SLOW_RESET_STEPS, SLOW_VID_PERIOD, SLOW_RESET_STEPS - 1);
+    vid_period = run_vid_period;
+    repeat (3) @(posedge clk_vid);
+  endtask
+
+  // video reset at several clk_vid edges after a clear's response, then with a clear waiting
+  task automatic video_reset_in_clear();
+    int first_error;
+    first_error = errors;
+    for (int delay = 0; delay < 7 && errors == first_error; delay++) begin
+      underruns(4 + delay);
+      settle_count();
+      clear_write(1'b1);
+      if (delay == 6) clear_write(1'b0);
+      repeat (delay) @(posedge clk_vid);
+      @(negedge clk_vid);
+      rst_vid_n = 1'b0;
+      repeat (3) @(negedge clk_vid);
+      rst_vid_n = 1'b1;
+      after_video_reset($sformatf("video reset with a clear in flight, %0d edges after the response", delay));
+    end
+  endtask
+
+  // a clear written at the first clk_axil edge after the video reset, while the video side is still
+  // in reset
+  task automatic clear_after_video_reset();
+    underruns(4);
+    settle_count();
+    @(negedge clk_axil);
+    rst_vid_n = 1'b0;
+    repeat (3) @(negedge clk_vid);
+    @(negedge clk_axil);
+    rst_vid_n = 1'b1;
+    clear_write(1'b0, 1'b0);
+    after_video_reset("clear after the video reset");
+  endtask
+
+  // core reset at several clk_axil cycles after a clear's response, then with a clear waiting. clk_axil
+  // stops in the reset, and the register block goes on with its request after it.
+  task automatic core_reset_in_clear();
+    int first_error;
+    first_error = errors;
+    for (int delay = 0; delay < 4 && errors == first_error; delay++) begin
+      underruns(4 + delay);
+      settle_count();
+      clear_write(1'b1);
+      if (delay == 3) clear_write(1'b0);
+      repeat (2 * delay) @(posedge clk_axil);
+      core_reset();
+      after_video_reset($sformatf("core reset with a clear in flight, %0d cycles after the response", 2 * delay));
+    end
+  endtask
+
+  // a clear written at the first clk_axil edge after the core reset, from a master that holds it from
+  // the release
+  task automatic clear_after_core_reset();
+    realtime released;
+    underruns(4);
+    settle_count();
+    core_reset();
+    released = $realtime;
+    clear_write(1'b0, 1'b0);
+    check(write_address_time - released < 3.0 * core_period,
+          $sformatf("clear after the core reset: address taken %0.3f ns after the release", write_address_time - released));
+    after_video_reset("clear after the core reset");
+  endtask
+
+  task automatic run_underrun_clear();
+    int count;
+    clear_id();
+
+    vid_ready_percent = 100;
+    vid_hold = 1'b0;
+    vid_plan_on = 1'b1;
+    new_frame(32'h0A00_0000, 5, 3);
+    clear_frame();
+    clear_write(1'b1);
+    clear_idle();
+    expect_count("clear at the start", 0, count);
+
+    clear_decode();
+    clear_meets_underrun();
+    clear_latency();
+    clear_back_to_back();
+    clear_in_traffic();
+
+    vid_plan_on = 1'b1;
+    new_frame(32'h0A00_0000, 5, 3);
+    clear_frame();
+    clear_write(1'b1);
+    clear_idle();
+    axil_reset_in_clear();
+    axil_reset_waiting_clear();
+    clear_after_axil_reset();
+    new_frame(32'h0A00_0000, 5, 3);
+    video_reset_in_clear();
+    clear_after_video_reset();
+    core_reset_in_clear();
+    clear_after_core_reset();
+
+    vid_plan_on = 1'b0;
+    send_traffic(200, 4, 36, 200, 1000, 10, 1'b1);
+    wait_idle();
+    check_underrun();
+  endtask
+
   // watchdog
 
   initial begin
@@ -2244,6 +2943,7 @@ module ornel_tb;
       "hazards": run_hazards();
       "start_rates": run_start_rates();
       "bank_bursts": run_bank_bursts();
+      "underrun_clear": run_underrun_clear();
       default: fail($sformatf("no run named %s", test_name));
     endcase
     run_then();
