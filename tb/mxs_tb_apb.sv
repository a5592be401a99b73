// APB master
`timescale 1ns/1ps

module mxs_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import mxs_tb_pkg::*;

  localparam int TIMEOUT_CYCLES = 400;

  realtime start_time = 0;
  realtime end_time = 0;

  initial begin
    paddr = '0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    pwdata = '0;
  end

  // Check the slave's outputs on every edge out of reset
  always @(posedge pclk) begin
    if (apb_checks_on && presetn) begin
      if (pslverr && !pready)
        fail("apb_pslverr high without apb_pready");
      if (prdata != 0 && !(psel && penable && !pwrite && pready))
        fail($sformatf("apb_prdata is 0x%08x outside a completed read", prdata));
    end
  end

  // Requests from the sequencer, served one at a time
  bit          request = 0;
  bit          request_now = 0;
  bit          request_write = 0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [31:0] reply_data = '0;
  bit          reply_error = 0;
  bit          reply_aborted = 0;

  // Run each transfer, and let an APB reset abandon it as the slave does
  initial begin
    int waits;
    forever begin
      wait (request);
      if (!request_now)
        @(negedge pclk);
      reply_data = '0;
      reply_error = 0;
      reply_aborted = 0;
      waits = 0;

      if (!presetn) begin
        reply_aborted = 1;
      end else begin
        // Set up
        start_time = $realtime;
        paddr = request_address;
        pwrite = request_write;
        pwdata = request_write ? request_data : '0;
        psel = 1;
        penable = 0;
        @(posedge pclk);

        // Wait for the slave
        while (1) begin
          @(negedge pclk);
          if (!presetn)
            break;
          penable = 1;
          @(posedge pclk);
          if (!presetn)
            break;
          if (pready && waits == 0)
            fail($sformatf("APB transfer to 0x%03x completes with no wait state", request_address));
          if (pready)
            break;
          waits++;
          if (waits > TIMEOUT_CYCLES) begin
            fail($sformatf("APB %s of 0x%03x never completes", request_write ? "write" : "read", request_address));
            break;
          end
        end

        if (!presetn || waits > TIMEOUT_CYCLES) begin
          reply_aborted = 1;
        end else begin
          reply_data = prdata;
          reply_error = pslverr;
        end
        end_time = $realtime;

        // Return to idle, at once in an APB reset
        if (!reply_aborted)
          @(negedge pclk);
        psel = 0;
        penable = 0;
        pwrite = 0;
        paddr = '0;
        pwdata = '0;
      end
      request = 0;
    end
  end

  // Start a transfer now, just after a falling edge, or at the next one
  task automatic access(input bit now, input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error, output bit aborted);
    request_now = now;
    request_write = write;
    request_address = address;
    request_data = wdata;
    request = 1;
    wait (!request);
    rdata = reply_data;
    error = reply_error;
    aborted = reply_aborted;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit aborted;
    access(0, 0, address, '0, data, error, aborted);
    error = error || aborted;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit aborted;
    access(0, 1, address, data, unused, error, aborted);
    error = error || aborted;
  endtask

endmodule
