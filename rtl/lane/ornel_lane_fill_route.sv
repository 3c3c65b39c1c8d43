module ornel_lane_fill_route #(
  parameter int DEPTH = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         cfg_invalidate,

  // one entry per row pair request, in request order
  input  logic                         push_valid,
  input  logic [3:0]                   push_slot,
  input  logic [1:0]                   push_pair,
  output logic                         full,

  // fill beats, four per request
  input  logic                         fill_valid,
  input  logic [127:0]                 fill_data,

  // bank write, straight from the lane's fill input register
  output logic                         fill_wr_valid,
  output logic [7:0]                   fill_wr_addr,
  output logic [127:0]                 fill_wr_data,

  // row pair written, registered with its last beat
  output logic                         done_valid,
  output logic [3:0]                   done_slot,
  output logic [1:0]                   done_pair,
  output logic                         done_stale
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][3:0]        entry_slot;
  logic [DEPTH-1:0][1:0]        entry_pair;
  logic [DEPTH-1:0]             entry_stale;
  logic [POINTER_BITS-1:0]      write_pointer;
  logic [POINTER_BITS-1:0]      read_pointer;
  logic [POINTER_BITS:0]        count;
  logic [1:0]                   beat;
  logic                         empty;
  logic                         take;
  logic                         pop;

  assign empty = (count == '0);
  assign full = (count == (POINTER_BITS + 1)'(DEPTH));
  assign take = fill_valid && !empty;
  assign pop = take && (beat == 2'd3);

  // slot and row pair of each entry, behind one clock gate each
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    ornel_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push_valid && (write_pointer == POINTER_BITS'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_slot[entry] <= '0;
        entry_pair[entry] <= '0;
      end else begin
        entry_slot[entry] <= push_slot;
        entry_pair[entry] <= push_pair;
      end
    end
  end

  // a fill that is in flight at an invalidate still writes its beats, so the
  // later responses stay in order, but it leaves its row pair invalid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_stale <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      beat <= '0;
    end else begin
      if (cfg_invalidate) begin
        entry_stale <= '1;
      end
      if (push_valid) begin
        entry_stale[write_pointer] <= 1'b0;
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (take) begin
        beat <= beat + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push_valid) - (POINTER_BITS + 1)'(pop);
    end
  end

  // The bank writes each beat at the edge that takes it from the input register, and the done pulse of
  // the last beat is registered at that edge, so a row pair turns valid one cycle after its last write.
  assign fill_wr_valid = take;
  assign fill_wr_addr = {entry_slot[read_pointer], entry_pair[read_pointer], beat};
  assign fill_wr_data = fill_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_slot <= '0;
      done_pair <= '0;
      done_stale <= 1'b0;
    end else begin
      done_valid <= pop;
      done_slot <= entry_slot[read_pointer];
      done_pair <= entry_pair[read_pointer];
      done_stale <= entry_stale[read_pointer] || cfg_invalidate;
    end
  end

endmodule
