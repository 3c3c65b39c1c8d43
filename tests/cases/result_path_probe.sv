// The probes only count. A run's verdict stays with the testbench's checks at the ports.

module ornel_outfifo_probe (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] free_entries,
  input logic [2:0] credits
);
  int highest_level = 0;
  int full_cycles = 0;
  int credit_wait_cycles = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (4 - int'(free_entries) > highest_level) highest_level = 4 - int'(free_entries);
      if (free_entries == 3'd0) full_cycles++;
      if (free_entries != 3'd4 && credits == 3'd0) credit_wait_cycles++;
    end
  end

  final $display("PROBE output FIFO %m: highest level %0d, %0d cycles full, %0d cycles a result waited for a credit",
                 highest_level, full_cycles, credit_wait_cycles);
endmodule

module ornel_collector_probe (
  input logic            clk,
  input logic            rst_n,
  input logic [3:0]      bank0_request,
  input logic [3:0]      bank1_request,
  input logic [3:0][2:0] buffer_count
);
  int lost = 0;
  int deepest = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (bank0_request != 4'd0) lost += $countones(bank0_request) - 1;
      if (bank1_request != 4'd0) lost += $countones(bank1_request) - 1;
      for (int lane = 0; lane < 4; lane++) begin
        if (int'(buffer_count[lane]) > deepest) deepest = int'(buffer_count[lane]);
      end
    end
  end

  final $display("PROBE result collector %m: %0d results lost a bank's arbitration, deepest receiver buffer %0d",
                 lost, deepest);
endmodule

bind ornel_lane_outfifo ornel_outfifo_probe u_probe (.clk(clk), .rst_n(rst_n), .free_entries(free_entries),
                                                     .credits(credits));
bind ornel_collector ornel_collector_probe u_probe (.clk(clk), .rst_n(rst_n), .bank0_request(request[0]),
                                                   .bank1_request(request[1]),
                                                   .buffer_count({count[3], count[2], count[1], count[0]}));
