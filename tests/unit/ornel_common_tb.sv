`timescale 1ns/1ps

module ornel_common_tb;

  logic clk = 1'b0;
  logic clk_alt = 1'b0;
  logic rst_n = 1'b0;
  int errors = 0;

  always #3.75 clk = ~clk;
  always #5 clk_alt = ~clk_alt;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, what);
    end
  endtask

  // clock cells
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gated_clk;
  logic mux_select = 1'b0;
  logic mux_clk;
  logic buffered_clk;
  int gated_edges = 0;

  ornel_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(gate_test),
    .gated_clk(gated_clk)
  );

  ornel_clock_mux u_mux (
    .clk0(clk),
    .clk1(clk_alt),
    .select(mux_select),
    .clk_out(mux_clk)
  );

  ornel_clock_buf u_buf (
    .clk(clk),
    .clk_out(buffered_clk)
  );

  always @(posedge gated_clk) gated_edges++;

  // synchronizers
  logic [2:0] sync_d = 3'b000;
  logic [2:0] sync_q;
  logic test_mode = 1'b0;
  logic rst_sync_n;

  ornel_sync #(.WIDTH(3)) u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(sync_d),
    .q(sync_q)
  );

  ornel_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_sync_n)
  );

  // sram and march engine
  logic        a_en = 1'b0;
  logic [7:0]  a_addr = '0;
  logic [31:0] a_wdata = '0;
  logic        b_en = 1'b0;
  logic [7:0]  b_addr = '0;
  logic [31:0] b_rdata;
  logic        start = 1'b0;
  logic        busy;
  logic        done;
  logic        bist_en_a;
  logic        bist_en_b;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [31:0] bist_wdata;
  logic        bist_compare;
  logic        bist_expect;
  logic        bist_clear;
  logic        bist_fail;

  ornel_sram_2p u_sram (
    .clk_a(clk),
    .a_en(a_en),
    .a_addr(a_addr),
    .a_wdata(a_wdata),
    .clk_b(clk),
    .b_en(b_en),
    .b_addr(b_addr),
    .b_rdata(b_rdata),
    .test_mode(test_mode),
    .bist_en_a(bist_en_a),
    .bist_en_b(bist_en_b),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  ornel_march u_march (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .busy(busy),
    .done(done),
    .bist_en_a(bist_en_a),
    .bist_en_b(bist_en_b),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear)
  );

  // read port on an unrelated clock
  logic        cross_b_en = 1'b0;
  logic [7:0]  cross_b_addr = '0;
  logic [31:0] cross_b_rdata;
  logic        cross_fail;

  ornel_sram_2p u_cross_sram (
    .clk_a(clk),
    .a_en(a_en),
    .a_addr(a_addr),
    .a_wdata(a_wdata),
    .clk_b(clk_alt),
    .b_en(cross_b_en),
    .b_addr(cross_b_addr),
    .b_rdata(cross_b_rdata),
    .test_mode(1'b0),
    .bist_en_a(1'b0),
    .bist_en_b(1'b0),
    .bist_men(1'b0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_addr(8'd0),
    .bist_wdata(32'd0),
    .bist_compare(1'b0),
    .bist_expect(1'b0),
    .bist_clear(1'b0),
    .bist_fail(cross_fail)
  );

  // march protocol monitor
  logic previous_en_a = 1'b0;
  logic previous_en_b = 1'b0;
  logic previous_men = 1'b0;
  int   reads = 0;
  int   writes = 0;
  int   reads_port_b = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (bist_men) begin
        check(bist_en_a ^ bist_en_b, "march access with no port or both ports enabled");
        check(bist_wen ^ bist_ren, "march access is not exactly one of read and write");
        reads += bist_ren;
        writes += bist_wen;
        reads_port_b += bist_ren & bist_en_b;
      end
      // the cycle before a BIST_EN change and the first cycle after it are idle
      if (bist_en_a != previous_en_a || bist_en_b != previous_en_b) begin
        check(!previous_men && !bist_men, "BIST_EN changed next to an access");
      end
      previous_en_a <= bist_en_a;
      previous_en_b <= bist_en_b;
      previous_men <= bist_men;
    end
  end

  // stuck-at fault: restored after every clock edge so that every read sees it
  // A fault that one port's pass alone sees is overwritten by the other pass's first element, so each
  // port's compare has to find it by itself.
  bit          fault_on = 1'b0;
  logic [1:0]  fault_ports = 2'b11;
  int          fault_address = 0;
  int          fault_bit = 0;
  bit          fault_value = 1'b0;

  always @(negedge clk) begin
    if (fault_on && (fault_ports == 2'b11 || (fault_ports[0] && bist_en_a) || (fault_ports[1] && bist_en_b))) begin
      u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_address][fault_bit] = fault_value;
    end
  end

  // done stays high from the end of a run until the next start
  bit march_ended = 1'b0;

  task automatic run_march(output bit failed, output int cycles);
    cycles = 0;
    @(negedge clk);
    check(done == march_ended, "march done not held until the next start");
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    check(busy, "march not busy after start");
    while (!done && cycles < 20000) begin
      @(negedge clk);
      cycles++;
    end
    check(done, "march did not finish");
    check(!busy, "march busy after done");
    failed = bist_fail;
    march_ended = done;
  endtask

  function automatic logic [31:0] fold(input logic [31:0] write_data, input logic [7:0] write_address,
                                       input logic write_enable, input logic [7:0] read_address,
                                       input logic read_enable);
    return write_data ^ {write_address, read_address, 8'd0, write_enable, read_enable, 6'd0};
  endfunction

  logic [31:0] pattern [256];
  bit failed;
  int cycles;

  initial begin
    // reset behaviour
    sync_d = 3'b101;
    repeat (3) @(negedge clk);
    check(sync_q == 3'b000, "synchronizer not cleared by reset");
    check(!rst_sync_n, "reset synchronizer released during reset");
    check(!done && !busy && !bist_men && !bist_en_a && !bist_en_b, "march outputs not idle in reset");
    rst_n = 1'b1;
    @(posedge clk);
    #0.1 check(!rst_sync_n, "reset released after one edge");
    @(posedge clk);
    #0.1 check(rst_sync_n, "reset not released after two edges");
    check(sync_q == 3'b101, "synchronizer output after two edges");
    sync_d = 3'b010;
    @(posedge clk);
    #0.1 check(sync_q == 3'b101, "synchronizer passed data in one edge");
    @(posedge clk);
    #0.1 check(sync_q == 3'b010, "synchronizer lost data");
    rst_n = 1'b0;
    #0.1 check(!rst_sync_n && sync_q == 3'b000, "reset assertion is not asynchronous");
    test_mode = 1'b1;
    rst_n = 1'b1;
    #0.1 check(rst_sync_n, "test mode does not bypass the reset synchronizer");
    test_mode = 1'b0;
    #0.1 check(!rst_sync_n, "reset synchronizer released without a clock");
    repeat (2) @(negedge clk);

    // clock gate, mux and buffer
    gated_edges = 0;
    repeat (4) @(negedge clk);
    check(gated_edges == 0, "gated clock runs while disabled");
    gate_enable = 1'b1;
    repeat (4) @(negedge clk);
    check(gated_edges == 4, "gated clock misses edges while enabled");
    gate_enable = 1'b0;
    gate_test = 1'b1;
    gated_edges = 0;
    repeat (3) @(negedge clk);
    check(gated_edges == 3, "test enable does not open the gate");
    gate_test = 1'b0;
    @(negedge clk);
    #0.1;
    for (int step = 0; step < 40; step++) begin
      #0.5;
      check(mux_clk === clk && buffered_clk === clk, $sformatf("clock mux or buffer does not pass clk0 (%b %b %b)", clk, mux_clk, buffered_clk));
    end
    mux_select = 1'b1;
    for (int step = 0; step < 40; step++) begin
      #0.5;
      check(mux_clk === clk_alt, "clock mux does not pass clk1");
    end
    mux_select = 1'b0;

    // functional write then read
    @(negedge clk);
    for (int address = 0; address < 256; address++) begin
      pattern[address] = $urandom;
      a_en = 1'b1;
      a_addr = address[7:0];
      a_wdata = pattern[address];
      @(negedge clk);
    end
    a_en = 1'b0;
    for (int address = 0; address < 258; address++) begin
      b_en = address < 256;
      b_addr = address[7:0];
      if (address >= 2) begin
        check(b_rdata == pattern[address - 2], $sformatf("read data at %0d", address - 2));
      end
      @(negedge clk);
    end
    b_en = 1'b0;

    // the same words through a read port on the other clock
    @(negedge clk_alt);
    for (int address = 0; address < 258; address++) begin
      cross_b_en = address < 256;
      cross_b_addr = 8'(255 - address);
      if (address >= 2) begin
        check(cross_b_rdata == pattern[255 - (address - 2)], $sformatf("read data on clk_alt at %0d", 255 - (address - 2)));
      end
      @(negedge clk_alt);
    end
    cross_b_en = 1'b0;
    @(negedge clk);

    // bypass in test mode
    test_mode = 1'b1;
    for (int trial = 0; trial < 50; trial++) begin
      a_en = $urandom;
      a_addr = $urandom;
      a_wdata = $urandom;
      b_en = $urandom;
      b_addr = $urandom;
      @(negedge clk);
      check(b_rdata == fold(a_wdata, a_addr, a_en, b_addr, b_en), "bypass data");
    end
    a_en = 1'b0;
    b_en = 1'b0;
    test_mode = 1'b0;
    @(negedge clk);

    // march on a good array
    reads = 0;
    writes = 0;
    reads_port_b = 0;
    run_march(failed, cycles);
    check(!failed, "march fails on a good array");
    check(reads == 2 * 5 * 256 && writes == 2 * 5 * 256 && reads_port_b == 5 * 256,
          $sformatf("march access counts %0d reads %0d writes %0d on port B", reads, writes, reads_port_b));
    $display("march pass in %0d cycles", cycles);

    // march with stuck-at faults
    for (int trial = 0; trial < 4; trial++) begin
      fault_address = $urandom_range(255);
      fault_bit = $urandom_range(31);
      fault_value = trial[0];
      fault_on = 1'b1;
      run_march(failed, cycles);
      fault_on = 1'b0;
      check(failed, $sformatf("march missed stuck-at-%0d at word %0d bit %0d", fault_value, fault_address, fault_bit));
    end

    // every bit on each port alone
    for (int port = 0; port < 2; port++) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        fault_address = $urandom_range(255);
        fault_bit = bit_index;
        fault_value = $urandom;
        fault_ports = 2'b01 << port;
        fault_on = 1'b1;
        run_march(failed, cycles);
        fault_on = 1'b0;
        check(failed, $sformatf("march missed stuck-at-%0d at word %0d bit %0d on port %s alone", fault_value,
                                fault_address, fault_bit, port == 0 ? "A" : "B"));
      end
    end
    fault_ports = 2'b11;

    // fail clears on the next start
    run_march(failed, cycles);
    check(!failed, "fail flag not cleared by the next march");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("watchdog");
    $finish;
  end

endmodule
