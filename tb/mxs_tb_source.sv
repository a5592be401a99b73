// Ingress cell source
`timescale 1ns/1ps

module mxs_tb_source #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         ready,
  output logic         valid,
  output logic         last,
  output logic [127:0] data
);

  import mxs_tb_pkg::*;

  logic  taken = 0;
  logic  showing = 0;
  beat_t head = '0;

  initial begin
    valid = 0;
    last = 0;
    data = '0;
  end

  // Sample the handshake at the edge
  always @(posedge clk)
    taken <= valid && ready;

  // Present beats away from the edge, and hold each until it is taken
  always @(negedge clk) begin
    if (showing && taken) begin
      void'(source_stream[PORT].pop_front());
      source_beats[PORT]++;
      showing = 0;
    end

    if (!showing && source_stream[PORT].size() != 0) begin
      head = source_stream[PORT][0];
      if (int'(head.index) != source_hold_index[PORT] && $urandom_range(99) >= source_gap_percent[PORT])
        showing = 1;
    end

    valid <= showing;
    last <= showing && head.last;
    data <= showing ? head.data : '0;
  end

endmodule
