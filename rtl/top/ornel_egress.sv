module ornel_egress (
  input  logic             clk_vid,
  input  logic             rst_vid_n,
  input  logic             rst_read_n,
  input  logic             scan_en,

  // reorder buffer read side
  input  logic [9:0]       commit_ptr,
  output logic [9:0]       free_ptr,
  output logic [1:0]       read_en,
  output logic [7:0]       read_addr,
  input  logic [1:0][31:0] read_data,

  // video port
  output logic             vid_valid,
  input  logic             vid_ready,
  output logic [9:0]       vid_y,
  output logic [9:0]       vid_cb,
  output logic [9:0]       vid_cr,
  output logic             vid_sof,
  output logic             vid_eol,

  // status
  output logic [15:0]      underrun_gray,
  input  logic             underrun_clear_req,
  output logic             underrun_clear_ack,
  input  logic             read_hold,
  output logic             read_idle
);

  localparam int DEPTH = 4;

  logic             rst_out_n;
  logic [2:0]       start;
  logic             running;
  logic             hold;
  logic [9:0]       issue_ptr;
  logic             issue;
  logic [1:0]       fetch_valid;
  logic [1:0]       fetch_bank;
  logic [31:0]      fifo [DEPTH];
  logic [1:0]       fifo_write;
  logic [1:0]       fifo_read;
  logic [2:0]       fifo_count;
  logic [2:0]       occupancy;
  logic             push;
  logic             pop;
  logic             armed;
  logic [15:0]      underruns;
  logic [15:0]      underruns_next;
  logic             clear_req;
  logic             clear_ack_q;
  logic             clear;
  logic [31:0]      head;

  // a core reset clears everything, a video reset all but the pointers
  assign rst_out_n = rst_vid_n & rst_read_n;

  // reading starts a cycle after the hold request has passed its synchronizer
  always_ff @(posedge clk_vid or negedge rst_out_n) begin
    if (!rst_out_n) begin
      start <= '0;
    end else begin
      start <= {start[1:0], 1'b1};
    end
  end

  assign running = start[2];

  ornel_sync u_hold_sync (
    .clk(clk_vid),
    .rst_n(rst_out_n),
    .d(read_hold),
    .q(hold)
  );

  // reads run ahead of the port by the fifo depth
  assign occupancy = fifo_count + fetch_valid[0] + fetch_valid[1];
  assign issue = running & ~hold & (commit_ptr != issue_ptr) & (occupancy < 3'(DEPTH));

  always_comb begin
    read_en = '0;
    read_en[issue_ptr[0]] = issue;
  end

  assign read_addr = issue_ptr[8:1];

  // pixels read but not sent are read again after a video reset, because
  // the issue pointer restarts from the last pixel sent
  always_ff @(posedge clk_vid or negedge rst_read_n) begin
    if (!rst_read_n) begin
      issue_ptr <= '0;
      free_ptr <= '0;
    end else begin
      if (!running) begin
        issue_ptr <= free_ptr;
      end else if (issue) begin
        issue_ptr <= issue_ptr + 1'b1;
      end
      if (pop) begin
        free_ptr <= free_ptr + 1'b1;
      end
    end
  end

  // read latency of two cycles
  always_ff @(posedge clk_vid or negedge rst_out_n) begin
    if (!rst_out_n) begin
      fetch_valid <= '0;
      fetch_bank <= '0;
    end else begin
      fetch_valid <= {fetch_valid[0], issue};
      fetch_bank <= {fetch_bank[0], issue_ptr[0]};
    end
  end

  assign push = fetch_valid[1];

  // output fifo
  assign pop = vid_valid & vid_ready;

  always_ff @(posedge clk_vid or negedge rst_out_n) begin
    if (!rst_out_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      vid_valid <= 1'b0;
    end else begin
      if (push) begin
        fifo_write <= fifo_write + 1'b1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 1'b1;
      end
      fifo_count <= fifo_count + push - pop;
      vid_valid <= fifo_count + push - pop != 3'd0;
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    ornel_clock_gate u_entry_gate (
      .clk(clk_vid),
      .enable(push && fifo_write == 2'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [31:0] pixel_q;

    always_ff @(posedge entry_clk) begin
      pixel_q <= read_data[fetch_bank[1]];
    end

    assign fifo[entry] = pixel_q;
  end

  assign head = fifo[fifo_read];
  assign vid_y = head[9:0];
  assign vid_cb = head[19:10];
  assign vid_cr = head[29:20];
  assign vid_sof = head[30];
  assign vid_eol = head[31];

  // underrun clear from the AXI clock
  // the request is acted on in the cycle in which it has passed the synchronizer, once for each request,
  // and acknowledged as a level until the request falls. A core or video reset clears the count and the
  // acknowledge; a request still high then acts once more, on a count that is already zero
  ornel_sync u_clear_sync (
    .clk(clk_vid),
    .rst_n(rst_out_n),
    .d(underrun_clear_req),
    .q(clear_req)
  );

  always_ff @(posedge clk_vid or negedge rst_out_n) begin
    if (!rst_out_n) begin
      clear_ack_q <= 1'b0;
    end else begin
      clear_ack_q <= clear_req;
    end
  end

  assign clear = clear_req & ~clear_ack_q;
  assign underrun_clear_ack = clear_ack_q;

  // underruns after the first pixel of a frame, saturating
  assign underruns_next = underruns + 1'b1;

  always_ff @(posedge clk_vid or negedge rst_out_n) begin
    if (!rst_out_n) begin
      armed <= 1'b0;
      underruns <= '0;
      underrun_gray <= '0;
    end else begin
      if (pop && vid_sof) begin
        armed <= 1'b1;
      end
      // the clear wins over an underrun in the same cycle, which is not counted
      if (clear) begin
        underruns <= '0;
        underrun_gray <= '0;
      end else if (armed && vid_ready && !vid_valid && underruns != 16'hffff) begin
        underruns <= underruns_next;
        underrun_gray <= underruns_next ^ (underruns_next >> 1);
      end
    end
  end

  // idle while held or stopped and no read is in flight
  always_ff @(posedge clk_vid or negedge rst_out_n) begin
    if (!rst_out_n) begin
      read_idle <= 1'b1;
    end else begin
      read_idle <= (hold | ~running) & (fetch_valid == '0);
    end
  end

endmodule
