// Port slice

module mxs_slice #(
  parameter int CELLS_PER_INPUT = 128
) (
  input  logic         ingress_valid,
  input  logic         ingress_last,
  input  logic [127:0] ingress_data,
  output logic         ingress_ready,
  output logic         egress_valid,
  output logic         egress_last,
  output logic [127:0] egress_data,

  output logic         xbar_tx_valid,
  output logic         xbar_tx_last,
  output logic [127:0] xbar_tx_data,
  input  logic         xbar_rx_valid,
  input  logic         xbar_rx_last,
  input  logic [127:0] xbar_rx_data,

  output logic [7:0]   req_valid,
  output logic [11:0]  req_stamp,
  input  logic [7:0]   grant,
  input  logic [7:0]   sched_free,
  input  logic         sched_slot_start,

  input  logic [7:0]   cfg_egress_enable,
  input  logic         cfg_stop,
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [3:0]   reg_addr,
  output logic [31:0]  reg_rdata,
  output logic [7:0]   stat_voq_busy,
  output logic         stat_ingress_busy,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // Number of parity errors in one cycle
  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < 8; i++)
      total = total + 4'(bits[i]);
    return total;
  endfunction

  logic             reset_q;

  logic             beat_valid;
  logic             beat_last;
  logic [3:0]       beat_index;
  logic [127:0]     beat_data;
  logic [7:0]       beat_pointer;
  logic             crc_ok;

  logic             free_any;
  logic [7:0]       free_pointer;
  logic [7:0]       free_count;

  logic [7:0]       voq_reserve;
  logic [7:0]       voq_cancel;
  logic [7:0]       voq_push;
  logic [20:0]      push_entry;
  logic [7:0]       voq_pop;
  logic [7:0]       voq_space;
  logic [7:0]       head_valid;
  logic [7:0][20:0] head_entry;
  logic [7:0]       parity_error;

  logic             store_valid;
  logic             drop_valid;
  logic [7:0]       finish_pointer;
  logic [3:0]       finish_fanout;
  logic             drop_crc;
  logic             drop_format;

  logic [2:0]       phase;
  logic [11:0]      slot;
  logic             read_valid;
  logic [7:0]       read_pointer;
  logic             decrement_valid;
  logic [7:0]       decrement_pointer;
  logic [3:0]       decrement_amount;
  logic             decrement_final;
  logic             retire_valid;
  logic [7:0]       retire_pointer;
  logic             cell_sent;

  // Register the reset once; the spine counts on this cycle
  always_ff @(posedge clk)
    reset_q <= !rst_n;

  // Ingress
  mxs_slice_ingress u_ingress (
    .clk               (clk),
    .reset             (reset_q),
    .reset_pin         (!rst_n),
    .scan_en           (scan_en),
    .ingress_valid     (ingress_valid),
    .ingress_last      (ingress_last),
    .ingress_data      (ingress_data),
    .ingress_ready     (ingress_ready),
    .cfg_stop          (cfg_stop),
    .stat_ingress_busy (stat_ingress_busy),
    .slot              (slot),
    .free_any          (free_any),
    .free_pointer      (free_pointer),
    .voq_space         (voq_space),
    .crc_ok            (crc_ok),
    .beat_valid        (beat_valid),
    .beat_last         (beat_last),
    .beat_index        (beat_index),
    .beat_data         (beat_data),
    .beat_pointer      (beat_pointer),
    .voq_reserve       (voq_reserve),
    .voq_cancel        (voq_cancel),
    .voq_push          (voq_push),
    .push_entry        (push_entry),
    .store_valid       (store_valid),
    .drop_valid        (drop_valid),
    .finish_pointer    (finish_pointer),
    .finish_fanout     (finish_fanout),
    .drop_crc          (drop_crc),
    .drop_format       (drop_format)
  );

  mxs_slice_crc u_crc (
    .clk        (clk),
    .reset      (reset_q),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_last  (beat_last),
    .beat_index (beat_index),
    .beat_data  (beat_data),
    .crc_ok     (crc_ok)
  );

  // Buffer cells
  mxs_slice_free_list #(
    .CELLS (CELLS_PER_INPUT)
  ) u_free_list (
    .clk            (clk),
    .reset          (reset_q),
    .scan_en        (scan_en),
    .take_valid     (beat_valid & (beat_index == 4'd0)),
    .take_pointer   (beat_pointer),
    .drop_valid     (drop_valid),
    .drop_pointer   (finish_pointer),
    .retire_valid   (retire_valid),
    .retire_pointer (retire_pointer),
    .free_any       (free_any),
    .free_pointer   (free_pointer),
    .free_count     (free_count)
  );

  mxs_slice_fanout #(
    .CELLS (CELLS_PER_INPUT)
  ) u_fanout (
    .clk               (clk),
    .reset             (reset_q),
    .scan_en           (scan_en),
    .load_valid        (store_valid),
    .load_pointer      (finish_pointer),
    .load_count        (finish_fanout),
    .decrement_valid   (decrement_valid),
    .decrement_pointer (decrement_pointer),
    .decrement_amount  (decrement_amount),
    .decrement_final   (decrement_final)
  );

  mxs_slice_buffer u_buffer (
    .clk           (clk),
    .reset         (reset_q),
    .scan_en       (scan_en),
    .write_valid   (beat_valid & !beat_index[3]),
    .write_beat    (beat_index[2:0]),
    .write_pointer (beat_pointer),
    .write_data    (beat_data),
    .read_valid    (read_valid),
    .read_beat     (phase),
    .read_pointer  (read_pointer),
    .xbar_tx_valid (xbar_tx_valid),
    .xbar_tx_last  (xbar_tx_last),
    .xbar_tx_data  (xbar_tx_data)
  );

  // Virtual output queues
  for (genvar o = 0; o < 8; o++) begin : g_voq
    mxs_slice_voq u_voq (
      .clk            (clk),
      .reset          (reset_q),
      .scan_en        (scan_en),
      .reserve        (voq_reserve[o]),
      .reserve_cancel (voq_cancel[o]),
      .push           (voq_push[o]),
      .push_entry     (push_entry),
      .pop            (voq_pop[o]),
      .head_valid     (head_valid[o]),
      .head_entry     (head_entry[o]),
      .space          (voq_space[o]),
      .parity_error   (parity_error[o])
    );
  end

  assign stat_voq_busy = head_valid;

  // Scheduler
  mxs_slice_scheduler u_scheduler (
    .clk               (clk),
    .reset             (reset_q),
    .scan_en           (scan_en),
    .sched_slot_start  (sched_slot_start),
    .grant             (grant),
    .sched_free        (sched_free),
    .cfg_egress_enable (cfg_egress_enable),
    .req_valid         (req_valid),
    .req_stamp         (req_stamp),
    .head_valid        (head_valid),
    .head_entry        (head_entry),
    .voq_pop           (voq_pop),
    .phase             (phase),
    .slot              (slot),
    .read_valid        (read_valid),
    .read_pointer      (read_pointer),
    .decrement_valid   (decrement_valid),
    .decrement_pointer (decrement_pointer),
    .decrement_amount  (decrement_amount),
    .decrement_final   (decrement_final),
    .retire_valid      (retire_valid),
    .retire_pointer    (retire_pointer),
    .sent              (cell_sent)
  );

  // Egress
  mxs_slice_egress u_egress (
    .clk           (clk),
    .reset         (reset_q),
    .scan_en       (scan_en),
    .xbar_rx_valid (xbar_rx_valid),
    .xbar_rx_last  (xbar_rx_last),
    .xbar_rx_data  (xbar_rx_data),
    .egress_valid  (egress_valid),
    .egress_last   (egress_last),
    .egress_data   (egress_data)
  );

  // Registers
  mxs_slice_regs u_regs (
    .clk           (clk),
    .reset         (reset_q),
    .scan_en       (scan_en),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_rdata     (reg_rdata),
    .cell_accepted (store_valid),
    .cell_sent     (cell_sent),
    .drop_crc      (drop_crc),
    .drop_format   (drop_format),
    .parity_errors (count_ones(parity_error)),
    .free_count    (free_count)
  );

  // Scan chains are stitched by the flow
  assign scan_out = 2'b00;

  // The banks hold 128 cells
  always @(posedge clk)
    cells_in_range: assert (CELLS_PER_INPUT >= 96 && CELLS_PER_INPUT <= 128);

endmodule
