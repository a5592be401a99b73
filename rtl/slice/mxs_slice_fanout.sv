// Fanout counters

module mxs_slice_fanout #(
  parameter int CELLS = 128
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  input  logic       load_valid,
  input  logic [7:0] load_pointer,
  input  logic [3:0] load_count,

  input  logic       decrement_valid,
  input  logic [7:0] decrement_pointer,
  input  logic [3:0] decrement_amount,
  output logic       decrement_final
);

  logic [CELLS-1:0][3:0] count_q;
  logic [3:0]            current;
  logic [3:0]            remaining;
  logic                  count_load;
  logic                  count_clk;

  // Read, subtract and flag the last decrement
  assign current         = count_q[decrement_pointer];
  assign remaining       = current - decrement_amount;
  assign decrement_final = remaining == 4'd0;

  // Write back, one gate for the whole array
  assign count_load = load_valid | decrement_valid;

  mxs_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    for (int i = 0; i < CELLS; i++) begin
      if (load_valid && load_pointer == 8'(i))
        count_q[i] <= load_count;
      else if (decrement_valid && decrement_pointer == 8'(i))
        count_q[i] <= remaining;
    end
  end

  // Check the decrement against the count
  always @(posedge clk) begin
    if (!reset && !scan_en && decrement_valid) begin
      decrement_in_range: assert (decrement_amount != 4'd0 && decrement_amount <= current);
      decrement_not_loaded: assert (!load_valid || load_pointer != decrement_pointer);
    end
  end

endmodule
