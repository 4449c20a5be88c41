`timescale 1ns / 1ps

module ra_axi_regs_tb;

  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;

  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;

  logic        cfg_enable;
  logic [2:0]  cfg_spare_rows;
  logic [3:0]  cfg_spare_columns;

  logic        core_in_reset = 1'b0;
  logic [31:0] count_words = 32'h0000_1234;
  logic [31:0] count_sessions = 32'h0000_0056;
  logic [31:0] count_unrepairable = 32'h0000_0007;
  logic [31:0] count_field_errors = 32'h0000_0003;

  int errors = 0;

  always #1.176 axi_clk = ~axi_clk;

  ra_axi_regs dut (
    .axi_clk            (axi_clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .s_axi_awaddr       (awaddr),
    .s_axi_awvalid      (awvalid),
    .s_axi_awready      (awready),
    .s_axi_wdata        (wdata),
    .s_axi_wstrb        (wstrb),
    .s_axi_wvalid       (wvalid),
    .s_axi_wready       (wready),
    .s_axi_bresp        (bresp),
    .s_axi_bvalid       (bvalid),
    .s_axi_bready       (bready),
    .s_axi_araddr       (araddr),
    .s_axi_arvalid      (arvalid),
    .s_axi_arready      (arready),
    .s_axi_rdata        (rdata),
    .s_axi_rresp        (rresp),
    .s_axi_rvalid       (rvalid),
    .s_axi_rready       (rready),
    .cfg_enable         (cfg_enable),
    .cfg_spare_rows     (cfg_spare_rows),
    .cfg_spare_columns  (cfg_spare_columns),
    .core_in_reset      (core_in_reset),
    .status_init_done   (1'b1),
    .status_busy        (1'b0),
    .status_open        (16'hA5C3),
    .count_words        (count_words),
    .count_sessions     (count_sessions),
    .count_unrepairable (count_unrepairable),
    .count_field_errors (count_field_errors)
  );

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("mismatch %s: seen %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  // stimulus changes and samples at falling edges, transfers at rising edges
  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, output logic [1:0] response);
    @(negedge axi_clk);
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = 1'b1;
    wvalid = 1'b1;
    do @(negedge axi_clk); while (!(awready && wready));
    @(negedge axi_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    while (!bvalid) @(negedge axi_clk);
    response = bresp;
    @(negedge axi_clk);
    bready = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               output logic [1:0] response);
    @(negedge axi_clk);
    araddr = address;
    arvalid = 1'b1;
    do @(negedge axi_clk); while (!arready);
    @(negedge axi_clk);
    arvalid = 1'b0;
    rready = 1'b1;
    while (!rvalid) @(negedge axi_clk);
    data = rdata;
    response = rresp;
    @(negedge axi_clk);
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] data,
                             input logic [1:0] response);
    logic [31:0] seen_data;
    logic [1:0]  seen_response;
    read_register(address, seen_data, seen_response);
    check($sformatf("read data %h", address), seen_data, data);
    check($sformatf("read response %h", address), {30'd0, seen_response}, {30'd0, response});
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input logic [1:0] response);
    logic [1:0] seen_response;
    write_register(address, data, strobe, seen_response);
    check($sformatf("write response %h", address), {30'd0, seen_response}, {30'd0, response});
  endtask

  // address and data offered apart must still be taken together
  task automatic split_write;
    @(negedge axi_clk);
    awaddr = 12'h004;
    awvalid = 1'b1;
    repeat (3) begin
      @(negedge axi_clk);
      check("awready alone", {31'd0, awready}, 32'd0);
    end
    wdata = 32'h0000_0302;
    wstrb = 4'b0011;
    wvalid = 1'b1;
    do @(negedge axi_clk); while (!(awready && wready));
    @(negedge axi_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    check("split write bvalid", {31'd0, bvalid}, 32'd1);
    check("split write response", {30'd0, bresp}, 32'd0);
    @(negedge axi_clk);
    bready = 1'b0;
  endtask

  // read and write of SPARES handshaken at one edge
  task automatic same_edge;
    @(negedge axi_clk);
    awaddr = 12'h004;
    wdata = 32'h0000_0001;
    wstrb = 4'b1111;
    araddr = 12'h004;
    awvalid = 1'b1;
    wvalid = 1'b1;
    arvalid = 1'b1;
    do @(negedge axi_clk); while (!(awready && arready));
    @(negedge axi_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b1;
    rready = 1'b1;
    check("same edge bvalid", {31'd0, bvalid}, 32'd1);
    check("same edge rvalid", {31'd0, rvalid}, 32'd1);
    check("same edge read", rdata, 32'h0000_0302);
    check("same edge new spares", {28'd0, cfg_spare_columns}, 32'd0);
    @(negedge axi_clk);
    bready = 1'b0;
    rready = 1'b0;
  endtask

  initial begin
    repeat (3) @(negedge axi_clk);
    rst_n = 1'b1;

    // access in the first cycle after reset
    expect_read(12'h008, 32'h4452_0001, 2'b00);
    expect_read(12'h000, 32'h0000_0001, 2'b00);
    expect_read(12'h004, 32'h0000_0804, 2'b00);
    check("reset rows", {29'd0, cfg_spare_rows}, 32'd4);
    check("reset columns", {28'd0, cfg_spare_columns}, 32'd8);

    // status and counters
    expect_read(12'h010, 32'h000A_5C31, 2'b00);
    expect_read(12'h014, 32'h0000_1234, 2'b00);
    expect_read(12'h018, 32'h0000_0056, 2'b00);
    expect_read(12'h01C, 32'h0000_0007, 2'b00);
    expect_read(12'h020, 32'h0000_0003, 2'b00);
    expect_read(12'h023, 32'h0000_0003, 2'b00);

    // unmapped offsets
    expect_read(12'h00C, 32'h0, 2'b10);
    expect_read(12'h024, 32'h0, 2'b10);
    expect_read(12'hFFC, 32'h0, 2'b10);

    // clamping and strobes
    expect_write(12'h004, 32'h0000_0F07, 4'b1111, 2'b00);
    expect_read(12'h004, 32'h0000_0804, 2'b00);
    expect_write(12'h004, 32'hFFFF_0302, 4'b1111, 2'b00);
    expect_read(12'h004, 32'h0000_0302, 2'b00);
    check("written rows", {29'd0, cfg_spare_rows}, 32'd2);
    check("written columns", {28'd0, cfg_spare_columns}, 32'd3);
    expect_write(12'h004, 32'h0000_0501, 4'b0010, 2'b00);
    expect_read(12'h004, 32'h0000_0502, 2'b00);
    expect_write(12'h004, 32'h0000_0000, 4'b1100, 2'b00);
    expect_read(12'h004, 32'h0000_0502, 2'b00);
    expect_write(12'h000, 32'h0000_0002, 4'b0001, 2'b00);
    expect_read(12'h000, 32'h0000_0000, 2'b00);
    check("enable off", {31'd0, cfg_enable}, 32'd0);
    expect_write(12'h000, 32'hFFFF_FFFF, 4'b0001, 2'b00);
    expect_read(12'h000, 32'h0000_0001, 2'b00);

    // writes that change nothing
    expect_write(12'h008, 32'h0, 4'b1111, 2'b10);
    expect_write(12'h010, 32'h0, 4'b1111, 2'b10);
    expect_write(12'h014, 32'h0, 4'b1111, 2'b10);
    expect_write(12'h00C, 32'h0, 4'b1111, 2'b10);
    expect_write(12'h104, 32'h0, 4'b1111, 2'b10);
    expect_read(12'h004, 32'h0000_0502, 2'b00);
    expect_read(12'h008, 32'h4452_0001, 2'b00);

    // core in reset alone
    core_in_reset = 1'b1;
    expect_read(12'h010, 32'h0, 2'b10);
    expect_read(12'h020, 32'h0, 2'b10);
    expect_read(12'h008, 32'h4452_0001, 2'b00);
    expect_write(12'h004, 32'h0000_0302, 4'b1111, 2'b00);
    expect_read(12'h004, 32'h0000_0302, 2'b00);
    core_in_reset = 1'b0;
    expect_read(12'h014, 32'h0000_1234, 2'b00);

    split_write();
    same_edge();

    // axi reset restores defaults
    @(negedge axi_clk);
    rst_n = 1'b0;
    @(negedge axi_clk);
    check("reset enable", {31'd0, cfg_enable}, 32'd1);
    check("reset spares", {25'd0, cfg_spare_columns, cfg_spare_rows}, {25'd0, 4'd8, 3'd4});
    rst_n = 1'b1;
    expect_read(12'h004, 32'h0000_0804, 2'b00);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
