module ornel_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ornel_ref_pkg::*;

  localparam int SCAN_CHAINS = 4 * ornel_pkg::LANE_CHAINS;
  localparam int WINDOW = 512;
  localparam int MAX_FILLS = 8;
  localparam real OUTPUT_RATE = 74.25;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_BUDGET = 12'h008;
  localparam logic [11:0] ADDR_RUN = 12'h00C;
  localparam logic [11:0] ADDR_FRAME_BASE = 12'h010;
  localparam logic [11:0] ADDR_FRAME_SIZE = 12'h014;
  localparam logic [11:0] ADDR_STATUS = 12'h018;
  localparam logic [11:0] ADDR_ERROR = 12'h01C;
  localparam logic [11:0] ADDR_UNDERRUN = 12'h020;
  localparam logic [11:0] ADDR_MBIST = 12'h024;

  // ports

  logic clk_core_pin = 1'b0;
  logic clk_vid_pin = 1'b0;
  logic clk_core;
  logic clk_vid;
  logic clk_test = 1'b0;
  logic clk_axil;
  logic rst_core_n = 1'b1;
  logic rst_vid_n = 1'b1;
  logic rst_axil_n = 1'b1;

  logic fs_req_valid;
  logic fs_req_ready = 1'b0;
  logic [31:0] fs_req_addr;
  logic fs_rsp_valid = 1'b0;
  logic fs_rsp_ready;
  logic [127:0] fs_rsp_data = '0;
  logic fs_rsp_last = 1'b0;

  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [15:0] desc_u = '0;
  logic [15:0] desc_v = '0;
  logic [11:0] desc_dudx = '0;
  logic [11:0] desc_dvdx = '0;
  logic [11:0] desc_dudy = '0;
  logic [11:0] desc_dvdy = '0;
  logic [11:0] desc_seq = '0;
  logic desc_sof = 1'b0;
  logic desc_eol = 1'b0;

  logic vid_valid;
  logic vid_ready = 1'b0;
  logic [9:0] vid_y;
  logic [9:0] vid_cb;
  logic [9:0] vid_cr;
  logic vid_sof;
  logic vid_eol;

  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic mbist_en = 1'b0;
  logic mbist_start = 1'b0;
  logic mbist_done;
  logic mbist_fail;

`ifdef TIMED_NETLIST
  // The port budgets count from the mean clock arrival at the registers, so on a netlist with delays the
  // bench drives and samples its ports at edges that follow the clock pins by that arrival.
  real clk_core_arrival = 0.0;
  real clk_vid_arrival = 0.0;

  initial begin
    if (!$value$plusargs("clk_core_arrival_ns=%f", clk_core_arrival) || !$value$plusargs("clk_vid_arrival_ns=%f", clk_vid_arrival)) begin
      $display("BENCH FAIL: a timed netlist needs +clk_core_arrival_ns and +clk_vid_arrival_ns");
      $finish;
    end
  end

  always @(clk_core_pin) clk_core <= #(clk_core_arrival) clk_core_pin;
  always @(clk_vid_pin) clk_vid <= #(clk_vid_arrival) clk_vid_pin;

  ornel_pf dut (.*, .clk_core(clk_core_pin), .clk_vid(clk_vid_pin));
`else
  assign clk_core = clk_core_pin;
  assign clk_vid = clk_vid_pin;

  ornel_pf dut (.*);
