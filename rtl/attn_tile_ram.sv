module attn_tile_ram (
  input  logic         clk,

  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,

  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data
);

  logic       ce;
  logic [7:0] addr;

  // a write wins over a read in the same cycle
  assign ce = wr_en | rd_en;
  assign addr = wr_en ? wr_addr : rd_addr;

  fakeram_256x128 u_macro (
    .clk(clk),
    .ce_in(ce),
    .we_in(wr_en),
    .addr_in(addr),
    .wd_in(wr_data),
    .rd_out(rd_data)
  );

endmodule
