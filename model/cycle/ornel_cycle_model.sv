module ornel_cycle_model;

  localparam int LANES = 4;
  localparam int OUTFIFO_DEPTH = 4;
  localparam int RES_CREDITS = 4;
  localparam int RESULT_BUFFER = 4;
  localparam int WINDOW = 512;
  localparam int BUDGET = 56;
  localparam real CLOCK_MHZ = 1000.0 / 7.5;

  // pipeline offsets in clk_core edges
  localparam int DEAL_TO_FIRST_SUBSAMPLE = 5;
  localparam int SUBSAMPLE_TO_FIFO = 9;
  localparam int RELEASE_TO_DEAL = 5;
  localparam int RELEASE_TO_POOL = 4;
  localparam int RELEASE_TO_FREE_SLOT = 2;
  localparam int WRITE_TO_SEND = 2;

  // fill path offsets in clk_core edges
  localparam int DEAL_TO_WALK = 6;
  localparam int WALK_PERIOD = 4;
  localparam int REQUEST_TO_ISSUE = 3;
  localparam int ISSUE_TO_ACCEPT = 3;
  localparam int ISSUE_TO_CREDIT = 3;
  localparam int ADDRESS_STAGES = 2;
  localparam int LAST_BEAT_TO_ISSUE = 1;
  localparam int LAST_BEAT_TO_ROUTE = 3;
  localparam int LAST_BEAT_TO_LAUNCH = 4;

  // frame store and tile cache
  localparam int FRAME_WIDTH = 1920;
  localparam int FRAME_HEIGHT = 1080;
  localparam int WIDTH_TILES = 240;
  localparam int SLOTS = 16;
  localparam int FILL_OUTSTANDING = 8;
  localparam int FILL_REQ_CREDITS = 4;
  localparam int ROUTE_DEPTH = 8;
  localparam int BENCH_LATENCY = 8;
  localparam int LONGEST_LATENCY = 16;
  localparam int DEPTHS [4] = '{4, 6, 8, 16};

  localparam int MAX_PIXELS = 20000;
  localparam int MAX_CLAIMS = 8;
  localparam int RING = 64;
  localparam int STALL_LIMIT = 20000;

  typedef enum int {WAIT_FOR_STOCK, CREDIT_ENDS_RUN, RUN_ONLY} dealer_rule_t;
  typedef enum int {CACHED, RASTER} workload_t;

  int pixel_total;
  int grid [MAX_PIXELS];
  int request_nx [MAX_PIXELS];
  int request_ny [MAX_PIXELS];
  int pixel_x [MAX_PIXELS];
  int pixel_y [MAX_PIXELS];
  int errors;
  int fs_latency;

  // top state
  int  next_pixel;
  bit  hold_valid;
  int  hold_pixel;
  int  pool;
  bit  pool_ok;
  bit  sized_valid;
  int  sized_pixel;
  bit  skid_valid;
  int  skid_pixel;
  int  credit [LANES];
  int  lane;
  int  run_count;
  int  balance;
  int  accepted;
  int  dealt_count [MAX_PIXELS];
  int  dealt_grid [MAX_PIXELS];
  int  deal_edge [MAX_PIXELS];
  int  finished_edge [MAX_PIXELS];

  // lane state
  int  queue_pixel [LANES][$];
  int  queue_ready [LANES][$];
  int  current_last [LANES];
  int  current_pixel [LANES];
  int  in_flight [LANES];
  int  fifo_pixel [LANES][$];
  int  fifo_entered [LANES][$];
  int  res_credit [LANES];
  int  busy_cycles [LANES];

  // tile slots and their claims
  int  slot_tile [LANES][SLOTS];
  bit [3:0] slot_valid [LANES][SLOTS];
  bit [3:0] slot_pending [LANES][SLOTS];
  int  slot_users [LANES][SLOTS];
  int  victim_pointer [LANES];
  int  claim_count [MAX_PIXELS];
  int  claim_slot [MAX_PIXELS][MAX_CLAIMS];
  int  release_pixel [LANES][$];
  int  release_due [LANES][$];

  // prefetcher walk and demand misses
  int  walk_queue [LANES][$];
  bit  walk_active [LANES];
  int  walk_pixel [LANES];
  int  walk_step [LANES];
  int  walk_load [LANES];
  int  last_load [LANES];
  bit  demand_active [LANES];
  int  demand_pixel [LANES];
  int  demand_tile [LANES];
  int  demand_pair [LANES];
  int  demand_set [LANES];
  int  demand_cleared [LANES];

  // fill requests from the lane to the frame store and back
  int  fill_credit [LANES];
  int  buffer_tile [LANES][$];
  int  buffer_pair [LANES][$];
  int  buffer_ready [LANES][$];
  int  last_grant;
  int  recent_issues [$];
  int  outstanding;
  int  bus_free;
  int  beats;
  int  requests;

  // the lane's routing FIFO in its own request order, and row pairs about to land
  int  route_tile [LANES][$];
  int  route_slot [LANES][$];
  int  route_pair [LANES][$];
  int  landing_slot [LANES][$];
  int  landing_pair [LANES][$];
  int  landing_edge [LANES][$];

  // reads in issue order, each with the lanes that take its beats
  bit  join_enabled;
  int  read_id [$];
  int  read_tile [$];
  int  read_pair [$];
  int  read_first_beat [$];
  bit [LANES-1:0] read_lanes [$];
  int  read_take_edge [LANES][$];
  bit  read_counted [$];
  int  reads_issued;
  int  youngest_read [LANES];
  int  joins;
  int  refused_started;
  int  refused_older;

  // top result side
  int  buffer_pixel [LANES][$];
  int  buffer_arrived [LANES][$];
  int  round_robin [2];
  bit  written [MAX_PIXELS];
  int  write_edge [MAX_PIXELS];
  int  writes;
  int  commit;

  // delayed events, indexed by edge modulo RING
  int  credit_due [LANES][RING];
  int  pool_due [RING];
  int  fifo_due_pixel [LANES][RING];
  int  flight_due [LANES][RING];
  int  res_credit_due [LANES][RING];
  int  fill_credit_due [LANES][RING];

  function automatic int ring(input int edge_number);
    return edge_number % RING;
  endfunction

  function automatic int min_int(input int a, input int b);
    return a < b ? a : b;
  endfunction

  function automatic int max_int(input int a, input int b);
    return a > b ? a : b;
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 10) $display("ERROR: %s", message);
    end
  endfunction

  // the budget bucket, also the reference for every dealt grid
  function automatic int clamp_grid(inout int bucket, input int nx, input int ny);
    int avail;
    avail = bucket + BUDGET;
    while (8 * nx * ny > avail && (nx != 1 || ny != 1)) begin
      if (nx >= ny) nx--;
      else ny--;
    end
    bucket = min_int(avail - 8 * nx * ny, 128);
    return nx * ny;
  endfunction

  // requested grids of 3 or 4 per axis, all above the budget
  task automatic make_cached_workload(input int seed);
    int bucket;
    int unused;
    pixel_total = 20000;
    bucket = 128;
    unused = $urandom(seed);
    for (int pixel = 0; pixel < pixel_total; pixel++) begin
      request_nx[pixel] = 3 + ($urandom() % 2);
      request_ny[pixel] = 3 + ($urandom() % 2);
      grid[pixel] = clamp_grid(bucket, request_nx[pixel], request_ny[pixel]);
    end
  endtask

  // eight lines at 1:1, centres at (x + 0.5, y + 0.5), one subsample each
  task automatic make_raster_workload();
    int bucket;
    pixel_total = 8 * FRAME_WIDTH;
    bucket = 128;
    for (int pixel = 0; pixel < pixel_total; pixel++) begin
      request_nx[pixel] = 1;
      request_ny[pixel] = 1;
      grid[pixel] = clamp_grid(bucket, 1, 1);
      pixel_x[pixel] = pixel % FRAME_WIDTH;
      pixel_y[pixel] = pixel / FRAME_WIDTH;
    end
  endtask

  task automatic reset_state(input int depth);
    next_pixel = 0;
    hold_valid = 0;
    pool = LANES * depth;
    pool_ok = 1;
    sized_valid = 0;
    skid_valid = 0;
    lane = 0;
    run_count = 0;
    balance = 128;
    accepted = 0;
    writes = 0;
    commit = 0;
    round_robin[0] = 0;
    round_robin[1] = 0;
    last_grant = 0;
    recent_issues.delete();
    outstanding = 0;
    bus_free = 0;
    beats = 0;
    requests = 0;
    read_id.delete();
    read_tile.delete();
    read_pair.delete();
    read_first_beat.delete();
    read_lanes.delete();
    read_counted.delete();
    reads_issued = 0;
    joins = 0;
    refused_started = 0;
    refused_older = 0;
    for (int index = 0; index < LANES; index++) begin
      credit[index] = depth;
      queue_pixel[index].delete();
      queue_ready[index].delete();
      current_last[index] = -1;
      current_pixel[index] = -1;
      in_flight[index] = 0;
      fifo_pixel[index].delete();
      fifo_entered[index].delete();
      res_credit[index] = RES_CREDITS;
      busy_cycles[index] = 0;
      buffer_pixel[index].delete();
      buffer_arrived[index].delete();
      release_pixel[index].delete();
      release_due[index].delete();
      walk_queue[index].delete();
      walk_active[index] = 0;
      last_load[index] = -WALK_PERIOD;
      demand_active[index] = 0;
      demand_cleared[index] = -1;
      fill_credit[index] = FILL_REQ_CREDITS;
      buffer_tile[index].delete();
      buffer_pair[index].delete();
      buffer_ready[index].delete();
      route_tile[index].delete();
      route_slot[index].delete();
      route_pair[index].delete();
      landing_slot[index].delete();
      landing_pair[index].delete();
      landing_edge[index].delete();
      read_take_edge[index].delete();
      youngest_read[index] = -1;
      victim_pointer[index] = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_tile[index][slot] = -1;
        slot_valid[index][slot] = '0;
        slot_pending[index][slot] = '0;
        slot_users[index][slot] = 0;
      end
      for (int slot = 0; slot < RING; slot++) begin
        credit_due[index][slot] = 0;
        fifo_due_pixel[index][slot] = -1;
        flight_due[index][slot] = 0;
        res_credit_due[index][slot] = 0;
        fill_credit_due[index][slot] = 0;
      end
    end
    for (int slot = 0; slot < RING; slot++) pool_due[slot] = 0;
    for (int pixel = 0; pixel < pixel_total; pixel++) begin
      written[pixel] = 0;
      write_edge[pixel] = -1;
      claim_count[pixel] = 0;
      dealt_count[pixel] = 0;
      dealt_grid[pixel] = 0;
      deal_edge[pixel] = -1;
      finished_edge[pixel] = -1;
    end
  endtask

  function automatic bit finished(input int pixel, input int t);
    return finished_edge[pixel] >= 0 && finished_edge[pixel] < t;
  endfunction

  // tiles of the quad footprint in the prefetcher's walk order, with the row pairs wanted in each
  function automatic int footprint(input int pixel, output int tiles [4], output bit [3:0] masks [4]);
    int x_last;
    int y_last;
    int pair_first;
    int pair_last;
    int count;
    bit [3:0] from_first;
    bit [3:0] to_last;
    x_last = min_int(pixel_x[pixel] + 1, FRAME_WIDTH - 1);
    y_last = min_int(pixel_y[pixel] + 1, FRAME_HEIGHT - 1);
    pair_first = (pixel_y[pixel] & 7) >> 1;
    pair_last = (y_last & 7) >> 1;
    count = 0;
    for (int tile_y = pixel_y[pixel] >> 3; tile_y <= y_last >> 3; tile_y++) begin
      for (int tile_x = pixel_x[pixel] >> 3; tile_x <= x_last >> 3; tile_x++) begin
        from_first = tile_y == pixel_y[pixel] >> 3 ? 4'b1111 << pair_first : 4'b1111;
        to_last = tile_y == y_last >> 3 ? 4'b1111 >> (3 - pair_last) : 4'b1111;
        tiles[count] = tile_y * WIDTH_TILES + tile_x;
        masks[count] = from_first & to_last;
        count++;
      end
    end
    return count;
  endfunction

  // the four lookups of the tag stage, by {y select, x select}
  function automatic void lookups(input int pixel, output int tiles [4], output int pairs [4]);
    int columns [2];
    int rows [2];
    columns[0] = pixel_x[pixel];
    columns[1] = min_int(pixel_x[pixel] + 1, FRAME_WIDTH - 1);
    rows[0] = pixel_y[pixel];
    rows[1] = min_int(pixel_y[pixel] + 1, FRAME_HEIGHT - 1);
    for (int l = 0; l < 4; l++) begin
      tiles[l] = (rows[l / 2] >> 3) * WIDTH_TILES + (columns[l % 2] >> 3);
      pairs[l] = (rows[l / 2] & 7) >> 1;
    end
  endfunction

  function automatic int find_slot(input int index, input int tile);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_tile[index][slot] == tile) return slot;
    end
    return -1;
  endfunction

  // first free slot at or after the pointer, else the first free slot
  function automatic int find_victim(input int index);
    int slot;
    for (int offset = 0; offset < SLOTS; offset++) begin
      slot = (victim_pointer[index] + offset) % SLOTS;
      if (slot_users[index][slot] == 0 && slot_pending[index][slot] == '0) return slot;
    end
    return -1;
  endfunction

  function automatic void allocate(input int index, input int slot, input int tile);
    slot_tile[index][slot] = tile;
    slot_valid[index][slot] = '0;
    victim_pointer[index] = (slot + 1) % SLOTS;
  endfunction

  function automatic void claim(input int index, input int pixel, input int slot);
    for (int k = 0; k < claim_count[pixel]; k++) begin
      if (claim_slot[pixel][k] == slot) return;
    end
    check(claim_count[pixel] < MAX_CLAIMS, $sformatf("pixel %0d claims more than %0d slots", pixel, MAX_CLAIMS));
    if (claim_count[pixel] >= MAX_CLAIMS) return;
    claim_slot[pixel][claim_count[pixel]] = slot;
    claim_count[pixel]++;
    slot_users[index][slot]++;
  endfunction

  function automatic void release_slots(input int index, input int pixel);
    for (int k = 0; k < claim_count[pixel]; k++) begin
      slot_users[index][claim_slot[pixel][k]]--;
      check(slot_users[index][claim_slot[pixel][k]] >= 0, "slot released twice");
    end
    claim_count[pixel] = 0;
  endfunction

  function automatic bit can_request(input int index);
    return fill_credit[index] > 0 && route_tile[index].size() < ROUTE_DEPTH;
  endfunction

  function automatic void request(input int index, input int slot, input int pair, input int t);
    slot_pending[index][slot][pair] = 1;
    fill_credit[index]--;
    requests++;
    route_tile[index].push_back(slot_tile[index][slot]);
    route_slot[index].push_back(slot);
    route_pair[index].push_back(pair);
    buffer_tile[index].push_back(slot_tile[index][slot]);
    buffer_pair[index].push_back(pair);
    buffer_ready[index].push_back(t + REQUEST_TO_ISSUE);
    check(buffer_tile[index].size() <= FILL_REQ_CREDITS, "fill request buffer overflow");
  endfunction

  // a new read for the head of the lane's receiver buffer
  function automatic void issue_read(input int index, input int t);
    int first_beat;
    int matching;
    matching = youngest_match(index);
    if (join_enabled && matching >= 0) begin
      if (read_first_beat[matching] <= t) refused_started++;
      else refused_older++;
    end
    first_beat = max_int(t + ISSUE_TO_ACCEPT + fs_latency + 1, bus_free);
    bus_free = first_beat + 4;
    beats += 4;
    outstanding++;
    check(outstanding <= FILL_OUTSTANDING, $sformatf("%0d reads outstanding", outstanding));
    read_id.push_back(reads_issued);
    read_tile.push_back(buffer_tile[index].pop_front());
    read_pair.push_back(buffer_pair[index].pop_front());
    read_first_beat.push_back(first_beat);
    read_lanes.push_back(LANES'(1) << index);
    read_counted.push_back(0);
    for (int lane_index = 0; lane_index < LANES; lane_index++) begin
      read_take_edge[lane_index].push_back(lane_index == index ? t : -1);
    end
    void'(buffer_ready[index].pop_front());
    youngest_read[index] = reads_issued;
    reads_issued++;
    fill_credit_due[index][ring(t + ISSUE_TO_CREDIT)]++;
  endfunction

  // the youngest read of the same row pair as the lane's buffer head, -1 if none
  function automatic int youngest_match(input int index);
    for (int n = read_id.size() - 1; n >= 0; n--) begin
      if (read_tile[n] == buffer_tile[index][0] && read_pair[n] == buffer_pair[index][0]) return n;
    end
    return -1;
  endfunction

  // a lane joins a read only while the read's first beat has not left and the read is younger than
  // every read the lane has taken, so that its beats still arrive in the lane's request order
  function automatic int join_target(input int index, input int t);
    int matching;
    matching = youngest_match(index);
    if (matching < 0) return -1;
    if (read_first_beat[matching] <= t) return -1;
    if (read_id[matching] <= youngest_read[index]) return -1;
    return matching;
  endfunction

  // a join takes the head and returns the lane's credit, but it is no read
  function automatic void join_read(input int index, input int n, input int t);
    check(!read_lanes[n][index], $sformatf("lane %0d joined read %0d twice", index, read_id[n]));
    read_lanes[n][index] = 1;
    read_take_edge[index][n] = t;
    youngest_read[index] = read_id[n];
    joins++;
    void'(buffer_tile[index].pop_front());
    void'(buffer_pair[index].pop_front());
    void'(buffer_ready[index].pop_front());
    fill_credit_due[index][ring(t + ISSUE_TO_CREDIT)]++;
  endfunction

  // the oldest read's last beat has reached every lane that took it, and each of those lanes writes
  // the beats into the slot at the head of its own routing FIFO
  function automatic void deliver();
    int first_beat;
    int received;
    first_beat = read_first_beat[0];
    for (int index = 0; index < LANES; index++) begin
      if (read_lanes[0][index]) begin
        // a lane bit written at the edge of a take steers only the beats of later edges
        received = 0;
        for (int edge_number = first_beat; edge_number < first_beat + 4; edge_number++) begin
          if (edge_number > read_take_edge[index][0]) received++;
        end
        check(received == 4, $sformatf("lane %0d took %0d of the 4 beats of read %0d", index, received, read_id[0]));
        if (route_tile[index].size() == 0) begin
          check(0, $sformatf("lane %0d took read %0d with its routing FIFO empty", index, read_id[0]));
        end else begin
          check(route_tile[index][0] == read_tile[0] && route_pair[index][0] == read_pair[0],
                $sformatf("lane %0d wrote tile %0d pair %0d into the slot of tile %0d pair %0d", index,
                          read_tile[0], read_pair[0], route_tile[index][0], route_pair[index][0]));
          void'(route_tile[index].pop_front());
          landing_slot[index].push_back(route_slot[index].pop_front());
          landing_pair[index].push_back(route_pair[index].pop_front());
          landing_edge[index].push_back(first_beat + 3 + LAST_BEAT_TO_LAUNCH);
        end
      end
      void'(read_take_edge[index].pop_front());
    end
    void'(read_id.pop_front());
    void'(read_tile.pop_front());
    void'(read_pair.pop_front());
    void'(read_first_beat.pop_front());
    void'(read_lanes.pop_front());
    void'(read_counted.pop_front());
  endfunction

  function automatic int lowest_pair(input bit [3:0] pairs);
    for (int pair = 0; pair < 4; pair++) begin
      if (pairs[pair]) return pair;
    end
    return -1;
  endfunction

  // one tile of the walk, 1 when the tile needs nothing more
  function automatic bit walk_tile(input int index, input int pixel, input int tile, input bit [3:0] mask,
                                   input int t);
    int slot;
    bit [3:0] missing;
    int pair;
    slot = find_slot(index, tile);
    if (slot < 0) begin
      slot = find_victim(index);
      if (slot < 0) return 0;
      allocate(index, slot, tile);
    end
    claim(index, pixel, slot);
    missing = mask & ~(slot_valid[index][slot] | slot_pending[index][slot]);
    if (missing != '0 && can_request(index)) begin
      pair = lowest_pair(missing);
      request(index, slot, pair, t);
      missing[pair] = 0;
    end
    return missing == '0;
  endfunction

  // a demand miss claims only a slot that no pixel holds
  function automatic bit demand_op(input int index, input int t);
    int slot;
    slot = find_slot(index, demand_tile[index]);
    if (slot < 0) begin
      slot = find_victim(index);
      if (slot < 0) return 0;
      allocate(index, slot, demand_tile[index]);
    end
    if (slot_users[index][slot] == 0) claim(index, demand_pixel[index], slot);
    if (slot_valid[index][slot][demand_pair[index]] || slot_pending[index][slot][demand_pair[index]]) return 1;
    if (!can_request(index)) return 0;
    request(index, slot, demand_pair[index], t);
    return 1;
  endfunction

  task automatic prefetch(input int index, input int t);
    int tiles [4];
    bit [3:0] masks [4];
    int tile_count;
    bit demand_busy;
    int pixel;

    // a demand miss is served first and holds the walk for that cycle
    demand_busy = 0;
    if (demand_active[index] && t > demand_set[index]) begin
      demand_busy = 1;
      if (finished(demand_pixel[index], t) || demand_op(index, t)) begin
        demand_active[index] = 0;
        demand_cleared[index] = t;
      end
    end

    // the walk makes no claim for a pixel that the stepper has finished
    if (walk_active[index] && t > walk_load[index]) begin
      pixel = walk_pixel[index];
      if (finished(pixel, t)) begin
        walk_active[index] = 0;
        void'(walk_queue[index].pop_front());
      end else if (!demand_busy) begin
        tile_count = footprint(pixel, tiles, masks);
        if (walk_tile(index, pixel, tiles[walk_step[index]], masks[walk_step[index]], t)) begin
          walk_step[index]++;
          if (walk_step[index] == tile_count) begin
            walk_active[index] = 0;
            void'(walk_queue[index].pop_front());
          end
        end
      end
    end else if (!walk_active[index] && walk_queue[index].size() > 0 && finished(walk_queue[index][0], t)) begin
      void'(walk_queue[index].pop_front());
      last_load[index] = t;
    end

    // the footprint pipeline reads a pixel three cycles before its walk can start
    if (!walk_active[index] && walk_queue[index].size() > 0) begin
      pixel = walk_queue[index][0];
      if (t >= deal_edge[pixel] + DEAL_TO_WALK && t >= last_load[index] + WALK_PERIOD) begin
        walk_active[index] = 1;
        walk_pixel[index] = pixel;
        walk_step[index] = 0;
        walk_load[index] = t;
        last_load[index] = t;
      end
    end
  endtask

  // tag stage lookups, 1 when every quad word is resident. A word that is neither valid nor pending
  // raises a demand miss.
  function automatic bit lookup(input int index, input int pixel, input int t);
    int tiles [4];
    int pairs [4];
    int slot;
    bit ready;
    bit all_ready;
    bit waiting;
    all_ready = 1;
    lookups(pixel, tiles, pairs);
    for (int l = 0; l < 4; l++) begin
      slot = find_slot(index, tiles[l]);
      ready = slot >= 0 && slot_valid[index][slot][pairs[l]];
      waiting = slot >= 0 && slot_pending[index][slot][pairs[l]];
      if (!ready) all_ready = 0;
      if (!ready && !waiting && !demand_active[index] && t > demand_cleared[index]) begin
        demand_active[index] = 1;
        demand_pixel[index] = pixel;
        demand_tile[index] = tiles[l];
        demand_pair[index] = pairs[l];
        demand_set[index] = t;
      end
    end
    return all_ready;
  endfunction

  // one run, in which cycle t ends at edge t and decisions use the state before it
  task automatic simulate(input workload_t workload, input int depth, input int run_length,
                          input dealer_rule_t rule, output real mpix, output real occupancy [LANES],
                          output real mean_grid, output real beats_per_pixel);
    int  t;
    int  first_measured;
    int  last_measured;
    int  first_edge;
    int  last_edge;
    int  last_commit_edge;
    int  last_commit;
    bit  taken;
    bit  advance;
    bit  run_done;
    bit  stay;
    bit  hold_back;
    bit  eligible [LANES];
    int  next_lane;
    int  chosen;
    bit  sized_load;
    bit  skid_load;
    bit  sized_valid_next;
    int  sized_pixel_next;
    bit  found;
    int  candidate;
    int  pixel;
    int  grid_sum;
    int  drain;
    int  miscounted;
    int  in_flight_reads;
    int  target;
    bit  joining [LANES];

    reset_state(depth);
    first_measured = 2000;
    last_measured = pixel_total - 2000;
    first_edge = -1;
    last_edge = -1;
    last_commit = 0;
    last_commit_edge = 0;
    t = 0;
    drain = 0;

    // run on until the last credits are home
    while (drain < RING) begin
      t++;
      if (commit == pixel_total) drain++;
      if (commit != last_commit) begin
        last_commit = commit;
        last_commit_edge = t;
      end
      if (t - last_commit_edge > STALL_LIMIT) begin
        check(0, $sformatf("commit stopped at pixel %0d for %0d cycles", commit, STALL_LIMIT));
        break;
      end

      // credits and results that arrive at this edge
      for (int index = 0; index < LANES; index++) begin
        credit[index] += credit_due[index][ring(t)];
        credit_due[index][ring(t)] = 0;
        res_credit[index] += res_credit_due[index][ring(t)];
        res_credit_due[index][ring(t)] = 0;
        in_flight[index] -= flight_due[index][ring(t)];
        flight_due[index][ring(t)] = 0;
        fill_credit[index] += fill_credit_due[index][ring(t)];
        fill_credit_due[index][ring(t)] = 0;
        while (release_due[index].size() > 0 && release_due[index][0] <= t) begin
          release_slots(index, release_pixel[index].pop_front());
          void'(release_due[index].pop_front());
        end
      end
      pool += pool_due[ring(t)];
      pool_due[ring(t)] = 0;

      // responses: the arbiter's count, the lanes' routing FIFOs, then the row pairs
      in_flight_reads = 0;
      for (int n = 0; n < read_id.size(); n++) begin
        if (!read_counted[n] && read_first_beat[n] + 3 + LAST_BEAT_TO_ISSUE <= t) begin
          outstanding--;
          read_counted[n] = 1;
        end
        if (!read_counted[n]) in_flight_reads++;
      end
      check(outstanding == in_flight_reads,
            $sformatf("outstanding count %0d with %0d reads in flight", outstanding, in_flight_reads));
      while (read_id.size() > 0 && read_first_beat[0] + 3 + LAST_BEAT_TO_ROUTE <= t) deliver();
      for (int index = 0; index < LANES; index++) begin
        while (landing_edge[index].size() > 0 && landing_edge[index][0] <= t) begin
          slot_valid[index][landing_slot[index][0]][landing_pair[index][0]] = 1;
          slot_pending[index][landing_slot[index][0]][landing_pair[index][0]] = 0;
          void'(landing_slot[index].pop_front());
          void'(landing_pair[index].pop_front());
          void'(landing_edge[index].pop_front());
        end
      end

      // fill arbiter: joins from the buffer heads beside the grant, then one read in round robin
      // after the last grant, with the frame store answering in order
      while (recent_issues.size() > 0 && recent_issues[0] < t - ISSUE_TO_ACCEPT) void'(recent_issues.pop_front());
      if (workload == RASTER) begin
        for (int index = 0; index < LANES; index++) begin
          joining[index] = 0;
          if (join_enabled && buffer_ready[index].size() > 0 && buffer_ready[index][0] <= t) begin
            target = join_target(index, t);
            if (target >= 0) begin
              joining[index] = 1;
              join_read(index, target, t);
            end
          end
        end
        if (outstanding < FILL_OUTSTANDING && recent_issues.size() < ADDRESS_STAGES) begin
          found = 0;
          for (int offset = 1; offset <= LANES; offset++) begin
            candidate = (last_grant + offset) % LANES;
            if (!found && !joining[candidate] && buffer_ready[candidate].size() > 0
                && buffer_ready[candidate][0] <= t) begin
              found = 1;
              chosen = candidate;
            end
          end
          if (found) begin
            issue_read(chosen, t);
            recent_issues.push_back(t);
            last_grant = chosen;
          end
        end
      end

      // dealer on the sized stage
      taken = 0;
      if (sized_valid) begin
        run_done = run_count >= run_length;
        for (int index = 0; index < LANES; index++) begin
          case (rule)
            WAIT_FOR_STOCK: eligible[index] = credit[index] > 0 && (run_done || credit[index] >= depth - 2);
            CREDIT_ENDS_RUN: eligible[index] = credit[index] > 0;
            default: eligible[index] = credit[index] > 0 && run_done;
          endcase
        end
        next_lane = lane;
        for (int offset = LANES - 1; offset >= 1; offset--) begin
          if (eligible[(lane + offset) % LANES]) next_lane = (lane + offset) % LANES;
        end
        stay = credit[lane] > 0 && !run_done;
        chosen = stay ? lane : next_lane;
        hold_back = !stay && !eligible[next_lane];
        taken = !hold_back;
      end

      // the balance, lane and run count change only on a deal
      if (taken) begin
        pixel = sized_pixel;
        dealt_grid[pixel] = clamp_grid(balance, request_nx[pixel], request_ny[pixel]);
        check(dealt_grid[pixel] == grid[pixel],
              $sformatf("pixel %0d dealt with %0d subsamples, the budget gives %0d", pixel, dealt_grid[pixel], grid[pixel]));
        dealt_count[pixel]++;
        check(dealt_count[pixel] == 1, $sformatf("pixel %0d dealt twice", pixel));
        run_count = stay ? run_count + 1 : 1;
        lane = chosen;
        credit[chosen]--;
        deal_edge[pixel] = t;
        queue_pixel[chosen].push_back(pixel);
        queue_ready[chosen].push_back(t + DEAL_TO_FIRST_SUBSAMPLE);
        walk_queue[chosen].push_back(pixel);
        check(queue_pixel[chosen].size() <= depth, "queue overflow");
      end

      // port register to the sized stage or the skid entry. The ingress sends only while the skid
      // entry was empty at the start of the cycle, so desc_ready depends on registers alone.
      advance = hold_valid && pool_ok && accepted - commit < WINDOW && !skid_valid;
      sized_load = !sized_valid || taken;
      skid_load = sized_valid && !taken && advance;
      sized_valid_next = sized_valid;
      sized_pixel_next = sized_pixel;
      if (sized_load) begin
        sized_valid_next = skid_valid || advance;
        sized_pixel_next = skid_valid ? skid_pixel : hold_pixel;
      end
      if (skid_load) begin
        skid_valid = 1;
        skid_pixel = hold_pixel;
      end else if (taken) begin
        skid_valid = 0;
      end
      sized_valid = sized_valid_next;
      sized_pixel = sized_pixel_next;
      check(!skid_valid || sized_valid, "skid entry full behind an empty sized stage");
      if (advance) begin
        hold_valid = 0;
        pool--;
        check(pool >= 0, "pool below zero");
      end
      pool_ok = pool > 0;

      // descriptor port, always offered
      if (!hold_valid && next_pixel < pixel_total) begin
        hold_valid = 1;
        hold_pixel = next_pixel;
        next_pixel++;
        accepted++;
      end

      // lanes
      for (int index = 0; index < LANES; index++) begin

        // result enters the output fifo
        pixel = fifo_due_pixel[index][ring(t)];
        if (pixel >= 0) begin
          fifo_pixel[index].push_back(pixel);
          fifo_entered[index].push_back(t);
          fifo_due_pixel[index][ring(t)] = -1;
          flight_due[index][ring(t + 1)]++;
          check(fifo_pixel[index].size() <= OUTFIFO_DEPTH, "output fifo overflow");
        end

        // stepper and tag stage issue one subsample a cycle
        if (current_last[index] >= t) begin
          busy_cycles[index] += (first_edge >= 0 && last_edge < 0) ? 1 : 0;
        end else if (queue_pixel[index].size() > 0 && queue_ready[index][0] <= t) begin
          pixel = queue_pixel[index][0];
          if (workload == CACHED || lookup(index, pixel, t)) begin
            if (OUTFIFO_DEPTH - fifo_pixel[index].size() > in_flight[index]) begin
              current_pixel[index] = pixel;
              current_last[index] = t + dealt_grid[pixel] - 1;
              in_flight[index]++;
              fifo_due_pixel[index][ring(current_last[index] + SUBSAMPLE_TO_FIFO)] = pixel;
              busy_cycles[index] += (first_edge >= 0 && last_edge < 0) ? 1 : 0;
            end
          end
        end

        // the queue entry is freed with the pixel's last subsample
        if (current_last[index] == t && queue_pixel[index].size() > 0) begin
          pixel = queue_pixel[index].pop_front();
          check(pixel == current_pixel[index], "queue head is not the pixel in the stepper");
          void'(queue_ready[index].pop_front());
          finished_edge[pixel] = t;
          credit_due[index][ring(t + RELEASE_TO_DEAL)]++;
          pool_due[ring(t + RELEASE_TO_POOL)]++;
          if (workload == RASTER) begin
            release_pixel[index].push_back(pixel);
            release_due[index].push_back(t + RELEASE_TO_FREE_SLOT);
          end
        end

        if (workload == RASTER) prefetch(index, t);

        // lane output register, on a result credit
        if (fifo_pixel[index].size() > 0 && fifo_entered[index][0] < t && res_credit[index] > 0) begin
          buffer_pixel[index].push_back(fifo_pixel[index].pop_front());
          buffer_arrived[index].push_back(t + 1);
          void'(fifo_entered[index].pop_front());
          res_credit[index]--;
          check(buffer_pixel[index].size() <= RESULT_BUFFER, "result buffer overflow");
        end
      end

      // collector, one write per reorder bank
      for (int bank = 0; bank < 2; bank++) begin
        found = 0;
        for (int offset = 0; offset < LANES; offset++) begin
          candidate = (round_robin[bank] + offset) % LANES;
          if (!found && buffer_pixel[candidate].size() > 0 && buffer_arrived[candidate][0] < t
              && buffer_pixel[candidate][0] % 2 == bank) begin
            found = 1;
            chosen = candidate;
          end
        end
        if (found) begin
          pixel = buffer_pixel[chosen].pop_front();
          void'(buffer_arrived[chosen].pop_front());
          check(!written[pixel], $sformatf("result of pixel %0d written twice", pixel));
          written[pixel] = 1;
          write_edge[pixel] = t;
          writes++;
          if (writes == first_measured) first_edge = t;
          if (writes == last_measured) last_edge = t;
          res_credit_due[chosen][ring(t + WRITE_TO_SEND)]++;
          round_robin[bank] = (chosen + 1) % LANES;
        end
      end

      // commit, up to two entries written before this edge
      for (int step = 0; step < 2; step++) begin
        if (commit < pixel_total && written[commit] && write_edge[commit] < t) commit++;
      end
    end

    // every pixel dealt and committed once, every credit and claim home
    check(commit == pixel_total, $sformatf("%0d of %0d pixels committed", commit, pixel_total));
    miscounted = 0;
    for (int index = 0; index < pixel_total; index++) begin
      if (dealt_count[index] != 1) begin
        if (miscounted < 3) check(0, $sformatf("pixel %0d dealt %0d times", index, dealt_count[index]));
        miscounted++;
      end
    end
    check(miscounted == 0, $sformatf("%0d pixels not dealt exactly once", miscounted));
    check(!sized_valid && !skid_valid && !hold_valid, "a pixel left in the ingress");
    check(outstanding == 0 && read_id.size() == 0, "fills left outstanding");
    check(requests == reads_issued + joins,
          $sformatf("%0d fill requests, %0d reads and %0d joins", requests, reads_issued, joins));
    for (int index = 0; index < LANES; index++) begin
      check(credit[index] == depth, $sformatf("lane %0d holds %0d of %0d credits", index, credit[index], depth));
      check(res_credit[index] == RES_CREDITS, "result credits not returned");
      check(fill_credit[index] == FILL_REQ_CREDITS, "fill request credits not returned");
      check(route_tile[index].size() == 0 && landing_edge[index].size() == 0 && buffer_tile[index].size() == 0,
            "fill requests left in a lane or buffer");
      for (int slot = 0; slot < SLOTS; slot++) begin
        check(slot_users[index][slot] == 0, $sformatf("lane %0d slot %0d still claimed", index, slot));
        check(slot_pending[index][slot] == '0, $sformatf("lane %0d slot %0d still pending", index, slot));
      end
    end

    // pixel 0 is accepted at edge 1, which ends latency cycle 1
    if (workload == CACHED) begin
      check(write_edge[0] == 19 + grid[0],
            $sformatf("first pixel written at edge %0d with %0d subsamples", write_edge[0], grid[0]));
    end

    if (first_edge < 0 || last_edge <= first_edge) begin
      check(0, "no measurement window");
      mpix = 0.0;
      for (int index = 0; index < LANES; index++) occupancy[index] = 0.0;
    end else begin
      mpix = real'(last_measured - first_measured) / real'(last_edge - first_edge) * CLOCK_MHZ;
      for (int index = 0; index < LANES; index++) begin
        occupancy[index] = 100.0 * real'(busy_cycles[index]) / real'(last_edge - first_edge);
      end
    end
    grid_sum = 0;
    for (int index = 0; index < pixel_total; index++) grid_sum += dealt_grid[index];
    mean_grid = real'(grid_sum) / real'(pixel_total);
    beats_per_pixel = real'(beats) / real'(pixel_total);
  endtask

  function automatic string rule_label(input dealer_rule_t rule);
    case (rule)
      WAIT_FOR_STOCK: return "wait  ";
      CREDIT_ENDS_RUN: return "credit";
      default: return "run   ";
    endcase
  endfunction

  task automatic report(input workload_t workload, input int depth, input int run_length, input dealer_rule_t rule,
                        input int latency);
    real mpix;
    real occupancy [LANES];
    real mean_grid;
    real mean_occupancy;
    real beats_per_pixel;
    string latency_text;
    fs_latency = latency;
    simulate(workload, depth, run_length, rule, mpix, occupancy, mean_grid, beats_per_pixel);
    mean_occupancy = 0.0;
    for (int index = 0; index < LANES; index++) mean_occupancy += occupancy[index] / LANES;
    latency_text = workload == CACHED ? "-" : $sformatf("%0d", latency);
    $display("%s %s %5d %3d %7s   %6.2f %6.2f %6.2f %6.2f   %6.2f   %6.2f   %5.3f   %5.3f",
             workload == CACHED ? "cached" : "raster", rule_label(rule), depth, run_length, latency_text,
             occupancy[0], occupancy[1], occupancy[2], occupancy[3], mean_occupancy, mpix, mean_grid,
             beats_per_pixel);
  endtask

  // output rate of one raster line, from the writes of its pixels 64 to 1,855
  function automatic real line_rate(input int line);
    int first;
    int last;
    first = line * FRAME_WIDTH + 64;
    last = (line + 1) * FRAME_WIDTH - 65;
    if (write_edge[first] < 0 || write_edge[last] <= write_edge[first]) return 0.0;
    return real'(last - first) / real'(write_edge[last] - write_edge[first]) * CLOCK_MHZ;
  endfunction

  // line 0 is left out of the line rates, because the lanes start empty
  task automatic report_join(input workload_t workload, input int depth, input int run_length,
                             input dealer_rule_t rule, input int latency, input bit with_joins);
    real mpix;
    real occupancy [LANES];
    real mean_grid;
    real beats_per_pixel;
    real odd_rate;
    real even_rate;
    int odd_lines;
    int even_lines;
    real joined;
    real started;
    real older;
    string latency_text;
    string odd_text;
    string even_text;
    fs_latency = latency;
    join_enabled = with_joins;
    simulate(workload, depth, run_length, rule, mpix, occupancy, mean_grid, beats_per_pixel);
    join_enabled = 0;
    odd_rate = 0.0;
    even_rate = 0.0;
    odd_lines = 0;
    even_lines = 0;
    if (workload == RASTER) begin
      for (int line = 1; line < pixel_total / FRAME_WIDTH; line++) begin
        if (line % 2 == 1) begin
          odd_rate += line_rate(line);
          odd_lines++;
        end else begin
          even_rate += line_rate(line);
          even_lines++;
        end
      end
      odd_rate /= odd_lines;
      even_rate /= even_lines;
    end
    joined = requests > 0 ? 100.0 * real'(joins) / real'(requests) : 0.0;
    started = requests > 0 ? 100.0 * real'(refused_started) / real'(requests) : 0.0;
    older = requests > 0 ? 100.0 * real'(refused_older) / real'(requests) : 0.0;
    latency_text = workload == CACHED ? "-" : $sformatf("%0d", latency);
    odd_text = workload == CACHED ? "-" : $sformatf("%0.2f", odd_rate);
    even_text = workload == CACHED ? "-" : $sformatf("%0.2f", even_rate);
    $display("%s %s %s %5d %3d %7s   %6.2f   %5.3f   %6.2f   %6.2f   %6.2f   %6s   %6s",
             workload == CACHED ? "cached" : "raster", rule_label(rule), with_joins ? "on  " : "off ", depth,
             run_length, latency_text, mpix, beats_per_pixel, joined, started, older, odd_text, even_text);
  endtask

  initial begin
    int seed;
    int depth;
    int run_length;
    int latency;
    int latencies [$];
    string load_name;
    string rule_name;
    dealer_rule_t rule;
    int join_setting;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("join=%d", join_setting)) join_setting = 0;
    errors = 0;
    join_enabled = 0;
    if (join_setting != 0) begin
      $display("load   dealer join depth run latency   Mpix/s   beats  joined%% started%%   older%%      odd     even");
    end else begin
      $display("load   dealer depth run latency    lane0  lane1  lane2  lane3    mean%%   Mpix/s   grid    beats");
    end

    // one row, for a planted fault or a single setting
    if ($value$plusargs("load=%s", load_name)) begin
      if (!$value$plusargs("depth=%d", depth)) depth = 8;
      if (!$value$plusargs("run=%d", run_length)) run_length = 8;
      if (!$value$plusargs("fs_latency=%d", latency)) latency = BENCH_LATENCY;
      if (!$value$plusargs("dealer=%s", rule_name)) rule_name = "wait";
      case (rule_name)
        "wait": rule = WAIT_FOR_STOCK;
        "credit": rule = CREDIT_ENDS_RUN;
        "run": rule = RUN_ONLY;
        default: $fatal(1, "unknown dealer rule %s", rule_name);
      endcase
      case (load_name)
        "cached": begin
          make_cached_workload(seed);
          if (join_setting != 0) report_join(CACHED, depth, run_length, rule, latency, 1);
          else report(CACHED, depth, run_length, rule, latency);
        end
        "raster": begin
          make_raster_workload();
          if (join_setting != 0) report_join(RASTER, depth, run_length, rule, latency, 1);
          else report(RASTER, depth, run_length, rule, latency);
        end
        default: $fatal(1, "unknown load %s", load_name);
      endcase
    end else if (join_setting != 0) begin

      // the raster load with and without joins, and the cached load, which makes no fills
      if ($value$plusargs("fs_latency=%d", latency)) begin
        latencies.push_back(latency);
      end else begin
        for (int sweep = 8; sweep <= 24; sweep += 4) latencies.push_back(sweep);
      end
      make_raster_workload();
      foreach (latencies[m]) begin
        report_join(RASTER, 8, 8, WAIT_FOR_STOCK, latencies[m], 0);
        report_join(RASTER, 8, 8, WAIT_FOR_STOCK, latencies[m], 1);
      end
      make_cached_workload(seed);
      report_join(CACHED, 8, 8, WAIT_FOR_STOCK, 0, 0);
      report_join(CACHED, 8, 8, WAIT_FOR_STOCK, 0, 1);

      // the dealer that ends a run whenever its lane has no credit, whose joins meet the age rule
      make_raster_workload();
      foreach (latencies[m]) begin
        report_join(RASTER, 8, 8, CREDIT_ENDS_RUN, latencies[m], 0);
        report_join(RASTER, 8, 8, CREDIT_ENDS_RUN, latencies[m], 1);
      end
    end else begin
      if ($value$plusargs("fs_latency=%d", latency)) begin
        latencies.push_back(latency);
      end else begin
        latencies.push_back(BENCH_LATENCY);
        latencies.push_back(LONGEST_LATENCY);
      end

      // the dealer of the RTL at each depth
      foreach (DEPTHS[n]) begin
        make_cached_workload(seed);
        report(CACHED, DEPTHS[n], 8, WAIT_FOR_STOCK, 0);
        report(CACHED, DEPTHS[n], 31, WAIT_FOR_STOCK, 0);
        make_raster_workload();
        foreach (latencies[m]) report(RASTER, DEPTHS[n], 8, WAIT_FOR_STOCK, latencies[m]);
      end

      // the dealer that ends a run only after RUN pixels (review case R2), and the one that ends it
      // whenever its lane has no credit (review case R20)
      make_cached_workload(seed);
      report(CACHED, 4, 8, RUN_ONLY, 0);
      make_raster_workload();
      foreach (latencies[m]) report(RASTER, 8, 8, CREDIT_ENDS_RUN, latencies[m]);

      // raster rate against the frame store latency
      if (!$test$plusargs("fs_latency=")) begin
        for (int sweep = 8; sweep <= 32; sweep += 4) begin
          if (sweep != BENCH_LATENCY && sweep != LONGEST_LATENCY) report(RASTER, 8, 8, WAIT_FOR_STOCK, sweep);
        end
      end
    end

    if (errors != 0) $fatal(1, "%0d model checks failed", errors);
    $display("model checks passed");
    $finish;
  end

endmodule
