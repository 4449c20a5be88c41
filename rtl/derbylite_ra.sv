module derbylite_ra #(
  parameter int SOLVERS = 1
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic         fail_valid,
  output logic         fail_ready,
  input  logic [95:0]  fail_data,

  output logic         mrf_valid,
  output logic [82:0]  mrf_data,

  output logic         sol_valid,
  input  logic         sol_ready,
  output logic [63:0]  sol_data,

  input  logic [11:0]  s_axi_awaddr,
  // protection attributes and scan inputs are read by nothing in the RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   s_axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  import ra_pkg::*;

  // reset synchronizers
  logic core_reset_n;
  logic axi_reset_n;

  ra_reset_sync u_core_reset_sync (
    .clk          (clk),
    .reset_n      (rst_n),
    .sync_reset_n (core_reset_n)
  );

  ra_reset_sync u_axi_reset_sync (
    .clk          (axi_clk),
    .reset_n      (axi_rst_n),
    .sync_reset_n (axi_reset_n)
  );

  // configuration and status
  logic        cfg_enable;
  logic [2:0]  cfg_spare_rows;
  logic [3:0]  cfg_spare_columns;
  logic        status_init_done;
  logic [15:0] status_open;
  logic        classifier_busy;
  logic        output_busy;
  logic        status_busy;
  logic [31:0] count_words;
  logic [31:0] count_field_errors;
  logic [31:0] count_sessions;
  logic [31:0] count_unrepairable;

  logic        status_discard;

  assign status_busy = classifier_busy | output_busy | status_discard;

  // ingress to classifier
  logic        fail_ready_q;
  logic [3:0]  bank_init_done;
  logic [15:0] region_closed;
  logic        line_room;
  logic [3:0]  word_valid;
  logic [3:0]  word_region;
  logic [9:0]  word_row;
  logic [3:0]  word_column;
  logic [63:0] word_mask;
  logic        word_last;
  logic        word_first;
  logic [2:0]  word_spare_rows;
  logic [3:0]  word_spare_columns;

  ra_ingress u_ingress (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .fail_valid         (fail_valid),
    .fail_data          (fail_data),
    .fail_ready_q       (fail_ready_q),
    .cfg_enable         (cfg_enable),
    .cfg_spare_rows     (cfg_spare_rows),
    .cfg_spare_columns  (cfg_spare_columns),
    .bank_init_done     (bank_init_done),
    .region_open        (status_open),
    .region_closed      (region_closed),
    .line_room          (line_room),
    .word_valid         (word_valid),
    .word_region        (word_region),
    .word_row           (word_row),
    .word_column        (word_column),
    .word_mask          (word_mask),
    .word_last          (word_last),
    .word_first         (word_first),
    .word_spare_rows    (word_spare_rows),
    .word_spare_columns (word_spare_columns),
    .status_init_done   (status_init_done),
    .count_words        (count_words),
    .status_discard     (status_discard),
    .count_field_errors (count_field_errors)
  );

  // classifier, banks and lists
  logic [3:0]       bank_word_valid;
  logic [1:0]       bank_word_region_high;
  logic [9:0]       bank_word_row;
  logic [3:0]       bank_word_column;
  logic [63:0]      bank_word_mask;
  logic             bank_word_first;
  logic [2:0]       bank_word_spare_rows;
  logic [3:0]       bank_word_spare_columns;
  logic [3:0]       bank_result_valid;
  logic [3:0]       bank_result_row_flag;
  logic [3:0][63:0] bank_result_column_flags;
  logic [3:0][63:0] bank_result_stored;
  logic [3:0]       bank_result_single;
  logic [3:0]       bank_result_cause_rows;
  logic [3:0]       bank_clear_request;
  logic [3:0][1:0]  bank_clear_region_high;
  logic [3:0]       bank_clear_done;

  logic        mrf_valid_q;
  logic [82:0] mrf_data_q;

  logic [3:0]       cluster_write;
  logic [3:0][7:0]  cluster_write_address;
  logic [3:0][31:0] cluster_write_data;
  logic             singles_write;
  logic [7:0]       singles_write_address;
  logic [31:0]      singles_write_data;
  logic             line_write;
  logic [7:0]       line_write_address;
  logic [33:0]      line_write_data;

  logic [SOLVERS-1:0]      solver_idle;
  logic [SOLVERS-1:0]      solver_start;
  close_info_t             close_info;
  logic [SOLVERS-1:0]      solver_loaded;
  logic [SOLVERS-1:0][3:0] solver_region;

  ra_classifier #(
    .SOLVERS (SOLVERS)
  ) u_classifier (
    .clk                       (clk),
    .rst_n                     (core_reset_n),
    .scan_en                   (scan_en),
    .word_valid                (word_valid),
    .word_region               (word_region),
    .word_row                  (word_row),
    .word_column               (word_column),
    .word_mask                 (word_mask),
    .word_last                 (word_last),
    .word_first                (word_first),
    .word_spare_rows           (word_spare_rows),
    .word_spare_columns        (word_spare_columns),
    .region_closed             (region_closed),
    .line_room                 (line_room),
    .bank_word_valid           (bank_word_valid),
    .bank_word_region_high     (bank_word_region_high),
    .bank_word_row             (bank_word_row),
    .bank_word_column          (bank_word_column),
    .bank_word_mask            (bank_word_mask),
    .bank_word_first           (bank_word_first),
    .bank_word_spare_rows      (bank_word_spare_rows),
    .bank_word_spare_columns   (bank_word_spare_columns),
    .bank_result_valid         (bank_result_valid),
    .bank_result_row_flag      (bank_result_row_flag),
    .bank_result_column_flags  (bank_result_column_flags),
    .bank_result_stored        (bank_result_stored),
    .bank_result_single        (bank_result_single),
    .bank_result_cause_rows    (bank_result_cause_rows),
    .bank_clear_request        (bank_clear_request),
    .bank_clear_region_high    (bank_clear_region_high),
    .bank_clear_done           (bank_clear_done),
    .mrf_valid_q               (mrf_valid_q),
    .mrf_data                  (mrf_data_q),
    .cluster_write             (cluster_write),
    .cluster_write_address     (cluster_write_address),
    .cluster_write_data        (cluster_write_data),
    .singles_write             (singles_write),
    .singles_write_address     (singles_write_address),
    .singles_write_data        (singles_write_data),
    .line_write                (line_write),
    .line_write_address        (line_write_address),
    .line_write_data           (line_write_data),
    .solver_idle               (solver_idle),
    .solver_start              (solver_start),
    .close_info                (close_info),
    .solver_loaded             (solver_loaded),
    .solver_region             (solver_region),
    .status_open               (status_open),
    .status_busy               (classifier_busy)
  );

  ra_counter_bank u_bank0 (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .word_valid           (bank_word_valid[0]),
    .word_region_high     (bank_word_region_high),
    .word_row             (bank_word_row),
    .word_column          (bank_word_column),
    .word_mask            (bank_word_mask),
    .word_first           (bank_word_first),
    .word_spare_rows      (bank_word_spare_rows),
    .word_spare_columns   (bank_word_spare_columns),
    .result_valid         (bank_result_valid[0]),
    .result_row_flag      (bank_result_row_flag[0]),
    .result_column_flags  (bank_result_column_flags[0]),
    .result_stored        (bank_result_stored[0]),
    .result_single        (bank_result_single[0]),
    .result_cause_rows    (bank_result_cause_rows[0]),
    .clear_request        (bank_clear_request[0]),
    .clear_region_high    (bank_clear_region_high[0]),
    .clear_done           (bank_clear_done[0]),
    .init_done            (bank_init_done[0])
  );

  ra_counter_bank u_bank1 (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .word_valid           (bank_word_valid[1]),
    .word_region_high     (bank_word_region_high),
    .word_row             (bank_word_row),
    .word_column          (bank_word_column),
    .word_mask            (bank_word_mask),
    .word_first           (bank_word_first),
    .word_spare_rows      (bank_word_spare_rows),
    .word_spare_columns   (bank_word_spare_columns),
    .result_valid         (bank_result_valid[1]),
    .result_row_flag      (bank_result_row_flag[1]),
    .result_column_flags  (bank_result_column_flags[1]),
    .result_stored        (bank_result_stored[1]),
    .result_single        (bank_result_single[1]),
    .result_cause_rows    (bank_result_cause_rows[1]),
    .clear_request        (bank_clear_request[1]),
    .clear_region_high    (bank_clear_region_high[1]),
    .clear_done           (bank_clear_done[1]),
    .init_done            (bank_init_done[1])
  );

  ra_counter_bank u_bank2 (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .word_valid           (bank_word_valid[2]),
    .word_region_high     (bank_word_region_high),
    .word_row             (bank_word_row),
    .word_column          (bank_word_column),
    .word_mask            (bank_word_mask),
    .word_first           (bank_word_first),
    .word_spare_rows      (bank_word_spare_rows),
    .word_spare_columns   (bank_word_spare_columns),
    .result_valid         (bank_result_valid[2]),
    .result_row_flag      (bank_result_row_flag[2]),
    .result_column_flags  (bank_result_column_flags[2]),
    .result_stored        (bank_result_stored[2]),
    .result_single        (bank_result_single[2]),
    .result_cause_rows    (bank_result_cause_rows[2]),
    .clear_request        (bank_clear_request[2]),
    .clear_region_high    (bank_clear_region_high[2]),
    .clear_done           (bank_clear_done[2]),
    .init_done            (bank_init_done[2])
  );

  ra_counter_bank u_bank3 (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .word_valid           (bank_word_valid[3]),
    .word_region_high     (bank_word_region_high),
    .word_row             (bank_word_row),
    .word_column          (bank_word_column),
    .word_mask            (bank_word_mask),
    .word_first           (bank_word_first),
    .word_spare_rows      (bank_word_spare_rows),
    .word_spare_columns   (bank_word_spare_columns),
    .result_valid         (bank_result_valid[3]),
    .result_row_flag      (bank_result_row_flag[3]),
    .result_column_flags  (bank_result_column_flags[3]),
    .result_stored        (bank_result_stored[3]),
    .result_single        (bank_result_single[3]),
    .result_cause_rows    (bank_result_cause_rows[3]),
    .clear_request        (bank_clear_request[3]),
    .clear_region_high    (bank_clear_region_high[3]),
    .clear_done           (bank_clear_done[3]),
    .init_done            (bank_init_done[3])
  );

  // list store
  logic [SOLVERS-1:0]      read_request;
  logic [SOLVERS-1:0][1:0] read_list;
  logic [SOLVERS-1:0][1:0] read_bank;
  logic [SOLVERS-1:0][7:0] read_address;
  logic [SOLVERS-1:0]      read_grant;
  logic [SOLVERS-1:0]      read_data_valid;
  logic [33:0]             read_data;

  ra_list_store #(
    .SOLVERS (SOLVERS)
  ) u_list_store (
    .clk                   (clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .cluster_write         (cluster_write),
    .cluster_write_address (cluster_write_address),
    .cluster_write_data    (cluster_write_data),
    .singles_write         (singles_write),
    .singles_write_address (singles_write_address),
    .singles_write_data    (singles_write_data),
    .line_write            (line_write),
    .line_write_address    (line_write_address),
    .line_write_data       (line_write_data),
    .read_request          (read_request),
    .read_list             (read_list),
    .read_bank             (read_bank),
    .read_address          (read_address),
    .read_grant            (read_grant),
    .read_data_valid       (read_data_valid),
    .read_data             (read_data)
  );

  // solvers
  logic [SOLVERS-1:0]       solver_out_valid;
  logic [SOLVERS-1:0]       solver_out_ready;
  logic [SOLVERS-1:0][63:0] solver_out_data;

  for (genvar i = 0; i < SOLVERS; i++) begin : gen_solver
    ra_solver u_solver (
      .clk             (clk),
      .rst_n           (core_reset_n),
      .scan_en         (scan_en),
      .idle            (solver_idle[i]),
      .start           (solver_start[i]),
      .close_info      (close_info),
      .loaded          (solver_loaded[i]),
      .region          (solver_region[i]),
      .read_request    (read_request[i]),
      .read_list       (read_list[i]),
      .read_bank       (read_bank[i]),
      .read_address    (read_address[i]),
      .read_grant      (read_grant[i]),
      .read_data_valid (read_data_valid[i]),
      .read_data       (read_data),
      .out_valid       (solver_out_valid[i]),
      .out_ready       (solver_out_ready[i]),
      .out_data        (solver_out_data[i])
    );
  end

  // solution output
  logic        sol_valid_q;
  logic [63:0] sol_data_q;

  ra_solution_out #(
    .SOLVERS (SOLVERS)
  ) u_solution_out (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .solver_start       (solver_start),
    .in_valid           (solver_out_valid),
    .in_ready           (solver_out_ready),
    .in_data            (solver_out_data),
    .sol_valid_q        (sol_valid_q),
    .sol_ready          (sol_ready),
    .sol_data           (sol_data_q),
    .busy               (output_busy),
    .count_sessions     (count_sessions),
    .count_unrepairable (count_unrepairable)
  );

  // axi4-lite registers
  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        arready_q;
  logic        rvalid_q;

  ra_axi_regs u_axi_regs (
    .axi_clk            (axi_clk),
    .rst_n              (axi_reset_n),
    .scan_en            (scan_en),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (awready_q),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (wready_q),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (bvalid_q),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (arready_q),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (rvalid_q),
    .s_axi_rready       (s_axi_rready),
    .cfg_enable         (cfg_enable),
    .cfg_spare_rows     (cfg_spare_rows),
    .cfg_spare_columns  (cfg_spare_columns),
    .core_in_reset      (~core_reset_n),
    .status_init_done   (status_init_done),
    .status_busy        (status_busy),
    .status_open        (status_open),
    .count_words        (count_words),
    .count_sessions     (count_sessions),
    .count_unrepairable (count_unrepairable),
    .count_field_errors (count_field_errors)
  );

  // port gating
  // Ready and valid fall with the synchronized reset, one edge ahead of the
  // flops that it clears. Data is gated with them so that it reads zero
  // whenever its valid is low.
  assign fail_ready = fail_ready_q & core_reset_n;
  assign mrf_valid = mrf_valid_q & core_reset_n;
  assign mrf_data = mrf_data_q & {83{core_reset_n}};
  assign sol_valid = sol_valid_q & core_reset_n;
  assign sol_data = sol_data_q & {64{core_reset_n}};

  assign s_axi_awready = awready_q & axi_reset_n;
  assign s_axi_wready = wready_q & axi_reset_n;
  assign s_axi_bvalid = bvalid_q & axi_reset_n;
  assign s_axi_arready = arready_q & axi_reset_n;
  assign s_axi_rvalid = rvalid_q & axi_reset_n;

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
