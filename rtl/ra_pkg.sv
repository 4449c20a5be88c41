package ra_pkg;

  // list select on the solver read port
  localparam logic [1:0] LIST_CLUSTER = 2'd0;
  localparam logic [1:0] LIST_SINGLES = 2'd1;
  localparam logic [1:0] LIST_LINE = 2'd2;

  // status causes; code 2 is not raised
  localparam logic [2:0] CAUSE_NONE = 3'd0;
  localparam logic [2:0] CAUSE_ROWS = 3'd1;
  localparam logic [2:0] CAUSE_SINGLES = 3'd3;
  localparam logic [2:0] CAUSE_STORED = 3'd4;
  localparam logic [2:0] CAUSE_EXHAUSTED = 3'd5;

  // assignment reasons
  localparam logic [1:0] REASON_MUST = 2'd1;
  localparam logic [1:0] REASON_MOST = 2'd2;
  localparam logic [1:0] REASON_SINGLE = 2'd3;

  typedef struct packed {
    logic [3:0] region;
    logic [7:0] sequence_number;
    logic [2:0] spare_rows;
    logic [3:0] spare_columns;
    logic [2:0] cause;
    logic [6:0] stored;
    logic [6:0] cluster_count;
    logic [4:0] singles_count;
    logic [4:0] line_count;
  } close_info_t;

endpackage
