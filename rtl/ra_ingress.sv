module ra_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fail_valid,
  input  logic [95:0]  fail_data,
  output logic         fail_ready_q,

  input  logic         cfg_enable,
  input  logic [2:0]   cfg_spare_rows,
  input  logic [3:0]   cfg_spare_columns,

  input  logic [3:0]   bank_init_done,
  input  logic [15:0]  region_open,
  input  logic [15:0]  region_closed,
  input  logic         line_room,

  output logic [3:0]   word_valid,
  output logic [3:0]   word_region,
  output logic [9:0]   word_row,
  output logic [3:0]   word_column,
  output logic [63:0]  word_mask,
  output logic         word_last,
  output logic         word_first,
  output logic [2:0]   word_spare_rows,
  output logic [3:0]   word_spare_columns,

  output logic         status_init_done,
  output logic [31:0]  count_words,
  output logic         status_discard,
  output logic [31:0]  count_field_errors
);

  logic        phase;
  logic        init_done_q;
  logic [3:0]  fail_region;
  logic        fail_last;
  logic        fields_clean;
  logic        accept;
  logic        accept_clean;
  logic        accept_error;
  logic        error_q;
  logic        closed_now;
  logic        word_clk;
  logic        words_clk;
  logic        errors_clk;

  assign fail_region = fail_data[81:78];
  assign fail_last = fail_data[82];
  assign fields_clean = ~(|fail_data[95:83]);

  assign accept = fail_valid & fail_ready_q;
  assign accept_clean = accept & fields_clean;
  assign accept_error = accept & ~fields_clean;

  // acceptance decision
  // A last word accepted at the edge before has not reached the region table
  // yet, so the word register stands in for it.
  assign closed_now = region_closed[fail_region] | ((|word_valid) & word_last & (word_region == fail_region));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      fail_ready_q <= 1'b0;
      init_done_q <= 1'b0;
    end else begin
      phase <= ~phase;
      fail_ready_q <= phase & fail_valid & init_done_q & cfg_enable & ~closed_now & line_room;
      init_done_q <= &bank_init_done;
    end
  end

  assign status_init_done = init_done_q;

  // word register
  ra_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (accept_clean),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_region <= fail_region;
    word_row <= fail_data[77:68];
    word_column <= fail_data[67:64];
    word_mask <= fail_data[63:0];
    word_last <= fail_last;
    word_first <= region_open[fail_region];
    word_spare_rows <= cfg_spare_rows;
    word_spare_columns <= cfg_spare_columns;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= '0;
      error_q <= 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        word_valid[bank] <= accept_clean & (fail_region[1:0] == 2'(bank));
      end
      error_q <= accept_error;
    end
  end

  // word counters
  ra_clock_gate u_words_gate (
    .clk     (clk),
    .enable  ((|word_valid) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (words_clk)
  );

  always_ff @(posedge words_clk) begin
    if (!rst_n) begin
      count_words <= '0;
    end else begin
      count_words <= count_words + 32'd1;
    end
  end

  ra_clock_gate u_errors_gate (
    .clk     (clk),
    .enable  (error_q | ~rst_n),
    .scan_en (scan_en),
    .gclk    (errors_clk)
  );

  always_ff @(posedge errors_clk) begin
    if (!rst_n) begin
      count_field_errors <= '0;
    end else begin
      count_field_errors <= count_field_errors + 32'd1;
    end
  end

  // a discarded word is in flight until FIELD_ERRORS counts it
  assign status_discard = error_q;

endmodule
