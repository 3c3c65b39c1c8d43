module ornel_bilinear_sequence #(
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

  logic                  previous_valid;
  logic [2:0][11:0]      previous_sample;
  logic [TAG_WIDTH-1:0]  previous_tag;
  logic                  current_valid;
  logic [2:0][11:0]      current_sample;
  logic [TAG_WIDTH-1:0]  current_tag;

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
    .out_valid(previous_valid),
    .out_sample(previous_sample),
    .out_tag(previous_tag)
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
    .out_valid(current_valid),
    .out_sample(current_sample),
    .out_tag(current_tag)
  );

  // reset once at the start
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assume (rst_n);
    end
  end

  // horizontal sums and vertical values, cut in both units
  // each value of the current unit is kept with its operands for a cycle, and the 1.1 unit forms that
  // value from the same operands a cycle later
  typedef struct packed {
    logic [9:0]          left;
    logic [10:0]         delta;
    logic [3:0]          fraction;
    logic signed [15:0]  sum;
  } row_t;

  typedef struct packed {
    logic [13:0]         top;
    logic [13:0]         bottom;
    logic [3:0]          fraction;
    logic signed [19:0]  value;
  } column_t;

  row_t [2:0]     formed_top;
  row_t [2:0]     formed_bottom;
  column_t [2:0]  formed_vertical;

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      formed_top[channel] <= '{left: u_current.word00[10 * channel +: 10], delta: u_current.top_delta[channel],
                               fraction: in_fx, sum: u_current.top_sum[channel]};
      formed_bottom[channel] <= '{left: u_current.word01[10 * channel +: 10],
                                  delta: u_current.bottom_delta[channel], fraction: in_fx,
                                  sum: u_current.bottom_sum[channel]};
      formed_vertical[channel] <= '{top: u_current.top_row[channel], bottom: u_current.bottom_row[channel],
                                    fraction: u_current.interp_fy, value: u_current.vertical[channel]};
    end
  end

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      if (u_previous.top_left[channel] == formed_top[channel].left
          && u_previous.top_delta[channel] == formed_top[channel].delta
          && u_previous.rotate_fx == formed_top[channel].fraction) begin
        assume (u_previous.top_sum[channel] == formed_top[channel].sum);
      end
      if (u_previous.bottom_left[channel] == formed_bottom[channel].left
          && u_previous.bottom_delta[channel] == formed_bottom[channel].delta
          && u_previous.rotate_fx == formed_bottom[channel].fraction) begin
        assume (u_previous.bottom_sum[channel] == formed_bottom[channel].sum);
      end
      if (u_previous.top_row[channel] == formed_vertical[channel].top
          && u_previous.bottom_row[channel] == formed_vertical[channel].bottom
          && u_previous.interp_fy == formed_vertical[channel].fraction) begin
        assume (u_previous.vertical[channel] == formed_vertical[channel].value);
      end
    end
  end

  // the current unit one cycle later
  logic                  delayed_valid = 1'b0;
  logic [2:0][11:0]      delayed_sample;
  logic [TAG_WIDTH-1:0]  delayed_tag;
  logic                  seen = 1'b0;

  always_ff @(posedge clk) begin
    delayed_valid <= current_valid;
    delayed_sample <= current_sample;
    delayed_tag <= current_tag;
    seen <= seen || previous_valid;
  end

  always_comb begin
    if (started) begin
      assert (previous_valid == delayed_valid);
      if (previous_valid || seen) begin
        assert (previous_sample == delayed_sample);
        assert (previous_tag == delayed_tag);
      end
    end
  end

endmodule
