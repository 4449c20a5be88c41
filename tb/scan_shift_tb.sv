`timescale 1ns/1ps

// Shifts a pseudo-random stream through each of the 8 scan chains of a
// netlist and finds, for every chain, the one delay and polarity at which
// scan_out repeats scan_in. A chain that is broken, merged with another or
// not clocked matches at no delay.
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CYCLES = 4000;
  localparam int MAX_DELAY = 2000;

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         scan_en;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  derbylite_ra dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .fail_valid    (1'b0),
    .fail_ready    (),
    .fail_data     (96'd0),
    .mrf_valid     (),
    .mrf_data      (),
    .sol_valid     (),
    .sol_ready     (1'b0),
    .sol_data      (),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // both clocks shift at 100 MHz, and stop low while scan_en changes
  bit clocks_run = 1'b1;
  always #5 if (clocks_run || clk) clk = ~clk;
  always #5 if (clocks_run || axi_clk) axi_clk = ~axi_clk;

  // scan enable protocol
  // The flow times scan_en with two core periods (a multicycle path), which
  // holds only while it changes at least that far from every rising clock edge.
  localparam realtime ENABLE_MARGIN = 2.352;
  realtime last_edge = -1.0e6;
  realtime last_change = -1.0e6;
  int enable_changes = 0;
  int enable_close = 0;

  always @(posedge clk or posedge axi_clk) begin
    if ($realtime - last_change < ENABLE_MARGIN) enable_close++;
    last_edge = $realtime;
  end

  always @(scan_en) begin
    enable_changes++;
    if ($realtime - last_edge < ENABLE_MARGIN) enable_close++;
    last_change = $realtime;
  end

  bit stream_in [CHAINS][CYCLES];
  bit stream_out [CHAINS][CYCLES];
  logic [31:0] lfsr [CHAINS];

  initial begin
    int failures;
    // a run with +scan_en_low must fail: the flip-flops then take their
    // functional inputs and no chain shifts
    scan_en = $test$plusargs("scan_en_low") ? 1'b0 : 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        stream_in[chain][cycle] = lfsr[chain][0];
      end
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream_out[chain][cycle] = scan_out[chain] === 1'b1;
      end
    end

    // capture
    // The clocks stop, scan_en falls, one capture edge, the clocks stop again
    // and scan_en rises. A run with +scan_en_running changes scan_en 1 ns
    // ahead of a running edge instead, which the protocol check must catch.
    if (!$test$plusargs("scan_en_low")) begin
      if ($test$plusargs("scan_en_running")) begin
        @(posedge clk);
        #9 scan_en = 1'b0;
        @(posedge clk);
        #9 scan_en = 1'b1;
        @(posedge clk);
      end else begin
        @(negedge clk);
        clocks_run = 1'b0;
        #20 scan_en = 1'b0;
        #20 clocks_run = 1'b1;
        @(negedge clk);
        clocks_run = 1'b0;
        #20 scan_en = 1'b1;
        #20 clocks_run = 1'b1;
        @(posedge clk);
      end
    end
    #1;
    $display("scan enable: %0d changes, %0d within %.3f ns of a rising clock edge", enable_changes, enable_close, ENABLE_MARGIN);

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      int polarity;
      found = -1;
      polarity = 0;
      for (int delay = 0; delay < MAX_DELAY && found < 0; delay++) begin
        for (int flip = 0; flip < 2 && found < 0; flip++) begin
          bit same;
          same = 1'b1;
          for (int cycle = MAX_DELAY; cycle < CYCLES && same; cycle++) begin
            if (stream_out[chain][cycle] != (stream_in[chain][cycle - delay] ^ flip[0])) same = 1'b0;
          end
          if (same) begin
            found = delay;
            polarity = flip;
          end
        end
      end
      if (found < 0) begin
        failures++;
        $display("chain %0d: scan_out repeats scan_in at no delay", chain);
      end else begin
        if (polarity != 0) begin
          $display("chain %0d: scan_out repeats scan_in inverted after %0d shifts", chain, found + 1);
        end else begin
          $display("chain %0d: scan_out repeats scan_in after %0d shifts", chain, found + 1);
        end
      end
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failures, failures);
    $finish;
  end

endmodule
