`timescale 1ns/1ps

module ornel_lane_datapath_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int errors = 0;

  always #3.75 clk = ~clk;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, what);
    end
  endtask

  // sample and fill drive, registered as in the lane control
  logic            drive_fill_wr_valid = 1'b0;
  logic [7:0]      drive_fill_wr_addr = '0;
  logic [127:0]    drive_fill_wr_data = '0;
  logic            drive_smp_valid = 1'b0;
  logic [3:0][7:0] drive_smp_addr = '0;
  logic            drive_smp_x0_odd = 1'b0;
  logic            drive_smp_y0_odd = 1'b0;
  logic            drive_smp_x_edge = 1'b0;
  logic            drive_smp_y_edge = 1'b0;
  logic [3:0]      drive_smp_fx = '0;
  logic [3:0]      drive_smp_fy = '0;
  logic [2:0]      drive_smp_weight = '0;
  logic            drive_smp_first = 1'b0;
  logic            drive_smp_last = 1'b0;
  logic [5:0]      drive_smp_sum = '0;
  logic [11:0]     drive_smp_seq = '0;
  logic            drive_smp_sof = 1'b0;
  logic            drive_smp_eol = 1'b0;
  logic            fill_wr_valid;
  logic [7:0]      fill_wr_addr;
  logic [127:0]    fill_wr_data;
  logic            smp_valid;
  logic [3:0][7:0] smp_addr;
  logic            smp_x0_odd;
  logic            smp_y0_odd;
  logic            smp_x_edge;
  logic            smp_y_edge;
  logic [3:0]      smp_fx;
  logic [3:0]      smp_fy;
  logic [2:0]      smp_weight;
  logic            smp_first;
  logic            smp_last;
  logic [5:0]      smp_sum;
  logic [11:0]     smp_seq;
  logic            smp_sof;
  logic            smp_eol;

  logic            res_credit = 1'b0;
  logic            mbist_en = 1'b0;
  logic            mbist_start = 1'b0;

  logic [2:0]      outfifo_free;
  logic            pixel_done;
  logic            res_valid;
  logic [11:0]     res_seq;
  logic [31:0]     res_data;
  logic            mbist_done;
  logic            mbist_fail;

  always_ff @(posedge clk) begin
    fill_wr_valid <= drive_fill_wr_valid;
    fill_wr_addr <= drive_fill_wr_addr;
    fill_wr_data <= drive_fill_wr_data;
    smp_valid <= drive_smp_valid;
    smp_addr <= drive_smp_addr;
    smp_x0_odd <= drive_smp_x0_odd;
    smp_y0_odd <= drive_smp_y0_odd;
    smp_x_edge <= drive_smp_x_edge;
    smp_y_edge <= drive_smp_y_edge;
    smp_fx <= drive_smp_fx;
    smp_fy <= drive_smp_fy;
    smp_weight <= drive_smp_weight;
    smp_first <= drive_smp_first;
    smp_last <= drive_smp_last;
    smp_sum <= drive_smp_sum;
    smp_seq <= drive_smp_seq;
    smp_sof <= drive_smp_sof;
    smp_eol <= drive_smp_eol;
  end

  // datapath, wired as in the lane
  logic [3:0]       bist_fail;
  logic             bist_en_a;
  logic             bist_en_b;
  logic             bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic [7:0]       bist_addr;
  logic [31:0]      bist_wdata;
  logic             bist_compare;
  logic             bist_expect;
  logic             bist_clear;
  logic             quad_valid;
  logic [3:0][31:0] quad_word;
  logic [36:0]      quad_tag;

  ornel_lane_cache #(
    .TAG_WIDTH(37)
  ) u_cache (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .fill_wr_valid(fill_wr_valid),
    .fill_wr_addr(fill_wr_addr),
    .fill_wr_data(fill_wr_data),
    .smp_valid(smp_valid),
    .smp_addr(smp_addr),
    .smp_tag({smp_x0_odd, smp_y0_odd, smp_x_edge, smp_y_edge, smp_fx, smp_fy,
              smp_weight, smp_first, smp_last, smp_sum, smp_seq, smp_sof, smp_eol}),
    .quad_valid(quad_valid),
    .quad_word(quad_word),
    .quad_tag(quad_tag),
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

  logic             sample_valid;
  logic [2:0][11:0] sample;
  logic [2:0]       sample_weight;
  logic             sample_first;
  logic             sample_last;
  logic [19:0]      sample_pixel;

  ornel_lane_bilinear #(
    .TAG_WIDTH(25)
  ) u_bilinear (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(quad_valid),
    .in_word(quad_word),
    .in_x0_odd(quad_tag[36]),
    .in_y0_odd(quad_tag[35]),
    .in_x_edge(quad_tag[34]),
    .in_y_edge(quad_tag[33]),
    .in_fx(quad_tag[32:29]),
    .in_fy(quad_tag[28:25]),
    .in_tag(quad_tag[24:0]),
    .out_valid(sample_valid),
    .out_sample(sample),
    .out_tag({sample_weight, sample_first, sample_last, sample_pixel})
  );

  logic             pixel_valid;
  logic [2:0][17:0] pixel_sum;
  logic [5:0]       pixel_weight_sum;
  logic [13:0]      pixel_result_tag;

  ornel_lane_accum #(
    .TAG_WIDTH(20)
  ) u_accum (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(sample_valid),
    .in_sample(sample),
    .in_weight(sample_weight),
    .in_first(sample_first),
    .in_last(sample_last),
    .in_tag(sample_pixel),
    .out_valid(pixel_valid),
    .out_sum(pixel_sum),
    .out_tag({pixel_weight_sum, pixel_result_tag})
  );

  logic            result_valid;
  logic [2:0][9:0] result_value;
  logic [11:0]     result_seq;
  logic            result_sof;
  logic            result_eol;

  ornel_lane_norm #(
    .TAG_WIDTH(14)
  ) u_norm (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(pixel_valid),
    .in_sum(pixel_sum),
    .in_weight_sum(pixel_weight_sum),
    .in_tag(pixel_result_tag),
    .out_valid(result_valid),
    .out_value(result_value),
    .out_tag({result_seq, result_sof, result_eol})
  );

  ornel_lane_outfifo u_outfifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(result_valid),
    .in_seq(result_seq),
    .in_data({result_eol, result_sof, result_value}),
    .outfifo_free(outfifo_free),
    .pixel_done(pixel_done),
    .res_valid(res_valid),
    .res_seq(res_seq),
    .res_data(res_data),
    .res_credit(res_credit)
  );

  ornel_lane_mbist u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .mbist_en(mbist_en),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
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
    .bank_fail(bist_fail)
  );

  // reference model
  logic [29:0] bank_word [4][256];

  function automatic int reciprocal(int weight_sum);
    return ((1 << 18) + 2 * weight_sum) / (4 * weight_sum);
  endfunction

  function automatic int axis_sum(int n);
    case (n)
      1: return 1;
      2: return 2;
      3: return 4;
      default: return 6;
    endcase
  endfunction

  function automatic int tent(int i, int n);
    return (i + 1 < n - i) ? i + 1 : n - i;
  endfunction

  typedef struct {
    logic [3:0][7:0] addr;
    bit              x0_odd;
    bit              y0_odd;
    bit              x_edge;
    bit              y_edge;
    int              fx;
    int              fy;
    int              weight;
  } subsample_t;

  function automatic int bilinear(subsample_t s, int channel);
    int column0;
    int column1;
    int row0;
    int row1;
    int p00;
    int p10;
    int p01;
    int p11;
    int h0;
    int h1;
    int v;
    column0 = s.x0_odd;
    column1 = s.x_edge ? column0 : 1 - column0;
    row0 = s.y0_odd;
    row1 = s.y_edge ? row0 : 1 - row0;
    p00 = bank_word[2 * row0 + column0][s.addr[2 * row0 + column0]][10 * channel +: 10];
    p10 = bank_word[2 * row0 + column1][s.addr[2 * row0 + column1]][10 * channel +: 10];
    p01 = bank_word[2 * row1 + column0][s.addr[2 * row1 + column0]][10 * channel +: 10];
    p11 = bank_word[2 * row1 + column1][s.addr[2 * row1 + column1]][10 * channel +: 10];
    h0 = p00 * (16 - s.fx) + p10 * s.fx;
    h1 = p01 * (16 - s.fx) + p11 * s.fx;
    v = h0 * (16 - s.fy) + h1 * s.fy;
    return (v + 32) >> 6;
  endfunction

  typedef struct {
    logic [11:0] seq;
    logic [31:0] data;
  } result_t;

  result_t expected[$];
  int      read_region = 0;

  // pixels with random grids, quads and fractions; reads stay inside the region being read
  task automatic issue_pixel(logic [11:0] seq, int nx, int ny, bit full_range);
    subsample_t s;
    int sums [3];
    int weight_sum;
    result_t result;
    logic sof;
    logic eol;
    sums = '{0, 0, 0};
    weight_sum = axis_sum(nx) * axis_sum(ny);
    sof = $urandom;
    eol = $urandom;
    for (int j = 0; j < ny; j++) begin
      for (int i = 0; i < nx; i++) begin
        for (int bank = 0; bank < 4; bank++) begin
          s.addr[bank] = {read_region[0], 7'($urandom)};
        end
        s.x0_odd = $urandom;
        s.y0_odd = $urandom;
        s.x_edge = ($urandom_range(7) == 0);
        s.y_edge = ($urandom_range(7) == 0);
        s.fx = full_range ? ($urandom_range(1) ? 15 : 0) : $urandom_range(15);
        s.fy = full_range ? ($urandom_range(1) ? 15 : 0) : $urandom_range(15);
        s.weight = tent(i, nx) * tent(j, ny);
        for (int channel = 0; channel < 3; channel++) begin
          sums[channel] += bilinear(s, channel) * s.weight;
        end
        drive_smp_valid = 1'b1;
        drive_smp_addr = s.addr;
        drive_smp_x0_odd = s.x0_odd;
        drive_smp_y0_odd = s.y0_odd;
        drive_smp_x_edge = s.x_edge;
        drive_smp_y_edge = s.y_edge;
        drive_smp_fx = 4'(s.fx);
        drive_smp_fy = 4'(s.fy);
        drive_smp_weight = 3'(s.weight);
        drive_smp_first = (i == 0 && j == 0);
        drive_smp_last = (i == nx - 1 && j == ny - 1);
        drive_smp_sum = (i == nx - 1 && j == ny - 1) ? 6'(weight_sum) : 6'($urandom);
        drive_smp_seq = (i == nx - 1 && j == ny - 1) ? seq : 12'($urandom);
        drive_smp_sof = (i == nx - 1 && j == ny - 1) ? sof : 1'($urandom);
        drive_smp_eol = (i == nx - 1 && j == ny - 1) ? eol : 1'($urandom);
        @(negedge clk);
      end
    end
    drive_smp_valid = 1'b0;
    result.seq = seq;
    result.data[31] = eol;
    result.data[30] = sof;
    for (int channel = 0; channel < 3; channel++) begin
      longint scaled;
      scaled = (longint'(sums[channel]) * reciprocal(weight_sum) + (1 << 17)) >>> 18;
      result.data[10 * channel +: 10] = scaled > 1023 ? 10'd1023 : 10'(scaled);
    end
    expected.push_back(result);
  endtask

  // fill writes, four banks per beat
  task automatic fill_word(logic [7:0] address);
    logic [127:0] data;
    for (int bank = 0; bank < 4; bank++) begin
      logic [29:0] word;
      word = 30'($urandom);
      data[32 * bank +: 32] = {2'b00, word};
      bank_word[bank][address] = word;
    end
    drive_fill_wr_valid = 1'b1;
    drive_fill_wr_addr = address;
    drive_fill_wr_data = data;
    @(negedge clk);
    drive_fill_wr_valid = 1'b0;
  endtask

  // pixels in flight, as the stepper counts them
  int started = 0;
  int finished = 0;

  always @(posedge clk) begin
    if (pixel_done) begin
      finished <= finished + 1;
    end
  end

  // result port: credits are returned by a random receiver
  int  credit_delay_max = 6;
  bit  hold_credits = 1'b0;
  int  outstanding = 0;
  int  returning [$];
  int  received = 0;
  int  max_outstanding = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (res_valid) begin
        if (expected.size() == 0) begin
          check(1'b0, "result with none expected");
        end else begin
          result_t want;
          want = expected.pop_front();
          check(res_seq == want.seq && res_data == want.data,
                $sformatf("result seq %0d data %h, expected seq %0d data %h", res_seq, res_data, want.seq, want.data));
        end
        received++;
        returning.push_back($urandom_range(credit_delay_max));
      end
      outstanding = outstanding + int'(res_valid) - int'(res_credit);
      check(outstanding <= 4, "more results than result credits");
      if (outstanding > max_outstanding) begin
        max_outstanding = outstanding;
      end
    end
  end

  always @(negedge clk) begin
    res_credit = 1'b0;
    if (rst_n && !hold_credits) begin
      foreach (returning[k]) begin
        if (returning[k] > 0) begin
          returning[k]--;
        end
      end
      if (returning.size() > 0 && returning[0] == 0) begin
        void'(returning.pop_front());
        res_credit = 1'b1;
      end
    end
  end

  task automatic start_pixel(int nx, int ny, bit full_range);
    while (!(int'(outfifo_free) > started - finished)) begin
      @(negedge clk);
    end
    started++;
    issue_pixel(12'(started), nx, ny, full_range);
  endtask

  int latency;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(outfifo_free == 3'd4 && !res_valid && !pixel_done, "output FIFO state after reset");

    // both halves of every bank
    for (int address = 0; address < 256; address++) begin
      fill_word(8'(address));
    end

    // one pixel alone: the SRAM samples at c9 and the lane output register loads at c18
    fork
      start_pixel(1, 1, 1'b0);
      begin
        @(posedge clk iff smp_valid);
        latency = 0;
        while (!res_valid) begin
          @(posedge clk);
          latency++;
        end
      end
    join
    check(latency == 9, $sformatf("SRAM address edge to output register edge takes %0d cycles", latency));
    @(negedge clk);
    // random pixels, with fills of the other half running beside them
    for (int round = 0; round < 4; round++) begin
      read_region = round & 1;
      fork
        for (int pixel = 0; pixel < 400; pixel++) begin
          start_pixel($urandom_range(1, 4), $urandom_range(1, 4), pixel % 5 == 0);
        end
        for (int address = 0; address < 128; address++) begin
          fill_word({~read_region[0], 7'(address)});
          repeat ($urandom_range(3)) @(negedge clk);
        end
      join
    end

    // credits held: exactly four results leave, the FIFO then fills and the stepper stops
    while (expected.size() != 0 || outstanding != 0 || returning.size() != 0) begin
      @(negedge clk);
    end
    hold_credits = 1'b1;
    fork
      for (int pixel = 0; pixel < 8; pixel++) begin
        start_pixel(1, 1, 1'b0);
      end
    join_none
    repeat (60) @(negedge clk);
    check(outstanding == 4, $sformatf("%0d results sent without credits", outstanding));
    check(outfifo_free == 3'd0, "output FIFO not full while credits are held");
    check(started - finished == 0 && expected.size() == 4, "pixels started beyond the free entries");
    hold_credits = 1'b0;
    repeat (60) @(negedge clk);
    disable fork;

    while (expected.size() != 0) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    check(outfifo_free == 3'd4, "output FIFO not empty at the end");
    check(received == started, $sformatf("%0d pixels started, %0d results", started, received));
    $display("%0d pixels, peak of %0d results outstanding", received, max_outstanding);

    // memory test through the lane engine
    mbist_en = 1'b1;
    @(negedge clk);
    mbist_start = 1'b1;
    @(negedge clk);
    mbist_start = 1'b0;
    @(negedge clk);
    @(negedge clk);
    check(!mbist_done, "mbist done during the run");
    while (!mbist_done) begin
      @(negedge clk);
    end
    check(!mbist_fail, "mbist fails on good banks");

    // a stuck bit in bank 2
    fork
      begin
        mbist_start = 1'b1;
        @(negedge clk);
        mbist_start = 1'b0;
        repeat (3) @(negedge clk);
        while (!mbist_done) begin
          @(negedge clk);
        end
      end
      forever begin
        @(negedge clk);
        u_cache.g_bank[2].u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[77][13] = 1'b1;
      end
    join_any
    disable fork;
    check(mbist_fail, "mbist misses a stuck bit in bank 2");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("watchdog");
    $finish;
  end

endmodule
