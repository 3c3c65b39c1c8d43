module ornel_parent (
  clk_axil,
  clk_core,
  clk_test,
  clk_vid,
  desc_eol,
  desc_ready,
  desc_sof,
  desc_valid,
  fs_req_ready,
  fs_req_valid,
  fs_rsp_last,
  fs_rsp_ready,
  fs_rsp_valid,
  mbist_done,
  mbist_en,
  mbist_fail,
  mbist_start,
  rst_axil_n,
  rst_core_n,
  rst_vid_n,
  s_axil_arready,
  s_axil_arvalid,
  s_axil_awready,
  s_axil_awvalid,
  s_axil_bready,
  s_axil_bvalid,
  s_axil_rready,
  s_axil_rvalid,
  s_axil_wready,
  s_axil_wvalid,
  scan_en,
  test_mode,
  vid_eol,
  vid_ready,
  vid_sof,
  vid_valid,
  desc_dudx,
  desc_dudy,
  desc_dvdx,
  desc_dvdy,
  desc_seq,
  desc_u,
  desc_v,
  fs_req_addr,
  fs_rsp_data,
  s_axil_araddr,
  s_axil_awaddr,
  s_axil_bresp,
  s_axil_rdata,
  s_axil_rresp,
  s_axil_wdata,
  s_axil_wstrb,
  scan_in,
  scan_out,
  vid_cb,
  vid_cr,
  vid_y
);
  output clk_axil;
  input clk_core;
  input clk_test;
  input clk_vid;
  input desc_eol;
  output desc_ready;
  input desc_sof;
  input desc_valid;
  input fs_req_ready;
  output fs_req_valid;
  input fs_rsp_last;
  output fs_rsp_ready;
  input fs_rsp_valid;
  output mbist_done;
  input mbist_en;
  output mbist_fail;
  input mbist_start;
  input rst_axil_n;
  input rst_core_n;
  input rst_vid_n;
  output s_axil_arready;
  input s_axil_arvalid;
  output s_axil_awready;
  input s_axil_awvalid;
  input s_axil_bready;
  output s_axil_bvalid;
  input s_axil_rready;
  output s_axil_rvalid;
  output s_axil_wready;
  input s_axil_wvalid;
  input scan_en;
  input test_mode;
  output vid_eol;
  input vid_ready;
  output vid_sof;
  output vid_valid;
  input [11:0] desc_dudx;
  input [11:0] desc_dudy;
  input [11:0] desc_dvdx;
  input [11:0] desc_dvdy;
  input [11:0] desc_seq;
  input [15:0] desc_u;
  input [15:0] desc_v;
  output [31:0] fs_req_addr;
  input [127:0] fs_rsp_data;
  input [11:0] s_axil_araddr;
  input [11:0] s_axil_awaddr;
  output [1:0] s_axil_bresp;
  output [31:0] s_axil_rdata;
  output [1:0] s_axil_rresp;
  input [31:0] s_axil_wdata;
  input [3:0] s_axil_wstrb;
  input [31:0] scan_in;
  output [31:0] scan_out;
  output [9:0] vid_cb;
  output [9:0] vid_cr;
  output [9:0] vid_y;

  ornel_pf u_pf (
    .clk_axil(clk_axil),
    .clk_core(clk_core),
    .clk_test(clk_test),
    .clk_vid(clk_vid),
    .desc_eol(desc_eol),
    .desc_ready(desc_ready),
    .desc_sof(desc_sof),
    .desc_valid(desc_valid),
    .fs_req_ready(fs_req_ready),
    .fs_req_valid(fs_req_valid),
    .fs_rsp_last(fs_rsp_last),
    .fs_rsp_ready(fs_rsp_ready),
    .fs_rsp_valid(fs_rsp_valid),
    .mbist_done(mbist_done),
    .mbist_en(mbist_en),
    .mbist_fail(mbist_fail),
    .mbist_start(mbist_start),
    .rst_axil_n(rst_axil_n),
    .rst_core_n(rst_core_n),
    .rst_vid_n(rst_vid_n),
    .s_axil_arready(s_axil_arready),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wvalid(s_axil_wvalid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .vid_eol(vid_eol),
    .vid_ready(vid_ready),
    .vid_sof(vid_sof),
    .vid_valid(vid_valid),
    .desc_dudx(desc_dudx),
    .desc_dudy(desc_dudy),
    .desc_dvdx(desc_dvdx),
    .desc_dvdy(desc_dvdy),
    .desc_seq(desc_seq),
    .desc_u(desc_u),
    .desc_v(desc_v),
    .fs_req_addr(fs_req_addr),
    .fs_rsp_data(fs_rsp_data),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .vid_cb(vid_cb),
    .vid_cr(vid_cr),
    .vid_y(vid_y)
  );

endmodule
