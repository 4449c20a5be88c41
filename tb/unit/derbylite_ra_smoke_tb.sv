`timescale 1ns / 1ps

module derbylite_ra_smoke_tb;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic        fail_valid = 1'b0;
  logic        fail_ready;
  logic [95:0] fail_data = '0;
  logic        mrf_valid;
  logic [82:0] mrf_data;
  logic        sol_valid;
  logic        sol_ready = 1'b1;
  logic [63:0] sol_data;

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
  logic [7:0]  scan_out;

  int errors = 0;
  int edges = 0;

  // axi_clk rises with every other rising edge of clk
  initial begin
    forever begin
      #0.588;
      clk = 1'b1;
      axi_clk = 1'b1;
      #0.588;
      clk = 1'b0;
      #0.588;
      clk = 1'b1;
      #0.588;
      clk = 1'b0;
      axi_clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    edges = edges + 1;
  end

  derbylite_ra dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .fail_valid    (fail_valid),
    .fail_ready    (fail_ready),
    .fail_data     (fail_data),
    .mrf_valid     (mrf_valid),
    .mrf_data      (mrf_data),
    .sol_valid     (sol_valid),
    .sol_ready     (sol_ready),
    .sol_data      (sol_data),
    .s_axi_awaddr  (awaddr),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_araddr  (araddr),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      $display("mismatch %s: seen %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  // stimulus changes and samples at falling edges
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

  task automatic expect_read(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] seen_data;
    logic [1:0]  seen_response;
    read_register(address, seen_data, seen_response);
    check($sformatf("read %h", address), {32'd0, seen_data}, {32'd0, data});
    check($sformatf("response %h", address), {62'd0, seen_response}, 64'd0);
  endtask

  // returns the edge that accepted the word
  task automatic send_word(input logic last, input logic [3:0] region, input logic [9:0] row,
                           input logic [3:0] column, input logic [63:0] mask, output int accepted);
    @(negedge clk);
    fail_data = {13'd0, last, region, row, column, mask};
    fail_valid = 1'b1;
    while (!fail_ready) @(negedge clk);
    accepted = edges + 1;
    @(negedge clk);
    fail_valid = 1'b0;
    fail_data = '0;
  endtask

  // returns the edge that samples the word
  task automatic wait_flag(output logic [82:0] data, output int sampled);
    while (!mrf_valid) @(negedge clk);
    data = mrf_data;
    sampled = edges + 1;
    @(negedge clk);
  endtask

  task automatic wait_solution(output logic [63:0] data);
    while (!sol_valid) @(negedge clk);
    data = sol_data;
    @(negedge clk);
  endtask

  logic [31:0] status;
  logic [1:0]  response;
  logic [82:0] flag;
  logic [63:0] solution;
  int          released;
  int          init_cycles;
  int          accepted;
  int          sampled;

  initial begin
    repeat (4) @(negedge axi_clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    released = edges;

    // identity and status
    expect_read(12'h008, 32'h4452_0001);
    read_register(12'h010, status, response);
    check("init done early", {63'd0, status[0]}, 64'd0);
    check("open after reset", {48'd0, status[19:4]}, 64'hFFFF);

    // counter initialization
    do read_register(12'h010, status, response); while (!status[0]);
    init_cycles = edges - released;
    $display("init done after %0d cycles", init_cycles);
    if (init_cycles < 256 || init_cycles > 300) begin
      $display("mismatch init cycles %0d", init_cycles);
      errors++;
    end

    // full row in region 1 flags the row
    send_word(1'b0, 4'd1, 10'd10, 4'd2, {64{1'b1}}, accepted);
    wait_flag(flag, sampled);
    check("flag latency", 64'(sampled - accepted), 64'd5);
    check("flag word", {45'd0, flag[82:64]}, {45'd0, 1'b1, 4'd1, 10'd10, 4'd2});
    check("flag columns", flag[63:0], 64'd0);

    // last word closes the session
    send_word(1'b1, 4'd1, 10'd0, 4'd0, 64'd0, accepted);
    wait_flag(flag, sampled);
    check("last flag latency", 64'(sampled - accepted), 64'd5);
    check("last flag word", {45'd0, flag[82:64]}, {45'd0, 1'b0, 4'd1, 10'd0, 4'd0});

    // must-repair row, then the status word
    wait_solution(solution);
    check("assignment", solution, {35'd0, 2'd1, 3'd0, 10'd10, 1'b0, 1'b0, 8'd0, 4'd1});
    wait_solution(solution);
    check("status", solution, {33'd0, 7'd0, 4'd0, 3'd1, 3'd0, 1'b1, 1'b1, 8'd0, 4'd1});

    // region reopens after its counters are cleared
    do read_register(12'h010, status, response); while (status[1]);
    check("status idle", {32'd0, status}, 64'h000F_FFF1);
    expect_read(12'h014, 32'd2);
    expect_read(12'h018, 32'd1);
    expect_read(12'h01C, 32'd0);
    expect_read(12'h020, 32'd0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
