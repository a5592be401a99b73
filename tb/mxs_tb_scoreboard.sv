// Cell scoreboard
`timescale 1ns/1ps

module mxs_tb_scoreboard (
  input logic          clk,
  input logic          rst_n,
  input logic [7:0]    ingress_valid,
  input logic [7:0]    ingress_last,
  input logic [1023:0] ingress_data,
  input logic [7:0]    ingress_ready,
  input logic [7:0]    egress_valid,
  input logic [7:0]    egress_last,
  input logic [1023:0] egress_data
);

  import mxs_tb_pkg::*;

  // Cycles after rst_n rises in which a cell caught by the reset may still
  // show up, or be cut short
  localparam int ORPHAN_CYCLES = 12;

  // Accepted cells by key
  cell_t  cell_data [longint];
  int     copies_left [longint];
  longint taken_cycle [longint];
  longint send_cycle [longint];
  longint expected [PORTS][PORTS][$];
  int     expected_at [PORTS] = '{default: 0};
  int     expected_all = 0;

  // Cells caught by a core reset, by key * 8 + output
  bit     orphan [longint];
  longint orphan_keys [$];
  bit     orphan_window = 0;

  // Counts since the last core reset, as the slice counters keep them
  int     accepted [PORTS] = '{default: 0};
  int     sent [PORTS] = '{default: 0};
  int     drops_crc [PORTS] = '{default: 0};
  int     drops_format [PORTS] = '{default: 0};

  // Running figures
  int     live [PORTS] = '{default: 0};
  longint beats_in [PORTS] = '{default: 0};
  longint beats_out [PORTS] = '{default: 0};
  int     first_beats [PORTS] = '{default: 0};
  int     cut [PORTS] = '{default: 0};
  int     cuts_checked = 0;
  bit     log_deliveries = 0;
  delivery_t deliveries [$];

  // Port state
  cell_t  frame [PORTS];
  int     frame_beats [PORTS] = '{default: 0};
  bit     waiting [PORTS] = '{default: 0};
  logic [128:0] waiting_beat [PORTS];
  cell_t  out_cell [PORTS];
  int     out_beats [PORTS] = '{default: 0};
  longint out_first [PORTS] = '{default: 0};
  int     reset_cycles = 0;
  int     since_rise = 0;
  int     since_release = 0;
  int     quiet [PORTS] = '{default: 0};
  logic [7:0] ready_before = '0;
  bit     ready_barred [PORTS] = '{default: 0};
  realtime edge_time = 0;

  // Slot phase of first beats, and the cell each input sent last
  bit     phase_known = 0;
  int     first_phase = 0;
  longint input_send_cycle [PORTS] = '{default: -1};
  longint input_send_key [PORTS] = '{default: -1};

  function automatic int outstanding_at(int port);
    return expected_at[port];
  endfunction

  function automatic int outstanding();
    return expected_all;
  endfunction

  function automatic int pending(int source, int port);
    return expected[port][source].size();
  endfunction

  function automatic int count(int source, int word);
    case (word)
      CELLS_ACCEPTED: return accepted[source];
      CELLS_SENT: return sent[source];
      DROPS_CRC: return drops_crc[source];
      DROPS_FORMAT: return drops_format[source];
      default: return 0;
    endcase
  endfunction

  function automatic void clear_count(int source, int word);
    case (word)
      CELLS_ACCEPTED: accepted[source] = 0;
      CELLS_SENT: sent[source] = 0;
      DROPS_CRC: drops_crc[source] = 0;
      DROPS_FORMAT: drops_format[source] = 0;
      default: ;
    endcase
  endfunction

  // Move every accepted cell to the orphans, which may leave or be lost
  function automatic void enter_reset();
    foreach (cell_data[key])
      orphan_keys.push_back(key);
    for (int o = 0; o < PORTS; o++)
      for (int p = 0; p < PORTS; p++)
        while (expected[o][p].size() != 0)
          orphan[expected[o][p].pop_front() * 8 + longint'(o)] = 1;
    expected_at = '{default: 0};
    expected_all = 0;
    for (int p = 0; p < PORTS; p++) begin
      live[p] = 0;
      accepted[p] = 0;
      sent[p] = 0;
      drops_crc[p] = 0;
      drops_format[p] = 0;
    end
    orphan_window = 1;
  endfunction

  function automatic void close_orphans();
    foreach (orphan_keys[k]) begin
      cell_data.delete(orphan_keys[k]);
      copies_left.delete(orphan_keys[k]);
      taken_cycle.delete(orphan_keys[k]);
      send_cycle.delete(orphan_keys[k]);
    end
    orphan_keys.delete();
    orphan.delete();
    orphan_window = 0;
  endfunction

  function automatic void accept(int source, cell_t content);
    longint key;
    key = cell_key(content);
    if (content[15:8] != TAG_MARK || int'(content[23:16]) != source || cell_data.exists(key)) begin
      fail($sformatf("input %0d: the bench sent a cell with a bad or repeated tag", source));
      return;
    end
    cell_data[key] = content;
    copies_left[key] = popcount(content[7:0]);
    taken_cycle[key] = cycle;
    for (int o = 0; o < PORTS; o++)
      if (content[o]) begin
        expected[o][source].push_back(key);
        expected_at[o]++;
        expected_all++;
      end
    accepted[source]++;
    live[source]++;
  endfunction

  function automatic void close_frame(int source);
    cell_t content;
    int    beats;
    bit    format_bad;
    bit    crc_bad;
    longint key;
    content = frame[source];
    beats = frame_beats[source];
    frame_beats[source] = 0;
    format_bad = beats != 8 || content[7:0] == 0;
    crc_bad = !crc_good(content);

    // A cell that ends in a core reset is lost or leaves, uncounted
    if (reset_cycles != 0) begin
      if (!format_bad && !crc_bad) begin
        key = cell_key(content);
        cell_data[key] = content;
        orphan_keys.push_back(key);
        for (int o = 0; o < PORTS; o++)
          if (content[o])
            orphan[key * 8 + longint'(o)] = 1;
      end
      return;
    end

    if (format_bad)
      drops_format[source]++;
    else if (crc_bad)
      drops_crc[source]++;
    else
      accept(source, content);
  endfunction

  function automatic void check_data(int port, longint key, cell_t content);
    for (int b = 0; b < 8; b++)
      if (content[128*b +: 128] != cell_data[key][128*b +: 128]) begin
        fail($sformatf("output %0d: beat %0d of %s differs from what went in", port, b, key_name(key)));
        return;
      end
  endfunction

  function automatic void deliver(int port);
    cell_t  content;
    longint key;
    int     source;
    int     skipped;
    content = out_cell[port];
    key = cell_key(content);
    source = int'(content[23:16]);
    if (content[15:8] != TAG_MARK || source >= PORTS) begin
      fail($sformatf("output %0d: a cell with no bench tag left (beat 0 is 0x%032x)", port, content[127:0]));
      return;
    end

    // In order from each input. A cell that leaves from deeper in the queue
    // is reported once, and the cells it passed count as lost.
    skipped = -1;
    if (expected[port][source].size() != 0 && expected[port][source][0] == key)
      skipped = 0;
    else
      foreach (expected[port][source][k])
        if (skipped < 0 && expected[port][source][k] == key)
          skipped = k;
    if (skipped > 0) begin
      fail($sformatf("output %0d: %s left, but %0d older cells of that input never did, first %s", port, key_name(key),
                     skipped, key_name(expected[port][source][0])));
      repeat (skipped) begin
        copies_left[expected[port][source][0]]--;
        void'(expected[port][source].pop_front());
        expected_at[port]--;
        expected_all--;
      end
    end

    if (skipped >= 0) begin
      void'(expected[port][source].pop_front());
      expected_at[port]--;
      expected_all--;
      check_data(port, key, content);
      if (!send_cycle.exists(key) || send_cycle[key] != out_first[port]) begin
        sent[source]++;
        send_cycle[key] = out_first[port];
      end
      if (log_deliveries)
        deliveries.push_back('{key, port, taken_cycle[key], out_first[port]});
      copies_left[key]--;
      if (copies_left[key] == 0) begin
        cell_data.delete(key);
        copies_left.delete(key);
        taken_cycle.delete(key);
        send_cycle.delete(key);
        live[source]--;
      end
      return;
    end

    // A cell caught by a core reset
    if (orphan.exists(key * 8 + longint'(port))) begin
      orphan.delete(key * 8 + longint'(port));
      check_data(port, key, content);
      return;
    end

    fail($sformatf("output %0d: %s was not expected there (duplicate, dropped or misrouted)", port, key_name(key)));
  endfunction

  function automatic void watch_ingress(int source);
    logic         valid;
    logic         ready;
    logic [128:0] beat;
    valid = ingress_valid[source];
    ready = ingress_ready[source];
    beat = {ingress_last[source], ingress_data[128*source +: 128]};

    if (checks_on) begin
      if (waiting[source] && (!valid || beat != waiting_beat[source]))
        fail($sformatf("input %0d: the source changed a beat before it was taken", source));
      if (ready && reset_cycles >= RESET_ENTRY_CYCLES)
        fail($sformatf("input %0d: ingress_ready high in a core reset", source));
      if (ready && stop_expected)
        fail($sformatf("input %0d: ingress_ready high while the cluster clock is stopped", source));
      if (ready && ready_barred[source])
        fail($sformatf("input %0d: ingress_ready high again after its slice entered the core reset", source));
      if (valid && !ready && frame_beats[source] >= 8 && reset_cycles == 0 && !orphan_window)
        fail($sformatf("input %0d: beat %0d of a long cell was not taken at full rate", source, frame_beats[source]));
    end
    waiting[source] = valid && !ready;
    waiting_beat[source] = beat;

    // Between cells the input is ready while its slice has a free cell
    if (checks_on && !ready && frame_beats[source] == 0 && quiet[source] >= 4 && since_rise >= 64 &&
        since_release >= 100 && live[source] < CELLS_PER_INPUT)
      fail($sformatf("input %0d: ingress_ready low between cells with %0d buffer cells in use", source, live[source]));
    quiet[source] = valid && ready ? 0 : quiet[source] + 1;

    if (valid && ready) begin
      beats_in[source]++;
      if (checks_on && cells_barred && frame_beats[source] == 0)
        fail($sformatf("input %0d: a new cell started after CLOCK_ENABLE was cleared", source));
      if (frame_beats[source] < 8)
        frame[source][128*frame_beats[source] +: 128] = beat[127:0];
      frame_beats[source]++;
      if (beat[128])
        close_frame(source);
    end
  endfunction

  // The last beat of a cell that a core reset cuts short leaves in the
  // first cycle in which its slice's logic is in reset, one cycle after the
  // slice's rst_n pin fell. The input of that slice must already be stopped
  // in that cycle, and stay stopped while rst_n is low.
  function automatic void check_cut(int port);
    cuts_checked++;
    if (ready_before[port])
      fail($sformatf("input %0d: ingress_ready high in the first cycle of its slice's core reset", port));
    ready_barred[port] = !rst_n;
  endfunction

  // First beats leave in one slot phase while the slot counter runs
  function automatic void check_slot(int port);
    longint key;
    int     source;
    if (orphan_window || reset_cycles != 0)
      return;
    if (!phase_known) begin
      first_phase = int'(cycle % 8);
      phase_known = 1;
    end else if (int'(cycle % 8) != first_phase) begin
      fail($sformatf("output %0d: a first beat left %0d cycles off the slot phase of the ones before", port,
                     (int'(cycle % 8) - first_phase + 8) % 8));
    end

    // Each input sends one cell a slot, to all its granted outputs at once
    key = cell_key(egress_data[128*port +: 128]);
    source = int'(egress_data[128*port + 16 +: 8]);
    if (source < PORTS) begin
      if (input_send_cycle[source] == cycle && input_send_key[source] != key)
        fail($sformatf("input %0d sent two cells in one slot", source));
      input_send_cycle[source] = cycle;
      input_send_key[source] = key;
    end
  endfunction

  function automatic void watch_egress(int port);
    if (!checks_on) begin
      out_beats[port] = 0;
      return;
    end

    if (egress_valid[port]) begin
      if (reset_cycles >= RESET_ENTRY_CYCLES)
        fail($sformatf("output %0d: egress_valid high in a core reset", port));
      if (stop_expected)
        fail($sformatf("output %0d: egress_valid high while the cluster clock is stopped", port));
      beats_out[port]++;
      if (out_beats[port] == 0) begin
        out_first[port] = cycle;
        first_beats[port]++;
        check_slot(port);
      end
      if (out_beats[port] < 8)
        out_cell[port][128*out_beats[port] +: 128] = egress_data[128*port +: 128];
      out_beats[port]++;
      if (egress_last[port]) begin
        if (out_beats[port] != 8)
          fail($sformatf("output %0d: egress_last on beat %0d", port, out_beats[port] - 1));
        else
          deliver(port);
        out_beats[port] = 0;
      end else if (out_beats[port] == 8) begin
        fail($sformatf("output %0d: no egress_last on the eighth beat", port));
        out_beats[port] = 0;
      end
    end else if (out_beats[port] != 0) begin
      if (orphan_window) begin
        cut[port]++;
        check_cut(port);
      end else begin
        fail($sformatf("output %0d: egress_valid fell after %0d beats of a cell", port, out_beats[port]));
      end
      out_beats[port] = 0;
    end
  endfunction

  // Port outputs come from flip-flops, so they move only at the clock edge
  always @(ingress_ready or egress_valid or egress_last or egress_data)
    if (checks_on && $realtime != edge_time)
      fail($sformatf("ingress or egress outputs changed %0.3f ns after the clk edge", $realtime - edge_time));

  always @(posedge clk) begin
    edge_time = $realtime;
    if (stop_expected || !rst_n)
      phase_known = 0;
    since_rise = rst_n ? (since_rise < 1000 ? since_rise + 1 : since_rise) : 0;
    since_release = stop_requested ? 0 : (since_release < 1000 ? since_release + 1 : since_release);

    // Follow the core reset
    if (!rst_n) begin
      if (reset_cycles == 0)
        enter_reset();
      reset_cycles++;
      if (reset_cycles >= RESET_ENTRY_CYCLES)
        frame_beats = '{default: 0};
    end else begin
      if (reset_cycles != 0)
        frame_beats = '{default: 0};
      reset_cycles = 0;
      ready_barred = '{default: 0};
      if (orphan_window && since_rise > ORPHAN_CYCLES)
        close_orphans();
    end

    for (int p = 0; p < PORTS; p++)
      watch_ingress(p);
    for (int o = 0; o < PORTS; o++)
      watch_egress(o);
    ready_before = ingress_ready;
  end

endmodule
