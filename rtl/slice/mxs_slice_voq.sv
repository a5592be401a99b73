// Virtual output queue

module mxs_slice_voq (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        reserve,
  input  logic        reserve_cancel,
  input  logic        push,
  input  logic [20:0] push_entry,
  input  logic        pop,

  output logic        head_valid,
  output logic [20:0] head_entry,
  output logic        space,
  output logic        parity_error
);

  logic [5:0]  write_address_q;
  logic [5:0]  fetch_address_q;
  logic        stored;
  logic [5:0]  stored_count;
  logic        fetching_q;
  logic        fetch;
  logic        direct;

  logic        head_valid_q;
  logic        next_valid_q;
  logic        head_kept;
  logic        next_kept;
  logic        shift;
  logic        head_load;
  logic        next_load;
  logic [20:0] head_q;
  logic [20:0] next_q;
  logic        head_clk;
  logic        next_clk;
  logic        check_q;

  logic        ram_enable;
  logic [5:0]  ram_address;
  logic [20:0] ram_rdata;

  logic [6:0]  occupancy_q;
  logic [6:0]  occupancy_next;
  logic        space_q;

  // Entries written to the SRAM but not yet in the head cache
  assign stored_count = write_address_q - fetch_address_q;
  assign stored       = stored_count != 6'd0;

  // Cache state once this cycle's pop is applied
  assign shift     = pop & next_valid_q;
  assign head_kept = pop ? next_valid_q : head_valid_q;
  assign next_kept = !pop & next_valid_q;

  // A push behind nothing uncached goes straight into the cache as well
  assign direct = push & !stored & !fetching_q & !next_kept;

  // Refill the next entry from the SRAM. A push takes the port first and
  // the read follows a cycle later. Pops of one queue are at least four
  // cycles apart, so the refill still lands before the next pop.
  assign fetch = !push & stored & !fetching_q & (pop | !next_valid_q);

  // SRAM: every entry is written, refills read
  assign ram_enable  = push | fetch;
  assign ram_address = push ? write_address_q : fetch_address_q;

  mxs_voq_ram u_ram (
    .clk    (clk),
    .enable (ram_enable),
    .write  (push),
    .addr   (ram_address),
    .wdata  (push_entry),
    .rdata  (ram_rdata)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      write_address_q <= 6'd0;
      fetch_address_q <= 6'd0;
      fetching_q      <= 1'b0;
    end else begin
      write_address_q <= write_address_q + 6'(push);
      fetch_address_q <= fetch_address_q + 6'(fetch | direct);
      fetching_q      <= fetch;
    end
  end

  // Head and next entry
  assign head_load = shift | (direct & !head_kept);
  assign next_load = fetching_q | (direct & head_kept);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
      check_q      <= 1'b0;
    end else begin
      head_valid_q <= head_kept | direct;
      next_valid_q <= next_kept | next_load;
      check_q      <= head_load;
    end
  end

  mxs_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk)
    head_q <= shift ? next_q : push_entry;

  mxs_clock_gate u_gate_next (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk)
    next_q <= fetching_q ? ram_rdata : push_entry;

  // Check parity of each new head
  assign parity_error = check_q & (^head_q);

  // Count entries and reservations
  assign occupancy_next = occupancy_q + 7'(reserve) - 7'(reserve_cancel) - 7'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy_q <= 7'd0;
      space_q     <= 1'b1;
    end else begin
      occupancy_q <= occupancy_next;
      space_q     <= !occupancy_next[6];
    end
  end

  assign head_valid = head_valid_q;
  assign head_entry = head_q;
  assign space      = space_q;

  // Check the cache and counter rules
  always @(posedge clk) begin
    if (!reset && !scan_en) begin
      pop_of_head: assert (!pop || head_valid_q);
      pop_not_fetching: assert (!(pop && fetching_q));
      pop_keeps_order: assert (!(pop && !next_valid_q) || (!stored && !fetching_q));
      reserve_with_space: assert (!reserve || space_q);
      occupancy_bounded: assert (occupancy_q <= 7'd64);
      entries_reserved: assert (7'(head_valid_q) + 7'(next_valid_q) + 7'(fetching_q) + 7'(stored_count) <= occupancy_q);
      cancel_of_reserved: assert (!reserve_cancel || occupancy_q != 7'd0);
    end
  end

endmodule
