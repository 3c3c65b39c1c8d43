module ornel_fill_arbiter
  import ornel_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // frame shadows
  input  logic [23:0]                       frame_base,
  input  logic [7:0]                        width_tiles,

  // lane request ports
  input  logic [LANES-1:0]                  fill_req_valid,
  input  logic [LANES-1:0][TILE_BITS-1:0]   fill_req_tile_x,
  input  logic [LANES-1:0][TILE_BITS-1:0]   fill_req_tile_y,
  input  logic [LANES-1:0][1:0]             fill_req_pair,
  output logic [LANES-1:0]                  fill_req_credit,

  // fill bus to the lanes
  output logic [LANES-1:0]                  fill_valid,
  output logic [127:0]                      fill_data,

  // frame store read port
  output logic                              fs_req_valid,
  input  logic                              fs_req_ready,
  output logic [31:0]                       fs_req_addr,
  input  logic                              fs_rsp_valid,
  output logic                              fs_rsp_ready,
  input  logic [127:0]                      fs_rsp_data,
  input  logic                              fs_rsp_last,

  // requests taken and not yet answered in full
  output logic [3:0]                        fill_pending,
  output logic                              fill_idle
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int ENTRY_BITS = $clog2(FILL_REQ_CREDITS);
  localparam int ORDER_DEPTH = 8;

  typedef struct packed {
    logic [TILE_BITS-1:0] tile_x;
    logic [TILE_BITS-1:0] tile_y;
    logic [1:0]           pair;
  } request_t;

  logic                   running;

  // receiver buffers
  request_t               buffer [LANES][FILL_REQ_CREDITS];
  logic [ENTRY_BITS-1:0]  write_ptr [LANES];
  logic [ENTRY_BITS-1:0]  read_ptr [LANES];
  logic [ENTRY_BITS:0]    count [LANES];
  logic [LANES-1:0]       waiting;
  request_t               head [LANES];

  // arbitration
  logic [LANE_BITS-1:0]   last_grant;
  logic [LANE_BITS-1:0]   grant_lane;
  logic                   grant_found;
  logic                   issue;
  logic [LANES-1:0]       take;
  logic [LANES-1:0]       contending;

  // joins onto reads already issued
  logic [LANES-1:0]       joining;
  logic [2:0]             join_entry [LANES];
  logic [LANES-1:0]       join_head;
  logic [2:0]             last_entry [LANES];
  logic [LANES-1:0]       lane_outstanding;
  logic [3:0]             entry_count;
  logic [ORDER_DEPTH-1:0] entry_live;
  logic [2:0]             entry_age [ORDER_DEPTH];
  logic                   head_started;

  // address pipeline
  logic                   index_clk;
  logic                   base_clk;
  logic                   index_valid;
  request_t               index_request;
  logic                   base_valid;
  logic [1:0]             base_pair;
  logic [15:0]            base_index;

  // request queue
  logic [25:0]            front_addr;
  logic [25:0]            back_addr;
  logic                   queue_write;
  logic [25:0]            queue_address;
  logic                   queue_front;
  logic                   front_clk;
  logic                   back_clk;
  logic                   queue_read;
  logic [1:0]             queue_count;

  // reads in issue order, each with its row pair and the lanes that take its beats
  request_t               order_key [ORDER_DEPTH];
  logic [LANES-1:0]       order_lanes [ORDER_DEPTH];
  logic [3:0]             order_write;
  logic [3:0]             order_read;
  logic                   beat;
  logic                   response_done;
  logic                   fill_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign fs_rsp_ready = running;

  // receiver buffers
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      waiting[lane] = count[lane] != '0;
      head[lane] = buffer[lane][read_ptr[lane]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        write_ptr[lane] <= '0;
        read_ptr[lane] <= '0;
        count[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (fill_req_valid[lane]) begin
          write_ptr[lane] <= write_ptr[lane] + 1'b1;
        end
        if (take[lane]) begin
          read_ptr[lane] <= read_ptr[lane] + 1'b1;
        end
        count[lane] <= count[lane] + fill_req_valid[lane] - take[lane];
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar entry = 0; entry < FILL_REQ_CREDITS; entry++) begin : g_entry
      logic     entry_clk;
      request_t request_q;

      ornel_clock_gate u_entry_gate (
        .clk(clk),
        .enable(fill_req_valid[lane] && write_ptr[lane] == ENTRY_BITS'(entry)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        request_q <= '{fill_req_tile_x[lane], fill_req_tile_y[lane], fill_req_pair[lane]};
      end

      assign buffer[lane][entry] = request_q;
    end
  end

  // Joins. A lane whose request names the row pair of a read already issued takes that read instead of
  // issuing another, if the read's first beat has not left and the read is younger than every read the
  // lane still waits for, so that the lane's fills keep its request order (review cases R24 and R25). A
  // join returns the request credit but is no read, so it does not count as outstanding.
  assign entry_count = order_write - order_read;

  always_comb begin
    for (int entry = 0; entry < ORDER_DEPTH; entry++) begin
      entry_age[entry] = 3'(entry) - order_read[2:0];
      entry_live[entry] = {1'b0, entry_age[entry]} < entry_count;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_outstanding[lane] = entry_live[last_entry[lane]] & order_lanes[last_entry[lane]][lane];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      joining[lane] = 1'b0;
      join_entry[lane] = '0;
      for (int entry = ORDER_DEPTH - 1; entry >= 0; entry--) begin
        if (waiting[lane]
            && entry_live[entry]
            && order_key[entry] == head[lane]
            && !(entry_age[entry] == 3'd0 && head_started)
            && (!lane_outstanding[lane] || entry_age[entry] > entry_age[last_entry[lane]])) begin
          joining[lane] = 1'b1;
          join_entry[lane] = 3'(entry);
        end
      end
      join_head[lane] = joining[lane] & (join_entry[lane] == order_read[2:0]);
    end
  end

  assign contending = waiting & ~joining;

  // round robin over the lanes that wait for a new read
  always_comb begin
    grant_lane = last_grant;
    grant_found = 1'b0;
    for (int offset = LANES; offset >= 1; offset--) begin
      if (contending[LANE_BITS'(last_grant + offset)]) begin
        grant_lane = LANE_BITS'(last_grant + offset);
        grant_found = 1'b1;
      end
    end
  end

  // at most two requests between the buffers and the port, and no more
  // outstanding than the order queue holds
  assign issue = grant_found
               & ({1'b0, index_valid} + {1'b0, base_valid} + queue_count < 2'd2)
               & (fill_pending < 4'(ORDER_DEPTH));

  always_comb begin
    take = joining;
    take[grant_lane] = take[grant_lane] | issue;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= '0;
      fill_req_credit <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        last_entry[lane] <= '0;
      end
    end else begin
      if (issue) begin
        last_grant <= grant_lane;
        last_entry[grant_lane] <= order_write[2:0];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (joining[lane]) begin
          last_entry[lane] <= join_entry[lane];
        end
      end
      fill_req_credit <= take;
    end
  end

  // tile index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
      base_valid <= 1'b0;
    end else begin
      index_valid <= issue;
      base_valid <= index_valid;
    end
  end

  ornel_clock_gate u_index_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(index_clk)
  );

  always_ff @(posedge index_clk) begin
    index_request <= head[grant_lane];
  end

  ornel_clock_gate u_base_gate (
    .clk(clk),
    .enable(index_valid),
    .test_enable(scan_en),
    .gated_clk(base_clk)
  );

  always_ff @(posedge base_clk) begin
    base_pair <= index_request.pair;
    base_index <= {8'd0, index_request.tile_y} * {8'd0, width_tiles} + {8'd0, index_request.tile_x};
  end

  // byte address
  assign queue_write = base_valid;
  assign queue_read = fs_req_valid & fs_req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + queue_write - queue_read;
    end
  end

  // the queue is a shift register so that the port is driven from its front entry
  assign queue_address = {frame_base + 24'(base_index), base_pair};
  assign queue_front = queue_count == 2'd0 || (queue_count == 2'd1 && queue_read);

  ornel_clock_gate u_front_gate (
    .clk(clk),
    .enable(queue_read || (queue_write && queue_front)),
    .test_enable(scan_en),
    .gated_clk(front_clk)
  );

  ornel_clock_gate u_back_gate (
    .clk(clk),
    .enable(queue_write && !queue_front),
    .test_enable(scan_en),
    .gated_clk(back_clk)
  );

  always_ff @(posedge front_clk) begin
    if (queue_write && queue_front) begin
      front_addr <= queue_address;
    end else begin
      front_addr <= back_addr;
    end
  end

  always_ff @(posedge back_clk) begin
    back_addr <= queue_address;
  end

  assign fs_req_valid = queue_count != 2'd0;
  assign fs_req_addr = {front_addr, 6'd0};

  // response order
  // A read enters the order queue when it is issued, so that a lane can join it from the next cycle. The
  // frame store answers in request order, and the request path keeps issue order.
  assign beat = fs_rsp_valid & fs_rsp_ready & (order_write != order_read);
  assign response_done = beat & fs_rsp_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read <= '0;
      head_started <= 1'b0;
    end else begin
      if (issue) begin
        order_write <= order_write + 1'b1;
      end
      if (response_done) begin
        order_read <= order_read + 1'b1;
      end
      if (response_done) begin
        head_started <= 1'b0;
      end else if (beat) begin
        head_started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      order_key[order_write[2:0]] <= head[grant_lane];
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ORDER_DEPTH; entry++) begin
      if (issue && order_write[2:0] == 3'(entry)) begin
        order_lanes[entry] <= LANES'(1) << grant_lane;
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (joining[lane] && join_entry[lane] == 3'(entry)) begin
            order_lanes[entry][lane] <= 1'b1;
          end
        end
      end
    end
  end

  // fill bus; a lane that joins the head read as its first beat arrives takes that beat too
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= beat ? order_lanes[order_read[2:0]] | join_head : '0;
    end
  end

  ornel_clock_gate u_fill_gate (
    .clk(clk),
    .enable(beat),
    .test_enable(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data <= fs_rsp_data;
  end

  // outstanding requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_pending <= '0;
      fill_idle <= 1'b1;
    end else begin
      fill_pending <= fill_pending + issue - response_done;
      fill_idle <= (fill_pending + issue - response_done == '0) & (waiting == '0) & (fill_req_valid == '0);
    end
  end

`ifndef SYNTHESIS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    assert property (@(posedge clk) fill_req_valid[lane] |-> count[lane] != (ENTRY_BITS+1)'(FILL_REQ_CREDITS))
      else $error("fill request from lane %0d with no credit", lane);
  end
`endif

endmodule
