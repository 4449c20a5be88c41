module ra_matcher (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       active,
  input  logic       clear,
  input  logic       load,
  input  logic [9:0] load_row,
  input  logic [9:0] load_column,
  input  logic       line_clear,
  input  logic       line_direction,
  input  logic [9:0] line_address,
  input  logic       step,
  input  logic       step_column,
  input  logic       scan,
  output logic       select_valid,
  output logic [9:0] select_row,
  output logic [9:0] select_column,
  output logic       count_busy,
  output logic       count_valid,
  output logic [9:0] count_row,
  output logic [9:0] count_column,
  output logic [6:0] row_count,
  output logic [6:0] column_count
);

  localparam int ENTRIES = 64;
  localparam int LEVELS = 6;

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] valid_next;
  logic [ENTRIES-1:0] pending_next;
  logic [9:0]         entry_row [ENTRIES];
  logic [9:0]         entry_column [ENTRIES];
  logic [6:0]         load_index;
  logic [ENTRIES-1:0] load_select;

  // entry storage, written in load order
  always_ff @(posedge clk) begin
    if (clear) begin
      load_index <= '0;
    end else if (load && !load_index[6]) begin
      load_index <= load_index + 7'd1;
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    logic       entry_clk;
    logic [9:0] row_q;
    logic [9:0] column_q;

    assign load_select[i] = load && load_index == 7'(i);

    ra_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (load_select[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      row_q <= load_row;
      column_q <= load_column;
    end

    assign entry_row[i] = row_q;
    assign entry_column[i] = column_q;
  end

  // lowest pending entry, priority tree
  // each node passes on its lower half when that half holds a pending entry, so
  // the selected row and bit-column come out after six mux levels
  for (genvar level = 0; level <= LEVELS; level++) begin : gen_tree
    localparam int WIDTH = ENTRIES >> level;

    logic [WIDTH-1:0] any;
    logic [WIDTH-1:0] chosen;
    logic [9:0]       row [WIDTH];
    logic [9:0]       column [WIDTH];

    if (level == 0) begin : gen_leaf
      assign any = pending;
      for (genvar n = 0; n < WIDTH; n++) begin : gen_entry
        assign row[n] = entry_row[n];
        assign column[n] = entry_column[n];
      end
    end else begin : gen_node
      for (genvar n = 0; n < WIDTH; n++) begin : gen_pair
        logic low;

        assign low = gen_tree[level-1].any[2*n];
        assign any[n] = low | gen_tree[level-1].any[2*n+1];
        assign row[n] = low ? gen_tree[level-1].row[2*n] : gen_tree[level-1].row[2*n+1];
        assign column[n] = low ? gen_tree[level-1].column[2*n] : gen_tree[level-1].column[2*n+1];
      end
    end

    // path from the root to the selected entry, used by the scan
    if (level == LEVELS) begin : gen_root
      assign chosen = 1'b1;
    end else begin : gen_branch
      for (genvar n = 0; n < WIDTH; n++) begin : gen_side
        if (n % 2 == 0) begin : gen_low
          assign chosen[n] = gen_tree[level+1].chosen[n/2] & any[n];
        end else begin : gen_high
          assign chosen[n] = gen_tree[level+1].chosen[n/2] & ~any[n-1];
        end
      end
    end
  end

  logic [ENTRIES-1:0] onehot;

  assign select_valid = gen_tree[LEVELS].any[0];
  assign select_row = gen_tree[LEVELS].row[0];
  assign select_column = gen_tree[LEVELS].column[0];
  assign onehot = gen_tree[0].chosen & pending;

  // line compare, shared by clear and count
  logic       scan_valid_q;
  logic [9:0] scan_row_q;
  logic [9:0] scan_column_q;
  logic [9:0] row_operand;
  logic [9:0] column_operand;
  logic       compare_column;
  logic       kill_row;
  logic       kill_column;
  logic [ENTRIES-1:0] row_hit;
  logic [ENTRIES-1:0] column_hit;
  logic [ENTRIES-1:0] cut;

  assign row_operand = ({10{scan_valid_q}} & scan_row_q)
                     | ({10{step}} & select_row)
                     | ({10{line_clear}} & line_address);
  assign column_operand = ({10{scan_valid_q}} & scan_column_q)
                        | ({10{step}} & select_column)
                        | ({10{line_clear}} & line_address);
  assign compare_column = step ? step_column : line_direction;
  assign kill_row = (step | line_clear) & ~compare_column;
  assign kill_column = (step | line_clear) & compare_column;

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_compare
    assign row_hit[i] = entry_row[i] == row_operand;
    assign column_hit[i] = entry_column[i] == column_operand;
    assign cut[i] = (kill_row & row_hit[i]) | (kill_column & column_hit[i]);
  end

  // valid and pending vectors
  // pending follows valid except during a scan, where it drops each entry once
  // it has been counted, so one select tree serves both the matching step and
  // the reclassify scan
  logic [ENTRIES-1:0] hold_valid;
  logic [ENTRIES-1:0] hold_pending;
  logic [ENTRIES-1:0] fresh;

  assign hold_valid = clear ? '0 : valid;
  assign hold_pending = scan ? pending & ~onehot : hold_valid;
  assign fresh = clear || scan ? '0 : load_select;
  assign valid_next = (hold_valid & ~cut) | fresh;
  assign pending_next = (hold_pending & ~cut) | fresh;

  logic vector_clk;

  ra_clock_gate u_vector_gate (
    .clk     (clk),
    .enable  (active | clear),
    .scan_en (scan_en),
    .gclk    (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    valid <= valid_next;
    pending <= pending_next;
  end

  // count pipeline
  // the compare stage registers only the hit vectors, because its comparators
  // also carry the matching loop, and the popcount is split over two stages
  localparam int GROUPS = ENTRIES / 8;

  logic       scan_clk;
  logic       match_valid_q;
  logic       match_clk;
  logic [ENTRIES-1:0] row_match_q;
  logic [ENTRIES-1:0] column_match_q;
  logic [9:0] match_row_q;
  logic [9:0] match_column_q;
  logic       part_valid_q;
  logic       part_clk;
  logic [GROUPS-1:0][3:0] row_part_q;
  logic [GROUPS-1:0][3:0] column_part_q;
  logic [9:0] part_row_q;
  logic [9:0] part_column_q;
  logic       count_clk;
  logic       count_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_valid_q <= 1'b0;
      match_valid_q <= 1'b0;
      part_valid_q <= 1'b0;
      count_valid_q <= 1'b0;
    end else begin
      scan_valid_q <= scan & select_valid;
      match_valid_q <= scan_valid_q;
      part_valid_q <= match_valid_q;
      count_valid_q <= part_valid_q;
    end
  end

  ra_clock_gate u_scan_gate (
    .clk     (clk),
    .enable  (scan),
    .scan_en (scan_en),
    .gclk    (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    scan_row_q <= select_row;
    scan_column_q <= select_column;
  end

  function automatic logic [3:0] count_eight(input logic [7:0] bits);
    logic [1:0] pair [4];
    logic [2:0] quad [2];
    for (int i = 0; i < 4; i++) begin
      pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    end
    return {1'b0, quad[0]} + {1'b0, quad[1]};
  endfunction

  function automatic logic [6:0] add_parts(input logic [GROUPS-1:0][3:0] part);
    logic [4:0] pair [4];
    logic [5:0] quad [2];
    for (int i = 0; i < 4; i++) begin
      pair[i] = {1'b0, part[2*i]} + {1'b0, part[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    end
    return {1'b0, quad[0]} + {1'b0, quad[1]};
  endfunction

  ra_clock_gate u_match_gate (
    .clk     (clk),
    .enable  (scan_valid_q),
    .scan_en (scan_en),
    .gclk    (match_clk)
  );

  always_ff @(posedge match_clk) begin
    row_match_q <= row_hit & valid;
    column_match_q <= column_hit & valid;
    match_row_q <= scan_row_q;
    match_column_q <= scan_column_q;
  end

  ra_clock_gate u_part_gate (
    .clk     (clk),
    .enable  (match_valid_q),
    .scan_en (scan_en),
    .gclk    (part_clk)
  );

  always_ff @(posedge part_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      row_part_q[g] <= count_eight(row_match_q[8*g +: 8]);
      column_part_q[g] <= count_eight(column_match_q[8*g +: 8]);
    end
    part_row_q <= match_row_q;
    part_column_q <= match_column_q;
  end

  ra_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (part_valid_q),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    row_count <= add_parts(row_part_q);
    column_count <= add_parts(column_part_q);
    count_row <= part_row_q;
    count_column <= part_column_q;
  end

  assign count_valid = count_valid_q;
  assign count_busy = scan_valid_q | match_valid_q | part_valid_q | count_valid_q;

endmodule
