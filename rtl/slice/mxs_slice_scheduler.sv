// Slot timing, requests and matched reads

module mxs_slice_scheduler (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              sched_slot_start,
  input  logic [7:0]        grant,
  input  logic [7:0]        sched_free,
  input  logic [7:0]        cfg_egress_enable,
  output logic [7:0]        req_valid,
  output logic [11:0]       req_stamp,

  input  logic [7:0]        head_valid,
  input  logic [7:0][20:0]  head_entry,
  output logic [7:0]        voq_pop,

  output logic [2:0]        phase,
  output logic [11:0]       slot,

  output logic              read_valid,
  output logic [7:0]        read_pointer,
  output logic              decrement_valid,
  output logic [7:0]        decrement_pointer,
  output logic [3:0]        decrement_amount,
  input  logic              decrement_final,
  output logic              retire_valid,
  output logic [7:0]        retire_pointer,
  output logic              sent
);

  // Number of outputs granted
  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < 8; i++)
      total = total + 4'(bits[i]);
    return total;
  endfunction

  logic [2:0]       phase_q;
  logic             synced_q;
  logic             slot_load;
  logic             slot_clk;
  logic [11:0]      slot_q;
  logic             slot_begin;
  logic             slot_end;
  logic             even_next;

  logic [7:0]       grant_q;
  logic [7:0]       free_q;
  logic [7:0]       available;
  logic             grant_any;

  logic [7:0][11:0] head_stamp;
  logic [7:0][7:0]  head_pointer;
  logic [7:0]       wrapped;
  logic [7:0][7:0]  precedes;
  logic [7:0][7:0]  blocker;
  logic             snapshot_load;
  logic             snapshot_clk;
  logic [7:0]       eligible_q;
  logic [7:0][7:0]  blocker_q;

  logic             request_enable_q;
  logic             request_phase;
  logic [7:0]       select;
  logic [7:0]       request;
  logic [11:0]      request_stamp;
  logic [7:0]       request_pointer;
  logic [7:0]       req_pointer_q;

  logic             matched_q;
  logic [7:0]       match_outputs_q;
  logic             slot_matched;
  logic             read_active_q;
  logic [7:0]       read_pointer_q;
  logic             read_final_q;
  logic [7:0]       requested_q;

  // Slot phase and number
  always_ff @(posedge clk) begin
    if (reset) begin
      phase_q  <= 3'd0;
      synced_q <= 1'b0;
    end else begin
      phase_q  <= sched_slot_start ? 3'd0 : phase_q + 3'd1;
      synced_q <= synced_q | sched_slot_start;
    end
  end

  assign slot_load = sched_slot_start | reset;

  mxs_clock_gate u_gate_slot (
    .clk         (clk),
    .enable      (slot_load),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (reset)
      slot_q <= 12'd0;
    else
      slot_q <= slot_q + 12'd1;
  end

  assign slot_begin = phase_q == 3'd0;
  assign slot_end   = phase_q == 3'd7;
  assign even_next  = sched_slot_start | phase_q[0];

  // Scheduler inputs go straight to flops
  always_ff @(posedge clk) begin
    grant_q <= grant;
    free_q  <= sched_free;
  end

  assign grant_any = |grant_q;

  // Age order of every pair of heads. A stamp above the slot number has
  // wrapped and is older than any stamp that has not, which spares the
  // subtraction from the slot. Between equal stamps the lower pointer goes
  // first, so the requested heads always hold one cell.
  for (genvar o = 0; o < 8; o++) begin : g_head
    assign head_stamp[o]   = head_entry[o][19:8];
    assign head_pointer[o] = head_entry[o][7:0];
    assign wrapped[o]      = head_stamp[o] > slot_q;
  end

  for (genvar o = 0; o < 8; o++) begin : g_order
    assign precedes[o][o] = 1'b1;

    for (genvar p = o + 1; p < 8; p++) begin : g_pair
      logic same;
      logic older;
      logic lower;
      logic same_pointer;

      assign same           = head_stamp[o] == head_stamp[p];
      assign older          = (wrapped[o] != wrapped[p]) ? wrapped[o] : (head_stamp[o] < head_stamp[p]);
      assign lower          = head_pointer[o] < head_pointer[p];
      assign same_pointer   = head_pointer[o] == head_pointer[p];
      assign precedes[o][p] = older | (same & (lower | same_pointer));
      assign precedes[p][o] = (!older & !same) | (same & !lower);
    end
  end

  // Head p blocks head o if it is valid, enabled and ahead of o
  for (genvar o = 0; o < 8; o++) begin : g_blocker
    assign blocker[o] = head_valid & cfg_egress_enable & ~precedes[o];
  end

  // Snapshot for the request in the next even phase
  assign snapshot_load = even_next | reset;

  mxs_clock_gate u_gate_snapshot (
    .clk         (clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (reset)
      eligible_q <= 8'd0;
    else
      eligible_q <= head_valid & cfg_egress_enable;
    blocker_q <= blocker;
  end

  // Request in even phases while unmatched. Grants of phase 7 stay masked
  // in phase 0 because their heads are popped only at its end.
  always_ff @(posedge clk)
    request_enable_q <= !reset & (synced_q | sched_slot_start) & (sched_slot_start | (phase_q[0] & !matched_q));

  assign request_phase = request_enable_q & (slot_begin | !grant_any);
  assign available     = free_q & ~grant_q;

  for (genvar o = 0; o < 8; o++) begin : g_select
    assign select[o] = eligible_q[o] & available[o] & ((blocker_q[o] & available) == 8'd0);
  end

  assign request = {8{request_phase}} & select;

  // The heads are unchanged since the snapshot, so read them live. The
  // stamp is left ungated because the spine reads it only with a request.
  always_comb begin
    request_stamp   = 12'd0;
    request_pointer = 8'd0;
    for (int o = 0; o < 8; o++) begin
      request_stamp   = request_stamp | ({12{select[o]}} & head_stamp[o]);
      request_pointer = request_pointer | ({8{select[o]}} & head_pointer[o]);
    end
  end

  always_ff @(posedge clk) begin
    if (|request)
      req_pointer_q <= request_pointer;
  end

  assign req_valid = request;
  assign req_stamp = request_stamp;

  // Match of the slot, taken from the grants in the following even phase
  always_ff @(posedge clk) begin
    if (reset || slot_begin) begin
      matched_q       <= 1'b0;
      match_outputs_q <= 8'd0;
    end else if (!phase_q[0]) begin
      matched_q       <= matched_q | grant_any;
      match_outputs_q <= match_outputs_q | grant_q;
    end
  end

  // Pop each granted head at the end of the phase after the grant
  assign voq_pop = grant_q & {8{synced_q & !phase_q[0]}};

  // Phase 0 closes the last slot: decrement the counter and start the read
  assign slot_matched      = synced_q & (matched_q | grant_any);
  assign decrement_valid   = slot_begin & slot_matched;
  assign decrement_pointer = req_pointer_q;
  assign decrement_amount  = count_ones(match_outputs_q | grant_q);
  assign sent              = decrement_valid;

  always_ff @(posedge clk) begin
    if (reset)
      read_active_q <= 1'b0;
    else if (slot_begin)
      read_active_q <= slot_matched;
    else if (slot_end)
      read_active_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (slot_begin) begin
      read_pointer_q <= req_pointer_q;
      read_final_q   <= decrement_final;
    end
  end

  // Read beat b in phase b
  assign read_valid   = slot_begin ? slot_matched : read_active_q;
  assign read_pointer = slot_begin ? req_pointer_q : read_pointer_q;

  // Return the cell after the last beat of its final read
  assign retire_valid   = read_active_q & slot_end & read_final_q;
  assign retire_pointer = read_pointer_q;

  assign phase = phase_q;
  assign slot  = slot_q;

  // Check that grants answer this slice's requests
  always_ff @(posedge clk)
    requested_q <= request;

  always @(posedge clk) begin
    if (!reset && !scan_en && synced_q) begin
      grant_of_request: assert (!phase_q[0] || (grant & ~requested_q) == 8'd0);
      slot_in_step: assert (!sched_slot_start || phase_q == 3'd7);
    end
  end

endmodule
