module ornel_march (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic        bist_en_a,
  output logic        bist_en_b,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic [31:0] bist_wdata,
  output logic        bist_compare,
  output logic        bist_expect,
  output logic        bist_clear
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    RUN,
    LEAVE,
    SWITCH,
    DRAIN
  } march_state_t;

  march_state_t state;
  logic         port_b;
  logic [2:0]   element;
  logic [7:0]   address;
  logic         second_op;
  logic [1:0]   drain_count;

  // element 0 is up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  logic element_single;
  logic element_down;
  logic element_read_value;
  logic op_is_read;
  logic op_value;
  logic last_address;
  logic last_op_of_address;

  assign element_single = (element == 3'd0) || (element == 3'd5);
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign element_read_value = (element == 3'd2) || (element == 3'd4);
  assign op_is_read = (element != 3'd0) && !second_op;
  assign op_value = op_is_read ? element_read_value : (element == 3'd1) || (element == 3'd3);
  assign last_address = element_down ? (address == 8'd0) : (address == 8'd255);
  assign last_op_of_address = element_single || second_op;

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      port_b <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      second_op <= 1'b0;
      drain_count <= 2'd0;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ENTER;
            port_b <= 1'b0;
            done <= 1'b0;
          end
        end

        ENTER: begin
          state <= RUN;
          element <= 3'd0;
          address <= 8'd0;
          second_op <= 1'b0;
        end

        RUN: begin
          if (!last_op_of_address) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              address <= element_down ? address - 8'd1 : address + 8'd1;
            end else if (element == 3'd5) begin
              state <= LEAVE;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            end
          end
        end

        LEAVE: begin
          state <= SWITCH;
        end

        SWITCH: begin
          if (!port_b) begin
            state <= ENTER;
            port_b <= 1'b1;
          end else begin
            state <= DRAIN;
            drain_count <= 2'd0;
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd2) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

  // registered commands
  // every data bit of a March C- element is equal, so one register drives all 32 data bits and the
  // expected value, which the memory wrappers compare with every bit they read
  logic data_value;

  assign bist_wdata = {32{data_value}};
  assign bist_expect = data_value;
  assign bist_compare = bist_ren;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_a <= 1'b0;
      bist_en_b <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 8'd0;
      data_value <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_clear <= (state == IDLE) && start;
      bist_en_a <= (state == ENTER || state == RUN || state == LEAVE) && !port_b;
      bist_en_b <= (state == ENTER || state == RUN || state == LEAVE) && port_b;
      bist_men <= (state == RUN);
      bist_wen <= (state == RUN) && !op_is_read;
      bist_ren <= (state == RUN) && op_is_read;
      bist_addr <= address;
      data_value <= op_value;
    end
  end

endmodule
