module ra_list_store
  import ra_pkg::*;
#(
  parameter int SOLVERS = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [3:0]                 cluster_write,
  input  logic [3:0][7:0]            cluster_write_address,
  input  logic [3:0][31:0]           cluster_write_data,
  input  logic                       singles_write,
  input  logic [7:0]                 singles_write_address,
  input  logic [31:0]                singles_write_data,
  input  logic                       line_write,
  input  logic [7:0]                 line_write_address,
  input  logic [33:0]                line_write_data,

  input  logic [SOLVERS-1:0]         read_request,
  input  logic [SOLVERS-1:0][1:0]    read_list,
  input  logic [SOLVERS-1:0][1:0]    read_bank,
  input  logic [SOLVERS-1:0][7:0]    read_address,
  output logic [SOLVERS-1:0]         read_grant,
  output logic [SOLVERS-1:0]         read_data_valid,
  output logic [33:0]                read_data
);

  // macros 0 to 3 are the cluster lists, 4 the singles list and 5 the line list
  localparam int MACROS = 6;
  localparam int SINGLES_MACRO = 4;
  localparam int LINE_MACRO = 5;

  logic [MACROS-1:0]               macro_write;
  logic [SOLVERS-1:0][MACROS-1:0]  target;
  logic [SOLVERS-1:0]              eligible;
  logic [MACROS-1:0]               macro_read;
  logic [7:0]                      granted_address;
  logic [MACROS-1:0]               macro_ce;
  logic [MACROS-1:0][7:0]          macro_address;
  logic [MACROS-1:0][33:0]         macro_rdata;
  logic [MACROS-1:0]               read_macro1;
  logic [MACROS-1:0]               read_macro2;
  logic [SOLVERS-1:0]              read_solver1;
  logic [MACROS-1:0][33:0]         capture;

  assign macro_write = {line_write, singles_write, cluster_write};

  // read arbitration
  // One read a cycle, because the solvers share one data bus. A request
  // waits while its macro takes a queue write.
  for (genvar solver = 0; solver < SOLVERS; solver++) begin : gen_target
    always_comb begin
      case (read_list[solver])
        LIST_CLUSTER: target[solver] = MACROS'(1) << read_bank[solver];
        LIST_SINGLES: target[solver] = MACROS'(1) << SINGLES_MACRO;
        LIST_LINE: target[solver] = MACROS'(1) << LINE_MACRO;
        default: target[solver] = '0;
      endcase
    end

    assign eligible[solver] = read_request[solver] & (|(target[solver] & ~macro_write));
  end

  always_comb begin
    read_grant = '0;
    for (int solver = SOLVERS - 1; solver >= 0; solver--) begin
      if (eligible[solver]) begin
        read_grant = '0;
        read_grant[solver] = 1'b1;
      end
    end
  end

  always_comb begin
    macro_read = '0;
    granted_address = '0;
    for (int solver = 0; solver < SOLVERS; solver++) begin
      macro_read = macro_read | ({MACROS{read_grant[solver]}} & target[solver]);
      granted_address = granted_address | ({8{read_grant[solver]}} & read_address[solver]);
    end
  end

  // macro ports, writes first
  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      macro_ce[macro] = macro_write[macro] | macro_read[macro];
    end
    for (int cluster = 0; cluster < 4; cluster++) begin
      macro_address[cluster] = cluster_write[cluster] ? cluster_write_address[cluster] : granted_address;
    end
    macro_address[SINGLES_MACRO] = singles_write ? singles_write_address : granted_address;
    macro_address[LINE_MACRO] = line_write ? line_write_address : granted_address;
  end

  for (genvar cluster = 0; cluster < 4; cluster++) begin : gen_cluster
    logic [31:0] rdata;

    ra_sram_256x32 u_cluster_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (macro_ce[cluster]),
      .we      (cluster_write[cluster]),
      .addr    (macro_address[cluster]),
      .wdata   (cluster_write_data[cluster]),
      .rdata   (rdata)
    );

    assign macro_rdata[cluster] = {2'd0, rdata};
  end

  logic [31:0] singles_rdata;

  ra_sram_256x32 u_singles_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[SINGLES_MACRO]),
    .we      (singles_write),
    .addr    (macro_address[SINGLES_MACRO]),
    .wdata   (singles_write_data),
    .rdata   (singles_rdata)
  );

  assign macro_rdata[SINGLES_MACRO] = {2'd0, singles_rdata};

  ra_sram_256x34 u_line_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[LINE_MACRO]),
    .we      (line_write),
    .addr    (macro_address[LINE_MACRO]),
    .wdata   (line_write_data),
    .rdata   (macro_rdata[LINE_MACRO])
  );

  // read pipeline, data two cycles after the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_macro1 <= '0;
      read_macro2 <= '0;
      read_solver1 <= '0;
      read_data_valid <= '0;
    end else begin
      read_macro1 <= macro_read;
      read_macro2 <= read_macro1;
      read_solver1 <= read_grant;
      read_data_valid <= read_solver1;
    end
  end

  // capture beside each macro
  for (genvar macro = 0; macro < MACROS; macro++) begin : gen_capture
    logic capture_clk;

    ra_clock_gate u_capture_gate (
      .clk     (clk),
      .enable  (read_macro1[macro]),
      .scan_en (scan_en),
      .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture[macro] <= macro_rdata[macro];
    end
  end

  always_comb begin
    read_data = '0;
    for (int macro = 0; macro < MACROS; macro++) begin
      read_data = read_data | ({34{read_macro2[macro]}} & capture[macro]);
    end
  end

endmodule
