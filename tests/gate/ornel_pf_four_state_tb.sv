module ornel_pf_four_state_tb;

  localparam int CHAINS = 4 * ornel_pkg::LANE_CHAINS;
  localparam realtime CORE_PERIOD = 7.5ns;
  localparam realtime VID_PERIOD = 13.468ns;
  localparam realtime TEST_PERIOD = 10ns;
  localparam realtime RESET_LENGTH = 225ns;
  localparam realtime SETTLE = 75ns;
  localparam realtime WINDOW = 300ns;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic fs_req_valid;
  logic fs_req_ready = 1'b1;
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
  logic clk_vid = 1'b0;
  logic rst_vid_n = 1'b1;
  logic vid_valid;
  logic vid_ready = 1'b1;
  logic [9:0] vid_y;
  logic [9:0] vid_cb;
  logic [9:0] vid_cr;
  logic vid_sof;
  logic vid_eol;
  logic clk_axil;
  logic rst_axil_n = 1'b1;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic clk_test = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic mbist_en = 1'b0;
  logic mbist_start = 1'b0;
  logic mbist_done;
  logic mbist_fail;

  ornel_pf dut (.*);

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(TEST_PERIOD / 2) clk_test = ~clk_test;

  initial begin
    #1.713ns;
    forever #(VID_PERIOD / 2) clk_vid = ~clk_vid;
  end

  int errors = 0;
  int phase_errors = 0;
  bit all_known = 1'b0;
  logic [31:0] id_value = 32'h4F50_0101;
  bit checking = 1'b0;
  int samples = 0;
  string phase = "before the power-on reset";

  function automatic void fail(string message);
    errors++;
    phase_errors++;
    if (phase_errors <= 5) $display("FAIL at %0.3f ns %s: %s", $realtime / 1ns, phase, message);
  endfunction

  // unknown outputs
  // data outputs count only while their valid is high, unless +all_known is given
  task automatic check_outputs();
    if ($isunknown(fs_req_valid)) fail("fs_req_valid unknown");
    if ($isunknown(fs_rsp_ready)) fail("fs_rsp_ready unknown");
    if ($isunknown(desc_ready)) fail("desc_ready unknown");
    if ($isunknown(vid_valid)) fail("vid_valid unknown");
    if ($isunknown(clk_axil)) fail("clk_axil unknown");
    if ($isunknown(s_axil_awready)) fail("s_axil_awready unknown");
    if ($isunknown(s_axil_wready)) fail("s_axil_wready unknown");
    if ($isunknown(s_axil_bvalid)) fail("s_axil_bvalid unknown");
    if ($isunknown(s_axil_arready)) fail("s_axil_arready unknown");
    if ($isunknown(s_axil_rvalid)) fail("s_axil_rvalid unknown");
    if ($isunknown(mbist_done)) fail("mbist_done unknown");
    if ($isunknown(mbist_fail)) fail("mbist_fail unknown");
    if ($isunknown(scan_out)) fail("scan_out unknown");

    if ((all_known || fs_req_valid === 1'b1) && $isunknown(fs_req_addr)) fail("fs_req_addr unknown");
    if ((all_known || vid_valid === 1'b1) && $isunknown({vid_y, vid_cb, vid_cr})) fail("vid_y, vid_cb or vid_cr unknown");
    if ((all_known || vid_valid === 1'b1) && $isunknown(vid_sof)) fail("vid_sof unknown");
    if ((all_known || vid_valid === 1'b1) && $isunknown(vid_eol)) fail("vid_eol unknown");
    if ((all_known || s_axil_bvalid === 1'b1) && $isunknown(s_axil_bresp)) fail("s_axil_bresp unknown");
    if ((all_known || s_axil_rvalid === 1'b1) && $isunknown({s_axil_rdata, s_axil_rresp})) fail("s_axil_rdata or s_axil_rresp unknown");
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      check_outputs();
      samples++;
    end
  end

  // the runner compares these lines between start states
  task automatic print_state(string name);
    $display("state after the %s reset: fs_req_valid %b fs_rsp_ready %b desc_ready %b vid_valid %b clk_axil %b awready %b wready %b bvalid %b arready %b rvalid %b mbist_done %b mbist_fail %b",
             name, fs_req_valid, fs_rsp_ready, desc_ready, vid_valid, clk_axil, s_axil_awready, s_axil_wready,
             s_axil_bvalid, s_axil_arready, s_axil_rvalid, mbist_done, mbist_fail);
  endtask

  // no transfer is pending after any reset, since nothing was sent
  task automatic check_idle();
    if (fs_req_valid !== 1'b0) fail("fs_req_valid not low");
    if (vid_valid !== 1'b0) fail("vid_valid not low");
    if (s_axil_bvalid !== 1'b0) fail("s_axil_bvalid not low");
    if (s_axil_rvalid !== 1'b0) fail("s_axil_rvalid not low");
    if (mbist_done !== 1'b0) fail("mbist_done not low");
    if (mbist_fail !== 1'b0) fail("mbist_fail not low");
  endtask

  task automatic read_id();
    int waited;
    @(posedge clk_axil);
    #1ns;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = 12'h000;
    waited = 0;
    do begin
      @(posedge clk_axil);
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < 40);
    #1ns;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    do begin
      @(posedge clk_axil);
      waited++;
    end while (s_axil_rvalid !== 1'b1 && waited < 80);
    if (s_axil_rvalid !== 1'b1) begin
      fail("no read response for the ID register");
    end else if (s_axil_rdata !== id_value || s_axil_rresp !== 2'b00) begin
      fail($sformatf("ID read gave %h with response %b", s_axil_rdata, s_axil_rresp));
    end
    #1ns;
    s_axil_rready = 1'b0;
  endtask

  // a window with too few samples fails, so the check cannot pass without running
  task automatic check_window(realtime length, int first_sample);
    if (samples - first_sample < int'(length / CORE_PERIOD) - 1) fail("too few samples in the window");
  endtask

  task automatic hold_reset(string name);
    int first_sample;
    phase = {"during the ", name, " reset"};
    phase_errors = 0;
    #SETTLE;
    first_sample = samples;
    checking = 1'b1;
    #(RESET_LENGTH - SETTLE);
    checking = 1'b0;
    check_window(RESET_LENGTH - SETTLE, first_sample);
  endtask

  task automatic judge(string name);
    int first_sample;
    phase = {"after the ", name, " reset"};
    phase_errors = 0;
    #SETTLE;
    print_state(name);
    check_idle();
    first_sample = samples;
    checking = 1'b1;
    fork
      read_id();
      #WINDOW;
    join
    checking = 1'b0;
    check_window(WINDOW, first_sample);
  endtask

  initial begin
    all_known = $test$plusargs("all_known");
    // +id=HEX for a release with another ID
    if ($value$plusargs("id=%h", id_value)) $display("ID expected %h", id_value);

    #1ns;
    rst_core_n = 1'b0;
    rst_vid_n = 1'b0;
    rst_axil_n = 1'b0;
    hold_reset("power-on");
    rst_axil_n = 1'b1;
    #10.3ns;
    rst_vid_n = 1'b1;
    #10.3ns;
    rst_core_n = 1'b1;
    judge("power-on");

    rst_vid_n = 1'b0;
    hold_reset("video");
    rst_vid_n = 1'b1;
    judge("video");

    rst_axil_n = 1'b0;
    hold_reset("AXI4-Lite");
    rst_axil_n = 1'b1;
    judge("AXI4-Lite");

    rst_core_n = 1'b0;
    hold_reset("core");
    rst_core_n = 1'b1;
    judge("core");

    if (errors == 0) begin
      $display("FOUR STATE PASS: outputs known during and after four resets, %0d samples", samples);
    end else begin
      $display("FOUR STATE FAIL: %0d errors", errors);
      $error("unknown or wrong outputs after reset");
    end
    $finish;
  end

endmodule
