module ornel_norm_product #(
  parameter logic [16:0] RECIPROCAL = 17'd1820
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic [2:0][17:0]      in_sum,
  input  logic [5:0]            in_weight_sum,
  input  logic [13:0]           in_tag
);

  ornel_lane_norm #(
    .TAG_WIDTH(14)
  ) u_current (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_sum(in_sum),
    .in_weight_sum(in_weight_sum),
    .in_tag(in_tag),
    .out_valid(),
    .out_value(),
    .out_tag()
  );

  // the 1.1 product and rounding
  logic [1:0]  kind;
  logic [34:0] product;
  logic [17:0] half;
  logic [9:0]  expected;

  always_comb begin
    case (RECIPROCAL)
      17'd2731: kind = 2'd1;
      17'd5461: kind = 2'd2;
      17'd10923: kind = 2'd3;
      default: kind = 2'd0;
    endcase
    product = 35'(u_current.product_acc) * 35'(RECIPROCAL);
    half = 18'((19'(product[34:17]) + 19'd1) >> 1);
    expected = (half > 18'd1023) ? 10'd1023 : half[9:0];
  end

  always_comb begin
    assume (u_current.product_kind == kind);
    assert (u_current.product_value == expected);
  end

endmodule
