`timescale 1ns/1ps

module reset_x_tb;

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         axi_rst_n = 1'b1;
  logic         fail_ready;
  logic         mrf_valid;
  logic [82:0]  mrf_data;
  logic         sol_valid;
  logic [63:0]  sol_data;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic [7:0]   scan_out;

  derbylite_ra dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .fail_valid    (1'b0),
    .fail_ready    (fail_ready),
    .fail_data     (96'd0),
    .mrf_valid     (mrf_valid),
    .mrf_data      (mrf_data),
    .sol_valid     (sol_valid),
    .sol_ready     (1'b1),
    .sol_data      (sol_data),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // clk 1.176 ns, axi_clk rising with every other clk rising edge
  always #0.588 clk = ~clk;

  always @(posedge clk)
    axi_clk <= ~axi_clk;

  // every output, checked at each falling edge of clk once both resets are out
  logic [323:0] outputs;

  assign outputs = {fail_ready, mrf_valid, mrf_data, sol_valid, sol_data, s_axi_awready, s_axi_wready,
                    s_axi_bresp, s_axi_bvalid, s_axi_arready, s_axi_rdata, s_axi_rresp, s_axi_rvalid, scan_out};

  integer checked = 0;
  integer unknown = 0;

  initial begin
    // a run with +skip_reset must fail: nothing clears the flops
    if (!$test$plusargs("skip_reset")) begin
      #0.1;
      rst_n = 1'b0;
      axi_rst_n = 1'b0;
      repeat (8) @(posedge clk);
      #0.1;
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
    end
    repeat (6) @(posedge clk);
    repeat (300) begin
      @(negedge clk);
      checked = checked + 1;
      if ((^outputs) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("unknown output at %0t: fail_ready %b mrf_valid %b sol_valid %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b scan_out %b",
                   $time, fail_ready, mrf_valid, sol_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                   s_axi_arready, s_axi_rvalid, s_axi_rresp, scan_out);
      end
    end
    $display("four-state: %0d passed, %0d failed", checked - unknown, unknown);
    $finish;
  end

endmodule
