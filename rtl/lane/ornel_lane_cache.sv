module ornel_lane_cache #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,

  input  logic                  fill_wr_valid,
  input  logic [7:0]            fill_wr_addr,
  input  logic [127:0]          fill_wr_data,

  input  logic                  smp_valid,
  input  logic [3:0][7:0]       smp_addr,
  input  logic [TAG_WIDTH-1:0]  smp_tag,

  output logic                  quad_valid,
  output logic [3:0][31:0]      quad_word,
  output logic [TAG_WIDTH-1:0]  quad_tag,

  input  logic                  bist_en_a,
  input  logic                  bist_en_b,
  input  logic                  bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [7:0]            bist_addr,
  input  logic [31:0]           bist_wdata,
  input  logic                  bist_compare,
  input  logic                  bist_expect,
  input  logic                  bist_clear,
  output logic [3:0]            bist_fail
);

  // one bank per pixel parity
  // a word is never read in the cycle it is written, because the tag stage never reads a pending row pair
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    ornel_sram_2p u_bank (
      .clk_a(clk),
      .a_en(fill_wr_valid),
      .a_addr(fill_wr_addr),
      .a_wdata(fill_wr_data[32*bank +: 32]),
      .clk_b(clk),
      .b_en(smp_valid),
      .b_addr(smp_addr[bank]),
      .b_rdata(quad_word[bank]),
      .test_mode(test_mode),
      .bist_en_a(bist_en_a),
      .bist_en_b(bist_en_b),
      .bist_men(bist_men),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr),
      .bist_wdata(bist_wdata),
      .bist_compare(bist_compare),
      .bist_expect(bist_expect),
      .bist_clear(bist_clear),
      .bist_fail(bist_fail[bank])
    );
  end

  // sample fields follow the read through the macro and the capture register
  logic                 read_valid;
  logic [TAG_WIDTH-1:0] read_tag;
  logic                 read_clk;
  logic                 capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      quad_valid <= 1'b0;
    end else begin
      read_valid <= smp_valid;
      quad_valid <= read_valid;
    end
  end

  ornel_clock_gate u_read_gate (
    .clk(clk),
    .enable(smp_valid),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  ornel_clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge read_clk) begin
    read_tag <= smp_tag;
  end

  always_ff @(posedge capture_clk) begin
    quad_tag <= read_tag;
  end

endmodule
