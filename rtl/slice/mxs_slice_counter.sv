// Event counter

module mxs_slice_counter #(
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic [STEP_WIDTH-1:0] step,
  input  logic                  clear,
  output logic [31:0]           value
);

  logic        count_load;
  logic        count_clk;
  logic [31:0] value_q;

  // A clear wins over an event in the same cycle
  assign count_load = (|step) | clear | reset;

  mxs_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset || clear)
      value_q <= 32'd0;
    else
      value_q <= value_q + 32'(step);
  end

  assign value = value_q;

endmodule
