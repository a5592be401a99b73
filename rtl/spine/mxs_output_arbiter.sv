// Oldest-first arbiter of one output

module mxs_output_arbiter (
  input  logic           clk,
  input  logic           core_reset,
  input  logic [7:0]     request,
  input  logic [7:0][7:0] older,
  input  logic [7:0][7:0] same,
  output logic [7:0]     winner,
  output logic [2:0]     winner_index
);

  // Bit k is set when input k is at or after the rotating pointer. The
  // pointer at input 0 is stored as all zeros, so bit 0 is never set.
  logic [7:1] pointer_mask_q;
  logic [7:0] pointer_mask;
  logic [7:1] next_mask;

  assign pointer_mask = {pointer_mask_q, 1'b0};

  // Grant the input that beats every other requester. Among equal ages,
  // input i goes ahead of input j when it is nearer the pointer.
  for (genvar i = 0; i < 8; i++) begin : g_input
    logic [7:0] beats;

    for (genvar j = 0; j < 8; j++) begin : g_other
      logic ahead;

      if (i <= j) begin : g_after
        assign ahead = pointer_mask[i] | ~pointer_mask[j];
      end else begin : g_before
        assign ahead = pointer_mask[i] & ~pointer_mask[j];
      end

      assign beats[j] = ~request[j] | older[i][j] | (same[i][j] & ahead);
    end

    assign winner[i] = request[i] & (&beats);
  end

  // Encode the winner for the crossbar select
  assign winner_index[0] = winner[1] | winner[3] | winner[5] | winner[7];
  assign winner_index[1] = winner[2] | winner[3] | winner[6] | winner[7];
  assign winner_index[2] = winner[4] | winner[5] | winner[6] | winner[7];

  // Move the pointer to one past the winner
  for (genvar k = 1; k < 8; k++) begin : g_mask
    assign next_mask[k] = |winner[k - 1:0];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pointer_mask_q <= '0;
    end else if (|request) begin
      pointer_mask_q <= next_mask;
    end
  end

endmodule
