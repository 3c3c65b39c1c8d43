`timescale 1ns/1ps

module ornel_norm_exhaustive_tb;

  localparam int TAG_WIDTH = 14;
  localparam longint VALUES = longint'(1) << 18;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  in_valid;
  logic [2:0][17:0]      in_sum;
  logic [5:0]            in_weight_sum;
  logic [TAG_WIDTH-1:0]  in_tag;

  logic                  previous_valid;
  logic [2:0][9:0]       previous_value;
  logic [TAG_WIDTH-1:0]  previous_tag;
  logic                  current_valid;
  logic [2:0][9:0]       current_value;
  logic [TAG_WIDTH-1:0]  current_tag;

  always #5 clk = !clk;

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

  function automatic logic power_of_two(input logic [6:0] sum);
    return sum inside {7'd1, 7'd2, 7'd4, 7'd8, 7'd16};
  endfunction

  // weight sums first_sum to last_sum
  int unsigned first_sum = 0;
  int unsigned last_sum = 63;

  initial begin
    void'($value$plusargs("first_sum=%d", first_sum));
    void'($value$plusargs("last_sum=%d", last_sum));
  end

  // every accumulator value at every weight sum of the range
  // a pixel that needs the product enters every fourth cycle and the powers of two fill the cycles
  // between, so that both paths share the stages
  logic [6:0]   product_sum = 7'h7f;
  logic [18:0]  product_acc = '0;
  logic [6:0]   shift_sum = 7'h7f;
  logic [18:0]  shift_acc = '0;
  logic [1:0]   phase = '0;
  logic         product_done;
  logic         shift_done;
  logic         take_product;
  logic         take_shift;

  function automatic logic [6:0] next_sum(input logic [6:0] sum, input logic power);
    logic [6:0] next;
    next = sum + 7'd1;
    while (next <= 7'(last_sum) && power_of_two(next) != power) next++;
    return (next <= 7'(last_sum)) ? next : 7'd64;
  endfunction

  assign product_done = (product_sum == 7'd64);
  assign shift_done = (shift_sum == 7'd64);
  assign take_product = rst_n && (phase == 2'd0) && !product_done;
  assign take_shift = rst_n && !take_product && !shift_done;

  always_comb begin
    logic [17:0] acc;
    acc = take_product ? product_acc[17:0] : shift_acc[17:0];
    in_valid = take_product || take_shift;
    in_weight_sum = take_product ? product_sum[5:0] : shift_sum[5:0];
    in_sum = {acc + 18'h2aaaa, acc + 18'h15555, acc};
    in_tag = {in_weight_sum, acc[7:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_sum <= next_sum(7'(first_sum) - 7'd1, 1'b0);
      shift_sum <= next_sum(7'(first_sum) - 7'd1, 1'b1);
    end else begin
      phase <= phase + 2'd1;
      if (take_product) begin
        product_acc <= product_acc + 19'd1;
        if (product_acc == 19'(VALUES - 1)) begin
          product_acc <= '0;
          product_sum <= next_sum(product_sum, 1'b0);
        end
      end
      if (take_shift) begin
        shift_acc <= shift_acc + 19'd1;
        if (shift_acc == 19'(VALUES - 1)) begin
          shift_acc <= '0;
          shift_sum <= next_sum(shift_sum, 1'b1);
        end
      end
    end
  end

  // the 1.1 unit two cycles later
  logic [1:0]                 delayed_valid = '0;
  logic [1:0][2:0][9:0]       delayed_value;
  logic [1:0][TAG_WIDTH-1:0]  delayed_tag;
  logic                       seen = 1'b0;
  longint                     compared = 0;
  longint                     errors = 0;
  longint                     cycles = 0;

  always_ff @(posedge clk) begin
    delayed_valid <= {delayed_valid[0], previous_valid};
    delayed_value <= {delayed_value[0], previous_value};
    delayed_tag <= {delayed_tag[0], previous_tag};
    seen <= seen || delayed_valid[1];
    cycles <= cycles + 1;
    if (cycles >= 4) begin
      if (current_valid !== delayed_valid[1]
          || ((current_valid || seen) && (current_value !== delayed_value[1] || current_tag !== delayed_tag[1]))) begin
        errors <= errors + 1;
        $display("difference at cycle %0d: valid %b values %h tag %h, release 1.1 gave valid %b values %h tag %h",
                 cycles, current_valid, current_value, current_tag, delayed_valid[1], delayed_value[1],
                 delayed_tag[1]);
        if (errors >= 9) $fatal(1, "BENCH FAIL: 10 differences");
      end
      if (current_valid) compared <= compared + 1;
    end
  end

  initial begin
    longint expected;
    expected = longint'(last_sum - first_sum + 1) * VALUES;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (product_done && shift_done);
    repeat (8) @(posedge clk);
    $display("ornel_norm_exhaustive_tb: weight sums %0d to %0d, %0d pixels of three channels compared in %0d cycles",
             first_sum, last_sum, compared, cycles);
    if (errors != 0) begin
      $fatal(1, "BENCH FAIL: %0d differences", errors);
    end else if (compared != expected) begin
      $fatal(1, "BENCH FAIL: %0d of %0d pixels compared", compared, expected);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
