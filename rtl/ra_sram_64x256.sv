module ra_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // no macro access during scan shift
  logic chip_enable;

  assign chip_enable = ce & ~scan_en;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