`endif

  // run control

  string test_name = "smoke";
  int unsigned seed = 1;
  real core_period = 7.5;
  real vid_period = 13.468;
  real vid_offset = 1.713;
  real test_period = 10.0;
  int errors = 0;
  longint core_cycle = 0;
  logic checks_on = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void check(logic condition, string message);
    if (condition !== 1'b1) fail(message);
  endfunction

  // one xorshift stream per stimulus source, so a run repeats exactly in
  // either simulator whatever order the processes wake in
  localparam int STREAM_STIMULUS = 0;
  localparam int STREAM_FRAME_STORE = 1;
  localparam int STREAM_VIDEO = 2;
  localparam int STREAM_DESC = 3;
  logic [31:0] random_state[4] = '{32'h1, 32'h2, 32'h3, 32'h4};

  function automatic logic [31:0] random_word(int stream);
    logic [31:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(random_word(stream) % 32'(high - low + 1));
  endfunction

  function automatic logic chance(int stream, int percent);
    return random_range(stream, 0, 99) < percent;
  endfunction

  // clocks

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    for (int stream = 0; stream < 4; stream++) begin
      random_state[stream] = 32'(seed) * 32'h0101_0101 + 32'(stream) * 32'h3C6E_F372 + 32'h2545_F491;
      void'(random_word(stream));
    end

    // the latency run puts clk_vid at the core period, half a period behind
    case (test_name)
      "latency": begin
        vid_period = core_period;
        vid_offset = core_period / 2.0;
      end
      "workload", "raster": vid_period = 5.0;
      default: ;
    endcase
    void'($value$plusargs("vid_period_ns=%f", vid_period));

    fork
      forever begin
        #(core_period / 2.0);
        if (!follow_test_clock) clk_core_pin = ~clk_core_pin;
      end
      begin
        #(vid_offset);
        forever begin
          #(vid_period / 2.0);
          if (!follow_test_clock) clk_vid_pin = ~clk_vid_pin;
        end
      end
      begin
        #0.5;
        forever #(test_period / 2.0) clk_test = ~clk_test;
      end
    join_none
  end

  // in test mode the design runs every register on clk_test, so the bench's
  // core and video processes follow it
  logic follow_test_clock = 1'b0;

  always @(clk_test) begin
    if (follow_test_clock) begin
      clk_core_pin = clk_test;
      clk_vid_pin = clk_test;
    end
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // register mirror and frame state

  logic [7:0] reg_budget = ornel_pkg::BUDGET_RESET;
  logic [4:0] reg_run = ornel_pkg::RUN_RESET;
  logic [31:0] reg_frame_base = '0;
  logic [15:0] reg_frame_size = {ornel_pkg::HEIGHT_TILES_RESET, ornel_pkg::WIDTH_TILES_RESET};
  logic [31:0] picture_seed = 32'h5EED_0001;
  frame_t current_frame;
  int balance = 128;
  logic [11:0] next_seq = '0;
  logic seq_error_expected = 1'b0;

  function automatic frame_t register_frame();
    frame_t frame;
    frame.base = {reg_frame_base[31:8], 8'h00};
    frame.width_tiles = int'(reg_frame_size[7:0]);
    frame.height_tiles = int'(reg_frame_size[15:8]);
    frame.seed = picture_seed;
    return frame;
  endfunction

  function automatic void mirror_axil_reset();
    reg_budget = ornel_pkg::BUDGET_RESET;
    reg_run = ornel_pkg::RUN_RESET;
    reg_frame_base = '0;
    reg_frame_size = {ornel_pkg::HEIGHT_TILES_RESET, ornel_pkg::WIDTH_TILES_RESET};
    seq_error_expected = 1'b0;
  endfunction

  function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) merged[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old_value[8*b +: 8];
    return merged;
  endfunction

  // scoreboard

  typedef struct {
    pixel_t pixel;
    logic [11:0] seq;
    realtime accept_time;
    logic [31:0] pairs[$];
  } expected_t;

  // Row pairs that accepted pixels read, counted per pixel. A pixel's count
  // is kept for a while after it leaves the video port, because a prefetcher
  // may still reach it then.
  typedef struct {
    longint until_cycle;
    logic [31:0] pairs[$];
  } release_t;

  int needed_pairs[logic [31:0]];
  release_t pair_releases[$];

  function automatic void need_pairs(logic [31:0] pairs[$], int change);
    foreach (pairs[i]) begin
      if (!needed_pairs.exists(pairs[i])) needed_pairs[pairs[i]] = 0;
      needed_pairs[pairs[i]] += change;
      if (needed_pairs[pairs[i]] == 0) needed_pairs.delete(pairs[i]);
    end
  endfunction

  always @(posedge clk_core) begin
    while (pair_releases.size() > 0 && pair_releases[0].until_cycle <= core_cycle) begin
      need_pairs(pair_releases[0].pairs, -1);
      void'(pair_releases.pop_front());
    end
  end

  expected_t expected[$];
  int stale_count = 0;
  realtime core_reset_time = 0.0;
  int accepted_count = 0;
  int output_count = 0;
  int subsample_total = 0;
  realtime output_times[$];
  realtime last_output_time = 0.0;
  realtime last_latency = 0.0;
  int last_grid = 0;
  logic record_times = 1'b0;
  logic check_values = 1'b1;

  // descriptor driver

  typedef struct {
    descriptor_t desc;
    int gap;
    logic bad_seq;
  } stimulus_t;

  stimulus_t stimulus[$];
  logic desc_presenting = 1'b0;
  int desc_gap = 0;

  function automatic descriptor_t make_desc(int u, int v, int dudx, int dvdx, int dudy, int dvdy,
                                            logic sof = 1'b0, logic eol = 1'b0);
    descriptor_t desc;
    desc.u = 16'(u);
    desc.v = 16'(v);
    desc.dudx = 12'(dudx);
    desc.dvdx = 12'(dvdx);
    desc.dudy = 12'(dudy);
    desc.dvdy = 12'(dvdy);
    desc.sof = sof;
    desc.eol = eol;
    return desc;
  endfunction

  function automatic void send(descriptor_t desc, int gap = 0, logic bad_seq = 1'b0);
    stimulus_t entry;
    entry.desc = desc;
    entry.gap = gap;
    entry.bad_seq = bad_seq;
    stimulus.push_back(entry);
  endfunction

  function automatic void accept_descriptor();
    descriptor_t desc;
    expected_t entry;
    grant_t grant;
    desc.u = desc_u;
    desc.v = desc_v;
    desc.dudx = desc_dudx;
    desc.dvdx = desc_dvdx;
    desc.dudy = desc_dudy;
    desc.dvdy = desc_dvdy;
    desc.sof = desc_sof;
    desc.eol = desc_eol;
    if (desc_sof) current_frame = register_frame();
    if (desc_seq != next_seq) seq_error_expected = 1'b1;
    grant = schedule(desc, balance, reg_budget);
    balance = grant.balance;
    entry.pixel = filter_pixel(desc, grant.nx, grant.ny, current_frame);
    footprint_pairs(desc, grant.nx, grant.ny, current_frame, entry.pairs);
    need_pairs(entry.pairs, 1);
    if (count_pairs) begin
      foreach (entry.pairs[i]) footprint_union[entry.pairs[i]] = 1'b1;
    end
    entry.seq = next_seq;
    entry.accept_time = $realtime;
    expected.push_back(entry);
    next_seq = next_seq + 1'b1;
    accepted_count++;
    subsample_total += grant.nx * grant.ny;
  endfunction

  // the driver ignores the core reset, so a descriptor can wait at the port
  // from the first cycle after the release
  always @(posedge clk_core) begin
    if (desc_valid && desc_ready) begin
      if (!rst_core_n) fail("descriptor accepted while rst_core_n is low");
      else accept_descriptor();
      desc_presenting = 1'b0;
    end
    if (!desc_presenting) begin
      if (desc_gap > 0) begin
        desc_gap--;
      end else if (stimulus.size() > 0 && stimulus[0].gap > 0) begin
        desc_gap = stimulus[0].gap - 1;
        stimulus[0].gap = 0;
      end else if (stimulus.size() > 0) begin
        stimulus_t entry;
        entry = stimulus.pop_front();
        desc_u <= entry.desc.u;
        desc_v <= entry.desc.v;
        desc_dudx <= entry.desc.dudx;
        desc_dvdx <= entry.desc.dvdx;
        desc_dudy <= entry.desc.dudy;
        desc_dvdy <= entry.desc.dvdy;
        desc_sof <= entry.desc.sof;
        desc_eol <= entry.desc.eol;
        desc_seq <= entry.bad_seq ? next_seq + 12'd1000 : next_seq;
        desc_presenting = 1'b1;
      end
    end
    desc_valid <= desc_presenting;
  end

  // frame store

  typedef struct {
    logic [31:0] address;
    longint due;
  } fill_t;

  fill_t fills[$];
  int fs_beat = 0;
  int fs_ready_percent = 100;
  int fs_response_percent = 100;
  int fs_latency_min = 4;
  int fs_latency_max = 12;
  int fill_count = 0;
  int beat_count = 0;
  int core_out_of_reset_cycles = 0;
  logic fs_req_stalled = 1'b0;
  logic [3:0] request_history = '0;
  logic [3:0] ready_history = '0;
  logic count_pairs = 1'b0;
  logic requested_pairs[logic [31:0]];
  logic footprint_union[logic [31:0]];
  int repeated_requests = 0;
  logic [31:0] fs_req_stalled_addr = '0;

  function automatic void check_fill_address(logic [31:0] address);
    logic [31:0] limit;
    limit = 32'(current_frame.width_tiles * current_frame.height_tiles) << 8;
    if (address[5:0] != 6'd0) fail($sformatf("fs_req_addr %h not aligned to 64 bytes", address));
    if (address - current_frame.base >= limit) begin
      fail($sformatf("fs_req_addr %h outside the frame at %h (%0d x %0d tiles)", address, current_frame.base,
                     current_frame.width_tiles, current_frame.height_tiles));
    end
  endfunction

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fills.delete();
      fs_beat = 0;
      fs_req_ready <= 1'b0;
      fs_rsp_valid <= 1'b0;
      fs_rsp_last <= 1'b0;
      fs_rsp_data <= '0;
      fs_req_stalled = 1'b0;
      request_history = '0;
      ready_history = '0;
    end else begin
      fill_t entry;

      if (fs_req_stalled && (fs_req_valid !== 1'b1 || fs_req_addr !== fs_req_stalled_addr)) begin
        fail("fs_req_valid or fs_req_addr changed before fs_req_ready");
      end
      if (fs_req_valid && fs_req_ready) begin
        check_fill_address(fs_req_addr);
        if (!needed_pairs.exists(fs_req_addr)) fail($sformatf("fill request for row pair %h that no pixel in flight reads", fs_req_addr));
        entry.address = fs_req_addr;
        entry.due = core_cycle + longint'(random_range(STREAM_FRAME_STORE, fs_latency_min, fs_latency_max));
        if (fills.size() > 0 && entry.due < fills[fills.size()-1].due) entry.due = fills[fills.size()-1].due;
        fills.push_back(entry);
        fill_count++;
        if (count_pairs) begin
          if (requested_pairs.exists(fs_req_addr)) repeated_requests++;
          requested_pairs[fs_req_addr] = 1'b1;
        end
        if (fills.size() > MAX_FILLS) fail($sformatf("%0d frame-store requests outstanding", fills.size()));
      end
      fs_req_stalled = checks_on && fs_req_valid === 1'b1 && !fs_req_ready;
      request_history = {request_history[2:0], fs_req_valid === 1'b1 && fs_req_ready};
      ready_history = {ready_history[2:0], fs_req_ready};
      if (ready_history == 4'hF && $countones(request_history) > 2) fail("more than two frame-store requests in four cycles");
      fs_req_stalled_addr = fs_req_addr;
      fs_req_ready <= checks_on && chance(STREAM_FRAME_STORE, fs_ready_percent);

      if (fs_rsp_valid && fs_rsp_ready) begin
        beat_count++;
        if (fs_beat == 3) begin
          void'(fills.pop_front());
          fs_beat = 0;
        end else begin
          fs_beat++;
        end
      end
      if (!fs_rsp_valid || fs_rsp_ready) begin
        if (fills.size() > 0 && fills[0].due <= core_cycle && chance(STREAM_FRAME_STORE, fs_response_percent)) begin
          fs_rsp_valid <= 1'b1;
          fs_rsp_data <= fill_beat(picture_seed, fills[0].address, fs_beat);
          fs_rsp_last <= (fs_beat == 3);
        end else begin
          fs_rsp_valid <= 1'b0;
          fs_rsp_last <= 1'b0;
          fs_rsp_data <= '0;
        end
      end
    end
  end

  // core-side ports around reset

  realtime axil_rise_time = 0.0;
  realtime mode_change_time = -1000.0;

  // the clock multiplexers switch as test_mode changes, so a pulse then may be short
  always @(test_mode) mode_change_time = $realtime;
  logic axil_started = 1'b0;

  always @(posedge rst_core_n) axil_started = 1'b0;

  always @(posedge clk_core) begin
    if (!checks_on) begin
      core_out_of_reset_cycles = 0;
    end else if (!rst_core_n) begin
      core_out_of_reset_cycles = 0;
      if (desc_ready !== 1'b0) fail("desc_ready high while rst_core_n is low");
      if (fs_req_valid !== 1'b0) fail("fs_req_valid high while rst_core_n is low");
      if (fs_rsp_ready !== 1'b0) fail("fs_rsp_ready high while rst_core_n is low");
    end else begin
      if (core_out_of_reset_cycles < 1000) core_out_of_reset_cycles++;
      // edges count from the release and sample before they act, so the
      // fifth is the first that can take a descriptor
      if (!test_mode && core_out_of_reset_cycles <= 4 && (desc_ready !== 1'b0 || fs_rsp_ready !== 1'b0)) begin
        fail($sformatf("desc_ready or fs_rsp_ready high at edge %0d after the core reset", core_out_of_reset_cycles));
      end
      if (core_out_of_reset_cycles == 5 && !mbist_en && !test_mode && desc_ready !== 1'b1) begin
        fail("desc_ready not high at the fifth clk_core edge after the core reset");
      end
      if (core_out_of_reset_cycles >= 5) begin
        if (fs_rsp_ready !== 1'b1) fail("fs_rsp_ready low while the core is out of reset");
        if ($isunknown({fs_req_valid, desc_ready, mbist_done, mbist_fail})) fail("core-side control output unknown");
      end
    end
  end

`ifdef TIMED_NETLIST
  // On a timed netlist the forwarded clk_axil follows the clk_core pin by its tree and divider, less than
  // a core period but not in step with the bench's own edges. It restarts between the third and fourth
  // rising edges of the pin, and its pulses differ from a core period by the rise and fall delays.
  int core_pin_edges = 0;
  always @(posedge clk_core_pin) core_pin_edges = rst_core_n ? core_pin_edges + 1 : 0;
  `define AXIL_RESTART_EDGE core_pin_edges
  localparam real AXIL_PULSE_TOLERANCE = 0.2;
`else
  `define AXIL_RESTART_EDGE core_out_of_reset_cycles
  localparam real AXIL_PULSE_TOLERANCE = 0.01;
`endif

  // clk_axil is a divided clock: every high pulse lasts one core period
  always @(clk_axil) begin
    if (!checks_on) begin
      axil_rise_time = 0.0;
    end else if (clk_axil === 1'b1) begin
      axil_rise_time = test_mode ? 0.0 : $realtime;
      if (!rst_core_n && $realtime - core_reset_time > 4.0 * core_period) fail("clk_axil running in the core reset");
      if (rst_core_n && !axil_started) begin
        axil_started = 1'b1;
        if (!test_mode && `AXIL_RESTART_EDGE != 3) begin
          fail($sformatf("clk_axil restarted at clk_core edge %0d after the core reset, not the third", `AXIL_RESTART_EDGE));
        end
      end
    end else if (clk_axil === 1'b0 && axil_rise_time > 0.0 && !test_mode && axil_rise_time > mode_change_time + 4.0 * test_period) begin
      if ($realtime - axil_rise_time < core_period - AXIL_PULSE_TOLERANCE) begin
        fail($sformatf("clk_axil high pulse of %0.3f ns", $realtime - axil_rise_time));
      end
    end
  end

  // video sink

  int vid_ready_percent = 100;
  logic vid_hold = 1'b0;
  logic vid_was_stalled = 1'b0;
  logic [31:0] vid_stalled_word = '0;
  int vid_out_of_reset_cycles = 0;
  int vid_reset_edges = 0;
  logic vid_was_running = 1'b0;
  int underrun_cycles = 0;
  logic frame_started = 1'b0;

  // underrun clear
  // The bench predicts the act of a clear written while the handshake is idle: at the third clk_vid
  // edge after its write response the count becomes 0, and an underrun in the cycle that ends there is lost.
  // Clears that wait behind another, or meet a reset, are judged from reads and from the underruns
  // that the port showed before and after the times between which they may act.
  localparam real CLEAR_GUARD_NS = 0.001;
  longint underrun_total = 0;
  realtime vid_edge_time = 0.0;
  realtime write_address_time = 0.0;
  realtime write_response_time = 0.0;
  realtime read_address_time = 0.0;
  logic predict_clear = 1'b0;
  logic clear_counting = 1'b0;
  logic clear_acting = 1'b0;
  logic clear_dropped = 1'b0;
  logic clear_ambiguous = 1'b0;
  realtime clear_response_time = 0.0;
  realtime clear_reset_time = -1.0;
  realtime clear_phase = 0.0;
  int clear_edges = 0;
  int vid_burst = 0;
  logic vid_plan_on = 1'b0;
  logic [15:0] vid_plan = '0;

  function automatic void watch_clear();
    clear_response_time = $realtime;
    clear_reset_time = -1.0;
    clear_edges = 0;
    clear_counting = 1'b1;
    clear_acting = 1'b1;
    clear_dropped = 1'b0;
    clear_ambiguous = $realtime - vid_edge_time < CLEAR_GUARD_NS;
  endfunction

  // an AXI reset drops a clear that no clk_vid edge has sampled by its first clk_axil edge
  always @(posedge clk_axil) begin
    if (!rst_axil_n && clear_acting && clear_reset_time < 0.0) begin
      clear_reset_time = $realtime;
      if ($realtime - vid_edge_time < CLEAR_GUARD_NS) clear_ambiguous = 1'b1;
      if (clear_edges == 0) begin
        clear_acting = 1'b0;
        clear_dropped = 1'b1;
      end
    end
  end

  always @(posedge clk_vid) begin
    logic [31:0] word;
    logic underrun;
    underrun = 1'b0;
    word = {vid_eol, vid_sof, vid_cr, vid_cb, vid_y};
    if (!checks_on) begin
      vid_was_stalled = 1'b0;
      vid_reset_edges = 0;
    end else if (!rst_vid_n || !rst_core_n) begin
      // The core reset clears vid_valid at once. The video reset reaches the egress through a
      // synchronizer, so the port may still transfer at the first three edges after rst_vid_n falls.
      if (!rst_vid_n) vid_reset_edges++;
      if (!rst_core_n) begin
        if (vid_valid !== 1'b0) fail("vid_valid high while rst_core_n is low");
      end else if (vid_reset_edges <= 3) begin
        if (vid_reset_edges == 1) vid_was_running = vid_out_of_reset_cycles > 4;
        if (vid_was_running && $isunknown(vid_valid)) fail($sformatf("vid_valid unknown at clk_vid edge %0d after rst_vid_n fell", vid_reset_edges));
        if (vid_valid === 1'b1 && vid_ready) output_pixel();
      end else if (vid_valid !== 1'b0) begin
        fail($sformatf("vid_valid high at clk_vid edge %0d after rst_vid_n fell", vid_reset_edges));
      end
      vid_out_of_reset_cycles = 0;
      vid_was_stalled = 1'b0;
      underrun_cycles = 0;
      frame_started = 1'b0;
      clear_acting = 1'b0;
    end else begin
      vid_reset_edges = 0;
      if (vid_out_of_reset_cycles < 1000) vid_out_of_reset_cycles++;
      if (vid_out_of_reset_cycles > 4 && $isunknown(vid_valid)) fail("vid_valid unknown");
      if (vid_was_stalled) begin
        if (vid_valid !== 1'b1) fail("vid_valid withdrawn before vid_ready");
        else if (word !== vid_stalled_word) fail("video word changed while stalled");
      end
      if (vid_valid === 1'b1 && vid_ready) output_pixel();
      else if (frame_started && vid_ready && vid_valid === 1'b0) underrun = 1'b1;
      if (underrun) begin
        underrun_cycles++;
        underrun_total++;
      end
      vid_was_stalled = vid_valid === 1'b1 && !vid_ready;
      vid_stalled_word = word;
      if (clear_counting) begin
        if ($realtime - clear_response_time < CLEAR_GUARD_NS) clear_ambiguous = 1'b1;
        if (clear_reset_time >= 0.0 && $realtime - clear_reset_time < CLEAR_GUARD_NS) clear_ambiguous = 1'b1;
        if ($realtime > clear_response_time) begin
          clear_edges++;
          if (clear_edges == 1) clear_phase = $realtime - clear_response_time;
          if (clear_edges == 3 && clear_acting) begin
            underrun_cycles = 0;
            clear_acting = 1'b0;
          end
        end
      end
    end
    vid_edge_time = $realtime;
    if (vid_burst > 0) begin
      vid_ready <= checks_on;
      vid_burst--;
    end else if (vid_plan_on) begin
      vid_ready <= checks_on && clear_counting && clear_edges < 15 && vid_plan[clear_edges + 1];
    end else begin
      vid_ready <= checks_on && !vid_hold && chance(STREAM_VIDEO, vid_ready_percent);
    end
  end

  function automatic void output_pixel();
    expected_t entry;
    logic [31:0] got;
    logic [31:0] want;
    got = {vid_eol, vid_sof, vid_cr, vid_cb, vid_y};
    if (expected.size() == 0) begin
      fail($sformatf("video pixel %h with no descriptor behind it", got));
      return;
    end
    entry = expected.pop_front();
    begin
      release_t pending_release;
      pending_release.until_cycle = core_cycle + 400;
      pending_release.pairs = entry.pairs;
      pair_releases.push_back(pending_release);
    end
    want = {entry.pixel.eol, entry.pixel.sof, entry.pixel.cr, entry.pixel.cb, entry.pixel.y};
    if (check_values && got !== want) begin
      fail($sformatf("pixel %0d (%0dx%0d): got y %0d cb %0d cr %0d sof %b eol %b, want y %0d cb %0d cr %0d sof %b eol %b",
                     entry.seq, entry.pixel.nx, entry.pixel.ny, vid_y, vid_cb, vid_cr, vid_sof, vid_eol,
                     entry.pixel.y, entry.pixel.cb, entry.pixel.cr, entry.pixel.sof, entry.pixel.eol));
    end
    if (vid_sof === 1'b1) frame_started = 1'b1;
    output_count++;
    last_output_time = $realtime;
    last_latency = $realtime - entry.accept_time;
    last_grid = entry.pixel.nx * entry.pixel.ny;
    if (record_times) output_times.push_back($realtime);
  endfunction

  // drive on the falling edge of clk_axil and sample on the rising edge,
  // because Verilator runs nonblocking assignments in a task as blocking ones
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                            input logic align = 1'b1);
    logic address_done;
    logic data_done;
    logic response_done;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    if (align) @(negedge clk_axil);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_bready = 1'b1;
    while (!response_done) begin
      @(posedge clk_axil);
      if (s_axil_awvalid && s_axil_awready) begin
        address_done = 1'b1;
        write_address_time = $realtime;
      end
      if (s_axil_wvalid && s_axil_wready) data_done = 1'b1;
      if (s_axil_bvalid && s_axil_bready) begin
        response_done = 1'b1;
        write_response_time = $realtime;
        if (predict_clear) watch_clear();
        if (!(address_done && data_done)) fail($sformatf("write response to %h before its address and data", address));
        if (s_axil_bresp !== 2'b00) fail($sformatf("write to %h: bresp %b", address, s_axil_bresp));
      end
      @(negedge clk_axil);
      if (address_done) s_axil_awvalid = 1'b0;
      if (data_done) s_axil_wvalid = 1'b0;
      if (response_done) s_axil_bready = 1'b0;
    end
    case ({address[11:2], 2'b00})
      ADDR_BUDGET: reg_budget = merge_bytes(32'(reg_budget), data, strobe);
      ADDR_RUN: reg_run = 5'(merge_bytes(32'(reg_run), data, strobe));
      ADDR_FRAME_BASE: reg_frame_base = merge_bytes(reg_frame_base, data, strobe) & 32'hFFFF_FF00;
      ADDR_FRAME_SIZE: reg_frame_size = 16'(merge_bytes(32'(reg_frame_size), data, strobe));
      ADDR_ERROR: if (data[0] && strobe[0]) seq_error_expected = 1'b0;
      default: ;
    endcase
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, input logic align = 1'b1);
    logic address_done;
    logic response_done;
    address_done = 1'b0;
    response_done = 1'b0;
    data = '0;
    if (align) @(negedge clk_axil);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    s_axil_rready = 1'b1;
    while (!response_done) begin
      @(posedge clk_axil);
      if (s_axil_arvalid && s_axil_arready) begin
        address_done = 1'b1;
        read_address_time = $realtime;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        response_done = 1'b1;
        data = s_axil_rdata;
        if (!address_done) fail($sformatf("read data for %h before its address", address));
        if (s_axil_rresp !== 2'b00) fail($sformatf("read of %h: rresp %b", address, s_axil_rresp));
      end
      @(negedge clk_axil);
      if (address_done) s_axil_arvalid = 1'b0;
      if (response_done) s_axil_rready = 1'b0;
    end
  endtask

  task automatic axil_expect(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    axil_read(address, data);
    if ((data & mask) !== (want & mask)) begin
      fail($sformatf("register %h reads %h, want %h (mask %h)", address, data, want, mask));
    end
  endtask

  // a read and a write of one register that transfer at one edge
  task automatic axil_write_while_reading(input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    logic write_done;
    logic read_done;
    write_done = 1'b0;
    read_done = 1'b0;
    read_data = '0;
    @(negedge clk_axil);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    @(posedge clk_axil);
    if (!(s_axil_awready && s_axil_wready && s_axil_arready)) fail("idle AXI slave not ready on every channel");
    @(negedge clk_axil);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    while (!(write_done && read_done)) begin
      @(posedge clk_axil);
      if (s_axil_bvalid) write_done = 1'b1;
      if (s_axil_rvalid && !read_done) begin
        read_done = 1'b1;
        read_data = s_axil_rdata;
      end
      @(negedge clk_axil);
      if (write_done) s_axil_bready = 1'b0;
      if (read_done) s_axil_rready = 1'b0;
    end
    if (address == ADDR_BUDGET) reg_budget = data[7:0];
  endtask

  realtime axil_reset_fall = 0.0;
  realtime axil_port_closing = 0.0;

  always @(negedge rst_axil_n) axil_reset_fall = $realtime;

  always @(posedge clk_axil) begin
    if (checks_on && !rst_axil_n && {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0) begin
`ifdef TIMED_NETLIST
      // On a timed netlist the outputs close a propagation delay after the pin. The constraints give the
      // reset pins a core period to reach every register and port, so an edge within that period of the
      // fall is not judged, and the longest such time is reported.
      if ($realtime - axil_reset_fall < core_period) begin
        if ($realtime - axil_reset_fall > axil_port_closing) axil_port_closing = $realtime - axil_reset_fall;
      end else
`endif
      fail("AXI handshake signal high while rst_axil_n is low");
    end
  end

  // sequencing tasks

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic logic busy();
    return stimulus.size() > 0 || desc_presenting || expected.size() > 0 || fills.size() > 0;
  endfunction

  task automatic wait_idle(int limit = 200000);
    int waited;
    waited = 0;
    while (busy() && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("no progress: %0d descriptors queued, %0d pixels outstanding, %0d fills open",
                     stimulus.size(), expected.size(), fills.size()));
    end
    core_cycles(8);
  endtask

  task automatic wait_accepted(int count, int limit = 100000);
    int waited;
    waited = 0;
    while (accepted_count < count && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) fail($sformatf("only %0d of %0d descriptors accepted", accepted_count, count));
  endtask

  task automatic release_resets();
    core_cycles(6);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_vid);
    rst_vid_n = 1'b1;
    core_cycles(4);
    rst_axil_n = 1'b1;
    core_cycles(8);
  endtask

  // a core reset loses every pixel in flight, and the frame store forgets its requests
  function automatic void discard_expected();
    stale_count += expected.size();
    expected.delete();
    stimulus.delete();
    needed_pairs.delete();
    pair_releases.delete();
    desc_presenting = 1'b0;
    desc_valid = 1'b0;
    balance = 128;
    next_seq = '0;
  endfunction

  task automatic core_reset(int length = 5);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_reset_time = $realtime;
    discard_expected();
    repeat (length) @(negedge clk_core);
    current_frame = register_frame();
    rst_core_n = 1'b1;
  endtask

  task automatic new_frame(logic [31:0] base, int width_tiles, int height_tiles);
    axil_write(ADDR_FRAME_BASE, base);
    axil_write(ADDR_FRAME_SIZE, {16'h0, 8'(height_tiles), 8'(width_tiles)});
  endtask

  // hold vid_ready low to freeze the count, then read it once it has crossed
  // into clk_axil
  task automatic check_underrun();
    logic [31:0] data;
    vid_hold = 1'b1;
    repeat (4) @(posedge clk_vid);
    repeat (6) @(posedge clk_axil);
    axil_read(ADDR_UNDERRUN, data);
    if (data !== 32'(underrun_cycles > 65535 ? 65535 : underrun_cycles)) begin
      fail($sformatf("UNDERRUN reads %0d, the port showed %0d", data, underrun_cycles));
    end
    vid_hold = 1'b0;
  endtask

  // pixel generators

  function automatic descriptor_t random_desc(int width, int height, int jacobian_max);
    return make_desc(random_range(STREAM_STIMULUS, 0, width * 16 - 1), random_range(STREAM_STIMULUS, 0, height * 16 - 1),
                     random_range(STREAM_STIMULUS, -jacobian_max, jacobian_max),
                     random_range(STREAM_STIMULUS, -jacobian_max, jacobian_max),
                     random_range(STREAM_STIMULUS, -jacobian_max, jacobian_max),
                     random_range(STREAM_STIMULUS, -jacobian_max, jacobian_max));
  endfunction

  // centre in [low, high) pixels, diagonal terms in [jacobian_low, jacobian_high]
  function automatic descriptor_t local_desc(int low, int high, int jacobian_low, int jacobian_high, int skew = 64);
    return make_desc(random_range(STREAM_STIMULUS, low * 16, high * 16 - 1), random_range(STREAM_STIMULUS, low * 16, high * 16 - 1),
                     random_range(STREAM_STIMULUS, jacobian_low, jacobian_high), random_range(STREAM_STIMULUS, -skew, skew),
                     random_range(STREAM_STIMULUS, -skew, skew), random_range(STREAM_STIMULUS, jacobian_low, jacobian_high));
  endfunction

  function automatic void send_traffic(int count, int low, int high, int jacobian_low, int jacobian_high,
                                       int gap_percent = 0, logic first_sof = 1'b0);
    for (int i = 0; i < count; i++) begin
      descriptor_t desc;
      desc = local_desc(low, high, jacobian_low, jacobian_high);
      desc.sof = first_sof && i == 0;
      send(desc, chance(STREAM_STIMULUS, gap_percent) ? random_range(STREAM_STIMULUS, 1, 12) : 0);
    end
  endfunction

  // a band of full lines across the frame at scale/16 source pixels per output pixel
  function automatic int send_band(int lines, int scale, int frame_width);
    int width;
    width = (frame_width * 16) / scale;
    for (int y = 0; y < lines; y++) begin
      for (int x = 0; x < width; x++) begin
        send(make_desc((2 * x + 1) * scale / 2, (2 * y + 1) * scale / 2, scale * 16, 0, 0, scale * 16,
                       x == 0 && y == 0, x == width - 1));
      end
    end
    return lines * width;
  endfunction

  // model self-test

  task automatic check_model();
    int sums[int];
    descriptor_t desc;
    pixel_t pixel;
    frame_t frame;

    // normalizer table and the weight sums that grids produce
    for (int n = 1; n <= 4; n++) begin
      int total;
      total = 0;
      for (int i = 0; i < n; i++) total += tent(i, n);
      check(total == axis_sum(n), $sformatf("tent weights of %0d subsamples sum to %0d", n, total));
    end
    for (int nx = 1; nx <= 4; nx++) begin
      for (int ny = 1; ny <= 4; ny++) sums[axis_sum(nx) * axis_sum(ny)] = 1;
    end
    check(sums.num() == 9, $sformatf("grids give %0d weight sums, want 9", sums.num()));
    check(!sums.exists(9), "a grid gives the weight sum 9");
    foreach (sums[sum]) begin
      int rounded;
      rounded = ((1 << 18) + 2 * sum) / (4 * sum);
      check(reciprocal(sum) == rounded, $sformatf("reciprocal of %0d is %0d, want %0d", sum, reciprocal(sum), rounded));
      check(int'(ornel_pkg::norm_recip(6'(sum))) == rounded,
            $sformatf("design package reciprocal of %0d is %0d, want %0d", sum, ornel_pkg::norm_recip(6'(sum)), rounded));
      for (int level = 0; level < 1024; level++) begin
        if (normalize(4 * level * sum, sum) != level) begin
          fail($sformatf("flat level %0d over weight sum %0d normalizes to %0d", level, sum, normalize(4 * level * sum, sum)));
          break;
        end
      end
    end
    check(reciprocal(9) == -1, "the model has a reciprocal for the weight sum 9");

    // grid size
    check(grid_size(12'h100, 12'h000) == 1, "grid of 1.0 is not 1");
    check(grid_size(12'h101, 12'h000) == 2, "grid of 1.004 is not 2");
    check(grid_size(12'h180, 12'h100) == 2, "grid of (1.5, 1.0) is not 2");
    check(grid_size(12'h000, 12'hE00) == 2, "grid of (0, -2.0) is not 2");
    check(grid_size(12'h300, 12'h001) == 3, "grid of (3.0, 1/256) is not 3");
    check(grid_size(12'h300, 12'h002) == 4, "grid of (3.0, 2/256) is not 4");
    check(grid_size(12'h800, 12'h7FF) == 4, "grid of the extreme terms is not 4");
    check(grid_size(12'h000, 12'h000) == 1, "grid of zero is not 1");

    // budget sequence of 4x4 requests at 7.0 per pixel
    begin
      int want[9] = '{16, 12, 9, 6, 6, 9, 6, 6, 9};
      grant_t grant;
      grant.balance = 128;
      for (int k = 0; k < 9; k++) begin
        grant = budget_grant(grant.balance, 8'd56, 4, 4);
        check(grant.nx * grant.ny == want[k],
              $sformatf("budget pixel %0d gets %0dx%0d, want %0d subsamples", k, grant.nx, grant.ny, want[k]));
      end
      grant = budget_grant(128, 8'd0, 4, 4);
      check(grant.nx == 4 && grant.ny == 4 && grant.balance == 8, "budget 0 does not act as 8");
      grant = budget_grant(grant.balance, 8'd3, 4, 4);
      check(grant.nx == 1 && grant.ny == 2 && grant.balance == 0, "budget below 8 gives the wrong clamp");
      grant = budget_grant(grant.balance, 8'd255, 4, 3);
      check(grant.nx == 4 && grant.ny == 3 && grant.balance == 32, "budget above 128 does not act as 128");
      grant = budget_grant(100, 8'd128, 1, 1);
      check(grant.balance == 128, "balance above 128 is not held at 128");
    end

    // step vectors and rounding
    check(step(12'h100, 1) == 512, "step of 1.0 over 1");
    check(step(12'h100, 3) == 171, "step of 1.0 over 3");
    check(step(12'hF00, 3) == -170, "step of -1.0 over 3");
    check(step(12'h380, 4) == 448, "step of 3.5 over 4");
    check(tent(0, 4) == 1 && tent(1, 4) == 2 && tent(2, 4) == 2 && tent(3, 4) == 1, "tent of 4");

    // bilinear half step between black and white
    check(bilinear(0, 1023, 0, 1023, 8, 0) == 2046, "bilinear half step");
    check(normalize(2046, 1) == 512, "half step normalizes to 512");
    check(bilinear(1023, 1023, 1023, 1023, 15, 15) == 4092, "bilinear of white");

    // a whole pixel against the same sums written out
    frame.base = 32'h0001_0000;
    frame.width_tiles = 4;
    frame.height_tiles = 2;
    frame.seed = 32'hCAFE;
    desc = make_desc(16 * 5 + 8, 16 * 9, 256, 0, 0, 256);
    pixel = filter_pixel(desc, 1, 1, frame);
    begin
      logic [29:0] left;
      logic [29:0] right;
      int want_y;
      left = source_pixel(frame, 5, 9);
      right = source_pixel(frame, 6, 9);
      want_y = (((int'(left[9:0]) * 8 + int'(right[9:0]) * 8) * 16 + 32) >> 6) * 65536;
      want_y = (want_y + (1 << 17)) >> 18;
      check(int'(pixel.y) == want_y, $sformatf("pixel between columns 5 and 6: y %0d, want %0d", pixel.y, want_y));
    end
    check(pixel_address(frame, 5, 9) == 32'h0001_0000 + 32'd4 * 256 + 32'd0 * 64 + 32'd2 * 16 + 32'd3 * 4,
          "address of pixel (5, 9)");
    check(fill_beat(frame.seed, pair_address(frame, 13, 6), 2)[63:32] == {2'b00, source_pixel(frame, 13, 6)},
          "fill beat word of pixel (13, 6)");

    // the clamp at the frame corner repeats the edge pixel
    desc = make_desc(16 * 31 + 15, 16 * 15 + 15, 256, 0, 0, 256);
    pixel = filter_pixel(desc, 1, 1, frame);
    check({pixel.cr, pixel.cb, pixel.y} == source_pixel(frame, 31, 15), "pixel past the frame corner is not the corner pixel");

    // 2x2 at the origin: subsamples at the corner, x = 0.5, y = 0.5 and (0.5, 0.5)
    desc = make_desc(0, 0, -512, 0, 0, -512);
    pixel = filter_pixel(desc, 2, 2, frame);
    begin
      int p00;
      int p10;
      int p01;
      int p11;
      int total;
      p00 = int'(source_pixel(frame, 0, 0) & 30'h3FF);
      p10 = int'(source_pixel(frame, 1, 0) & 30'h3FF);
      p01 = int'(source_pixel(frame, 0, 1) & 30'h3FF);
      p11 = int'(source_pixel(frame, 1, 1) & 30'h3FF);
      total = 4 * p00;
      total += ((p00 * 8 + p10 * 8) * 16 + 32) >> 6;
      total += ((p00 * 16) * 8 + (p01 * 16) * 8 + 32) >> 6;
      total += ((p00 * 8 + p10 * 8) * 8 + (p01 * 8 + p11 * 8) * 8 + 32) >> 6;
      check(int'(pixel.y) == ((total * 16384 + (1 << 17)) >> 18), "2x2 grid at the frame origin");
    end
  endtask

  // runs

  task automatic run_smoke();
    logic [31:0] data;
    check_model();

    axil_expect(ADDR_ID, 32'h4F50_0101);
    axil_expect(ADDR_CONTROL, 32'h0);
    axil_expect(ADDR_BUDGET, 32'd56);
    axil_expect(ADDR_RUN, 32'd8);
    axil_expect(ADDR_FRAME_BASE, 32'h0);
    axil_expect(ADDR_FRAME_SIZE, 32'h0000_87F0);
    axil_expect(ADDR_STATUS, 32'h0);
    axil_expect(ADDR_ERROR, 32'h0);
    axil_expect(ADDR_UNDERRUN, 32'h0);
    axil_expect(ADDR_MBIST, 32'h0);
    axil_expect(12'h028, 32'h0);
    axil_expect(12'hFFC, 32'h0);

    // fields, reserved bits and ignored writes
    axil_write(ADDR_BUDGET, 32'hFFFF_FFFF);
    axil_expect(ADDR_BUDGET, 32'h0000_00FF);
    axil_write(ADDR_RUN, 32'hFFFF_FFFF);
    axil_expect(ADDR_RUN, 32'h0000_001F);
    axil_write(ADDR_FRAME_BASE, 32'hFFFF_FFFF);
    axil_expect(ADDR_FRAME_BASE, 32'hFFFF_FF00);
    axil_write(ADDR_FRAME_SIZE, 32'hFFFF_FFFF);
    axil_expect(ADDR_FRAME_SIZE, 32'h0000_FFFF);
    axil_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    axil_expect(ADDR_CONTROL, 32'h0);
    axil_write(ADDR_ID, 32'h1234_5678);
    axil_expect(ADDR_ID, 32'h4F50_0101);
    axil_write(ADDR_STATUS, 32'hFFFF_FFFF);
    axil_expect(ADDR_STATUS, 32'h0);
    axil_write(ADDR_ERROR, 32'hFFFF_FFFF);
    axil_expect(ADDR_ERROR, 32'h0);
    axil_write(12'h030, 32'h1234_5678);
    axil_expect(12'h030, 32'h0);

    // byte strobes and the ignored low address bits
    axil_write(ADDR_FRAME_BASE, 32'h0);
    axil_write(ADDR_FRAME_BASE, 32'h1234_5678, 4'b0100);
    axil_expect(ADDR_FRAME_BASE, 32'h0034_0000);
    axil_write(ADDR_FRAME_BASE, 32'hAB00_00FF, 4'b1001);
    axil_expect(ADDR_FRAME_BASE, 32'hAB34_0000);
    axil_write(ADDR_BUDGET + 12'd3, 32'h0000_0021);
    axil_expect(ADDR_BUDGET + 12'd2, 32'h0000_0021);

    // a read and a write of BUDGET at one edge
    axil_write_while_reading(ADDR_BUDGET, 32'd56, data);
    check(data == 32'h21, $sformatf("read at the write's edge returned %h, want the old 00000021", data));
    axil_expect(ADDR_BUDGET, 32'd56);
    axil_write(ADDR_RUN, 32'd8);

    // one pixel of each kind on a small frame
    new_frame(32'h0004_0000, 4, 3);
    send(make_desc(16 * 12, 16 * 9, 256, 0, 0, 256, 1'b1, 1'b0));
    send(make_desc(16 * 12 + 5, 16 * 9 + 11, 512, 0, 0, 256));
    send(make_desc(16 * 20 + 3, 16 * 7 + 9, 700, 80, -90, 600));
    send(make_desc(16 * 8 + 8, 16 * 8 + 8, 900, -200, 150, 1000));
    send(make_desc(16 * 31, 16 * 23, 256, 0, 0, 256, 1'b0, 1'b1));
    wait_idle();
    check(output_count == 5, $sformatf("%0d of 5 pixels left the video port", output_count));

    send_traffic(300, 2, 30, 0, 1100, 10);
    core_cycles(200);
    axil_expect(ADDR_STATUS, 32'h1, 32'h3);
    wait_idle();
    axil_expect(ADDR_ERROR, 32'h0);
    axil_expect(ADDR_STATUS, 32'h0);
    check(output_count == 305, $sformatf("%0d of 305 pixels left the video port", output_count));
    check_underrun();
  endtask

  // stretches per frame: random footprints, 2x1 grids, 1x1 grids that back up
  // the result path, one tile for longer than an index period, and 3x3-tile
  // footprints that need more slots than are free
  task automatic run_random();
    fs_ready_percent = 70;
    fs_response_percent = 80;
    fs_latency_max = 30;
    vid_ready_percent = 70;
    for (int frame = 0; frame < 4; frame++) begin
      int width_tiles;
      int height_tiles;
      int width;
      int height;
      wait_idle();
      width_tiles = random_range(STREAM_STIMULUS, 3, 12);
      height_tiles = random_range(STREAM_STIMULUS, 2, 8);
      width = 8 * width_tiles;
      height = 8 * height_tiles;
      new_frame(random_word(STREAM_STIMULUS) & 32'h0FFF_FF00, width_tiles, height_tiles);
      axil_write(ADDR_BUDGET, 32'(random_range(STREAM_STIMULUS, 0, 160)));
      axil_write(ADDR_RUN, 32'(random_range(STREAM_STIMULUS, 0, 31)));
      picture_seed = random_word(STREAM_STIMULUS);
      for (int stretch = 0; stretch < 5; stretch++) begin
        int kind;
        kind = (stretch + frame) % 5;
        for (int i = 0; i < (kind == 3 ? 200 : 80); i++) begin
          descriptor_t desc;
          case (kind)
            0: desc = random_desc(width + 4, height + 4, i % 3 == 0 ? 2047 : 700);
            1: desc = make_desc(random_range(STREAM_STIMULUS, 0, 16 * width), random_range(STREAM_STIMULUS, 0, 16 * height),
                                random_range(STREAM_STIMULUS, 300, 500), 0, 0, random_range(STREAM_STIMULUS, -256, 256));
            2: desc = make_desc(random_range(STREAM_STIMULUS, 16 * 8, 16 * 16), random_range(STREAM_STIMULUS, 16 * 8, 16 * 16),
                                200, 0, 0, 200);
            3: desc = make_desc(random_range(STREAM_STIMULUS, 16 * 9, 16 * 14), random_range(STREAM_STIMULUS, 16 * 1, 16 * 6),
                                200, 0, 0, 200);
            default: desc = make_desc(random_range(STREAM_STIMULUS, 0, 16 * width), random_range(STREAM_STIMULUS, 0, 16 * height),
                                      random_range(STREAM_STIMULUS, 1800, 2047), random_range(STREAM_STIMULUS, -2048, 2047),
                                      random_range(STREAM_STIMULUS, -2048, 2047), random_range(STREAM_STIMULUS, 1800, 2047));
          endcase
          desc.sof = (stretch == 0 && i == 0);
          desc.eol = chance(STREAM_STIMULUS, 5);
          send(desc, chance(STREAM_STIMULUS, 10) ? random_range(STREAM_STIMULUS, 1, 20) : 0);
        end
      end
    end
    wait_idle();
    check(output_count == accepted_count, $sformatf("%0d of %0d pixels left the video port", output_count, accepted_count));
    check(accepted_count == 4 * 520, $sformatf("%0d of %0d descriptors accepted", accepted_count, 4 * 520));
    axil_expect(ADDR_ERROR, 32'h0);
    check_underrun();
  endtask

  // Every quad lies in tiles (0..1, 0..1), which every lane holds after its
  // first pixels, and every request is 4x4, above the budget. A video port
  // that passes no more than 74.25 Mpixel/s hides the lanes' capacity, so at
  // such a period the run checks instead that the port never waits on the
  // block once the first pixels have left.
  task automatic run_workload();
    localparam int TOTAL = 16384;
    localparam int FIRST = 1024;
    real rate;
    real mean;
    real port_limit;
    int idle_cycles;
    new_frame(32'h0200_0000, 30, 17);
    record_times = 1'b1;
    for (int i = 0; i < TOTAL; i++) begin
      descriptor_t desc;
      desc = local_desc(4, 12, 800, 1000);
      desc.sof = (i == 0);
      send(desc);
    end
    wait_idle();
    check(output_times.size() == TOTAL, $sformatf("%0d of %0d pixels left the video port", output_times.size(), TOTAL));
    if (output_times.size() == TOTAL) begin
      rate = real'(TOTAL - 1 - FIRST) * 1000.0 / (output_times[TOTAL-1] - output_times[FIRST]);
      mean = real'(subsample_total) / real'(accepted_count);
      port_limit = 1000.0 / vid_period;
      $display("FIGURE output_mpix_s %0.2f", rate);
      $display("FIGURE mean_subsamples %0.3f", mean);
      if (port_limit > OUTPUT_RATE * 1.0001) begin
        check(rate >= OUTPUT_RATE, $sformatf("%0.2f Mpixel/s at a mean of %0.3f subsamples, below the %0.2f Mpixel/s output rate",
                                             rate, mean, OUTPUT_RATE));
      end else begin
        idle_cycles = $rtoi((output_times[TOTAL-1] - output_times[FIRST]) / vid_period + 0.5) - (TOTAL - 1 - FIRST);
        $display("workload: clk_vid at %0.3f ns passes at most %0.2f Mpixel/s, so the port is checked for idle cycles instead of the rate",
                 vid_period, port_limit);
        $display("workload: the video port waited on the block for %0d clk_vid cycles after pixel %0d", idle_cycles, FIRST);
        check(idle_cycles == 0, $sformatf("the video port waited %0d clk_vid cycles for pixels at a mean of %0.3f subsamples",
                                          idle_cycles, mean));
      end
      $display("workload: %0d fill beats for %0d pixels", beat_count, output_count);
    end
  endtask

  task automatic run_peak();
    axil_write(ADDR_BUDGET, 32'd128);
    new_frame(32'h0300_0000, 12, 8);
    send_traffic(2000, 4, 12, 800, 1100, 0, 1'b1);
    wait_idle();
    check(subsample_total == 16 * accepted_count, "a pixel of the peak load was not at its full grid");
    check(output_count == 2000, $sformatf("%0d of 2000 pixels left the video port", output_count));
  endtask

  // Start rates of pixels of few subsamples (review case R27). After a core reset the dealer starts at
  // lane 0. A run of 8 warms lane 0's tile, and one run on each other lane waits on a held fill, so those
  // lanes keep no credit and every further pixel goes to lane 0. With the queue full, each acceptance at
  // the port waits for a credit of lane 0, so the acceptance rate is lane 0's start rate.
  localparam int RATE_TILE_X = 5;
  localparam int RATE_TILE_Y = 3;
  localparam int RATE_PIXELS = 160;
  localparam int TOP_RATE_PIXELS = 400;
  localparam real RATE_TOLERANCE = 0.01;

  function automatic descriptor_t rate_desc(int nx, int ny, int index);
    return make_desc(16 * (8 * RATE_TILE_X + 3) + 4 * (index % 4), 16 * (8 * RATE_TILE_Y + 3) + 4 * ((index / 4) % 4),
                     256 * nx - 128, 0, 0, 256 * ny - 128);
  endfunction

  // 1x1 pixels that read every row pair of the rate tile
  function automatic descriptor_t warm_desc(int index);
    return make_desc(16 * (8 * RATE_TILE_X + 3) + 8, 16 * (8 * RATE_TILE_Y + 1 + 2 * (index % 3)) + 8, 128, 0, 0, 128);
  endfunction

  task automatic time_acceptances(input int first, input int last, output real rate);
    longint start;
    wait_accepted(first);
    start = core_cycle;
    wait_accepted(last);
    rate = real'(last - first) / real'(core_cycle - start);
  endtask

  task automatic check_rate(input string level, input int nx, input int ny, input real rate, input real want);
    $display("start rate, %s, %0dx%0d pixels: %0.4f a cycle, %0.1f Mpixel/s (specification %0.4f)", level, nx, ny, rate,
             rate * 1000.0 / core_period, want);
    check(rate >= want * (1.0 - RATE_TOLERANCE),
          $sformatf("%s start rate of %0dx%0d pixels %0.4f a cycle, below %0.4f", level, nx, ny, rate, want));
    check(rate <= want * (1.0 + RATE_TOLERANCE),
          $sformatf("%s start rate of %0dx%0d pixels %0.4f a cycle, above %0.4f", level, nx, ny, rate, want));
  endtask

  task automatic lane_start_rate(input int nx, input int ny, input real want);
    int base;
    real rate;
    core_reset();
    core_cycles(8);
    for (int i = 0; i < ornel_pkg::DESC_DEPTH; i++) send(warm_desc(i));
    wait_idle();
    fs_response_percent = 0;
    for (int i = 0; i < 3 * ornel_pkg::DESC_DEPTH; i++) begin
      send(make_desc(16 * (8 * (RATE_TILE_X + 4) + 2) + 4 * (i % 4), 16 * (8 * RATE_TILE_Y + 2) + 8, 128, 0, 0, 128));
    end
    wait_accepted(accepted_count + 3 * ornel_pkg::DESC_DEPTH);
    base = accepted_count;
    for (int i = 0; i < RATE_PIXELS; i++) send(rate_desc(nx, ny, i));
    time_acceptances(base + 32, base + RATE_PIXELS - 8, rate);
    check_rate("one lane", nx, ny, rate, want);
    fs_response_percent = 100;
    wait_idle();
  endtask

  task automatic run_start_rates();
    real run_vid_period;
    real rate;
    int base;
    axil_write(ADDR_RUN, 32'd8);
    axil_write(ADDR_BUDGET, 32'd128);
    new_frame(32'h0F00_0000, 16, 8);
    lane_start_rate(1, 1, 4.0 / 12.0);
    lane_start_rate(2, 1, 4.0 / 12.0);
    lane_start_rate(3, 1, 4.0 / 13.0);
    lane_start_rate(2, 2, 0.25);

    // All four lanes start more than one pixel a cycle of these grids, so the descriptor port, which
    // takes one a cycle, sets the block's rate. clk_vid runs at 5 ns so that the reorder window stays open.
    run_vid_period = vid_period;
    vid_period = 5.0;
    core_reset();
    core_cycles(8);
    for (int i = 0; i < 4 * ornel_pkg::DESC_DEPTH; i++) send(warm_desc(i));
    wait_idle();
    for (int nx = 1; nx <= 3; nx++) begin
      base = accepted_count;
      for (int i = 0; i < TOP_RATE_PIXELS; i++) send(rate_desc(nx, 1, i));
      time_acceptances(base + 64, base + TOP_RATE_PIXELS - 16, rate);
      check_rate("four lanes", nx, 1, rate, 1.0);
      wait_idle();
    end
    vid_period = run_vid_period;
  endtask

  // Results of three lanes on one reorder bank. RUN is 1, so after a core reset pixel s goes to lane
  // s mod 4 while every lane has a credit. Pixels of one sequence parity wait on a held fill and the
  // others hit, until two lanes hold DESC_DEPTH such pixels and a third lane, now dealt that parity,
  // holds as many. The held fill then reaches the three lanes as one joined read, and they return their
  // results together to the bank of that parity, whose arbiter takes one a cycle.
  localparam int BURST_ROUNDS = 4;

  task automatic run_bank_bursts();
    axil_write(ADDR_RUN, 32'd1);
    axil_write(ADDR_BUDGET, 32'd128);
    new_frame(32'h0E80_0000, 16, 8);
    for (int round = 0; round < BURST_ROUNDS; round++) begin
      int parity;
      int nx;
      int base;
      int output_before;
      parity = round % 2;
      nx = 1 + round / 2;
      core_reset();
      core_cycles(8);
      for (int i = 0; i < 2 * ornel_pkg::LANES; i++) send(warm_desc(i));
      wait_idle();
      base = accepted_count;
      output_before = output_count;
      fs_response_percent = 0;
      for (int i = 0; i < 6 * ornel_pkg::DESC_DEPTH; i++) begin
        if ((2 * ornel_pkg::LANES + i) % 2 == parity) begin
          send(make_desc(16 * (8 * (7 + round) + 2) + 4 * (i % 4), 16 * (8 * RATE_TILE_Y + 2) + 8, 256 * nx - 128, 0, 0, 128));
        end else begin
          send(rate_desc(1, 1, i));
        end
      end
      wait_accepted(base + 6 * ornel_pkg::DESC_DEPTH);
      core_cycles(40);
      check(accepted_count == base + 6 * ornel_pkg::DESC_DEPTH,
            $sformatf("round %0d: %0d descriptors accepted behind the held fill, want %0d", round, accepted_count - base,
                      6 * ornel_pkg::DESC_DEPTH));
      check(output_count - output_before == parity,
            $sformatf("round %0d: %0d pixels left the video port ahead of the first held pixel, want %0d", round,
                      output_count - output_before, parity));
      fs_response_percent = 100;
      wait_idle();
      check(output_count - output_before == 6 * ornel_pkg::DESC_DEPTH,
            $sformatf("round %0d: %0d of %0d pixels left the video port", round, output_count - output_before,
                      6 * ornel_pkg::DESC_DEPTH));
    end
    axil_write(ADDR_RUN, 32'd8);
    axil_write(ADDR_BUDGET, 32'd56);
  endtask

  // STATUS.busy against the accept edge of one pixel. Its fill is held until after the read, so the
  // pixel stays accepted and not committed from its accept to the read. A read returns busy when its
  // address transfer ends STATUS_BUSY_EDGES or more clk_core edges after the accept, and 0 before that.
  // The read ends at a fixed edge and the descriptor's gap moves the accept across both clk_axil phases.
  localparam int STATUS_BUSY_EDGES = 3;
  localparam int STATUS_FIRST_OFFSET = -1;
  localparam int STATUS_LAST_OFFSET = 7;

  task automatic run_status_timing();
    int reads[int];
    new_frame(32'h0B80_0000, 16, 8);
    send(make_desc(16 * 4, 16 * 60, 256, 0, 0, 256, 1'b1, 1'b0));
    wait_idle();

    for (int gap = 0; gap <= STATUS_LAST_OFFSET - STATUS_FIRST_OFFSET; gap++) begin
      logic [31:0] data;
      logic [31:0] want;
      int accepted_before;
      int fills_before;
      int beats_before;
      int offset;
      int waited;
      string phase;
      accepted_before = accepted_count;
      fills_before = fill_count;
      beats_before = beat_count;
      fs_response_percent = 0;
      @(negedge clk_axil);
      @(negedge clk_core);
      send(make_desc(16 * (8 * gap + 3) + 8, 16 * 27 + 8, 256, 0, 0, 256), gap);
      repeat (6) @(negedge clk_core);
      axil_read(ADDR_STATUS, data);
      wait_accepted(accepted_before + 1);
      waited = 0;
      while (fill_count == fills_before && waited < 200) begin
        @(posedge clk_core);
        waited++;
      end
      if (fill_count == fills_before || beat_count != beats_before) begin
        fail($sformatf("status timing: the pixel of gap %0d was not held on a fill, so its read is not judged", gap));
      end else begin
        offset = $rtoi($floor((read_address_time - expected[$].accept_time) / core_period + 0.5));
        reads[offset]++;
        want = 32'(offset >= STATUS_BUSY_EDGES);
        if (offset % 2 == 0) phase = "rising";
        else phase = "falling";
        if (data !== want) begin
          fail($sformatf("STATUS reads %h at %0d clk_core edges after the accept at a %s clk_axil edge, want %h", data,
                         offset, phase, want));
        end
      end
      fs_response_percent = 100;
      wait_idle();
    end

    for (int offset = STATUS_FIRST_OFFSET; offset <= STATUS_LAST_OFFSET; offset++) begin
      if (!reads.exists(offset)) fail($sformatf("status timing: no STATUS read at %0d clk_core edges after an accept", offset));
    end
    $display("status timing: %0d STATUS reads judged at %0d offsets from %0d to %0d clk_core edges after the accept",
             reads.sum(), reads.num(), STATUS_FIRST_OFFSET, STATUS_LAST_OFFSET);
    axil_expect(ADDR_STATUS, 32'h0);
  endtask

  // +then=NAME[,NAME] runs these after the run that +test names
  task automatic run_then();
    string names;
    string name;
    if (!$value$plusargs("then=%s", names)) return;
    names = {names, ","};
    name = "";
    for (int i = 0; i < names.len(); i++) begin
      if (names[i] != ",") begin
        name = {name, names.substr(i, i)};
      end else if (name != "") begin
        wait_idle();
        $display("then %s", name);
        case (name)
          "start_rates": run_start_rates();
          "bank_bursts": run_bank_bursts();
          "underrun_clear": run_underrun_clear();
          "status_timing": run_status_timing();
          default: fail($sformatf("no run named %s after +then", name));
        endcase
        name = "";
      end
    end
  endtask

  // each measured descriptor repeats a warm-up descriptor on an idle block,
  // so any fill during it is a miss
  task automatic run_latency();
    int worst;
    int fills_before;
    axil_write(ADDR_BUDGET, 32'd128);
    new_frame(32'h0400_0000, 4, 4);
    worst = -1000;
    for (int i = 0; i < 32; i++) begin
      descriptor_t desc;
      int grid;
      int cycles;
      int half_periods;
      int n;
      n = 1 + i % 4;
      desc = make_desc(random_range(STREAM_STIMULUS, 48, 460), random_range(STREAM_STIMULUS, 48, 460),
                       n * 256 - random_range(STREAM_STIMULUS, 1, 200), random_range(STREAM_STIMULUS, -30, 30),
                       random_range(STREAM_STIMULUS, -30, 30), (1 + (i / 4) % 4) * 256 - random_range(STREAM_STIMULUS, 1, 200),
                       i == 0);
      send(desc);
      wait_idle();
      desc.sof = 1'b0;
      fills_before = fill_count;
      send(desc);
      wait_idle();
      if (fill_count != fills_before) fail($sformatf("measured pixel %0d made %0d fill requests", i, fill_count - fills_before));
      grid = last_grid;
      half_periods = $rtoi(2.0 * last_latency / core_period + 0.25);
      if (half_periods % 2 != 1) fail($sformatf("latency of %0.3f ns is not an odd number of half periods", last_latency));
      cycles = (half_periods - 17) / 2 - (grid - 1);
      if (cycles > worst) worst = cycles;
    end
    $display("FIGURE hit_latency_cycles %0d", worst);
    check(worst <= 21, $sformatf("hit latency of %0d cycles is above 21", worst));
  endtask

  // A band of full lines at one frame-store latency, with every pixel's video port time recorded
  task automatic raster_band(input int lines, input int scale, input int latency, output int pixels, output int beats);
    fs_latency_min = latency;
    fs_latency_max = latency;
    beats = beat_count;
    requested_pairs.delete();
    output_times.delete();
    record_times = 1'b1;
    pixels = send_band(lines, scale, 1920);
    wait_idle();
    record_times = 1'b0;
    beats = beat_count - beats;
    check(output_times.size() == pixels, $sformatf("%0d of %0d pixels of the band left the video port", output_times.size(), pixels));
    $display("raster %0d lines at %0d/16, latency %0d: %0d row pairs fetched, %0d distinct", lines, scale, latency, beats / 4,
             requested_pairs.num());
  endtask

  // The reorder buffer's writes are not seen at the ports. With clk_vid at 5 ns and vid_ready high a
  // pixel leaves the video port a few clk_vid cycles after its commit, so the time from the band's first
  // to its last pixel there stands for the time from its first to its last write. The start-up fill
  // before the first pixel is left out.
  function automatic real band_rate();
    if (output_times.size() < 2) return 0.0;
    return real'(output_times.size() - 1) * 1000.0 / (output_times[output_times.size()-1] - output_times[0]);
  endfunction

  task automatic run_raster();
    localparam int LINES = 16;
    localparam int VIDEO_LINES = 8;
    localparam int LATENCY = 8;
    localparam int LONGEST_LATENCY = 16;
    localparam real BEATS_LIMIT_2_6_TO_1 = 9.14;
    localparam real SIGNED_OFF_VID_PERIOD = 13.468;
    localparam int BLANKING_CYCLES = 280;
    int pixels;
    int beats;
    int idle_cycles;
    real beats_per_pixel;
    real rate;
    real run_vid_period;

    axil_write(ADDR_FRAME_BASE, 32'h0);
    axil_write(ADDR_FRAME_SIZE, 32'h0000_87F0);
    count_pairs = 1'b1;

    // 1:1 at the bench's frame-store latency
    raster_band(LINES, 16, LATENCY, pixels, beats);
    beats_per_pixel = real'(beats) / real'(pixels);
    rate = band_rate();
    $display("FIGURE raster_mpix_s_1_to_1 %0.2f", rate);
    $display("FIGURE raster_beats_per_pixel_1_to_1 %0.3f", beats_per_pixel);
    $display("FIGURE raster_port_limit_mpix_s_1_to_1 %0.1f", 1000.0 / core_period / beats_per_pixel);
    check(rate >= OUTPUT_RATE, $sformatf("1:1 raster at a frame-store latency of %0d cycles: %0.2f Mpixel/s, below %0.2f",
                                         LATENCY, rate, OUTPUT_RATE));

    // the same band at the longest latency for which the interface gives the video rate
    raster_band(LINES, 16, LONGEST_LATENCY, pixels, beats);
    rate = band_rate();
    $display("FIGURE raster_mpix_s_1_to_1_latency_%0d %0.2f", LONGEST_LATENCY, rate);
    $display("FIGURE raster_beats_per_pixel_1_to_1_latency_%0d %0.3f", LONGEST_LATENCY, real'(beats) / real'(pixels));
    check(rate >= OUTPUT_RATE, $sformatf("1:1 raster at a frame-store latency of %0d cycles: %0.2f Mpixel/s, below %0.2f",
                                         LONGEST_LATENCY, rate, OUTPUT_RATE));

    // 2.6:1
    raster_band(2, 42, LATENCY, pixels, beats);
    beats_per_pixel = real'(beats) / real'(pixels);
    $display("FIGURE raster_beats_per_pixel_2_6_to_1 %0.3f", beats_per_pixel);
    $display("FIGURE raster_port_limit_mpix_s_2_6_to_1 %0.1f", 1000.0 / core_period / beats_per_pixel);
    $display("raster 2.6:1: %0.1f Mpixel/s at the video port", band_rate());
    check(beats_per_pixel <= BEATS_LIMIT_2_6_TO_1, $sformatf("2.6:1 raster fetches %0.3f beats a pixel, above %0.2f",
                                                               beats_per_pixel, BEATS_LIMIT_2_6_TO_1));

    // The sink starts active video one horizontal blanking interval after the first pixel is offered (280
    // of the 2,200 clk_vid cycles of a line of 1080-line video at 74.25 MHz) and then holds vid_ready high,
    // so every clk_vid cycle between the band's first and last pixel that carries no pixel is an underrun.
    run_vid_period = vid_period;
    vid_period = SIGNED_OFF_VID_PERIOD;
    vid_hold = 1'b1;
    fork
      begin
        @(posedge clk_vid iff vid_valid === 1'b1);
        repeat (BLANKING_CYCLES) @(posedge clk_vid);
        vid_hold = 1'b0;
      end
    join_none
    raster_band(VIDEO_LINES, 16, LATENCY, pixels, beats);
    if (output_times.size() == pixels) begin
      idle_cycles = $rtoi((output_times[pixels-1] - output_times[0]) / vid_period + 0.5) - (pixels - 1);
      $display("raster at clk_vid %0.3f ns: %0d lines, %0d pixels, %0d underrun cycles", vid_period, VIDEO_LINES, pixels,
               idle_cycles);
      check(idle_cycles == 0, $sformatf("%0d underrun cycles in %0d lines of 1:1 raster at clk_vid %0.3f ns", idle_cycles,
                                        VIDEO_LINES, vid_period));
    end
    vid_period = run_vid_period;
    count_pairs = 1'b0;
    check_underrun();
  endtask

  task automatic run_resets();
    logic [31:0] data;
    new_frame(32'h0500_0000, 10, 6);

    // core reset in mid-traffic, a descriptor waiting from the first cycle after it
    send_traffic(600, 4, 76, 200, 1000, 0, 1'b1);
    wait_accepted(accepted_count + 250);
    core_reset();
    send(make_desc(16 * 20, 16 * 20, 256, 0, 0, 256, 1'b1));
    send_traffic(300, 4, 76, 200, 1000);
    wait_idle();

    // video reset in mid-traffic: committed pixels are kept
    vid_ready_percent = 80;
    send_traffic(600, 4, 76, 200, 1000);
    wait_accepted(accepted_count + 300);
    @(negedge clk_vid);
    rst_vid_n = 1'b0;
    vid_ready_percent = 100;
    repeat (7) @(negedge clk_vid);
    rst_vid_n = 1'b1;
    repeat (20) @(negedge clk_vid);
    vid_ready_percent = 80;
    wait_idle();
    vid_ready_percent = 100;

    // AXI reset in mid-traffic with RUN away from its default
    axil_write(ADDR_RUN, 32'd3);
    send_traffic(800, 4, 76, 200, 1000, 5);
    wait_accepted(accepted_count + 200);
    @(negedge clk_axil);
    rst_axil_n = 1'b0;
    mirror_axil_reset();
    repeat (3) @(negedge clk_axil);
    rst_axil_n = 1'b1;
    axil_read(ADDR_RUN, data, 1'b0);
    check(data == 32'd8, $sformatf("RUN reads %0d after the AXI reset", data));
    axil_write(ADDR_FRAME_BASE, 32'h0500_0000, 4'hF, 1'b0);
    axil_write(ADDR_FRAME_SIZE, 32'h0000_060A);
    wait_idle();

    // core reset after every number of beats of a fill
    for (int beats = 0; beats < 4; beats++) begin
      int waited;
      send_traffic(100, 4, 76, 200, 1000, 0, 1'b1);
      waited = 0;
      do begin
        @(posedge clk_core);
        waited++;
      end while (!(fills.size() > 0 && fs_beat == beats && (beats > 0 || !fs_rsp_valid)) && waited < 20000);
      check(waited < 20000, $sformatf("no fill reached beat %0d", beats));
      core_reset(3);
      send_traffic(150, 4, 76, 200, 1000, 0, 1'b1);
      wait_idle();
    end

    // core resets at phases spread over a clk_axil period
    for (int k = 0; k < 6; k++) begin
      send_traffic(120, 4, 76, 200, 1000, 0, 1'b1);
      wait_accepted(accepted_count + 40);
      @(posedge clk_axil);
      #(0.37 + 2.41 * k);
      core_reset_time = $realtime;
      rst_core_n = 1'b0;
      discard_expected();
      core_cycles(3);
      #(1.13 * k);
      current_frame = register_frame();
      rst_core_n = 1'b1;
      send_traffic(100, 4, 76, 200, 1000, 0, 1'b1);
      wait_idle();
    end

    // core reset that starts in a clk_axil high pulse
    axil_write(ADDR_BUDGET, 32'd40);
    axil_write(ADDR_RUN, 32'd5);
    axil_write(ADDR_FRAME_BASE, 32'h0600_0000);
    axil_write(ADDR_FRAME_SIZE, 32'h0000_0508);
    @(posedge clk_axil);
    #1.0;
    core_reset_time = $realtime;
    rst_core_n = 1'b0;
    discard_expected();
    core_cycles(6);
    current_frame = register_frame();
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_cycles(6);
    axil_expect(ADDR_BUDGET, 32'd40);
    axil_expect(ADDR_RUN, 32'd5);
    axil_expect(ADDR_FRAME_BASE, 32'h0600_0000);
    axil_expect(ADDR_FRAME_SIZE, 32'h0000_0508);
    send_traffic(200, 4, 60, 200, 1000);
    wait_idle();
    check_underrun();

    // Capture mode: clk_test clocks every register, every reset synchronizer
    // passes rst_core_n and the SRAM wrappers bypass their read data, so the
    // pixels are counted but their words are not compared.
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_reset_time = $realtime;
    discard_expected();
    @(negedge clk_test);
    // the AXI domain's reset is rst_core_n now, so the registers return to their reset values
    test_mode = 1'b1;
    follow_test_clock = 1'b1;
    check_values = 1'b0;
    mirror_axil_reset();
    repeat (4) @(negedge clk_test);
    current_frame = register_frame();
    rst_core_n = 1'b1;
    @(posedge clk_test);
    @(posedge clk_test);
    check(desc_ready === 1'b1, "desc_ready low at the second clk_test edge after a core reset in test mode");
    begin
      int output_before;
      output_before = output_count;
      send_traffic(120, 4, 60, 200, 1000, 0, 1'b1);
      wait_idle();
      check(output_count - output_before == 120,
            $sformatf("%0d of 120 pixels left the video port in test mode", output_count - output_before));
    end

    back_to_functional();
    run_capture_reset_pulses();
  endtask

  task automatic run_limits();
    int accepted_before;
    new_frame(32'h0700_0000, 6, 4);

    // sequence mismatch: pixels keep the order of acceptance
    for (int i = 0; i < 40; i++) send(local_desc(2, 46, 200, 900), 0, i == 7 || i == 30);
    wait_idle();
    axil_expect(ADDR_ERROR, 32'h1);
    axil_write(ADDR_ERROR, 32'h0);
    axil_expect(ADDR_ERROR, 32'h1);
    axil_write(ADDR_ERROR, 32'h1);
    axil_expect(ADDR_ERROR, 32'h0);

    // full reorder window: one descriptor waits in the port register
    vid_hold = 1'b1;
    accepted_before = accepted_count;
    for (int i = 0; i < WINDOW + 40; i++) send(make_desc(16 * 10 + (i % 7), 16 * 10 + (i % 5), 256, 0, 0, 256));
    core_cycles(3000);
    check(accepted_count - accepted_before == WINDOW + 1,
          $sformatf("%0d descriptors accepted with the video port stalled, want %0d", accepted_count - accepted_before, WINDOW + 1));
    vid_hold = 1'b0;
    wait_idle();

    // back-pressure on both the frame store and the video port
    fs_ready_percent = 30;
    fs_response_percent = 40;
    fs_latency_max = 40;
    vid_ready_percent = 40;
    new_frame(32'h0700_0000, 12, 7);
    send_traffic(400, 0, 96, 0, 1800, 10, 1'b1);
    wait_idle();
    fs_ready_percent = 100;
    fs_response_percent = 100;
    fs_latency_max = 12;
    vid_ready_percent = 100;

    // frame edges and extreme Jacobians on a 3x2-tile frame
    new_frame(32'h0FFF_F000, 3, 2);
    send(make_desc(16 * 23 + 8, 16 * 8, 256, 0, 0, 256, 1'b1));
    send(make_desc(16 * 8, 16 * 15 + 8, 256, 0, 0, 256));
    send(make_desc(16 * 23 + 15, 16 * 15 + 15, 256, 0, 0, 256));
    send(make_desc(16'hFFFF, 16'hFFFF, 2047, 2047, 2047, 2047));
    send(make_desc(0, 0, -2048, -2048, -2048, -2048));
    send(make_desc(0, 16'hFFFF, 2047, -2048, -2048, 2047));
    send(make_desc(16 * 12, 16 * 8, 0, 0, 0, 0));
    for (int i = 0; i < 200; i++) send(random_desc(30, 20, 2048));
    wait_idle();

    // 2x1 grids at runs of one and two pixels
    new_frame(32'h0700_0000, 6, 4);
    for (int run = 1; run <= 2; run++) begin
      axil_write(ADDR_RUN, 32'(run));
      for (int i = 0; i < 300; i++) send(make_desc(16 * (8 + i % 32) + 5, 16 * (8 + (i / 32) % 16) + 3, 384, 0, 0, 200, i == 0));
      wait_idle();
    end
    axil_write(ADDR_RUN, 32'd8);

    // more than one index period on one tile, then new tiles
    for (int i = 0; i < 1100; i++) send(make_desc(16 * 9 + i % 90, 16 * 9 + (i / 90) % 90, 256, 0, 0, 256));
    for (int i = 0; i < 300; i++) send(local_desc(0, 48, 200, 1200));
    wait_idle();

    // runs longer than the descriptor queue must not starve the other lanes
    axil_write(ADDR_RUN, 32'd31);
    send_traffic(400, 4, 12, 800, 1000, 0, 1'b1);
    wait_idle();
    record_times = 1'b1;
    output_times.delete();
    send_traffic(2000, 4, 12, 800, 1000);
    wait_idle();
    record_times = 1'b0;
    if (output_times.size() == 2000) begin
      real rate;
      rate = 1599.0 * 1000.0 / (output_times[1999] - output_times[400]);
      $display("RUN 31: %0.1f Mpixel/s at the video port", rate);
      check(rate > 66.0, "RUN above the queue depth starves the lanes");
    end else begin
      fail($sformatf("%0d of 2000 pixels left the video port at RUN 31", output_times.size()));
    end

    // Steps over three subsamples are the only rounded ones. Each pixel here
    // has a term whose rounding remainder lies near a boundary and a result
    // that moves when that step is one unit off, and goes once to every lane.
    new_frame(32'h0700_0000, 12, 8);
    axil_write(ADDR_BUDGET, 32'd128);
    axil_write(ADDR_RUN, 32'd1);
    begin
      int found;
      found = 0;
      for (int attempt = 0; attempt < 80000 && found < 128; attempt++) begin
        descriptor_t desc;
        int slot;
        int remainder;
        int term;
        int companion;
        int limit;
        int steps[4];
        int nx;
        int ny;
        pixel_t exact;
        pixel_t shifted;
        slot = attempt % 4;
        limit = chance(STREAM_STIMULUS, 50) ? 3 : 63;
        remainder = chance(STREAM_STIMULUS, 50) ? random_range(STREAM_STIMULUS, 511 - limit, 511) : random_range(STREAM_STIMULUS, 0, limit);
        term = ((-3 * (remainder - 256)) % 512 + 512) % 512 - 512 * random_range(STREAM_STIMULUS, 0, 2);
        if (term < -768) term += 512;
        if (term >= 513 || term <= -513) begin
          limit = 2 * (768 - (term < 0 ? -term : term));
          companion = random_range(STREAM_STIMULUS, -limit, limit);
        end else begin
          limit = (term < 0 ? -term : term) / 2;
          companion = random_range(STREAM_STIMULUS, 513 - limit > limit * 2 ? 513 - limit : limit * 2, 768 - limit);
          if (chance(STREAM_STIMULUS, 50)) companion = -companion;
        end
        desc = local_desc(10, 50, -700, 700, 700);
        case (slot)
          0: begin desc.dudx = 12'(term); desc.dvdx = 12'(companion); end
          1: begin desc.dvdx = 12'(term); desc.dudx = 12'(companion); end
          2: begin desc.dudy = 12'(term); desc.dvdy = 12'(companion); end
          default: begin desc.dvdy = 12'(term); desc.dudy = 12'(companion); end
        endcase
        nx = grid_size(desc.dudx, desc.dvdx);
        ny = grid_size(desc.dudy, desc.dvdy);
        if ((slot < 2 ? nx : ny) != 3) continue;
        steps = '{step(desc.dudx, nx), step(desc.dvdx, nx), step(desc.dudy, ny), step(desc.dvdy, ny)};
        exact = filter_pixel_steps(desc, nx, ny, register_frame(), steps[0], steps[1], steps[2], steps[3]);
        steps[slot] += (remainder >= 256) ? 1 : -1;
        shifted = filter_pixel_steps(desc, nx, ny, register_frame(), steps[0], steps[1], steps[2], steps[3]);
        if ({exact.y, exact.cb, exact.cr} == {shifted.y, shifted.cb, shifted.cr}) continue;
        for (int lane = 0; lane < 4; lane++) begin
          desc.sof = (found == 0 && lane == 0);
          send(desc);
        end
        found++;
      end
      check(found == 128, $sformatf("only %0d pixels found that show a step's last bit", found));
      wait_idle();
    end

    // acts-as rules of BUDGET and RUN
    axil_write(ADDR_BUDGET, 32'd3);
    axil_write(ADDR_RUN, 32'd0);
    send_traffic(200, 4, 40, 300, 1000);
    wait_idle();
    axil_write(ADDR_BUDGET, 32'd200);
    send_traffic(200, 4, 40, 300, 1100);
    wait_idle();
    check_underrun();
  endtask

  // March C- takes ten operations a word on each port in turn, one a clk_core cycle, so a run
  // lasts 2 * 10 * 256 cycles plus the start synchronizer, the BIST_EN cycles and the flag registers
  localparam int MARCH_CYCLES = 2 * 10 * 256;
  localparam int MARCH_OVERHEAD = 32;

  task automatic run_march(output int cycles);
    @(negedge clk_core);
    mbist_start = 1'b1;
    core_cycles(3);
    mbist_start = 1'b0;
    cycles = 3;
    while (mbist_done !== 1'b0 && cycles < 40) begin
      @(posedge clk_core);
      cycles++;
    end
    check(mbist_done === 1'b0, "mbist_done still high after the start");
    while (mbist_done !== 1'b1 && cycles < 40000) begin
      @(posedge clk_core);
      cycles++;
    end
    check(mbist_done === 1'b1, "mbist_done did not rise");
    if (cycles < MARCH_CYCLES || cycles > MARCH_CYCLES + MARCH_OVERHEAD) begin
      fail($sformatf("MBIST run took %0d clk_core cycles, want %0d to %0d", cycles, MARCH_CYCLES,
                     MARCH_CYCLES + MARCH_OVERHEAD));
    end
  endtask

  task automatic run_mbist();
    descriptor_t warm[$];
    int waited;
    new_frame(32'h0800_0000, 4, 4);
    for (int i = 0; i < 100; i++) begin
      warm.push_back(local_desc(2, 30, 200, 1000));
      if (i == 0) warm[0].sof = 1'b1;
      send(warm[i]);
    end
    wait_idle();

    for (int pass = 0; pass < 2; pass++) begin
      mbist_en = 1'b1;
      core_cycles(20);
      axil_expect(ADDR_STATUS, 32'h2);
      run_march(waited);
      check(mbist_fail === 1'b0, "mbist_fail with fault-free memories");
      axil_expect(ADDR_MBIST, 32'h1);
      $display("MBIST pass %0d took %0d clk_core cycles", pass, waited);
      mbist_en = 1'b0;
      core_cycles(20);
      axil_expect(ADDR_STATUS, 32'h0, 32'h2);

      // the same footprints again: the tags must have been cleared after the test
      foreach (warm[i]) send(warm[i]);
      wait_idle();
    end
  endtask

  // MBIST register bits that a stuck bit in the memories named by a fault plusarg sets;
  // g_bank[1] names a bank in every lane and in the reorder buffer
  function automatic logic [31:0] fault_flags(string pattern);
    if (pattern.len() >= 9 && pattern.substr(0, 8) == "u_reorder") return 32'h7;
    if (pattern.len() >= 7 && pattern.substr(0, 6) == "g_bank[") return 32'h7F;
    if (pattern.len() >= 8 && pattern.substr(0, 6) == "g_lane[" && pattern[7] inside {"0", "1", "2", "3"}) begin
      return 32'h3 | (32'h8 << pattern.substr(7, 7).atoi());
    end
    fail($sformatf("fault plusarg %s names neither u_reorder nor g_lane[0] to g_lane[3]", pattern));
    return 32'h3;
  endfunction

  // needs the stuck-at SRAM model (tb/ornel_sram_fault_model.sv) in place of the kit's wrapper.
  // A fault on one port's read path is found only by the March elements on that port, so a lane
  // with an A fault and another with a B fault show that each engine tests both ports.
  task automatic run_mbist_fault();
    string names[3] = '{"sram_fault", "sram_fault_a", "sram_fault_b"};
    string pattern;
    string faults;
    logic [31:0] want;
    int waited;
    want = '0;
    faults = "";
    foreach (names[i]) begin
      if ($value$plusargs({names[i], "=%s"}, pattern)) begin
        want |= fault_flags(pattern);
        faults = {faults, " ", names[i], "=", pattern};
      end
    end
    if (want == '0) fail("no fault plusarg for the mbist_fault run");

    mbist_en = 1'b1;
    core_cycles(20);
    run_march(waited);
    check(mbist_fail === 1'b1, $sformatf("mbist_fail low with%s", faults));
    axil_expect(ADDR_MBIST, want);
    $display("MBIST with%s took %0d clk_core cycles", faults, waited);
    mbist_en = 1'b0;
  endtask

  task automatic run_frames();
    descriptor_t frame_pixels[$];
    real run_vid_period;
    new_frame(32'h0900_0000, 6, 4);
    for (int y = 0; y < 16; y++) begin
      for (int x = 0; x < 24; x++) begin
        frame_pixels.push_back(make_desc(32 * x + 8, 32 * y + 8, 512, 0, 0, 512, x == 0 && y == 0, x == 23));
      end
    end

    // new picture at the same base: the tags must not survive the frame start
    foreach (frame_pixels[i]) send(frame_pixels[i]);
    wait_idle();
    picture_seed = picture_seed + 32'h1111;
    foreach (frame_pixels[i]) send(frame_pixels[i]);
    wait_idle();

    // size and base written in mid-frame take effect at the next frame start
    foreach (frame_pixels[i]) send(frame_pixels[i], 2);
    wait_accepted(accepted_count + 2);
    new_frame(32'h0A00_0000, 3, 2);
    check(current_frame.width_tiles == 6, "frame size taken before the frame start");
    foreach (frame_pixels[i]) send(frame_pixels[i]);
    wait_idle();

    // back-to-back frames: each start waits for the lanes to drain
    for (int f = 0; f < 3; f++) begin
      for (int i = 0; i < 150; i++) begin
        descriptor_t desc;
        desc = local_desc(0, 28, 100, 1500);
        desc.sof = (i == 0);
        send(desc);
      end
    end
    wait_idle();
    new_frame(32'h0B00_0000, 5, 3);
    for (int f = 0; f < 2; f++) begin
      send_traffic(200, 0, 40, 100, 1500, 5, 1'b1);
    end
    wait_idle();
    check_underrun();

    // the underrun count saturates at 0xFFFF: a fast video clock reaches it quickly
    run_vid_period = vid_period;
    vid_period = 2.0;
    repeat (12000) @(posedge clk_vid);
    check_underrun();
    repeat (54000) @(posedge clk_vid);
    vid_period = run_vid_period;
    check(underrun_cycles > 65536, $sformatf("only %0d underrun cycles before the saturation check", underrun_cycles));
    check_underrun();

    // a clear from saturation loads every bit of the count
    vid_hold = 1'b1;
    predict_clear = 1'b1;
    axil_write(ADDR_UNDERRUN, 32'h1, 4'h1);
    predict_clear = 1'b0;
    repeat (4) @(posedge clk_vid);
    check(underrun_cycles == 0, $sformatf("%0d underrun cycles after a clear with vid_ready low", underrun_cycles));
    check_underrun();
  endtask

  // fill requests of one lane against its pixels' footprints
  function automatic void start_fill_count();
    requested_pairs.delete();
    footprint_union.delete();
    repeated_requests = 0;
    count_pairs = 1'b1;
  endfunction

  task automatic send_to_one_lane(descriptor_t pixels[$]);
    foreach (pixels[i]) begin
      send(pixels[i]);
      if (i % ornel_pkg::DESC_DEPTH == ornel_pkg::DESC_DEPTH - 1 || i == pixels.size() - 1) wait_idle();
    end
  endtask

  function automatic void check_fill_count(string stage);
    int extra;
    int absent;
    extra = 0;
    absent = 0;
    foreach (requested_pairs[address]) if (!footprint_union.exists(address)) extra++;
    foreach (footprint_union[address]) if (!requested_pairs.exists(address)) absent++;
    $display("%s: %0d row pairs requested, %0d in the footprints, %0d repeated", stage, requested_pairs.num(),
             footprint_union.num(), repeated_requests);
    check(extra == 0, $sformatf("%s: %0d requests for row pairs outside every footprint", stage, extra));
    check(absent == 0, $sformatf("%s: %0d row pairs of the footprints never requested", stage, absent));
    check(repeated_requests == 0, $sformatf("%s: %0d requests for a resident or pending row pair", stage, repeated_requests));
  endfunction

  // A core reset clears the tags and the dealer's run. With RUN at 31 and at most DESC_DEPTH pixels
  // queued at a time, the dealer keeps every pixel on one lane. Between frame starts each part
  // touches no more than 16 tiles, so no slot is replaced and no row pair is requested twice.
  task automatic run_one_lane_fills();
    descriptor_t pixels[$];
    int held_requests;
    axil_write(ADDR_RUN, 32'd31);
    axil_write(ADDR_BUDGET, 32'd128);
    new_frame(32'h0E00_0000, 12, 8);
    wait_idle();
    core_reset();
    core_cycles(8);
    start_fill_count();

    // a 4x4 grid over the corner of four tiles, whose whole footprint must be requested while
    // every response is held
    fs_response_percent = 0;
    send(make_desc(16 * 40, 16 * 40, 1400, 0, 0, 1400, 1'b1));
    core_cycles(150);
    held_requests = requested_pairs.num();
    check(held_requests == footprint_union.num(),
          $sformatf("%0d of %0d row pairs of one pixel requested while the responses were held", held_requests,
                    footprint_union.num()));
    fs_response_percent = 100;
    wait_idle();

    // one pixel on each of 12 more tiles, at the first column of its tile and on a row pair of
    // its own, so that every slot holds a tile
    for (int tile = 0; tile < 12; tile++) begin
      int tile_x;
      int tile_y;
      tile_x = 1 + tile % 6;
      tile_y = tile / 6;
      pixels.push_back(make_desc(16 * 8 * tile_x, 16 * (8 * tile_y + 2 + 2 * (tile_x % 2)) + 8, 256, 0, 0, 256));
    end
    send_to_one_lane(pixels);

    // then a 4x4 grid in the middle of every tile, which keeps the stepper busy long enough for
    // the prefetcher to probe the queued pixels' resident row pairs
    pixels.delete();
    for (int tile = 0; tile < 16; tile++) begin
      int tile_x;
      int tile_y;
      tile_x = tile < 12 ? 1 + tile % 6 : 4 + tile % 2;
      tile_y = tile < 12 ? tile / 6 : 4 + (tile - 12) / 2;
      pixels.push_back(make_desc(16 * (8 * tile_x + 4), 16 * (8 * tile_y + 4), 778, 0, 0, 778));
    end
    send_to_one_lane(pixels);
    check_fill_count("one lane");

    // Four pixels on tile corners claim all 16 slots, and four more after a frame start claim 16
    // new tiles. Every slot must have been released by its last pixel, so the second four find
    // 16 replaceable slots and their tiles are all resident when they are read again.
    core_reset();
    core_cycles(8);
    start_fill_count();
    for (int round = 0; round < 3; round++) begin
      pixels.delete();
      for (int corner = 0; corner < 4; corner++) begin
        int corner_x;
        int corner_y;
        corner_x = 8 * (2 + 2 * (corner % 2) + (round > 0 ? 6 : 0));
        corner_y = 8 * (2 + 2 * (corner / 2));
        pixels.push_back(make_desc(16 * corner_x - 8, 16 * corner_y - 8, 256, 0, 0, 256, round == 1 && corner == 0));
      end
      send_to_one_lane(pixels);
    end
    check_fill_count("slot release");

    // The stepper's first quad lies in the tile that the prefetcher walks last, behind 15 or
    // more missing row pairs of the footprint, and the port takes eight requests while the
    // responses are held. Demand misses go ahead of the prefetcher, so both row pairs of the
    // quad must be among them, once on an absent tile and once on a resident tile that holds
    // neither of them.
    for (int resident = 0; resident < 2; resident++) begin
      descriptor_t wide;
      logic [31:0] quad_pairs[$];
      core_reset();
      core_cycles(8);
      start_fill_count();
      pixels.delete();
      for (int tile = 0; tile < 12; tile++) begin
        pixels.push_back(make_desc(16 * (8 * (tile % 4) + 2) + 8, 16 * (8 * (tile / 4) + 2) + 8, 256, 0, 0, 256));
      end
      if (resident) pixels.push_back(make_desc(16 * 50 + 8, 16 * 32 + 8, 256, 0, 0, 256));
      send_to_one_lane(pixels);
      wide = make_desc(16 * 44, 16 * (resident ? 31 : 29), -1400, -1400, -1400, -1400);
      first_quad_pairs(wide, 4, 4, current_frame, quad_pairs);
      held_requests = requested_pairs.num();
      fs_response_percent = 0;
      send(wide);
      core_cycles(150);
      held_requests = requested_pairs.num() - held_requests;
      check(held_requests == MAX_FILLS,
            $sformatf("%0d row pairs requested while the responses were held, want %0d", held_requests, MAX_FILLS));
      check(quad_pairs.size() == 2, $sformatf("the first quad spans %0d row pairs, want 2", quad_pairs.size()));
      foreach (quad_pairs[i]) begin
        check(requested_pairs.exists(quad_pairs[i]),
              $sformatf("row pair %h of the first quad not requested while the responses were held", quad_pairs[i]));
      end
      fs_response_percent = 100;
      wait_idle();
      check_fill_count(resident ? "demand miss on a resident tile" : "demand miss");
    end
    count_pairs = 1'b0;
    axil_write(ADDR_RUN, 32'd8);
    axil_write(ADDR_BUDGET, 32'd56);
  endtask

  task automatic run_hazards();
    run_one_lane_fills();
    run_shared_tiles();
    new_frame(32'h0C00_0000, 16, 8);

    // one-subsample pixels on tile corners, each quad on four tiles
    for (int i = 0; i < 400; i++) begin
      send(make_desc(16 * (8 * (1 + i % 14)) - 8, 16 * (8 * (1 + (i / 14) % 6)) - 8, 200, 0, 0, 200, i == 0));
    end
    for (int i = 0; i < 300; i++) send(local_desc(0, 128, 100, 300));
    wait_idle();
    for (int i = 0; i < 400; i++) begin
      send(make_desc(16 * (8 * (1 + (i * 5) % 14)) - 8, 16 * (8 * (1 + (i * 3) % 6)) - 8, 200, 0, 0, 200));
    end
    for (int i = 0; i < 300; i++) send(local_desc(40, 120, 100, 1000));
    wait_idle();

    // bursts of one-subsample results: the lanes wait on held fills and then
    // return their queued pixels close together
    axil_write(ADDR_RUN, 32'd4);
    new_frame(32'h0D00_0000, 16, 8);
    for (int round = 0; round < 12; round++) begin
      int tile_x;
      int tile_y;
      int accepted_before;
      tile_x = 2 + round % 12;
      tile_y = 6 + round / 12;
      fs_response_percent = 0;
      for (int i = 0; i < 48; i++) begin
        send(make_desc(16 * (8 * tile_x + i % 6) + 4, 16 * (8 * tile_y + 2) + 6, 200, 0, 0, 200, round == 0 && i == 0));
      end
      do begin
        accepted_before = accepted_count;
        core_cycles(30);
      end while (accepted_count != accepted_before);
      fs_response_percent = 100;
      wait_idle();
    end
    axil_write(ADDR_RUN, 32'd8);
    check_underrun();
  endtask

  // Shared tiles. Each of four regions goes to its own lane, with RUN at 1 and every stage sent once
  // for each region in turn. Pixel a reads the region's tiles (0..1, 0..1) and pixel b, stepped
  // backwards, the tiles (1..2, 0..1), so both need tiles (1, 0) and (1, 1), and b reads (1, 0) only
  // in its last subsamples. Three more pixels hold the other ten tiles of the region, and a last one
  // needs a new tile. Tile (1, 0) is the first that b's warm-up copy allocates, so after 16
  // allocations it sits at the replacement pointer. The new tile must take a slot that no queued
  // pixel needs, so no row pair may be requested twice. One-subsample pixels on tiles of their own
  // first move the pointer, so that each round puts tile (1, 0) into another of the 16 slots.
  localparam int SHARED_REGIONS = 4;
  localparam int SHARED_REGION_WIDTH = 48;

  // stages: b forwards, a, b, the three holders, the new tile
  function automatic descriptor_t shared_desc(int stage, int region);
    int u;
    u = 16 * SHARED_REGION_WIDTH * region;
    case (stage)
      0: return make_desc(u + 16 * 16, 16 * 8, 1920, 0, 0, 1920);
      1: return make_desc(u + 16 * 8, 16 * 8, 1920, 0, 0, 1920);
      2: return make_desc(u + 16 * 16, 16 * 8, -1920, 0, 0, -1920);
      3: return make_desc(u + 16 * 32, 16 * 8, 1920, 0, 0, 1920);
      4: return make_desc(u + 16 * 32, 16 * 24, 1920, 0, 0, 1920);
      5: return make_desc(u + 16 * 20, 16 * 24, 1920, 0, 0, 1920);
      default: return make_desc(u + 16 * 4, 16 * 28, 256, 0, 0, 256);
    endcase
  endfunction

  function automatic descriptor_t pointer_desc(int tile, int region);
    return make_desc(16 * SHARED_REGION_WIDTH * region + 16 * (8 * (tile % 5) + 4), 16 * (8 * (4 + tile / 5) + 4),
                     256, 0, 0, 256);
  endfunction

  function automatic void add_tiles(descriptor_t desc, ref logic tiles[int]);
    logic [31:0] pairs[$];
    footprint_pairs(desc, grid_size(desc.dudx, desc.dvdx), grid_size(desc.dudy, desc.dvdy), current_frame, pairs);
    foreach (pairs[i]) tiles[int'((pairs[i] - current_frame.base) >> 8)] = 1'b1;
  endfunction

  task automatic send_shared_stage(int stage);
    for (int region = 0; region < SHARED_REGIONS; region++) send(shared_desc(stage, region));
  endtask

  task automatic run_shared_tiles();
    axil_write(ADDR_RUN, 32'd1);
    axil_write(ADDR_BUDGET, 32'd128);
    new_frame(32'h0F00_0000, 24, 8);
    wait_idle();
    current_frame = register_frame();

    // the scenario's tiles in the reference model
    for (int region = 0; region < SHARED_REGIONS; region++) begin
      logic held[int];
      logic forwards[int];
      logic backwards[int];
      for (int stage = 1; stage <= 5; stage++) add_tiles(shared_desc(stage, region), held);
      check(held.num() == 16, $sformatf("shared tiles: region %0d holds %0d tiles, want 16", region, held.num()));
      add_tiles(shared_desc(0, region), forwards);
      add_tiles(shared_desc(2, region), backwards);
      check(forwards.num() == 4 && backwards.num() == 4, "shared tiles: pixel b does not span 2x2 tiles");
      foreach (forwards[tile]) check(backwards.exists(tile), "shared tiles: pixel b and its warm-up copy differ");
    end

    for (int slot = 0; slot < ornel_pkg::SLOTS; slot++) begin
      core_reset();
      core_cycles(8);
      start_fill_count();
      for (int tile = 0; tile < slot; tile++) begin
        for (int region = 0; region < SHARED_REGIONS; region++) send(pointer_desc(tile, region));
      end
      wait_idle();
      send_shared_stage(0);
      wait_idle();
      send_shared_stage(1);
      for (int stage = 3; stage <= 5; stage++) send_shared_stage(stage);
      wait_idle();

      // a, b, the three holders and the new tile, back to back
      for (int stage = 1; stage <= 6; stage++) send_shared_stage(stage);
      wait_idle();
      check_fill_count($sformatf("shared tile in slot %0d", slot));
    end
    count_pairs = 1'b0;
    axil_write(ADDR_RUN, 32'd8);
    axil_write(ADDR_BUDGET, 32'd56);
  endtask

  // back to the functional mode through every reset, then traffic that is checked again
  task automatic back_to_functional();
    @(negedge clk_test);
    rst_core_n = 1'b0;
    rst_vid_n = 1'b0;
    rst_axil_n = 1'b0;
    core_reset_time = $realtime;
    discard_expected();
    mirror_axil_reset();
    repeat (2) @(negedge clk_test);
    test_mode = 1'b0;
    follow_test_clock = 1'b0;
    check_values = 1'b1;
    release_resets();
    current_frame = register_frame();
    send_traffic(100, 4, 60, 200, 1000);
    wait_idle();
  endtask

  // Core reset pulses in capture mode. Every reset synchronizer passes rst_core_n in test mode, so a
  // pulse that falls and rises between two clk_test edges clears the core with no clock edge. The
  // pulses come zero to three cycles after a frame-store request, while the fill arbiter issues reads,
  // and after each one fs_req_valid must stay low while no descriptor is sent. The port monitors are
  // paused for the edge after each pulse, because they see the reset only at clock edges.
  task automatic run_capture_reset_pulses();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_reset_time = $realtime;
    discard_expected();
    @(negedge clk_test);
    test_mode = 1'b1;
    follow_test_clock = 1'b1;
    check_values = 1'b0;
    mirror_axil_reset();
    repeat (4) @(negedge clk_test);
    current_frame = register_frame();
    rst_core_n = 1'b1;
    core_cycles(4);

    for (int pulse = 0; pulse < 8; pulse++) begin
      int waited;
      int requests;
      send_traffic(80, 4, 120, 200, 1000, 0, 1'b1);
      waited = 0;
      do begin
        @(posedge clk_test);
        waited++;
      end while (!(fs_req_valid === 1'b1 && fs_req_ready === 1'b1) && waited < 2000);
      check(waited < 2000, $sformatf("capture reset pulse %0d: no frame-store request", pulse));
      repeat (pulse % 4) @(posedge clk_test);
      #2.0;
      checks_on = 1'b0;
      rst_core_n = 1'b0;
      core_reset_time = $realtime;
      discard_expected();
      mirror_axil_reset();
      #1.0;
      current_frame = register_frame();
      rst_core_n = 1'b1;
      @(posedge clk_core);
      @(negedge clk_core);
      checks_on = 1'b1;
      requests = 0;
      repeat (40) begin
        @(posedge clk_test);
        if (fs_req_valid !== 1'b0) requests++;
      end
      check(requests == 0, $sformatf("capture reset pulse %0d: fs_req_valid high in %0d cycles with no descriptor sent",
                                     pulse, requests));
    end
    send_traffic(100, 4, 120, 200, 1000, 0, 1'b1);
    wait_idle();

    back_to_functional();
  endtask

  // Underrun clear and ID of release 1.4. The port is held with vid_ready low while no pixel is in
  // flight, so that each underrun is one that the bench makes, except in the traffic stretch. A stretch
  // that repeats a clear stops at its first failure, so that each stretch's messages stay within the
  // bench's first 25.
  localparam int CLEAR_IDLE_CYCLES = 40;
  localparam int CLEAR_READ_CYCLES = 8;
  localparam real SLOW_VID_PERIOD = 100.0;
  // clk_axil cycles that a reset moves through a slow clk_vid period (7 x 15 ns > 100 ns)
  localparam int SLOW_RESET_STEPS = 7;

  function automatic realtime axil_period();
    return 2.0 * core_period;
  endfunction

  function automatic int axil_cycles(realtime from, realtime to);
    return $rtoi((to - from) / axil_period() + 0.5);
  endfunction

  task automatic clear_write(input logic predict, input logic align = 1'b1, input logic [31:0] data = 32'h1,
                             input logic [3:0] strobe = 4'h1, input logic [11:0] address = ADDR_UNDERRUN);
    predict_clear = predict;
    axil_write(address, data, strobe, align);
    predict_clear = 1'b0;
  endtask

  // underrun cycles at the port, which holds no pixel
  task automatic underruns(int count);
    vid_burst = count;
    repeat (count + 2) @(posedge clk_vid);
  endtask

  task automatic settle_count();
    repeat (4) @(posedge clk_vid);
    repeat (6) @(posedge clk_axil);
  endtask

  task automatic clear_idle();
    repeat (CLEAR_IDLE_CYCLES) @(posedge clk_axil);
    clear_counting = 1'b0;
  endtask

  task automatic until_axil_negedge(realtime at);
    while ($realtime < at - 0.01) @(negedge clk_axil);
  endtask

  // vid_ready held low until the count has crossed, then the count against the port's underruns since
  // the last predicted clear, and against want where it is given
  task automatic expect_count(input string what, input int want, output int count, input logic modelled = 1'b1);
    logic [31:0] data;
    logic held;
    held = vid_hold;
    vid_hold = 1'b1;
    settle_count();
    axil_read(ADDR_UNDERRUN, data);
    count = int'(data);
    if (want >= 0 && data !== 32'(want)) fail($sformatf("%s: UNDERRUN reads %0d, want %0d", what, data, want));
    if (modelled && data !== 32'(underrun_cycles)) begin
      fail($sformatf("%s: UNDERRUN reads %0d, the port showed %0d underruns since the clear", what, data, underrun_cycles));
    end
    vid_hold = held;
  endtask

  // a short frame, after which the port counts underruns
  task automatic clear_frame();
    logic plan;
    plan = vid_plan_on;
    vid_plan_on = 1'b0;
    for (int i = 0; i < 6; i++) send(make_desc(16 * (12 + 2 * i), 16 * 9 + 8, 256, 0, 0, 256, i == 0, i == 5));
    wait_idle();
    vid_plan_on = plan;
  endtask

  // After a reset of the video side the count is 0 and counts nothing before a pixel with sof. The
  // handshake must have completed, so that a later clear acts as predicted.
  task automatic after_video_reset(string what);
    int count;
    clear_idle();
    expect_count(what, 0, count);
    underruns(3);
    expect_count({what, ", before the first pixel with sof"}, 0, count);
    clear_frame();
    underruns(5);
    expect_count({what, ", after a frame"}, -1, count);
    check(count >= 5, $sformatf("%s: %0d underruns after a frame, want at least 5", what, count));
    clear_write(1'b1);
    clear_idle();
    expect_count({what, ", a clear after it"}, 0, count);
  endtask

  task automatic clear_id();
    logic [31:0] data;
    axil_read(ADDR_ID, data);
    check(data === 32'h4F50_0101, $sformatf("ID reads %h, want 4f500101 (block 4F50, version 01, revision 01)", data));
    axil_write(ADDR_ID, 32'h0000_0000);
    axil_read(ADDR_ID, data);
    check(data === 32'h4F50_0101, $sformatf("ID reads %h after a write, want 4f500101", data));
  endtask

  // only a write of 1 with wstrb[0] to UNDERRUN clears it
  task automatic clear_decode();
    int count_before;
    int count;
    underruns(5);
    expect_count("clear decode, before the writes", 5, count_before);
    axil_write(ADDR_UNDERRUN, 32'hFFFF_FFFE);
    axil_write(ADDR_UNDERRUN, 32'hFFFF_FFFF, 4'b1110);
    axil_write(ADDR_UNDERRUN, 32'h0000_0000, 4'h0);
    axil_write(ADDR_ERROR, 32'h0000_0001);
    axil_write(ADDR_MBIST, 32'h0000_0001);
    axil_write(ADDR_UNDERRUN + 12'h800, 32'h0000_0001, 4'h1);
    clear_idle();
    expect_count("clear decode: writes without wdata[0] and wstrb[0], or to other offsets", count_before, count);

    clear_write(1'b1);
    clear_idle();
    expect_count("clear decode: wdata[0] with wstrb[0] alone", 0, count);
    underruns(3);
    settle_count();
    clear_write(1'b1, 1'b1, 32'hFFFF_FFFF, 4'hF);
    clear_idle();
    expect_count("clear decode: all ones", 0, count);
    underruns(2);
    settle_count();
    clear_write(1'b1, 1'b1, 32'h0000_0001, 4'h1, ADDR_UNDERRUN + 12'd3);
    clear_idle();
    expect_count("clear decode: byte address 0x023", 0, count);
  endtask

  // Underruns at chosen clk_vid edges after the write response (bit n for the nth edge; the first
  // edge's cycle begins before the response, so it is left out). The bench relies on the act at the
  // third edge: one at the second edge is cleared, one at the third is lost to the clear, which wins,
  // and one at the fourth is the first counted after it.
  task automatic clear_meets_underrun();
    logic [15:0] plans[5] = '{16'h0008, 16'h0004, 16'h0010, 16'h0018, 16'h000C};
    int wants[5] = '{0, 0, 1, 1, 0};
    realtime phase_low;
    realtime phase_high;
    int clears;
    int count;
    int first_error;
    phase_low = 1000.0;
    phase_high = 0.0;
    clears = 0;
    first_error = errors;
    for (int round = 0; round < 4 && errors == first_error; round++) begin
      for (int p = 0; p < 5 && errors == first_error; p++) begin
        underruns(3 + p);
        settle_count();
        repeat (round + p) @(posedge clk_axil);
        vid_plan = plans[p];
        clear_write(1'b1);
        repeat (6) @(posedge clk_vid);
        vid_plan = '0;
        if (clear_ambiguous) fail("clear meeting an underrun: a clk_vid edge at the write response");
        if (clear_phase < phase_low) phase_low = clear_phase;
        if (clear_phase > phase_high) phase_high = clear_phase;
        expect_count($sformatf("clear meeting an underrun, underruns at edges %b after the response", plans[p][7:0]),
                     wants[p], count);
        clears++;
        clear_idle();
      end
    end
    $display("clear meeting an underrun: %0d clears, first clk_vid edge %0.3f to %0.3f ns after the write response",
             clears, phase_low, phase_high);
  endtask

  // Pairs of clears 44 clk_axil cycles apart, which is within 0.07 ns of a whole number of clk_vid
  // periods at 15 and 13.468 ns, so both see the same phase. The first reads at odd and the second at
  // even cycles after the write response. Each new pair moves the phase on by 0.46 ns.
  task automatic clear_latency();
    localparam int PAIRS = 30;
    localparam int LAST_READ = 13;
    realtime next_response;
    realtime phase_low;
    realtime phase_high;
    int worst;
    int exact;
    int first_error;
    first_error = errors;
    next_response = 0.0;
    phase_low = 1000.0;
    phase_high = 0.0;
    worst = 0;
    exact = 0;
    for (int pair = 0; pair < PAIRS && errors == first_error; pair++) begin
      int stale_last;
      int cleared_first;
      stale_last = 0;
      cleared_first = 1000;
      for (int half = 0; half < 2; half++) begin
        int old_count;
        realtime response;
        underruns(3 + pair % 4);
        settle_count();
        old_count = underrun_cycles;
        check(old_count > 0, "clear latency: no underrun before the clear");
        if (next_response > 0.0) begin
          if ($realtime > next_response - 1.5 * axil_period()) fail("clear latency: the bench is behind its schedule");
          until_axil_negedge(next_response - 1.5 * axil_period());
        end else begin
          @(negedge clk_axil);
        end
        clear_write(1'b1, 1'b0);
        response = write_response_time;
        for (int offset = 1 + half; offset <= LAST_READ; offset += 2) begin
          logic [31:0] data;
          int at;
          until_axil_negedge(response + (real'(offset) - 0.5) * axil_period());
          axil_read(ADDR_UNDERRUN, data, 1'b0);
          at = axil_cycles(response, read_address_time);
          check(at == offset, $sformatf("clear latency: read address taken %0d cycles after the response, want %0d", at, offset));
          if (data == 32'd0) begin
            if (at < cleared_first) cleared_first = at;
          end else if (data == 32'(old_count)) begin
            if (at > stale_last) stale_last = at;
          end else begin
            fail($sformatf("clear latency: read %0d cycles after the response returned %0d, neither %0d nor 0", at, data, old_count));
          end
          if (at >= CLEAR_READ_CYCLES && data != 32'd0) begin
            fail($sformatf("clear latency: read %0d clk_axil cycles after the write response returned %0d, not the cleared count",
                           at, data));
          end
        end
        if (clear_ambiguous) fail("clear latency: a clk_vid edge at the write response");
        if (clear_phase < phase_low) phase_low = clear_phase;
        if (clear_phase > phase_high) phase_high = clear_phase;
        next_response = response + real'(half == 0 ? 44 : 53) * axil_period();
      end
      if (cleared_first == stale_last + 1) exact++;
      if (stale_last + 1 > worst) worst = stale_last + 1;
    end
    clear_counting = 1'b0;
    $display("clear latency: %0d pairs, first clk_vid edge %0.3f to %0.3f ns after the write response, %0d pairs exact to a cycle",
             PAIRS, phase_low, phase_high, exact);
    $display("clear latency: the first read of the cleared count comes at most %0d clk_axil cycles after the write response (bound %0d)",
             worst, CLEAR_READ_CYCLES);
    $display("FIGURE underrun_clear_read_cycles %0d", worst);
  endtask

  // Three clears 3 clk_axil cycles apart while the port counts an underrun in every cycle. The second
  // waits for the first handshake and the third joins it, so the count falls twice. By the
  // specification's handshake the second cannot act within 6.5 clk_axil cycles of the first
  // response: two clk_vid edges to the acknowledge, two clk_axil edges to see it, two clk_vid edges to
  // see the request fall, two clk_axil edges to see the acknowledge fall and two clk_vid edges to
  // pass the new request.
  task automatic clear_back_to_back();
    int values[$];
    realtime times[$];
    realtime first;
    realtime third;
    longint waited_total;
    longint joined_total;
    longint final_total;
    int falls;
    realtime second_fall;
    int count;
    vid_plan_on = 1'b0;
    vid_hold = 1'b0;
    repeat (20) @(posedge clk_vid);
    fork
      begin
        logic [31:0] data;
        @(negedge clk_axil);
        repeat (45) begin
          axil_read(ADDR_UNDERRUN, data, 1'b0);
          values.push_back(int'(data));
          times.push_back(read_address_time);
        end
      end
      begin
        repeat (4) @(posedge clk_axil);
        clear_write(1'b1);
        first = write_response_time;
        clear_write(1'b0);
        clear_write(1'b0);
        third = write_response_time;
        until_axil_negedge(first + 6.5 * axil_period());
        waited_total = underrun_total;
        until_axil_negedge(third + 20.0 * axil_period());
        joined_total = underrun_total;
      end
    join
    vid_hold = 1'b1;
    settle_count();
    final_total = underrun_total;
    expect_count("back-to-back clears", -1, count, 1'b0);
    if (longint'(count) > final_total - waited_total || longint'(count) < final_total - joined_total) begin
      fail($sformatf("back-to-back clears: UNDERRUN reads %0d, want %0d to %0d for a last clear between 6.5 cycles after the first response and 20 after the third",
                     count, final_total - joined_total, final_total - waited_total));
    end
    falls = 0;
    second_fall = 0.0;
    for (int i = 1; i < values.size(); i++) begin
      if (values[i] < values[i-1]) begin
        falls++;
        if (falls == 1 && axil_cycles(first, times[i]) > CLEAR_READ_CYCLES + 2) begin
          fail($sformatf("back-to-back clears: the count first fell at a read %0d cycles after the first response",
                         axil_cycles(first, times[i])));
        end
        if (falls == 2) second_fall = times[i];
      end
    end
    check(falls == 2, $sformatf("back-to-back clears: the count fell %0d times in %0d reads, want 2", falls, values.size()));
    $display("back-to-back clears: responses at 0, 3 and %0d cycles, the count fell twice, the second time by a read %0d cycles after the first response",
             axil_cycles(first, third), axil_cycles(first, second_fall));

    // back to a predicted count
    vid_plan_on = 1'b1;
    vid_hold = 1'b0;
    clear_idle();
    clear_write(1'b1);
    clear_idle();
    expect_count("back-to-back clears, a clear after them", 0, count);
  endtask

  // A clear in the middle of traffic, while underruns are counted. Each read is made with vid_ready
  // held low, and then the traffic goes on.
  task automatic clear_in_traffic();
    int count_before;
    int count_after;
    int counted;
    int base;
    int first_error;
    vid_plan_on = 1'b0;
    vid_ready_percent = 100;
    new_frame(32'h0A80_0000, 8, 4);
    base = accepted_count;
    send_traffic(800, 4, 60, 200, 1100, 40, 1'b1);
    counted = 0;
    first_error = errors;
    for (int k = 0; k < 4 && errors == first_error; k++) begin
      wait_accepted(base + 200 * k + 100);
      expect_count($sformatf("clear in traffic, before clear %0d", k), -1, count_before);
      check(count_before > 0, $sformatf("clear in traffic: no underrun before clear %0d", k));
      wait_accepted(base + 200 * k + 120);
      clear_write(1'b1);
      wait_accepted(base + 200 * k + 180);
      while (clear_acting) @(posedge clk_vid);
      expect_count($sformatf("clear in traffic, after clear %0d", k), -1, count_after);
      counted += count_after;
      $display("clear in traffic: %0d underruns before clear %0d, %0d after it", count_before, k, count_after);
    end
    check(counted > 0, "clear in traffic: no underrun after any clear");
    wait_idle();
    expect_count("clear in traffic, at the end", -1, count_after);
    clear_counting = 1'b0;
  endtask

  // AXI reset: a request that no clk_vid edge has sampled by the reset's first clk_axil edge is
  // dropped, and one that an edge has sampled is carried out. At 13.468 ns an edge always comes
  // first. With clk_vid at 100 ns the write is placed just after or just before a clk_vid edge.
  task automatic axil_reset_in_clear();
    int count;
    int old_count;
    int dropped;
    int carried;
    int first_error;
    real run_vid_period;

    underruns(5);
    settle_count();
    clear_write(1'b1);
    rst_axil_n = 1'b0;
    mirror_axil_reset();
    repeat (2) @(negedge clk_axil);
    rst_axil_n = 1'b1;
    clear_idle();
    check(!clear_dropped && !clear_ambiguous, "AXI reset with a clear in flight: no clk_vid edge before the reset at 13.468 ns");
    expect_count("AXI reset with a clear in flight", 0, count);
    underruns(4);
    clear_idle();
    expect_count("AXI reset with a clear in flight, underruns after it", 4, count);

    run_vid_period = vid_period;
    vid_period = SLOW_VID_PERIOD;
    repeat (3) @(posedge clk_vid);
    dropped = 0;
    carried = 0;
    first_error = errors;
    for (int trial = 0; trial < 6 && errors == first_error; trial++) begin
      underruns(2 + trial);
      settle_count();
      old_count = underrun_cycles;
      @(posedge clk_vid);
      if (trial % 2 == 1) begin
        // response within 15 ns before the next clk_vid edge
        until_axil_negedge($realtime + vid_period - 1.5 * axil_period() - 15.0 + 0.02);
      end else begin
        @(negedge clk_axil);
      end
      clear_write(1'b1, 1'b0);
      rst_axil_n = 1'b0;
      mirror_axil_reset();
      repeat (2) @(negedge clk_axil);
      rst_axil_n = 1'b1;
      repeat (3 * CLEAR_IDLE_CYCLES) @(posedge clk_axil);
      if (clear_ambiguous) begin
        fail($sformatf("AXI reset with a clear in flight: trial %0d has a clk_vid edge at the response or the reset", trial));
      end else if (clear_dropped) begin
        dropped++;
        expect_count("AXI reset with a clear in flight, no clk_vid edge before the reset", old_count, count);
      end else begin
        carried++;
        expect_count("AXI reset with a clear in flight, sampled before the reset", 0, count);
      end
      clear_counting = 1'b0;
    end
    check(errors > first_error || dropped == 3 && carried == 3,
          $sformatf("AXI reset with a clear in flight: %0d clears dropped and %0d carried out, want 3 of each", dropped, carried));
    vid_period = run_vid_period;
    repeat (3) @(posedge clk_vid);
  endtask

  // A second clear waits behind the first when the AXI reset comes, and is dropped, so the count runs
  // on from the first.
  task automatic axil_reset_waiting_clear();
    int count;
    vid_plan_on = 1'b0;
    vid_hold = 1'b0;
    repeat (10) @(posedge clk_vid);
    clear_write(1'b1);
    clear_write(1'b0);
    rst_axil_n = 1'b0;
    mirror_axil_reset();
    repeat (2) @(negedge clk_axil);
    rst_axil_n = 1'b1;
    repeat (60) @(posedge clk_axil);
    expect_count("AXI reset with a waiting clear", -1, count);
    vid_plan_on = 1'b1;
    vid_hold = 1'b0;
    clear_idle();
  endtask

  // A clear written in the first cycle that the port accepts after an AXI reset. With the handshake
  // idle it acts as predicted. With the video side still acknowledging the clear before the reset, it
  // must wait for that acknowledge to fall. At 100 ns a clk_vid period is longer than the gap from the
  // reset to the new response, and the reset moves through that period in steps of one clk_axil cycle
  // after the first clear acts, so that in some trials the video side does not see the request low
  // before the new one, and in others it sees the low but not a request that lasts one clk_axil cycle.
  task automatic clear_after_axil_reset();
    int count;
    int first_error;
    realtime released;
    real run_vid_period;

    underruns(5);
    settle_count();
    @(negedge clk_axil);
    rst_axil_n = 1'b0;
    mirror_axil_reset();
    repeat (3) @(negedge clk_axil);
    rst_axil_n = 1'b1;
    released = $realtime;
    clear_write(1'b1, 1'b0);
    $display("clear after the AXI reset: address taken at the %0d. clk_axil edge after the release",
             axil_cycles(released, write_address_time + 0.5 * axil_period()));
    clear_idle();
    expect_count("clear after the AXI reset", 0, count);

    run_vid_period = vid_period;
    first_error = errors;
    for (int trial = 0; trial < 1 + SLOW_RESET_STEPS && errors == first_error; trial++) begin
      longint after_response;
      longint after_window;
      longint final_total;
      realtime response;
      int delay;
      delay = trial == 0 ? 0 : trial - 1;
      vid_period = trial > 0 ? SLOW_VID_PERIOD : run_vid_period;
      vid_plan_on = 1'b0;
      vid_hold = 1'b0;
      repeat (10) @(posedge clk_vid);
      clear_write(1'b1);
      wait (!clear_acting);
      repeat (delay) @(negedge clk_axil);
      @(negedge clk_axil);
      rst_axil_n = 1'b0;
      mirror_axil_reset();
      @(negedge clk_axil);
      rst_axil_n = 1'b1;
      clear_write(1'b0, 1'b0);
      response = write_response_time;
      after_response = underrun_total;
      until_axil_negedge(response + 80.0 * axil_period());
      after_window = underrun_total;
      repeat (10) @(posedge clk_axil);
      vid_hold = 1'b1;
      settle_count();
      final_total = underrun_total;
      expect_count("clear after the AXI reset, acknowledge held", -1, count, 1'b0);
      if (longint'(count) > final_total - after_response || longint'(count) < final_total - after_window) begin
        fail($sformatf("clear after the AXI reset, acknowledge held, clk_vid %0.3f ns, reset %0d clk_axil cycles after the clear acted: UNDERRUN reads %0d, want %0d to %0d for a clear within 80 cycles of its response",
                       vid_period, delay, count, final_total - after_window, final_total - after_response));
      end
      vid_plan_on = 1'b1;
      vid_hold = 1'b0;
      clear_idle();
      clear_write(1'b1);
      clear_idle();
      expect_count("clear after the AXI reset, acknowledge held, a clear after it", 0, count);
    end
    $display("clear after the AXI reset, acknowledge held: one trial at %0.3f ns, %0d at %0.3f ns with the reset 0 to %0d clk_axil cycles after the clear acted",
             run_vid_period, SLOW_RESET_STEPS, SLOW_VID_PERIOD, SLOW_RESET_STEPS - 1);
    vid_period = run_vid_period;
    repeat (3) @(posedge clk_vid);
  endtask

  // video reset at several clk_vid edges after a clear's response, then with a clear waiting
  task automatic video_reset_in_clear();
    int first_error;
    first_error = errors;
    for (int delay = 0; delay < 7 && errors == first_error; delay++) begin
      underruns(4 + delay);
      settle_count();
      clear_write(1'b1);
      if (delay == 6) clear_write(1'b0);
      repeat (delay) @(posedge clk_vid);
      @(negedge clk_vid);
      rst_vid_n = 1'b0;
      repeat (3) @(negedge clk_vid);
      rst_vid_n = 1'b1;
      after_video_reset($sformatf("video reset with a clear in flight, %0d edges after the response", delay));
    end
  endtask

  // a clear written at the first clk_axil edge after the video reset, while the video side is still
  // in reset
  task automatic clear_after_video_reset();
    underruns(4);
    settle_count();
    @(negedge clk_axil);
    rst_vid_n = 1'b0;
    repeat (3) @(negedge clk_vid);
    @(negedge clk_axil);
    rst_vid_n = 1'b1;
    clear_write(1'b0, 1'b0);
    after_video_reset("clear after the video reset");
  endtask

  // core reset at several clk_axil cycles after a clear's response, then with a clear waiting. clk_axil
  // stops in the reset, and the register block goes on with its request after it.
  task automatic core_reset_in_clear();
    int first_error;
    first_error = errors;
    for (int delay = 0; delay < 4 && errors == first_error; delay++) begin
      underruns(4 + delay);
      settle_count();
      clear_write(1'b1);
      if (delay == 3) clear_write(1'b0);
      repeat (2 * delay) @(posedge clk_axil);
      core_reset();
      after_video_reset($sformatf("core reset with a clear in flight, %0d cycles after the response", 2 * delay));
    end
  endtask

  // a clear written at the first clk_axil edge after the core reset, from a master that holds it from
  // the release
  task automatic clear_after_core_reset();
    realtime released;
    underruns(4);
    settle_count();
    core_reset();
    released = $realtime;
    clear_write(1'b0, 1'b0);
    check(write_address_time - released < 3.0 * core_period,
          $sformatf("clear after the core reset: address taken %0.3f ns after the release", write_address_time - released));
    after_video_reset("clear after the core reset");
  endtask

  task automatic run_underrun_clear();
    int count;
    clear_id();

    vid_ready_percent = 100;
    vid_hold = 1'b0;
    vid_plan_on = 1'b1;
    new_frame(32'h0A00_0000, 5, 3);
    clear_frame();
    clear_write(1'b1);
    clear_idle();
    expect_count("clear at the start", 0, count);

    clear_decode();
    clear_meets_underrun();
    clear_latency();
    clear_back_to_back();
    clear_in_traffic();

    vid_plan_on = 1'b1;
    new_frame(32'h0A00_0000, 5, 3);
    clear_frame();
    clear_write(1'b1);
    clear_idle();
    axil_reset_in_clear();
    axil_reset_waiting_clear();
    clear_after_axil_reset();
    new_frame(32'h0A00_0000, 5, 3);
    video_reset_in_clear();
    clear_after_video_reset();
    core_reset_in_clear();
    clear_after_core_reset();

    vid_plan_on = 1'b0;
    send_traffic(200, 4, 36, 200, 1000, 10, 1'b1);
    wait_idle();
    check_underrun();
  endtask

  // reset sweeps

  // A reset pin falls at offsets swept in small steps across one clock edge of the registers that its
  // assertion can race: the egress's free_ptr, and the AXI registers that the core reads. The probes come
  // from a file beside the run, which on a netlist names the routed flops and nets.
`ifdef RESET_SWEEP_PROBES
`include "reset_sweep_probes.svh"

  // Each window runs from before the earliest fall whose effect can still reach the raced registers'
  // inputs within their setup time, to just after the edge, where a synchronizer's first stage samples
  // the pin. On the routed top of release 1.4 a reset in mid-cycle reached the free_ptr inputs 3.876 to
  // 4.629 ns after the pin of rst_vid_n, and the register inputs 1.639 to 3.252 ns after that of
  // rst_axil_n, so the windows start about 0.5 ns before the latest reach and end 0.5 ns after the edge.
  // Every run measures the reach again and fails where its window does not cover it with 0.5 ns to spare.
  real sweep_from_ns;
  real sweep_to_ns;
  real sweep_step_ns;
  localparam real SWEEP_MARGIN_NS = 0.5;
  localparam int SWEEP_RESET_CYCLES = 5;
  localparam int SWEEP_RESUME_PIXELS = 4;
  localparam int SWEEP_RESUME_LIMIT = 200;

  string reach_watching = "";
  realtime reach_start = 0.0;
  realtime reach_first = -1.0;
  realtime reach_last = -1.0;

  function automatic void watch_reach(string what);
    reach_start = $realtime;
    reach_first = -1.0;
    reach_last = -1.0;
    reach_watching = what;
  endfunction

  function automatic void note_reach(string what);
    if (reach_watching != what) return;
    if (reach_first < 0.0) reach_first = $realtime - reach_start;
    reach_last = $realtime - reach_start;
  endfunction

  always @(`SWEEP_FREE_PTR_NEXT) note_reach("video");
  always @(`SWEEP_REGISTER_NEXT) note_reach("AXI");

  function automatic int sweep_offsets(real from_ns, real to_ns);
    sweep_from_ns = from_ns;
    sweep_to_ns = to_ns;
    sweep_step_ns = 0.005;
    void'($value$plusargs("sweep_from_ns=%f", sweep_from_ns));
    void'($value$plusargs("sweep_to_ns=%f", sweep_to_ns));
    void'($value$plusargs("sweep_step_ns=%f", sweep_step_ns));
    if (sweep_step_ns <= 0.0 || sweep_to_ns < sweep_from_ns) begin
      fail($sformatf("no sweep from %0.3f to %0.3f ns in steps of %0.3f ns", sweep_from_ns, sweep_to_ns, sweep_step_ns));
      return 0;
    end
    return $rtoi((sweep_to_ns - sweep_from_ns) / sweep_step_ns + 0.5) + 1;
  endfunction

  // the first and last change at the raced registers' inputs after a reset that falls in mid-cycle,
  // against the window
  function automatic void check_reach(string what);
    reach_watching = "";
    if (reach_first < 0.0) begin
      $display("reset sweep %s: a reset in mid-cycle changes no input of the raced registers before the next edge", what);
      return;
    end
    $display("reset sweep %s: a reset in mid-cycle reaches the raced registers' inputs %0.3f to %0.3f ns after the pin",
             what, reach_first, reach_last);
    if (sweep_from_ns > -(reach_last + SWEEP_MARGIN_NS) || sweep_to_ns < SWEEP_MARGIN_NS - reach_first) begin
      fail($sformatf("%s: the sweep from %0.3f to %0.3f ns does not cover a reach of %0.3f to %0.3f ns and %0.3f ns either side",
                     what, sweep_from_ns, sweep_to_ns, reach_first, reach_last, SWEEP_MARGIN_NS));
    end
  endfunction

  // a sweep stops at its first failure and drops the work in flight, so that the bench can end
  function automatic logic sweep_failed(int first_error);
    if (errors == first_error) return 1'b0;
    discard_expected();
    return 1'b1;
  endfunction

  // Video reset. rst_vid_n falls at the offset from the free_ptr edge that follows one after which
  // free_ptr holds a value whose low carry_bits bits are all ones, so that the increment at that edge
  // carries through more bits than those. While the egress is held in reset its kept pointer must be
  // the number of pixels that the sink took.
  int free_base = 0;
  int video_reset_transfers[5] = '{0, 0, 0, 0, 0};

  task automatic video_reset_at(input real offset, input int carry_bits, input logic measure);
    logic [9:0] mask;
    logic [9:0] previous;
    logic [9:0] kept;
    realtime edge_time;
    int taken;
    int waited;
    mask = 10'((1 << carry_bits) - 1);
    waited = 0;
    do begin
      if (stimulus.size() < 200) send_traffic(400, 4, 12, 100, 250);
      @(posedge `SWEEP_FREE_PTR_CLOCK);
      edge_time = $realtime;
      #1.0;
      previous = `SWEEP_FREE_PTR;
      waited++;
    end while (!(vid_valid === 1'b1 && (previous & mask) == mask) && waited < 4 * 1024);
    if (waited >= 4 * 1024) begin
      fail($sformatf("free_ptr did not reach a value ending in %0d ones with pixels flowing", carry_bits));
      return;
    end
    #(edge_time + (measure ? vid_period / 2.0 : vid_period + offset) - $realtime);
    if (measure) watch_reach("video");
    rst_vid_n = 1'b0;
    taken = output_count;
    if (measure) begin
      #(vid_period / 2.0 - 0.5);
      check_reach("video");
    end
    repeat (SWEEP_RESET_CYCLES) @(negedge clk_vid);
    taken = output_count - taken;
    video_reset_transfers[taken < 4 ? taken : 4]++;
    kept = `SWEEP_FREE_PTR;
    if (kept !== 10'(output_count - free_base)) begin
      fail($sformatf("rst_vid_n %0.3f ns from the free_ptr edge after %h: free_ptr keeps %h, the sink took %0d pixels (%h), %0d of them after the fall",
                     offset, previous, kept, output_count - free_base, 10'(output_count - free_base), taken));
    end
    rst_vid_n = 1'b1;
    taken = output_count;
    waited = 0;
    while (output_count < taken + SWEEP_RESUME_PIXELS && waited < SWEEP_RESUME_LIMIT) begin
      @(posedge clk_vid);
      waited++;
    end
    if (waited >= SWEEP_RESUME_LIMIT) begin
      fail($sformatf("rst_vid_n %0.3f ns from the free_ptr edge after %h: %0d pixels in %0d clk_vid cycles after the release",
                     offset, previous, output_count - taken, SWEEP_RESUME_LIMIT));
    end
  endtask

  // Pixels flow with vid_ready high from a reorder buffer that stays full, because 1x1 pixels on four
  // tiles are made faster than the port takes them. One offset in eight waits for a free_ptr value ending
  // in seven ones (0x07F to 0x080 and its like), the others for four. The reach is measured at a value
  // ending in nine ones, whose increment changes every bit.
  task automatic run_reset_sweep_video();
    int offsets;
    int first_error;
    int done;
    offsets = sweep_offsets(-5.2, 0.5);
    first_error = errors;
    free_base = output_count - int'(`SWEEP_FREE_PTR);
    vid_ready_percent = 100;
    new_frame(32'h0500_0000, 10, 6);
    send_traffic(800, 4, 12, 100, 250, 0, 1'b1);
    wait_accepted(accepted_count + 600);
    video_reset_at(0.0, 9, 1'b1);
    done = 0;
    for (int k = 0; k < offsets && !sweep_failed(first_error); k++) begin
      video_reset_at(sweep_from_ns + k * sweep_step_ns, k % 8 == 0 ? 7 : 4, 1'b0);
      done++;
    end
    $display("reset sweep video: %0d of %0d offsets from %0.3f to %0.3f ns in steps of %0.3f ns, %0d pixels checked",
             done, offsets, sweep_from_ns, sweep_to_ns, sweep_step_ns, output_count);
    $display("reset sweep video: pixels taken after the fall of rst_vid_n: none %0d, one %0d, two %0d, three %0d, more %0d",
             video_reset_transfers[0], video_reset_transfers[1], video_reset_transfers[2], video_reset_transfers[3],
             video_reset_transfers[4]);
    if (!sweep_failed(first_error)) wait_idle();
  endtask

  // AXI reset. rst_axil_n falls at the offset from a clk_axil edge of the register flops, while BUDGET,
  // RUN, FRAME_BASE and FRAME_SIZE hold the complements of their reset values. At every clk_core edge of
  // the core's registers from the fall until the registers are written again, each value must be the
  // one before the reset or the reset value.
  localparam logic [7:0] SWEEP_BUDGET = ~ornel_pkg::BUDGET_RESET;
  localparam logic [4:0] SWEEP_RUN = ~ornel_pkg::RUN_RESET;
  localparam logic [23:0] SWEEP_FRAME_BASE = 24'hFF_FFFF;
  localparam logic [7:0] SWEEP_WIDTH_TILES = ~ornel_pkg::WIDTH_TILES_RESET;
  localparam logic [7:0] SWEEP_HEIGHT_TILES = ~ornel_pkg::HEIGHT_TILES_RESET;

  logic axil_sweep_checking = 1'b0;
  realtime axil_sweep_fall = 0.0;
  real axil_sweep_offset = 0.0;

  function automatic void check_kept(string name, logic [23:0] value, logic [23:0] previous, logic [23:0] reset_value);
    if (value !== previous && value !== reset_value) begin
      fail($sformatf("rst_axil_n %0.3f ns from a clk_axil edge: %s is %0h at a clk_core edge %0.3f ns after the fall, neither %0h before the reset nor its reset value %0h",
                     axil_sweep_offset, name, value, $realtime - axil_sweep_fall, previous, reset_value));
    end
  endfunction

  always @(posedge `SWEEP_CORE_CLOCK) begin
    if (axil_sweep_checking) begin
      check_kept("BUDGET", 24'(`SWEEP_BUDGET), 24'(SWEEP_BUDGET), 24'(ornel_pkg::BUDGET_RESET));
      check_kept("RUN", 24'(`SWEEP_RUN), 24'(SWEEP_RUN), 24'(ornel_pkg::RUN_RESET));
      check_kept("FRAME_BASE", 24'(`SWEEP_FRAME_BASE), SWEEP_FRAME_BASE, 24'h0);
      check_kept("FRAME_SIZE width", 24'(`SWEEP_WIDTH_TILES), 24'(SWEEP_WIDTH_TILES), 24'(ornel_pkg::WIDTH_TILES_RESET));
      check_kept("FRAME_SIZE height", 24'(`SWEEP_HEIGHT_TILES), 24'(SWEEP_HEIGHT_TILES), 24'(ornel_pkg::HEIGHT_TILES_RESET));
    end
  end

  task automatic axil_reset_at(input real offset, input logic measure);
    realtime edge_time;
    axil_sweep_checking = 1'b0;
    axil_write(ADDR_BUDGET, 32'(SWEEP_BUDGET));
    axil_write(ADDR_RUN, 32'(SWEEP_RUN));
    axil_write(ADDR_FRAME_BASE, {SWEEP_FRAME_BASE, 8'h00});
    axil_write(ADDR_FRAME_SIZE, {16'h0, SWEEP_HEIGHT_TILES, SWEEP_WIDTH_TILES});
    @(posedge `SWEEP_REGISTER_CLOCK);
    edge_time = $realtime;
    #(edge_time + (measure ? core_period : 2.0 * core_period + offset) - $realtime);
    if (measure) watch_reach("AXI");
    axil_sweep_offset = offset;
    axil_sweep_fall = $realtime;
    axil_sweep_checking = 1'b1;
    rst_axil_n = 1'b0;
    mirror_axil_reset();
    if (measure) begin
      #(core_period - 0.5);
      check_reach("AXI");
    end
    repeat (SWEEP_RESET_CYCLES) @(negedge clk_axil);
    if ({`SWEEP_BUDGET, `SWEEP_RUN, `SWEEP_FRAME_BASE, `SWEEP_HEIGHT_TILES, `SWEEP_WIDTH_TILES} !==
        {ornel_pkg::BUDGET_RESET, ornel_pkg::RUN_RESET, 24'h0, ornel_pkg::HEIGHT_TILES_RESET, ornel_pkg::WIDTH_TILES_RESET}) begin
      fail($sformatf("rst_axil_n %0.3f ns from a clk_axil edge: BUDGET %h, RUN %h, FRAME_BASE %h and FRAME_SIZE %h%h not reset after %0d clk_axil cycles",
                     offset, `SWEEP_BUDGET, `SWEEP_RUN, `SWEEP_FRAME_BASE, `SWEEP_HEIGHT_TILES, `SWEEP_WIDTH_TILES,
                     SWEEP_RESET_CYCLES));
    end
    rst_axil_n = 1'b1;
  endtask

  // 1x1 pixels flow throughout, whose values do not depend on BUDGET or RUN, and no frame starts
  task automatic run_reset_sweep_axil();
    int offsets;
    int first_error;
    int done;
    offsets = sweep_offsets(-3.8, 0.5);
    first_error = errors;
    vid_ready_percent = 100;
    new_frame(32'h0500_0000, 10, 6);
    send_traffic(400, 4, 12, 100, 250, 0, 1'b1);
    wait_accepted(accepted_count + 100);
    axil_reset_at(0.0, 1'b1);
    done = 0;
    for (int k = 0; k < offsets && !sweep_failed(first_error); k++) begin
      if (stimulus.size() < 100) send_traffic(200, 4, 12, 100, 250);
      axil_reset_at(sweep_from_ns + k * sweep_step_ns, 1'b0);
      done++;
    end
    axil_sweep_checking = 1'b0;
    if (axil_port_closing > 0.0) begin
      $display("reset sweep AXI: a handshake output was still high at a clk_axil edge %0.3f ns after the fall", axil_port_closing);
    end
    $display("reset sweep AXI: %0d of %0d offsets from %0.3f to %0.3f ns in steps of %0.3f ns, %0d pixels checked",
             done, offsets, sweep_from_ns, sweep_to_ns, sweep_step_ns, output_count);
    if (!sweep_failed(first_error)) begin
      axil_write(ADDR_BUDGET, 32'(ornel_pkg::BUDGET_RESET));
      axil_write(ADDR_RUN, 32'(ornel_pkg::RUN_RESET));
      wait_idle();
    end
  endtask
`endif

  // watchdog

  initial begin
    #10ms;
    fail("watchdog: the run did not finish in 10 ms of simulated time");
    $display("BENCH FAIL");
    $finish;
  end

  // main

  // Two resets at power-on: the first gives every asynchronous clear an edge
  // from an unknown start, and the second, after every reset synchronizer
  // has risen, gives one from a known state even where a simulator starts
  // the synchronizers at 0. Nothing is judged before the second.
  initial begin
    current_frame = register_frame();
    #0.1;
    rst_core_n = 1'b0;
    rst_vid_n = 1'b0;
    rst_axil_n = 1'b0;
    release_resets();
    core_cycles(4);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_vid_n = 1'b0;
    rst_axil_n = 1'b0;
    core_reset_time = $realtime;
`ifdef TIMED_NETLIST
    // the resets may take up to a core period to reach every register and port through their trees
    @(negedge clk_core);
`endif
    checks_on = 1'b1;
    $display("run %s, seed %0d, clk_core %0.3f ns, clk_vid %0.3f ns", test_name, seed, core_period, vid_period);
    release_resets();
    current_frame = register_frame();
    case (test_name)
      "smoke": run_smoke();
      "random": run_random();
      "workload": run_workload();
      "peak": run_peak();
      "latency": run_latency();
      "raster": run_raster();
      "resets": run_resets();
      "limits": run_limits();
      "mbist": run_mbist();
      "mbist_fault": run_mbist_fault();
      "frames": run_frames();
      "hazards": run_hazards();
      "start_rates": run_start_rates();
      "bank_bursts": run_bank_bursts();
      "underrun_clear": run_underrun_clear();
      "status_timing": run_status_timing();
`ifdef RESET_SWEEP_PROBES
      "reset_sweep_video": run_reset_sweep_video();
      "reset_sweep_axil": run_reset_sweep_axil();
`endif
      default: fail($sformatf("no run named %s", test_name));
    endcase
    run_then();
    wait_idle();
    $display("%0d pixels checked, %0d discarded by core resets, %0d fills, %0d beats", output_count, stale_count,
             fill_count, beat_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
