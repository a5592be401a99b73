// Downstream receiver with its credit buffer
`timescale 1ns/1ps

module mxs_tb_receiver #(
  parameter int PORT = 0
) (
  input  logic clk,
  input  logic valid,
  input  logic last,
  output logic credit
);

  import mxs_tb_pkg::*;

  logic in_cell = 0;

  initial credit = 0;

  // Take every first beat into the buffer, cut cells included
  always @(posedge clk) begin
    if (!checks_on) begin
      in_cell <= 0;
    end else if (valid) begin
      if (!in_cell) begin
        receiver_cells[PORT]++;
        receiver_held[PORT]++;
        if (receiver_held[PORT] > receiver_capacity[PORT])
          fail($sformatf("output %0d: the downstream buffer holds %0d cells on %0d credits", PORT,
                         receiver_held[PORT], receiver_capacity[PORT]));
        receiver_returns[PORT].push_back(cycle + 8 + longint'($urandom_range(receiver_delay_max[PORT],
                                                                             receiver_delay_min[PORT])));
      end
      in_cell <= !last;
    end else begin
      in_cell <= 0;
    end
  end

  // Pulse initial credits first, then one credit per drained cell
  always @(negedge clk) begin
    credit <= 0;
    if (receiver_grant[PORT] > 0) begin
      credit <= 1;
      receiver_grant[PORT]--;
    end else if (!receiver_hold[PORT] && receiver_returns[PORT].size() != 0 && receiver_returns[PORT][0] <= cycle) begin
      credit <= 1;
      void'(receiver_returns[PORT].pop_front());
      receiver_held[PORT]--;
    end
  end

endmodule
