module ornel_lane_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_en,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail,

  output logic        bist_en_a,
  output logic        bist_en_b,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic [31:0] bist_wdata,
  output logic        bist_compare,
  output logic        bist_expect,
  output logic        bist_clear,
  input  logic [3:0]  bank_fail
);

  logic march_done;

  ornel_march u_march (
    .clk(clk),
    .rst_n(rst_n),
    .start(mbist_start & mbist_en),
    .busy(),
    .done(march_done),
    .bist_en_a(bist_en_a),
    .bist_en_b(bist_en_b),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear)
  );

  // the bank flags hold no reset value, so they are read only once a run has cleared them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= march_done;
      mbist_fail <= march_done & (|bank_fail);
    end
  end

endmodule
