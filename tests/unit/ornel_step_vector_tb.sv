`timescale 1ns/1ps

// Every Jacobian term at every grid size against the step vector formula of the specification
// (Subsample positions), step = (term * Q(n) + 256) >>> 9, as the reference model computes it.
// For grids of three and four the magnitude stays below 2,048, which the prefetcher's footprint
// terms rely on.
module ornel_step_vector_tb;

  logic signed [11:0] term;
  logic [1:0]         size;
  logic signed [12:0] step;
  int                 errors = 0;
  int                 largest_wide = 0;

  ornel_lane_step_vector u_step (
    .term(term),
    .size(size),
    .step(step)
  );

  initial begin
    for (int grid = 1; grid <= 4; grid++) begin
      for (int value = -2048; value < 2048; value++) begin
        int expected;
        term = 12'(value);
        size = 2'(grid - 1);
        #1;
        expected = ornel_ref_pkg::step(12'(value), grid);
        if (int'(step) != expected) begin
          errors++;
          if (errors <= 10) begin
            $error("step of term %0d at grid size %0d is %0d, expected %0d", value, grid, step, expected);
          end
        end
        if (grid >= 3) begin
          int magnitude;
          magnitude = step < 0 ? -int'(step) : int'(step);
          if (magnitude > largest_wide) largest_wide = magnitude;
        end
      end
    end
    $display("ornel_step_vector_tb: 16,384 terms and sizes compared, largest magnitude at grids of 3 and 4: %0d",
             largest_wide);
    if (largest_wide >= 2048) begin
      errors++;
      $error("a step at a grid of 3 or 4 reaches %0d, not below 2048", largest_wide);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $fatal(1, "BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
