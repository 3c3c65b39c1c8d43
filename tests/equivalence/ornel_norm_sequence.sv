module ornel_norm_sequence #(
  parameter int TAG_WIDTH = 14,
  parameter int SPACING = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic [2:0][17:0]      in_sum,
  input  logic [5:0]            in_weight_sum,
  input  logic [TAG_WIDTH-1:0]  in_tag
);

  logic                  previous_valid;
  logic [2:0][9:0]       previous_value;
  logic [TAG_WIDTH-1:0]  previous_tag;
  logic                  current_valid;
  logic [2:0][9:0]       current_value;
  logic [TAG_WIDTH-1:0]  current_tag;

  ornel_lane_norm_previous #(
    .TAG_WIDTH(TAG_WIDTH)
  ) u_previous (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_sum(in_sum),
    .in_weight_sum(in_weight_sum),
    .in_tag(in_tag),
    .out_valid(previous_valid),
    .out_value(previous_value),
    .out_tag(previous_tag)
  );

  ornel_lane_norm #(
    .TAG_WIDTH(TAG_WIDTH)
  ) u_current (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_sum(in_sum),
    .in_weight_sum(in_weight_sum),
    .in_tag(in_tag),
    .out_valid(current_valid),
    .out_value(current_value),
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

  // pixels that need the product enter SPACING cycles apart or more
  logic       product_pixel;
  logic [2:0] since_product = 3'd7;

  assign product_pixel = in_valid && !(in_weight_sum inside {6'd1, 6'd2, 6'd4, 6'd8, 6'd16});

  always_ff @(posedge clk) begin
    if (product_pixel && rst_n) begin
      since_product <= 3'd1;
    end else if (since_product != 3'd7) begin
      since_product <= since_product + 3'd1;
    end
  end

  always_comb begin
    if (rst_n && product_pixel) begin
      assume (since_product >= 3'(SPACING));
    end
  end

  // products by a power of two
  logic [16:0] reciprocal;
  logic        by_shift;
  logic [4:0]  shift;

  assign reciprocal = u_previous.reciprocal;
  assign by_shift = (reciprocal & (reciprocal - 17'd1)) == 17'd0;

  always_comb begin
    shift = '0;
    for (int position = 12; position <= 16; position++) begin
      if (reciprocal[position]) shift = 5'(position);
    end
    for (int channel = 0; channel < 3; channel++) begin
      if (by_shift) begin
        assume (u_previous.product[channel] == 35'(in_sum[channel]) << shift);
      end
    end
  end

  // the other products, cut in both units
  // each cut product of the 1.1 unit is kept with its operand for two cycles, and the shared product of
  // the current unit, given the same operand and reciprocal, is that value rounded as 1.1 rounds it
  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic [17:0] acc;
    logic [17:0] high;
  } product_t;

  function automatic logic [1:0] reciprocal_kind(input logic [16:0] value);
    case (value)
      17'd2731: return 2'd1;
      17'd5461: return 2'd2;
      17'd10923: return 2'd3;
      default: return 2'd0;
    endcase
  endfunction

  function automatic logic [9:0] rounded(input logic [17:0] high);
    logic [17:0] half;
    half = 18'((19'(high) + 19'd1) >> 1);
    return (half > 18'd1023) ? 10'd1023 : half[9:0];
  endfunction

  product_t [2:0][2:0] products;
  product_t [1:0][2:0] earlier_products = '0;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      products[0][channel] = '{valid: !by_shift, kind: reciprocal_kind(reciprocal), acc: in_sum[channel],
                               high: u_previous.product[channel][34:17]};
    end
    products[2:1] = earlier_products;
  end

  always_ff @(posedge clk) begin
    earlier_products <= products[1:0];
  end

  always_comb begin
    for (int age = 0; age < 3; age++) begin
      for (int channel = 0; channel < 3; channel++) begin
        if (products[age][channel].valid && products[age][channel].acc == u_current.product_acc
            && products[age][channel].kind == u_current.product_kind) begin
          assume (u_current.product_value == rounded(products[age][channel].high));
        end
      end
    end
  end

  // the 1.1 unit two cycles later
  logic [1:0]                 delayed_valid = '0;
  logic [1:0][2:0][9:0]       delayed_value;
  logic [1:0][TAG_WIDTH-1:0]  delayed_tag;
  logic                       seen = 1'b0;

  always_ff @(posedge clk) begin
    delayed_valid <= {delayed_valid[0], previous_valid};
    delayed_value <= {delayed_value[0], previous_value};
    delayed_tag <= {delayed_tag[0], previous_tag};
    seen <= seen || delayed_valid[1];
  end

  always_comb begin
    if (started) begin
      assert (current_valid == delayed_valid[1]);
      if (current_valid || seen) begin
        assert (current_value == delayed_value[1]);
        assert (current_tag == delayed_tag[1]);
      end
    end
  end

endmodule
