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

  logic clk_core = 1'b0;
  logic clk_vid = 1'b0;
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

  ornel_pf dut (.*);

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
        if (!follow_test_clock) clk_core = ~clk_core;
      end
      begin
        #(vid_offset);
        forever begin
          #(vid_period / 2.0);
          if (!follow_test_clock) clk_vid = ~clk_vid;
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
      clk_core = clk_test;
      clk_vid = clk_test;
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

  // clk_axil is a divided clock: every high pulse lasts one core period
  always @(clk_axil) begin
    if (!checks_on) begin
      axil_rise_time = 0.0;
    end else if (clk_axil === 1'b1) begin
      axil_rise_time = test_mode ? 0.0 : $realtime;
      if (!rst_core_n && $realtime - core_reset_time > 4.0 * core_period) fail("clk_axil running in the core reset");
      if (rst_core_n && !axil_started) begin
        axil_started = 1'b1;
        if (!test_mode && core_out_of_reset_cycles != 3) begin
          fail($sformatf("clk_axil restarted at clk_core edge %0d after the core reset, not the third", core_out_of_reset_cycles));
        end
      end
    end else if (clk_axil === 1'b0 && axil_rise_time > 0.0 && !test_mode && axil_rise_time > mode_change_time + 4.0 * test_period) begin
      if ($realtime - axil_rise_time < core_period - 0.01) begin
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
  int underrun_cycles = 0;
  logic frame_started = 1'b0;

  always @(posedge clk_vid) begin
    logic [31:0] word;
    word = {vid_eol, vid_sof, vid_cr, vid_cb, vid_y};
    if (!checks_on) begin
      vid_was_stalled = 1'b0;
    end else if (!rst_vid_n || !rst_core_n) begin
      vid_out_of_reset_cycles = 0;
      if (vid_valid !== 1'b0) begin
        if (!rst_vid_n) fail("vid_valid high while rst_vid_n is low");
        else fail("vid_valid high while rst_core_n is low");
      end
      vid_was_stalled = 1'b0;
      underrun_cycles = 0;
      frame_started = 1'b0;
    end else begin
      if (vid_out_of_reset_cycles < 1000) vid_out_of_reset_cycles++;
      if (vid_out_of_reset_cycles > 4 && $isunknown(vid_valid)) fail("vid_valid unknown");
      if (vid_was_stalled) begin
        if (vid_valid !== 1'b1) fail("vid_valid withdrawn before vid_ready");
        else if (word !== vid_stalled_word) fail("video word changed while stalled");
      end
      if (vid_valid === 1'b1 && vid_ready) output_pixel();
      else if (frame_started && vid_ready && vid_valid === 1'b0) underrun_cycles++;
      vid_was_stalled = vid_valid === 1'b1 && !vid_ready;
      vid_stalled_word = word;
    end
    vid_ready <= checks_on && !vid_hold && chance(STREAM_VIDEO, vid_ready_percent);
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
      if (s_axil_awvalid && s_axil_awready) address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready) data_done = 1'b1;
      if (s_axil_bvalid && s_axil_bready) begin
        response_done = 1'b1;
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
      if (s_axil_arvalid && s_axil_arready) address_done = 1'b1;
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

  always @(posedge clk_axil) begin
    if (checks_on && !rst_axil_n && {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0) begin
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

    axil_expect(ADDR_ID, 32'h4F50_0100);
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
    axil_expect(ADDR_ID, 32'h4F50_0100);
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

    // The same band at the longest latency for which the interface gives the video rate runs below it, so
    // its rate is checked only with +check_longest_latency (tb/pending, raster_latency_16).
    raster_band(LINES, 16, LONGEST_LATENCY, pixels, beats);
    rate = band_rate();
    $display("FIGURE raster_mpix_s_1_to_1_latency_%0d %0.2f", LONGEST_LATENCY, rate);
    $display("FIGURE raster_beats_per_pixel_1_to_1_latency_%0d %0.3f", LONGEST_LATENCY, real'(beats) / real'(pixels));
    if ($test$plusargs("check_longest_latency")) begin
      check(rate >= OUTPUT_RATE, $sformatf("1:1 raster at a frame-store latency of %0d cycles: %0.2f Mpixel/s, below %0.2f",
                                           LONGEST_LATENCY, rate, OUTPUT_RATE));
    end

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

    // back to the functional mode through every reset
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
      default: fail($sformatf("no run named %s", test_name));
    endcase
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
