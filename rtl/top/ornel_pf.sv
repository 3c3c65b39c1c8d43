module ornel_pf
  import ornel_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         rst_core_n,

  output logic                         fs_req_valid,
  input  logic                         fs_req_ready,
  output logic [31:0]                  fs_req_addr,
  input  logic                         fs_rsp_valid,
  output logic                         fs_rsp_ready,
  input  logic [127:0]                 fs_rsp_data,
  input  logic                         fs_rsp_last,

  input  logic                         desc_valid,
  output logic                         desc_ready,
  input  logic [15:0]                  desc_u,
  input  logic [15:0]                  desc_v,
  input  logic [11:0]                  desc_dudx,
  input  logic [11:0]                  desc_dvdx,
  input  logic [11:0]                  desc_dudy,
  input  logic [11:0]                  desc_dvdy,
  input  logic [11:0]                  desc_seq,
  input  logic                         desc_sof,
  input  logic                         desc_eol,

  input  logic                         clk_vid,
  input  logic                         rst_vid_n,
  output logic                         vid_valid,
  input  logic                         vid_ready,
  output logic [9:0]                   vid_y,
  output logic [9:0]                   vid_cb,
  output logic [9:0]                   vid_cr,
  output logic                         vid_sof,
  output logic                         vid_eol,

  output logic                         clk_axil,
  input  logic                         rst_axil_n,
  input  logic                         s_axil_awvalid,
  output logic                         s_axil_awready,
  input  logic [11:0]                  s_axil_awaddr,
  input  logic                         s_axil_wvalid,
  output logic                         s_axil_wready,
  input  logic [31:0]                  s_axil_wdata,
  input  logic [3:0]                   s_axil_wstrb,
  output logic                         s_axil_bvalid,
  input  logic                         s_axil_bready,
  output logic [1:0]                   s_axil_bresp,
  input  logic                         s_axil_arvalid,
  output logic                         s_axil_arready,
  input  logic [11:0]                  s_axil_araddr,
  output logic                         s_axil_rvalid,
  input  logic                         s_axil_rready,
  output logic [31:0]                  s_axil_rdata,
  output logic [1:0]                   s_axil_rresp,

  input  logic                         clk_test,
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [4*LANE_CHAINS-1:0]     scan_in,
  output logic [4*LANE_CHAINS-1:0]     scan_out,
  input  logic                         mbist_en,
  input  logic                         mbist_start,
  output logic                         mbist_done,
  output logic                         mbist_fail
);

  logic                              clk_shift_top;
  logic [LANES-1:0]                  clk_shift_lane;
  logic                              core_test_clock;
  logic                              core_clock;
  logic                              axil_divided_clock;
  logic                              axil_clock_running;
  logic                              axil_clock_started;
  logic                              axil_test_clock;
  logic                              axil_clock;
  logic                              vid_test_clock;
  logic                              vid_clock;
  logic                              rob_clock_select;
  logic                              rob_port_b_clock;
  logic [LANES-1:0]                  lane_clock;

  logic                              vid_reset_source_n;
  logic                              axil_reset_source_n;
  logic                              core_rst_sync_n;
  logic                              core_rst_n;
  logic                              vid_rst_sync_n;
  logic                              vid_rst_n;
  logic                              read_rst_n;
  logic                              axil_rst_sync_n;
  logic                              axil_rst_q;
  logic                              axil_rst_n;
  logic                              axil_port_open;
  logic [LANES-1:0]                  lane_rst_n;

  logic [7:0]                        cfg_budget;
  logic [4:0]                        cfg_run;
  logic [23:0]                       cfg_frame_base;
  logic [7:0]                        cfg_width_tiles;
  logic [7:0]                        cfg_height_tiles;
  logic                              seq_error;
  logic                              seq_error_clear_axil;
  logic                              seq_error_clear_seen;
  logic                              seq_error_clear;
  logic                              core_busy;
  logic [15:0]                       underrun_gray;
  logic                              underrun_clear_req;
  logic                              underrun_clear_ack;
  logic [6:0]                        mbist_status;
  logic                              status_seq_error;
  logic                              status_busy;
  logic                              status_mbist_mode;
  logic [6:0]                        status_mbist;

  logic                              frame_start;
  logic [23:0]                       frame_base;
  logic [7:0]                        width_tiles;
  logic [7:0]                        height_tiles;
  logic                              fill_idle;
  logic [9:0]                        commit_ptr;
  logic [9:0]                        free_ptr;

  logic [LANES-1:0]                  lane_desc_valid;
  logic [15:0]                       lane_desc_u;
  logic [15:0]                       lane_desc_v;
  logic [11:0]                       lane_desc_dudx;
  logic [11:0]                       lane_desc_dvdx;
  logic [11:0]                       lane_desc_dudy;
  logic [11:0]                       lane_desc_dvdy;
  logic [1:0]                        lane_desc_nx;
  logic [1:0]                        lane_desc_ny;
  logic [SEQ_BITS-1:0]               lane_desc_seq;
  logic                              lane_desc_sof;
  logic                              lane_desc_eol;
  logic [LANES-1:0]                  lane_desc_credit;

  logic [LANES-1:0]                  fill_req_valid;
  logic [LANES-1:0][TILE_BITS-1:0]   fill_req_tile_x;
  logic [LANES-1:0][TILE_BITS-1:0]   fill_req_tile_y;
  logic [LANES-1:0][1:0]             fill_req_pair;
  logic [LANES-1:0]                  fill_req_credit;
  logic [LANES-1:0]                  fill_valid;
  logic [127:0]                      fill_data;

  logic [LANES-1:0]                  res_valid;
  logic [LANES-1:0][SEQ_BITS-1:0]    res_seq;
  logic [LANES-1:0][31:0]            res_data;
  logic [LANES-1:0]                  res_credit;

  logic [1:0]                        rob_write_en;
  logic [1:0][7:0]                   rob_write_addr;
  logic [1:0]                        rob_write_lap;
  logic [1:0][31:0]                  rob_write_data;
  logic [9:0]                        read_commit_ptr;
  logic [9:0]                        read_free_ptr;
  logic [1:0]                        read_en;
  logic [7:0]                        read_addr;
  logic [1:0][31:0]                  read_data;
  logic                              egress_stop;
  logic                              egress_stopped;

  logic                              mbist_mode;
  logic                              bist_en_a;
  logic                              bist_en_b;
  logic                              bist_men;
  logic                              bist_wen;
  logic                              bist_ren;
  logic [7:0]                        bist_addr;
  logic [31:0]                       bist_wdata;
  logic                              bist_compare;
  logic                              bist_expect;
  logic                              bist_clear;
  logic                              rob_bist_fail;
  logic                              lane_mbist_start;
  logic [LANES-1:0]                  lane_mbist_done;
  logic [LANES-1:0]                  lane_mbist_fail;
  logic                              mbist_invalidate;
  logic                              cfg_invalidate;

  // shift phases
  ornel_phase_gen u_phase_gen (
    .clk_test(clk_test),
    .scan_en(scan_en),
    .clk_shift_top(clk_shift_top),
    .clk_shift_lane0(clk_shift_lane[0]),
    .clk_shift_lane1(clk_shift_lane[1]),
    .clk_shift_lane2(clk_shift_lane[2]),
    .clk_shift_lane3(clk_shift_lane[3])
  );

  // core clock
  ornel_clock_mux u_core_clock_mux_test (
    .clk0(clk_test),
    .clk1(clk_shift_top),
    .select(scan_en),
    .clk_out(core_test_clock)
  );

  ornel_clock_mux u_core_clock_mux_func (
    .clk0(clk_core),
    .clk1(core_test_clock),
    .select(test_mode),
    .clk_out(core_clock)
  );

  // AXI clock, divided from the core clock and forwarded
  ornel_clock_divider u_clk_div (
    .clk(core_clock),
    .core_rst_n(rst_core_n),
    .divided_clk(axil_divided_clock),
    .running(axil_clock_running),
    .started(axil_clock_started)
  );

  ornel_clock_buf u_clk_axil_buf (
    .clk(axil_divided_clock),
    .clk_out(clk_axil)
  );

  ornel_clock_mux u_axil_clock_mux_test (
    .clk0(clk_test),
    .clk1(clk_shift_top),
    .select(scan_en),
    .clk_out(axil_test_clock)
  );

  ornel_clock_mux u_axil_clock_mux_func (
    .clk0(clk_axil),
    .clk1(axil_test_clock),
    .select(test_mode),
    .clk_out(axil_clock)
  );

  // video clock
  ornel_clock_mux u_vid_clock_mux_test (
    .clk0(clk_test),
    .clk1(clk_shift_top),
    .select(scan_en),
    .clk_out(vid_test_clock)
  );

  ornel_clock_mux u_vid_clock_mux_func (
    .clk0(clk_vid),
    .clk1(vid_test_clock),
    .select(test_mode),
    .clk_out(vid_clock)
  );

  // reorder port B: the core clock in mbist mode, because the MBIST compare runs on it
  ornel_clock_mux u_rob_b_clock_mux (
    .clk0(vid_clock),
    .clk1(core_clock),
    .select(rob_clock_select),
    .clk_out(rob_port_b_clock)
  );

  // resets
  // the other domains bypass to the core reset pin in test mode, as the core domain does
  assign vid_reset_source_n = test_mode ? rst_core_n : rst_vid_n;
  assign axil_reset_source_n = test_mode ? rst_core_n : rst_axil_n;

  ornel_reset_sync u_core_reset_sync (
    .clk(core_clock),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_sync_n)
  );

  // the top core logic is held in reset until clk_axil has risen once, so the frame shadows,
  // which load at the release, never take register values that have not yet seen the AXI reset.
  // The pin itself is not ANDed in, because only the synchronizer's stages may see it asynchronously
  assign core_rst_n = core_rst_sync_n & (axil_clock_started | test_mode);

  // The video and AXI resets assert at a clock edge too, because the egress keeps its read pointer through
  // the video reset and the core reads the registers. An untimed assertion would race the registers they keep
  ornel_sync u_vid_reset_sync (
    .clk(vid_clock),
    .rst_n(1'b1),
    .d(vid_reset_source_n),
    .q(vid_rst_sync_n)
  );

  assign vid_rst_n = test_mode ? vid_reset_source_n : vid_rst_sync_n;

  // the reorder read side restarts with the write side
  ornel_reset_sync u_read_reset_sync (
    .clk(vid_clock),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_sync_n(read_rst_n)
  );

  // The AXI reset is synchronized on clk_core, which also runs while clk_axil is stopped for a core reset. It
  // changes only at clk_core edges at which clk_axil falls, as the status register does, so the registers'
  // synchronous clear never meets a rising clk_axil edge. While clk_axil is stopped it can only assert, so
  // that the first clk_axil edge after an AXI reset at power-up or during a core reset clears the registers
  ornel_sync u_axil_reset_sync (
    .clk(core_clock),
    .rst_n(1'b1),
    .d(axil_reset_source_n),
    .q(axil_rst_sync_n)
  );

  always_ff @(posedge core_clock) begin
    if (!axil_clock_running && !axil_rst_sync_n) begin
      axil_rst_q <= 1'b0;
    end else if (axil_divided_clock) begin
      axil_rst_q <= axil_rst_sync_n;
    end
  end

  assign axil_rst_n = test_mode ? axil_reset_source_n : axil_rst_q;

  // Closes the AXI port at the assertion itself, and lets it open again only once the registers' clear has
  // acted, so that a pulse shorter than the synchronizer's delay cannot open the port ahead of the clear
  always_ff @(posedge axil_clock or negedge axil_reset_source_n) begin
    if (!axil_reset_source_n) begin
      axil_port_open <= 1'b0;
    end else if (!axil_rst_n) begin
      axil_port_open <= 1'b1;
    end
  end

  // registers
  ornel_registers u_registers (
    .clk(axil_clock),
    .rst_n(axil_rst_n),
    .port_open(axil_port_open),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .budget(cfg_budget),
    .run_length(cfg_run),
    .frame_base(cfg_frame_base),
    .width_tiles(cfg_width_tiles),
    .height_tiles(cfg_height_tiles),
    .core_busy(status_busy),
    .mbist_mode(status_mbist_mode),
    .seq_error(status_seq_error),
    .seq_error_clear(seq_error_clear_axil),
    .underrun_gray(underrun_gray),
    .underrun_clear_req(underrun_clear_req),
    .underrun_clear_ack(underrun_clear_ack),
    .mbist_status(status_mbist)
  );

  // core status for the registers
  // it changes only on the core edges where clk_axil falls, because the rising clk_axil edge comes
  // from a core edge and would otherwise race the values launched by that same edge
  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_seq_error <= 1'b0;
      status_busy <= 1'b0;
      status_mbist_mode <= 1'b0;
      status_mbist <= '0;
    end else if (axil_divided_clock) begin
      status_seq_error <= seq_error;
      status_busy <= core_busy;
      status_mbist_mode <= mbist_mode;
      status_mbist <= mbist_status;
    end
  end

  // error clear to the core
  // the request lasts two core cycles, so only its first cycle clears; an error in the second
  // cycle would otherwise be lost
  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seq_error_clear_seen <= 1'b0;
    end else begin
      seq_error_clear_seen <= seq_error_clear_axil;
    end
  end

  assign seq_error_clear = seq_error_clear_axil & ~seq_error_clear_seen;

  // scheduler
  ornel_scheduler u_scheduler (
    .clk(core_clock),
    .rst_n(core_rst_n),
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
    .cfg_budget(cfg_budget),
    .cfg_run(cfg_run),
    .cfg_frame_base(cfg_frame_base),
    .cfg_width_tiles(cfg_width_tiles),
    .cfg_height_tiles(cfg_height_tiles),
    .seq_error_clear(seq_error_clear),
    .seq_error(seq_error),
    .busy(core_busy),
    .frame_start(frame_start),
    .frame_base(frame_base),
    .width_tiles(width_tiles),
    .height_tiles(height_tiles),
    .commit_ptr(commit_ptr),
    .free_ptr(free_ptr),
    .fill_idle(fill_idle),
    .lane_desc_valid(lane_desc_valid),
    .lane_desc_u(lane_desc_u),
    .lane_desc_v(lane_desc_v),
    .lane_desc_dudx(lane_desc_dudx),
    .lane_desc_dvdx(lane_desc_dvdx),
    .lane_desc_dudy(lane_desc_dudy),
    .lane_desc_dvdy(lane_desc_dvdy),
    .lane_desc_nx(lane_desc_nx),
    .lane_desc_ny(lane_desc_ny),
    .lane_desc_seq(lane_desc_seq),
    .lane_desc_sof(lane_desc_sof),
    .lane_desc_eol(lane_desc_eol),
    .lane_desc_credit(lane_desc_credit)
  );

  // fill arbiter
  ornel_fill_arbiter u_fill_arbiter (
    .clk(core_clock),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .frame_base(frame_base),
    .width_tiles(width_tiles),
    .fill_req_valid(fill_req_valid),
    .fill_req_tile_x(fill_req_tile_x),
    .fill_req_tile_y(fill_req_tile_y),
    .fill_req_pair(fill_req_pair),
    .fill_req_credit(fill_req_credit),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fs_req_valid(fs_req_valid),
    .fs_req_ready(fs_req_ready),
    .fs_req_addr(fs_req_addr),
    .fs_rsp_valid(fs_rsp_valid),
    .fs_rsp_ready(fs_rsp_ready),
    .fs_rsp_data(fs_rsp_data),
    .fs_rsp_last(fs_rsp_last),
    .fill_pending(),
    .fill_idle(fill_idle)
  );

  // result collector and reorder buffer
  ornel_collector u_collector (
    .clk(core_clock),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .res_valid(res_valid),
    .res_seq(res_seq),
    .res_data(res_data),
    .res_credit(res_credit),
    .write_en(rob_write_en),
    .write_addr(rob_write_addr),
    .write_lap(rob_write_lap),
    .write_data(rob_write_data)
  );

  ornel_reorder u_reorder (
    .clk_core(core_clock),
    .rst_core_n(core_rst_n),
    .clk_vid(vid_clock),
    .rst_read_n(read_rst_n),
    .clk_port_b(rob_port_b_clock),
    .test_mode(test_mode),
    .write_en(rob_write_en),
    .write_addr(rob_write_addr),
    .write_lap(rob_write_lap),
    .write_data(rob_write_data),
    .commit_ptr(commit_ptr),
    .free_ptr(free_ptr),
    .read_commit_ptr(read_commit_ptr),
    .read_free_ptr(read_free_ptr),
    .read_en(read_en),
    .read_addr(read_addr),
    .read_data(read_data),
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
    .bist_fail(rob_bist_fail)
  );

  // video egress
  ornel_egress u_egress (
    .clk_vid(vid_clock),
    .rst_vid_n(vid_rst_n),
    .rst_read_n(read_rst_n),
    .scan_en(scan_en),
    .commit_ptr(read_commit_ptr),
    .free_ptr(read_free_ptr),
    .read_en(read_en),
    .read_addr(read_addr),
    .read_data(read_data),
    .vid_valid(vid_valid),
    .vid_ready(vid_ready),
    .vid_y(vid_y),
    .vid_cb(vid_cb),
    .vid_cr(vid_cr),
    .vid_sof(vid_sof),
    .vid_eol(vid_eol),
    .underrun_gray(underrun_gray),
    .underrun_clear_req(underrun_clear_req),
    .underrun_clear_ack(underrun_clear_ack),
    .read_hold(egress_stop),
    .read_idle(egress_stopped)
  );

  // memory test
  ornel_mbist_seq u_mbist_seq (
    .clk(core_clock),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .mbist_en(mbist_en),
    .mbist_start(mbist_start),
    .egress_stop(egress_stop),
    .egress_stopped(egress_stopped),
    .mbist_mode(mbist_mode),
    .rob_clock_select(rob_clock_select),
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
    .rob_bist_fail(rob_bist_fail),
    .lane_start(lane_mbist_start),
    .lane_done(lane_mbist_done),
    .lane_fail(lane_mbist_fail),
    .invalidate(mbist_invalidate),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .status(mbist_status)
  );

  // lane invalidate port register
  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_invalidate <= 1'b0;
    end else begin
      cfg_invalidate <= frame_start | mbist_invalidate;
    end
  end

  // lanes
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic lane_test_clock;

    ornel_clock_mux u_lane_clock_mux_test (
      .clk0(clk_test),
      .clk1(clk_shift_lane[k]),
      .select(scan_en),
      .clk_out(lane_test_clock)
    );

    ornel_clock_mux u_lane_clock_mux_func (
      .clk0(clk_core),
      .clk1(lane_test_clock),
      .select(test_mode),
      .clk_out(lane_clock[k])
    );

    ornel_reset_sync u_lane_reset_sync (
      .clk(lane_clock[k]),
      .rst_n(rst_core_n),
      .test_mode(test_mode),
      .rst_sync_n(lane_rst_n[k])
    );

    ornel_lane u_lane (
      .clk_lane(lane_clock[k]),
      .rst_lane_n(lane_rst_n[k]),
      .desc_valid(lane_desc_valid[k]),
      .desc_u(lane_desc_u),
      .desc_v(lane_desc_v),
      .desc_dudx(lane_desc_dudx),
      .desc_dvdx(lane_desc_dvdx),
      .desc_dudy(lane_desc_dudy),
      .desc_dvdy(lane_desc_dvdy),
      .desc_nx(lane_desc_nx),
      .desc_ny(lane_desc_ny),
      .desc_seq(lane_desc_seq),
      .desc_sof(lane_desc_sof),
      .desc_eol(lane_desc_eol),
      .desc_credit(lane_desc_credit[k]),
      .fill_req_valid(fill_req_valid[k]),
      .fill_req_tile_x(fill_req_tile_x[k]),
      .fill_req_tile_y(fill_req_tile_y[k]),
      .fill_req_pair(fill_req_pair[k]),
      .fill_req_credit(fill_req_credit[k]),
      .fill_valid(fill_valid[k]),
      .fill_data(fill_data),
      .res_valid(res_valid[k]),
      .res_seq(res_seq[k]),
      .res_data(res_data[k]),
      .res_credit(res_credit[k]),
      .cfg_width_tiles(width_tiles),
      .cfg_height_tiles(height_tiles),
      .cfg_invalidate(cfg_invalidate),
      .mbist_en(mbist_mode),
      .mbist_start(lane_mbist_start),
      .mbist_done(lane_mbist_done[k]),
      .mbist_fail(lane_mbist_fail[k]),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .scan_in(scan_in[k*LANE_CHAINS +: LANE_CHAINS]),
      .scan_out()
    );
  end

  // chains are stitched in the netlist
  assign scan_out = '0;

endmodule
