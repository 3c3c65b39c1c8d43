module ornel_clock_divider (
  input  logic clk,
  input  logic core_rst_n,
  output logic divided_clk,
  output logic running,
  output logic started
);

  logic started_q;
  logic divided_q;

  // the stop request is the raw reset pin, so it is synchronized before it can touch the toggle
  ornel_sync u_run_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(core_rst_n),
    .q(running)
  );

  // no asynchronous clear: a stop only holds the output low, so every high phase lasts a full clk period
  always_ff @(posedge clk) begin
    divided_q <= ~divided_q & running;
  end

  assign divided_clk = divided_q;

  // high from the first rising edge of the divided clock until the next stop
  always_ff @(posedge clk) begin
    started_q <= running;
  end

  assign started = started_q;

endmodule
