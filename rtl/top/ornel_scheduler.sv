module ornel_scheduler
  import ornel_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // descriptor port
  input  logic                           desc_valid,
  output logic                           desc_ready,
  input  logic [15:0]                    desc_u,
  input  logic [15:0]                    desc_v,
  input  logic [11:0]                    desc_dudx,
  input  logic [11:0]                    desc_dvdx,
  input  logic [11:0]                    desc_dudy,
  input  logic [11:0]                    desc_dvdy,
  input  logic [SEQ_BITS-1:0]            desc_seq,
  input  logic                           desc_sof,
  input  logic                           desc_eol,

  // register block
  input  logic [7:0]                     cfg_budget,
  input  logic [4:0]                     cfg_run,
  input  logic [23:0]                    cfg_frame_base,
  input  logic [7:0]                     cfg_width_tiles,
  input  logic [7:0]                     cfg_height_tiles,
  input  logic                           seq_error_clear,
  output logic                           seq_error,
  output logic                           busy,

  // frame shadows
  output logic                           frame_start,
  output logic [23:0]                    frame_base,
  output logic [7:0]                     width_tiles,
  output logic [7:0]                     height_tiles,

  // reorder buffer and fill arbiter state
  input  logic [9:0]                     commit_ptr,
  input  logic [9:0]                     free_ptr,
  input  logic                           fill_idle,

  // lane descriptor ports, data shared by every lane
  output logic [LANES-1:0]               lane_desc_valid,
  output logic [15:0]                    lane_desc_u,
  output logic [15:0]                    lane_desc_v,
  output logic [11:0]                    lane_desc_dudx,
  output logic [11:0]                    lane_desc_dvdx,
  output logic [11:0]                    lane_desc_dudy,
  output logic [11:0]                    lane_desc_dvdy,
  output logic [1:0]                     lane_desc_nx,
  output logic [1:0]                     lane_desc_ny,
  output logic [SEQ_BITS-1:0]            lane_desc_seq,
  output logic                           lane_desc_sof,
  output logic                           lane_desc_eol,
  input  logic [LANES-1:0]               lane_desc_credit
);

  logic                ingress_valid;
  logic [15:0]         ingress_u;
  logic [15:0]         ingress_v;
  logic [11:0]         ingress_dudx;
  logic [11:0]         ingress_dvdx;
  logic [11:0]         ingress_dudy;
  logic [11:0]         ingress_dvdy;
  logic [SEQ_BITS-1:0] ingress_seq;
  logic                ingress_sof;
  logic                ingress_eol;
  logic [LANES-1:0]    credit_return;
  logic [1:0]          grid_nx;
  logic [1:0]          grid_ny;

  logic                sized_valid;
  logic [15:0]         sized_u;
  logic [15:0]         sized_v;
  logic [11:0]         sized_dudx;
  logic [11:0]         sized_dvdx;
  logic [11:0]         sized_dudy;
  logic [11:0]         sized_dvdy;
  logic [SEQ_BITS-1:0] sized_seq;
  logic                sized_sof;
  logic                sized_eol;
  logic [1:0]          sized_nx;
  logic [1:0]          sized_ny;
  logic [1:0]          budget_nx;
  logic [1:0]          budget_ny;
  logic                taken;
  logic [LANES-1:0]    deal;

  logic                sized_load;
  logic                sized_clk;
  logic                skid_valid;
  logic                skid_load;
  logic                skid_clk;
  logic [15:0]         skid_u;
  logic [15:0]         skid_v;
  logic [11:0]         skid_dudx;
  logic [11:0]         skid_dvdx;
  logic [11:0]         skid_dudy;
  logic [11:0]         skid_dvdy;
  logic [SEQ_BITS-1:0] skid_seq;
  logic                skid_sof;
  logic                skid_eol;
  logic [1:0]          skid_nx;
  logic [1:0]          skid_ny;

  // c1 port register
  ornel_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_u(desc_u),
    .desc_v(desc_v),
    .desc_dudx(desc_dudx),
    .desc_dvdx(desc_dvdx),
    .desc_dudy(desc_dudy),
    .desc_dvdy(desc_dvdy),
    .desc_seq(desc_seq),
    .desc_sof(desc_sof),
    .desc_eol(desc_eol),
    .cfg_frame_base(cfg_frame_base),
    .cfg_width_tiles(cfg_width_tiles),
    .cfg_height_tiles(cfg_height_tiles),
    .seq_error_clear(seq_error_clear),
    .seq_error(seq_error),
    .frame_start(frame_start),
    .frame_base(frame_base),
    .width_tiles(width_tiles),
    .height_tiles(height_tiles),
    .commit_ptr(commit_ptr),
    .free_ptr(free_ptr),
    .fill_idle(fill_idle),
    .credit_return(credit_return),
    .busy(busy),
    .out_ready(~skid_valid),
    .out_valid(ingress_valid),
    .out_u(ingress_u),
    .out_v(ingress_v),
    .out_dudx(ingress_dudx),
    .out_dvdx(ingress_dvdx),
    .out_dudy(ingress_dudy),
    .out_dvdy(ingress_dvdy),
    .out_seq(ingress_seq),
    .out_sof(ingress_sof),
    .out_eol(ingress_eol)
  );

  // c2 grid size
  ornel_grid_size u_grid_size (
    .dudx(ingress_dudx),
    .dvdx(ingress_dvdx),
    .dudy(ingress_dudy),
    .dvdy(ingress_dvdy),
    .nx(grid_nx),
    .ny(grid_ny)
  );

  // Sized stage and skid entry. The dealer can hold a pixel back, so the sized stage loads only when
  // it is empty or dealt. A pixel that arrives behind a held one waits in the skid entry, and the
  // ingress sends only while that entry is empty, which keeps desc_ready on registered state.
  assign sized_load = ~sized_valid | taken;
  assign skid_load = sized_valid & ~taken & ingress_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sized_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (sized_load) begin
        sized_valid <= skid_valid | ingress_valid;
      end
      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (taken) begin
        skid_valid <= 1'b0;
      end
    end
  end

  ornel_clock_gate u_sized_gate (
    .clk(clk),
    .enable(sized_load),
    .test_enable(scan_en),
    .gated_clk(sized_clk)
  );

  always_ff @(posedge sized_clk) begin
    if (skid_valid) begin
      sized_u <= skid_u;
      sized_v <= skid_v;
      sized_dudx <= skid_dudx;
      sized_dvdx <= skid_dvdx;
      sized_dudy <= skid_dudy;
      sized_dvdy <= skid_dvdy;
      sized_seq <= skid_seq;
      sized_sof <= skid_sof;
      sized_eol <= skid_eol;
      sized_nx <= skid_nx;
      sized_ny <= skid_ny;
    end else begin
      sized_u <= ingress_u;
      sized_v <= ingress_v;
      sized_dudx <= ingress_dudx;
      sized_dvdx <= ingress_dvdx;
      sized_dudy <= ingress_dudy;
      sized_dvdy <= ingress_dvdy;
      sized_seq <= ingress_seq;
      sized_sof <= ingress_sof;
      sized_eol <= ingress_eol;
      sized_nx <= grid_nx;
      sized_ny <= grid_ny;
    end
  end

  ornel_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_u <= ingress_u;
    skid_v <= ingress_v;
    skid_dudx <= ingress_dudx;
    skid_dvdx <= ingress_dvdx;
    skid_dudy <= ingress_dudy;
    skid_dvdy <= ingress_dvdy;
    skid_seq <= ingress_seq;
    skid_sof <= ingress_sof;
    skid_eol <= ingress_eol;
    skid_nx <= grid_nx;
    skid_ny <= grid_ny;
  end

  // c3 budget and deal
  ornel_budget u_budget (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_budget(cfg_budget),
    .in_valid(taken),
    .in_nx(sized_nx),
    .in_ny(sized_ny),
    .out_nx(budget_nx),
    .out_ny(budget_ny)
  );

  ornel_dealer u_dealer (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_run(cfg_run),
    .in_valid(sized_valid),
    .taken(taken),
    .deal(deal),
    .desc_credit(lane_desc_credit),
    .credit_return(credit_return)
  );

  // lane port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_desc_valid <= '0;
    end else begin
      lane_desc_valid <= deal;
    end
  end

  always_ff @(posedge clk) begin
    lane_desc_u <= sized_u;
    lane_desc_v <= sized_v;
    lane_desc_dudx <= sized_dudx;
    lane_desc_dvdx <= sized_dvdx;
    lane_desc_dudy <= sized_dudy;
    lane_desc_dvdy <= sized_dvdy;
    lane_desc_nx <= budget_nx;
    lane_desc_ny <= budget_ny;
    lane_desc_seq <= sized_seq;
    lane_desc_sof <= sized_sof;
    lane_desc_eol <= sized_eol;
  end

endmodule
