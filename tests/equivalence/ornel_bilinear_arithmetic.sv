module ornel_bilinear_arithmetic #(
  parameter int TAG_WIDTH = 25
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic [3:0][31:0]      in_word,
  input  logic                  in_x0_odd,
  input  logic                  in_y0_odd,
  input  logic                  in_x_edge,
  input  logic                  in_y_edge,
  input  logic [3:0]            in_fx,
  input  logic [3:0]            in_fy,
  input  logic [TAG_WIDTH-1:0]  in_tag
);

  ornel_lane_bilinear_previous #(
    .TAG_WIDTH(TAG_WIDTH)
  ) u_previous (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_word(in_word),
    .in_x0_odd(in_x0_odd),
    .in_y0_odd(in_y0_odd),
    .in_x_edge(in_x_edge),
    .in_y_edge(in_y_edge),
    .in_fx(in_fx),
    .in_fy(in_fy),
    .in_tag(in_tag),
    .out_valid(),
    .out_sample(),
    .out_tag()
  );

  ornel_lane_bilinear #(
    .TAG_WIDTH(TAG_WIDTH)
  ) u_current (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_word(in_word),
    .in_x0_odd(in_x0_odd),
    .in_y0_odd(in_y0_odd),
    .in_x_edge(in_x_edge),
    .in_y_edge(in_y_edge),
    .in_fx(in_fx),
    .in_fy(in_fy),
    .in_tag(in_tag),
    .out_valid(),
    .out_sample(),
    .out_tag()
  );

  // equal operands
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      assume (u_previous.top_left[channel] == u_current.word00[10 * channel +: 10]);
      assume (u_previous.bottom_left[channel] == u_current.word01[10 * channel +: 10]);
      assume (u_previous.top_delta[channel] == u_current.top_delta[channel]);
      assume (u_previous.bottom_delta[channel] == u_current.bottom_delta[channel]);
      assume (u_previous.top_row[channel] == u_current.top_row[channel]);
      assume (u_previous.bottom_row[channel] == u_current.bottom_row[channel]);
    end
    assume (u_previous.rotate_fx == in_fx);
    assume (u_previous.interp_fy == u_current.interp_fy);
  end

  // equal sums and values
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      assert (u_previous.top_sum[channel] == u_current.top_sum[channel]);
      assert (u_previous.bottom_sum[channel] == u_current.bottom_sum[channel]);
      assert (u_previous.vertical[channel] == u_current.vertical[channel]);
    end
  end

endmodule
