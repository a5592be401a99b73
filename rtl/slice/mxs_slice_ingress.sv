// Ingress port and cell admission

module mxs_slice_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_pin,
  input  logic         scan_en,

  input  logic         ingress_valid,
  input  logic         ingress_last,
  input  logic [127:0] ingress_data,
  output logic         ingress_ready,
  input  logic         cfg_stop,
  output logic         stat_ingress_busy,

  input  logic [11:0]  slot,
  input  logic         free_any,
  input  logic [7:0]   free_pointer,
  input  logic [7:0]   voq_space,
  input  logic         crc_ok,

  output logic         beat_valid,
  output logic         beat_last,
  output logic [3:0]   beat_index,
  output logic [127:0] beat_data,
  output logic [7:0]   beat_pointer,

  output logic [7:0]   voq_reserve,
  output logic [7:0]   voq_cancel,
  output logic [7:0]   voq_push,
  output logic [20:0]  push_entry,

  output logic         store_valid,
  output logic         drop_valid,
  output logic [7:0]   finish_pointer,
  output logic [3:0]   finish_fanout,
  output logic         drop_crc,
  output logic         drop_format
);

  // Number of destinations
  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < 8; i++)
      total = total + 4'(bits[i]);
    return total;
  endfunction

  logic         taken;
  logic         first_beat;
  logic         discarding;
  logic [3:0]   port_beat_next;
  logic [3:0]   port_beat_q;
  logic         ready_idle;
  logic         ready_taken;
  logic         ready_q;
  logic         space_destinations;
  logic [7:0]   cell_pointer_q;
  logic [7:0]   cell_bitmap_q;
  logic         stamp_load;
  logic         stamp_clk;
  logic [11:0]  stamp_q;

  logic         beat_valid_q;
  logic         beat_last_q;
  logic [3:0]   beat_index_q;
  logic [127:0] beat_data_q;
  logic         beat_clk;
  logic         beat_first;

  logic         reserve_try;
  logic [7:0]   reserve_bitmap;
  logic         reserve_fits;
  logic         reserve_now;
  logic         waiting_q;

  logic         check_load;
  logic         check_clk;
  logic         check_valid_q;
  logic         check_format_ok_q;
  logic [7:0]   check_pointer_q;
  logic [7:0]   check_bitmap_q;
  logic         finish_clk;
  logic         finish_valid_q;
  logic         finish_format_ok_q;
  logic [7:0]   finish_pointer_q;
  logic [7:0]   finish_bitmap_q;
  logic         busy_q;
  logic         promised_q;

  // Port handshake
  assign taken      = ingress_valid & ready_q;
  assign first_beat = port_beat_q == 4'd0;
  // Every destination queue of the cell offered at beat 0 has space
  assign space_destinations = &(voq_space | ~ingress_data[7:0]);

  // Beats past the eighth stay at index 8 and are discarded
  assign discarding = port_beat_q[3];

  always_comb begin
    port_beat_next = port_beat_q;
    if (taken) begin
      if (ingress_last)
        port_beat_next = 4'd0;
      else if (!discarding)
        port_beat_next = port_beat_q + 4'd1;
    end
  end

  // Ready for the next cycle, from a flop, so that ingress_ready depends on
  // no port input within the cycle. Beat 1 waits for a reservation in every
  // destination queue named by beat 0's bitmap, and a one-beat cell leaves
  // no time to choose the next free cell. The reset pin clears the flop
  // as well as the registered reset, so that no beat is taken in the first
  // cycle in which the slice's logic is in reset.
  always_comb begin
    if (first_beat)
      ready_idle = free_any & !cfg_stop;
    else if (port_beat_q == 4'd1)
      ready_idle = ready_q | reserve_now;
    else
      ready_idle = 1'b1;

    if (ingress_last)
      ready_taken = !first_beat & free_any & !cfg_stop;
    else if (first_beat)
      ready_taken = space_destinations;
    else
      ready_taken = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_beat_q <= 4'd0;
      ready_q     <= 1'b0;
    end else begin
      port_beat_q <= port_beat_next;
      ready_q     <= !reset_pin & (taken ? ready_taken : ready_idle);
    end
  end

  // Hold the free cell chosen for beat 0 until the cell has ended
  always_ff @(posedge clk) begin
    if (first_beat)
      cell_pointer_q <= free_pointer;
  end

  // Timestamp: the slot of the last beat, kept only for eight-beat cells
  assign stamp_load = taken & ingress_last & (port_beat_q == 4'd7);

  mxs_clock_gate u_gate_stamp (
    .clk         (clk),
    .enable      (stamp_load),
    .test_enable (scan_en),
    .gated_clk   (stamp_clk)
  );

  always_ff @(posedge stamp_clk)
    stamp_q <= slot;

  // Beat register
  always_ff @(posedge clk) begin
    beat_valid_q <= !reset & taken;
    beat_last_q  <= ingress_last;
    beat_index_q <= port_beat_q;
  end

  mxs_clock_gate u_gate_beat (
    .clk         (clk),
    .enable      (taken),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk)
    beat_data_q <= ingress_data;

  assign beat_first = beat_valid_q & (beat_index_q == 4'd0);

  always_ff @(posedge clk) begin
    if (beat_first)
      cell_bitmap_q <= beat_data_q[7:0];
  end

  // Reserve one entry in each destination queue before beat 1
  assign reserve_try    = (beat_first & !beat_last_q) | waiting_q;
  assign reserve_bitmap = waiting_q ? cell_bitmap_q : beat_data_q[7:0];
  assign reserve_fits   = &(voq_space | ~reserve_bitmap);
  assign reserve_now    = reserve_try & reserve_fits;
  assign voq_reserve    = reserve_now ? reserve_bitmap : 8'd0;

  always_ff @(posedge clk)
    waiting_q <= !reset & reserve_try & !reserve_fits;

  // Check stage: length and bitmap known, CRC being finished. Only a cell
  // of two or more beats holds reservations.
  assign check_load = beat_valid_q & beat_last_q;

  always_ff @(posedge clk) begin
    check_valid_q  <= !reset & check_load;
    finish_valid_q <= !reset & check_valid_q;
  end

  mxs_clock_gate u_gate_check (
    .clk         (clk),
    .enable      (check_load),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_format_ok_q <= (beat_index_q == 4'd7) & (cell_bitmap_q != 8'd0);
    check_pointer_q   <= cell_pointer_q;
    check_bitmap_q    <= (beat_index_q == 4'd0) ? 8'd0 : cell_bitmap_q;
  end

  mxs_clock_gate u_gate_finish (
    .clk         (clk),
    .enable      (check_valid_q),
    .test_enable (scan_en),
    .gated_clk   (finish_clk)
  );

  always_ff @(posedge finish_clk) begin
    finish_format_ok_q <= check_format_ok_q;
    finish_pointer_q   <= check_pointer_q;
    finish_bitmap_q    <= check_bitmap_q;
  end

  // Finish stage: store the cell or drop it
  assign store_valid = finish_valid_q & finish_format_ok_q & crc_ok;
  assign drop_valid  = finish_valid_q & !(finish_format_ok_q & crc_ok);
  assign drop_crc    = finish_valid_q & finish_format_ok_q & !crc_ok;
  assign drop_format = finish_valid_q & !finish_format_ok_q;

  assign voq_push   = store_valid ? finish_bitmap_q : 8'd0;
  assign voq_cancel = drop_valid ? finish_bitmap_q : 8'd0;
  assign push_entry = {^{stamp_q, finish_pointer_q}, stamp_q, finish_pointer_q};

  assign finish_pointer = finish_pointer_q;
  assign finish_fanout  = count_ones(finish_bitmap_q);

  // Busy from beat 0 until the cell is stored or dropped
  always_ff @(posedge clk)
    busy_q <= !reset & (taken | !first_beat | beat_valid_q | check_valid_q);

  assign ingress_ready     = ready_q;
  assign stat_ingress_busy = busy_q;
  assign beat_valid        = beat_valid_q;
  assign beat_last         = beat_last_q;
  assign beat_index        = beat_index_q;
  assign beat_data         = beat_data_q;
  assign beat_pointer      = cell_pointer_q;

  // A reservation promised at beat 0 always fits
  always_ff @(posedge clk)
    promised_q <= taken & first_beat & !ingress_last & space_destinations;

  always @(posedge clk) begin
    if (!reset && !scan_en) begin
      promise_kept: assert (!(promised_q && beat_first) || reserve_fits);
      reserve_before_beat_one: assert (!(taken && port_beat_q == 4'd1) || !waiting_q);
    end
  end

endmodule
