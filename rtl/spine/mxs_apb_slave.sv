// APB slave on pclk

module mxs_apb_slave (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        bridge_request,
  output logic [9:0]  bridge_address,
  output logic        bridge_write,
  output logic [7:0]  bridge_wdata,
  input  logic        bridge_acknowledge,
  input  logic        bridge_error,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_reset_status
);

  logic        apb_reset_n;
  logic        apb_reset;
  logic        acknowledge_sync;
  logic        reset_status_sync;
  logic        request_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic [9:0]  address_q;
  logic        write_q;
  logic [7:0]  wdata_q;
  logic        hold_clk;
  logic        rdata_clk;
  logic        transfer;
  logic        take;
  logic        refuse;
  logic        abort;
  logic        finish;
  logic        complete;

  // Synchronize the reset and the core's answers on pclk
  mxs_sync u_reset_sync (
    .clk      (pclk),
    .async_in (presetn),
    .sync_out (apb_reset_n)
  );

  mxs_sync u_acknowledge_sync (
    .clk      (pclk),
    .async_in (bridge_acknowledge),
    .sync_out (acknowledge_sync)
  );

  mxs_sync u_status_sync (
    .clk      (pclk),
    .async_in (bridge_reset_status),
    .sync_out (reset_status_sync)
  );

  assign apb_reset = ~apb_reset_n;

  // Take a transfer only after the previous acknowledge has fallen. While
  // the core reports reset, end the transfer at once without raising the
  // request, so the core can never act on it.
  assign transfer = apb_psel & apb_penable & ~request_q & ~pready_q & ~acknowledge_sync;
  assign take = transfer & ~reset_status_sync;
  assign refuse = transfer & reset_status_sync;
  assign abort = request_q & reset_status_sync;
  assign finish = request_q & ~reset_status_sync & acknowledge_sync;
  assign complete = refuse | abort | finish;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      request_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      request_q <= take | (request_q & ~complete);
      pready_q <= complete;
      pslverr_q <= refuse | abort | (finish & bridge_error);
    end
  end

  // Hold address and data while the request is high. Bits [31:8] of the
  // write data and the byte offset select nothing.
  mxs_clock_gate u_hold_gate (
    .clk         (pclk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    address_q <= apb_paddr[11:2];
    write_q <= apb_pwrite;
    wdata_q <= apb_pwdata[7:0];
  end

  // Return read data with pready only
  mxs_clock_gate u_rdata_gate (
    .clk         (pclk),
    .enable      (finish | pready_q | apb_reset),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (apb_reset || !finish) begin
      prdata_q <= '0;
    end else begin
      prdata_q <= bridge_rdata;
    end
  end

  assign apb_prdata = prdata_q;
  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign bridge_request = request_q;
  assign bridge_address = address_q;
  assign bridge_write = write_q;
  assign bridge_wdata = wdata_q;

endmodule
