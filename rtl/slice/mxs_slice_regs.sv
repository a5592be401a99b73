// Slice registers

module mxs_slice_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  output logic [31:0] reg_rdata,

  input  logic        cell_accepted,
  input  logic        cell_sent,
  input  logic        drop_crc,
  input  logic        drop_format,
  input  logic [3:0]  parity_errors,
  input  logic [7:0]  free_count
);

  localparam logic [3:0] CELLS_ACCEPTED = 4'd0;
  localparam logic [3:0] CELLS_SENT     = 4'd1;
  localparam logic [3:0] DROPS_CRC      = 4'd2;
  localparam logic [3:0] DROPS_FORMAT   = 4'd3;
  localparam logic [3:0] PARITY_ERRORS  = 4'd4;
  localparam logic [3:0] BUFFER_FREE    = 4'd5;

  logic        accepted_q;
  logic        sent_q;
  logic        drop_crc_q;
  logic        drop_format_q;
  logic [3:0]  parity_q;
  logic        access_valid_q;
  logic        access_write_q;
  logic [3:0]  access_address_q;
  logic        clear_accepted;
  logic        clear_sent;
  logic        clear_drop_crc;
  logic        clear_drop_format;
  logic        clear_parity;
  logic [31:0] accepted_count;
  logic [31:0] sent_count;
  logic [31:0] drop_crc_count;
  logic [31:0] drop_format_count;
  logic [31:0] parity_count;
  logic [31:0] read_value;
  logic        rdata_load;
  logic        rdata_clk;
  logic [31:0] rdata_q;

  // Register events ahead of the 32-bit adders
  always_ff @(posedge clk) begin
    accepted_q    <= !reset & cell_accepted;
    sent_q        <= !reset & cell_sent;
    drop_crc_q    <= !reset & drop_crc;
    drop_format_q <= !reset & drop_format;
    parity_q      <= reset ? 4'd0 : parity_errors;
  end

  // Take the access
  always_ff @(posedge clk) begin
    access_valid_q   <= !reset & reg_valid;
    access_write_q   <= reg_write;
    access_address_q <= reg_addr;
  end

  // Writes clear counters
  assign clear_accepted    = access_valid_q & access_write_q & (access_address_q == CELLS_ACCEPTED);
  assign clear_sent        = access_valid_q & access_write_q & (access_address_q == CELLS_SENT);
  assign clear_drop_crc    = access_valid_q & access_write_q & (access_address_q == DROPS_CRC);
  assign clear_drop_format = access_valid_q & access_write_q & (access_address_q == DROPS_FORMAT);
  assign clear_parity      = access_valid_q & access_write_q & (access_address_q == PARITY_ERRORS);

  mxs_slice_counter u_accepted (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .step    (accepted_q),
    .clear   (clear_accepted),
    .value   (accepted_count)
  );

  mxs_slice_counter u_sent (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .step    (sent_q),
    .clear   (clear_sent),
    .value   (sent_count)
  );

  mxs_slice_counter u_drop_crc (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .step    (drop_crc_q),
    .clear   (clear_drop_crc),
    .value   (drop_crc_count)
  );

  mxs_slice_counter u_drop_format (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .step    (drop_format_q),
    .clear   (clear_drop_format),
    .value   (drop_format_count)
  );

  mxs_slice_counter #(
    .STEP_WIDTH (4)
  ) u_parity (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .step    (parity_q),
    .clear   (clear_parity),
    .value   (parity_count)
  );

  // Reads return the value in the cycle after the access
  always_comb begin
    case (access_address_q)
      CELLS_ACCEPTED: read_value = accepted_count;
      CELLS_SENT:     read_value = sent_count;
      DROPS_CRC:      read_value = drop_crc_count;
      DROPS_FORMAT:   read_value = drop_format_count;
      PARITY_ERRORS:  read_value = parity_count;
      BUFFER_FREE:    read_value = {24'd0, free_count};
      default:        read_value = 32'd0;
    endcase
  end

  assign rdata_load = (access_valid_q & !access_write_q) | reset;

  mxs_clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (reset)
      rdata_q <= 32'd0;
    else
      rdata_q <= read_value;
  end

  assign reg_rdata = rdata_q;

endmodule
