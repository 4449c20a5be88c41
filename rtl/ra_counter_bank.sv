module ra_counter_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         word_valid,
  input  logic [1:0]   word_region_high,
  input  logic [9:0]   word_row,
  input  logic [3:0]   word_column,
  input  logic [63:0]  word_mask,
  input  logic         word_first,
  input  logic [2:0]   word_spare_rows,
  input  logic [3:0]   word_spare_columns,

  output logic         result_valid,
  output logic         result_row_flag,
  output logic [63:0]  result_column_flags,
  output logic [63:0]  result_stored,
  output logic         result_single,
  output logic         result_cause_rows,

  input  logic         clear_request,
  input  logic [1:0]   clear_region_high,
  output logic         clear_done,
  output logic         init_done
);

  // Set bits are counted as an at-least code, saturating at 9: bit k - 1 is
  // set when at least k bits are set. Spares never exceed 8, so the code
  // decides every compare, and its tree is shallower than an adder tree.
  function automatic logic [8:0] merge_at_least(input logic [8:0] left, input logic [8:0] right);
    logic [9:0] left_code;
    logic [9:0] right_code;
    logic [9:0] sum_code;
    left_code = {left, 1'b1};
    right_code = {right, 1'b1};
    sum_code = '0;
    for (int i = 0; i < 10; i++) begin
      for (int j = 0; i + j < 10; j++) begin
        sum_code[i + j] = sum_code[i + j] | (left_code[i] & right_code[j]);
      end
    end
    return sum_code[9:1];
  endfunction

  // binary count of an at-least code, for counts up to 8
  function automatic logic [3:0] at_least_count(input logic [8:0] code);
    logic [8:1] exactly;
    for (int k = 1; k <= 8; k++) begin
      exactly[k] = code[k - 1] & ~code[k];
    end
    return {exactly[8], |exactly[7:4], exactly[7] | exactly[6] | exactly[3] | exactly[2], exactly[7] | exactly[5] | exactly[3] | exactly[1]};
  endfunction

  logic         read_valid;
  logic         compute_valid;
  logic         write_valid;

  logic         word_clk;
  logic [1:0]   held_region;
  logic [9:0]   held_row;
  logic [3:0]   held_column;
  logic [63:0]  held_mask;
  logic         held_first;
  logic [2:0]   held_spare_rows;
  logic [3:0]   held_spare_columns;

  logic         row_ce;
  logic         row_we;
  logic [7:0]   row_address;
  logic [63:0]  row_wdata;
  logic [63:0]  row_rdata;
  logic         column_ce;
  logic         column_we;
  logic [5:0]   column_address;
  logic [255:0] column_wdata;
  logic [255:0] column_rdata;

  logic         clear_active;
  logic         initializing;
  logic [7:0]   clear_index;
  logic         clear_slot;
  logic         clear_column;
  logic         clear_last;

  logic         row_forward;
  logic         column_forward;
  logic         row_capture_clk;
  logic         column_capture_clk;
  logic [63:0]  row_word;
  logic [255:0] column_word;

  logic [3:0][2:0] spare_rows_table;
  logic [3:0][3:0] spare_columns_table;
  logic [2:0]   spare_rows;
  logic [3:0]   spare_columns;
  logic [3:0][2:0] rows_left_table;
  logic [3:0][3:0] columns_left_table;
  logic [2:0]   rows_left;
  logic [3:0]   columns_left;
  logic [3:0]   columns_taken;
  logic [2:0]   rows_left_next;
  logic [3:0]   columns_left_next;
  logic [2:0]   rows_flagged;
  logic [3:0]   columns_flagged;
  logic         rows_none;
  logic [3:0]   column_first;

  logic [3:0]   row_count;
  logic [63:0]  uncovered;
  logic [63:0]  reaching;
  logic [63:0]  column_nonzero;
  logic [255:0] column_increment;
  logic [8:0]   uncovered_at_least;
  logic [8:0]   reaching_at_least;
  logic [15:0]  uncovered_above;
  logic [3:0]   row_base;
  logic [3:0]   row_headroom;
  logic [3:0]   row_sum;
  logic         row_full;
  logic         row_must;
  logic         column_update;
  logic         single;
  logic [3:0]   row_lane_next;
  logic [63:0]  row_word_next;

  logic         row_write_clk;
  logic         column_write_clk;
  logic         result_clk;
  logic [7:0]   write_row_address;
  logic [63:0]  write_row_data;
  logic [5:0]   write_column_address;
  logic [255:0] write_column_data;
  logic         write_column_enable;
  logic [1:0]   write_region;
  logic [8:0]   write_reaching;

  // pipeline valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      compute_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid <= word_valid;
      compute_valid <= read_valid;
      write_valid <= compute_valid;
    end
  end

  assign result_valid = write_valid;

  // word register, held through the compute cycle
  ra_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (word_valid),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    held_region <= word_region_high;
    held_row <= word_row;
    held_column <= word_column;
    held_mask <= word_mask;
    held_first <= word_first;
    held_spare_rows <= word_spare_rows;
    held_spare_columns <= word_spare_columns;
  end

  // macro ports
  // Words read in one phase and write back in the other. A clear write takes
  // a cycle with neither, so it never holds up a word.
  assign clear_slot = clear_active & ~word_valid & ~write_valid;
  assign clear_column = clear_index[5:4] == 2'd0;
  assign clear_last = (&clear_index[5:0]) & (~initializing | (&clear_index[7:6]));

  assign row_ce = word_valid | write_valid | clear_slot;
  assign row_we = write_valid | clear_slot;
  assign row_wdata = write_valid ? write_row_data : '0;

  always_comb begin
    if (word_valid) begin
      row_address = {word_region_high, word_row[9:4]};
    end else if (write_valid) begin
      row_address = write_row_address;
    end else begin
      row_address = clear_index;
    end
  end

  assign column_ce = word_valid | (write_valid & write_column_enable) | (clear_slot & clear_column);
  assign column_we = write_valid | clear_slot;
  assign column_wdata = write_valid ? write_column_data : '0;

  always_comb begin
    if (word_valid) begin
      column_address = {word_region_high, word_column};
    end else if (write_valid) begin
      column_address = write_column_address;
    end else begin
      column_address = {clear_index[7:6], clear_index[3:0]};
    end
  end

  ra_sram_256x64 u_row_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (row_ce),
    .we      (row_we),
    .addr    (row_address),
    .wdata   (row_wdata),
    .rdata   (row_rdata)
  );

  ra_sram_64x256 u_column_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (column_ce),
    .we      (column_we),
    .addr    (column_address),
    .wdata   (column_wdata),
    .rdata   (column_rdata)
  );

  // counter clear and initialization
  // After reset the index walks all 256 row words, and the column words on
  // the way. No word arrives before init_done, so every cycle is a slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      initializing <= 1'b1;
      clear_index <= '0;
      clear_done <= 1'b0;
      init_done <= 1'b0;
    end else begin
      clear_done <= 1'b0;
      if (clear_request) begin
        clear_active <= 1'b1;
        clear_index <= {clear_region_high, 6'd0};
      end else if (clear_slot) begin
        clear_index <= clear_index + 8'd1;
        if (clear_last) begin
          clear_active <= 1'b0;
          initializing <= 1'b0;
          if (initializing) begin
            init_done <= 1'b1;
          end else begin
            clear_done <= 1'b1;
          end
        end
      end
    end
  end

  // read capture with forwarding
  // The word accepted two cycles earlier writes back at this capture edge,
  // so its write data replaces the stale read data when the address matches.
  assign row_forward = write_valid & (write_row_address == {held_region, held_row[9:4]});
  assign column_forward = write_valid & write_column_enable & (write_column_address == {held_region, held_column});

  ra_clock_gate u_row_capture_gate (
    .clk     (clk),
    .enable  (read_valid),
    .scan_en (scan_en),
    .gclk    (row_capture_clk)
  );

  always_ff @(posedge row_capture_clk) begin
    row_word <= row_forward ? write_row_data : row_rdata;
  end

  ra_clock_gate u_column_capture_gate (
    .clk     (clk),
    .enable  (read_valid),
    .scan_en (scan_en),
    .gclk    (column_capture_clk)
  );

  always_ff @(posedge column_capture_clk) begin
    column_word <= column_forward ? write_column_data : column_rdata;
  end

  // session spares of the four regions, latched at the first word
  always_ff @(posedge clk) begin
    if (read_valid) begin
      if (held_first) begin
        spare_rows <= held_spare_rows;
        spare_columns <= held_spare_columns;
      end else begin
        spare_rows <= spare_rows_table[held_region];
        spare_columns <= spare_columns_table[held_region];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int region = 0; region < 4; region++) begin
      if (read_valid && held_first && held_region == 2'(region)) begin
        spare_rows_table[region] <= held_spare_rows;
        spare_columns_table[region] <= held_spare_columns;
      end
    end
  end

  // spares left of the four regions
  // Each word copies its region's spares left at the capture edge. A first
  // word copies the session's spares instead, and a word that follows one of
  // its own region by two cycles copies that word's update, because the
  // update reaches the table at this same edge.
  assign columns_taken = write_column_enable ? at_least_count(write_reaching) : 4'd0;
  assign rows_left_next = (result_row_flag && rows_left != 3'd0) ? rows_left - 3'd1 : rows_left;
  assign columns_left_next = columns_left - columns_taken;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      if (held_first) begin
        rows_left <= held_spare_rows;
        columns_left <= held_spare_columns;
      end else if (write_valid && write_region == held_region) begin
        rows_left <= rows_left_next;
        columns_left <= columns_left_next;
      end else begin
        rows_left <= rows_left_table[held_region];
        columns_left <= columns_left_table[held_region];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int region = 0; region < 4; region++) begin
      if (read_valid && held_first && held_region == 2'(region)) begin
        rows_left_table[region] <= held_spare_rows;
        columns_left_table[region] <= held_spare_columns;
      end else if (write_valid && write_region == 2'(region)) begin
        rows_left_table[region] <= rows_left_next;
        columns_left_table[region] <= columns_left_next;
      end
    end
  end

  // classification
  // A line's first counted fails are written on top of the region's
  // must-repair crossing lines, so its count holds its fails plus the
  // crossing lines flagged before them. Against the spares of the session
  // that is its fails less the crossing lines flagged since, against the
  // spares left. An unflagged count never exceeds the spares across it, so
  // a column reaches its flag exactly at the spare rows.
  assign row_count = row_word[4 * held_row[3:0] +: 4];
  assign rows_flagged = spare_rows - rows_left;
  assign columns_flagged = spare_columns - columns_left;
  assign rows_none = rows_left == 3'd0;
  assign column_first = {1'b0, rows_flagged} + 4'd1;

  always_comb begin
    for (int dq = 0; dq < 64; dq++) begin
      uncovered[dq] = held_mask[dq] & ~(&column_word[4 * dq +: 4]);
      reaching[dq] = uncovered[dq] & (rows_none | (column_word[4 * dq +: 4] == {1'b0, spare_rows}));
      column_nonzero[dq] = |column_word[4 * dq +: 4];
      if (reaching[dq]) begin
        column_increment[4 * dq +: 4] = 4'hf;
      end else if (column_nonzero[dq]) begin
        column_increment[4 * dq +: 4] = column_word[4 * dq +: 4] + 4'(uncovered[dq]);
      end else begin
        column_increment[4 * dq +: 4] = column_first & {4{uncovered[dq]}};
      end
    end
  end

  // count trees, one merge level per block
  for (genvar level = 0; level <= 6; level++) begin : gen_count
    logic [8:0] uncovered_code [64 >> level];
    logic [8:0] reaching_code [64 >> level];
    for (genvar node = 0; node < (64 >> level); node++) begin : gen_node
      if (level == 0) begin : gen_leaf
        assign uncovered_code[node] = {8'd0, uncovered[node]};
        assign reaching_code[node] = {8'd0, reaching[node]};
      end else begin : gen_merge
        assign uncovered_code[node] = merge_at_least(gen_count[level - 1].uncovered_code[2 * node], gen_count[level - 1].uncovered_code[2 * node + 1]);
        assign reaching_code[node] = merge_at_least(gen_count[level - 1].reaching_code[2 * node], gen_count[level - 1].reaching_code[2 * node + 1]);
      end
    end
  end

  assign uncovered_at_least = gen_count[6].uncovered_code[0];
  assign reaching_at_least = gen_count[6].reaching_code[0];
  assign uncovered_above = {7'd0, uncovered_at_least};

  // R + n > spare columns or n > columns left, with the headroom formed
  // while the bits are counted; R of an uncounted row is the must-repair
  // columns
  assign row_full = &row_count;
  assign row_base = (row_count == 4'd0) ? columns_flagged : row_count;
  assign row_headroom = spare_columns - row_base;
  assign row_must = ~row_full & (uncovered_above[row_headroom] | uncovered_above[columns_left]);
  assign column_update = ~row_full & ~row_must;
  assign single = column_update & uncovered_at_least[0] & ~uncovered_at_least[1] & ~reaching_at_least[0] & (row_count == 4'd0) & ~(|(uncovered & column_nonzero));

  // R + n picked from sums formed beside the count tree
  always_comb begin
    row_sum = row_count & {4{~uncovered_at_least[0]}};
    for (int k = 1; k <= 8; k++) begin
      row_sum = row_sum | ((row_base + 4'(k)) & {4{uncovered_at_least[k - 1] & ~uncovered_at_least[k]}});
    end
  end

  // a row that is or becomes must-repair holds 15
  assign row_lane_next = column_update ? row_sum : 4'hf;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      row_word_next[4 * lane +: 4] = (held_row[3:0] == 4'(lane)) ? row_lane_next : row_word[4 * lane +: 4];
    end
  end

  // write-back registers
  // The column word is written back only when the row stays unflagged, so
  // the late column_update gates the write and the result bits, never the
  // 256 data bits.
  ra_clock_gate u_row_write_gate (
    .clk     (clk),
    .enable  (compute_valid),
    .scan_en (scan_en),
    .gclk    (row_write_clk)
  );

  always_ff @(posedge row_write_clk) begin
    write_row_address <= {held_region, held_row[9:4]};
    write_row_data <= row_word_next;
  end

  ra_clock_gate u_column_write_gate (
    .clk     (clk),
    .enable  (compute_valid),
    .scan_en (scan_en),
    .gclk    (column_write_clk)
  );

  always_ff @(posedge column_write_clk) begin
    write_column_address <= {held_region, held_column};
    write_column_data <= column_increment;
  end

  // results
  ra_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (compute_valid),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_row_flag <= row_must;
    result_column_flags <= reaching & {64{column_update}};
    result_stored <= uncovered & ~reaching & {64{column_update}};
    result_single <= single;
    result_cause_rows <= row_must & rows_none;
    write_region <= held_region;
    write_reaching <= reaching_at_least;
    write_column_enable <= column_update;
  end

endmodule
