module ornel_lane_norm #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  in_valid,
  input  logic [2:0][17:0]      in_sum,
  input  logic [5:0]            in_weight_sum,
  input  logic [TAG_WIDTH-1:0]  in_tag,

  output logic                  out_valid,
  output logic [2:0][9:0]       out_value,
  output logic [TAG_WIDTH-1:0]  out_tag
);

  // out = min(1023, (acc * R[S] + 2^17) >> 18), with R[S] as ornel_pkg::norm_recip gives it
  // Five of the nine reciprocals are powers of two, 2^(16 - k), for which the result is a rounded shift
  // by k + 2. The other four follow from 1820 * acc:
  //   1820 = 4 * 7 * 65    5461 = 3 * 1820 + 1    10923 = 2 * 5461 + 1    2731 = (5461 + 1) / 2
  // A weight sum that no grid gives takes 1820, as in norm_recip.
  typedef enum logic [1:0] {
    RECIP_1820,
    RECIP_2731,
    RECIP_5461,
    RECIP_10923
  } recip_kind_e;

  typedef struct packed {
    logic        by_shift;
    logic [2:0]  shift;
    recip_kind_e kind;
  } recip_t;

  function automatic recip_t decode(input logic [5:0] weight_sum);
    decode = '{by_shift: 1'b1, shift: 3'd0, kind: RECIP_1820};
    case (weight_sum)
      6'd1: decode.shift = 3'd0;
      6'd2: decode.shift = 3'd1;
      6'd4: decode.shift = 3'd2;
      6'd8: decode.shift = 3'd3;
      6'd16: decode.shift = 3'd4;
      6'd6: begin decode.by_shift = 1'b0; decode.kind = RECIP_10923; end
      6'd12: begin decode.by_shift = 1'b0; decode.kind = RECIP_5461; end
      6'd24: begin decode.by_shift = 1'b0; decode.kind = RECIP_2731; end
      default: decode.by_shift = 1'b0;
    endcase
  endfunction

  function automatic logic [9:0] clamp(input logic [18:0] value);
    clamp = (value > 19'd1023) ? 10'd1023 : value[9:0];
  endfunction

  function automatic logic [9:0] shifted(input logic [17:0] acc, input logic [2:0] shift);
    logic [18:0] rounded;
    rounded = (19'(acc) + (19'd2 << shift)) >> (shift + 3'd2);
    shifted = clamp(rounded);
  endfunction

  function automatic logic [9:0] multiplied(input logic [17:0] acc, input recip_kind_e kind);
    logic [35:0] wide;
    logic [35:0] times_7;
    logic [35:0] times_1820;
    logic [35:0] times_5461;
    logic [35:0] rounded;
    wide = 36'(acc);
    times_7 = (wide << 3) - wide;
    times_1820 = ((times_7 << 6) + times_7) << 2;
    times_5461 = (times_1820 << 1) + times_1820 + wide;
    case (kind)
      RECIP_2731: rounded = (times_5461 + wide + 36'h40000) >> 1;
      RECIP_5461: rounded = times_5461 + 36'h20000;
      RECIP_10923: rounded = (times_5461 << 1) + wide + 36'h20000;
      default: rounded = times_1820 + 36'h20000;
    endcase
    multiplied = clamp(19'(rounded[35:18]));
  endfunction

  // One product serves the three channels, one channel a cycle, so a pixel takes three stages. A
  // weight sum that needs the product comes only with 4 or more subsamples, so such pixels enter at
  // least four cycles apart and never meet in the stages. A power of two is a shift, which each stage
  // forms for its own channel, so a 1x1 pixel can enter every cycle.
  logic                 first_valid;
  recip_t               first_recip;
  logic [9:0]           first_value;
  logic [1:0][17:0]     first_sum;
  logic [TAG_WIDTH-1:0] first_tag;

  logic                 second_valid;
  recip_t               second_recip;
  logic [1:0][9:0]      second_value;
  logic [17:0]          second_sum;
  logic [TAG_WIDTH-1:0] second_tag;

  recip_t               in_recip;
  logic                 product_in;
  logic                 product_first;
  logic                 product_second;
  logic [17:0]          product_acc;
  recip_kind_e          product_kind;
  logic [9:0]           product_value;

  assign in_recip = decode(in_weight_sum);
  assign product_in = !in_recip.by_shift;
  assign product_first = first_valid && !first_recip.by_shift;
  assign product_second = second_valid && !second_recip.by_shift;

  // shared product
  always_comb begin
    case (1'b1)
      product_first: begin
        product_acc = first_sum[0];
        product_kind = first_recip.kind;
      end
      product_second: begin
        product_acc = second_sum;
        product_kind = second_recip.kind;
      end
      default: begin
        product_acc = in_sum[0];
        product_kind = in_recip.kind;
      end
    endcase
  end

  assign product_value = multiplied(product_acc, product_kind);

  // stage valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      first_valid <= in_valid;
      second_valid <= first_valid;
      out_valid <= second_valid;
    end
  end

  logic first_clk;
  logic second_clk;
  logic out_clk;

  ornel_clock_gate u_first_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  ornel_clock_gate u_second_gate (
    .clk(clk),
    .enable(first_valid),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  ornel_clock_gate u_out_gate (
    .clk(clk),
    .enable(second_valid),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  // channel 0
  always_ff @(posedge first_clk) begin
    first_recip <= in_recip;
    first_value <= product_in ? product_value : shifted(in_sum[0], in_recip.shift);
    first_sum <= in_sum[2:1];
    first_tag <= in_tag;
  end

  // channel 1
  always_ff @(posedge second_clk) begin
    second_recip <= first_recip;
    second_value[0] <= first_value;
    second_value[1] <= product_first ? product_value : shifted(first_sum[0], first_recip.shift);
    second_sum <= first_sum[1];
    second_tag <= first_tag;
  end

  // channel 2
  always_ff @(posedge out_clk) begin
    out_value[0] <= second_value[0];
    out_value[1] <= second_value[1];
    out_value[2] <= product_second ? product_value : shifted(second_sum, second_recip.shift);
    out_tag <= second_tag;
  end

  // a second pixel that needs the product would take it from the one ahead
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   !(in_valid && product_in && (product_first || product_second)))
    else $error("normalizer product taken by two pixels");

endmodule
