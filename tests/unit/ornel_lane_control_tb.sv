`timescale 1ns/1ps

module ornel_lane_control_tb;
  import ornel_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  int errors = 0;
  int cycle = 0;

  always #3.75 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // a fault puts the models out of step, so the run stops at the twentieth error
  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR at cycle %0d: %s", cycle, what);
      if (errors == 20) begin
        $fatal(1, "LANE CONTROL FAIL, stopped at %0d errors", errors);
      end
    end
  endtask

  // device under test
  logic                   desc_valid;
  logic [15:0]            desc_u;
  logic [15:0]            desc_v;
  logic [11:0]            desc_dudx;
  logic [11:0]            desc_dvdx;
  logic [11:0]            desc_dudy;
  logic [11:0]            desc_dvdy;
  logic [1:0]             desc_nx;
  logic [1:0]             desc_ny;
  logic [11:0]            desc_seq;
  logic                   desc_sof;
  logic                   desc_eol;
  logic                   desc_credit;
  logic                   fill_req_valid;
  logic [7:0]             fill_req_tile_x;
  logic [7:0]             fill_req_tile_y;
  logic [1:0]             fill_req_pair;
  logic                   fill_req_credit;
  logic                   fill_valid;
  logic [127:0]           fill_data;
  logic [7:0]             cfg_width_tiles;
  logic [7:0]             cfg_height_tiles;
  logic                   cfg_invalidate;
  logic [2:0]             outfifo_free;
  logic                   pixel_done;
  logic                   smp_valid;
  logic [3:0][7:0]        smp_addr;
  logic                   smp_x0_odd;
  logic                   smp_y0_odd;
  logic                   smp_x_edge;
  logic                   smp_y_edge;
  logic [3:0]             smp_fx;
  logic [3:0]             smp_fy;
  logic [2:0]             smp_weight;
  logic                   smp_first;
  logic                   smp_last;
  logic [5:0]             smp_sum;
  logic [11:0]            smp_seq;
  logic                   smp_sof;
  logic                   smp_eol;
  logic                   fill_wr_valid;
  logic [7:0]             fill_wr_addr;
  logic [127:0]           fill_wr_data;

  ornel_lane_control u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc_u(desc_u),
    .desc_v(desc_v),
    .desc_dudx(desc_dudx),
    .desc_dvdx(desc_dvdx),
    .desc_dudy(desc_dudy),
    .desc_dvdy(desc_dvdy),
    .desc_nx(desc_nx),
    .desc_ny(desc_ny),
    .desc_seq(desc_seq),
    .desc_sof(desc_sof),
    .desc_eol(desc_eol),
    .desc_credit(desc_credit),
    .fill_req_valid(fill_req_valid),
    .fill_req_tile_x(fill_req_tile_x),
    .fill_req_tile_y(fill_req_tile_y),
    .fill_req_pair(fill_req_pair),
    .fill_req_credit(fill_req_credit),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .cfg_width_tiles(cfg_width_tiles),
    .cfg_height_tiles(cfg_height_tiles),
    .cfg_invalidate(cfg_invalidate),
    .outfifo_free(outfifo_free),
    .pixel_done(pixel_done),
    .smp_valid(smp_valid),
    .smp_addr(smp_addr),
    .smp_x0_odd(smp_x0_odd),
    .smp_y0_odd(smp_y0_odd),
    .smp_x_edge(smp_x_edge),
    .smp_y_edge(smp_y_edge),
    .smp_fx(smp_fx),
    .smp_fy(smp_fy),
    .smp_weight(smp_weight),
    .smp_first(smp_first),
    .smp_last(smp_last),
    .smp_sum(smp_sum),
    .smp_seq(smp_seq),
    .smp_sof(smp_sof),
    .smp_eol(smp_eol),
    .fill_wr_valid(fill_wr_valid),
    .fill_wr_addr(fill_wr_addr),
    .fill_wr_data(fill_wr_data)
  );

  // step vector of every term and size
  logic [11:0]            check_term;
  logic [1:0]             check_size;
  logic [12:0]            check_step;

  ornel_lane_step_vector u_step_check (
    .term(check_term),
    .size(check_size),
    .step(check_step)
  );

  // reference arithmetic

  typedef struct {
    int u;
    int v;
    int dudx;
    int dvdx;
    int dudy;
    int dvdy;
    int nx;
    int ny;
    int seq;
    bit sof;
    bit eol;
  } descriptor_t;

  typedef struct {
    int x0;
    int y0;
    int x1;
    int y1;
    int fx;
    int fy;
    int weight;
    bit first;
    bit last;
    int sum;
    int seq;
    bit sof;
    bit eol;
    int generation;
  } subsample_t;

  int generation = 0;
  subsample_t expected[$];

  function automatic int step_scale(int n);
    case (n)
      1: return 1024;
      2: return 512;
      3: return 341;
      default: return 256;
    endcase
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

  function automatic int clamp_position(int position, int limit);
    if (position < 0) return 0;
    if (position > ((limit - 1) << 9)) return (limit - 1) << 9;
    return position;
  endfunction

  task automatic expand(input descriptor_t d);
    int width;
    int height;
    int nx;
    int ny;
    int sx_u;
    int sx_v;
    int sy_u;
    int sy_v;
    int u0;
    int v0;
    width = 8 * cfg_width_tiles;
    height = 8 * cfg_height_tiles;
    nx = d.nx + 1;
    ny = d.ny + 1;
    sx_u = (d.dudx * step_scale(nx) + 256) >>> 9;
    sx_v = (d.dvdx * step_scale(nx) + 256) >>> 9;
    sy_u = (d.dudy * step_scale(ny) + 256) >>> 9;
    sy_v = (d.dvdy * step_scale(ny) + 256) >>> 9;
    u0 = (d.u << 5) - (((nx - 1) * sx_u + (ny - 1) * sy_u) >>> 1);
    v0 = (d.v << 5) - (((nx - 1) * sx_v + (ny - 1) * sy_v) >>> 1);
    for (int j = 0; j < ny; j++) begin
      for (int i = 0; i < nx; i++) begin
        subsample_t s;
        int pu;
        int pv;
        pu = clamp_position(u0 + i * sx_u + j * sy_u, width);
        pv = clamp_position(v0 + i * sx_v + j * sy_v, height);
        s.x0 = pu >> 9;
        s.y0 = pv >> 9;
        s.fx = (pu >> 5) & 15;
        s.fy = (pv >> 5) & 15;
        s.x1 = (s.x0 + 1 < width) ? s.x0 + 1 : width - 1;
        s.y1 = (s.y0 + 1 < height) ? s.y0 + 1 : height - 1;
        s.weight = tent(i, nx) * tent(j, ny);
        s.first = (i == 0) && (j == 0);
        s.last = (i == nx - 1) && (j == ny - 1);
        s.sum = axis_sum(nx) * axis_sum(ny);
        s.seq = d.seq;
        s.sof = d.sof;
        s.eol = d.eol;
        s.generation = generation;
        expected.push_back(s);
      end
    end
  endtask

  // descriptor source on credits
  descriptor_t send_queue[$];
  int desc_credits = DESC_DEPTH;
  int desc_gap = 0;
  int sent = 0;
  int send_cycle = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      desc_credits = DESC_DEPTH;
    end else begin
      if (desc_credit) begin
        desc_credits++;
      end
      check(desc_credits <= DESC_DEPTH, "more descriptor credits than entries");
      desc_valid <= 1'b0;
      if (send_queue.size() > 0 && desc_credits > 0 && $urandom_range(99) >= desc_gap) begin
        descriptor_t d;
        d = send_queue.pop_front();
        desc_valid <= 1'b1;
        desc_u <= 16'(d.u);
        desc_v <= 16'(d.v);
        desc_dudx <= 12'(d.dudx);
        desc_dvdx <= 12'(d.dvdx);
        desc_dudy <= 12'(d.dudy);
        desc_dvdy <= 12'(d.dvdy);
        desc_nx <= 2'(d.nx);
        desc_ny <= 2'(d.ny);
        desc_seq <= 12'(d.seq);
        desc_sof <= d.sof;
        desc_eol <= d.eol;
        desc_credits--;
        expand(d);
        sent++;
        send_cycle = cycle;
      end
    end
  end

  // frame store and the top's request buffer
  typedef struct {
    int tile_x;
    int tile_y;
    int pair;
    int generation;
    int due;
  } fill_t;

  typedef struct {
    int tile_x;
    int tile_y;
    int pair;
    int beat;
  } beat_t;

  fill_t fills[$];
  beat_t beats_sent[$];
  int bank_writes = 0;
  int credit_due[$];
  int fill_latency_min = 4;
  int fill_latency_max = 12;
  int fill_gap = 0;
  int credit_delay_max = 3;
  int buffer_used = 0;
  int beat = 0;
  int requests = 0;
  int request_count[int];

  function automatic logic [31:0] pixel_word(int x, int y, int frame);
    return {10'(frame), 11'(y), 11'(x)};
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_req_credit <= 1'b0;
      fills.delete();
      beats_sent.delete();
      credit_due.delete();
      buffer_used = 0;
      beat = 0;
    end else begin
      if (fill_req_valid) begin
        fill_t f;
        int key;
        f.tile_x = fill_req_tile_x;
        f.tile_y = fill_req_tile_y;
        f.pair = fill_req_pair;
        f.generation = generation;
        f.due = cycle + $urandom_range(fill_latency_max, fill_latency_min);
        if (fills.size() > 0 && fills[$].due > f.due) begin
          f.due = fills[$].due;
        end
        fills.push_back(f);
        buffer_used++;
        requests++;
        check(buffer_used <= FILL_REQ_CREDITS, "fill request without a credit");
        check(fill_req_tile_x < cfg_width_tiles && fill_req_tile_y < cfg_height_tiles,
              $sformatf("fill request outside the frame, tile %0d,%0d", fill_req_tile_x, fill_req_tile_y));
        key = (int'(fill_req_tile_y) << 10) + (int'(fill_req_tile_x) << 2) + int'(fill_req_pair);
        if (request_count.exists(key)) begin
          request_count[key]++;
        end else begin
          request_count[key] = 1;
        end
        credit_due.push_back(cycle + $urandom_range(credit_delay_max, 1));
      end

      fill_req_credit <= 1'b0;
      if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        fill_req_credit <= 1'b1;
        buffer_used--;
      end

      fill_valid <= 1'b0;
      if (fills.size() > 0 && fills[0].due <= cycle && $urandom_range(99) >= fill_gap) begin
        logic [127:0] data;
        for (int word = 0; word < 4; word++) begin
          data[32 * word +: 32] = pixel_word(8 * fills[0].tile_x + 2 * beat + (word & 1),
                                             8 * fills[0].tile_y + 2 * fills[0].pair + (word >> 1),
                                             fills[0].generation);
        end
        fill_valid <= 1'b1;
        fill_data <= data;
        beats_sent.push_back('{fills[0].tile_x, fills[0].tile_y, fills[0].pair, beat});
        beat++;
        if (beat == 4) begin
          beat = 0;
          void'(fills.pop_front());
        end
      end
    end
  end

  // each beat goes to its read's row pair, in the slot that holds the read's tile
  always @(posedge clk) begin
    if (rst_n && fill_wr_valid) begin
      if (beats_sent.size() == 0) begin
        check(0, "bank write with no fill beat");
      end else begin
        beat_t sent;
        int slot;
        sent = beats_sent.pop_front();
        slot = fill_wr_addr[7:4];
        bank_writes++;
        check(fill_wr_addr[3:0] == 4'(4 * sent.pair + sent.beat)
              && u_dut.u_tags.slot_tile_x[slot] == sent.tile_x && u_dut.u_tags.slot_tile_y[slot] == sent.tile_y,
              $sformatf("beat %0d of tile %0d,%0d pair %0d written to slot %0d of tile %0d,%0d, pair %0d beat %0d",
                        sent.beat, sent.tile_x, sent.tile_y, sent.pair, slot, u_dut.u_tags.slot_tile_x[slot],
                        u_dut.u_tags.slot_tile_y[slot], fill_wr_addr[3:2], fill_wr_addr[1:0]));
      end
    end
  end

  // tile cache banks, written and read at the edge after the address register
  logic [31:0] bank [4][256];
  int launched = 0;
  int pixels_launched = 0;
  int last_launch_cycle = 0;
  int launch_run = 0;
  int longest_run = 0;
  int first_launch_cycle = -1;

  always @(posedge clk) begin
    if (rst_n && fill_wr_valid) begin
      for (int b = 0; b < 4; b++) begin
        bank[b][fill_wr_addr] = fill_wr_data[32 * b +: 32];
      end
    end
    if (rst_n && smp_valid) begin
      subsample_t s;
      launched++;
      if (last_launch_cycle == cycle - 1) begin
        launch_run++;
      end else begin
        launch_run = 1;
      end
      if (launch_run > longest_run) begin
        longest_run = launch_run;
      end
      last_launch_cycle = cycle;
      if (first_launch_cycle < 0) begin
        first_launch_cycle = cycle;
      end
      if (expected.size() == 0) begin
        check(0, "subsample launched with none expected");
      end else begin
        s = expected.pop_front();
        check(smp_x0_odd == s.x0[0] && smp_y0_odd == s.y0[0], $sformatf("seq %0d parity, x0 %0d y0 %0d", s.seq, s.x0, s.y0));
        check(smp_x_edge == (s.x1 == s.x0) && smp_y_edge == (s.y1 == s.y0), $sformatf("seq %0d edge flags", s.seq));
        check(smp_fx == 4'(s.fx) && smp_fy == 4'(s.fy), $sformatf("seq %0d fractions %0d,%0d want %0d,%0d", s.seq, smp_fx, smp_fy, s.fx, s.fy));
        check(smp_weight == 3'(s.weight), $sformatf("seq %0d weight %0d want %0d", s.seq, smp_weight, s.weight));
        check(smp_first == s.first && smp_last == s.last, $sformatf("seq %0d first/last", s.seq));
        if (s.last) begin
          check(smp_sum == 6'(s.sum), $sformatf("seq %0d sum %0d want %0d", s.seq, smp_sum, s.sum));
          check(smp_seq == 12'(s.seq) && smp_sof == s.sof && smp_eol == s.eol, $sformatf("seq %0d tag %0d", s.seq, smp_seq));
          pixels_launched++;
        end
        for (int b = 0; b < 4; b++) begin
          int x;
          int y;
          logic [31:0] word;
          x = ((s.x0 & 1) == (b & 1)) ? s.x0 : s.x1;
          y = ((s.y0 & 1) == (b >> 1)) ? s.y0 : s.y1;
          if (((x & 1) == (b & 1)) && ((y & 1) == (b >> 1))) begin
            word = bank[b][smp_addr[b]];
            check(word[21:0] == {11'(y), 11'(x)},
                  $sformatf("seq %0d bank %0d holds pixel %0d,%0d, want %0d,%0d", s.seq, b, word[10:0], word[21:11], x, y));
            check(int'(word[31:22]) >= s.generation,
                  $sformatf("seq %0d bank %0d read data of frame %0d after the invalidate to %0d", s.seq, b, word[31:22], s.generation));
            check(!(fill_wr_valid && fill_wr_addr == smp_addr[b]), $sformatf("read and write of bank %0d word %0d in one cycle", b, smp_addr[b]));
          end
        end
      end
    end
  end

  // datapath and output FIFO of depth 4
  int result_latency = 10;
  int drain_rate = 100;
  int outfifo_used = 0;
  int result_due[$];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outfifo_free <= 3'd4;
      pixel_done <= 1'b0;
      outfifo_used = 0;
      result_due.delete();
    end else begin
      bit write;
      if (smp_valid && smp_last) begin
        result_due.push_back(cycle + result_latency - 1);
      end
      write = (result_due.size() > 0 && result_due[0] <= cycle);
      if (write) begin
        void'(result_due.pop_front());
        check(outfifo_used < 4, "output FIFO overflow");
        outfifo_used++;
      end
      pixel_done <= write;
      if (outfifo_used > 0 && $urandom_range(99) < drain_rate) begin
        outfifo_used--;
      end
      outfifo_free <= 3'(4 - outfifo_used);
    end
  end

  // every output is known from the first edge after reset, in a four-state simulator
  always @(posedge clk) begin
    if (rst_n) begin
      check(!$isunknown({desc_credit, fill_req_valid, fill_req_tile_x, fill_req_tile_y, fill_req_pair,
                         smp_valid, smp_addr, smp_x0_odd, smp_y0_odd, smp_x_edge, smp_y_edge, smp_fx, smp_fy,
                         smp_weight, smp_first, smp_last, smp_sum, smp_seq, smp_sof, smp_eol,
                         fill_wr_valid, fill_wr_addr}), "an output is unknown after reset");
    end
  end

  // hazard counters, so that a phase that never reaches its case fails
  int skipped = 0;
  int walks_cut = 0;
  int demands = 0;
  int stale_fills = 0;
  int slot_waits = 0;
  int room_stalls = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_dut.u_prefetch.skip) begin
        skipped++;
      end
      if (u_dut.u_prefetch.skip && u_dut.u_prefetch.walk_valid) begin
        walks_cut++;
      end
      if (u_dut.u_prefetch.demand_accept && u_dut.u_prefetch.request) begin
        demands++;
      end
      if (u_dut.u_fill_route.done_valid && u_dut.u_fill_route.done_stale) begin
        stale_fills++;
      end
      if (u_dut.u_prefetch.op_active && !u_dut.u_prefetch.have_slot) begin
        slot_waits++;
      end
      if (u_dut.u_tags.quad_valid && !u_dut.u_tags.room) begin
        room_stalls++;
      end
    end
  end

  // During a walk the prefetcher reads the next queued pixel, so a walk that has run for four cycles hands
  // over to that pixel at the edge that ends it, once the pixel has been in the queue for as long.
  int written [64];
  int walk_start = -1;
  int handovers = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 64; k++) begin
        written[k] = -1;
      end
      walk_start = -1;
    end else begin
      if (desc_valid) begin
        written[u_dut.queue_tail] = cycle;
      end
      if (u_dut.u_prefetch.tile_done && u_dut.u_prefetch.last_tile && walk_start >= 0 && cycle - walk_start >= 4
          && written[u_dut.u_prefetch.target_next] >= 0 && cycle - written[u_dut.u_prefetch.target_next] >= 4) begin
        handovers++;
        check(u_dut.u_prefetch.load_walk, $sformatf("walk of pixel %0d ended without handing over to queued pixel %0d",
                                                    u_dut.u_prefetch.target_index, u_dut.u_prefetch.target_next));
      end
      if (u_dut.u_prefetch.load_walk) begin
        walk_start = cycle;
      end
      if (u_dut.release_valid) begin
        written[u_dut.release_index] = -1;
      end
    end
  end

  // a slot is claimed only for a queued pixel that the stepper has not finished
  bit live [64];
  int claims = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 64; k++) begin
        live[k] = 1'b0;
      end
    end else begin
      if (u_dut.command_valid) begin
        claims++;
        check(live[u_dut.command_owner] && !(u_dut.release_valid && u_dut.release_index == u_dut.command_owner),
              $sformatf("slot claimed for pixel %0d, which the stepper has finished", u_dut.command_owner));
      end
      if (u_dut.release_valid) begin
        check(live[u_dut.release_index], "a pixel finished twice");
        live[u_dut.release_index] = 1'b0;
      end
      if (desc_valid) begin
        live[u_dut.queue_tail] = 1'b1;
      end
    end
  end

  // a slot is released only when every pixel that claimed it has finished
  bit claimed_by [SLOTS][64];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int k = 0; k < 64; k++) begin
          claimed_by[slot][k] = 1'b0;
        end
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (u_dut.u_tags.slot_released[slot]) begin
          for (int k = 0; k < 64; k++) begin
            check(!claimed_by[slot][k], $sformatf("slot %0d released while pixel %0d still needs it", slot, k));
          end
        end
        if (u_dut.release_valid) begin
          claimed_by[slot][u_dut.release_index] = 1'b0;
        end
        if (u_dut.command_valid && u_dut.command_slot[slot]) begin
          claimed_by[slot][u_dut.command_owner] = 1'b1;
        end
      end
    end
  end

  // phases

  task automatic wait_idle(input string phase, input int limit);
    int quiet;
    int start;
    start = cycle;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if (send_queue.size() == 0 && expected.size() == 0 && fills.size() == 0 && result_due.size() == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (cycle - start > limit) begin
        check(0, $sformatf("%s: no progress, %0d subsamples and %0d descriptors left", phase, expected.size(), send_queue.size()));
        return;
      end
    end
    check(u_dut.u_tags.slot_released == '1, $sformatf("%s: slots still claimed when idle: %b", phase, u_dut.u_tags.slot_released));
    check(u_dut.u_tags.slot_pending == '0, $sformatf("%s: row pairs still pending when idle", phase));
    check(beats_sent.size() == 0, $sformatf("%s: %0d fill beats never written to the banks", phase, beats_sent.size()));
    $display("%-28s done at cycle %0d, %0d pixels, %0d requests", phase, cycle, pixels_launched, requests);
  endtask

  int next_seq = 0;

  task automatic push(input int u, input int v, input int dudx, input int dvdx, input int dudy, input int dvdy,
                      input int nx, input int ny);
    descriptor_t d;
    d.u = u;
    d.v = v;
    d.dudx = dudx;
    d.dvdx = dvdx;
    d.dudy = dudy;
    d.dvdy = dvdy;
    d.nx = nx;
    d.ny = ny;
    d.seq = next_seq % 4096;
    d.sof = (next_seq % 97) == 0;
    d.eol = (next_seq % 13) == 0;
    next_seq++;
    send_queue.push_back(d);
  endtask

  function automatic int random_term(int limit);
    return $urandom_range(2 * limit - 1) - limit;
  endfunction

  task automatic push_random(input int margin);
    int width;
    int height;
    width = 8 * cfg_width_tiles;
    height = 8 * cfg_height_tiles;
    push($urandom_range(16 * (width + margin)), $urandom_range(16 * (height + margin)),
         random_term(2048), random_term(2048), random_term(2048), random_term(2048),
         $urandom_range(3), $urandom_range(3));
  endtask

  task automatic pulse_invalidate();
    @(posedge clk);
    cfg_invalidate <= 1'b1;
    generation++;
    @(posedge clk);
    cfg_invalidate <= 1'b0;
  endtask

  // reset with a falling edge, because the flops behind clock gates see no clock in reset
  task automatic restart(input int width_tiles, input int height_tiles);
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    cfg_width_tiles = 8'(width_tiles);
    cfg_height_tiles = 8'(height_tiles);
    expected.delete();
    send_queue.delete();
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
  endtask

  int latency;
  int run_before;
  int demands_before;

  initial begin
    cfg_invalidate = 1'b0;
    desc_valid = 1'b0;
    fill_valid = 1'b0;
    fill_req_credit = 1'b0;
    restart(5, 4);

    for (int term = -2048; term < 2048; term++) begin
      for (int size = 0; size < 4; size++) begin
        check_term = 12'(term);
        check_size = 2'(size);
        #1;
        check($signed(check_step) == (term * step_scale(size + 1) + 256) >>> 9,
              $sformatf("step of term %0d for grid %0d is %0d", term, size + 1, $signed(check_step)));
      end
    end

    // latency on a hit: queue write c5 to sample register c8
    push(16 * 10 + 8, 16 * 11 + 8, 256, 0, 0, 256, 0, 0);
    wait_idle("first miss", 2000);
    push(16 * 10 + 8, 16 * 11 + 8, 256, 0, 0, 256, 0, 0);
    first_launch_cycle = -1;
    wait_idle("latency", 2000);
    latency = first_launch_cycle - send_cycle - 1;
    $display("hit latency, queue write to sample register: %0d cycles after the write", latency - 1);
    check(latency == 4, $sformatf("descriptor to sample register took %0d edges, want 4", latency));

    // 1x1 pixels on resident rows launch one per cycle
    result_latency = 2;
    run_before = longest_run;
    longest_run = 0;
    for (int k = 0; k < 24; k++) begin
      push(16 * 8 + 16 * (k % 6), 16 * 10 + 8 * (k % 3), 256, 0, 0, 256, 0, 0);
    end
    wait_idle("warm rows", 4000);
    longest_run = 0;
    for (int k = 0; k < 24; k++) begin
      push(16 * 8 + 16 * (k % 6), 16 * 10 + 8 * (k % 3), 256, 0, 0, 256, 0, 0);
    end
    wait_idle("back-to-back 1x1", 4000);
    $display("longest run of consecutive launches: %0d", longest_run);
    check(longest_run >= DESC_DEPTH, $sformatf("1x1 pixels on resident rows did not launch one per cycle (run %0d)", longest_run));
    result_latency = 10;

    // every grid size, centre and frame edges
    for (int nx = 0; nx < 4; nx++) begin
      for (int ny = 0; ny < 4; ny++) begin
        for (int k = 0; k < 12; k++) begin
          push_random(0);
          send_queue[$].nx = nx;
          send_queue[$].ny = ny;
        end
      end
    end
    wait_idle("grid sizes", 60000);

    push(0, 0, 2047, -2048, -2048, 2047, 3, 3);
    push(16 * 40 - 1, 0, -2048, 2047, 2047, 2047, 3, 3);
    push(16 * 39 + 15, 16 * 31 + 15, 2047, 2047, 2047, 2047, 3, 3);
    push(0, 16 * 32, -2048, -2048, 1000, -1000, 3, 2);
    push(65535, 65535, 2047, 2047, 2047, 2047, 3, 3);
    push(65535, 0, -2048, 0, 0, -2048, 1, 1);
    push(16 * 39, 16 * 31, 0, 0, 0, 0, 0, 0);
    push(16 * 39 + 8, 16 * 31 + 8, 128, 0, 0, 128, 0, 0);
    for (int k = 0; k < 200; k++) begin
      push_random(40);
    end
    wait_idle("frame edges", 60000);

    // a run over one tile longer than the index period, then new tiles
    for (int k = 0; k < 5 * DESC_DEPTH; k++) begin
      push(16 * 12 + 8 * (k % 4), 16 * 12 + 4 * (k % 5), 64, 0, 0, 64, 1, 1);
    end
    for (int k = 0; k < 60; k++) begin
      push(16 * (4 + 3 * (k % 11)), 16 * (4 + 5 * (k % 5)), 2047, 1800, -1800, 2047, 3, 3);
    end
    wait_idle("one tile then new tiles", 60000);

    // stepper ahead of the prefetcher: 1x1 pixels, each on its own tile
    result_latency = 2;
    for (int k = 0; k < 200; k++) begin
      push(16 * (8 * (k % 5) + 4), 16 * (8 * ((k / 5) % 4) + 4), 256, 0, 0, 256, 0, 0);
    end
    for (int k = 0; k < 200; k++) begin
      push(16 * (8 * ((k * 7) % 5) + 7), 16 * (8 * ((k * 3) % 4) + 7), 256, 0, 0, 256, 0, 0);
    end
    wait_idle("1x1 across tiles", 60000);

    // the stepper finishes pixels while the prefetcher is still walking their tiles
    for (int k = 0; k < 300; k++) begin
      push(16 * (8 * (1 + k % 3) - 1) + 8, 16 * (8 * (1 + (k / 3) % 3) - 1) + 8, 256, 0, 0, 256, 0, 0);
    end
    wait_idle("1x1 on tile corners", 60000);
    check(walks_cut > 0, "the stepper never finished a pixel during its tile walk");
    result_latency = 10;

    // with a backlog the prefetcher runs ahead, so only the first pixels miss on demand
    pulse_invalidate();
    demands_before = demands;
    for (int k = 0; k < 40; k++) begin
      push(16 * (8 + (k * 5) % 24) + 7 * k % 16, 16 * (8 + (k * 3) % 16) + 5 * k % 16, 1900 - 90 * k, 90 * k - 1700,
           -600 + 30 * k, 1500, 3, 3);
    end
    wait_idle("prefetch ahead", 60000);
    $display("demand requests with a backlog: %0d", demands - demands_before);
    check(demands - demands_before <= 2, $sformatf("%0d demand requests with the prefetcher ahead", demands - demands_before));

    // an invalidate while later queued pixels hold the stepper's slots
    for (int k = 0; k < 30; k++) begin
      push(16 * 20 + 8 * (k % 4), 16 * 14 + 8 * (k % 3), 1200, 300, -300, 1200, 3, 3);
    end
    repeat (60) @(posedge clk);
    pulse_invalidate();
    repeat (90) @(posedge clk);
    pulse_invalidate();
    wait_idle("invalidate under a backlog", 60000);

    // a slow output FIFO
    drain_rate = 5;
    for (int k = 0; k < 100; k++) begin
      push_random(0);
      send_queue[$].nx = $urandom_range(1);
      send_queue[$].ny = 0;
    end
    wait_idle("slow output FIFO", 60000);
    drain_rate = 100;

    // invalidate with fills in flight; later pixels must see the new frame
    fill_latency_min = 30;
    fill_latency_max = 40;
    pulse_invalidate();
    for (int k = 0; k < 6; k++) begin
      push(16 * (8 * k + 3), 16 * 3, 256, 0, 0, 256, 1, 1);
    end
    repeat (20) @(posedge clk);
    check(fills.size() > 0, "no fill in flight at the invalidate");
    pulse_invalidate();
    for (int k = 0; k < 6; k++) begin
      push(16 * (8 * k + 3), 16 * 3, 256, 0, 0, 256, 1, 1);
    end
    wait_idle("invalidate in flight", 60000);
    check(stale_fills > 0, "no fill was in flight at the invalidate");
    for (int k = 0; k < 6; k++) begin
      push(16 * (8 * k + 3), 16 * 3, 256, 0, 0, 256, 1, 1);
    end
    wait_idle("after the invalidate", 60000);
    fill_latency_min = 4;
    fill_latency_max = 12;

    // invalidate between frames
    for (int k = 0; k < 50; k++) begin
      push_random(0);
    end
    wait_idle("frame before", 60000);
    pulse_invalidate();
    for (int k = 0; k < 50; k++) begin
      push_random(0);
    end
    wait_idle("frame after", 60000);

    // a wide frame and random traffic
    restart(240, 135);
    fill_gap = 30;
    desc_gap = 20;
    credit_delay_max = 8;
    for (int k = 0; k < 400; k++) begin
      push(16 * (1000 + 4 * k) + $urandom_range(15), 16 * (500 + (k % 7)), random_term(1024), random_term(256),
           random_term(256), random_term(1024), $urandom_range(3), $urandom_range(3));
    end
    wait_idle("wide frame", 200000);

    restart(9, 7);
    for (int k = 0; k < 2000; k++) begin
      push_random(8);
    end
    wait_idle("random", 400000);

    // reset in mid-traffic with a subsample in the sample register, then a descriptor in the first cycle after it
    for (int k = 0; k < 200; k++) begin
      push_random(8);
    end
    repeat (300) @(posedge clk);
    check(expected.size() > 0, "no traffic at the reset");
    do begin
      @(negedge clk);
    end while (!smp_valid);
    rst_n = 1'b0;
    desc_gap = 0;
    expected.delete();
    send_queue.delete();
    repeat (2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    push(16 * 20, 16 * 20, 300, 100, -100, 300, 2, 2);
    @(negedge clk);
    check(desc_valid, "descriptor not presented in the first cycle after reset");
    wait_idle("reset in traffic", 20000);
    for (int k = 0; k < 100; k++) begin
      push_random(8);
    end
    wait_idle("after the reset", 60000);

    $display("%0d pixels, %0d subsamples, %0d row pair requests, %0d bank writes", pixels_launched, launched, requests,
             bank_writes);
    $display("%0d pixels passed by the prefetcher (%0d during their walk), %0d demand requests, %0d stale fills, %0d cycles without a free slot, %0d output FIFO stalls",
             skipped, walks_cut, demands, stale_fills, slot_waits, room_stalls);
    $display("%0d walks handed over to a queued pixel", handovers);
    check(skipped > 0 && demands > 0 && room_stalls > 0, "a hazard case was never reached");
    check(handovers > 0, "no walk long enough to hand over to a queued pixel");

    // a queue of four pixels rarely holds enough footprints to claim every slot
    if (DESC_DEPTH >= 8) begin
      check(slot_waits > 0, "the allocator never waited for a free slot");
    end
    if (errors == 0) begin
      $display("LANE CONTROL PASS");
    end else begin
      $display("LANE CONTROL FAIL, %0d errors", errors);
      $error("lane control bench failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("LANE CONTROL FAIL, watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
