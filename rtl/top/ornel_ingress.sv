module ornel_ingress
  import ornel_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // descriptor port
  input  logic                desc_valid,
  output logic                desc_ready,
  input  logic [15:0]         desc_u,
  input  logic [15:0]         desc_v,
  input  logic [11:0]         desc_dudx,
  input  logic [11:0]         desc_dvdx,
  input  logic [11:0]         desc_dudy,
  input  logic [11:0]         desc_dvdy,
  input  logic [SEQ_BITS-1:0] desc_seq,
  input  logic                desc_sof,
  input  logic                desc_eol,

  // register block
  input  logic [23:0]         cfg_frame_base,
  input  logic [7:0]          cfg_width_tiles,
  input  logic [7:0]          cfg_height_tiles,
  input  logic                seq_error_clear,
  output logic                seq_error,

  // frame shadows
  output logic                frame_start,
  output logic [23:0]         frame_base,
  output logic [7:0]          width_tiles,
  output logic [7:0]          height_tiles,

  // core state
  input  logic [9:0]          commit_ptr,
  input  logic [9:0]          free_ptr,
  input  logic                fill_idle,
  input  logic [LANES-1:0]    credit_return,
  output logic                busy,

  // to the grid size stage, whose room is a register
  input  logic                out_ready,
  output logic                out_valid,
  output logic [15:0]         out_u,
  output logic [15:0]         out_v,
  output logic [11:0]         out_dudx,
  output logic [11:0]         out_dvdx,
  output logic [11:0]         out_dudy,
  output logic [11:0]         out_dvdy,
  output logic [SEQ_BITS-1:0] out_seq,
  output logic                out_sof,
  output logic                out_eol
);

  localparam int POOL_BITS = $clog2(LANES * DESC_DEPTH + 1);

  logic                hold_clk;
  logic                hold_valid;
  logic [15:0]         hold_u;
  logic [15:0]         hold_v;
  logic [11:0]         hold_dudx;
  logic [11:0]         hold_dvdx;
  logic [11:0]         hold_dudy;
  logic [11:0]         hold_dvdy;
  logic [SEQ_BITS-1:0] hold_seq;
  logic                hold_sof;
  logic                hold_eol;
  logic [SEQ_BITS-1:0] seq_count;
  logic                accept;
  logic                advance;
  logic [9:0]          window_new;
  logic [9:0]          window_held;
  logic                window_ok;
  logic [POOL_BITS-1:0] pool;
  logic [POOL_BITS-1:0] pool_next;
  logic [POOL_BITS-1:0] returned;
  logic                pool_ok;
  logic                drained;
  logic                frame_started;
  logic                running;

  // out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // a descriptor with desc_sof waits at the port until the frame has started,
  // which is the only path from an input to desc_ready
  assign advance = hold_valid & pool_ok & window_ok & out_ready;
  assign desc_ready = running & (~hold_valid | advance) & (~desc_sof | frame_started);
  assign accept = desc_valid & desc_ready;

  // port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (accept) begin
      hold_valid <= 1'b1;
    end else if (advance) begin
      hold_valid <= 1'b0;
    end
  end

  ornel_clock_gate u_hold_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_u <= desc_u;
    hold_v <= desc_v;
    hold_dudx <= desc_dudx;
    hold_dvdx <= desc_dvdx;
    hold_dudy <= desc_dudy;
    hold_dvdy <= desc_dvdy;
    hold_sof <= desc_sof;
    hold_eol <= desc_eol;
  end

  // sequence check; the counter's clock is gated so that its increment
  // stays off the path from desc_sof
  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_count <= '0;
      hold_seq <= '0;
    end else begin
      seq_count <= seq_count + 1'b1;
      hold_seq <= seq_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_error <= 1'b0;
    end else begin
      if (accept && desc_seq != seq_count) begin
        seq_error <= 1'b1;
      end else if (seq_error_clear) begin
        seq_error <= 1'b0;
      end
    end
  end

  // reorder window: a pixel leaves the port register while fewer than 512
  // pixels ahead of it are unread
  assign window_new = seq_count[9:0] - free_ptr;
  assign window_held = hold_seq[9:0] - free_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_ok <= 1'b0;
    end else if (accept) begin
      window_ok <= window_new < 10'd512;
    end else begin
      window_ok <= window_held < 10'd512;
    end
  end

  // descriptor credit pool
  always_comb begin
    returned = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      returned = returned + POOL_BITS'(credit_return[lane]);
    end
  end

  assign pool_next = pool - advance + returned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool <= POOL_BITS'(LANES * DESC_DEPTH);
      pool_ok <= 1'b0;
    end else begin
      pool <= pool_next;
      pool_ok <= pool_next != '0;
    end
  end

  // frame start once every accepted pixel is committed and no fill is left;
  // the block is drained from the first cycle out of reset, so a desc_sof
  // descriptor then waits no longer than any other
  assign drained = (commit_ptr == seq_count[9:0]) & fill_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      frame_started <= 1'b0;
    end else begin
      frame_start <= desc_valid & desc_sof & ~frame_started & drained;
      if (accept) begin
        frame_started <= 1'b0;
      end else if (desc_valid && desc_sof && drained) begin
        frame_started <= 1'b1;
      end
    end
  end

  // frame shadows load at the first edge out of reset and at each frame start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_base <= '0;
      width_tiles <= WIDTH_TILES_RESET;
      height_tiles <= HEIGHT_TILES_RESET;
    end else if (!running || (desc_valid && desc_sof && !frame_started && drained)) begin
      frame_base <= cfg_frame_base;
      width_tiles <= cfg_width_tiles;
      height_tiles <= cfg_height_tiles;
    end
  end

  // busy for status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (commit_ptr != seq_count[9:0]) | ~fill_idle;
    end
  end

  assign out_valid = advance;
  assign out_u = hold_u;
  assign out_v = hold_v;
  assign out_dudx = hold_dudx;
  assign out_dvdx = hold_dvdx;
  assign out_dudy = hold_dudy;
  assign out_dvdy = hold_dvdy;
  assign out_seq = hold_seq;
  assign out_sof = hold_sof;
  assign out_eol = hold_eol;

endmodule
