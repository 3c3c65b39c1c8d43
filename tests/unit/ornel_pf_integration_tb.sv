`timescale 1ns/1ps

module ornel_pf_integration_tb;

  import ornel_pkg::*;

  logic clk_core = 1'b0;
  logic clk_vid = 1'b0;
  logic clk_test = 1'b0;
  logic test_clock_on = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_vid_n = 1'b0;
  logic rst_axil_n = 1'b0;
  int errors = 0;

  always #3.75 clk_core = ~clk_core;
  always #6.734 clk_vid = ~clk_vid;
  always #5 clk_test = test_clock_on ? ~clk_test : 1'b0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, what);
    end
  endtask

  logic         fs_req_valid;
  logic         fs_req_ready = 1'b0;
  logic [31:0]  fs_req_addr;
  logic         fs_rsp_valid = 1'b0;
  logic         fs_rsp_ready;
  logic [127:0] fs_rsp_data = '0;
  logic         fs_rsp_last = 1'b0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [15:0]  desc_u = '0;
  logic [15:0]  desc_v = '0;
  logic [11:0]  desc_dudx = '0;
  logic [11:0]  desc_dvdx = '0;
  logic [11:0]  desc_dudy = '0;
  logic [11:0]  desc_dvdy = '0;
  logic [11:0]  desc_seq = '0;
  logic         desc_sof = 1'b0;
  logic         desc_eol = 1'b0;
  logic         vid_valid;
  logic         vid_ready = 1'b1;
  logic [9:0]   vid_y;
  logic [9:0]   vid_cb;
  logic [9:0]   vid_cr;
  logic         vid_sof;
  logic         vid_eol;
  logic         clk_axil;
  logic         awvalid = 1'b0;
  logic         awready;
  logic [11:0]  awaddr = '0;
  logic         wvalid = 1'b0;
  logic         wready;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = 4'hF;
  logic         bvalid;
  logic         bready = 1'b0;
  logic [1:0]   bresp;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [11:0]  araddr = '0;
  logic         rvalid;
  logic         rready = 1'b0;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [4*LANE_CHAINS-1:0] scan_in = '0;
  logic [4*LANE_CHAINS-1:0] scan_out;
  logic         mbist_en = 1'b0;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;

  ornel_pf u_dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .fs_req_valid(fs_req_valid),
    .fs_req_ready(fs_req_ready),
    .fs_req_addr(fs_req_addr),
    .fs_rsp_valid(fs_rsp_valid),
    .fs_rsp_ready(fs_rsp_ready),
    .fs_rsp_data(fs_rsp_data),
    .fs_rsp_last(fs_rsp_last),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_u(desc_u),
    .desc_v(desc_v),
    .desc_dudx(desc_dudx),
    .desc_dvdx(desc_dvdx),
    .desc_dudy(desc_dudy),
    .desc_dvdy(desc_dvdy),
    .desc_seq(desc_seq),
    .desc_sof(desc_sof),
    .desc_eol(desc_eol),
    .clk_vid(clk_vid),
    .rst_vid_n(rst_vid_n),
    .vid_valid(vid_valid),
    .vid_ready(vid_ready),
    .vid_y(vid_y),
    .vid_cb(vid_cb),
    .vid_cr(vid_cr),
    .vid_sof(vid_sof),
    .vid_eol(vid_eol),
    .clk_axil(clk_axil),
    .rst_axil_n(rst_axil_n),
    .s_axil_awvalid(awvalid),
    .s_axil_awready(awready),
    .s_axil_awaddr(awaddr),
    .s_axil_wvalid(wvalid),
    .s_axil_wready(wready),
    .s_axil_wdata(wdata),
    .s_axil_wstrb(wstrb),
    .s_axil_bvalid(bvalid),
    .s_axil_bready(bready),
    .s_axil_bresp(bresp),
    .s_axil_arvalid(arvalid),
    .s_axil_arready(arready),
    .s_axil_araddr(araddr),
    .s_axil_rvalid(rvalid),
    .s_axil_rready(rready),
    .s_axil_rdata(rdata),
    .s_axil_rresp(rresp),
    .clk_test(clk_test),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_en(mbist_en),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // frame store: pixel (x, y) holds {x ^ y, y, x} in its three 10-bit channels
  function automatic logic [31:0] pixel_word(input int x, input int y);
    pixel_word = {2'b00, 10'((x ^ y) & 1023), 10'(y & 1023), 10'(x & 1023)};
  endfunction

  logic [31:0] request_addr [$];
  int          beat = 0;
  int          frame_width_tiles = 240;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_addr.delete();
      fs_req_ready <= 1'b0;
      fs_rsp_valid <= 1'b0;
      fs_rsp_last <= 1'b0;
      beat = 0;
    end else begin
      fs_req_ready <= 1'b1;
      if (fs_req_valid && fs_req_ready) begin
        request_addr.push_back(fs_req_addr);
      end
      if (fs_rsp_valid && fs_rsp_ready) begin
        beat++;
        if (beat == 4) begin
          beat = 0;
          void'(request_addr.pop_front());
        end
      end
      if (request_addr.size() > 0) begin
        int tile;
        int pair;
        int tile_x;
        int tile_y;
        tile = request_addr[0] / 256;
        pair = (request_addr[0] / 64) % 4;
        tile_x = tile % frame_width_tiles;
        tile_y = tile / frame_width_tiles;
        fs_rsp_valid <= 1'b1;
        fs_rsp_last <= beat == 3;
        for (int word = 0; word < 4; word++) begin
          fs_rsp_data[32*word +: 32] <= pixel_word(8 * tile_x + 2 * beat + word % 2, 8 * tile_y + 2 * pair + word / 2);
        end
      end else begin
        fs_rsp_valid <= 1'b0;
        fs_rsp_last <= 1'b0;
      end
    end
  end

  // AXI master on the forwarded clock
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge clk_axil);
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = data;
    bready = 1'b1;
    do @(posedge clk_axil); while (!(awready && wready));
    @(negedge clk_axil);
    awvalid = 1'b0;
    wvalid = 1'b0;
    while (!bvalid) @(negedge clk_axil);
    @(negedge clk_axil);
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge clk_axil);
    arvalid = 1'b1;
    araddr = address;
    do @(posedge clk_axil); while (!arready);
    @(negedge clk_axil);
    arvalid = 1'b0;
    rready = 1'b1;
    while (!rvalid) @(negedge clk_axil);
    data = rdata;
    @(negedge clk_axil);
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    axi_read(address, value);
    if (value !== expected) begin
      errors++;
      $display("ERROR at %0t: %s read 0x%08h, expected 0x%08h", $time, what, value, expected);
    end
  endtask

  // descriptors at integer positions with a unit Jacobian, so every result is one source pixel
  int pixels_sent = 0;
  int pixels_seen = 0;
  int expected_x [$];
  int expected_y [$];
  bit expected_sof [$];
  bit expected_eol [$];

  bit abort_frame = 0;

  task automatic send_frame(input int count, input int first_seq, input int seed);
    for (int i = 0; i < count && !abort_frame; i++) begin
      int x;
      int y;
      x = (seed + i * 37) % 1920;
      y = (seed * 3 + i * 11) % 1080;
      @(negedge clk_core);
      desc_valid = 1'b1;
      desc_u = 16'(x << 4);
      desc_v = 16'(y << 4);
      desc_dudx = 12'd256;
      desc_dvdx = 12'd0;
      desc_dudy = 12'd0;
      desc_dvdy = 12'd256;
      desc_seq = 12'(first_seq + i);
      desc_sof = i == 0;
      desc_eol = i == count - 1;
      do @(posedge clk_core); while (!desc_ready && !abort_frame);
      if (abort_frame) begin
        break;
      end
      expected_x.push_back(x);
      expected_y.push_back(y);
      expected_sof.push_back(i == 0);
      expected_eol.push_back(i == count - 1);
      pixels_sent++;
    end
    @(negedge clk_core);
    desc_valid = 1'b0;
  endtask

  // a core reset drops every pixel in flight
  always @(negedge rst_core_n) begin
    expected_x.delete();
    expected_y.delete();
    expected_sof.delete();
    expected_eol.delete();
  end

  // vid_valid falls just after the second or third clk_vid edge of a video reset
  int vid_reset_edges = 0;

  always @(posedge clk_vid) begin
    vid_reset_edges = rst_vid_n ? 0 : vid_reset_edges + 1;
    if (vid_reset_edges > 3) begin
      check(!vid_valid, "vid_valid low in video reset");
    end
    if (vid_valid && vid_ready) begin
      if (expected_x.size() == 0) begin
        check(0, "video pixel with none expected");
      end else begin
        int x;
        int y;
        x = expected_x.pop_front();
        y = expected_y.pop_front();
        check(vid_y == 10'(x & 1023) && vid_cb == 10'(y & 1023) && vid_cr == 10'((x ^ y) & 1023),
              $sformatf("pixel %0d at (%0d, %0d): got %0d %0d %0d", pixels_seen, x, y, vid_y, vid_cb, vid_cr));
        check(vid_sof == expected_sof.pop_front() && vid_eol == expected_eol.pop_front(),
              $sformatf("pixel %0d frame flags", pixels_seen));
      end
      pixels_seen++;
    end
  end

  task automatic wait_video(input string what);
    int cycles = 0;
    while (expected_x.size() > 0 && cycles < 200000) begin
      @(negedge clk_core);
      cycles++;
    end
    check(expected_x.size() == 0, $sformatf("%s: %0d pixels missing on the video port", what, expected_x.size()));
  endtask

  // clk_axil pulses
  realtime axil_rise = -1;
  int      axil_rises = 0;
  bit      axil_pulse_check = 1;

  always @(posedge clk_axil) begin
    axil_rise = $realtime;
    axil_rises++;
  end

  always @(negedge clk_axil) begin
    if (axil_rise >= 0 && axil_pulse_check) begin
      check($realtime - axil_rise == 7.5, "clk_axil high for one core period");
    end
  end

  // no control output is unknown once the resets have been applied
  bit control_check = 0;

  always @(posedge clk_core) begin
    if (control_check) begin
      check(!$isunknown({desc_ready, fs_req_valid, fs_rsp_ready, vid_valid, clk_axil, awready, wready, bvalid,
                         arready, rvalid, mbist_done, mbist_fail, scan_out}), "control output unknown");
    end
  end

  logic [31:0] value;
  int          start_count;
  realtime     first_axil_rise;
  int          core_edges = 0;
  int          release_edge = 0;

  // clk_core edges since the core reset pin rose
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_edges = 0;
    end else begin
      core_edges++;
    end
  end

  always @(posedge u_dut.core_rst_n) begin
    release_edge = core_edges;
  end

  initial begin
    rst_vid_n = 1'b0;
    repeat (5) @(negedge clk_core);
    check(!clk_axil && axil_rises == 0, "clk_axil held low in core reset");
    check(!desc_ready && !fs_rsp_ready, "no descriptor or response accepted in core reset");
    check(scan_out == '0, "scan outputs low");

    // power-up release: clk_axil starts before the core leaves reset
    rst_axil_n = 1'b1;
    rst_vid_n = 1'b1;
    #1.3;
    rst_core_n = 1'b1;
    @(posedge clk_axil);
    first_axil_rise = $realtime;
    #0.1;
    check(u_dut.core_rst_n === 1'b1, "core logic out of reset at the first clk_axil edge");
    check(release_edge == 3, $sformatf("core logic left reset at clk_core edge %0d after the release", release_edge));
    repeat (4) @(negedge clk_core);
    control_check = 1;
    check(u_dut.width_tiles == 8'd240 && u_dut.height_tiles == 8'd135 && u_dut.frame_base == 24'd0,
          "frame shadows loaded with the register reset values");
    check(fs_rsp_ready, "response port ready out of reset");

    expect_read(12'h000, 32'h4F50_0101, "ID");
    expect_read(12'h014, 32'h0000_87F0, "FRAME_SIZE");
    expect_read(12'h018, 32'h0000_0000, "STATUS idle");

    // a first frame through every lane
    send_frame(64, 0, 5);
    wait_video("first frame");
    expect_read(12'h01C, 32'h0000_0000, "no sequence error");

    // a wrong sequence number sets ERROR.SEQ, and a write of one clears it
    send_frame(8, 100, 17);
    wait_video("frame with wrong numbers");
    expect_read(12'h01C, 32'h0000_0001, "sequence error flagged");
    axi_write(12'h01C, 32'h0000_0001);
    expect_read(12'h01C, 32'h0000_0000, "sequence error cleared");

    // a core reset alone keeps the registers and restarts the sequence at 0
    axi_write(12'h008, 32'h0000_0050);
    axi_write(12'h00C, 32'h0000_0003);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (20) @(negedge clk_core);
    check(clk_axil === 1'b0, "clk_axil held low in core reset");
    rst_core_n = 1'b1;
    repeat (10) @(negedge clk_core);
    expect_read(12'h008, 32'h0000_0050, "BUDGET kept through a core reset");
    expect_read(12'h00C, 32'h0000_0003, "RUN kept through a core reset");
    send_frame(40, 0, 29);
    wait_video("frame after a core reset");
    expect_read(12'h01C, 32'h0000_0000, "sequence restarts at 0 after a core reset");

    // a video reset alone in mid-frame loses no pixel
    fork
      send_frame(200, 0, 61);
      begin
        start_count = pixels_seen;
        while (pixels_seen < start_count + 30) begin
          @(negedge clk_vid);
        end
        check(expected_x.size() > 0, "video reset in mid-frame");
        rst_vid_n = 1'b0;
        repeat (10) @(negedge clk_vid);
        rst_vid_n = 1'b1;
      end
    join
    wait_video("frame across a video reset");

    // a core reset in mid-frame, with the next frame waiting at the port as it ends
    fork
      send_frame(200, 0, 73);
      begin
        start_count = pixels_seen;
        while (pixels_seen < start_count + 40) begin
          @(negedge clk_core);
        end
        check(expected_x.size() > 0, "core reset in mid-frame");
        #1.1;
        rst_core_n = 1'b0;
        abort_frame = 1;
      end
    join
    repeat (10) @(negedge clk_core);
    check(!vid_valid && !desc_ready && !fs_req_valid, "ports idle in core reset");
    abort_frame = 0;
    fork
      send_frame(30, 0, 89);
      begin
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
    join
    wait_video("frame right after a core reset");
    expect_read(12'h01C, 32'h0000_0000, "no sequence error after the mid-frame core reset");

    // memory test through the pins
    mbist_en = 1'b1;
    mbist_start = 1'b1;
    begin
      int cycles = 0;
      while (!mbist_done && cycles < 40000) begin
        @(negedge clk_core);
        cycles++;
      end
      check(mbist_done, $sformatf("mbist done after %0d cycles", cycles));
    end
    check(!mbist_fail, "mbist passes");
    expect_read(12'h024, 32'h0000_0001, "MBIST register");
    expect_read(12'h018, 32'h0000_0002, "STATUS in mbist mode");
    mbist_start = 1'b0;
    mbist_en = 1'b0;
    repeat (20) @(negedge clk_core);
    expect_read(12'h018, 32'h0000_0000, "STATUS after mbist mode");

    // traffic again after the memory test
    send_frame(48, 0, 41);
    wait_video("frame after mbist");

    // shift clocks: the top domains on the top phase, each lane 10 ns later per lane
    // a mode change may cut clk_axil, so its pulses are no longer checked
    axil_pulse_check = 0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    test_clock_on = 1'b1;
    repeat (3) @(negedge clk_test);
    scan_en = 1'b1;
    begin
      realtime core_edge;
      realtime lane_edge [4];
      @(posedge u_dut.core_clock);
      core_edge = $realtime;
      fork
        @(posedge u_dut.lane_clock[0]) lane_edge[0] = $realtime;
        @(posedge u_dut.lane_clock[1]) lane_edge[1] = $realtime;
        @(posedge u_dut.lane_clock[2]) lane_edge[2] = $realtime;
        @(posedge u_dut.lane_clock[3]) lane_edge[3] = $realtime;
      join
      for (int k = 0; k < 4; k++) begin
        check(lane_edge[k] - core_edge == 10.0 * (k + 1), $sformatf("lane %0d shift edge %0.1f ns after the top", k, lane_edge[k] - core_edge));
      end
    end
    check(scan_out == '0, "scan outputs low in shift");

    // capture: every domain on clk_test
    scan_en = 1'b0;
    repeat (2) @(negedge clk_test);
    begin
      int edges_seen [6];
      for (int i = 0; i < 6; i++) begin
        edges_seen[i] = 0;
      end
      fork
        repeat (4) @(posedge clk_test);
        forever @(posedge u_dut.core_clock) edges_seen[0]++;
        forever @(posedge u_dut.axil_clock) edges_seen[1]++;
        forever @(posedge u_dut.vid_clock) edges_seen[2]++;
        forever @(posedge u_dut.rob_port_b_clock) edges_seen[3]++;
        forever @(posedge u_dut.lane_clock[0]) edges_seen[4]++;
        forever @(posedge u_dut.lane_clock[3]) edges_seen[5]++;
      join_any
      disable fork;
      for (int i = 0; i < 6; i++) begin
        check(edges_seen[i] >= 3 && edges_seen[i] <= 4, $sformatf("clock %0d follows clk_test in capture (%0d edges)", i, edges_seen[i]));
      end
    end

    // test mode: every reset follows rst_core_n alone, without synchronizer delay
    rst_vid_n = 1'b0;
    rst_axil_n = 1'b0;
    #1;
    check(u_dut.vid_rst_n && u_dut.axil_rst_n && u_dut.read_rst_n && u_dut.core_rst_n && (&u_dut.lane_rst_n),
          "video and AXI reset pins ignored in test mode");
    rst_core_n = 1'b0;
    #1;
    check(!u_dut.vid_rst_n && !u_dut.axil_rst_n && !u_dut.read_rst_n && !u_dut.core_rst_n && !(|u_dut.lane_rst_n),
          "every reset asserted by rst_core_n in test mode");
    rst_core_n = 1'b1;
    #1;
    check(u_dut.vid_rst_n && u_dut.axil_rst_n && u_dut.read_rst_n && u_dut.core_rst_n && (&u_dut.lane_rst_n),
          "every reset released with rst_core_n in test mode");
    test_mode = 1'b0;
    test_clock_on = 1'b0;

    if (errors == 0) begin
      $display("PASS ornel_pf_integration_tb");
    end else begin
      $display("FAIL ornel_pf_integration_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL ornel_pf_integration_tb: timeout");
    $finish;
  end

  final begin
    if (errors != 0) begin
      $error("ornel_pf_integration_tb failed");
    end
  end

endmodule
