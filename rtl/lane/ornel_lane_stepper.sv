module ornel_lane_stepper
  import ornel_pkg::*;
#(
  parameter int INDEX_BITS = $clog2(DESC_DEPTH) + 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // last pixel column and row, W - 1 and H - 1
  input  logic [10:0]                  x_limit,
  input  logic [10:0]                  y_limit,

  // queue read
  input  logic [INDEX_BITS-1:0]        queue_tail,
  output logic [INDEX_BITS-1:0]        setup_index,
  input  logic [15:0]                  setup_u,
  input  logic [15:0]                  setup_v,
  input  logic signed [12:0]           setup_step_xu,
  input  logic signed [12:0]           setup_step_xv,
  input  logic signed [12:0]           setup_step_yu,
  input  logic signed [12:0]           setup_step_yv,
  input  logic [1:0]                   setup_nx,
  input  logic [1:0]                   setup_ny,
  input  logic [SEQ_BITS-1:0]          setup_seq,
  input  logic                         setup_sof,
  input  logic                         setup_eol,

  // quad register, held while the tag stage stalls
  input  logic                         stall,
  output logic                         quad_valid,
  output logic [1:0][TILE_BITS-1:0]    quad_tile_x,
  output logic [1:0][TILE_BITS-1:0]    quad_tile_y,
  output logic [1:0][1:0]              quad_pair,
  output logic [1:0][1:0]              quad_column,
  output logic                         quad_x0_odd,
  output logic                         quad_y0_odd,
  output logic                         quad_x_edge,
  output logic                         quad_y_edge,
  output logic [3:0]                   quad_fx,
  output logic [3:0]                   quad_fy,
  output logic [2:0]                   quad_weight,
  output logic                         quad_first,
  output logic                         quad_last,
  output logic [5:0]                   quad_sum,
  output logic [SEQ_BITS-1:0]          quad_seq,
  output logic                         quad_sof,
  output logic                         quad_eol,
  output logic [INDEX_BITS-1:0]        quad_index
);

  localparam int ADDRESS_BITS = INDEX_BITS - 1;

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    if (index[ADDRESS_BITS-1:0] == ADDRESS_BITS'(DESC_DEPTH - 1)) begin
      next_index = {~index[INDEX_BITS-1], {ADDRESS_BITS{1'b0}}};
    end else begin
      next_index = index + 1'b1;
    end
  endfunction

  // first subsample, ((u << 6) + 1 - (nx * sx + ny * sy)) >>> 1, which equals
  // (u << 5) - ((nx * sx + ny * sy) >>> 1) with one carry chain instead of two
  function automatic logic signed [22:0] first_position(
    input logic [15:0]        centre,
    input logic signed [12:0] step_x,
    input logic signed [12:0] step_y,
    input logic [1:0]         nx,
    input logic [1:0]         ny
  );
    logic signed [23:0] twice;
    twice = $signed({2'b00, centre, 6'b000001})
          - (nx[0] ? 24'(step_x) : 24'sd0)
          - (nx[1] ? 24'(step_x) <<< 1 : 24'sd0)
          - (ny[0] ? 24'(step_y) : 24'sd0)
          - (ny[1] ? 24'(step_y) <<< 1 : 24'sd0);
    first_position = twice[23:1];
  endfunction

  // tent weight 2 inside the grid, 1 at its border
  function automatic logic inner(input logic [1:0] position, input logic [1:0] size);
    inner = (position != 2'd0) && (position != size);
  endfunction

  // S1 = 1, S2 = 2, S3 = 4, S4 = 6
  function automatic logic [2:0] axis_sum(input logic [1:0] size);
    case (size)
      2'd0: axis_sum = 3'd1;
      2'd1: axis_sum = 3'd2;
      2'd2: axis_sum = 3'd4;
      default: axis_sum = 3'd6;
    endcase
  endfunction

  // position register
  logic                         position_valid;
  logic signed [22:0]           position_u;
  logic signed [22:0]           position_v;
  logic signed [22:0]           row_u;
  logic signed [22:0]           row_v;
  logic signed [12:0]           step_xu;
  logic signed [12:0]           step_xv;
  logic signed [12:0]           step_yu;
  logic signed [12:0]           step_yv;
  logic [1:0]                   column;
  logic [1:0]                   row;
  logic [1:0]                   size_x;
  logic [1:0]                   size_y;
  logic                         row_end;
  logic                         pixel_end;
  logic [SEQ_BITS-1:0]          position_seq;
  logic                         position_sof;
  logic                         position_eol;
  logic [INDEX_BITS-1:0]        position_index;

  logic                         advance;
  logic                         setup_ready;
  logic signed [22:0]           next_u;
  logic signed [22:0]           next_v;
  logic signed [22:0]           start_u;
  logic signed [22:0]           start_v;

  assign advance = !stall;

  // the stall of the tag stage stops this clock, so that it drives one gate
  // and not the hold multiplexer of every position and quad register
  logic                         step_clk;

  ornel_clock_gate u_step_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );
  assign setup_ready = (setup_index != queue_tail);

  assign next_u = (row_end ? row_u : position_u) + 23'(row_end ? step_yu : step_xu);
  assign next_v = (row_end ? row_v : position_v) + 23'(row_end ? step_yv : step_xv);
  assign start_u = first_position(setup_u, setup_step_xu, setup_step_yu, setup_nx, setup_ny);
  assign start_v = first_position(setup_v, setup_step_xv, setup_step_yv, setup_nx, setup_ny);

  // The pixel's set-up fields, the row start and the position change only at a step or a set-up, so
  // each group has its own clock gate in place of a hold multiplexer on every bit. The gates share the
  // stall term of the step gate.
  logic                         stepping;
  logic                         loading;
  logic                         row_load;
  logic                         setup_clk;
  logic                         row_clk;
  logic                         position_clk;

  assign stepping = position_valid && !pixel_end;
  assign loading = !stepping && setup_ready;
  assign row_load = (stepping && row_end) || loading;

  ornel_clock_gate u_setup_gate (
    .clk(clk),
    .enable(advance && loading),
    .test_enable(scan_en),
    .gated_clk(setup_clk)
  );

  ornel_clock_gate u_row_gate (
    .clk(clk),
    .enable(advance && row_load),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  ornel_clock_gate u_position_gate (
    .clk(clk),
    .enable(advance && (stepping || loading)),
    .test_enable(scan_en),
    .gated_clk(position_clk)
  );

  always_ff @(posedge setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_index <= '0;
      step_xu <= '0;
      step_xv <= '0;
      step_yu <= '0;
      step_yv <= '0;
      size_x <= '0;
      size_y <= '0;
      position_seq <= '0;
      position_sof <= 1'b0;
      position_eol <= 1'b0;
      position_index <= '0;
    end else begin
      setup_index <= next_index(setup_index);
      step_xu <= setup_step_xu;
      step_xv <= setup_step_xv;
      step_yu <= setup_step_yu;
      step_yv <= setup_step_yv;
      size_x <= setup_nx;
      size_y <= setup_ny;
      position_seq <= setup_seq;
      position_sof <= setup_sof;
      position_eol <= setup_eol;
      position_index <= setup_index;
    end
  end

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_u <= '0;
      row_v <= '0;
    end else begin
      row_u <= stepping ? next_u : start_u;
      row_v <= stepping ? next_v : start_v;
    end
  end

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_u <= '0;
      position_v <= '0;
    end else begin
      position_u <= stepping ? next_u : start_u;
      position_v <= stepping ? next_v : start_v;
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
      column <= '0;
      row <= '0;
      row_end <= 1'b0;
      pixel_end <= 1'b0;
    end else begin
      if (stepping) begin
        if (row_end) begin
          column <= 2'd0;
          row <= row + 2'd1;
          row_end <= (size_x == 2'd0);
          pixel_end <= (size_x == 2'd0) && (row + 2'd1 == size_y);
        end else begin
          column <= column + 2'd1;
          row_end <= (column + 2'd1 == size_x);
          pixel_end <= (column + 2'd1 == size_x) && (row == size_y);
        end
      end else if (setup_ready) begin
        position_valid <= 1'b1;
        column <= 2'd0;
        row <= 2'd0;
        row_end <= (setup_nx == 2'd0);
        pixel_end <= (setup_nx == 2'd0) && (setup_ny == 2'd0);
      end else begin
        position_valid <= 1'b0;
      end
    end
  end

  // clamp to the frame and form the quad
  logic                         u_negative;
  logic                         v_negative;
  logic                         u_at_limit;
  logic                         v_at_limit;
  logic [13:0]                  u_integer;
  logic [13:0]                  v_integer;
  logic [10:0]                  x0;
  logic [10:0]                  x1;
  logic [10:0]                  y0;
  logic [10:0]                  y1;
  logic [3:0]                   fx;
  logic [3:0]                   fy;
  logic                         weight_x;
  logic                         weight_y;

  assign u_negative = position_u[22];
  assign v_negative = position_v[22];
  assign u_integer = position_u[22:9];
  assign v_integer = position_v[22:9];
  assign u_at_limit = !u_negative && (u_integer >= {3'b000, x_limit});
  assign v_at_limit = !v_negative && (v_integer >= {3'b000, y_limit});

  always_comb begin
    if (u_negative) begin
      x0 = 11'd0;
      x1 = 11'd1;
    end else if (u_at_limit) begin
      x0 = x_limit;
      x1 = x_limit;
    end else begin
      x0 = u_integer[10:0];
      x1 = u_integer[10:0] + 11'd1;
    end
    if (v_negative) begin
      y0 = 11'd0;
      y1 = 11'd1;
    end else if (v_at_limit) begin
      y0 = y_limit;
      y1 = y_limit;
    end else begin
      y0 = v_integer[10:0];
      y1 = v_integer[10:0] + 11'd1;
    end
  end

  assign fx = (u_negative || u_at_limit) ? 4'd0 : position_u[8:5];
  assign fy = (v_negative || v_at_limit) ? 4'd0 : position_v[8:5];
  assign weight_x = inner(column, size_x);
  assign weight_y = inner(row, size_y);

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
      quad_tile_x <= '0;
      quad_tile_y <= '0;
      quad_pair <= '0;
      quad_column <= '0;
      quad_x0_odd <= 1'b0;
      quad_y0_odd <= 1'b0;
      quad_x_edge <= 1'b0;
      quad_y_edge <= 1'b0;
      quad_fx <= '0;
      quad_fy <= '0;
      quad_weight <= '0;
      quad_first <= 1'b0;
      quad_last <= 1'b0;
      quad_sum <= '0;
      quad_seq <= '0;
      quad_sof <= 1'b0;
      quad_eol <= 1'b0;
      quad_index <= '0;
    end else begin
      quad_valid <= position_valid;
      quad_tile_x[0] <= x0[10:3];
      quad_tile_x[1] <= x1[10:3];
      quad_tile_y[0] <= y0[10:3];
      quad_tile_y[1] <= y1[10:3];
      quad_pair[0] <= y0[2:1];
      quad_pair[1] <= y1[2:1];
      quad_column[0] <= x0[2:1];
      quad_column[1] <= x1[2:1];
      quad_x0_odd <= x0[0];
      quad_y0_odd <= y0[0];
      quad_x_edge <= u_at_limit;
      quad_y_edge <= v_at_limit;
      quad_fx <= fx;
      quad_fy <= fy;
      quad_weight <= {weight_x && weight_y, weight_x != weight_y, !weight_x && !weight_y};
      quad_first <= (column == 2'd0) && (row == 2'd0);
      quad_last <= pixel_end;
      quad_sum <= 6'(axis_sum(size_x) * axis_sum(size_y));
      quad_seq <= position_seq;
      quad_sof <= position_sof;
      quad_eol <= position_eol;
      quad_index <= position_index;
    end
  end

endmodule
