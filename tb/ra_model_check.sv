module ra_model_check;
  import ra_model::*;

  repair_model model;
  bit [63:0]   expected [$];
  int          errors;
  int          close_sequence;

  function automatic bit [95:0] fail_word(int region, int row, int column, bit [63:0] mask, bit last);
    bit [95:0] word;
    word = '0;
    word[63:0] = mask;
    word[67:64] = 4'(column);
    word[77:68] = 10'(row);
    word[81:78] = 4'(region);
    word[82] = last;
    return word;
  endfunction

  task automatic feed(int region, int row, int column, bit [63:0] mask, bit last, int rows, int columns,
                      bit row_flag = 1'b0, bit [63:0] column_flags = '0);
    bit [82:0] flag;
    bit [82:0] want;
    bit        valid;
    valid = model.accept(fail_word(region, row, column, mask, last), rows, columns, flag);
    want = {row_flag, 4'(region), 10'(row), 4'(column), column_flags};
    if (!valid || flag !== want) begin
      $display("ERROR flag of region %0d row %0d column %0d: got %h, expected %h", region, row, column, flag, want);
      errors++;
    end
  endtask

  function automatic void assignment(int region, bit column, int line, int spare, int reason);
    expected.push_back(assignment_word(region, close_sequence, column, line, spare, reason));
  endfunction

  function automatic void status(int region, int cause, int rows, int columns, int stored);
    expected.push_back(status_word(region, close_sequence, cause, rows, columns, stored));
    close_sequence++;
  endfunction

  initial begin
    model = new();
    errors = 0;
    close_sequence = 0;

    // three dead rows at column 0, three spare rows
    feed(2, 10, 0, '1, 0, 3, 8, 1'b1);
    feed(2, 20, 0, '1, 0, 3, 8, 1'b1);
    feed(2, 30, 0, '1, 1, 3, 8, 1'b1);
    assignment(2, 0, 10, 0, 1);
    assignment(2, 0, 20, 1, 1);
    assignment(2, 0, 30, 2, 1);
    status(2, 0, 3, 0, 0);

    // one single
    feed(1, 5, 3, 64'h80, 1, 4, 8);
    assignment(1, 0, 5, 0, 3);
    status(1, 0, 1, 0, 1);

    // fifth fail on one bit-column flags it
    feed(3, 100, 2, 64'h20, 0, 4, 8);
    feed(3, 101, 2, 64'h20, 0, 4, 8);
    feed(3, 102, 2, 64'h20, 0, 4, 8);
    feed(3, 103, 2, 64'h20, 0, 4, 8);
    feed(3, 104, 2, 64'h20, 1, 4, 8, 1'b0, 64'h20);
    assignment(3, 1, 2 * 64 + 5, 0, 1);
    status(3, 0, 0, 1, 4);

    // third single against one spare row and one spare column
    feed(4, 1, 0, 64'h1, 0, 1, 1);
    feed(4, 2, 1, 64'h2, 0, 1, 1);
    feed(4, 3, 2, 64'h4, 1, 1, 1);
    status(4, 3, 0, 0, 2);

    // seventeen four-group words
    for (int r = 0; r < 17; r++) feed(5, r, r % 16, 64'h0001_0001_0001_0001, r == 16, 4, 8);
    status(5, 4, 0, 0, 64);

    // row and column tie, the row is looked at first
    feed(6, 1, 0, 64'hC00, 0, 4, 8);
    feed(6, 2, 0, 64'h400, 1, 4, 8);
    assignment(6, 0, 1, 0, 2);
    assignment(6, 0, 2, 1, 3);
    status(6, 0, 2, 0, 3);

    // a column repair leaves a row must-repair
    feed(7, 10, 1, 64'h10_0000_0000, 0, 4, 2);
    feed(7, 11, 1, 64'h10_0000_0000, 0, 4, 2);
    feed(7, 12, 1, 64'h10_0000_0000, 0, 4, 2);
    feed(7, 20, 3, 64'h100, 0, 4, 2);
    feed(7, 21, 3, 64'h100, 0, 4, 2);
    feed(7, 22, 3, 64'h100, 0, 4, 2);
    feed(7, 30, 4, 64'h3000_0000_0000, 1, 4, 2);
    assignment(7, 1, 100, 0, 2);
    assignment(7, 0, 30, 0, 1);
    assignment(7, 1, 200, 1, 2);
    status(7, 0, 1, 2, 8);

    // must-repair row with no spare row left while reclassifying
    feed(8, 5, 0, 64'hC00, 0, 1, 2);
    feed(8, 6, 0, 64'h30_0000, 0, 1, 2);
    feed(8, 7, 0, 64'hC000_0000, 1, 1, 2);
    assignment(8, 0, 5, 0, 2);
    assignment(8, 1, 20, 0, 1);
    status(8, 5, 1, 1, 6);

    // spares run out while matching
    feed(9, 1, 0, 64'h2, 0, 2, 2);
    feed(9, 2, 0, 64'h4, 0, 2, 2);
    feed(9, 3, 0, 64'h8, 0, 2, 2);
    feed(9, 4, 0, 64'h10, 0, 2, 2);
    feed(9, 1, 0, 64'h20, 0, 2, 2);
    feed(9, 5, 0, 64'h20, 1, 2, 2);
    assignment(9, 0, 1, 0, 2);
    assignment(9, 0, 5, 1, 3);
    assignment(9, 1, 2, 0, 3);
    assignment(9, 1, 3, 1, 3);
    status(9, 5, 2, 2, 6);

    // fifth must-repair row
    for (int r = 0; r < 5; r++) feed(10, r, 0, '1, r == 4, 4, 8, 1'b1);
    status(10, 1, 0, 0, 0);

    // a column at the spare rows stays unflagged after a row takes a spare,
    // and the solver assigns it as must-repair
    feed(11, 100, 0, 64'h1, 0, 4, 8);
    feed(11, 101, 0, 64'h1, 0, 4, 8);
    feed(11, 102, 0, 64'h1, 0, 4, 8);
    feed(11, 200, 0, '1, 0, 4, 8, 1'b1);
    feed(11, 103, 0, 64'h1, 0, 4, 8);
    feed(11, 104, 0, '0, 1, 4, 8);
    assignment(11, 0, 200, 0, 1);
    assignment(11, 1, 0, 0, 1);
    status(11, 0, 1, 1, 4);

    // a row below the spare columns stays unflagged once the columns left fall
    feed(12, 50, 0, 64'h7, 0, 4, 8);
    for (int r = 0; r < 5; r++) feed(12, 60 + r, 1, 64'h3F, 0, 4, 8, 1'b0, r == 4 ? 64'h3F : 64'h0);
    feed(12, 50, 5, '0, 1, 4, 8);
    for (int d = 0; d < 6; d++) assignment(12, 1, 64 + d, d, 1);
    assignment(12, 0, 50, 0, 1);
    status(12, 0, 1, 6, 27);

    // eight bad bit-columns, then four dead rows
    // Rows 0 to 5 fail on DQs 0 to 3 at column addresses 0 and 1. Row 4 brings
    // the eight columns past the spare rows and stays below the spare columns.
    for (int r = 0; r < 6; r++) begin
      feed(14, r, 0, 64'hF, 0, 4, 8, 1'b0, r == 4 ? 64'hF : 64'h0);
      feed(14, r, 1, 64'hF, 0, 4, 8, 1'b0, r == 4 ? 64'hF : 64'h0);
    end
    for (int r = 100; r < 104; r++) begin
      for (int c = 0; c < 16; c++) feed(14, r, c, '1, r == 103 && c == 15, 4, 8, c == 0);
    end
    for (int d = 0; d < 4; d++) assignment(14, 1, d, d, 1);
    for (int d = 0; d < 4; d++) assignment(14, 1, 64 + d, 4 + d, 1);
    for (int r = 0; r < 4; r++) assignment(14, 0, 100 + r, r, 1);
    status(14, 0, 4, 8, 32);

    // a third flagged column against two spare columns
    feed(15, 10, 2, 64'h208, 0, 1, 2);
    feed(15, 11, 2, 64'h208, 0, 1, 2, 1'b0, 64'h208);
    feed(15, 20, 5, 64'h80, 0, 1, 2);
    feed(15, 21, 5, 64'h80, 0, 1, 2, 1'b0, 64'h80);
    feed(15, 22, 0, '0, 1, 1, 2);
    status(15, 2, 0, 0, 3);

    // a second must-repair row against one spare row
    feed(0, 1, 0, '1, 0, 1, 8, 1'b1);
    feed(0, 2, 0, '1, 1, 1, 8, 1'b1);
    status(0, 1, 0, 0, 0);

    // reserved bits discard the word and leave region 13 open
    begin
      bit [82:0] flag;
      bit [95:0] word;
      word = fail_word(13, 1, 1, 64'h1, 1);
      word[90] = 1'b1;
      if (model.accept(word, 4, 8, flag) || model.field_errors != 1 || model.state(13) != REGION_OPEN) begin
        $display("ERROR word with reserved bits was not discarded");
        errors++;
      end
    end

    // solution stream
    if (model.error_text != "") begin
      $display("ERROR model: %s", model.error_text);
      errors++;
    end
    if (model.solutions.size() != expected.size()) begin
      $display("ERROR %0d solution words, expected %0d", model.solutions.size(), expected.size());
      errors++;
    end
    foreach (expected[i]) begin
      if (i < model.solutions.size() && model.solutions[i] !== expected[i]) begin
        $display("ERROR solution word %0d: got %h, expected %h", i, model.solutions[i], expected[i]);
        errors++;
      end
    end
    if (model.sessions != 15 || model.unrepairable != 7 || model.cause_count[2] != 1) begin
      $display("ERROR %0d sessions, %0d unrepairable and %0d of cause 2, expected 15, 7 and 1", model.sessions,
               model.unrepairable, model.cause_count[2]);
      errors++;
    end

    if (errors == 0) $display("MODEL CHECK PASS");
    else $display("MODEL CHECK FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
