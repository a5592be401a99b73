// Slot phase and slot number

module mxs_slot_timer (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  output logic [2:0]  phase,
  output logic        slot_start,
  output logic [11:0] slot
);

  logic [2:0]  phase_q;
  logic        slot_start_q;
  logic [11:0] slot_q;
  logic        slot_clk;

  // Count phases and flag phase 7
  always_ff @(posedge clk) begin
    if (core_reset) begin
      phase_q <= '0;
      slot_start_q <= 1'b0;
    end else begin
      phase_q <= phase_q + 3'd1;
      slot_start_q <= phase_q == 3'd6;
    end
  end

  // Count slots at the end of phase 7, as every slice does
  mxs_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_start_q | core_reset),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (core_reset) begin
      slot_q <= '0;
    end else begin
      slot_q <= slot_q + 12'd1;
    end
  end

  assign phase = phase_q;
  assign slot_start = slot_start_q;
  assign slot = slot_q;

endmodule
