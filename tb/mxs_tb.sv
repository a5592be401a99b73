// Cluster top testbench
`timescale 1ns/1ps

module mxs_tb;

  import mxs_tb_pkg::*;

  real   clk_period = 1.111;
  real   clk_high = 0.556;
  real   clk_low = 0.555;
  string test_name = "workload";
  int    seed = 1;
  int    next_sequence [PORTS] = '{default: 0};
  logic [7:0] egress_enable = 8'hFF;

  // Clocks and resets
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  // Ports
  logic [7:0]    ingress_valid;
  logic [7:0]    ingress_last;
  logic [1023:0] ingress_data;
  logic [7:0]    ingress_ready;
  logic [7:0]    egress_valid;
  logic [7:0]    egress_last;
  logic [1023:0] egress_data;
  logic [7:0]    egress_credit;
  logic [11:0]   apb_paddr;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          scan_en = 0;
  logic [18:0]   scan_in = '0;
  logic [18:0]   scan_out;

  mxs_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ingress_valid (ingress_valid),
    .ingress_last  (ingress_last),
    .ingress_data  (ingress_data),
    .ingress_ready (ingress_ready),
    .egress_valid  (egress_valid),
    .egress_last   (egress_last),
    .egress_data   (egress_data),
    .egress_credit (egress_credit),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    mxs_tb_source #(.PORT(p)) u_source (
      .clk   (clk),
      .ready (ingress_ready[p]),
      .valid (ingress_valid[p]),
      .last  (ingress_last[p]),
      .data  (ingress_data[128*p +: 128])
    );

    mxs_tb_receiver #(.PORT(p)) u_receiver (
      .clk    (clk),
      .valid  (egress_valid[p]),
      .last   (egress_last[p]),
      .credit (egress_credit[p])
    );
  end

  mxs_tb_apb u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .paddr   (apb_paddr),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  mxs_tb_scoreboard u_scoreboard (
    .clk           (clk),
    .rst_n         (rst_n),
    .ingress_valid (ingress_valid),
    .ingress_last  (ingress_last),
    .ingress_data  (ingress_data),
    .ingress_ready (ingress_ready),
    .egress_valid  (egress_valid),
    .egress_last   (egress_last),
    .egress_data   (egress_data)
  );

  always @(posedge clk)
    cycle <= cycle + 1;

  // Split a clk period into high and low times of whole picoseconds
  function automatic void set_clk_period(real period);
    clk_high = real'($rtoi(period * 500.0 + 0.5)) / 1000.0;
    clk_low = real'($rtoi(period * 1000.0 + 0.5)) / 1000.0 - clk_high;
  endfunction

  // Stop a run that has failed many times over
  always @(posedge clk)
    if (error_count >= 100) begin
      $display("BENCH FAIL: %0d errors in run %s, stopped early", error_count, test_name);
      $finish;
    end

  class sequencer;

    real    apb_ready_ns = 0;
    longint rise_cycle = 0;

    // Traffic
    task automatic wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    function automatic cell_t next_cell(int port, logic [7:0] bitmap);
      cell_t content;
      content = make_cell(port, next_sequence[port], bitmap);
      next_sequence[port]++;
      return content;
    endfunction

    function automatic void send(int port, logic [7:0] bitmap);
      queue_cell(port, next_cell(port, bitmap));
    endfunction

    function automatic logic [7:0] random_bitmap(int multicast_percent);
      logic [7:0] bitmap;
      if ($urandom_range(99) >= multicast_percent)
        return 8'(1 << $urandom_range(7));
      bitmap = 8'($urandom());
      return bitmap == 0 ? 8'hFF : bitmap;
    endfunction

    function automatic void set_delays(int minimum, int maximum);
      for (int o = 0; o < PORTS; o++) begin
        receiver_delay_min[o] = minimum;
        receiver_delay_max[o] = maximum;
      end
    endfunction

    // Register access
    task automatic reg_read(input logic [11:0] address, output logic [31:0] value, output bit error);
      u_apb.read(address, value, error);
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] value, output bit error);
      u_apb.write(address, value, error);
    endtask

    task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string name);
      logic [31:0] value;
      bit error;
      u_apb.read(address, value, error);
      if (error)
        fail($sformatf("read of %s ends with PSLVERR", name));
      else if (value !== expected)
        fail($sformatf("%s reads 0x%08x, expected 0x%08x", name, value, expected));
    endtask

    task automatic set_reg(input logic [11:0] address, input logic [31:0] value, input string name);
      bit error;
      u_apb.write(address, value, error);
      if (error)
        fail($sformatf("write of %s ends with PSLVERR", name));
    endtask

    task automatic expect_refused(input bit write, input logic [11:0] address, input string name);
      logic [31:0] value;
      bit error;
      if (write)
        u_apb.write(address, 32'h0000_0000, error);
      else
        u_apb.read(address, value, error);
      if (!error)
        fail($sformatf("%s of %s ends without PSLVERR", write ? "write" : "read", name));
    endtask

    task automatic set_egress_enable(logic [7:0] value);
      set_reg(ADDR_EGRESS_ENABLE, 32'(value), "EGRESS_ENABLE");
      egress_enable = value;
    endtask

    // Release both resets with the downstream buffers empty, then give credits
    task automatic power_on(int credits);
      real apb_delay;
      real rise_time;
      note($sformatf("power-on reset, %0d credits per output", credits));
      checks_on = 0;
      apb_checks_on = 0;
      rst_n = 0;
      presetn = 0;
      receivers_clear();
      repeat (6) @(posedge pclk);
      checks_on = 1;
      apb_checks_on = 1;
      @(negedge pclk);
      presetn = 1;
      @(posedge clk);
      #(clk_period * 0.4);
      rst_n = 1;
      rise_time = $realtime;
      rise_cycle = cycle;
      egress_enable = 8'hFF;

      // Give credits once both resets have passed the synchronizers, because
      // a pulse while the spine still sees a power-on reset is lost
      wait_cycles(24);
      for (int o = 0; o < PORTS; o++) begin
        receiver_capacity[o] = credits;
        receiver_grant[o] = credits;
      end
      wait_apb_ready(apb_delay);
      apb_ready_ns = $realtime - rise_time;
      wait_cycles(credits + 4);
    endtask

    // Poll ID until the slave no longer refuses accesses after a core reset,
    // which the APB side sees stretched and synchronized
    task automatic wait_apb_ready(output real delay);
      logic [31:0] value;
      bit error;
      real start;
      start = $realtime;
      for (int tries = 0; tries < 40; tries++) begin
        u_apb.read(ADDR_ID, value, error);
        if (!error) begin
          if (value != ID_VALUE)
            fail($sformatf("ID reads 0x%08x after a core reset", value));
          delay = u_apb.start_time - start;
          return;
        end
      end
      fail("APB accesses still end with PSLVERR 40 accesses after a core reset");
      delay = $realtime - start;
    endtask

    // Slot number as the bench counts it, from the last rise of rst_n. The
    // cluster starts its count a few cycles later.
    function automatic longint slot_now();
      return (cycle - rise_cycle) / 8;
    endfunction

    task automatic wait_slot(longint slot);
      while (slot_now() < slot)
        @(posedge clk);
    endtask

    // Pulse rst_n low across the given number of clk edges
    task automatic core_reset(int cycles);
      note($sformatf("core reset for %0d cycles", cycles));
      @(posedge clk);
      #(clk_period * (0.2 + 0.006 * $urandom_range(100)));
      rst_n = 0;
      repeat (cycles) @(posedge clk);
      #(clk_period * (0.2 + 0.006 * $urandom_range(100)));
      rst_n = 1;
      rise_cycle = cycle;
      egress_enable = 8'hFF;
    endtask

    // Require the whole buffer of every slice to be free
    task automatic expect_buffers_free(string when);
      for (int p = 0; p < PORTS; p++)
        expect_reg(slice_address(p, BUFFER_FREE), CELLS_PER_INPUT, $sformatf("BUFFER_FREE of slice %0d %s", p, when));
    endtask

    // Wait until every cell has left and every credit is back
    task automatic wait_drained(int limit);
      int waited;
      waited = 0;
      while (!(sources_idle() && ingress_valid == 0 && u_scoreboard.outstanding() == 0 && receivers_idle())) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          for (int o = 0; o < PORTS; o++)
            if (u_scoreboard.outstanding_at(o) != 0)
              fail($sformatf("output %0d: %0d cells still expected after %0d cycles", o,
                             u_scoreboard.outstanding_at(o), limit));
          for (int p = 0; p < PORTS; p++)
            if (source_stream[p].size() != 0)
              fail($sformatf("input %0d: %0d beats still not taken after %0d cycles", p,
                             source_stream[p].size(), limit));
          return;
        end
      end
      wait_cycles(32);
    endtask

    // Wait until no input has taken a beat for the given number of cycles
    task automatic wait_stalled(int quiet, int limit);
      longint total;
      longint last_total;
      int still;
      int waited;
      last_total = -1;
      still = 0;
      waited = 0;
      while (still < quiet) begin
        @(posedge clk);
        total = 0;
        for (int p = 0; p < PORTS; p++)
          total += source_beats[p];
        still = total == last_total ? still + 1 : 0;
        last_total = total;
        waited++;
        if (waited > limit) begin
          fail($sformatf("the inputs did not stall within %0d cycles", limit));
          return;
        end
      end
    endtask

    // Read a counter under traffic. The slice counts a cell a few cycles
    // before or after the scoreboard does, so allow two either way.
    task automatic expect_count_moving(int port, int word);
      logic [31:0] value;
      bit error;
      int low;
      int high;
      low = u_scoreboard.count(port, word) - 2;
      reg_read(slice_address(port, word), value, error);
      high = u_scoreboard.count(port, word) + 2;
      if (error || int'(value) < low || int'(value) > high)
        fail($sformatf("counter %0d of slice %0d reads %0d under traffic, expected %0d to %0d", word, port, value, low,
                       high));
    endtask

    // Compare every slice register with the bench's own counts
    task automatic check_counters();
      for (int p = 0; p < PORTS; p++) begin
        expect_reg(slice_address(p, CELLS_ACCEPTED), u_scoreboard.count(p, CELLS_ACCEPTED),
                   $sformatf("CELLS_ACCEPTED of slice %0d", p));
        expect_reg(slice_address(p, CELLS_SENT), u_scoreboard.count(p, CELLS_SENT),
                   $sformatf("CELLS_SENT of slice %0d", p));
        expect_reg(slice_address(p, DROPS_CRC), u_scoreboard.count(p, DROPS_CRC),
                   $sformatf("DROPS_CRC of slice %0d", p));
        expect_reg(slice_address(p, DROPS_FORMAT), u_scoreboard.count(p, DROPS_FORMAT),
                   $sformatf("DROPS_FORMAT of slice %0d", p));
        expect_reg(slice_address(p, PARITY_ERRORS), 0, $sformatf("PARITY_ERRORS of slice %0d", p));
        expect_reg(slice_address(p, BUFFER_FREE), CELLS_PER_INPUT - u_scoreboard.live[p],
                   $sformatf("BUFFER_FREE of slice %0d", p));
      end
    endtask

    // Drain, then hold every register to the bench's own counts
    task automatic check_end(int limit);
      note("draining");
      wait_drained(limit);

      // Every buffer is empty again, so BUFFER_FREE must read the full size
      for (int p = 0; p < PORTS; p++)
        if (u_scoreboard.live[p] != 0)
          fail($sformatf("input %0d: %0d cells still in the buffer after draining", p, u_scoreboard.live[p]));
      note("checking registers");
      check_counters();
      expect_reg(ADDR_VOQ_BUSY_LOW, 0, "VOQ_BUSY_LOW");
      expect_reg(ADDR_VOQ_BUSY_HIGH, 0, "VOQ_BUSY_HIGH");
      for (int o = 0; o < PORTS; o++)
        expect_reg(credit_address(o), receiver_capacity[o] - receiver_held[o], $sformatf("CREDIT_%0d", o));
      expect_reg(ADDR_EGRESS_ENABLE, 32'(egress_enable), "EGRESS_ENABLE");
      expect_reg(ADDR_CONTROL, 1, "CONTROL");
      expect_reg(ADDR_STATUS, 1, "STATUS");
      for (int o = 0; o < PORTS; o++)
        if (receiver_held[o] != 0)
          fail($sformatf("output %0d: the downstream buffer still holds %0d cells", o, receiver_held[o]));
    endtask

    // Compare VOQ_BUSY with the cells still expected per input and output
    task automatic check_voq_busy();
      logic [63:0] busy;
      for (int p = 0; p < PORTS; p++)
        for (int o = 0; o < PORTS; o++)
          busy[8*p + o] = u_scoreboard.pending(p, o) != 0;
      expect_reg(ADDR_VOQ_BUSY_LOW, busy[31:0], "VOQ_BUSY_LOW");
      expect_reg(ADDR_VOQ_BUSY_HIGH, busy[63:32], "VOQ_BUSY_HIGH");
    endtask

    // Runs

    // Line rate on every port, then an idle window for power
    task automatic run_workload();
      localparam int CELLS = 320;
      localparam int EDGE = 48;
      longint start_cycle;
      longint end_cycle;
      longint start_in [PORTS];
      longint start_out [PORTS];
      real    load_start;
      real    load_end;
      real    idle_start;
      real    idle_end;
      real    lowest;
      real    rate;
      longint idle_in;
      longint idle_out;

      set_delays(4, 12);
      power_on(16);
      expect_buffers_free("after reset");

      // Queue a rotating permutation at line rate
      note($sformatf("%0d cells per input at line rate, destinations rotating", CELLS));
      for (int k = 0; k < CELLS; k++)
        for (int p = 0; p < PORTS; p++)
          send(p, 8'(1 << ((p + k) % PORTS)));

      // Measure between the first and last EDGE cells of each input
      while (source_beats[0] < 8 * EDGE)
        @(posedge clk);
      start_cycle = cycle;
      load_start = $realtime;
      for (int p = 0; p < PORTS; p++) begin
        start_in[p] = u_scoreboard.beats_in[p];
        start_out[p] = u_scoreboard.beats_out[p];
      end
      for (int p = 1; p < PORTS; p += 3) begin
        expect_count_moving(p, CELLS_ACCEPTED);
        expect_count_moving(p, CELLS_SENT);
      end
      while (source_stream[0].size() > 8 * EDGE)
        @(posedge clk);
      end_cycle = cycle;
      load_end = $realtime;

      lowest = 100.0;
      for (int p = 0; p < PORTS; p++) begin
        rate = 100.0 * real'(u_scoreboard.beats_in[p] - start_in[p]) / real'(end_cycle - start_cycle);
        if (rate < lowest)
          lowest = rate;
        rate = 100.0 * real'(u_scoreboard.beats_out[p] - start_out[p]) / real'(end_cycle - start_cycle);
        if (rate < lowest)
          lowest = rate;
      end
      note($sformatf("steady window of %0d cycles, lowest port at %0.2f%%", end_cycle - start_cycle, lowest));
      $display("FIGURE throughput_pct %0.2f", lowest);
      if (lowest < 99.0)
        fail($sformatf("lowest port moves %0.2f%% of beats at line rate, under 99%%", lowest));

      // Keep the clocks on with nothing to move
      wait_drained(4000);
      idle_start = $realtime;
      idle_in = 0;
      idle_out = 0;
      for (int p = 0; p < PORTS; p++) begin
        idle_in -= u_scoreboard.beats_in[p];
        idle_out -= u_scoreboard.beats_out[p];
      end
      wait_cycles(2000);
      idle_end = $realtime;
      for (int p = 0; p < PORTS; p++) begin
        idle_in += u_scoreboard.beats_in[p];
        idle_out += u_scoreboard.beats_out[p];
      end
      if (idle_in != 0 || idle_out != 0)
        fail("beats moved in the idle window");
      $display("FIGURE load_start_ns %0.3f", load_start);
      $display("FIGURE load_end_ns %0.3f", load_end);
      $display("FIGURE idle_start_ns %0.3f", idle_start);
      $display("FIGURE idle_end_ns %0.3f", idle_end);

      check_end(2000);
    endtask

    // Last ingress beat to first egress beat, at every slot phase
    task automatic run_idle_latency();
      int     worst;
      int     latency;
      int     phase;
      int     phase_worst [8];
      logic [7:0] phases;
      int     sent_cells;
      int     waited;
      logic [7:0] bitmap;
      delivery_t record;
      longint first_of [longint];

      set_delays(2, 6);
      power_on(8);
      expect_buffers_free("after reset");
      u_scoreboard.log_deliveries = 1;
      phase_worst = '{default: -1};
      phases = 0;
      sent_cells = 0;

      // One cell at a time, starting one cycle later each time, then again
      // from the first cycle after a core reset
      for (int round = 0; round < 2; round++) begin
        sent_cells = 0;
        phases = 0;
        if (round == 0) begin
          note("single cells on an idle switch");
        end else begin
          note("single cells from the first cycle after a core reset");
          @(posedge clk);
          #(clk_period * 0.3);
          rst_n = 0;
          wait_cycles(12);
          @(posedge clk);
          #(clk_period * 0.3);
          rst_n = 1;
        end

        while ((phases != 8'hFF || sent_cells < 24) && sent_cells < 64) begin
          if (round == 0 || sent_cells != 0)
            wait_cycles(20 + sent_cells % 11);
          if (sent_cells < 16)
            bitmap = 8'(1 << ((3 * sent_cells + 1 + round) % PORTS));
          else if (sent_cells % 2 == 0)
            bitmap = 8'hFF;
          else
            bitmap = random_bitmap(100);
          send((sent_cells + 5 * round) % PORTS, bitmap);
          sent_cells++;
          waited = 0;
          while (!(sources_idle() && u_scoreboard.outstanding() == 0) && waited < 200) begin
            @(posedge clk);
            waited++;
          end
          while (u_scoreboard.deliveries.size() != 0) begin
            record = u_scoreboard.deliveries.pop_front();
            latency = int'(record.first - record.taken);
            phase = int'(((record.taken - record.first + 6) % 8 + 8) % 8);

            // Every copy on an idle switch leaves in the same slot
            if (!first_of.exists(record.key))
              first_of[record.key] = record.first;
            else if (first_of[record.key] != record.first)
              fail($sformatf("output %0d: a copy of %s left in another cycle than the others", record.port,
                             key_name(record.key)));
            if (latency < 13 || latency > 20)
              fail($sformatf("output %0d: %s took %0d cycles on an idle switch, outside 13 to 20",
                             record.port, key_name(record.key), latency));
            if (latency > phase_worst[phase])
              phase_worst[phase] = latency;
            phases[phase] = 1;
          end
        end
        if (phases != 8'hFF)
          fail($sformatf("only slot phases 0b%08b were reached", phases));
      end

      worst = 0;
      for (int k = 0; k < 8; k++) begin
        note($sformatf("last beat in slot phase %0d: %0d cycles to the first egress beat", k, phase_worst[k]));
        if (phase_worst[k] > worst)
          worst = phase_worst[k];
      end
      $display("FIGURE idle_latency_cycles %0d", worst);
      if (worst > 25)
        fail($sformatf("idle latency of %0d cycles is over the limit of 25", worst));
      u_scoreboard.log_deliveries = 0;

      check_end(1000);
    endtask

    // Multicast and broadcast cells, copies split over slots
    task automatic run_multicast();
      set_delays(5, 30);
      power_on(2);
      expect_buffers_free("after reset");

      // Mixed fanouts on two credits, so that copies split over slots
      note("random multicast and broadcast cells on two credits per output");
      for (int p = 0; p < PORTS; p++) begin
        source_gap_percent[p] = 15;
        for (int k = 0; k < 48; k++)
          case ($urandom_range(3))
            0: send(p, 8'hFF);
            1: send(p, random_bitmap(0));
            default: send(p, random_bitmap(100));
          endcase
      end
      wait_drained(12000);

      // Hold back the copies to output 5 and see the cells stay in the buffer
      note("broadcast cells with output 5 out of credits");
      receiver_hold[5] = 1;
      send(0, 8'h20);
      send(0, 8'h20);
      for (int k = 0; k < 4; k++)
        send(0, 8'hFF);
      wait_cycles(400);
      if (u_scoreboard.pending(0, 5) != 4 || u_scoreboard.outstanding() != 4)
        fail($sformatf("%0d cells expected at output 5 and %0d in all, not 4 and 4", u_scoreboard.pending(0, 5),
                       u_scoreboard.outstanding()));
      expect_reg(slice_address(0, BUFFER_FREE), CELLS_PER_INPUT - 4, "BUFFER_FREE of slice 0 with 4 copies left");
      check_voq_busy();
      receiver_hold[5] = 0;

      check_end(2000);
    endtask

    // One credit per output, then starved outputs beside busy ones
    task automatic run_credits();
      localparam logic [7:0] STARVED = 8'b0000_0111;
      int cells_before [PORTS];

      set_delays(1, 4);
      power_on(1);
      expect_buffers_free("after reset");

      // One credit per output under a rotating permutation
      note("one credit per output, rotating permutation at line rate");
      for (int k = 0; k < 40; k++)
        for (int p = 0; p < PORTS; p++)
          send(p, 8'(1 << ((p + k) % PORTS)));
      wait_drained(6000);
      for (int o = 0; o < PORTS; o++)
        expect_reg(credit_address(o), 1, $sformatf("CREDIT_%0d", o));

      // Three more credits each, then starve outputs 0 to 2
      note("four credits per output, outputs 0 to 2 starved");
      for (int o = 0; o < PORTS; o++) begin
        receiver_capacity[o] += 3;
        receiver_grant[o] += 3;
        receiver_hold[o] = STARVED[o];
        cells_before[o] = receiver_cells[o];
      end
      wait_cycles(8);
      for (int p = 0; p < PORTS; p++) begin
        source_gap_percent[p] = 10;
        for (int k = 0; k < 64; k++)
          send(p, random_bitmap(0));
      end
      while (!sources_idle())
        @(posedge clk);
      wait_cycles(300);
      for (int o = 0; o < PORTS; o++) begin
        if (STARVED[o]) begin
          if (receiver_cells[o] - cells_before[o] != 4)
            fail($sformatf("output %0d sent %0d cells on 4 credits", o, receiver_cells[o] - cells_before[o]));
          if (u_scoreboard.outstanding_at(o) == 0)
            fail($sformatf("output %0d: no cells waiting for credits", o));
        end else if (u_scoreboard.outstanding_at(o) != 0) begin
          fail($sformatf("output %0d: %0d cells stuck behind the starved outputs", o, u_scoreboard.outstanding_at(o)));
        end
      end
      for (int o = 0; o < PORTS; o++)
        expect_reg(credit_address(o), STARVED[o] ? 0 : 4, $sformatf("CREDIT_%0d", o));
      for (int o = 0; o < PORTS; o++)
        receiver_hold[o] = 0;

      check_end(4000);
    endtask

    // A full VOQ, then a full buffer
    task automatic run_full();
      int head;
      logic [7:0] bitmap;

      set_delays(4, 12);
      power_on(4);
      expect_buffers_free("after reset");

      // Fill the VOQ of output 3 in slice 0 while the others run
      note("input 0 fills its VOQ for output 3, other inputs keep going");
      receiver_hold[3] = 1;
      for (int k = 0; k < 100; k++)
        send(0, 8'h08);
      for (int k = 0; k < 8; k++)
        send(0, 8'h10);
      for (int p = 1; p < PORTS; p++)
        for (int k = 0; k < 60; k++)
          send(p, 8'(1 << ((k + p) % 7 < 3 ? (k + p) % 7 : (k + p) % 7 + 1)));
      wait_stalled(300, 4000);
      head = source_stream[0].size() != 0 ? int'(source_stream[0][0].index) : -1;
      if (!(head == 1 && ingress_valid[0] && !ingress_ready[0]))
        fail($sformatf("input 0 with a full VOQ waits at beat %0d, not at beat 1", head));
      for (int p = 1; p < PORTS; p++)
        if (source_stream[p].size() != 0)
          fail($sformatf("input %0d stalled behind the full VOQ of another input", p));
      for (int o = 0; o < PORTS; o++)
        if (o != 3 && u_scoreboard.outstanding_at(o) != 0)
          fail($sformatf("output %0d: cells stuck behind the full VOQ", o));
      check_voq_busy();
      receiver_hold[3] = 0;
      wait_drained(4000);

      // Fill the whole buffer of slice 2
      note("input 2 fills its whole buffer");
      for (int o = 4; o < PORTS; o++)
        receiver_hold[o] = 1;
      for (int k = 0; k < CELLS_PER_INPUT + 40; k++)
        send(2, 8'(1 << (4 + k % 4)));
      wait_stalled(300, 4000);
      head = source_stream[2].size() != 0 ? int'(source_stream[2][0].index) : -1;
      if (!(head == 0 && ingress_valid[2] && !ingress_ready[2]))
        fail($sformatf("input 2 with a full buffer waits at beat %0d, not before beat 0", head));
      if (u_scoreboard.live[2] != CELLS_PER_INPUT)
        fail($sformatf("slice 2 holds %0d cells when it stops taking them, not %0d", u_scoreboard.live[2],
                       CELLS_PER_INPUT));
      expect_reg(slice_address(2, BUFFER_FREE), 0, "BUFFER_FREE of slice 2 when full");
      for (int o = 4; o < PORTS; o++)
        receiver_hold[o] = 0;
      wait_drained(4000);

      // Drop one frame of each kind in every slice with nothing else moving,
      // so that no buffer cell is taken or freed in the cycle of a drop
      note("every input drops frames of each kind on an idle switch");
      for (int kind = 0; kind < 4; kind++) begin
        for (int p = 0; p < PORTS; p++)
          case (kind)
            0: queue_cell(p, next_cell(p, 8'(1 << p)) ^ (1024'h1 << 700));
            1: queue_cell(p, next_cell(p, 8'h00));
            2: queue_frame(p, next_cell(p, 8'(1 << p)), 3);
            default: queue_frame(p, next_cell(p, 8'(1 << p)), 11);
          endcase
        wait_cycles(40);
      end

      // Fill every buffer with cells split over slots. Copies to outputs 4
      // to 7 leave at once, and those to outputs 0 to 3 wait for credits, so
      // every pointer ends up in a cell that takes two or more decrements.
      // The gaps keep the inputs below what outputs 4 to 7 can carry.
      note("every input fills its buffer with multicast cells split over slots");
      set_delays(1, 4);
      for (int o = 0; o < 4; o++)
        receiver_hold[o] = 1;
      for (int p = 0; p < PORTS; p++) begin
        source_gap_percent[p] = 60;
        for (int k = 0; k < CELLS_PER_INPUT + 24; k++) begin
          bitmap = 8'(1 << (4 + (p + k) % 4)) | 8'(1 << ((p + k / 4) % 4));
          if ((k + p) % 3 == 0)
            bitmap = bitmap | 8'(1 << ((p + k / 4 + 1) % 4));
          send(p, bitmap);
        end
      end
      wait_stalled(300, 8000);
      for (int waited = 0; waited < 2000; waited++) begin
        if (u_scoreboard.outstanding() == u_scoreboard.outstanding_at(0) + u_scoreboard.outstanding_at(1) +
                                          u_scoreboard.outstanding_at(2) + u_scoreboard.outstanding_at(3))
          break;
        @(posedge clk);
      end
      for (int o = 4; o < PORTS; o++)
        if (u_scoreboard.outstanding_at(o) != 0)
          fail($sformatf("output %0d: %0d cells stuck beside the held outputs", o, u_scoreboard.outstanding_at(o)));
      for (int p = 0; p < PORTS; p++) begin
        head = source_stream[p].size() != 0 ? int'(source_stream[p][0].index) : -1;
        if (!(head == 0 && ingress_valid[p] && !ingress_ready[p]))
          fail($sformatf("input %0d with a full buffer waits at beat %0d, not before beat 0", p, head));
        if (u_scoreboard.live[p] != CELLS_PER_INPUT)
          fail($sformatf("slice %0d holds %0d cells when it stops taking them, not %0d", p, u_scoreboard.live[p],
                         CELLS_PER_INPUT));
        expect_reg(slice_address(p, BUFFER_FREE), 0, $sformatf("BUFFER_FREE of full slice %0d", p));
      end

      // Send the held copies, which frees every cell
      for (int o = 0; o < 4; o++)
        receiver_hold[o] = 0;
      for (int p = 0; p < PORTS; p++)
        source_gap_percent[p] = 0;

      check_end(8000);
    endtask

    // Bad frames of every kind among good cells
    task automatic run_errors();
      cell_t content;
      int    bit_index;

      set_delays(4, 12);
      power_on(8);
      expect_buffers_free("after reset");

      // Mix bad frames of every kind among good cells
      note("CRC errors, empty bitmaps, short and long cells among good ones");
      for (int p = 0; p < PORTS; p++) begin
        source_gap_percent[p] = 10;
        for (int k = 0; k < 60; k++) begin
          case ($urandom_range(99)) inside
            [0:59]: send(p, random_bitmap(30));
            [60:69]: begin
              content = next_cell(p, random_bitmap(30));
              bit_index = $urandom_range(1023, 8);
              content[bit_index] = !content[bit_index];
              queue_cell(p, content);
            end
            [70:77]: queue_cell(p, next_cell(p, 8'h00));
            [78:85]: queue_frame(p, next_cell(p, random_bitmap(30)), $urandom_range(7, 1));
            [86:93]: queue_frame(p, next_cell(p, random_bitmap(30)), $urandom_range(20, 9));
            default: begin
              content = next_cell(p, 8'h00);
              content[1000] = !content[1000];
              queue_cell(p, content);
            end
          endcase
        end
        queue_frame(p, next_cell(p, 8'h01), 1);
        queue_frame(p, next_cell(p, 8'h01), 1);
        queue_cell(p, next_cell(p, 8'h80) ^ (1024'h1 << 1023));
        send(p, 8'(1 << p));
      end

      check_end(6000);
      for (int p = 0; p < PORTS; p++)
        if (u_scoreboard.count(p, DROPS_CRC) == 0 || u_scoreboard.count(p, DROPS_FORMAT) < 2)
          fail($sformatf("input %0d: the run made too few bad cells to test", p));
    endtask

    // Cells held for a disabled output, sent once it is enabled again
    task automatic run_egress_disable();
      localparam int PORT = 2;
      int cells_before;

      set_delays(4, 12);
      power_on(8);
      expect_buffers_free("after reset");

      note($sformatf("traffic on every input, output %0d disabled part way", PORT));
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < 60; k++)
          send(p, random_bitmap(40));
      wait_cycles(150);
      set_egress_enable(8'hFF & ~(8'h01 << PORT));

      // Cells granted before the write may still leave, nothing after
      wait_cycles(24);
      cells_before = u_scoreboard.first_beats[PORT];
      while (!sources_idle())
        @(posedge clk);
      for (int waited = 0; waited < 3000; waited++) begin
        if (u_scoreboard.outstanding() == u_scoreboard.outstanding_at(PORT))
          break;
        @(posedge clk);
      end
      wait_cycles(200);
      if (u_scoreboard.outstanding() != u_scoreboard.outstanding_at(PORT))
        fail("cells for enabled outputs are stuck behind the disabled one");
      if (u_scoreboard.first_beats[PORT] != cells_before)
        fail($sformatf("output %0d: %0d cells left after it was disabled", PORT,
                       u_scoreboard.first_beats[PORT] - cells_before));
      if (u_scoreboard.outstanding_at(PORT) == 0)
        fail($sformatf("output %0d: no cells were queued for it", PORT));

      // The queued cells stay, as VOQ_BUSY and BUFFER_FREE show
      check_voq_busy();
      for (int p = 0; p < PORTS; p++)
        expect_reg(slice_address(p, BUFFER_FREE), CELLS_PER_INPUT - u_scoreboard.live[p],
                   $sformatf("BUFFER_FREE of slice %0d", p));

      note($sformatf("output %0d enabled again", PORT));
      set_egress_enable(8'hFF);
      check_end(4000);
    endtask

    // A write during a core reset pulse either takes effect with no error or
    // has no effect and ends with PSLVERR
    task automatic write_across_reset(int cycles, real delay, logic [7:0] value, output int outcome);
      // Time the slave may take to see a core reset, which covers the
      // synchronizers on both sides and the response register with margin
      localparam real SPAN_NS = 50.0;
      logic [31:0] readback;
      logic [31:0] unused;
      bit write_error;
      bit read_error;
      bit aborted;
      realtime fall;
      realtime rise;
      realtime start;
      realtime finish;
      real ready_delay;

      fall = 0;
      rise = 0;
      @(negedge pclk);
      fork
        begin
          repeat (2) @(negedge pclk);
          u_apb.access(1, 1, ADDR_EGRESS_ENABLE, 32'(value), unused, write_error, aborted);
          start = u_apb.start_time;
          finish = u_apb.end_time;
        end
        begin
          #(delay);
          @(posedge clk);
          #(clk_period * 0.4);
          rst_n = 0;
          fall = $realtime;
          repeat (cycles) @(posedge clk);
          #(clk_period * 0.5);
          rst_n = 1;
          rise = $realtime;
        end
      join
      wait_cycles(20);
      wait_apb_ready(ready_delay);
      reg_read(ADDR_EGRESS_ENABLE, readback, read_error);
      if (aborted)
        fail("an APB write during a core reset was abandoned");
      if (read_error)
        fail("read of EGRESS_ENABLE after a core reset ends with PSLVERR");

      outcome = write_error ? 2 : (readback == 32'(value) ? 1 : 0);
      note($sformatf("reset of %0d cycles from %0.1f to %0.1f ns, write from %0.1f to %0.1f ns: %s", cycles, fall, rise,
                     start, finish, outcome == 2 ? "refused" : outcome == 1 ? "took effect" : "wiped by the reset"));
      if (write_error && readback != 32'hFF)
        fail($sformatf("reset of %0d cycles: write ends with PSLVERR but EGRESS_ENABLE reads 0x%02x", cycles,
                       readback));
      else if (!write_error && start > rise && readback != 32'(value))
        fail($sformatf("reset of %0d cycles: write after the reset ends without error but EGRESS_ENABLE reads 0x%02x",
                       cycles, readback));
      else if (!write_error && start <= rise && readback != 32'hFF)
        fail($sformatf("reset of %0d cycles: write begun before the reset ended took effect after it", cycles));
      else if (!write_error && finish > fall + SPAN_NS && start <= rise)
        fail($sformatf("reset of %0d cycles: write ends without error %0.1f ns into the reset", cycles, finish - fall));
      else if (!write_error && start > fall + 10.0 && start <= rise)
        fail($sformatf("reset of %0d cycles: write begun in the reset ends without error", cycles));
      set_egress_enable(8'hFF);
    endtask

    // Every register, and writes across short core resets
    task automatic run_apb();
      logic [31:0] value;
      bit error;
      int outcome;
      int outcomes [3];
      logic [11:0] unmapped [10];
      real delay;

      set_delays(2, 8);
      power_on(0);
      note($sformatf("APB accesses succeed %0.1f ns after rst_n rises", apb_ready_ns));
      $display("FIGURE apb_ready_after_reset_ns %0.1f", apb_ready_ns);

      // Reset values
      note("reset values");
      expect_reg(ADDR_ID, ID_VALUE, "ID");
      expect_reg(ADDR_CONTROL, 1, "CONTROL");
      expect_reg(ADDR_STATUS, 1, "STATUS");
      expect_reg(ADDR_EGRESS_ENABLE, 32'hFF, "EGRESS_ENABLE");
      expect_reg(ADDR_VOQ_BUSY_LOW, 0, "VOQ_BUSY_LOW");
      expect_reg(ADDR_VOQ_BUSY_HIGH, 0, "VOQ_BUSY_HIGH");
      for (int o = 0; o < PORTS; o++)
        expect_reg(credit_address(o), 0, $sformatf("CREDIT_%0d at power-on", o));
      expect_buffers_free("after reset");
      check_counters();

      // Credits, with output 7 given more than a counter holds
      note("credits, output 7 past 63");
      for (int o = 0; o < PORTS; o++) begin
        receiver_capacity[o] = o == 7 ? 63 : o + 1;
        receiver_grant[o] = o == 7 ? 70 : o + 1;
      end
      wait_cycles(80);
      for (int o = 0; o < PORTS; o++)
        expect_reg(credit_address(o), receiver_capacity[o], $sformatf("CREDIT_%0d", o));

      // Read and write
      note("read and write");
      set_reg(ADDR_EGRESS_ENABLE, 32'hFFFF_FF5A, "EGRESS_ENABLE");
      expect_reg(ADDR_EGRESS_ENABLE, 32'h5A, "EGRESS_ENABLE");
      set_reg(ADDR_EGRESS_ENABLE, 32'hA5, "EGRESS_ENABLE");
      expect_reg(ADDR_EGRESS_ENABLE | 12'h003, 32'hA5, "EGRESS_ENABLE at byte 3");
      set_reg(ADDR_EGRESS_ENABLE, 32'h00, "EGRESS_ENABLE");
      expect_reg(ADDR_EGRESS_ENABLE | 12'h001, 32'h00, "EGRESS_ENABLE at byte 1");
      set_reg(ADDR_EGRESS_ENABLE | 12'h002, 32'hFF, "EGRESS_ENABLE at byte 2");
      expect_reg(ADDR_EGRESS_ENABLE, 32'hFF, "EGRESS_ENABLE");
      set_reg(ADDR_CONTROL, 32'hFFFF_FFFF, "CONTROL");
      expect_reg(ADDR_CONTROL, 1, "CONTROL");
      expect_reg(ADDR_ID | 12'h002, ID_VALUE, "ID at byte 2");

      // Writes to read-only registers change nothing
      note("read-only registers");
      reg_write(ADDR_ID, 0, error);
      reg_write(ADDR_STATUS, 0, error);
      reg_write(ADDR_VOQ_BUSY_LOW, 32'hFFFF_FFFF, error);
      reg_write(ADDR_VOQ_BUSY_HIGH, 32'hFFFF_FFFF, error);
      reg_write(credit_address(3), 0, error);
      reg_write(slice_address(4, BUFFER_FREE), 0, error);
      expect_reg(ADDR_ID, ID_VALUE, "ID after a write");
      expect_reg(ADDR_STATUS, 1, "STATUS after a write");
      expect_reg(ADDR_VOQ_BUSY_LOW, 0, "VOQ_BUSY_LOW after a write");
      expect_reg(ADDR_VOQ_BUSY_HIGH, 0, "VOQ_BUSY_HIGH after a write");
      expect_reg(credit_address(3), 4, "CREDIT_3 after a write");
      expect_reg(slice_address(4, BUFFER_FREE), CELLS_PER_INPUT, "BUFFER_FREE of slice 4 after a write");

      // Unmapped addresses read zero and take writes without error
      note("unmapped addresses");
      unmapped = '{12'h018, 12'h01C, 12'h040, 12'h0FC, 12'h118, 12'h13C, 12'h2D8, 12'h300, 12'h7FC, 12'hFFC};
      foreach (unmapped[k]) begin
        reg_write(unmapped[k], 32'hFFFF_FFFF, error);
        if (error)
          fail($sformatf("write of unmapped 0x%03x ends with PSLVERR", unmapped[k]));
        expect_reg(unmapped[k], 0, $sformatf("unmapped 0x%03x", unmapped[k]));
      end
      expect_reg(ADDR_EGRESS_ENABLE, 32'hFF, "EGRESS_ENABLE after unmapped writes");
      expect_reg(ADDR_CONTROL, 1, "CONTROL after unmapped writes");

      // Writes across core reset pulses of 1 to 20 cycles
      note("writes across core reset pulses of 1 to 20 cycles");
      outcomes = '{default: 0};
      for (int cycles = 1; cycles <= 20; cycles++) begin
        write_across_reset(cycles, real'((cycles * 23) % 75), 8'(cycles * 37 + 1) & 8'h7F, outcome);
        outcomes[outcome]++;
      end
      note($sformatf("%0d wiped by the reset, %0d took effect after it, %0d refused", outcomes[0], outcomes[1],
                     outcomes[2]));

      // Every access in a long core reset is refused
      note("accesses in a long core reset");
      @(posedge clk);
      #(clk_period * 0.3);
      rst_n = 0;
      wait_cycles(20);
      expect_refused(1, ADDR_EGRESS_ENABLE, "EGRESS_ENABLE in a core reset");
      expect_refused(0, ADDR_ID, "ID in a core reset");
      expect_refused(0, credit_address(1), "CREDIT_1 in a core reset");
      expect_refused(1, slice_address(3, CELLS_SENT), "CELLS_SENT of slice 3 in a core reset");
      @(posedge clk);
      #(clk_period * 0.3);
      rst_n = 1;
      wait_apb_ready(delay);
      expect_reg(ADDR_EGRESS_ENABLE, 32'hFF, "EGRESS_ENABLE after a core reset");
      for (int o = 0; o < PORTS; o++)
        expect_reg(credit_address(o), receiver_capacity[o], $sformatf("CREDIT_%0d after core resets", o));

      // Counters count after the resets, and a write clears them. Every
      // counter of every slice counts something first, so that each clear shows.
      note("counters");
      for (int p = 0; p < PORTS; p++) begin
        for (int k = 0; k <= p; k++)
          send(p, random_bitmap(50));
        for (int k = 0; k <= p % 2; k++)
          queue_cell(p, next_cell(p, 8'h01) ^ (1024'h1 << (600 + k)));
        queue_cell(p, next_cell(p, 8'h00));
        if (p % 3 != 0)
          queue_frame(p, next_cell(p, 8'h01), 3);
      end
      wait_drained(3000);
      check_counters();
      for (int p = 0; p < PORTS; p++)
        for (int word = CELLS_ACCEPTED; word <= PARITY_ERRORS; word++) begin
          set_reg(slice_address(p, word), $urandom(), $sformatf("counter %0d of slice %0d", word, p));
          u_scoreboard.clear_count(p, word);
        end
      for (int p = 0; p < PORTS; p++) begin
        send(p, 8'(1 << (7 - p)));
        queue_frame(p, next_cell(p, 8'h01), 12);
      end

      check_end(3000);
    endtask

    // Core resets alone in mid-traffic
    task automatic run_core_reset();
      int     head;
      bit     stalled;
      int     cut_cells;

      set_delays(2, 10);
      power_on(0);
      for (int o = 0; o < PORTS; o++) begin
        receiver_capacity[o] = 1 + o % 2;
        receiver_grant[o] = 1 + o % 2;
      end
      expect_buffers_free("after reset");

      note("traffic on one or two credits per output");
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < 100; k++)
          send(p, random_bitmap(40));

      // Plain reset in mid-traffic
      wait_cycles(300);
      core_reset(12);

      // Input 0 holds beat 3 across the reset, input 5 offers a beat in the
      // first cycle after it
      wait_cycles(400);
      note("input 0 holds beat 3 across a core reset");
      source_hold_index[0] = 3;
      source_hold_index[5] = 0;
      stalled = 0;
      for (int waited = 0; waited < 2000 && !stalled; waited++) begin
        @(posedge clk);
        stalled = source_stream[0].size() != 0 && source_stream[0][0].index == 3 && !ingress_valid[0] &&
                  source_stream[5].size() != 0 && source_stream[5][0].index == 0 && !ingress_valid[5];
      end
      if (!stalled)
        fail("inputs 0 and 5 did not reach their hold points");
      @(posedge clk);
      #(clk_period * 0.3);
      rst_n = 0;
      wait_cycles(RESET_ENTRY_CYCLES + 2);
      source_hold_index[0] = -1;
      wait_cycles(10);
      @(posedge clk);
      #(clk_period * 0.3);
      rst_n = 1;
      source_hold_index[5] = -1;
      rise_cycle = cycle;
      while (!ingress_ready[5] && cycle < rise_cycle + 64)
        @(posedge clk);
      note($sformatf("input 5 ready %0d cycles after rst_n rose", cycle - rise_cycle));
      if (!ingress_ready[5])
        fail("input 5 not ready 64 cycles after a core reset");

      // Every input that was inside a cell lost that cell and no other
      wait_cycles(200);
      if (u_scoreboard.count(0, DROPS_FORMAT) != 1)
        fail($sformatf("input 0 made %0d short cells across the reset, not 1", u_scoreboard.count(0, DROPS_FORMAT)));
      for (int p = 0; p < PORTS; p++)
        expect_reg(slice_address(p, DROPS_FORMAT), u_scoreboard.count(p, DROPS_FORMAT),
                   $sformatf("DROPS_FORMAT of slice %0d after a reset inside cells", p));

      // Reset while the downstream buffers hold cells
      wait_cycles(500);
      core_reset(40);
      wait_drained(30000);
      cut_cells = 0;
      for (int o = 0; o < PORTS; o++)
        cut_cells += u_scoreboard.cut[o];
      note($sformatf("%0d cells cut short by the resets", cut_cells));

      // A full buffer's worth of cells in every slice after the resets
      note("every slice fills its buffer after the resets");
      for (int o = 0; o < PORTS; o++)
        receiver_hold[o] = 1;
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < CELLS_PER_INPUT + 16; k++)
          send(p, 8'(1 << ((k + p) % PORTS)));
      wait_stalled(300, 6000);
      for (int p = 0; p < PORTS; p++) begin
        head = source_stream[p].size() != 0 ? int'(source_stream[p][0].index) : -1;
        if (head != 0 || u_scoreboard.live[p] != CELLS_PER_INPUT)
          fail($sformatf("slice %0d stops at %0d cells (beat %0d waiting), not at %0d", p, u_scoreboard.live[p], head,
                         CELLS_PER_INPUT));
      end
      for (int p = 0; p < PORTS; p++)
        expect_reg(slice_address(p, BUFFER_FREE), 0, $sformatf("BUFFER_FREE of full slice %0d", p));
      for (int o = 0; o < PORTS; o++)
        receiver_hold[o] = 0;

      check_end(20000);
    endtask

    // APB resets alone in mid-traffic and mid-access
    task automatic run_apb_reset();
      logic [31:0] value;
      logic [31:0] unused;
      bit     error;
      bit     aborted;
      longint start_cycle;
      longint start_in [PORTS];

      set_delays(4, 12);
      power_on(8);
      expect_buffers_free("after reset");
      set_egress_enable(8'hBF);

      note("traffic on every input, output 6 disabled");
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < 150; k++)
          send(p, 8'(1 << $urandom_range(7)));
      wait_cycles(200);
      start_cycle = cycle;
      for (int p = 0; p < PORTS; p++)
        start_in[p] = u_scoreboard.beats_in[p];

      // APB reset with no access, then one in its first cycle
      note("APB reset while idle");
      @(negedge pclk);
      presetn = 0;
      repeat (4) @(negedge pclk);
      presetn = 1;
      u_apb.access(1, 0, ADDR_ID, 0, value, error, aborted);
      if (error || aborted || value != ID_VALUE)
        fail($sformatf("read of ID in the first cycle after an APB reset gives 0x%08x, error %0d", value, error));

      // APB reset in the middle of a read
      note("APB reset in the middle of a read");
      fork
        u_apb.read(slice_address(1, CELLS_ACCEPTED), value, error);
        begin
          repeat (3) @(posedge pclk);
          #(2.3);
          presetn = 0;
        end
      join
      repeat (3) @(negedge pclk);
      presetn = 1;
      u_apb.access(1, 0, ADDR_EGRESS_ENABLE, 0, value, error, aborted);
      if (error || aborted || value != 32'hBF)
        fail($sformatf("EGRESS_ENABLE reads 0x%08x after an APB reset, error %0d", value, error));

      // APB reset in the middle of a write of the value the register holds
      note("APB reset in the middle of a write");
      fork
        u_apb.write(ADDR_EGRESS_ENABLE, 32'hBF, error);
        begin
          repeat (2) @(posedge pclk);
          #(7.1);
          presetn = 0;
        end
      join
      repeat (5) @(negedge pclk);
      presetn = 1;
      u_apb.access(1, 1, ADDR_CONTROL, 1, unused, error, aborted);
      if (error || aborted)
        fail("write of CONTROL in the first cycle after an APB reset fails");

      // Traffic went on untouched
      for (int p = 0; p < PORTS; p++)
        if (real'(u_scoreboard.beats_in[p] - start_in[p]) < 0.8 * real'(cycle - start_cycle))
          fail($sformatf("input %0d slowed down across the APB resets", p));
      expect_reg(ADDR_EGRESS_ENABLE, 32'hBF, "EGRESS_ENABLE after APB resets");
      expect_reg(ADDR_CONTROL, 1, "CONTROL after APB resets");

      while (!sources_idle())
        @(posedge clk);
      set_egress_enable(8'hFF);
      check_end(4000);
    endtask

    // Clear CLOCK_ENABLE and wait for the gate to close
    task automatic stop_clock();
      logic [31:0] value;
      bit error;
      int reads;

      stop_requested = 1;
      set_reg(ADDR_CONTROL, 0, "CONTROL");
      cells_barred = 1;
      value = 32'h3;
      reads = 0;
      while (value != 0 && reads < 50) begin
        reg_read(ADDR_STATUS, value, error);
        if (error || !(value == 32'h3 || value == 32'h0))
          fail($sformatf("STATUS reads 0x%08x with error %0d while the clock stops", value, error));
        reads++;
      end
      if (value != 0)
        fail("the cluster clock did not stop");
      stop_expected = 1;
    endtask

    task automatic start_clock();
      stop_expected = 0;
      cells_barred = 0;
      stop_requested = 0;
      set_reg(ADDR_CONTROL, 1, "CONTROL");
      expect_reg(ADDR_STATUS, 1, "STATUS after CLOCK_ENABLE is set");
    endtask

    // Accesses while the clock is stopped or stopping
    task automatic check_gated_access(int port);
      logic [31:0] value;
      bit error;
      int low;
      int high;

      expect_reg(ADDR_CONTROL, 0, "CONTROL while stopped");
      low = receiver_capacity[port] - receiver_held[port];
      reg_read(credit_address(port), value, error);
      high = receiver_capacity[port] - receiver_held[port];
      if (error || int'(value) < low || int'(value) > high)
        fail($sformatf("CREDIT_%0d reads %0d with error %0d while stopped, expected %0d to %0d", port, value, error,
                       low, high));
      expect_refused(0, ADDR_ID, "ID while stopped");
      expect_refused(1, ADDR_EGRESS_ENABLE, "EGRESS_ENABLE while stopped");
      expect_refused(0, ADDR_VOQ_BUSY_LOW, "VOQ_BUSY_LOW while stopped");
      expect_refused(0, slice_address(port, CELLS_ACCEPTED),
                     $sformatf("CELLS_ACCEPTED of slice %0d while stopped", port));
      expect_refused(1, slice_address(port, CELLS_SENT), $sformatf("CELLS_SENT of slice %0d while stopped", port));
    endtask

    // Clock stops and starts under traffic
    task automatic run_clock_gate();
      bit reached;
      real delay;

      set_delays(4, 16);
      power_on(4);
      expect_buffers_free("after reset");

      note("traffic on every input");
      for (int p = 0; p < PORTS; p++) begin
        source_gap_percent[p] = 10;
        for (int k = 0; k < 220; k++)
          send(p, random_bitmap(40));
      end

      // Stop and start at different slot phases
      for (int n = 0; n < 4; n++) begin
        wait_cycles(150 + 37 * n);
        note($sformatf("clock stop %0d", n + 1));
        stop_clock();
        check_gated_access(n * 3 % PORTS);
        wait_cycles(60 + 50 * n);
        start_clock();
      end

      // Input 3 stays inside a cell, so the sequence cannot finish
      note("clock stop while input 3 is inside a cell, cancelled");
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < 40; k++)
          send(p, random_bitmap(40));
      source_hold_index[3] = 4;
      reached = 0;
      for (int waited = 0; waited < 2000 && !reached; waited++) begin
        @(posedge clk);
        reached = source_stream[3].size() != 0 && source_stream[3][0].index == 4 && !ingress_valid[3];
      end
      if (!reached)
        fail("input 3 did not reach its hold point");
      stop_requested = 1;
      set_reg(ADDR_CONTROL, 0, "CONTROL");
      cells_barred = 1;
      wait_cycles(100);
      expect_reg(ADDR_STATUS, 3, "STATUS with an input inside a cell");
      expect_refused(0, ADDR_ID, "ID while stopping");
      expect_refused(1, ADDR_EGRESS_ENABLE, "EGRESS_ENABLE while stopping");
      expect_reg(ADDR_STATUS, 3, "STATUS with an input inside a cell");
      cells_barred = 0;
      stop_requested = 0;
      set_reg(ADDR_CONTROL, 1, "CONTROL");
      expect_reg(ADDR_STATUS, 1, "STATUS after a cancelled stop");
      expect_reg(ADDR_ID, ID_VALUE, "ID after a cancelled stop");
      source_hold_index[3] = -1;

      // The same, and the input then finishes its cell
      wait_cycles(120);
      note("clock stop while input 3 is inside a cell, completed");
      source_hold_index[3] = 4;
      reached = 0;
      for (int waited = 0; waited < 2000 && !reached; waited++) begin
        @(posedge clk);
        reached = source_stream[3].size() != 0 && source_stream[3][0].index == 4 && !ingress_valid[3];
      end
      if (!reached)
        fail("input 3 did not reach its hold point");
      stop_requested = 1;
      set_reg(ADDR_CONTROL, 0, "CONTROL");
      cells_barred = 1;
      wait_cycles(60);
      expect_reg(ADDR_STATUS, 3, "STATUS with an input inside a cell");
      source_hold_index[3] = -1;
      stop_clock();
      check_gated_access(3);

      // An APB reset leaves the clock stopped
      note("APB reset while the clock is stopped");
      @(negedge pclk);
      presetn = 0;
      repeat (4) @(negedge pclk);
      presetn = 1;
      expect_reg(ADDR_STATUS, 0, "STATUS after an APB reset while stopped");
      expect_reg(ADDR_CONTROL, 0, "CONTROL after an APB reset while stopped");
      wait_cycles(100);
      start_clock();

      // A core reset opens the gate and sets CLOCK_ENABLE again
      wait_cycles(200);
      note("core reset while the clock is stopped");
      stop_clock();
      @(posedge clk);
      #(clk_period * 0.3);
      rst_n = 0;
      stop_expected = 0;
      cells_barred = 0;
      stop_requested = 0;
      wait_cycles(20);
      #(clk_period * 0.3);
      rst_n = 1;
      wait_apb_ready(delay);
      expect_reg(ADDR_CONTROL, 1, "CONTROL after a core reset while stopped");
      expect_reg(ADDR_STATUS, 1, "STATUS after a core reset while stopped");
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < 10; k++)
          send(p, random_bitmap(40));

      check_end(8000);
    endtask

    // Order of the inputs seen at one output
    function automatic bit same_order(int seen [$], int want [$]);
      if (seen.size() != want.size())
        return 0;
      foreach (want[k])
        if (seen[k] != want[k])
          return 0;
      return 1;
    endfunction

    function automatic string order_text(int ports [$]);
      string text;
      text = "";
      foreach (ports[k])
        text = {text, k == 0 ? "" : " ", $sformatf("%0d", ports[k])};
      return text;
    endfunction

    // The old cell of input 3 leaves output 7 first. Input 3 requests only
    // its oldest cell, so its young cell to output 6 leaves a slot later.
    task automatic check_aged_order();
      delivery_t record;
      longint first [3];
      longint grant_slot;
      first = '{default: -1};
      while (u_scoreboard.deliveries.size() != 0) begin
        record = u_scoreboard.deliveries.pop_front();
        if (record.key >> 32 == 3 && record.port == 7)
          first[0] = record.first;
        else if (record.key >> 32 == 5 && record.port == 7)
          first[1] = record.first;
        else if (record.key >> 32 == 3 && record.port == 6)
          first[2] = record.first;
      end
      if (first[0] < 0 || first[1] < 0 || first[2] < 0) begin
        fail("a cell of the age check did not leave");
        return;
      end

      // The first beat leaves in phase 6 of the slot after the grant
      grant_slot = (first[0] - rise_cycle) / 8 - 1;
      note($sformatf("old cell granted near slot %0d", grant_slot));
      if (grant_slot % 512 < 452 || grant_slot % 512 > 507)
        fail($sformatf("the age check granted near slot %0d, outside the planned window", grant_slot));
      if (first[1] <= first[0])
        fail("output 7: a cell a few slots old left before one over 256 slots old");
      if (first[2] < first[0] + 8)
        fail("input 3 sent its young cell to output 6 before its old one to output 7");
    endtask

    // Inputs 2k and 2k+1 send to two outputs from stamps one slot apart, in
    // an order in which each input holds the older stamp at every slot
    // number modulo 4. The outputs open once all are queued.
    task automatic stamp_round(int round);
      localparam bit SECOND [10] = '{0, 1, 0, 1, 0, 0, 1, 0, 1, 0};
      delivery_t record;
      int order [PORTS][$];
      int want [$];
      int output_of;

      set_egress_enable(8'h00);
      for (int slot = 0; slot < 10; slot++) begin
        for (int k = 0; k < 4; k++)
          send(2 * k + int'(SECOND[slot]), 8'h03 << ((2 * k + 2 * round) % PORTS));
        wait_cycles(8);
      end
      wait_cycles(16);
      set_egress_enable(8'hFF);
      wait_drained(1000);

      // Compare the inputs seen at every output with the stamp order
      while (u_scoreboard.deliveries.size() != 0) begin
        record = u_scoreboard.deliveries.pop_front();
        order[record.port].push_back(int'(record.key >> 32));
      end
      for (int o = 0; o < PORTS; o++) begin
        output_of = ((o - 2 * round) % PORTS + PORTS) % PORTS / 2;
        want.delete();
        foreach (SECOND[slot])
          want.push_back(2 * output_of + int'(SECOND[slot]));
        if (!same_order(order[o], want))
          fail($sformatf("output %0d sends inputs %s, stamp order is %s", o, order_text(order[o]), order_text(want)));
      end
    endtask

    // Age order and the rotating pointer at one output
    task automatic run_order();
      localparam longint AGED_SLOT = 498;
      int     order [$];
      int     want [$];
      delivery_t record;
      longint taken [PORTS];

      set_delays(2, 6);
      power_on(4);
      expect_buffers_free("after reset");
      u_scoreboard.log_deliveries = 1;

      // A cell more than 256 slots old meets cells a few slots old. The
      // grant falls near slot 495, where bits 5 to 8 of the slot number are
      // set, so that an inverted bit among them would make the young cells
      // look older than the old one.
      note("age order across 400 slots at outputs 6 and 7");
      set_egress_enable(8'h3F);
      send(3, 8'h80);
      wait_slot(AGED_SLOT - 10);
      send(5, 8'h80);
      send(3, 8'h40);
      wait_cycles(16);
      set_egress_enable(8'hFF);
      wait_drained(1000);
      check_aged_order();

      // Cells of different inputs leave output 0 oldest first
      note("age order at output 0");
      set_egress_enable(8'hFE);
      want = '{3, 5, 1, 6};
      foreach (want[k]) begin
        send(want[k], 8'h01);
        wait_cycles(24);
      end
      wait_cycles(40);
      set_egress_enable(8'hFF);
      wait_drained(1000);
      order.delete();
      while (u_scoreboard.deliveries.size() != 0) begin
        record = u_scoreboard.deliveries.pop_front();
        order.push_back(int'(record.key >> 32));
      end
      if (!same_order(order, want))
        fail($sformatf("output 0 sends inputs %s, oldest first is %s", order_text(order), order_text(want)));

      // Equal ages go by the rotating pointer, which a grant to input 4 sets to 5
      note("rotating pointer at output 0");
      send(4, 8'h01);
      wait_drained(1000);
      u_scoreboard.deliveries.delete();
      set_egress_enable(8'hFE);
      send(2, 8'h01);
      send(6, 8'h01);
      wait_cycles(40);
      send(1, 8'h01);
      wait_cycles(40);
      set_egress_enable(8'hFF);
      wait_drained(1000);

      // The pointer then stands at 2, after the grant to input 1
      set_egress_enable(8'hFE);
      send(0, 8'h01);
      send(7, 8'h01);
      wait_cycles(40);
      set_egress_enable(8'hFF);
      wait_drained(1000);

      order.delete();
      taken = '{default: 0};
      while (u_scoreboard.deliveries.size() != 0) begin
        record = u_scoreboard.deliveries.pop_front();
        order.push_back(int'(record.key >> 32));
        taken[int'(record.key >> 32)] = record.taken;
      end
      want = '{6, 2, 1, 7, 0};
      if (taken[2] != taken[6] || taken[0] != taken[7])
        fail("the bench could not end two cells in one cycle");
      if (!same_order(order, want))
        fail($sformatf("output 0 sends inputs %s, the rotating pointer gives %s", order_text(order), order_text(want)));

      // Timestamps one slot apart at every slot number modulo 4
      note("age order of timestamps one slot apart");
      for (int round = 0; round < 4; round++)
        stamp_round(round);
      u_scoreboard.log_deliveries = 0;

      check_end(1000);
    endtask

    // Core resets of the stopped cluster, every source holding beat 0
    task automatic run_stopped_reset();
      int lengths [2];
      int cells_left [PORTS];
      real delay;

      set_delays(2, 8);
      power_on(4);
      expect_buffers_free("after reset");
      lengths = '{8, 20};

      foreach (lengths[n]) begin
        note("traffic on every input");
        for (int p = 0; p < PORTS; p++)
          for (int k = 0; k < 60; k++)
            send(p, random_bitmap(40));
        wait_cycles(150 + 29 * n);
        note("clock stop with traffic waiting");
        stop_clock();

        // Check that every source offers beat 0
        for (int p = 0; p < PORTS; p++) begin
          if (source_stream[p].size() == 0 || source_stream[p][0].index != 0 || !ingress_valid[p])
            fail($sformatf("input %0d does not offer beat 0 with the clock stopped", p));
          cells_left[p] = source_stream[p].size() / 8;
        end

        // Reset with the sources offering, and watch the ready bits
        note($sformatf("core reset of %0d cycles with the clock stopped", lengths[n]));
        fork
          core_reset(lengths[n]);
          begin
            wait (!rst_n);
            stop_expected = 0;
            cells_barred = 0;
            stop_requested = 0;
            while (!rst_n) begin
              @(posedge clk);
              for (int p = 0; p < PORTS; p++)
                if (ingress_ready[p] && !rst_n)
                  fail($sformatf("input %0d: ingress_ready high in a core reset of the stopped cluster", p));
            end
          end
        join
        while (ingress_ready != 8'hFF && cycle < rise_cycle + 64)
          @(posedge clk);
        if (ingress_ready != 8'hFF)
          fail($sformatf("inputs 0b%08b not ready 64 cycles after the reset", ~ingress_ready));
        note($sformatf("every input ready %0d cycles after rst_n rose", cycle - rise_cycle));

        // Every cell offered after the reset is stored and leaves
        wait_drained(6000);
        wait_apb_ready(delay);
        for (int p = 0; p < PORTS; p++) begin
          if (u_scoreboard.count(p, DROPS_FORMAT) != 0 || u_scoreboard.count(p, CELLS_ACCEPTED) != cells_left[p])
            fail($sformatf("input %0d: %0d of %0d cells stored after the reset, %0d dropped as short", p,
                           u_scoreboard.count(p, CELLS_ACCEPTED), cells_left[p], u_scoreboard.count(p, DROPS_FORMAT)));
          expect_reg(slice_address(p, DROPS_FORMAT), 0, $sformatf("DROPS_FORMAT of slice %0d after the reset", p));
          expect_reg(slice_address(p, CELLS_ACCEPTED), cells_left[p],
                     $sformatf("CELLS_ACCEPTED of slice %0d after the reset", p));
        end
      end

      check_end(2000);
    endtask

    // Core resets in full traffic, every output inside a cell
    task automatic run_reset_entry();
      int cuts_before;
      int cuts;

      set_delays(1, 4);
      power_on(16);
      expect_buffers_free("after reset");
      cuts_before = u_scoreboard.cuts_checked;

      // Each reset lands on another beat of the cells under way
      for (int n = 0; n < 4; n++) begin
        note("rotating permutation at line rate");
        for (int k = 0; k < 40; k++)
          for (int p = 0; p < PORTS; p++)
            send(p, 8'(1 << ((p + k) % PORTS)));
        wait_cycles(150 + 3 * n);
        core_reset(8 + 5 * n);
        wait_drained(6000);
      end

      // The checker needs cut cells to see when each slice entered reset
      cuts = u_scoreboard.cuts_checked - cuts_before;
      note($sformatf("%0d cells cut short, each checked against its input's ingress_ready", cuts));
      if (cuts < 2 * PORTS)
        fail($sformatf("the resets cut only %0d cells short, too few to check ingress_ready", cuts));

      check_end(2000);
    endtask

    // Line rate to one output while another VOQ of the input is full
    task automatic run_full_voq_rate();
      localparam int INPUT = 2;
      localparam int HELD = 6;
      localparam int OPEN = 1;
      localparam int CELLS = 100;
      int     beats;
      int     cells;
      int     slow;
      int     head;
      longint first;
      longint last;
      longint start;
      logic [7:0] bitmap;

      set_delays(1, 4);
      power_on(0);
      for (int o = 0; o < PORTS; o++)
        if (o != HELD) begin
          receiver_capacity[o] = 16;
          receiver_grant[o] = 16;
        end
      wait_cycles(24);
      expect_buffers_free("after reset");

      note($sformatf("input %0d fills its VOQ for output %0d, which has no credit, then sends %0d cells to output %0d",
                     INPUT, HELD, CELLS, OPEN));
      for (int k = 0; k < 64; k++)
        send(INPUT, 8'(1 << HELD));
      for (int k = 0; k < CELLS; k++)
        send(INPUT, 8'(1 << OPEN));

      // Time every cell to the open output at the port
      beats = 0;
      cells = 0;
      slow = 0;
      first = 0;
      last = -1;
      start = -1;
      while (cells < CELLS) begin
        @(posedge clk);
        if (ingress_valid[INPUT] && ingress_ready[INPUT]) begin
          if (beats == 0) begin
            bitmap = ingress_data[128*INPUT +: 8];
            if (bitmap == 8'(1 << OPEN) && last >= 0 && cycle != last + 1) begin
              slow++;
              if (slow <= 5)
                fail($sformatf("input %0d: beat 0 of cell %0d to output %0d taken %0d cycles after the last beat before",
                               INPUT, cells, OPEN, cycle - last));
            end
            first = cycle;
            if (bitmap == 8'(1 << OPEN) && start < 0)
              start = cycle;
          end
          beats++;
          if (ingress_last[INPUT]) begin
            if (bitmap == 8'(1 << OPEN)) begin
              if (cycle - first != 7) begin
                slow++;
                if (slow <= 5)
                  fail($sformatf("input %0d: cell %0d to output %0d took 8 beats in %0d cycles", INPUT, cells, OPEN,
                                 cycle - first + 1));
              end
              last = cycle;
              cells++;
            end
            beats = 0;
          end
        end
      end
      note($sformatf("%0d cells in %0d cycles, %0d of them slow", CELLS, last - start + 1, slow));

      // Check that the VOQ was full all along
      note($sformatf("one more cell to output %0d waits at beat 1", HELD));
      send(INPUT, 8'(1 << HELD));
      wait_stalled(100, 2000);
      head = source_stream[INPUT].size() != 0 ? int'(source_stream[INPUT][0].index) : -1;
      if (!(head == 1 && ingress_valid[INPUT] && !ingress_ready[INPUT]))
        fail($sformatf("input %0d waits at beat %0d, not at beat 1 before its full VOQ", INPUT, head));
      if (u_scoreboard.pending(INPUT, HELD) != 64)
        fail($sformatf("%0d cells queued for output %0d, not 64", u_scoreboard.pending(INPUT, HELD), HELD));
      check_voq_busy();

      // Open the held output and drain
      receiver_capacity[HELD] = 16;
      receiver_grant[HELD] = 16;
      check_end(8000);
    endtask

    // Scan shift at 100 MHz with cells inside, then a power-on reset
    task automatic run_scan_shift();
      localparam int SHIFT_CYCLES = 400;

      set_delays(4, 12);
      power_on(4);
      expect_buffers_free("after reset");

      // Leave cells in the VOQs and on the way out
      note("traffic with output 2 held");
      receiver_hold[2] = 1;
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < 30; k++)
          send(p, random_bitmap(50));
      while (!sources_idle())
        @(posedge clk);
      wait_cycles(2);

      // Shift random data with ingress and APB idle
      note($sformatf("scan shift for %0d cycles at 100 MHz", SHIFT_CYCLES));
      checks_on = 0;
      apb_checks_on = 0;
      @(negedge clk);
      set_clk_period(10.0);
      scan_en = 1;
      repeat (SHIFT_CYCLES) begin
        @(negedge clk);
        scan_in = 19'($urandom());
      end

      // Hold the design's assertions off from the end of the shift until the
      // reset has reached the slices. A netlist's shifted registers leave
      // the cluster in a state that no reset has cleared yet.
      note("scan shift done, power-on reset");
      scan_en = 0;
      scan_in = '0;
      set_clk_period(clk_period);
      fork
        hold_assertions();
      join_none
      power_on(8);
      expect_buffers_free("after the scan shift");

      note("traffic after the scan shift");
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < 20; k++)
          send(p, random_bitmap(40));
      check_end(4000);
    endtask

    // Run selection

    // Controls back to their defaults before the next run of a list
    function automatic void restore_defaults();
      source_gap_percent = '{default: 0};
      source_hold_index = '{default: -1};
      stop_expected = 0;
      stop_requested = 0;
      cells_barred = 0;
      u_scoreboard.log_deliveries = 0;
      u_scoreboard.deliveries.delete();
    endfunction

    // Simulated time limit of each run, about three times its length
    function automatic real watchdog_ns(string name);
      case (name)
        "workload": return 40_000;
        "idle_latency": return 20_000;
        "multicast": return 40_000;
        "credits": return 40_000;
        "full": return 55_000;
        "errors": return 30_000;
        "egress_disable": return 30_000;
        "apb": return 80_000;
        "core_reset": return 80_000;
        "apb_reset": return 30_000;
        "clock_gate": return 60_000;
        "order": return 40_000;
        "stopped_reset": return 30_000;
        "reset_entry": return 30_000;
        "full_voq_rate": return 20_000;
        "scan_shift": return 30_000;
        default: return 10_000;
      endcase
    endfunction

    task automatic finish_run();
      $display("FIGURE cycles %0d", cycle);
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
      end
      $finish;
    endtask

  endclass

  // Names of a list such as core_reset,reset_entry
  function automatic void split_names(string text, ref string names [$]);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        if (i > start)
          names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  initial begin
    sequencer seq;
    cell_t check;
    string tests [$];
    real limit;

    seq = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($urandom(seed));
    set_clk_period(clk_period);
    note($sformatf("run %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period));

    // Known answer of the CRC
    check = '0;
    check[71:0] = "987654321";
    if (crc32(check, 9) != 32'hCBF4_3926)
      fail("the bench's CRC-32 is wrong");

    // Watchdog over every run of the list
    split_names(test_name, tests);
    limit = 0;
    foreach (tests[n])
      limit += seq.watchdog_ns(tests[n]);
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, $realtime));
        seq.finish_run();
      end
    join_none

    // Runs one after another, each from its own power-on reset
    foreach (tests[n]) begin
      if (n != 0) begin
        note($sformatf("run %s", tests[n]));
        seq.restore_defaults();
      end
      case (tests[n])
        "workload": seq.run_workload();
        "idle_latency": seq.run_idle_latency();
        "multicast": seq.run_multicast();
        "credits": seq.run_credits();
        "full": seq.run_full();
        "errors": seq.run_errors();
        "egress_disable": seq.run_egress_disable();
        "apb": seq.run_apb();
        "core_reset": seq.run_core_reset();
        "apb_reset": seq.run_apb_reset();
        "clock_gate": seq.run_clock_gate();
        "order": seq.run_order();
        "stopped_reset": seq.run_stopped_reset();
        "reset_entry": seq.run_reset_entry();
        "full_voq_rate": seq.run_full_voq_rate();
        "scan_shift": seq.run_scan_shift();
        default: fail($sformatf("no run is called %s", tests[n]));
      endcase
    end
    seq.finish_run();
  end

  // Hold the design's own assertions off until the power-on reset has
  // passed the spine's synchronizer. A gate-level spine starts from a
  // random state, so the slices see no reset for the first edges.
  task automatic hold_assertions();
    $assertoff(0, dut);
    repeat (6) @(posedge pclk);
    $asserton(0, dut);
  endtask

  initial
    hold_assertions();

  // Core clock from +period_ns, APB clock at 100 MHz with its own phase
  initial begin
    #(0.01);
    forever begin
      #(clk_low);
      clk = 1;
      #(clk_high);
      clk = 0;
    end
  end

  initial begin
    #(3.7);
    forever begin
      #(5.0);
      pclk = 1;
      #(5.0);
      pclk = 0;
    end
  end

endmodule
