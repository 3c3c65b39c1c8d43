module ornel_sram_2p_expect_bit (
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

  ornel_sram_2p u_wrapper (
    .clk_a(clk_a),
    .a_en(a_en),
    .a_addr(a_addr),
    .a_wdata(a_wdata),
    .clk_b(clk_b),
    .b_en(b_en),
    .b_addr(b_addr),
    .b_rdata(b_rdata),
    .test_mode(test_mode),
    .bist_en_a(bist_en_a),
    .bist_en_b(bist_en_b),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_compare(bist_compare),
    .bist_expect({32{bist_expect}}),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

endmodule
