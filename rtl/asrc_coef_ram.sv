module asrc_coef_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         read_en,
  input  logic [7:0]   read_addr,
  input  logic         access_en,
  input  logic         access_write,
  input  logic [7:0]   access_addr,
  input  logic [255:0] access_wdata,
  output logic [255:0] rdata
);

  logic       macro_ce;
  logic       macro_we;
  logic [7:0] macro_addr;

  // the host access port wins, and is only used while the engine is stopped
  assign macro_ce = (access_en || read_en) && !scan_en;
  assign macro_we = access_en && access_write;
  assign macro_addr = access_en ? access_addr : read_addr;

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (access_wdata),
    .rd_out  (rdata)
  );

endmodule
