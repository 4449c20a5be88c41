module ra_axi_regs (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // address bits 1:0, the upper strobes and most data bits select nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        cfg_enable,
  output logic [2:0]  cfg_spare_rows,
  output logic [3:0]  cfg_spare_columns,

  input  logic        core_in_reset,
  input  logic        status_init_done,
  input  logic        status_busy,
  input  logic [15:0] status_open,
  input  logic [31:0] count_words,
  input  logic [31:0] count_sessions,
  input  logic [31:0] count_unrepairable,
  input  logic [31:0] count_field_errors
);

  // register word addresses
  localparam logic [9:0] ADDRESS_CTRL = 10'h000;
  localparam logic [9:0] ADDRESS_SPARES = 10'h001;
  localparam logic [9:0] ADDRESS_ID = 10'h002;
  localparam logic [9:0] ADDRESS_STATUS = 10'h004;
  localparam logic [9:0] ADDRESS_WORDS = 10'h005;
  localparam logic [9:0] ADDRESS_SESSIONS = 10'h006;
  localparam logic [9:0] ADDRESS_UNREPAIRABLE = 10'h007;
  localparam logic [9:0] ADDRESS_FIELD_ERRORS = 10'h008;

  localparam logic [31:0] ID_VALUE = 32'h4452_0101;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [2:0] MAX_SPARE_ROWS = 3'd4;
  localparam logic [3:0] MAX_SPARE_COLUMNS = 4'd8;

  logic       enable_q;
  logic [2:0] spare_rows_q;
  logic [3:0] spare_columns_q;

  logic        write_ready_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        read_ready_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;

  // write channel
  // Address and data ready rise together for one cycle once both are
  // offered, so the two handshakes always complete at one edge.
  logic [9:0] write_address;
  logic       write_fire;
  logic       write_ctrl;
  logic       write_spares;
  logic [2:0] written_rows;
  logic [3:0] written_columns;

  assign write_address = s_axi_awaddr[11:2];
  assign write_fire = write_ready_q & s_axi_awvalid & s_axi_wvalid;
  assign write_ctrl = write_fire & (write_address == ADDRESS_CTRL);
  assign write_spares = write_fire & (write_address == ADDRESS_SPARES);

  // clamp spare counts
  always_comb begin
    written_rows = s_axi_wdata[2:0];
    if (s_axi_wdata[2:0] > MAX_SPARE_ROWS) begin
      written_rows = MAX_SPARE_ROWS;
    end
    written_columns = s_axi_wdata[11:8];
    if (s_axi_wdata[11:8] > MAX_SPARE_COLUMNS) begin
      written_columns = MAX_SPARE_COLUMNS;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      write_ready_q <= 1'b0;
      bvalid_q <= 1'b0;
    end else begin
      write_ready_q <= s_axi_awvalid & s_axi_wvalid & ~write_ready_q & ~bvalid_q;
      if (write_fire) begin
        bvalid_q <= 1'b1;
      end else if (s_axi_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      bresp_q <= RESP_OKAY;
    end else if (write_fire) begin
      if (write_ctrl || write_spares) begin
        bresp_q <= RESP_OKAY;
      end else begin
        bresp_q <= RESP_SLVERR;
      end
    end
  end

  // configuration registers
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      enable_q <= 1'b1;
      spare_rows_q <= MAX_SPARE_ROWS;
      spare_columns_q <= MAX_SPARE_COLUMNS;
    end else begin
      if (write_ctrl && s_axi_wstrb[0]) begin
        enable_q <= s_axi_wdata[0];
      end
      if (write_spares && s_axi_wstrb[0]) begin
        spare_rows_q <= written_rows;
      end
      if (write_spares && s_axi_wstrb[1]) begin
        spare_columns_q <= written_columns;
      end
    end
  end

  // read channel
  logic [9:0]  read_address;
  logic        read_fire;
  logic        read_core;
  logic [31:0] read_value;

  assign read_address = s_axi_araddr[11:2];
  assign read_fire = read_ready_q & s_axi_arvalid;

  always_comb begin
    read_value = '0;
    read_core = 1'b0;
    case (read_address)
      ADDRESS_CTRL: begin
        read_value[0] = enable_q;
      end
      ADDRESS_SPARES: begin
        read_value[2:0] = spare_rows_q;
        read_value[11:8] = spare_columns_q;
      end
      ADDRESS_ID: begin
        read_value = ID_VALUE;
      end
      ADDRESS_STATUS: begin
        read_core = 1'b1;
        read_value[0] = status_init_done;
        read_value[1] = status_busy;
        read_value[19:4] = status_open;
      end
      ADDRESS_WORDS: begin
        read_core = 1'b1;
        read_value = count_words;
      end
      ADDRESS_SESSIONS: begin
        read_core = 1'b1;
        read_value = count_sessions;
      end
      ADDRESS_UNREPAIRABLE: begin
        read_core = 1'b1;
        read_value = count_unrepairable;
      end
      ADDRESS_FIELD_ERRORS: begin
        read_core = 1'b1;
        read_value = count_field_errors;
      end
      // any other offset reads zero with OKAY
      default: begin
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      read_ready_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      read_ready_q <= s_axi_arvalid & ~read_ready_q & ~rvalid_q;
      if (read_fire) begin
        rvalid_q <= 1'b1;
      end else if (s_axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  // read data and response
  logic read_clock;

  ra_clock_gate u_read_gate (
    .clk     (axi_clk),
    .enable  (read_fire | ~rst_n),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  // core registers answer SLVERR and zero while the core is in reset; a
  // read of an offset that maps no register answers OKAY and zero
  always_ff @(posedge read_clock) begin
    if (!rst_n) begin
      rresp_q <= RESP_OKAY;
      rdata_q <= '0;
    end else if (read_core && core_in_reset) begin
      rresp_q <= RESP_SLVERR;
      rdata_q <= '0;
    end else begin
      rresp_q <= RESP_OKAY;
      rdata_q <= read_value;
    end
  end

  assign s_axi_awready = write_ready_q;
  assign s_axi_wready = write_ready_q;
  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = bresp_q;
  assign s_axi_arready = read_ready_q;
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rresp = rresp_q;
  assign s_axi_rdata = rdata_q;

  assign cfg_enable = enable_q;
  assign cfg_spare_rows = spare_rows_q;
  assign cfg_spare_columns = spare_columns_q;

endmodule
