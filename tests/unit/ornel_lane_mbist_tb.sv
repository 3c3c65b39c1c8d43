`timescale 1ns/1ps

module ornel_lane_mbist_tb;
  import ornel_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int errors = 0;

  always #3.75 clk = ~clk;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, what);
    end
  endtask

  logic                   mbist_en = 1'b0;
  logic                   mbist_start = 1'b0;
  logic                   mbist_done;
  logic                   mbist_fail;
  logic                   desc_credit;
  logic                   fill_req_valid;
  logic [7:0]             fill_req_tile_x;
  logic [7:0]             fill_req_tile_y;
  logic [1:0]             fill_req_pair;
  logic                   res_valid;
  logic [11:0]            res_seq;
  logic [31:0]            res_data;
  logic [LANE_CHAINS-1:0] scan_out;

  ornel_lane u_dut (
    .clk_lane(clk),
    .rst_lane_n(rst_n),
    .desc_valid(1'b0),
    .desc_u(16'd0),
    .desc_v(16'd0),
    .desc_dudx(12'd0),
    .desc_dvdx(12'd0),
    .desc_dudy(12'd0),
    .desc_dvdy(12'd0),
    .desc_nx(2'd0),
    .desc_ny(2'd0),
    .desc_seq(12'd0),
    .desc_sof(1'b0),
    .desc_eol(1'b0),
    .desc_credit(desc_credit),
    .fill_req_valid(fill_req_valid),
    .fill_req_tile_x(fill_req_tile_x),
    .fill_req_tile_y(fill_req_tile_y),
    .fill_req_pair(fill_req_pair),
    .fill_req_credit(1'b0),
    .fill_valid(1'b0),
    .fill_data(128'd0),
    .res_valid(res_valid),
    .res_seq(res_seq),
    .res_data(res_data),
    .res_credit(1'b0),
    .cfg_width_tiles(8'd240),
    .cfg_height_tiles(8'd135),
    .cfg_invalidate(1'b0),
    .mbist_en(mbist_en),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  task automatic pulse_start();
    mbist_start = 1'b1;
    @(negedge clk);
    mbist_start = 1'b0;
  endtask

  int cycles;
  int low_cycles;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    check(!mbist_done && !mbist_fail, "mbist flags set out of reset");

    // a start in functional mode
    pulse_start();
    repeat (6000) @(negedge clk);
    check(!mbist_done, "mbist_start outside mbist mode started a march");

    // a run in mbist mode
    mbist_en = 1'b1;
    repeat (4) @(negedge clk);
    pulse_start();
    cycles = 1;
    while (!mbist_done && cycles < 6000) begin
      @(negedge clk);
      cycles++;
    end
    $display("mbist run of %0d cycles", cycles);
    check(cycles >= 2 * 10 * 256 && cycles <= 2 * 10 * 256 + 32, $sformatf("mbist run took %0d cycles", cycles));
    check(!mbist_fail, "mbist fails on good banks");

    // back in functional mode the result stays, and a start is ignored
    mbist_en = 1'b0;
    repeat (4) @(negedge clk);
    check(mbist_done, "mbist_done not held after the run");
    pulse_start();
    low_cycles = 0;
    repeat (6000) begin
      @(negedge clk);
      low_cycles += int'(!mbist_done);
    end
    check(low_cycles == 0, $sformatf("mbist_done low for %0d cycles after a start outside mbist mode", low_cycles));
    check(!mbist_fail, "mbist_fail set without a run");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("watchdog");
    $finish;
  end

endmodule
