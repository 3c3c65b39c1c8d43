module ornel_lane_tags
  import ornel_pkg::*;
#(
  parameter int INDEX_BITS = $clog2(DESC_DEPTH) + 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         cfg_invalidate,

  // quad register of the stepper
  input  logic                         quad_valid,
  input  logic [1:0][TILE_BITS-1:0]    quad_tile_x,
  input  logic [1:0][TILE_BITS-1:0]    quad_tile_y,
  input  logic [1:0][1:0]              quad_pair,
  input  logic [1:0][1:0]              quad_column,
  input  logic                         quad_x0_odd,
  input  logic                         quad_y0_odd,
  input  logic                         quad_x_edge,
  input  logic                         quad_y_edge,
  input  logic [3:0]                   quad_fx,
  input  logic [3:0]                   quad_fy,
  input  logic [2:0]                   quad_weight,
  input  logic                         quad_first,
  input  logic                         quad_last,
  input  logic [5:0]                   quad_sum,
  input  logic [SEQ_BITS-1:0]          quad_seq,
  input  logic                         quad_sof,
  input  logic                         quad_eol,
  input  logic [INDEX_BITS-1:0]        quad_index,
  output logic                         stall,

  // output FIFO room
  input  logic [2:0]                   outfifo_free,
  input  logic                         pixel_done,

  // sample register, the SRAM read address register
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

  // pixel finished, one cycle after its last subsample launched
  output logic                         release_valid,
  output logic [INDEX_BITS-1:0]        release_index,

  // demand miss of the tag stage
  output logic                         demand_valid,
  output logic [TILE_BITS-1:0]         demand_tile_x,
  output logic [TILE_BITS-1:0]         demand_tile_y,
  output logic [1:0]                   demand_pair,
  output logic [INDEX_BITS-1:0]        demand_owner,
  input  logic                         demand_accept,

  // slot table
  output logic [SLOTS-1:0]             slot_allocated,
  output logic [SLOTS-1:0]             slot_released,
  output logic [SLOTS-1:0][TILE_BITS-1:0] slot_tile_x,
  output logic [SLOTS-1:0][TILE_BITS-1:0] slot_tile_y,
  output logic [SLOTS-1:0][3:0]        slot_valid,
  output logic [SLOTS-1:0][3:0]        slot_pending,

  // slot command of the allocator
  input  logic                         command_valid,
  input  logic [SLOTS-1:0]             command_slot,
  input  logic                         command_allocate,
  input  logic [TILE_BITS-1:0]         command_tile_x,
  input  logic [TILE_BITS-1:0]         command_tile_y,
  input  logic                         command_demand,
  input  logic [INDEX_BITS-1:0]        command_owner,
  input  logic                         command_request,
  input  logic [1:0]                   command_pair,

  // row pair fill complete
  input  logic                         fill_done_valid,
  input  logic [3:0]                   fill_done_slot,
  input  logic [1:0]                   fill_done_pair,
  input  logic                         fill_done_stale
);

  // lookups by {y select, x select}
  logic [3:0][SLOTS-1:0]        lookup_hit;
  logic [1:0][SLOTS-1:0]        match_x;
  logic [1:0][SLOTS-1:0]        match_y;
  logic [1:0][SLOTS-1:0]        pair_valid;
  logic [1:0][SLOTS-1:0]        pair_pending;
  logic [3:0]                   lookup_ready;
  logic [3:0]                   lookup_waiting;
  logic [3:0]                   lookup_missing;
  logic [3:0][3:0]              lookup_slot;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < 2; k++) begin
        match_x[k][s] = slot_allocated[s] && (slot_tile_x[s] == quad_tile_x[k]);
        match_y[k][s] = (slot_tile_y[s] == quad_tile_y[k]);
        pair_valid[k][s] = slot_valid[s][quad_pair[k]];
        pair_pending[k][s] = slot_pending[s][quad_pair[k]];
      end
    end
    for (int l = 0; l < 4; l++) begin
      lookup_hit[l] = match_x[l % 2] & match_y[l / 2];
      lookup_ready[l] = |(lookup_hit[l] & pair_valid[l / 2]);
      lookup_waiting[l] = |(lookup_hit[l] & pair_pending[l / 2]);
      lookup_missing[l] = !lookup_ready[l] && !lookup_waiting[l];
      lookup_slot[l] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (lookup_hit[l][s]) begin
          lookup_slot[l] = lookup_slot[l] | 4'(s);
        end
      end
    end
  end

  // stall in the same cycle as the lookup
  logic [2:0]                   in_flight;
  logic                         room;
  logic                         launch;

  assign room = !quad_first || (outfifo_free > in_flight);
  assign launch = quad_valid && (&lookup_ready) && room;
  assign stall = quad_valid && !((&lookup_ready) && room);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 3'(launch && quad_first) - 3'(pixel_done);
    end
  end

  // bank b = 2 * (y & 1) + (x & 1) takes x1 when its parity differs from x0
  logic [3:0][7:0]              bank_address;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic x_select;
      logic y_select;
      x_select = quad_x0_odd ^ b[0];
      y_select = quad_y0_odd ^ b[1];
      bank_address[b] = {lookup_slot[2 * y_select + x_select], quad_pair[y_select], quad_column[x_select]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_addr <= '0;
      smp_x0_odd <= 1'b0;
      smp_y0_odd <= 1'b0;
      smp_x_edge <= 1'b0;
      smp_y_edge <= 1'b0;
      smp_fx <= '0;
      smp_fy <= '0;
      smp_weight <= '0;
      smp_first <= 1'b0;
      smp_last <= 1'b0;
      smp_sum <= '0;
      smp_seq <= '0;
      smp_sof <= 1'b0;
      smp_eol <= 1'b0;
      release_valid <= 1'b0;
      release_index <= '0;
    end else begin
      smp_valid <= launch;
      smp_addr <= bank_address;
      smp_x0_odd <= quad_x0_odd;
      smp_y0_odd <= quad_y0_odd;
      smp_x_edge <= quad_x_edge;
      smp_y_edge <= quad_y_edge;
      smp_fx <= quad_fx;
      smp_fy <= quad_fy;
      smp_weight <= quad_weight;
      smp_first <= quad_first;
      smp_last <= quad_last;
      smp_sum <= quad_sum;
      smp_seq <= quad_seq;
      smp_sof <= quad_sof;
      smp_eol <= quad_eol;
      release_valid <= launch && quad_last;
      release_index <= quad_index;
    end
  end

  // first missing lookup as a demand request; the allocator probes the table
  // again, so a request that the prefetcher has overtaken does nothing
  logic [1:0]                   miss_lookup;

  always_comb begin
    miss_lookup = 2'd0;
    for (int l = 3; l >= 0; l--) begin
      if (lookup_missing[l]) begin
        miss_lookup = 2'(l);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      demand_valid <= 1'b0;
      demand_tile_x <= '0;
      demand_tile_y <= '0;
      demand_pair <= '0;
      demand_owner <= '0;
    end else if (demand_valid) begin
      if (demand_accept) begin
        demand_valid <= 1'b0;
      end
    end else if (quad_valid && (|lookup_missing)) begin
      demand_valid <= 1'b1;
      demand_tile_x <= quad_tile_x[miss_lookup[0]];
      demand_tile_y <= quad_tile_y[miss_lookup[1]];
      demand_pair <= quad_pair[miss_lookup[1]];
      demand_owner <= quad_index;
    end
  end

  // the last user is only compared for equality, so its index may wrap, and
  // the released bit keeps the slot replaceable after that pixel has gone
  logic [SLOTS-1:0][INDEX_BITS-1:0] slot_last_user;
  logic [SLOTS-1:0]             releasing;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      releasing[s] = release_valid && !slot_released[s] && (slot_last_user[s] == release_index);
    end
  end

  // a demand claim never takes the slot from a later pixel
  logic [SLOTS-1:0]             claiming;
  logic [SLOTS-1:0]             allocating;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      claiming[s] = command_valid && command_slot[s]
                  && (!command_demand || slot_released[s] || releasing[s]);
      allocating[s] = command_valid && command_slot[s] && command_allocate;
    end
  end

  // tile and last user of each slot, behind one clock gate each
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic tile_clk;
    logic user_clk;

    ornel_clock_gate u_tile_gate (
      .clk(clk),
      .enable(allocating[slot]),
      .test_enable(scan_en),
      .gated_clk(tile_clk)
    );

    ornel_clock_gate u_user_gate (
      .clk(clk),
      .enable(claiming[slot]),
      .test_enable(scan_en),
      .gated_clk(user_clk)
    );

    always_ff @(posedge tile_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_tile_x[slot] <= '0;
        slot_tile_y[slot] <= '0;
      end else begin
        slot_tile_x[slot] <= command_tile_x;
        slot_tile_y[slot] <= command_tile_y;
      end
    end

    always_ff @(posedge user_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_last_user[slot] <= '0;
      end else begin
        slot_last_user[slot] <= command_owner;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_allocated <= '0;
      slot_released <= '1;
      slot_valid <= '0;
      slot_pending <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        logic commanded;
        logic [3:0] valid_next;
        logic [3:0] pending_next;
        commanded = command_valid && command_slot[s];
        valid_next = slot_valid[s];
        pending_next = slot_pending[s];

        if (releasing[s]) begin
          slot_released[s] <= 1'b1;
        end

        if (claiming[s]) begin
          slot_released[s] <= 1'b0;
        end

        if (allocating[s]) begin
          slot_allocated[s] <= 1'b1;
          valid_next = 4'd0;
        end

        if (commanded && command_request) begin
          pending_next[command_pair] = 1'b1;
        end

        // done is registered at the edge that writes the last beat into the
        // bank, so the row pair turns valid one cycle after that write
        if (fill_done_valid && (fill_done_slot == 4'(s))) begin
          pending_next[fill_done_pair] = 1'b0;
          valid_next[fill_done_pair] = !fill_done_stale;
        end

        if (cfg_invalidate) begin
          valid_next = 4'd0;
        end

        slot_valid[s] <= valid_next;
        slot_pending[s] <= pending_next;
      end
    end
  end

endmodule
