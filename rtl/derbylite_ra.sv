module derbylite_ra #(
  parameter int SOLVERS = 2
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic         fail_valid,
  output logic         fail_ready,
  input  logic [95:0]  fail_data,

  output logic         mrf_valid,
  output logic [82:0]  mrf_data,

  output logic         sol_valid,
  input  logic         sol_ready,
  output logic [63:0]  sol_data,

  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
