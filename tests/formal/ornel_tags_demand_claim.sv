module ornel_tags_demand_claim
  import ornel_pkg::*;
#(
  parameter int INDEX_BITS = $clog2(DESC_DEPTH) + 1
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // the stepper's next quad
  input  logic                         next_valid,
  input  logic [1:0][TILE_BITS-1:0]    next_tile_x,
  input  logic [1:0][TILE_BITS-1:0]    next_tile_y,
  input  logic [1:0][1:0]              next_pair,
  input  logic [1:0][1:0]              next_column,
  input  logic [3:0]                   next_flags,
  input  logic [7:0]                   next_fraction,
  input  logic [2:0]                   next_weight,
  input  logic                         next_first,
  input  logic                         next_last,
  input  logic [5:0]                   next_sum,
  input  logic [SEQ_BITS-1:0]          next_seq,
  input  logic [1:0]                   next_frame,

  input  logic [2:0]                   outfifo_free,
  input  logic                         pixel_done,
  input  logic                         cfg_invalidate,
  input  logic                         fill_done_valid,
  input  logic [3:0]                   fill_done_slot,
  input  logic [1:0]                   fill_done_pair,
  input  logic                         fill_done_stale,

  // the prefetcher's queue reads and request credits
  input  logic [10:0]                  x_limit,
  input  logic [10:0]                  y_limit,
  input  logic [INDEX_BITS-1:0]        queue_tail,
  input  logic [15:0]                  fetch_u,
  input  logic [15:0]                  fetch_v,
  input  logic signed [12:0]           fetch_step_xu,
  input  logic signed [12:0]           fetch_step_xv,
  input  logic signed [12:0]           fetch_step_yu,
  input  logic signed [12:0]           fetch_step_yv,
  input  logic [1:0]                   fetch_nx,
  input  logic [1:0]                   fetch_ny,
  input  logic                         fill_req_credit,
  input  logic                         route_full
);

  localparam int ADDRESS_BITS = INDEX_BITS - 1;

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    if (index[ADDRESS_BITS-1:0] == ADDRESS_BITS'(DESC_DEPTH - 1)) begin
      next_index = {~index[INDEX_BITS-1], {ADDRESS_BITS{1'b0}}};
    end else begin
      next_index = index + 1'b1;
    end
  endfunction

  // reset once at the start
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assume (rst_n);
    end
  end

  // Stepper. Every field of a quad is free, but quads come from one pixel at a time in queue order, a
  // stalled quad is held, and the pixel index moves on only after the pixel's last quad has launched.
  logic                         stall;
  logic [INDEX_BITS-1:0]        pixel;
  logic [INDEX_BITS-1:0]        pixel_next;
  logic                         quad_valid;
  logic [1:0][TILE_BITS-1:0]    quad_tile_x;
  logic [1:0][TILE_BITS-1:0]    quad_tile_y;
  logic [1:0][1:0]              quad_pair;
  logic [1:0][1:0]              quad_column;
  logic [3:0]                   quad_flags;
  logic [7:0]                   quad_fraction;
  logic [2:0]                   quad_weight;
  logic                         quad_first;
  logic                         quad_last;
  logic [5:0]                   quad_sum;
  logic [SEQ_BITS-1:0]          quad_seq;
  logic [1:0]                   quad_frame;
  logic [INDEX_BITS-1:0]        quad_index;

  assign pixel_next = (quad_valid && !stall && quad_last) ? next_index(pixel) : pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel <= '0;
      quad_valid <= 1'b0;
      quad_index <= '0;
    end else begin
      pixel <= pixel_next;
      if (!stall) begin
        quad_valid <= next_valid;
        quad_index <= pixel_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      quad_tile_x <= next_tile_x;
      quad_tile_y <= next_tile_y;
      quad_pair <= next_pair;
      quad_column <= next_column;
      quad_flags <= next_flags;
      quad_fraction <= next_fraction;
      quad_weight <= next_weight;
      quad_first <= next_first;
      quad_last <= next_last;
      quad_sum <= next_sum;
      quad_seq <= next_seq;
      quad_frame <= next_frame;
    end
  end

  // tag stage and prefetcher as the lane control connects them
  logic                         release_valid;
  logic [INDEX_BITS-1:0]        release_index;
  logic                         demand_valid;
  logic [TILE_BITS-1:0]         demand_tile_x;
  logic [TILE_BITS-1:0]         demand_tile_y;
  logic [1:0]                   demand_pair;
  logic [INDEX_BITS-1:0]        demand_owner;
  logic                         demand_accept;
  logic [SLOTS-1:0]             slot_allocated;
  logic [SLOTS-1:0]             slot_released;
  logic [SLOTS-1:0][TILE_BITS-1:0] slot_tile_x;
  logic [SLOTS-1:0][TILE_BITS-1:0] slot_tile_y;
  logic [SLOTS-1:0][3:0]        slot_valid;
  logic [SLOTS-1:0][3:0]        slot_pending;
  logic                         command_valid;
  logic [SLOTS-1:0]             command_slot;
  logic                         command_allocate;
  logic [TILE_BITS-1:0]         command_tile_x;
  logic [TILE_BITS-1:0]         command_tile_y;
  logic                         command_demand;
  logic [INDEX_BITS-1:0]        command_owner;
  logic                         command_request;
  logic [1:0]                   command_pair;

  ornel_lane_tags u_tags (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .cfg_invalidate(cfg_invalidate),
    .quad_valid(quad_valid),
    .quad_tile_x(quad_tile_x),
    .quad_tile_y(quad_tile_y),
    .quad_pair(quad_pair),
    .quad_column(quad_column),
    .quad_x0_odd(quad_flags[0]),
    .quad_y0_odd(quad_flags[1]),
    .quad_x_edge(quad_flags[2]),
    .quad_y_edge(quad_flags[3]),
    .quad_fx(quad_fraction[3:0]),
    .quad_fy(quad_fraction[7:4]),
    .quad_weight(quad_weight),
    .quad_first(quad_first),
    .quad_last(quad_last),
    .quad_sum(quad_sum),
    .quad_seq(quad_seq),
    .quad_sof(quad_frame[0]),
    .quad_eol(quad_frame[1]),
    .quad_index(quad_index),
    .stall(stall),
    .outfifo_free(outfifo_free),
    .pixel_done(pixel_done),
    .smp_valid(),
    .smp_addr(),
    .smp_x0_odd(),
    .smp_y0_odd(),
    .smp_x_edge(),
    .smp_y_edge(),
    .smp_fx(),
    .smp_fy(),
    .smp_weight(),
    .smp_first(),
    .smp_last(),
    .smp_sum(),
    .smp_seq(),
    .smp_sof(),
    .smp_eol(),
    .release_valid(release_valid),
    .release_index(release_index),
    .demand_valid(demand_valid),
    .demand_tile_x(demand_tile_x),
    .demand_tile_y(demand_tile_y),
    .demand_pair(demand_pair),
    .demand_owner(demand_owner),
    .demand_accept(demand_accept),
    .slot_allocated(slot_allocated),
    .slot_released(slot_released),
    .slot_tile_x(slot_tile_x),
    .slot_tile_y(slot_tile_y),
    .slot_valid(slot_valid),
    .slot_pending(slot_pending),
    .command_valid(command_valid),
    .command_slot(command_slot),
    .command_allocate(command_allocate),
    .command_tile_x(command_tile_x),
    .command_tile_y(command_tile_y),
    .command_demand(command_demand),
    .command_owner(command_owner),
    .command_request(command_request),
    .command_pair(command_pair),
    .fill_done_valid(fill_done_valid),
    .fill_done_slot(fill_done_slot),
    .fill_done_pair(fill_done_pair),
    .fill_done_stale(fill_done_stale)
  );

  ornel_lane_prefetch u_prefetch (
    .clk(clk),
    .rst_n(rst_n),
    .x_limit(x_limit),
    .y_limit(y_limit),
    .queue_tail(queue_tail),
    .fetch_index(),
    .fetch_u(fetch_u),
    .fetch_v(fetch_v),
    .fetch_step_xu(fetch_step_xu),
    .fetch_step_xv(fetch_step_xv),
    .fetch_step_yu(fetch_step_yu),
    .fetch_step_yv(fetch_step_yv),
    .fetch_nx(fetch_nx),
    .fetch_ny(fetch_ny),
    .release_valid(release_valid),
    .release_index(release_index),
    .demand_valid(demand_valid),
    .demand_tile_x(demand_tile_x),
    .demand_tile_y(demand_tile_y),
    .demand_pair(demand_pair),
    .demand_owner(demand_owner),
    .demand_accept(demand_accept),
    .slot_allocated(slot_allocated),
    .slot_released(slot_released),
    .slot_tile_x(slot_tile_x),
    .slot_tile_y(slot_tile_y),
    .slot_valid(slot_valid),
    .slot_pending(slot_pending),
    .command_valid(command_valid),
    .command_slot(command_slot),
    .command_allocate(command_allocate),
    .command_tile_x(command_tile_x),
    .command_tile_y(command_tile_y),
    .command_demand(command_demand),
    .command_owner(command_owner),
    .command_request(command_request),
    .command_pair(command_pair),
    .fill_req_valid(),
    .fill_req_tile_x(),
    .fill_req_tile_y(),
    .fill_req_pair(),
    .fill_req_credit(fill_req_credit),
    .route_full(route_full),
    .route_push(),
    .route_slot(),
    .route_pair()
  );

  // A demand claim never meets a release, so the claim term for a slot that is released in the same
  // cycle is never needed. The demand register holds a miss of the pixel in the stepper, whose release
  // drops it in the prefetcher, and the release of an earlier pixel comes before any quad of a later one.
  always_comb begin
    if (rst_n && started) begin
      assert (!(command_valid && command_demand && release_valid));
      assert (!demand_valid || (release_valid ? demand_owner == release_index : demand_owner == pixel));
      assert (!quad_valid || quad_index == pixel);
      assert (!release_valid || pixel == next_index(release_index));
    end
  end

  // a demand claim of a slot that a queued pixel holds, a demand and a release each occur
  always_comb begin
    if (rst_n && started) begin
      cover (command_valid && command_demand && (command_slot & ~slot_released) != '0);
      cover (demand_valid);
      cover (release_valid);
    end
  end

endmodule
