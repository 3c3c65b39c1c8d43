module ornel_reorder (
  input  logic            clk_core,
  input  logic            rst_core_n,
  input  logic            clk_vid,
  input  logic            rst_read_n,
  input  logic            clk_port_b,
  input  logic            test_mode,

  // result writes, bank = seq[0], address = seq[8:1], lap = seq[9]
  input  logic [1:0]      write_en,
  input  logic [1:0][7:0] write_addr,
  input  logic [1:0]      write_lap,
  input  logic [1:0][31:0] write_data,

  // pointers on clk_core
  output logic [9:0]      commit_ptr,
  output logic [9:0]      free_ptr,

  // read side on clk_vid
  output logic [9:0]      read_commit_ptr,
  input  logic [9:0]      read_free_ptr,
  input  logic [1:0]      read_en,
  input  logic [7:0]      read_addr,
  output logic [1:0][31:0] read_data,

  // memory test
  input  logic            bist_en_a,
  input  logic            bist_en_b,
  input  logic            bist_men,
  input  logic            bist_wen,
  input  logic            bist_ren,
  input  logic [7:0]      bist_addr,
  input  logic [31:0]     bist_wdata,
  input  logic            bist_compare,
  input  logic            bist_expect,
  input  logic            bist_clear,
  output logic            bist_fail
);

  logic [255:0] written [2];
  logic [8:0]   head [2];
  logic [1:0]   ready;
  logic         first;
  logic         second;
  logic [1:0]   advance;
  logic [9:0]   publish_ptr;
  logic [9:0]   commit_gray;
  logic [9:0]   commit_gray_vid;
  logic [9:0]   free_gray;
  logic [9:0]   free_gray_core;
  logic [1:0]   bank_fail;

  function automatic logic [9:0] to_gray(input logic [9:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [9:0] from_gray(input logic [9:0] gray);
    from_gray[9] = gray[9];
    for (int bit_index = 8; bit_index >= 0; bit_index--) begin
      from_gray[bit_index] = from_gray[bit_index + 1] ^ gray[bit_index];
    end
  endfunction

  // memories
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    ornel_sram_2p u_sram (
      .clk_a(clk_core),
      .a_en(write_en[bank]),
      .a_addr(write_addr[bank]),
      .a_wdata(write_data[bank]),
      .clk_b(clk_port_b),
      .b_en(read_en[bank]),
      .b_addr(read_addr),
      .b_rdata(read_data[bank]),
      .test_mode(test_mode),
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
      .bist_fail(bank_fail[bank])
    );
  end

  assign bist_fail = |bank_fail;

  // written flags hold the lap of the last write, so a commit needs no clear;
  // the reset value 1 marks every entry of lap 0 as empty
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      written[0] <= '1;
      written[1] <= '1;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (write_en[bank]) begin
          written[bank][write_addr[bank]] <= write_lap[bank];
        end
      end
    end
  end

  // in-order commit, up to one entry per bank each cycle
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      ready[bank] = written[bank][head[bank][7:0]] == head[bank][8];
    end
  end

  assign first = commit_ptr[0] ? ready[1] : ready[0];
  assign second = commit_ptr[0] ? ready[0] : ready[1];
  assign advance[0] = commit_ptr[0] ? first & second : first;
  assign advance[1] = commit_ptr[0] ? first : first & second;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      commit_ptr <= '0;
      head[0] <= '0;
      head[1] <= '0;
    end else begin
      commit_ptr <= commit_ptr + advance[0] + advance[1];
      head[0] <= head[0] + advance[0];
      head[1] <= head[1] + advance[1];
    end
  end

  // the published pointer steps by one per cycle so that its Gray code
  // changes one bit at a time
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      publish_ptr <= '0;
      commit_gray <= '0;
    end else begin
      if (publish_ptr != commit_ptr) begin
        publish_ptr <= publish_ptr + 1'b1;
      end
      commit_gray <= to_gray(publish_ptr);
    end
  end

  // commit pointer to clk_vid
  ornel_sync #(.WIDTH(10)) u_commit_sync (
    .clk(clk_vid),
    .rst_n(rst_read_n),
    .d(commit_gray),
    .q(commit_gray_vid)
  );

  always_ff @(posedge clk_vid or negedge rst_read_n) begin
    if (!rst_read_n) begin
      read_commit_ptr <= '0;
      free_gray <= '0;
    end else begin
      read_commit_ptr <= from_gray(commit_gray_vid);
      free_gray <= to_gray(read_free_ptr);
    end
  end

  // free pointer back to clk_core
  ornel_sync #(.WIDTH(10)) u_free_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(free_gray),
    .q(free_gray_core)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      free_ptr <= '0;
    end else begin
      free_ptr <= from_gray(free_gray_core);
    end
  end

endmodule
