module ornel_lane
  import ornel_pkg::*;
(
  input  logic                   clk_lane,
  input  logic                   rst_lane_n,

  input  logic                   desc_valid,
  input  logic [15:0]            desc_u,
  input  logic [15:0]            desc_v,
  input  logic [11:0]            desc_dudx,
  input  logic [11:0]            desc_dvdx,
  input  logic [11:0]            desc_dudy,
  input  logic [11:0]            desc_dvdy,
  input  logic [1:0]             desc_nx,
  input  logic [1:0]             desc_ny,
  input  logic [11:0]            desc_seq,
  input  logic                   desc_sof,
  input  logic                   desc_eol,
  output logic                   desc_credit,

  output logic                   fill_req_valid,
  output logic [7:0]             fill_req_tile_x,
  output logic [7:0]             fill_req_tile_y,
  output logic [1:0]             fill_req_pair,
  input  logic                   fill_req_credit,
  input  logic                   fill_valid,
  input  logic [127:0]           fill_data,

  output logic                   res_valid,
  output logic [11:0]            res_seq,
  output logic [31:0]            res_data,
  input  logic                   res_credit,

  input  logic [7:0]             cfg_width_tiles,
  input  logic [7:0]             cfg_height_tiles,
  input  logic                   cfg_invalidate,

  input  logic                   mbist_en,
  input  logic                   mbist_start,
  output logic                   mbist_done,
  output logic                   mbist_fail,

  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // input registers
  logic         desc_valid_q;
  logic [15:0]  desc_u_q;
  logic [15:0]  desc_v_q;
  logic [11:0]  desc_dudx_q;
  logic [11:0]  desc_dvdx_q;
  logic [11:0]  desc_dudy_q;
  logic [11:0]  desc_dvdy_q;
  logic [1:0]   desc_nx_q;
  logic [1:0]   desc_ny_q;
  logic [11:0]  desc_seq_q;
  logic         desc_sof_q;
  logic         desc_eol_q;
  logic         fill_req_credit_q;
  logic         fill_valid_q;
  logic [127:0] fill_data_q;
  logic         res_credit_q;
  logic [7:0]   cfg_width_tiles_q;
  logic [7:0]   cfg_height_tiles_q;
  logic         cfg_invalidate_q;
  logic         mbist_en_q;
  logic         mbist_start_q;
  logic         desc_clk;
  logic         fill_clk;

  always_ff @(posedge clk_lane or negedge rst_lane_n) begin
    if (!rst_lane_n) begin
      desc_valid_q <= 1'b0;
      fill_req_credit_q <= 1'b0;
      fill_valid_q <= 1'b0;
      res_credit_q <= 1'b0;
      cfg_width_tiles_q <= WIDTH_TILES_RESET;
      cfg_height_tiles_q <= HEIGHT_TILES_RESET;
      cfg_invalidate_q <= 1'b0;
      mbist_en_q <= 1'b0;
      mbist_start_q <= 1'b0;
    end else begin
      desc_valid_q <= desc_valid;
      fill_req_credit_q <= fill_req_credit;
      fill_valid_q <= fill_valid;
      res_credit_q <= res_credit;
      cfg_width_tiles_q <= cfg_width_tiles;
      cfg_height_tiles_q <= cfg_height_tiles;
      cfg_invalidate_q <= cfg_invalidate;
      mbist_en_q <= mbist_en;
      mbist_start_q <= mbist_start;
    end
  end

  ornel_clock_gate u_desc_gate (
    .clk(clk_lane),
    .enable(desc_valid),
    .test_enable(scan_en),
    .gated_clk(desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_u_q <= desc_u;
    desc_v_q <= desc_v;
    desc_dudx_q <= desc_dudx;
    desc_dvdx_q <= desc_dvdx;
    desc_dudy_q <= desc_dudy;
    desc_dvdy_q <= desc_dvdy;
    desc_nx_q <= desc_nx;
    desc_ny_q <= desc_ny;
    desc_seq_q <= desc_seq;
    desc_sof_q <= desc_sof;
    desc_eol_q <= desc_eol;
  end

  ornel_clock_gate u_fill_gate (
    .clk(clk_lane),
    .enable(fill_valid),
    .test_enable(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data_q <= fill_data;
  end

  // lane control
  logic            desc_credit_next;
  logic            fill_req_valid_next;
  logic [7:0]      fill_req_tile_x_next;
  logic [7:0]      fill_req_tile_y_next;
  logic [1:0]      fill_req_pair_next;
  logic            smp_valid;
  logic [3:0][7:0] smp_addr;
  logic            smp_x0_odd;
  logic            smp_y0_odd;
  logic            smp_x_edge;
  logic            smp_y_edge;
  logic [3:0]      smp_fx;
  logic [3:0]      smp_fy;
  logic [2:0]      smp_weight;
  logic            smp_first;
  logic            smp_last;
  logic [5:0]      smp_sum;
  logic [11:0]     smp_seq;
  logic            smp_sof;
  logic            smp_eol;
  logic            fill_wr_valid;
  logic [7:0]      fill_wr_addr;
  logic [127:0]    fill_wr_data;
  logic [2:0]      outfifo_free;
  logic            pixel_done;

  ornel_lane_control u_control (
    .clk(clk_lane),
    .rst_n(rst_lane_n),
    .scan_en(scan_en),
    .desc_valid(desc_valid_q),
    .desc_u(desc_u_q),
    .desc_v(desc_v_q),
    .desc_dudx(desc_dudx_q),
    .desc_dvdx(desc_dvdx_q),
    .desc_dudy(desc_dudy_q),
    .desc_dvdy(desc_dvdy_q),
    .desc_nx(desc_nx_q),
    .desc_ny(desc_ny_q),
    .desc_seq(desc_seq_q),
    .desc_sof(desc_sof_q),
    .desc_eol(desc_eol_q),
    .desc_credit(desc_credit_next),
    .fill_req_valid(fill_req_valid_next),
    .fill_req_tile_x(fill_req_tile_x_next),
    .fill_req_tile_y(fill_req_tile_y_next),
    .fill_req_pair(fill_req_pair_next),
    .fill_req_credit(fill_req_credit_q),
    .fill_valid(fill_valid_q),
    .fill_data(fill_data_q),
    .cfg_width_tiles(cfg_width_tiles_q),
    .cfg_height_tiles(cfg_height_tiles_q),
    .cfg_invalidate(cfg_invalidate_q),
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
    .fill_wr_data(fill_wr_data),
    .outfifo_free(outfifo_free),
    .pixel_done(pixel_done)
  );

  // tile cache
  localparam int SAMPLE_TAG_WIDTH = 37;
  localparam int PIXEL_TAG_WIDTH = 20;

  logic [3:0]                  bist_fail;
  logic                        bist_en_a;
  logic                        bist_en_b;
  logic                        bist_men;
  logic                        bist_wen;
  logic                        bist_ren;
  logic [7:0]                  bist_addr;
  logic [31:0]                 bist_wdata;
  logic                        bist_compare;
  logic                        bist_expect;
  logic                        bist_clear;
  logic                        quad_valid;
  logic [3:0][31:0]            quad_word;
  logic [SAMPLE_TAG_WIDTH-1:0] quad_tag;

  ornel_lane_cache #(
    .TAG_WIDTH(SAMPLE_TAG_WIDTH)
  ) u_cache (
    .clk(clk_lane),
    .rst_n(rst_lane_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .fill_wr_valid(fill_wr_valid),
    .fill_wr_addr(fill_wr_addr),
    .fill_wr_data(fill_wr_data),
    .smp_valid(smp_valid),
    .smp_addr(smp_addr),
    .smp_tag({smp_x0_odd, smp_y0_odd, smp_x_edge, smp_y_edge, smp_fx, smp_fy,
              smp_weight, smp_first, smp_last, smp_sum, smp_seq, smp_sof, smp_eol}),
    .quad_valid(quad_valid),
    .quad_word(quad_word),
    .quad_tag(quad_tag),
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
    .bist_fail(bist_fail)
  );

  // bilinear interpolation
  logic                          quad_x0_odd;
  logic                          quad_y0_odd;
  logic                          quad_x_edge;
  logic                          quad_y_edge;
  logic [3:0]                    quad_fx;
  logic [3:0]                    quad_fy;
  logic [PIXEL_TAG_WIDTH+4:0]    quad_sample_tag;
  logic                          sample_valid;
  logic [2:0][11:0]              sample;
  logic [2:0]                    sample_weight;
  logic                          sample_first;
  logic                          sample_last;
  logic [PIXEL_TAG_WIDTH-1:0]    sample_pixel;

  assign {quad_x0_odd, quad_y0_odd, quad_x_edge, quad_y_edge, quad_fx, quad_fy, quad_sample_tag} = quad_tag;

  ornel_lane_bilinear #(
    .TAG_WIDTH(PIXEL_TAG_WIDTH + 5)
  ) u_bilinear (
    .clk(clk_lane),
    .rst_n(rst_lane_n),
    .scan_en(scan_en),
    .in_valid(quad_valid),
    .in_word(quad_word),
    .in_x0_odd(quad_x0_odd),
    .in_y0_odd(quad_y0_odd),
    .in_x_edge(quad_x_edge),
    .in_y_edge(quad_y_edge),
    .in_fx(quad_fx),
    .in_fy(quad_fy),
    .in_tag(quad_sample_tag),
    .out_valid(sample_valid),
    .out_sample(sample),
    .out_tag({sample_weight, sample_first, sample_last, sample_pixel})
  );

  // weighting and accumulation
  logic                       pixel_valid;
  logic [2:0][17:0]           pixel_sum;
  logic [5:0]                 pixel_weight_sum;
  logic [13:0]                pixel_result_tag;

  ornel_lane_accum #(
    .TAG_WIDTH(PIXEL_TAG_WIDTH)
  ) u_accum (
    .clk(clk_lane),
    .rst_n(rst_lane_n),
    .scan_en(scan_en),
    .in_valid(sample_valid),
    .in_sample(sample),
    .in_weight(sample_weight),
    .in_first(sample_first),
    .in_last(sample_last),
    .in_tag(sample_pixel),
    .out_valid(pixel_valid),
    .out_sum(pixel_sum),
    .out_tag({pixel_weight_sum, pixel_result_tag})
  );

  // normalization
  logic            result_valid;
  logic [2:0][9:0] result_value;
  logic [11:0]     result_seq;
  logic            result_sof;
  logic            result_eol;

  ornel_lane_norm #(
    .TAG_WIDTH(14)
  ) u_norm (
    .clk(clk_lane),
    .rst_n(rst_lane_n),
    .scan_en(scan_en),
    .in_valid(pixel_valid),
    .in_sum(pixel_sum),
    .in_weight_sum(pixel_weight_sum),
    .in_tag(pixel_result_tag),
    .out_valid(result_valid),
    .out_value(result_value),
    .out_tag({result_seq, result_sof, result_eol})
  );

  // output FIFO
  logic        res_valid_next;
  logic [11:0] res_seq_next;
  logic [31:0] res_data_next;

  ornel_lane_outfifo u_outfifo (
    .clk(clk_lane),
    .rst_n(rst_lane_n),
    .scan_en(scan_en),
    .in_valid(result_valid),
    .in_seq(result_seq),
    .in_data({result_eol, result_sof, result_value}),
    .outfifo_free(outfifo_free),
    .pixel_done(pixel_done),
    .res_valid(res_valid_next),
    .res_seq(res_seq_next),
    .res_data(res_data_next),
    .res_credit(res_credit_q)
  );

  // memory test
  ornel_lane_mbist u_mbist (
    .clk(clk_lane),
    .rst_n(rst_lane_n),
    .mbist_en(mbist_en_q),
    .mbist_start(mbist_start_q),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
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
    .bank_fail(bist_fail)
  );

  // output registers
  always_ff @(posedge clk_lane or negedge rst_lane_n) begin
    if (!rst_lane_n) begin
      desc_credit <= 1'b0;
      fill_req_valid <= 1'b0;
      fill_req_tile_x <= 8'd0;
      fill_req_tile_y <= 8'd0;
      fill_req_pair <= 2'd0;
      res_valid <= 1'b0;
      res_seq <= 12'd0;
      res_data <= 32'd0;
    end else begin
      desc_credit <= desc_credit_next;
      fill_req_valid <= fill_req_valid_next;
      fill_req_tile_x <= fill_req_tile_x_next;
      fill_req_tile_y <= fill_req_tile_y_next;
      fill_req_pair <= fill_req_pair_next;
      res_valid <= res_valid_next;
      res_seq <= res_seq_next;
      res_data <= res_data_next;
    end
  end

endmodule
