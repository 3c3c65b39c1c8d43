module ornel_lane_bilinear #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  in_valid,
  input  logic [3:0][31:0]      in_word,
  input  logic                  in_x0_odd,
  input  logic                  in_y0_odd,
  input  logic                  in_x_edge,
  input  logic                  in_y_edge,
  input  logic [3:0]            in_fx,
  input  logic [3:0]            in_fy,
  input  logic [TAG_WIDTH-1:0]  in_tag,

  output logic                  out_valid,
  output logic [2:0][11:0]      out_sample,
  output logic [TAG_WIDTH-1:0]  out_tag
);

  logic interp_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      interp_valid <= in_valid;
      out_valid <= interp_valid;
    end
  end

  logic interp_clk;
  logic vertical_clk;

  ornel_clock_gate u_interp_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(interp_clk)
  );

  ornel_clock_gate u_vertical_gate (
    .clk(clk),
    .enable(interp_valid),
    .test_enable(scan_en),
    .gated_clk(vertical_clk)
  );

  // quad rotation
  // the far column or row at the frame edge repeats the near word, because its bank was not read
  logic [1:0]  near_column;
  logic [1:0]  far_column;
  logic [1:0]  near_row;
  logic [1:0]  far_row;
  logic [29:0] word00;
  logic [29:0] word10;
  logic [29:0] word01;
  logic [29:0] word11;

  assign near_column = {1'b0, in_x0_odd};
  assign far_column = {1'b0, in_x0_odd ^ !in_x_edge};
  assign near_row = {in_y0_odd, 1'b0};
  assign far_row = {in_y0_odd ^ !in_y_edge, 1'b0};
  assign word00 = in_word[near_row | near_column][29:0];
  assign word10 = in_word[near_row | far_column][29:0];
  assign word01 = in_word[far_row | near_column][29:0];
  assign word11 = in_word[far_row | far_column][29:0];

  // horizontal interpolation
  // p0*(16-fx) + p1*fx is formed as p0*16 + (p1-p0)*fx, which needs one product instead of two
  logic [2:0][13:0]        top_row;
  logic [2:0][13:0]        bottom_row;
  logic [3:0]              interp_fy;
  logic [TAG_WIDTH-1:0]    interp_tag;

  logic [2:0][10:0]        top_delta;
  logic [2:0][10:0]        bottom_delta;
  logic signed [2:0][15:0] top_sum;
  logic signed [2:0][15:0] bottom_sum;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      top_delta[channel] = $signed({1'b0, word10[10*channel +: 10]}) - $signed({1'b0, word00[10*channel +: 10]});
      bottom_delta[channel] = $signed({1'b0, word11[10*channel +: 10]}) - $signed({1'b0, word01[10*channel +: 10]});
      top_sum[channel] = $signed({2'b00, word00[10*channel +: 10], 4'd0})
                       + $signed(top_delta[channel]) * $signed({1'b0, in_fx});
      bottom_sum[channel] = $signed({2'b00, word01[10*channel +: 10], 4'd0})
                          + $signed(bottom_delta[channel]) * $signed({1'b0, in_fx});
    end
  end

  always_ff @(posedge interp_clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      top_row[channel] <= top_sum[channel][13:0];
      bottom_row[channel] <= bottom_sum[channel][13:0];
    end
    interp_fy <= in_fy;
    interp_tag <= in_tag;
  end

  // vertical interpolation and rounding to 10.2
  logic signed [2:0][19:0] row_delta;
  logic signed [2:0][19:0] vertical;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      row_delta[channel] = $signed({6'd0, bottom_row[channel]}) - $signed({6'd0, top_row[channel]});
      vertical[channel] = $signed({2'b00, top_row[channel], 4'd0})
                        + $signed(row_delta[channel]) * $signed({1'b0, interp_fy})
                        + 20'sd32;
    end
  end

  always_ff @(posedge vertical_clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      out_sample[channel] <= vertical[channel][17:6];
    end
    out_tag <= interp_tag;
  end

endmodule
