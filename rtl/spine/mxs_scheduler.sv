// Request capture, grants and free outputs

module mxs_scheduler (
  input  logic            clk,
  input  logic            core_reset,
  input  logic            scan_en,
  input  logic            phase_odd,
  input  logic            slot_start,
  input  logic [11:0]     slot,
  input  logic            schedule_halt,
  input  logic [7:0][5:0] credit,
  input  logic [7:0][7:0] req_valid,
  input  logic [7:0][11:0] req_stamp,
  output logic [7:0][7:0] grant,
  output logic [7:0]      sched_free,
  output logic [7:0]      output_granted,
  output logic [7:0][2:0] granted_input
);

  logic            request_clk;
  logic [7:0][7:0] request_q;
  logic [7:0][11:0] stamp_q;
  logic [7:0]      free_q;
  logic [7:0][7:0] older;
  logic [7:0][7:0] same;
  logic [7:0]      remaining;
  logic [7:0]      next_free;

  // Capture requests at the end of every even phase. They need no reset,
  // because the free vector is cleared and masks them until the slices
  // have seen a slot start.
  mxs_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (~phase_odd),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_q <= req_valid;
    stamp_q <= req_stamp;
  end

  // Order the requests by age once for all outputs
  mxs_age_order u_age_order (
    .stamp (stamp_q),
    .slot  (slot),
    .older (older),
    .same  (same)
  );

  // Arbitrate every output over its requests, masked by its free bit and
  // taken in odd phases only
  for (genvar o = 0; o < 8; o++) begin : g_output
    logic [7:0] request;
    logic [7:0] winner;

    for (genvar i = 0; i < 8; i++) begin : g_input
      assign request[i] = request_q[i][o] & free_q[o] & phase_odd;
      assign grant[i][o] = winner[i];
    end

    mxs_output_arbiter u_arbiter (
      .clk          (clk),
      .core_reset   (core_reset),
      .request      (request),
      .older        (older),
      .same         (same),
      .winner       (winner),
      .winner_index (granted_input[o])
    );

    assign output_granted[o] = |request;

    // Free outputs, within this slot and for the next one
    assign remaining[o] = free_q[o] & ~output_granted[o];
    assign next_free[o] = ~schedule_halt & ((|credit[o][5:1]) | ((credit[o] == 6'd1) & ~output_granted[o]));
  end

  always_comb begin
    if (slot_start) begin
      sched_free = next_free;
    end else if (phase_odd) begin
      sched_free = remaining;
    end else begin
      sched_free = '0;
    end
  end

  // Keep the free vector that the slices captured
  always_ff @(posedge clk) begin
    if (core_reset) begin
      free_q <= '0;
    end else if (phase_odd) begin
      free_q <= sched_free;
    end
  end

endmodule
