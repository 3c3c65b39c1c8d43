`timescale 1ns/1ps

module ornel_registers_tb;

  logic clk = 1'b0;
  logic rst_axil_n = 1'b0;
  logic rst_n;
  int errors = 0;

  always #7.5 clk = ~clk;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, what);
    end
  endtask

  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  logic [7:0]  budget;
  logic [4:0]  run_length;
  logic [23:0] frame_base;
  logic [7:0]  width_tiles;
  logic [7:0]  height_tiles;
  logic        core_busy = 1'b0;
  logic        mbist_mode = 1'b0;
  logic        seq_error;
  logic        seq_error_clear;
  logic [15:0] underrun_gray = '0;
  logic [6:0]  mbist_status = '0;

  // the reset as the top delivers it: synchronized both ways, with the port closed at the assertion
  logic port_open;

  ornel_sync u_reset_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(rst_axil_n),
    .q(rst_n)
  );

  always_ff @(posedge clk or negedge rst_axil_n) begin
    if (!rst_axil_n) begin
      port_open <= 1'b0;
    end else if (!rst_n) begin
      port_open <= 1'b1;
    end
  end

  ornel_registers u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .port_open(port_open),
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
    .budget(budget),
    .run_length(run_length),
    .frame_base(frame_base),
    .width_tiles(width_tiles),
    .height_tiles(height_tiles),
    .core_busy(core_busy),
    .mbist_mode(mbist_mode),
    .seq_error(seq_error),
    .seq_error_clear(seq_error_clear),
    .underrun_gray(underrun_gray),
    .mbist_status(mbist_status)
  );

  // core side of the sequence error: a sticky flag on the core clock, which runs at twice the
  // rate with coincident rising edges, cleared by the first core cycle of each clear request
  logic core_clk = 1'b1;
  logic error_event = 1'b0;
  logic clear_seen = 1'b0;
  logic core_error = 1'b0;

  always #3.75 core_clk = ~core_clk;

  always @(posedge core_clk) begin
    clear_seen <= seq_error_clear;
    if (error_event) begin
      core_error <= 1'b1;
    end else if (seq_error_clear && !clear_seen) begin
      core_error <= 1'b0;
    end
  end

  assign seq_error = core_error;

  task automatic raise_error(input bit middle);
    @(posedge clk);
    if (middle) begin
      @(posedge core_clk);
    end
    #0.5;
    error_event = 1'b1;
    @(posedge core_clk);
    #0.5;
    error_event = 1'b0;
  endtask

  // handshakes seen at each edge
  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        b_fire;
  logic        r_fire;
  logic [31:0] r_seen;
  logic [1:0]  r_resp_seen;
  logic [1:0]  b_resp_seen;
  realtime     last_edge;

  always @(posedge clk) begin
    last_edge = $realtime;
    aw_fire = awvalid & awready;
    w_fire = wvalid & wready;
    ar_fire = arvalid & arready;
    b_fire = bvalid & bready;
    r_fire = rvalid & rready;
    if (r_fire) begin
      r_seen = rdata;
      r_resp_seen = rresp;
    end
    if (b_fire) begin
      b_resp_seen = bresp;
    end
    if (!rst_n) begin
      check(!(aw_fire | w_fire | ar_fire | b_fire | r_fire), "handshake while in reset");
      check(!(awready | wready | arready | bvalid | rvalid), "ready or valid while in reset");
    end
  end

  // core-facing values may only change on a clk edge
  always @(budget or run_length or frame_base or width_tiles or height_tiles) begin
    if ($realtime > 0) begin
      check($realtime == last_edge, "core-facing register changed away from a clk edge");
    end
  end

  task automatic wait_flag(ref logic flag, input string what);
    int cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (!flag && cycles < 50);
    check(flag, what);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    bit aw_done = 0;
    bit w_done = 0;
    int cycles = 0;
    @(negedge clk);
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    while (!(aw_done && w_done) && cycles < 50) begin
      @(negedge clk);
      cycles++;
      if (aw_fire) begin
        aw_done = 1;
        awvalid = 1'b0;
      end
      if (w_fire) begin
        w_done = 1;
        wvalid = 1'b0;
      end
    end
    check(aw_done && w_done, "write address and data accepted");
    bready = 1'b1;
    wait_flag(b_fire, "write response");
    check(b_resp_seen == 2'b00, "write response OKAY");
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge clk);
    arvalid = 1'b1;
    araddr = address;
    wait_flag(ar_fire, "read address accepted");
    arvalid = 1'b0;
    rready = 1'b1;
    wait_flag(r_fire, "read data");
    check(r_resp_seen == 2'b00, "read response OKAY");
    rready = 1'b0;
    data = r_seen;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    axi_read(address, value);
    if (value !== expected) begin
      errors++;
      $display("ERROR at %0t: %s read 0x%08h, expected 0x%08h", $time, what, value, expected);
    end
  endtask

  // video clock side of the underrun count
  logic       vid_clk = 1'b0;
  logic       count_enable = 1'b0;
  logic [15:0] underrun_binary = '0;

  always #6.734 vid_clk = ~vid_clk;

  always @(posedge vid_clk) begin
    if (count_enable) begin
      underrun_binary <= underrun_binary + 16'd1;
    end
    underrun_gray <= underrun_binary ^ (underrun_binary >> 1);
  end

  logic [31:0] value;
  logic [31:0] previous;

  initial begin
    repeat (4) @(negedge clk);
    rst_axil_n = 1'b1;
    repeat (3) @(negedge clk);

    // reset values
    expect_read(12'h000, 32'h4F50_0101, "ID");
    expect_read(12'h004, 32'h0000_0000, "CONTROL");
    expect_read(12'h008, 32'h0000_0038, "BUDGET");
    expect_read(12'h00C, 32'h0000_0008, "RUN");
    expect_read(12'h010, 32'h0000_0000, "FRAME_BASE");
    expect_read(12'h014, 32'h0000_87F0, "FRAME_SIZE");
    expect_read(12'h018, 32'h0000_0000, "STATUS");
    expect_read(12'h01C, 32'h0000_0000, "ERROR");
    expect_read(12'h020, 32'h0000_0000, "UNDERRUN");
    expect_read(12'h024, 32'h0000_0000, "MBIST");
    expect_read(12'h028, 32'h0000_0000, "unmapped 0x028");
    expect_read(12'hFFC, 32'h0000_0000, "unmapped 0xFFC");
    check(budget == 8'd56 && run_length == 5'd8 && frame_base == 24'd0, "core-facing reset values");
    check(width_tiles == 8'd240 && height_tiles == 8'd135, "frame size reset values");

    // writes and read back
    axi_write(12'h008, 32'hFFFF_FF81, 4'hF);
    expect_read(12'h008, 32'h0000_0081, "BUDGET after write");
    check(budget == 8'h81, "budget output");
    axi_write(12'h00C, 32'hFFFF_FFFF, 4'hF);
    expect_read(12'h00C, 32'h0000_001F, "RUN after write");
    axi_write(12'h010, 32'h1234_56FF, 4'hF);
    expect_read(12'h010, 32'h1234_5600, "FRAME_BASE after write");
    check(frame_base == 24'h123456, "frame base output");
    axi_write(12'h010, 32'hAB00_0000, 4'b1000);
    expect_read(12'h010, 32'hAB34_5600, "FRAME_BASE after byte write");
    axi_write(12'h014, 32'h0000_1122, 4'b0001);
    expect_read(12'h014, 32'h0000_8722, "FRAME_SIZE after low byte write");
    axi_write(12'h014, 32'h0000_4400, 4'b0010);
    expect_read(12'h014, 32'h0000_4422, "FRAME_SIZE after high byte write");
    axi_write(12'h004, 32'hFFFF_FFFF, 4'hF);
    expect_read(12'h004, 32'h0000_0000, "CONTROL holds no field");
    axi_write(12'h000, 32'h0000_0000, 4'hF);
    expect_read(12'h000, 32'h4F50_0101, "ID is read only");
    axi_write(12'h030, 32'hFFFF_FFFF, 4'hF);
    expect_read(12'h030, 32'h0000_0000, "unmapped write ignored");
    axi_write(12'h008, 32'h0000_0022, 4'b0000);
    expect_read(12'h008, 32'h0000_0081, "BUDGET with no strobe");

    // address before data, then data before address
    @(negedge clk);
    awvalid = 1'b1;
    awaddr = 12'h008;
    wait_flag(aw_fire, "lone write address accepted");
    awvalid = 1'b0;
    repeat (3) @(negedge clk);
    check(!bvalid, "no response before write data");
    check(budget == 8'h81, "no write before write data");
    wvalid = 1'b1;
    wdata = 32'h0000_0042;
    wstrb = 4'hF;
    wait_flag(w_fire, "late write data accepted");
    wvalid = 1'b0;
    bready = 1'b1;
    wait_flag(b_fire, "response after late data");
    bready = 1'b0;
    check(budget == 8'h42, "write with late data");

    @(negedge clk);
    wvalid = 1'b1;
    wdata = 32'h0000_0013;
    wstrb = 4'hF;
    wait_flag(w_fire, "lone write data accepted");
    wvalid = 1'b0;
    repeat (3) @(negedge clk);
    check(!bvalid, "no response before write address");
    awvalid = 1'b1;
    awaddr = 12'h00C;
    wait_flag(aw_fire, "late write address accepted");
    awvalid = 1'b0;
    bready = 1'b1;
    wait_flag(b_fire, "response after late address");
    bready = 1'b0;
    check(run_length == 5'h13, "write with late address");

    // read and write of one register at one edge
    @(negedge clk);
    awvalid = 1'b1;
    awaddr = 12'h008;
    wvalid = 1'b1;
    wdata = 32'h0000_0077;
    wstrb = 4'hF;
    arvalid = 1'b1;
    araddr = 12'h008;
    @(negedge clk);
    check(aw_fire && w_fire && ar_fire, "write and read accepted at one edge");
    check(budget == 8'h77, "write wins for the stored value");
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    rready = 1'b1;
    bready = 1'b1;
    @(negedge clk);
    check(r_fire && b_fire, "both responses");
    check(r_seen == 32'h0000_0042, "read at the write edge returns the old value");
    rready = 1'b0;
    bready = 1'b0;
    expect_read(12'h008, 32'h0000_0077, "BUDGET after the same-edge write");

    // the same with the address held and the data arriving beside the read
    @(negedge clk);
    awvalid = 1'b1;
    awaddr = 12'h010;
    wait_flag(aw_fire, "held write address");
    awvalid = 1'b0;
    @(negedge clk);
    wvalid = 1'b1;
    wdata = 32'h0102_0300;
    wstrb = 4'hF;
    arvalid = 1'b1;
    araddr = 12'h010;
    @(negedge clk);
    check(w_fire && ar_fire, "data and read at one edge");
    wvalid = 1'b0;
    arvalid = 1'b0;
    rready = 1'b1;
    bready = 1'b1;
    @(negedge clk);
    check(r_fire && r_seen == 32'hAB34_5600, "read beside held-address write returns the old value");
    rready = 1'b0;
    bready = 1'b0;
    expect_read(12'h010, 32'h0102_0300, "FRAME_BASE after held-address write");

    // status inputs
    core_busy = 1'b1;
    expect_read(12'h018, 32'h0000_0001, "STATUS busy");
    mbist_mode = 1'b1;
    core_busy = 1'b0;
    expect_read(12'h018, 32'h0000_0002, "STATUS mbist mode");
    mbist_mode = 1'b0;
    mbist_status = 7'b1010_011;
    expect_read(12'h024, 32'h0000_0053, "MBIST status");
    mbist_status = 7'd0;

    // sequence error at both phases of the core clock
    raise_error(0);
    expect_read(12'h01C, 32'h0000_0001, "ERROR set at the clk edge phase");
    axi_write(12'h01C, 32'h0000_0000, 4'hF);
    expect_read(12'h01C, 32'h0000_0001, "ERROR kept by a write of zero");
    axi_write(12'h01C, 32'h0000_0001, 4'hF);
    expect_read(12'h01C, 32'h0000_0000, "ERROR cleared by a write of one");
    raise_error(1);
    expect_read(12'h01C, 32'h0000_0001, "ERROR set at the middle phase");

    // a new error in either core cycle of the clear survives it
    for (int phase = 0; phase < 2; phase++) begin
      @(negedge clk);
      awvalid = 1'b1;
      awaddr = 12'h01C;
      wvalid = 1'b1;
      wdata = 32'h0000_0001;
      wstrb = 4'hF;
      @(posedge clk);
      if (phase == 1) begin
        @(posedge core_clk);
      end
      #0.5;
      error_event = 1'b1;
      @(posedge core_clk);
      #0.5;
      error_event = 1'b0;
      check(seq_error_clear || phase == 1, "clear request follows the write");
      @(negedge clk);
      awvalid = 1'b0;
      wvalid = 1'b0;
      bready = 1'b1;
      wait_flag(b_fire, "clear response");
      bready = 1'b0;
      expect_read(12'h01C, 32'h0000_0001, $sformatf("ERROR set beside its clear, core cycle %0d", phase));
    end
    axi_write(12'h01C, 32'h0000_0001, 4'hF);
    expect_read(12'h01C, 32'h0000_0000, "ERROR cleared again");

    // the clear request lasts exactly one clk period
    begin
      int high_edges = 0;
      fork
        axi_write(12'h01C, 32'h0000_0001, 4'hF);
        repeat (12) begin
          @(posedge core_clk);
          high_edges += seq_error_clear;
        end
      join
      check(high_edges == 2, $sformatf("clear request seen by %0d core edges", high_edges));
    end

    // underrun count through the Gray synchronizer
    count_enable = 1'b1;
    previous = 0;
    for (int i = 0; i < 40; i++) begin
      axi_read(12'h020, value);
      check(value >= previous, "underrun count never steps back");
      check(value <= {16'd0, underrun_binary}, "underrun count never runs ahead");
      previous = value;
    end
    count_enable = 1'b0;
    repeat (4) @(negedge clk);
    expect_read(12'h020, {16'd0, underrun_binary}, "UNDERRUN after counting");
    check(underrun_binary > 16'd20, "underrun counter ran");

    // AXI reset with a write address held and a value on the core side
    raise_error(1);
    axi_write(12'h008, 32'h0000_0063, 4'hF);
    @(negedge clk);
    awvalid = 1'b1;
    awaddr = 12'h00C;
    wait_flag(aw_fire, "write address before reset");
    awvalid = 1'b0;
    #3;
    rst_axil_n = 1'b0;
    #0.1;
    check(!awready && !wready && !arready && !bvalid && !rvalid, "every handshake blocked at reset assertion");
    check(budget == 8'h63, "registers keep their value until the next clk edge");
    arvalid = 1'b1;
    araddr = 12'h008;
    @(posedge clk);
    #0.1;
    check(budget == 8'h63, "registers keep their value until the synchronized clear");
    repeat (2) @(posedge clk);
    #0.1;
    check(budget == 8'd56 && run_length == 5'd8, "registers cleared at the third clk edge of reset");
    repeat (2) @(negedge clk);
    rst_axil_n = 1'b1;

    // the read held through reset is taken at the second edge after the synchronized release, because the
    // handshakes open one edge after the clear
    while (!rst_n) begin
      @(negedge clk);
      check(!ar_fire, "no read accepted in reset");
    end
    @(negedge clk);
    check(!ar_fire, "no read accepted in the first cycle after reset");
    @(negedge clk);
    check(ar_fire, "read accepted in the second cycle after reset");
    arvalid = 1'b0;
    rready = 1'b1;
    wait_flag(r_fire, "read after reset");
    rready = 1'b0;
    check(r_seen == 32'h0000_0038, "read after reset returns the reset value");
    expect_read(12'h01C, 32'h0000_0000, "ERROR back at its reset value");

    // the write address taken before reset is gone
    @(negedge clk);
    wvalid = 1'b1;
    wdata = 32'h0000_0003;
    wstrb = 4'hF;
    wait_flag(w_fire, "write data after reset");
    wvalid = 1'b0;
    repeat (4) @(negedge clk);
    check(!bvalid, "write address from before reset was dropped");
    check(run_length == 5'd8, "no write from a dropped address");
    awvalid = 1'b1;
    awaddr = 12'h008;
    wait_flag(aw_fire, "address for the waiting data");
    awvalid = 1'b0;
    bready = 1'b1;
    wait_flag(b_fire, "response after reset");
    bready = 1'b0;
    check(budget == 8'd3 && run_length == 5'd8, "write after reset lands at its own address");

    // AXI reset with responses pending
    @(negedge clk);
    arvalid = 1'b1;
    araddr = 12'h000;
    awvalid = 1'b1;
    awaddr = 12'h00C;
    wvalid = 1'b1;
    wdata = 32'h0000_0005;
    @(negedge clk);
    check(ar_fire && aw_fire && w_fire, "requests taken before reset");
    arvalid = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    @(negedge clk);
    check(rvalid && bvalid, "responses pending");
    rst_axil_n = 1'b0;
    #0.1;
    check(!rvalid && !bvalid, "responses withdrawn at reset");
    repeat (3) @(negedge clk);
    rst_axil_n = 1'b1;
    rready = 1'b1;
    bready = 1'b1;
    repeat (5) @(negedge clk);
    check(!r_fire && !b_fire && !rvalid && !bvalid, "no stale response after reset");
    rready = 1'b0;
    bready = 1'b0;
    expect_read(12'h00C, 32'h0000_0008, "RUN back at its reset value");
    axi_write(12'h00C, 32'h0000_0004, 4'hF);
    expect_read(12'h00C, 32'h0000_0004, "RUN written after reset");

    if (errors == 0) begin
      $display("PASS ornel_registers_tb");
    end else begin
      $display("FAIL ornel_registers_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #500us;
    $display("FAIL ornel_registers_tb: timeout");
    $finish;
  end

  final begin
    if (errors != 0) begin
      $error("ornel_registers_tb failed");
    end
  end

endmodule
