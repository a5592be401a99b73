// Egress registers

module mxs_slice_egress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         xbar_rx_valid,
  input  logic         xbar_rx_last,
  input  logic [127:0] xbar_rx_data,

  output logic         egress_valid,
  output logic         egress_last,
  output logic [127:0] egress_data
);

  logic         input_valid_q;
  logic         input_last_q;
  logic [127:0] input_data_q;
  logic         input_clk;
  logic         output_valid_q;
  logic         output_last_q;
  logic [127:0] output_data_q;
  logic         output_clk;

  // Egress input register
  always_ff @(posedge clk) begin
    input_valid_q <= !reset & xbar_rx_valid;
    input_last_q  <= !reset & xbar_rx_valid & xbar_rx_last;
  end

  mxs_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (xbar_rx_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk)
    input_data_q <= xbar_rx_data;

  // Egress output register
  always_ff @(posedge clk) begin
    output_valid_q <= !reset & input_valid_q;
    output_last_q  <= !reset & input_last_q;
  end

  mxs_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (input_valid_q),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk)
    output_data_q <= input_data_q;

  assign egress_valid = output_valid_q;
  assign egress_last  = output_last_q;
  assign egress_data  = output_data_q;

endmodule
