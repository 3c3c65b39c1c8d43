module ornel_lane_control
  import ornel_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // descriptor from the lane input register
  input  logic                         desc_valid,
  input  logic [15:0]                  desc_u,
  input  logic [15:0]                  desc_v,
  input  logic [11:0]                  desc_dudx,
  input  logic [11:0]                  desc_dvdx,
  input  logic [11:0]                  desc_dudy,
  input  logic [11:0]                  desc_dvdy,
  input  logic [1:0]                   desc_nx,
  input  logic [1:0]                   desc_ny,
  input  logic [SEQ_BITS-1:0]          desc_seq,
  input  logic                         desc_sof,
  input  logic                         desc_eol,
  output logic                         desc_credit,

  // row pair requests
  output logic                         fill_req_valid,
  output logic [TILE_BITS-1:0]         fill_req_tile_x,
  output logic [TILE_BITS-1:0]         fill_req_tile_y,
  output logic [1:0]                   fill_req_pair,
  input  logic                         fill_req_credit,

  // fill beats
  input  logic                         fill_valid,
  input  logic [127:0]                 fill_data,

  input  logic [7:0]                   cfg_width_tiles,
  input  logic [7:0]                   cfg_height_tiles,
  input  logic                         cfg_invalidate,

  // output FIFO of the datapath
  input  logic [2:0]                   outfifo_free,
  input  logic                         pixel_done,

  // sample register
  output logic                         smp_valid,
  output logic [3:0][7:0]              smp_addr,
  output logic                         smp_x0_odd,
  output logic                         smp_y0_odd,
  output logic                         smp_x_edge,
  output logic                         smp_y_edge,
  output logic [3:0]                   smp_fx,
  output logic [3:0]                   smp_fy,
  output logic [2:0]                   smp_weight,
  output logic                         smp_first,
  output logic                         smp_last,
  output logic [5:0]                   smp_sum,
  output logic [SEQ_BITS-1:0]          smp_seq,
  output logic                         smp_sof,
  output logic                         smp_eol,

  // bank write
  output logic                         fill_wr_valid,
  output logic [7:0]                   fill_wr_addr,
  output logic [127:0]                 fill_wr_data
);

  localparam int INDEX_BITS = $clog2(DESC_DEPTH) + 1;

  // frame limits, W - 1 and H - 1
  logic [10:0]                  x_limit;
  logic [10:0]                  y_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_limit <= '0;
      y_limit <= '0;
    end else begin
      x_limit <= {cfg_width_tiles - 8'd1, 3'b111};
      y_limit <= {cfg_height_tiles - 8'd1, 3'b111};
    end
  end

  // step vectors ahead of the queue write
  logic signed [12:0]           write_step_xu;
  logic signed [12:0]           write_step_xv;
  logic signed [12:0]           write_step_yu;
  logic signed [12:0]           write_step_yv;

  ornel_lane_step_vector u_step_xu (.term(desc_dudx), .size(desc_nx), .step(write_step_xu));
  ornel_lane_step_vector u_step_xv (.term(desc_dvdx), .size(desc_nx), .step(write_step_xv));
  ornel_lane_step_vector u_step_yu (.term(desc_dudy), .size(desc_ny), .step(write_step_yu));
  ornel_lane_step_vector u_step_yv (.term(desc_dvdy), .size(desc_ny), .step(write_step_yv));

  // queue
  logic [INDEX_BITS-1:0]        queue_tail;
  logic                         release_valid;
  logic [INDEX_BITS-1:0]        release_index;
  logic [INDEX_BITS-1:0]        setup_index;
  logic [15:0]                  setup_u;
  logic [15:0]                  setup_v;
  logic signed [12:0]           setup_step_xu;
  logic signed [12:0]           setup_step_xv;
  logic signed [12:0]           setup_step_yu;
  logic signed [12:0]           setup_step_yv;
  logic [1:0]                   setup_nx;
  logic [1:0]                   setup_ny;
  logic [SEQ_BITS-1:0]          setup_seq;
  logic                         setup_sof;
  logic                         setup_eol;
  logic [INDEX_BITS-1:0]        fetch_index;
  logic [15:0]                  fetch_u;
  logic [15:0]                  fetch_v;
  logic signed [12:0]           fetch_step_xu;
  logic signed [12:0]           fetch_step_xv;
  logic signed [12:0]           fetch_step_yu;
  logic signed [12:0]           fetch_step_yv;
  logic [1:0]                   fetch_nx;
  logic [1:0]                   fetch_ny;

  ornel_lane_queue #(
    .INDEX_BITS(INDEX_BITS)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_valid(desc_valid),
    .write_u(desc_u),
    .write_v(desc_v),
    .write_step_xu(write_step_xu),
    .write_step_xv(write_step_xv),
    .write_step_yu(write_step_yu),
    .write_step_yv(write_step_yv),
    .write_nx(desc_nx),
    .write_ny(desc_ny),
    .write_seq(desc_seq),
    .write_sof(desc_sof),
    .write_eol(desc_eol),
    .tail(queue_tail),
    .release_valid(release_valid),
    .desc_credit(desc_credit),
    .setup_index(setup_index),
    .setup_u(setup_u),
    .setup_v(setup_v),
    .setup_step_xu(setup_step_xu),
    .setup_step_xv(setup_step_xv),
    .setup_step_yu(setup_step_yu),
    .setup_step_yv(setup_step_yv),
    .setup_nx(setup_nx),
    .setup_ny(setup_ny),
    .setup_seq(setup_seq),
    .setup_sof(setup_sof),
    .setup_eol(setup_eol),
    .fetch_index(fetch_index),
    .fetch_u(fetch_u),
    .fetch_v(fetch_v),
    .fetch_step_xu(fetch_step_xu),
    .fetch_step_xv(fetch_step_xv),
    .fetch_step_yu(fetch_step_yu),
    .fetch_step_yv(fetch_step_yv),
    .fetch_nx(fetch_nx),
    .fetch_ny(fetch_ny)
  );

  // stepper
  logic                         stall;
  logic                         quad_valid;
  logic [1:0][TILE_BITS-1:0]    quad_tile_x;
  logic [1:0][TILE_BITS-1:0]    quad_tile_y;
  logic [1:0][1:0]              quad_pair;
  logic [1:0][1:0]              quad_column;
  logic                         quad_x0_odd;
  logic                         quad_y0_odd;
  logic                         quad_x_edge;
  logic                         quad_y_edge;
  logic [3:0]                   quad_fx;
  logic [3:0]                   quad_fy;
  logic [2:0]                   quad_weight;
  logic                         quad_first;
  logic                         quad_last;
  logic [5:0]                   quad_sum;
  logic [SEQ_BITS-1:0]          quad_seq;
  logic                         quad_sof;
  logic                         quad_eol;
  logic [INDEX_BITS-1:0]        quad_index;

  ornel_lane_stepper #(
    .INDEX_BITS(INDEX_BITS)
  ) u_stepper (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .x_limit(x_limit),
    .y_limit(y_limit),
    .queue_tail(queue_tail),
    .setup_index(setup_index),
    .setup_u(setup_u),
    .setup_v(setup_v),
    .setup_step_xu(setup_step_xu),
    .setup_step_xv(setup_step_xv),
    .setup_step_yu(setup_step_yu),
    .setup_step_yv(setup_step_yv),
    .setup_nx(setup_nx),
    .setup_ny(setup_ny),
    .setup_seq(setup_seq),
    .setup_sof(setup_sof),
    .setup_eol(setup_eol),
    .stall(stall),
    .quad_valid(quad_valid),
    .quad_tile_x(quad_tile_x),
    .quad_tile_y(quad_tile_y),
    .quad_pair(quad_pair),
    .quad_column(quad_column),
    .quad_x0_odd(quad_x0_odd),
    .quad_y0_odd(quad_y0_odd),
    .quad_x_edge(quad_x_edge),
    .quad_y_edge(quad_y_edge),
    .quad_fx(quad_fx),
    .quad_fy(quad_fy),
    .quad_weight(quad_weight),
    .quad_first(quad_first),
    .quad_last(quad_last),
    .quad_sum(quad_sum),
    .quad_seq(quad_seq),
    .quad_sof(quad_sof),
    .quad_eol(quad_eol),
    .quad_index(quad_index)
  );

  // tag stage and slot table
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
  logic                         fill_done_valid;
  logic [3:0]                   fill_done_slot;
  logic [1:0]                   fill_done_pair;
  logic                         fill_done_stale;

  ornel_lane_tags #(
    .INDEX_BITS(INDEX_BITS)
  ) u_tags (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_invalidate(cfg_invalidate),
    .quad_valid(quad_valid),
    .quad_tile_x(quad_tile_x),
    .quad_tile_y(quad_tile_y),
    .quad_pair(quad_pair),
    .quad_column(quad_column),
    .quad_x0_odd(quad_x0_odd),
    .quad_y0_odd(quad_y0_odd),
    .quad_x_edge(quad_x_edge),
    .quad_y_edge(quad_y_edge),
    .quad_fx(quad_fx),
    .quad_fy(quad_fy),
    .quad_weight(quad_weight),
    .quad_first(quad_first),
    .quad_last(quad_last),
    .quad_sum(quad_sum),
    .quad_seq(quad_seq),
    .quad_sof(quad_sof),
    .quad_eol(quad_eol),
    .quad_index(quad_index),
    .stall(stall),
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

  // prefetcher and allocator
  logic                         route_full;
  logic                         route_push;
  logic [3:0]                   route_slot;
  logic [1:0]                   route_pair;

  ornel_lane_prefetch #(
    .INDEX_BITS(INDEX_BITS)
  ) u_prefetch (
    .clk(clk),
    .rst_n(rst_n),
    .x_limit(x_limit),
    .y_limit(y_limit),
    .queue_tail(queue_tail),
    .fetch_index(fetch_index),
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
    .fill_req_valid(fill_req_valid),
    .fill_req_tile_x(fill_req_tile_x),
    .fill_req_tile_y(fill_req_tile_y),
    .fill_req_pair(fill_req_pair),
    .fill_req_credit(fill_req_credit),
    .route_full(route_full),
    .route_push(route_push),
    .route_slot(route_slot),
    .route_pair(route_pair)
  );

  // fill beat routing
  ornel_lane_fill_route u_fill_route (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_invalidate(cfg_invalidate),
    .push_valid(route_push),
    .push_slot(route_slot),
    .push_pair(route_pair),
    .full(route_full),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_wr_valid(fill_wr_valid),
    .fill_wr_addr(fill_wr_addr),
    .fill_wr_data(fill_wr_data),
    .done_valid(fill_done_valid),
    .done_slot(fill_done_slot),
    .done_pair(fill_done_pair),
    .done_stale(fill_done_stale)
  );

endmodule
