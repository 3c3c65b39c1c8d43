`timescale 1ns/1ps

module ornel_norm_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #3.75 clk = ~clk;

  logic             in_valid = 1'b0;
  logic [2:0][17:0] in_sum = '0;
  logic [5:0]       in_weight_sum = '0;
  logic [15:0]      in_tag = '0;
  logic             out_valid;
  logic [2:0][9:0]  out_value;
  logic [15:0]      out_tag;

  ornel_lane_norm #(
    .TAG_WIDTH(16)
  ) u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_sum(in_sum),
    .in_weight_sum(in_weight_sum),
    .in_tag(in_tag),
    .out_valid(out_valid),
    .out_value(out_value),
    .out_tag(out_tag)
  );

  int grid_sums [9] = '{1, 2, 4, 8, 16, 6, 12, 24, 36};

  int cycle = 0;
  int errors = 0;
  int value_checks = 0;
  int tag_checks = 0;
  int valid_checks = 0;
  int pixels = 0;
  int last_product = -100;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      if (errors <= 10) begin
        $error("cycle %0d: %s", cycle, what);
      end
    end
  endtask

  function automatic bit needs_product(int weight_sum);
    return !(weight_sum inside {1, 2, 4, 8, 16});
  endfunction

  // a weight sum that no grid gives is normalized as 36
  function automatic int expected_value(int acc, int weight_sum);
    return ornel_ref_pkg::normalize(acc, ornel_ref_pkg::reciprocal(weight_sum) < 0 ? 36 : weight_sum);
  endfunction

  typedef struct {
    int          due;
    int          weight_sum;
    int          acc [3];
    logic [15:0] tag;
  } pixel_t;

  pixel_t in_flight[$];

  // one clock cycle, then the outputs of the new cycle against the pixels that entered 3 cycles before
  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    in_valid = 1'b0;
    if (in_flight.size() > 0 && in_flight[0].due == cycle) begin
      pixel_t pixel;
      pixel = in_flight.pop_front();
      valid_checks++;
      check(out_valid === 1'b1, $sformatf("no out_valid 3 cycles after the pixel with tag %h", pixel.tag));
      tag_checks++;
      check(out_tag === pixel.tag, $sformatf("out_tag %h, expected %h", out_tag, pixel.tag));
      for (int channel = 0; channel < 3; channel++) begin
        int expected;
        expected = expected_value(pixel.acc[channel], pixel.weight_sum);
        value_checks++;
        check(out_value[channel] === 10'(expected),
              $sformatf("weight sum %0d channel %0d acc %0d gives %0d, expected %0d", pixel.weight_sum, channel,
                        pixel.acc[channel], out_value[channel], expected));
      end
    end else begin
      valid_checks++;
      check(out_valid === 1'b0, "out_valid with no pixel 3 cycles before");
    end
  endtask

  task automatic drive(input int weight_sum, input int acc0, input int acc1, input int acc2);
    pixel_t pixel;
    if (needs_product(weight_sum)) begin
      if (cycle - last_product < 4) begin
        $fatal(1, "bench drives product pixels %0d cycles apart", cycle - last_product);
      end
      last_product = cycle;
    end
    pixel.due = cycle + 3;
    pixel.weight_sum = weight_sum;
    pixel.acc = '{acc0, acc1, acc2};
    pixel.tag = 16'($urandom);
    in_flight.push_back(pixel);
    in_valid = 1'b1;
    in_sum = {18'(acc2), 18'(acc1), 18'(acc0)};
    in_weight_sum = 6'(weight_sum);
    in_tag = pixel.tag;
    pixels++;
    next_cycle();
  endtask

  task automatic idle(input int cycles);
    for (int k = 0; k < cycles; k++) begin
      in_sum = {3{18'($urandom)}};
      in_weight_sum = 6'($urandom);
      in_tag = 16'($urandom);
      next_cycle();
    end
  endtask

  // bounds, the top end and uniform values
  function automatic int random_acc(int weight_sum);
    int top;
    top = 4095 * (needs_product(weight_sum) && ornel_ref_pkg::reciprocal(weight_sum) < 0 ? 36 : weight_sum);
    case ($urandom_range(7))
      0: return 0;
      1: return top;
      2: return $urandom_range(top, top > 64 ? top - 64 : 0);
      default: return $urandom_range(top);
    endcase
  endfunction

  function automatic int random_sum(bit product);
    int weight_sum;
    if (!product) begin
      return grid_sums[$urandom_range(4)];
    end
    if ($urandom_range(15) == 0) begin
      do begin
        weight_sum = $urandom_range(63);
      end while (ornel_ref_pkg::reciprocal(weight_sum) > 0);
      return weight_sum;
    end
    return grid_sums[$urandom_range(8, 5)];
  endfunction

  task automatic drive_random(input bit product);
    int weight_sum;
    weight_sum = random_sum(product);
    drive(weight_sum, random_acc(weight_sum), random_acc(weight_sum), random_acc(weight_sum));
  endtask

  // every accumulator value in every channel, the channels a third of the range apart
  task automatic sweep(input int weight_sum);
    int count;
    int offset;
    count = 4095 * weight_sum + 1;
    offset = count / 3;
    for (int k = 0; k < count; k++) begin
      drive(weight_sum, k, (k + offset) % count, (k + 2 * offset) % count);
      if (needs_product(weight_sum)) begin
        for (int gap = 0; gap < 3; gap++) begin
          if ($urandom_range(1)) begin
            drive_random(1'b0);
          end else begin
            idle(1);
          end
        end
      end
    end
  endtask

  int seed = 1103;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);

    // reset with a falling edge, because the stage registers behind clock gates see no clock in reset
    #1 rst_n = 1'b0;
    repeat (3) next_cycle();
    rst_n = 1'b1;
    idle(4);

    // powers of two back to back, then the product at its minimum spacing with shifts between
    for (int k = 0; k < 9; k++) begin
      sweep(grid_sums[k]);
      idle($urandom_range(4));
    end
    $display("sweep of the nine weight sums: %0d pixels in %0d cycles", pixels, cycle);

    // random mixes with gaps of 0 to 3 cycles
    for (int k = 0; k < 200000; k++) begin
      bit product;
      product = $urandom_range(1);
      if (product && cycle - last_product < 4) begin
        if ($urandom_range(1)) begin
          product = 1'b0;
        end else begin
          idle(4 - (cycle - last_product));
        end
      end
      drive_random(product);
      if ($urandom_range(1)) begin
        idle($urandom_range(3));
      end
    end
    idle(4);
    check(in_flight.size() == 0, $sformatf("%0d pixels never left", in_flight.size()));

    $display("seed %0d, %0d pixels in %0d cycles", seed, pixels, cycle);
    if (errors == 0) begin
      $display("BENCH PASS %0d checks: %0d channel values, %0d tags, out_valid in %0d cycles",
               value_checks + tag_checks + valid_checks, value_checks, tag_checks, valid_checks);
    end else begin
      $fatal(1, "BENCH FAIL %0d errors in %0d checks", errors, value_checks + tag_checks + valid_checks);
    end
    $finish;
  end

endmodule
