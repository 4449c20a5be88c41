module ra_solution_out #(
  parameter int SOLVERS = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [SOLVERS-1:0]       solver_start,
  input  logic [SOLVERS-1:0]       in_valid,
  output logic [SOLVERS-1:0]       in_ready,
  input  logic [SOLVERS-1:0][63:0] in_data,
  output logic                     sol_valid_q,
  input  logic                     sol_ready,
  output logic [63:0]              sol_data,
  output logic                     busy,
  output logic [31:0]              count_sessions,
  output logic [31:0]              count_unrepairable
);

  // every session waiting here is either in progress in its solver or has its
  // status word in that solver's 16-word output fifo, so 17 a solver is the bound
  localparam int SOLVER_FIFO_DEPTH = 16;
  localparam int QUEUE_DEPTH = SOLVERS * (SOLVER_FIFO_DEPTH + 1);
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int INDEX_BITS = SOLVERS > 1 ? $clog2(SOLVERS) : 1;

  // close order queue of solver indices
  logic [INDEX_BITS-1:0]   queue [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] queue_write;
  logic [POINTER_BITS-1:0] queue_read;
  logic [POINTER_BITS:0]   queue_count;
  logic                    queue_valid;
  logic [INDEX_BITS-1:0]   start_index;
  logic                    push;
  logic                    pop;
  logic [INDEX_BITS-1:0]   head;

  always_comb begin
    start_index = '0;
    for (int i = 0; i < SOLVERS; i++) begin
      if (solver_start[i]) begin
        start_index = INDEX_BITS'(i);
      end
    end
  end

  assign push = |solver_start;
  assign queue_valid = queue_count != '0;
  assign head = queue[queue_read];

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_write] <= start_index;
    end
  end

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) begin
      return '0;
    end
    return pointer + POINTER_BITS'(1);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_write <= advance(queue_write);
      end
      if (pop) begin
        queue_read <= advance(queue_read);
      end
      queue_count <= queue_count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  // head solver input
  logic        skid_valid;
  logic        head_valid;
  logic [63:0] head_data;
  logic        accept;

  always_comb begin
    head_valid = 1'b0;
    head_data = '0;
    for (int i = 0; i < SOLVERS; i++) begin
      in_ready[i] = queue_valid && !skid_valid && head == INDEX_BITS'(i);
      if (head == INDEX_BITS'(i)) begin
        head_valid = in_valid[i];
        head_data = in_data[i];
      end
    end
  end

  assign accept = queue_valid && head_valid && !skid_valid;
  assign pop = accept && head_data[12];

  // two-entry output buffer
  logic        main_valid;
  logic [63:0] main_data;
  logic [63:0] skid_data;
  logic        main_free;
  logic        main_clk;
  logic        skid_clk;

  assign main_free = !main_valid || sol_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_free) begin
      main_valid <= skid_valid || accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  ra_clock_gate u_main_gate (
    .clk     (clk),
    .enable  (main_free || !rst_n),
    .scan_en (scan_en),
    .gclk    (main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (!rst_n) begin
      main_data <= '0;
    end else if (skid_valid) begin
      main_data <= skid_data;
    end else if (accept) begin
      main_data <= head_data;
    end else begin
      main_data <= '0;
    end
  end

  ra_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= head_data;
  end

  assign sol_valid_q = main_valid;
  assign sol_data = main_data;
  assign busy = queue_valid || main_valid || skid_valid;

  // status word counters
  logic status_sent;
  logic failed_sent;
  logic sessions_clk;
  logic unrepairable_clk;

  assign status_sent = main_valid && sol_ready && main_data[12];
  assign failed_sent = status_sent && !main_data[13];

  ra_clock_gate u_sessions_gate (
    .clk     (clk),
    .enable  (status_sent || !rst_n),
    .scan_en (scan_en),
    .gclk    (sessions_clk)
  );

  always_ff @(posedge sessions_clk) begin
    if (!rst_n) begin
      count_sessions <= '0;
    end else begin
      count_sessions <= count_sessions + 32'd1;
    end
  end

  ra_clock_gate u_unrepairable_gate (
    .clk     (clk),
    .enable  (failed_sent || !rst_n),
    .scan_en (scan_en),
    .gclk    (unrepairable_clk)
  );

  always_ff @(posedge unrepairable_clk) begin
    if (!rst_n) begin
      count_unrepairable <= '0;
    end else begin
      count_unrepairable <= count_unrepairable + 32'd1;
    end
  end

endmodule
