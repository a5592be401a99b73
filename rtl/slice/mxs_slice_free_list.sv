// Buffer free list

module mxs_slice_free_list #(
  parameter int CELLS = 128
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  input  logic       take_valid,
  input  logic [7:0] take_pointer,
  input  logic       drop_valid,
  input  logic [7:0] drop_pointer,
  input  logic       retire_valid,
  input  logic [7:0] retire_pointer,

  output logic       free_any,
  output logic [7:0] free_pointer,
  output logic [7:0] free_count
);

  // One-hot mask of a pointer
  function automatic logic [CELLS-1:0] decode(input logic valid, input logic [7:0] pointer);
    logic [CELLS-1:0] mask;
    for (int i = 0; i < CELLS; i++)
      mask[i] = valid && pointer == 8'(i);
    return mask;
  endfunction

  // Index of the lowest set bit, found by a tree of pairs
  function automatic logic [7:0] lowest(input logic [CELLS-1:0] bits);
    logic [127:0]      found;
    logic [127:0][6:0] index;
    found = 128'(bits);
    index = '0;
    for (int level = 0; level < 7; level++) begin
      for (int i = 0; i < (64 >> level); i++) begin
        if (found[2*i])
          index[i] = index[2*i];
        else
          index[i] = index[2*i+1] | 7'(1 << level);
        found[i] = found[2*i] | found[2*i+1];
      end
    end
    return {1'b0, index[0]};
  endfunction

  logic [CELLS-1:0] free_q;
  logic [CELLS-1:0] taken_mask;
  logic [CELLS-1:0] drop_mask;
  logic [CELLS-1:0] retire_mask;
  logic [CELLS-1:0] available;
  logic             free_load;
  logic             free_clk;
  logic [7:0]       free_pointer_q;
  logic [7:0]       free_count_q;

  // Hide the cell taken at the beat register from the next choice
  assign taken_mask    = decode(take_valid, take_pointer);
  assign drop_mask     = decode(drop_valid, drop_pointer);
  assign retire_mask   = decode(retire_valid, retire_pointer);
  assign available     = free_q & ~taken_mask;
  assign free_any      = |available;

  // Update the bitmap
  assign free_load = take_valid | drop_valid | retire_valid | reset;

  mxs_clock_gate u_gate_free (
    .clk         (clk),
    .enable      (free_load),
    .test_enable (scan_en),
    .gated_clk   (free_clk)
  );

  always_ff @(posedge free_clk) begin
    if (reset)
      free_q <= '1;
    else
      free_q <= available | drop_mask | retire_mask;
  end

  // Choose the next cell for beat 0
  always_ff @(posedge clk) begin
    if (reset)
      free_pointer_q <= 8'd0;
    else
      free_pointer_q <= lowest(available);
  end

  // Count free cells
  always_ff @(posedge clk) begin
    if (reset)
      free_count_q <= 8'(CELLS);
    else
      free_count_q <= free_count_q + 8'(drop_valid) + 8'(retire_valid) - 8'(take_valid);
  end

  assign free_pointer = free_pointer_q;
  assign free_count   = free_count_q;

  // Check that only live cells are returned and only free cells taken
  always @(posedge clk) begin
    if (!reset && !scan_en) begin
      take_of_free: assert (!take_valid || (free_q & taken_mask) != '0);
      drop_of_live: assert ((free_q & drop_mask) == '0);
      retire_of_live: assert ((free_q & retire_mask) == '0);
      returns_differ: assert ((drop_mask & retire_mask) == '0);
    end
  end

endmodule
