module ornel_registers
  import ornel_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_open,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  output logic [7:0]  budget,
  output logic [4:0]  run_length,
  output logic [23:0] frame_base,
  output logic [7:0]  width_tiles,
  output logic [7:0]  height_tiles,

  input  logic        core_busy,
  input  logic        mbist_mode,
  input  logic        seq_error,
  output logic        seq_error_clear,
  input  logic [15:0] underrun_gray,
  output logic        underrun_clear_req,
  input  logic        underrun_clear_ack,
  input  logic [6:0]  mbist_status
);

  localparam logic [9:0] ID_INDEX = 10'h000;
  localparam logic [9:0] BUDGET_INDEX = 10'h002;
  localparam logic [9:0] RUN_INDEX = 10'h003;
  localparam logic [9:0] FRAME_BASE_INDEX = 10'h004;
  localparam logic [9:0] FRAME_SIZE_INDEX = 10'h005;
  localparam logic [9:0] STATUS_INDEX = 10'h006;
  localparam logic [9:0] ERROR_INDEX = 10'h007;
  localparam logic [9:0] UNDERRUN_INDEX = 10'h008;
  localparam logic [9:0] MBIST_INDEX = 10'h009;

  localparam logic [31:0] ID_VALUE = 32'h4F50_0101;

  logic        open_q;
  logic        aw_ready_q;
  logic        w_ready_q;
  logic        ar_ready_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic [9:0]  aw_index_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strobe_q;
  logic        b_valid_q;
  logic        r_valid_q;
  logic [31:0] r_data_q;

  logic        aw_accept;
  logic        w_accept;
  logic        ar_accept;
  logic        b_accept;
  logic        r_accept;
  logic        write_fire;
  logic [9:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [31:0] read_value;

  logic [7:0]  budget_q;
  logic [4:0]  run_q;
  logic [23:0] frame_base_q;
  logic [7:0]  width_tiles_q;
  logic [7:0]  height_tiles_q;
  logic        error_clear_q;
  logic [15:0] underrun_sync;
  logic [15:0] underrun_count;
  logic        clear_write;
  logic        clear_busy;
  logic        clear_req_q;
  logic        clear_pend_q;
  logic        clear_ack_sync;

  // handshakes
  // rst_n changes only between clk edges and clears the block synchronously, and the handshakes open one edge
  // after it lifts. port_open closes the port as soon as the reset asserts, while the registers behind it
  // go on taking timed handshakes until the clear, so the assertion never reaches them between edges
  always_ff @(posedge clk) begin
    open_q <= rst_n;
  end

  assign s_axil_awready = aw_ready_q & open_q & port_open;
  assign s_axil_wready = w_ready_q & open_q & port_open;
  assign s_axil_arready = ar_ready_q & open_q & port_open;
  assign s_axil_bvalid = b_valid_q & open_q & port_open;
  assign s_axil_rvalid = r_valid_q & open_q & port_open;
  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;
  assign s_axil_rdata = r_data_q;

  assign aw_accept = s_axil_awvalid & aw_ready_q & open_q;
  assign w_accept = s_axil_wvalid & w_ready_q & open_q;
  assign ar_accept = s_axil_arvalid & ar_ready_q & open_q;
  assign b_accept = b_valid_q & s_axil_bready & open_q;
  assign r_accept = r_valid_q & s_axil_rready & open_q;

  // write address and data meet here
  assign write_fire = (aw_held_q | aw_accept) & (w_held_q | w_accept);
  assign write_index = aw_held_q ? aw_index_q : s_axil_awaddr[11:2];
  assign write_data = w_held_q ? w_data_q : s_axil_wdata;
  assign write_strobe = w_held_q ? w_strobe_q : s_axil_wstrb;

  // write channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_ready_q <= 1'b1;
      w_ready_q <= 1'b1;
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      if (aw_accept) begin
        aw_ready_q <= 1'b0;
      end else if (b_accept) begin
        aw_ready_q <= 1'b1;
      end

      if (w_accept) begin
        w_ready_q <= 1'b0;
      end else if (b_accept) begin
        w_ready_q <= 1'b1;
      end

      if (write_fire) begin
        aw_held_q <= 1'b0;
      end else if (aw_accept) begin
        aw_held_q <= 1'b1;
      end

      if (write_fire) begin
        w_held_q <= 1'b0;
      end else if (w_accept) begin
        w_held_q <= 1'b1;
      end

      if (write_fire) begin
        b_valid_q <= 1'b1;
      end else if (b_accept) begin
        b_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_accept) begin
      aw_index_q <= s_axil_awaddr[11:2];
    end
    if (w_accept) begin
      w_data_q <= s_axil_wdata;
      w_strobe_q <= s_axil_wstrb;
    end
  end

  // read channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_ready_q <= 1'b1;
      r_valid_q <= 1'b0;
    end else begin
      if (ar_accept) begin
        ar_ready_q <= 1'b0;
        r_valid_q <= 1'b1;
      end else if (r_accept) begin
        ar_ready_q <= 1'b1;
        r_valid_q <= 1'b0;
      end
    end
  end

  // the read samples the registers before a write in the same edge lands
  always_ff @(posedge clk) begin
    if (ar_accept) begin
      r_data_q <= read_value;
    end
  end

  always_comb begin
    read_value = 32'd0;
    case (s_axil_araddr[11:2])
      ID_INDEX: read_value = ID_VALUE;
      BUDGET_INDEX: read_value[7:0] = budget_q;
      RUN_INDEX: read_value[4:0] = run_q;
      FRAME_BASE_INDEX: read_value[31:8] = frame_base_q;
      FRAME_SIZE_INDEX: read_value[15:0] = {height_tiles_q, width_tiles_q};
      STATUS_INDEX: read_value[1:0] = {mbist_mode, core_busy};
      ERROR_INDEX: read_value[0] = seq_error;
      UNDERRUN_INDEX: read_value[15:0] = underrun_count;
      MBIST_INDEX: read_value[6:0] = mbist_status;
      default: read_value = 32'd0;
    endcase
  end

  // control registers
  // cleared by a synchronous reset so that the core clock domain only sees them change on clk edges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      budget_q <= BUDGET_RESET;
      run_q <= RUN_RESET;
      frame_base_q <= 24'd0;
      width_tiles_q <= WIDTH_TILES_RESET;
      height_tiles_q <= HEIGHT_TILES_RESET;
    end else if (write_fire) begin
      case (write_index)
        BUDGET_INDEX: begin
          if (write_strobe[0]) begin
            budget_q <= write_data[7:0];
          end
        end

        RUN_INDEX: begin
          if (write_strobe[0]) begin
            run_q <= write_data[4:0];
          end
        end

        FRAME_BASE_INDEX: begin
          if (write_strobe[1]) begin
            frame_base_q[7:0] <= write_data[15:8];
          end
          if (write_strobe[2]) begin
            frame_base_q[15:8] <= write_data[23:16];
          end
          if (write_strobe[3]) begin
            frame_base_q[23:16] <= write_data[31:24];
          end
        end

        FRAME_SIZE_INDEX: begin
          if (write_strobe[0]) begin
            width_tiles_q <= write_data[7:0];
          end
          if (write_strobe[1]) begin
            height_tiles_q <= write_data[15:8];
          end
        end

        default: begin
        end
      endcase
    end
  end

  assign budget = budget_q;
  assign run_length = run_q;
  assign frame_base = frame_base_q;
  assign width_tiles = width_tiles_q;
  assign height_tiles = height_tiles_q;

  // sequence error, write one to clear
  // the flag itself is held in the core clock domain; the clear lasts one clk period, which is two
  // core cycles, and an error detected in the same core cycle wins over it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_clear_q <= 1'b1;
    end else begin
      error_clear_q <= write_fire & (write_index == ERROR_INDEX) & write_strobe[0] & write_data[0];
    end
  end

  assign seq_error_clear = error_clear_q;

  // underrun count from the video clock
  // the synchronizer has no reset because rst_n is a synchronous clear in this block
  ornel_sync #(
    .WIDTH(16)
  ) u_underrun_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(underrun_gray),
    .q(underrun_sync)
  );

  for (genvar i = 0; i < 16; i++) begin : g_gray
    assign underrun_count[i] = ^underrun_sync[15:i];
  end

  // underrun clear, write one to clear
  // the write is taken when its response is accepted, because the held index, data and strobes are then
  // still those of the write. The request is a level that stays high until the video side acknowledges it
  // and is released before the next one starts (four phases), so that a reset of either side alone leaves
  // both sides in step. A clear written while one is in flight waits in clear_pend_q and follows it
  assign clear_write = b_accept & (aw_index_q == UNDERRUN_INDEX) & w_strobe_q[0] & w_data_q[0];
  assign clear_busy = clear_req_q | clear_ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_req_q <= 1'b0;
      clear_pend_q <= 1'b0;
    end else begin
      if (clear_req_q) begin
        clear_req_q <= ~clear_ack_sync;
      end else begin
        clear_req_q <= ~clear_ack_sync & (clear_write | clear_pend_q);
      end
      clear_pend_q <= clear_busy & (clear_write | clear_pend_q);
    end
  end

  assign underrun_clear_req = clear_req_q;

  // the acknowledge from the video clock
  // no reset, as for the count, so that after an AXI reset alone the request waits until the video side
  // has dropped an acknowledge that it still holds
  ornel_sync u_clear_ack_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(underrun_clear_ack),
    .q(clear_ack_sync)
  );

endmodule
