module ra_solver
  import ra_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        idle,
  input  logic        start,
  input  close_info_t close_info,
  output logic        loaded,
  output logic [3:0]  region,
  output logic        read_request,
  output logic [1:0]  read_list,
  output logic [1:0]  read_bank,
  output logic [7:0]  read_address,
  input  logic        read_grant,
  input  logic        read_data_valid,
  // no list entry reaches bits 33:32
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [33:0] read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data
);

  // a session sends at most 12 assignments and its status word, so 16 entries
  // let the solver finish a session and take the next while the output stalls
  localparam int FIFO_DEPTH = 16;
  localparam int WORD_BITS = 31;
  // a read returns three cycles before its entry can leave the buffer, so
  // four entries keep one read a cycle going
  localparam int BUFFER_DEPTH = 4;
  localparam logic [1:0] LIST_DONE = 2'd3;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_MUST,
    STATE_SCAN,
    STATE_DECIDE,
    STATE_MATCH,
    STATE_STATUS
  } state_t;

  state_t      state;
  state_t      state_next;
  close_info_t info;
  logic [2:0]  cause;
  logic        exhausted_q;
  logic [2:0]  rows_used;
  logic [3:0]  columns_used;

  // session capture
  logic info_clk;

  ra_clock_gate u_info_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (info_clk)
  );

  always_ff @(posedge info_clk) begin
    info <= close_info;
  end

  assign idle = state == STATE_IDLE;
  assign region = info.region;

  // list order: cluster, singles, line
  function automatic logic [1:0] list_after(input logic [1:0] list, input logic [4:0] singles_count,
                                            input logic [4:0] line_count);
    if (list == LIST_CLUSTER && singles_count != 5'd0) begin
      return LIST_SINGLES;
    end
    if (list != LIST_LINE && line_count != 5'd0) begin
      return LIST_LINE;
    end
    return LIST_DONE;
  endfunction

  function automatic logic [1:0] list_first(input logic [6:0] cluster_count, input logic [4:0] singles_count,
                                            input logic [4:0] line_count);
    if (cluster_count != 7'd0) begin
      return LIST_CLUSTER;
    end
    return list_after(LIST_CLUSTER, singles_count, line_count);
  endfunction

  function automatic logic [6:0] list_length(input logic [1:0] list, input logic [6:0] cluster_count,
                                             input logic [4:0] singles_count, input logic [4:0] line_count);
    case (list)
      LIST_CLUSTER: return cluster_count;
      LIST_SINGLES: return {2'b00, singles_count};
      LIST_LINE: return {2'b00, line_count};
      default: return 7'd0;
    endcase
  endfunction

  logic [1:0] start_list;
  logic       session_empty;

  assign start_list = list_first(close_info.cluster_count, close_info.singles_count, close_info.line_count);
  assign session_empty = close_info.cause != CAUSE_NONE || start_list == LIST_DONE;

  // read issue
  logic [1:0] issue_list;
  logic [5:0] issue_index;
  logic [2:0] outstanding;
  logic [6:0] issue_length;
  logic       issue_last;
  logic       grant;

  assign read_request = state == STATE_LOAD && issue_list != LIST_DONE && outstanding < 3'(BUFFER_DEPTH);
  assign read_list = issue_list;
  // cluster entry i is held by cluster macro i mod 4
  assign read_bank = issue_index[1:0];
  assign read_address = issue_list == LIST_CLUSTER ? {info.region, issue_index[5:2]}
                                                   : {info.region, issue_index[3:0]};
  assign grant = read_request && read_grant;
  assign issue_length = list_length(issue_list, info.cluster_count, info.singles_count, info.line_count);
  assign issue_last = {1'b0, issue_index} + 7'd1 == issue_length;

  always_ff @(posedge clk) begin
    if (start) begin
      issue_list <= start_list;
      issue_index <= '0;
    end else if (grant) begin
      if (issue_last) begin
        issue_list <= list_after(issue_list, info.singles_count, info.line_count);
        issue_index <= '0;
      end else begin
        issue_index <= issue_index + 6'd1;
      end
    end
  end

  // return buffer
  logic [31:0] buffer_data [BUFFER_DEPTH];
  logic [2:0]  buffer_write;
  logic [2:0]  buffer_read;
  logic [31:0] head;
  logic        head_valid;
  logic        pop;
  logic [6:0]  receive_left;

  for (genvar k = 0; k < BUFFER_DEPTH; k++) begin : gen_buffer
    logic        entry_clk;
    logic [31:0] entry_q;

    ra_clock_gate u_buffer_gate (
      .clk     (clk),
      .enable  (read_data_valid && buffer_write[1:0] == 2'(k)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= read_data[31:0];
    end

    assign buffer_data[k] = entry_q;
  end

  assign head = buffer_data[buffer_read[1:0]];
  assign head_valid = buffer_write != buffer_read;

  always_ff @(posedge clk) begin
    if (start) begin
      buffer_write <= '0;
      buffer_read <= '0;
      outstanding <= '0;
      receive_left <= close_info.cluster_count + {2'b00, close_info.singles_count}
                    + {2'b00, close_info.line_count};
    end else begin
      if (read_data_valid) begin
        buffer_write <= buffer_write + 3'd1;
        receive_left <= receive_left - 7'd1;
      end
      if (pop) begin
        buffer_read <= buffer_read + 3'd1;
      end
      outstanding <= outstanding + 3'(grant) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else begin
      loaded <= (start && session_empty) || (read_data_valid && receive_left == 7'd1);
    end
  end

  // entry expansion
  logic [1:0]  consume_list;
  logic [5:0]  consume_index;
  logic [6:0]  consume_length;
  logic        consume_last;
  logic        expand_active;
  logic [15:0] expand_mask;
  logic [15:0] cluster_mask;
  logic [15:0] cluster_rest;
  logic [3:0]  cluster_bit;
  logic        expand_clk;
  logic        matcher_load;
  logic [9:0]  load_row;
  logic [9:0]  load_column;
  logic        line_write;

  assign cluster_mask = expand_active ? expand_mask : head[15:0];
  assign cluster_rest = cluster_mask & (cluster_mask - 16'd1);
  assign consume_length = list_length(consume_list, info.cluster_count, info.singles_count, info.line_count);
  assign consume_last = {1'b0, consume_index} + 7'd1 == consume_length;

  always_comb begin
    cluster_bit = '0;
    for (int b = 15; b >= 0; b--) begin
      if (cluster_mask[b]) begin
        cluster_bit = 4'(b);
      end
    end
  end

  always_comb begin
    pop = 1'b0;
    matcher_load = 1'b0;
    line_write = 1'b0;
    load_row = head[31:22];
    load_column = {head[21:16], cluster_bit};
    if (state == STATE_LOAD && head_valid) begin
      case (consume_list)
        LIST_CLUSTER: begin
          matcher_load = cluster_mask != 16'd0;
          pop = cluster_rest == 16'd0;
        end
        LIST_SINGLES: begin
          matcher_load = 1'b1;
          pop = 1'b1;
          load_row = head[19:10];
          load_column = head[9:0];
        end
        LIST_LINE: begin
          line_write = 1'b1;
          pop = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      consume_list <= start_list;
      consume_index <= '0;
      expand_active <= 1'b0;
    end else if (pop) begin
      expand_active <= 1'b0;
      if (consume_last) begin
        consume_list <= list_after(consume_list, info.singles_count, info.line_count);
        consume_index <= '0;
      end else begin
        consume_index <= consume_index + 6'd1;
      end
    end else if (matcher_load && consume_list == LIST_CLUSTER) begin
      expand_active <= 1'b1;
    end
  end

  ra_clock_gate u_expand_gate (
    .clk     (clk),
    .enable  (matcher_load && !pop),
    .scan_en (scan_en),
    .gclk    (expand_clk)
  );

  always_ff @(posedge expand_clk) begin
    expand_mask <= cluster_rest;
  end

  // must-repair lines
  logic [10:0] line_store [16];
  logic [4:0]  line_index;
  logic [10:0] line_current;

  always_ff @(posedge clk) begin
    if (line_write) begin
      line_store[consume_index[3:0]] <= head[10:0];
    end
  end

  assign line_current = line_store[line_index[3:0]];

  // spares
  logic       row_left;
  logic       column_left;
  logic [2:0] rows_left;
  logic [3:0] columns_left;

  assign row_left = rows_used < info.spare_rows;
  assign column_left = columns_used < info.spare_columns;
  assign rows_left = info.spare_rows - rows_used;
  assign columns_left = info.spare_columns - columns_used;

  // matcher
  logic       select_valid;
  logic [9:0] select_row;
  logic [9:0] select_column;
  logic       count_busy;
  logic       count_valid;
  logic [9:0] count_row;
  logic [9:0] count_column;
  logic [6:0] row_count;
  logic [6:0] column_count;
  logic       line_clear;
  logic       line_direction;
  logic [9:0] line_address;
  logic       step;
  logic       scan;
  logic       fifo_full;

  assign step = state == STATE_MATCH && !fifo_full && (row_left || column_left);
  assign scan = state == STATE_SCAN;

  ra_matcher u_matcher (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .active         (state != STATE_IDLE),
    .clear          (start),
    .load           (matcher_load),
    .load_row       (load_row),
    .load_column    (load_column),
    .line_clear     (line_clear),
    .line_direction (line_direction),
    .line_address   (line_address),
    .step           (step),
    .step_column    (!row_left),
    .scan           (scan),
    .select_valid   (select_valid),
    .select_row     (select_row),
    .select_column  (select_column),
    .count_busy     (count_busy),
    .count_valid    (count_valid),
    .count_row      (count_row),
    .count_column   (count_column),
    .row_count      (row_count),
    .column_count   (column_count)
  );

  // reclassify candidates, row before column
  logic       best_valid;
  logic       best_must;
  logic [6:0] best_count;
  logic       best_direction;
  logic [9:0] best_line;
  logic       row_must;
  logic       row_candidate;
  logic       take_row;
  logic       middle_valid;
  logic [7:0] middle_key;
  logic       column_must;
  logic       column_candidate;
  logic       take_column;
  logic       best_clk;

  always_comb begin
    row_must = row_count > {3'b000, columns_left};
    row_candidate = row_must || (row_count >= 7'd2 && row_left);
    take_row = count_valid && row_candidate && (!best_valid || {row_must, row_count} > {best_must, best_count});
    middle_valid = best_valid || take_row;
    middle_key = take_row ? {row_must, row_count} : {best_must, best_count};
    column_must = column_count > {4'b0000, rows_left};
    column_candidate = column_must || (column_count >= 7'd2 && column_left);
    take_column = count_valid && column_candidate && (!middle_valid || {column_must, column_count} > middle_key);
  end

  ra_clock_gate u_best_gate (
    .clk     (clk),
    .enable  (take_row || take_column),
    .scan_en (scan_en),
    .gclk    (best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (take_column) begin
      best_must <= column_must;
      best_count <= column_count;
      best_direction <= 1'b1;
      best_line <= count_column;
    end else begin
      best_must <= row_must;
      best_count <= row_count;
      best_direction <= 1'b0;
      best_line <= count_row;
    end
  end

  // phase control
  logic       fifo_write;
  logic       assign_word;
  logic       assign_direction;
  logic [9:0] assign_line;
  logic [1:0] assign_reason;
  logic       exhausted;
  logic       best_spare;

  assign best_spare = best_direction ? column_left : row_left;

  always_comb begin
    state_next = state;
    assign_word = 1'b0;
    assign_direction = 1'b0;
    assign_line = '0;
    assign_reason = REASON_MUST;
    exhausted = 1'b0;
    line_clear = 1'b0;
    line_direction = 1'b0;
    line_address = '0;
    fifo_write = 1'b0;

    case (state)
      STATE_IDLE: begin
        if (start && close_info.cause != CAUSE_NONE) begin
          state_next = STATE_STATUS;
        end else if (start) begin
          state_next = STATE_LOAD;
        end
      end

      STATE_LOAD: begin
        if (consume_list == LIST_DONE) begin
          state_next = STATE_MUST;
        end
      end

      STATE_MUST: begin
        assign_direction = line_current[10];
        assign_line = line_current[9:0];
        // a repairable session never runs out here, but a line without a
        // spare ends the session with cause 5 as in reclassify
        if (line_index == info.line_count) begin
          state_next = STATE_SCAN;
        end else if (!(line_current[10] ? column_left : row_left)) begin
          exhausted = 1'b1;
          state_next = STATE_STATUS;
        end else if (!fifo_full) begin
          assign_word = 1'b1;
          line_clear = 1'b1;
          line_direction = line_current[10];
          line_address = line_current[9:0];
        end
      end

      STATE_SCAN: begin
        if (!select_valid) begin
          state_next = STATE_DECIDE;
        end
      end

      STATE_DECIDE: begin
        assign_direction = best_direction;
        assign_line = best_line;
        assign_reason = best_must ? REASON_MUST : REASON_MOST;
        if (!count_busy) begin
          if (!best_valid) begin
            state_next = STATE_MATCH;
          end else if (best_must && !best_spare) begin
            exhausted = 1'b1;
            state_next = STATE_STATUS;
          end else if (!fifo_full) begin
            assign_word = 1'b1;
            line_clear = 1'b1;
            line_direction = best_direction;
            line_address = best_line;
            state_next = STATE_SCAN;
          end
        end
      end

      STATE_MATCH: begin
        assign_direction = !row_left;
        assign_line = row_left ? select_row : select_column;
        assign_reason = REASON_SINGLE;
        if (!select_valid) begin
          state_next = STATE_STATUS;
        end else if (!row_left && !column_left) begin
          exhausted = 1'b1;
          state_next = STATE_STATUS;
        end else if (!fifo_full) begin
          assign_word = 1'b1;
        end
      end

      STATE_STATUS: begin
        if (!fifo_full) begin
          fifo_write = 1'b1;
          state_next = STATE_IDLE;
        end
      end

      default: begin
        state_next = STATE_IDLE;
      end
    endcase

    if (assign_word) begin
      fifo_write = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      exhausted_q <= 1'b0;
      rows_used <= '0;
      columns_used <= '0;
      line_index <= '0;
    end else begin
      if (exhausted) begin
        exhausted_q <= 1'b1;
      end
      if (assign_word && !assign_direction) begin
        rows_used <= rows_used + 3'd1;
      end
      if (assign_word && assign_direction) begin
        columns_used <= columns_used + 4'd1;
      end
      if (state == STATE_MUST && assign_word) begin
        line_index <= line_index + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state != STATE_SCAN && state_next == STATE_SCAN) begin
      best_valid <= 1'b0;
    end else if (take_row || take_column) begin
      best_valid <= 1'b1;
    end
  end

  // solution word
  assign cause = exhausted_q ? CAUSE_EXHAUSTED : info.cause;

  logic [WORD_BITS-1:0] word;

  always_comb begin
    word = '0;
    word[3:0] = info.region;
    word[11:4] = info.sequence_number;
    if (state == STATE_STATUS) begin
      word[12] = 1'b1;
      word[13] = cause == CAUSE_NONE;
      word[16:14] = cause;
      word[19:17] = rows_used;
      word[23:20] = columns_used;
      word[30:24] = info.stored;
    end else begin
      word[13] = assign_direction;
      word[23:14] = assign_line;
      word[26:24] = assign_direction ? columns_used[2:0] : rows_used;
      word[28:27] = assign_reason;
    end
  end

  // output fifo
  logic [WORD_BITS-1:0] fifo_data [FIFO_DEPTH];
  logic [4:0]           fifo_write_pointer;
  logic [4:0]           fifo_read_pointer;

  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : gen_fifo
    logic                 entry_clk;
    logic [WORD_BITS-1:0] entry_q;

    ra_clock_gate u_fifo_gate (
      .clk     (clk),
      .enable  (fifo_write && fifo_write_pointer[3:0] == 4'(k)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= word;
    end

    assign fifo_data[k] = entry_q;
  end

  assign fifo_full = fifo_write_pointer == {~fifo_read_pointer[4], fifo_read_pointer[3:0]};
  assign out_valid = fifo_write_pointer != fifo_read_pointer;
  assign out_data = {{(64 - WORD_BITS){1'b0}}, fifo_data[fifo_read_pointer[3:0]]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
    end else begin
      if (fifo_write) begin
        fifo_write_pointer <= fifo_write_pointer + 5'd1;
      end
      if (out_valid && out_ready) begin
        fifo_read_pointer <= fifo_read_pointer + 5'd1;
      end
    end
  end

endmodule
