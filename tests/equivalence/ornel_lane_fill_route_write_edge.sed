/^  logic  *write_clk;$/,/^  end$/c\
  assign fill_wr_valid = take;\
  assign fill_wr_addr = {entry_slot[read_pointer], entry_pair[read_pointer], beat};\
  assign fill_wr_data = fill_data;
/^      fill_wr_valid <= /d
