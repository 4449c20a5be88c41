module ra_classifier
  import ra_pkg::*;
#(
  parameter int SOLVERS = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [3:0]                 word_valid,
  input  logic [3:0]                 word_region,
  input  logic [9:0]                 word_row,
  input  logic [3:0]                 word_column,
  input  logic [63:0]                word_mask,
  input  logic                       word_last,
  input  logic                       word_first,
  input  logic [2:0]                 word_spare_rows,
  input  logic [3:0]                 word_spare_columns,

  output logic [15:0]                region_closed,
  output logic                       line_room,

  output logic [3:0]                 bank_word_valid,
  output logic [1:0]                 bank_word_region_high,
  output logic [9:0]                 bank_word_row,
  output logic [3:0]                 bank_word_column,
  output logic [63:0]                bank_word_mask,
  output logic                       bank_word_first,
  output logic [2:0]                 bank_word_spare_rows,
  output logic [3:0]                 bank_word_spare_columns,
  // the word's own pipeline selects the bank, so the bank's valid goes unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                 bank_result_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]                 bank_result_row_flag,
  input  logic [3:0][63:0]           bank_result_column_flags,
  input  logic [3:0][63:0]           bank_result_stored,
  input  logic [3:0]                 bank_result_single,
  input  logic [3:0]                 bank_result_cause_rows,
  output logic [3:0]                 bank_clear_request,
  output logic [3:0][1:0]            bank_clear_region_high,
  input  logic [3:0]                 bank_clear_done,

  output logic                       mrf_valid_q,
  output logic [82:0]                mrf_data,

  output logic [3:0]                 cluster_write,
  output logic [3:0][7:0]            cluster_write_address,
  output logic [3:0][31:0]           cluster_write_data,
  output logic                       singles_write,
  output logic [7:0]                 singles_write_address,
  output logic [31:0]                singles_write_data,
  output logic                       line_write,
  output logic [7:0]                 line_write_address,
  output logic [33:0]                line_write_data,

  input  logic [SOLVERS-1:0]         solver_idle,
  output logic [SOLVERS-1:0]         solver_start,
  output close_info_t                close_info,
  input  logic [SOLVERS-1:0]         solver_loaded,
  input  logic [SOLVERS-1:0][3:0]    solver_region,

  output logic [15:0]                status_open,
  output logic                       status_busy
);

  // Line queue depth in words. The ingress keeps room for three words
  // beyond the queued and staged ones, because three accepted words can
  // still push after its decision.
  localparam int RESERVE = 3;
  localparam int LINE_DEPTH = 6;

  localparam logic [1:0] STATE_OPEN = 2'd0;
  localparam logic [1:0] STATE_ACTIVE = 2'd1;
  localparam logic [1:0] STATE_CLOSED = 2'd2;

  typedef struct packed {
    logic [3:0]  entries;
    logic        row_flag;
    logic [63:0] column_flags;
    logic [9:0]  row;
    logic [3:0]  column;
    logic [3:0]  region;
    logic [3:0]  base;
    logic        marker;
  } line_element_t;

  function automatic logic [4:0] count_ones16(input logic [15:0] bits);
    logic [1:0] pair_sum [8];
    logic [2:0] quad_sum [4];
    logic [3:0] octet_sum [2];
    for (int pair = 0; pair < 8; pair++) begin
      pair_sum[pair] = 2'(bits[2 * pair]) + 2'(bits[2 * pair + 1]);
    end
    for (int quad = 0; quad < 4; quad++) begin
      quad_sum[quad] = 3'(pair_sum[2 * quad]) + 3'(pair_sum[2 * quad + 1]);
    end
    for (int octet = 0; octet < 2; octet++) begin
      octet_sum[octet] = 4'(quad_sum[2 * octet]) + 4'(quad_sum[2 * octet + 1]);
    end
    return 5'(octet_sum[0]) + 5'(octet_sum[1]);
  endfunction

  // the group that holds a word's entry of the given rank, in ascending order
  function automatic logic [1:0] group_of_rank(input logic [3:0] groups, input logic [1:0] rank);
    logic [1:0] below;
    group_of_rank = 2'd0;
    below = 2'd0;
    for (int group = 0; group < 4; group++) begin
      if (groups[group] && below == rank) begin
        group_of_rank = 2'(group);
      end
      below = below + 2'(groups[group]);
    end
  endfunction

  function automatic logic [5:0] lowest_index64(input logic [63:0] bits);
    logic [7:0] byte_any;
    logic [2:0] byte_index [8];
    logic [2:0] byte_select;
    for (int octet = 0; octet < 8; octet++) begin
      byte_any[octet] = |bits[8 * octet +: 8];
      byte_index[octet] = 3'd0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (bits[8 * octet + bit_index]) begin
          byte_index[octet] = 3'(bit_index);
        end
      end
    end
    byte_select = 3'd0;
    for (int octet = 7; octet >= 0; octet--) begin
      if (byte_any[octet]) begin
        byte_select = 3'(octet);
      end
    end
    return {byte_select, byte_index[byte_select]};
  endfunction

  // counter bank word
  assign bank_word_valid = word_valid;
  assign bank_word_region_high = word_region[3:2];
  assign bank_word_row = word_row;
  assign bank_word_column = word_column;
  assign bank_word_mask = word_mask;
  assign bank_word_first = word_first;
  assign bank_word_spare_rows = word_spare_rows;
  assign bank_word_spare_columns = word_spare_columns;

  // pipeline valids
  logic       word_any;
  logic [3:0] bank_select1;
  logic [3:0] bank_select2;
  logic [3:0] bank_select3;
  logic       stage_valid;

  assign word_any = |word_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_select1 <= '0;
      bank_select2 <= '0;
      bank_select3 <= '0;
    end else begin
      bank_select1 <= word_valid;
      bank_select2 <= bank_select1;
      bank_select3 <= bank_select2;
    end
  end

  // word fields for the flag word
  // The word register holds until edge 2, so one copy covers edges 2 to 4.
  logic       meta_clk;
  logic [3:0] meta_region;
  logic [9:0] meta_row;
  logic [3:0] meta_column;
  logic       meta_last;

  ra_clock_gate u_meta_gate (
    .clk     (clk),
    .enable  (|bank_select1),
    .scan_en (scan_en),
    .gclk    (meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    meta_region <= word_region;
    meta_row <= word_row;
    meta_column <= word_column;
    meta_last <= word_last;
  end

  // region table
  logic [15:0][1:0] region_state;
  logic [15:0] region_cleared;
  logic [15:0] region_loaded;
  logic [15:0] region_reopen;
  logic [15:0] clear_pending;
  logic [15:0] solver_loaded_region;
  logic [15:0] clear_done_region;
  logic [15:0] clear_taken_region;
  logic [15:0] close_region;
  logic [15:0][2:0] spare_rows_table;
  logic [15:0][3:0] spare_columns_table;
  logic [15:0][2:0] cause_table;
  logic [15:0][6:0] stored_table;
  logic [15:0][6:0] cluster_table;
  logic [15:0][4:0] singles_table;
  logic [15:0][4:0] line_table;

  always_comb begin
    for (int region = 0; region < 16; region++) begin
      status_open[region] = region_state[region] == STATE_OPEN;
      region_closed[region] = region_state[region] == STATE_CLOSED;
      region_reopen[region] = region_closed[region] & region_cleared[region] & region_loaded[region];
    end
  end

  // closed regions, and fail words in flight (pipeline valids, below)
  logic words_in_flight;

  assign status_busy = (|region_closed) | words_in_flight;

  always_comb begin
    solver_loaded_region = '0;
    for (int solver = 0; solver < SOLVERS; solver++) begin
      if (solver_loaded[solver]) begin
        solver_loaded_region[solver_region[solver]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int region = 0; region < 16; region++) begin
        region_state[region] <= STATE_OPEN;
      end
      region_cleared <= '0;
      region_loaded <= '0;
      clear_pending <= '0;
    end else begin
      for (int region = 0; region < 16; region++) begin
        if (word_any && word_region == 4'(region)) begin
          region_state[region] <= word_last ? STATE_CLOSED : STATE_ACTIVE;
        end else if (region_reopen[region]) begin
          region_state[region] <= STATE_OPEN;
        end
      end
      region_cleared <= (region_cleared | (clear_done_region & region_closed)) & ~region_reopen;
      region_loaded <= (region_loaded | (solver_loaded_region & region_closed)) & ~region_reopen;
      clear_pending <= (clear_pending | close_region) & ~clear_taken_region;
    end
  end

  // spares latched at the first word
  always_ff @(posedge clk) begin
    for (int region = 0; region < 16; region++) begin
      if (word_any && word_first && word_region == 4'(region)) begin
        spare_rows_table[region] <= word_spare_rows;
        spare_columns_table[region] <= word_spare_columns;
      end
    end
  end

  // bank results, cycle 3
  // The banks hold their results between words. A local register selects
  // the word's bank, so the wide select does not wait for the far valid.
  logic        result_row_flag;
  logic [63:0] result_column_flags;
  logic [63:0] result_stored;
  logic        result_single;
  logic        result_cause_rows;

  always_comb begin
    result_column_flags = '0;
    result_stored = '0;
    for (int bank = 0; bank < 4; bank++) begin
      result_column_flags = result_column_flags | ({64{bank_select3[bank]}} & bank_result_column_flags[bank]);
      result_stored = result_stored | ({64{bank_select3[bank]}} & bank_result_stored[bank]);
    end
  end

  assign result_row_flag = |(bank_select3 & bank_result_row_flag);
  assign result_single = |(bank_select3 & bank_result_single);
  assign result_cause_rows = |(bank_select3 & bank_result_cause_rows);

  // flag word, edge 4
  logic valid3;
  logic flag_clk;

  assign valid3 = |bank_select3;

  // A clean word is in flight from the edge that accepts it (word
  // register) until the receiver samples its flag word at edge 5: the
  // word register, pipeline edges 1 to 3 and the flag word register.
  assign words_in_flight = word_any | (|bank_select1) | (|bank_select2) | valid3 | mrf_valid_q;

  ra_clock_gate u_flag_gate (
    .clk     (clk),
    .enable  (valid3 | mrf_valid_q | ~rst_n),
    .scan_en (scan_en),
    .gclk    (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (!rst_n || !valid3) begin
      mrf_data <= '0;
    end else begin
      mrf_data <= {result_row_flag, meta_region, meta_row, meta_column, result_column_flags};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mrf_valid_q <= 1'b0;
    end else begin
      mrf_valid_q <= valid3;
    end
  end

  // list stage, edge 4
  // The flag word register doubles as the stage's row, column, region and
  // flags. Counts are split by DQ group here and summed in the next cycle,
  // and the region's limits are compared ahead, so the cause is ready early.
  logic        stage_clk;
  logic [63:0] stage_stored;
  logic        stage_single;
  logic        stage_cause_rows;
  logic        stage_last;
  logic [3:0][4:0] stage_stored_counts;
  logic [3:0][4:0] stage_flag_counts;
  logic [3:0]  stage_groups;
  logic [2:0]  previous_cause;
  logic [6:0]  previous_stored;
  logic [6:0]  previous_cluster;
  logic [4:0]  previous_singles;
  logic [4:0]  previous_line;
  logic [6:0]  previous_room;
  logic        previous_singles_full;

  assign stage_valid = mrf_valid_q;

  ra_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (valid3),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_stored <= result_stored;
    stage_single <= result_single;
    stage_cause_rows <= result_cause_rows;
    stage_last <= meta_last;
    for (int group = 0; group < 4; group++) begin
      stage_stored_counts[group] <= count_ones16(result_stored[16 * group +: 16]);
      stage_flag_counts[group] <= count_ones16(result_column_flags[16 * group +: 16]);
      stage_groups[group] <= |result_stored[16 * group +: 16];
    end
    previous_cause <= cause_table[meta_region];
    previous_stored <= stored_table[meta_region];
    previous_cluster <= cluster_table[meta_region];
    previous_singles <= singles_table[meta_region];
    previous_line <= line_table[meta_region];
    previous_room <= 7'd64 - stored_table[meta_region];
    previous_singles_full <= singles_table[meta_region] >= 5'(spare_rows_table[meta_region]) + 5'(spare_columns_table[meta_region]);
  end

  // causes and list fill, cycle 4
  logic        stage_row_flag;
  logic [63:0] stage_column_flags;
  logic [9:0]  stage_row;
  logic [3:0]  stage_column;
  logic [3:0]  stage_region;
  logic [6:0]  stored_add;
  logic [4:0]  flag_add;
  logic [6:0]  stored_total;
  logic [2:0]  cluster_add;
  logic        over_stored;
  logic        over_singles;
  logic [2:0]  word_cause;
  logic        region_repairable;
  logic        write_entries;
  logic        write_cluster;
  logic        write_single;
  logic        write_line;
  logic [5:0]  single_dq;
  logic [2:0]  cause_next;
  logic [6:0]  stored_next;
  logic [6:0]  cluster_next;
  logic [4:0]  singles_next;
  logic [4:0]  line_next;

  assign stage_row_flag = mrf_data[82];
  assign stage_region = mrf_data[81:78];
  assign stage_row = mrf_data[77:68];
  assign stage_column = mrf_data[67:64];
  assign stage_column_flags = mrf_data[63:0];

  assign stored_add = 7'(stage_stored_counts[0]) + 7'(stage_stored_counts[1]) + 7'(stage_stored_counts[2]) + 7'(stage_stored_counts[3]);
  // a written word flags at most eight lines, so five bits hold the sum
  assign flag_add = stage_row_flag ? 5'd1 : stage_flag_counts[0] + stage_flag_counts[1] + stage_flag_counts[2] + stage_flag_counts[3];
  assign stored_total = previous_stored + stored_add;
  assign cluster_add = 3'(stage_groups[0]) + 3'(stage_groups[1]) + 3'(stage_groups[2]) + 3'(stage_groups[3]);

  assign over_stored = stored_add > previous_room;
  assign over_singles = stage_single & previous_singles_full;

  always_comb begin
    if (stage_cause_rows) begin
      word_cause = CAUSE_ROWS;
    end else if (over_singles) begin
      word_cause = CAUSE_SINGLES;
    end else if (over_stored) begin
      word_cause = CAUSE_STORED;
    end else begin
      word_cause = CAUSE_NONE;
    end
  end

  assign region_repairable = previous_cause == CAUSE_NONE;
  assign write_entries = region_repairable & (word_cause == CAUSE_NONE);
  assign write_cluster = write_entries & ~stage_single & (|stage_groups);
  assign write_single = write_entries & stage_single;
  assign write_line = write_entries & (stage_row_flag | (|stage_column_flags));

  assign cause_next = region_repairable ? word_cause : previous_cause;
  assign stored_next = write_entries ? stored_total : previous_stored;
  assign cluster_next = write_cluster ? previous_cluster + 7'(cluster_add) : previous_cluster;
  assign singles_next = write_single ? previous_singles + 5'd1 : previous_singles;
  assign line_next = write_line ? previous_line + flag_add : previous_line;

  always_comb begin
    single_dq = '0;
    for (int dq = 0; dq < 64; dq++) begin
      if (stage_stored[dq]) begin
        single_dq = single_dq | 6'(dq);
      end
    end
  end

  // region fill and cause
  for (genvar region = 0; region < 16; region++) begin : gen_region
    logic fill_clk;
    logic session_start;
    logic stage_update;

    assign session_start = word_any & word_first & (word_region == 4'(region));
    assign stage_update = stage_valid & (stage_region == 4'(region));

    ra_clock_gate u_fill_gate (
      .clk     (clk),
      .enable  (session_start | stage_update),
      .scan_en (scan_en),
      .gclk    (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      if (session_start) begin
        cause_table[region] <= CAUSE_NONE;
        stored_table[region] <= '0;
        cluster_table[region] <= '0;
        singles_table[region] <= '0;
        line_table[region] <= '0;
      end else begin
        cause_table[region] <= cause_next;
        stored_table[region] <= stored_next;
        cluster_table[region] <= cluster_next;
        singles_table[region] <= singles_next;
        line_table[region] <= line_next;
      end
    end

    assign close_region[region] = stage_update & stage_last;
  end

  // list writes, from edge 5
  // A word brings at most one entry to each cluster macro and to the singles
  // macro, and words are staged at most every other cycle. Each of these
  // write registers is therefore empty again before the next word, and the
  // entries are written at edge 6, ahead of any solver read of the session.
  logic [3:0]      cluster_entry;
  logic [3:0][1:0] cluster_offset;
  logic [3:0][1:0] cluster_group;
  logic [3:0]      cluster_carry;

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      cluster_offset[macro] = 2'(macro) - previous_cluster[1:0];
      cluster_entry[macro] = {1'b0, cluster_offset[macro]} < cluster_add;
      cluster_group[macro] = group_of_rank(stage_groups, cluster_offset[macro]);
      cluster_carry[macro] = 2'(macro) < previous_cluster[1:0];
    end
  end

  for (genvar macro = 0; macro < 4; macro++) begin : gen_cluster_write
    logic        write_clk;
    logic [15:0] group_stored;

    assign group_stored = stage_stored[16 * cluster_group[macro] +: 16];

    ra_clock_gate u_write_gate (
      .clk     (clk),
      .enable  (stage_valid & cluster_entry[macro]),
      .scan_en (scan_en),
      .gclk    (write_clk)
    );

    always_ff @(posedge write_clk) begin
      cluster_write_address[macro] <= {stage_region, previous_cluster[5:2] + 4'(cluster_carry[macro])};
      cluster_write_data[macro] <= {stage_row, stage_column, cluster_group[macro], group_stored};
    end
  end

  logic singles_write_clk;

  ra_clock_gate u_singles_write_gate (
    .clk     (clk),
    .enable  (stage_valid & stage_single),
    .scan_en (scan_en),
    .gclk    (singles_write_clk)
  );

  always_ff @(posedge singles_write_clk) begin
    singles_write_address <= {stage_region, previous_singles[3:0]};
    singles_write_data <= {12'd0, stage_row, stage_column, single_dq};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cluster_write <= '0;
      singles_write <= 1'b0;
    end else begin
      cluster_write <= {4{stage_valid & write_cluster}} & cluster_entry;
      singles_write <= stage_valid & write_single;
    end
  end

  // line queue element, pushed at edge 5
  // A last word pushes an element even without entries, and that element
  // carries the close marker behind the session. Every staged word loads the
  // free slot at the write pointer, which the reserve keeps free, and only a
  // push moves the pointer. This keeps the cause logic off the slot clock
  // gate enables.
  line_element_t line_push_element;
  logic          line_push;

  always_comb begin
    line_push_element.entries = write_line ? flag_add[3:0] : 4'd0;
    line_push_element.row_flag = stage_row_flag;
    line_push_element.column_flags = stage_column_flags;
    line_push_element.row = stage_row;
    line_push_element.column = stage_column;
    line_push_element.region = stage_region;
    line_push_element.base = previous_line[3:0];
    line_push_element.marker = stage_last;
  end

  assign line_push = stage_valid & (write_line | stage_last);

  // line queue, the row or the flagged bit-columns in ascending DQ
  line_element_t [LINE_DEPTH-1:0] line_slot;
  line_element_t line_head;
  logic [2:0]  line_write_pointer;
  logic [2:0]  line_read_pointer;
  logic [2:0]  line_count;
  logic [63:0] line_done;
  logic [3:0]  line_offset;
  logic        line_row;
  logic [63:0] line_pending;
  logic [5:0]  line_dq;
  logic [63:0] line_dq_bit;
  logic        line_draining;
  logic        line_entry;
  logic        line_pop;
  logic [4:0]  line_markers;
  logic        line_marker_taken;
  logic        line_done_clk;
  logic        line_write_clk;

  for (genvar index = 0; index < LINE_DEPTH; index++) begin : gen_line_slot
    logic slot_clk;

    ra_clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (stage_valid && line_write_pointer == 3'(index)),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      line_slot[index] <= line_push_element;
    end
  end

  assign line_head = line_slot[line_read_pointer];
  assign line_draining = line_count != 3'd0;
  assign line_row = line_head.row_flag;
  assign line_pending = line_head.column_flags & ~line_done;
  assign line_dq = lowest_index64(line_pending);
  assign line_dq_bit = 64'd1 << line_dq;
  assign line_entry = line_draining & (line_head.entries != 4'd0);
  assign line_pop = line_draining & ((line_head.entries == 4'd0) | (line_offset + 4'd1 == line_head.entries));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_write_pointer <= '0;
      line_read_pointer <= '0;
      line_count <= '0;
      line_offset <= '0;
      line_write <= 1'b0;
      line_markers <= '0;
    end else begin
      if (line_push) begin
        line_write_pointer <= (line_write_pointer == 3'(LINE_DEPTH - 1)) ? 3'd0 : line_write_pointer + 3'd1;
      end
      if (line_pop) begin
        line_read_pointer <= (line_read_pointer == 3'(LINE_DEPTH - 1)) ? 3'd0 : line_read_pointer + 3'd1;
        line_offset <= '0;
      end else if (line_entry) begin
        line_offset <= line_offset + 4'd1;
      end
      line_count <= line_count + 3'(line_push) - 3'(line_pop);
      line_write <= line_entry;
      line_markers <= line_markers + 5'(line_pop & line_head.marker) - 5'(line_marker_taken);
    end
  end

  ra_clock_gate u_line_done_gate (
    .clk     (clk),
    .enable  (line_draining | ~rst_n),
    .scan_en (scan_en),
    .gclk    (line_done_clk)
  );

  always_ff @(posedge line_done_clk) begin
    if (!rst_n || line_pop) begin
      line_done <= '0;
    end else begin
      line_done <= line_done | line_dq_bit;
    end
  end

  ra_clock_gate u_line_write_gate (
    .clk     (clk),
    .enable  (line_entry),
    .scan_en (scan_en),
    .gclk    (line_write_clk)
  );

  always_ff @(posedge line_write_clk) begin
    line_write_address <= {line_head.region, line_head.base + line_offset};
    if (line_row) begin
      line_write_data <= {23'd0, 1'b0, line_head.row};
    end else begin
      line_write_data <= {23'd0, 1'b1, line_head.column, line_dq};
    end
  end

  assign line_room = (4'(line_count) + 4'(stage_valid)) <= 4'(LINE_DEPTH - RESERVE);

  // close queue
  // Sessions wait here in close order until their marker has left the line
  // queue, so all their entries are written. Cluster and singles entries
  // reach their macros at edge 6, no later than the marker can leave. The
  // queue shifts toward entry 0, so the head region comes straight from a
  // register.
  logic [15:0][3:0] close_queue;
  logic [4:0] close_count;
  logic [3:0] close_push_index;
  logic [3:0] close_head;
  logic       close_push;
  logic       close_complete;
  logic       dispatch;
  logic [SOLVERS-1:0] solver_choice;
  logic [7:0] sequence_count;
  logic       close_info_clk;

  assign close_head = close_queue[0];
  assign close_push = stage_valid & stage_last;
  assign close_push_index = dispatch ? 4'(close_count - 5'd1) : close_count[3:0];

  assign close_complete = (close_count != 5'd0) & (line_markers != 5'd0);

  always_comb begin
    solver_choice = '0;
    for (int solver = SOLVERS - 1; solver >= 0; solver--) begin
      if (solver_idle[solver]) begin
        solver_choice = '0;
        solver_choice[solver] = 1'b1;
      end
    end
  end

  // a solver still shows idle in the cycle of its start pulse
  assign dispatch = close_complete & (|solver_idle) & ~(|solver_start);

  assign line_marker_taken = dispatch;

  logic close_queue_clk;

  ra_clock_gate u_close_queue_gate (
    .clk     (clk),
    .enable  (close_push | dispatch),
    .scan_en (scan_en),
    .gclk    (close_queue_clk)
  );

  always_ff @(posedge close_queue_clk) begin
    for (int index = 0; index < 16; index++) begin
      if (close_push && close_push_index == 4'(index)) begin
        close_queue[index] <= stage_region;
      end else if (dispatch && index < 15) begin
        close_queue[index] <= close_queue[(index + 1) % 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_count <= '0;
      sequence_count <= '0;
      solver_start <= '0;
    end else begin
      if (dispatch) begin
        sequence_count <= sequence_count + 8'd1;
      end
      close_count <= close_count + 5'(close_push) - 5'(dispatch);
      solver_start <= dispatch ? solver_choice : '0;
    end
  end

  ra_clock_gate u_close_info_gate (
    .clk     (clk),
    .enable  (dispatch),
    .scan_en (scan_en),
    .gclk    (close_info_clk)
  );

  always_ff @(posedge close_info_clk) begin
    close_info.region <= close_head;
    close_info.sequence_number <= sequence_count;
    close_info.spare_rows <= spare_rows_table[close_head];
    close_info.spare_columns <= spare_columns_table[close_head];
    close_info.cause <= cause_table[close_head];
    close_info.stored <= stored_table[close_head];
    close_info.cluster_count <= cluster_table[close_head];
    close_info.singles_count <= singles_table[close_head];
    close_info.line_count <= line_table[close_head];
  end

  // counter clear, one region a bank at a time
  logic [3:0] clear_busy;

  always_comb begin
    clear_taken_region = '0;
    clear_done_region = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_clear_done[bank]) begin
        clear_done_region[{bank_clear_region_high[bank], 2'(bank)}] = 1'b1;
      end
      if (!clear_busy[bank]) begin
        for (int high = 3; high >= 0; high--) begin
          if (clear_pending[4 * high + bank]) begin
            for (int other = 0; other < 4; other++) begin
              clear_taken_region[4 * other + bank] = 1'b0;
            end
            clear_taken_region[4 * high + bank] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= '0;
      bank_clear_request <= '0;
      bank_clear_region_high <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_clear_request[bank] <= 1'b0;
        if (bank_clear_done[bank]) begin
          clear_busy[bank] <= 1'b0;
        end
        for (int high = 0; high < 4; high++) begin
          if (clear_taken_region[4 * high + bank]) begin
            bank_clear_request[bank] <= 1'b1;
            bank_clear_region_high[bank] <= 2'(high);
            clear_busy[bank] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
