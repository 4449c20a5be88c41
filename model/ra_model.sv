package ra_model;

  localparam int REGIONS = 16;
  localparam int LINES = 1024;
  localparam int STORED_LIMIT = 64;
  localparam int COUNT_MUST = 15;

  localparam int REASON_MUST = 1;
  localparam int REASON_MOST = 2;
  localparam int REASON_SINGLE = 3;

  typedef enum int {
    REGION_OPEN,
    REGION_ACTIVE,
    REGION_CLOSED
  } region_state_t;

  typedef struct {
    bit       column;
    bit [9:0] line;
  } line_entry_t;

  typedef struct {
    bit [9:0] row;
    bit [9:0] bit_column;
  } fail_t;

  typedef struct {
    bit [9:0]  row;
    bit [3:0]  column;
    bit [1:0]  group;
    bit [15:0] bits;
  } cluster_entry_t;

  function automatic bit [63:0] assignment_word(int region, int close_sequence, bit column, int line, int spare,
                                                int reason);
    bit [63:0] word;
    word = '0;
    word[3:0] = 4'(region);
    word[11:4] = 8'(close_sequence);
    word[12] = 1'b0;
    word[13] = column;
    word[23:14] = 10'(line);
    word[26:24] = 3'(spare);
    word[28:27] = 2'(reason);
    return word;
  endfunction

  function automatic bit [63:0] status_word(int region, int close_sequence, int cause, int rows, int columns,
                                            int stored);
    bit [63:0] word;
    word = '0;
    word[3:0] = 4'(region);
    word[11:4] = 8'(close_sequence);
    word[12] = 1'b1;
    word[13] = (cause == 0);
    word[16:14] = 3'(cause);
    word[19:17] = 3'(rows);
    word[23:20] = 4'(columns);
    word[30:24] = 7'(stored);
    return word;
  endfunction

  class ra_region;
    region_state_t  state;
    int             spare_rows;
    int             spare_columns;
    int             rows_left;
    int             columns_left;
    int             must_rows;
    int             must_columns;
    int             cause;
    int             stored;
    bit [3:0]       row_count [LINES];
    bit [3:0]       column_count [LINES];
    // must-repair crossing lines when the line's first fail was counted
    int             row_seen [LINES];
    int             column_seen [LINES];
    line_entry_t    lines [$];
    fail_t          singles [$];
    cluster_entry_t clusters [$];

    function new();
      clear();
    endfunction

    function void clear();
      state = REGION_OPEN;
      spare_rows = 0;
      spare_columns = 0;
      rows_left = 0;
      columns_left = 0;
      must_rows = 0;
      must_columns = 0;
      cause = 0;
      stored = 0;
      foreach (row_count[i]) row_count[i] = '0;
      foreach (column_count[i]) column_count[i] = '0;
      foreach (row_seen[i]) row_seen[i] = 0;
      foreach (column_seen[i]) column_seen[i] = 0;
      lines.delete();
      singles.delete();
      clusters.delete();
    endfunction

    function void open(int rows, int columns);
      clear();
      state = REGION_ACTIVE;
      spare_rows = rows;
      spare_columns = columns;
      rows_left = rows;
      columns_left = columns;
    endfunction
  endclass

  class repair_model;
    ra_region    regions [REGIONS];
    int unsigned close_number;
    bit [63:0]   solutions [$];
    int unsigned words;
    int unsigned field_errors;
    int unsigned sessions;
    int unsigned unrepairable;
    int unsigned cause_count [6];
    string       error_text;

    // matcher of the session being solved
    bit [9:0]    entry_row [$];
    bit [9:0]    entry_bit_column [$];
    bit          entry_valid [$];
    int          rows_used;
    int          columns_used;
    int          rows_left;
    int          columns_left;

    function new();
      foreach (regions[g]) regions[g] = new();
      reset();
    endfunction

    function void reset();
      foreach (regions[g]) regions[g].clear();
      close_number = 0;
      solutions.delete();
      words = 0;
      field_errors = 0;
      sessions = 0;
      unrepairable = 0;
      foreach (cause_count[i]) cause_count[i] = 0;
      error_text = "";
    endfunction

    function region_state_t state(int region);
      return regions[region].state;
    endfunction

    // one accepted word with the SPARES value in force at its acceptance,
    // returning 0 for a word discarded for reserved bits
    function bit accept(bit [95:0] word, int spares_rows, int spares_columns, output bit [82:0] flag);
      int        region;
      int        row;
      int        column;
      bit [63:0] mask;
      ra_region  current;

      flag = '0;
      if (word[95:83] != '0) begin
        field_errors++;
        return 1'b0;
      end
      words++;

      mask = word[63:0];
      column = int'(word[67:64]);
      row = int'(word[77:68]);
      region = int'(word[81:78]);
      current = regions[region];
      if (current.state != REGION_ACTIVE) current.open(spares_rows, spares_columns);

      flag[67:64] = word[67:64];
      flag[77:68] = word[77:68];
      flag[81:78] = word[81:78];
      classify(current, row, column, mask, flag[82], flag[63:0]);

      if (word[82]) close(region);
      return 1'b1;
    endfunction

    local function void classify(ra_region current, int row, int column, bit [63:0] mask, output bit row_flag,
                                 output bit [63:0] column_flags);
      int        old_row;
      int        new_row;
      int        count;
      int        uncovered_count;
      int        flagged_count;
      int        stored_count;
      int        word_cause;
      bit [63:0] uncovered;
      bit [63:0] stored;
      bit [3:0]  old_column [64];
      bit        single;

      row_flag = 1'b0;
      column_flags = '0;
      old_row = int'(current.row_count[row]);
      if (old_row == COUNT_MUST) return;

      // uncovered bits
      uncovered = '0;
      uncovered_count = 0;
      for (int d = 0; d < 64; d++) begin
        old_column[d] = current.column_count[column * 64 + d];
        if (mask[d] && old_column[d] != 4'(COUNT_MUST)) begin
          uncovered[d] = 1'b1;
          uncovered_count++;
        end
      end
      new_row = old_row + uncovered_count;
      if (old_row == 0 && uncovered_count > 0) current.row_seen[row] = current.must_columns;

      // row or column flags
      // A line is must-repair when its count, less the crossing lines
      // flagged since its first counted fail, or the word's own uncovered
      // fails on it exceed the spares left across it.
      word_cause = 0;
      flagged_count = 0;
      stored = '0;
      if (uncovered_count > current.columns_left ||
          new_row - (current.must_columns - current.row_seen[row]) > current.columns_left) begin
        row_flag = 1'b1;
        current.row_count[row] = 4'(COUNT_MUST);
        current.must_rows++;
        if (current.rows_left == 0) word_cause = 1;
        else current.rows_left--;
      end else begin
        current.row_count[row] = 4'(new_row);
        for (int d = 0; d < 64; d++) begin
          if (!uncovered[d]) continue;
          count = int'(old_column[d]) + 1;
          if (old_column[d] == '0) current.column_seen[column * 64 + d] = current.must_rows;
          if (current.rows_left == 0 ||
              count - (current.must_rows - current.column_seen[column * 64 + d]) > current.rows_left) begin
            column_flags[d] = 1'b1;
            flagged_count++;
            current.column_count[column * 64 + d] = 4'(COUNT_MUST);
          end else begin
            current.column_count[column * 64 + d] = 4'(count);
          end
        end
        // at most the word's uncovered bits, which the row test bounds
        if (flagged_count > current.columns_left)
          error_text = $sformatf("row %0d: %0d columns flagged with %0d spare columns left", row, flagged_count,
                                 current.columns_left);
        current.columns_left -= flagged_count;
        current.must_columns += flagged_count;
        stored = uncovered & ~column_flags;
      end

      // list limits
      stored_count = $countones(stored);
      single = 1'b0;
      for (int d = 0; d < 64; d++) begin
        if (stored[d] && stored_count == 1 && uncovered_count == 1 && old_row == 0 && old_column[d] == '0)
          single = 1'b1;
      end
      if (current.cause != 0) return;
      if (single && current.singles.size() + 1 > current.spare_rows + current.spare_columns) begin
        if (word_cause == 0) word_cause = 3;
      end
      if (current.stored + stored_count > STORED_LIMIT) begin
        if (word_cause == 0) word_cause = 4;
      end
      if (word_cause != 0) begin
        current.cause = word_cause;
        return;
      end

      // list entries
      if (row_flag) begin
        current.lines.push_back('{column: 1'b0, line: 10'(row)});
      end else begin
        for (int d = 0; d < 64; d++) begin
          if (column_flags[d]) current.lines.push_back('{column: 1'b1, line: 10'(column * 64 + d)});
        end
      end
      if (single) begin
        for (int d = 0; d < 64; d++) begin
          if (stored[d]) current.singles.push_back('{row: 10'(row), bit_column: 10'(column * 64 + d)});
        end
      end else begin
        for (int group = 0; group < 4; group++) begin
          if (stored[group * 16 +: 16] != '0) begin
            current.clusters.push_back('{row: 10'(row), column: 4'(column), group: 2'(group),
                                       bits: stored[group * 16 +: 16]});
          end
        end
      end
      current.stored += stored_count;
    endfunction

    local function void close(int region);
      ra_region current;
      int       close_sequence;
      int       cause;

      current = regions[region];
      close_sequence = int'(close_number % 256);
      close_number++;
      // rows_used and columns_used are cleared inside solve_session on purpose.
      // A member cleared here, before an if whose branch calls a method that
      // writes it, read back as zero after the call in Verilator 5.046.
      cause = current.cause;
      if (cause == 0) begin
        cause = solve_session(current, region, close_sequence);
      end else begin
        rows_used = 0;
        columns_used = 0;
      end
      solutions.push_back(status_word(region, close_sequence, cause, rows_used, columns_used, current.stored));
      sessions++;
      if (cause != 0) unrepairable++;
      cause_count[cause]++;
      current.clear();
      current.state = REGION_CLOSED;
    endfunction

    local function int line_count(bit column, bit [9:0] line);
      int n;
      n = 0;
      foreach (entry_valid[e]) begin
        if (entry_valid[e] && (column ? entry_bit_column[e] : entry_row[e]) == line) n++;
      end
      return n;
    endfunction

    local function void assign_spare(int region, int close_sequence, bit column, bit [9:0] line, int reason);
      if (column) begin
        solutions.push_back(assignment_word(region, close_sequence, 1'b1, int'(line), columns_used, reason));
        columns_used++;
        columns_left--;
      end else begin
        solutions.push_back(assignment_word(region, close_sequence, 1'b0, int'(line), rows_used, reason));
        rows_used++;
        rows_left--;
      end
      foreach (entry_valid[e]) begin
        if ((column ? entry_bit_column[e] : entry_row[e]) == line) entry_valid[e] = 1'b0;
      end
    endfunction

    // the four solver phases, returning the session's cause
    local function int solve_session(ra_region current, int region, int close_sequence);
      bit       best_found;
      bit       best_column;
      bit [9:0] best_line;
      bit       best_must;
      int       best_count;
      bit       must;
      bit [9:0] line;
      int       n;
      int       left;

      rows_used = 0;
      columns_used = 0;
      rows_left = current.spare_rows;
      columns_left = current.spare_columns;

      // load
      entry_row.delete();
      entry_bit_column.delete();
      entry_valid.delete();
      foreach (current.clusters[i]) begin
        for (int b = 0; b < 16; b++) begin
          if (current.clusters[i].bits[b]) begin
            entry_row.push_back(current.clusters[i].row);
            entry_bit_column.push_back(10'(int'(current.clusters[i].column) * 64 + int'(current.clusters[i].group) * 16 + b));
            entry_valid.push_back(1'b1);
          end
        end
      end
      foreach (current.singles[i]) begin
        entry_row.push_back(current.singles[i].row);
        entry_bit_column.push_back(current.singles[i].bit_column);
        entry_valid.push_back(1'b1);
      end
      if (entry_valid.size() != current.stored)
        error_text = $sformatf("region %0d: %0d matcher entries for %0d stored fails", region, entry_valid.size(),
                               current.stored);

      // must-repair lines
      foreach (current.lines[i]) begin
        if ((current.lines[i].column ? columns_left : rows_left) == 0) begin
          error_text = $sformatf("region %0d: line list holds more lines than spares", region);
          return 5;
        end
        assign_spare(region, close_sequence, current.lines[i].column, current.lines[i].line, REASON_MUST);
      end

      // reclassify
      forever begin
        best_found = 1'b0;
        best_column = 1'b0;
        best_line = '0;
        best_must = 1'b0;
        best_count = 0;
        foreach (entry_valid[e]) begin
          if (!entry_valid[e]) continue;
          for (int direction = 0; direction < 2; direction++) begin
            line = direction == 1 ? entry_bit_column[e] : entry_row[e];
            n = line_count(direction == 1, line);
            must = direction == 1 ? n > rows_left : n > columns_left;
            left = direction == 1 ? columns_left : rows_left;
            if (!must && !(n >= 2 && left > 0)) continue;
            if (!best_found || must > best_must || (must == best_must && n > best_count)) begin
              best_found = 1'b1;
              best_column = direction == 1;
              best_line = line;
              best_must = must;
              best_count = n;
            end
          end
        end
        if (!best_found) break;
        if (best_must && (best_column ? columns_left : rows_left) == 0) return 5;
        assign_spare(region, close_sequence, best_column, best_line, best_must ? REASON_MUST : REASON_MOST);
      end

      // matching
      foreach (entry_valid[e]) begin
        if (!entry_valid[e]) continue;
        if (rows_left > 0) assign_spare(region, close_sequence, 1'b0, entry_row[e], REASON_SINGLE);
        else if (columns_left > 0) assign_spare(region, close_sequence, 1'b1, entry_bit_column[e], REASON_SINGLE);
        else return 5;
      end
      return 0;
    endfunction
  endclass

endpackage
