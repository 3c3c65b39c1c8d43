module ornel_sram_2p (
  input  logic        clk_a,
  input  logic        a_en,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic        clk_b,
  input  logic        b_en,
  input  logic [7:0]  b_addr,
  output logic [31:0] b_rdata,
  input  logic        test_mode,
  input  logic        bist_en_a,
  input  logic        bist_en_b,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  input  logic        bist_compare,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic [31:0] bypass_data;
  logic [31:0] a_capture;
  logic [31:0] b_capture;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk_a),
    .A_MEN(a_en),
    .A_WEN(a_en),
    .A_REN(1'b0),
    .A_ADDR(a_addr),
    .A_DIN(a_wdata),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk_a),
    .A_BIST_EN(bist_en_a),
    .A_BIST_MEN(bist_men & bist_en_a),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_wdata),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk_b),
    .B_MEN(b_en),
    .B_WEN(1'b0),
    .B_REN(b_en),
    .B_ADDR(b_addr),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(clk_b),
    .B_BIST_EN(bist_en_b),
    .B_BIST_MEN(bist_men & bist_en_b),
    .B_BIST_WEN(bist_wen),
    .B_BIST_REN(bist_ren),
    .B_BIST_ADDR(bist_addr),
    .B_BIST_DIN(bist_wdata),
    .B_BIST_BM({32{1'b1}})
  );

  // memory bypass for scan
  assign bypass_data = a_wdata
                     ^ bist_wdata
                     ^ {a_addr, b_addr, bist_addr,
                        a_en, b_en, bist_en_a, bist_en_b,
                        bist_men, bist_wen, bist_ren, 1'b0};

  // read data capture
  always_ff @(posedge clk_b) begin
    b_capture <= test_mode ? bypass_data : b_dout;
  end

  always_ff @(posedge clk_a) begin
    a_capture <= test_mode ? bypass_data : a_dout;
  end

  assign b_rdata = b_capture;

  // expected data follows the read to the capture register
  // one delay line on port A's clock serves both ports, because the memory test runs both ports on one clock
  logic        expect_issue;
  logic        expect_check;

  always_ff @(posedge clk_a) begin
    expect_issue <= bist_expect;
    expect_check <= expect_issue;
  end

  // port A compare
  logic a_compare_issue;
  logic a_compare_check;
  logic a_fail;

  always_ff @(posedge clk_a) begin
    a_compare_issue <= bist_compare & bist_en_a;
    a_compare_check <= a_compare_issue;
    if (bist_clear) begin
      a_fail <= 1'b0;
    end else if (a_compare_check && a_capture != {32{expect_check}}) begin
      a_fail <= 1'b1;
    end
  end

  // port B compare
  logic b_compare_issue;
  logic b_compare_check;
  logic b_fail;

  always_ff @(posedge clk_b) begin
    b_compare_issue <= bist_compare & bist_en_b;
    b_compare_check <= b_compare_issue;
    if (bist_clear) begin
      b_fail <= 1'b0;
    end else if (b_compare_check && b_capture != {32{expect_check}}) begin
      b_fail <= 1'b1;
    end
  end

  assign bist_fail = a_fail | b_fail;

endmodule
