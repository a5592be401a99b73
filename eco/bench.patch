diff -u a/tb/mxs_tb.sv b/tb/mxs_tb.sv
--- a/tb/mxs_tb.sv
+++ b/tb/mxs_tb.sv
@@ -199,7 +199,102 @@
 
     task automatic set_egress_enable(logic [7:0] value);
       set_reg(ADDR_EGRESS_ENABLE, 32'(value), "EGRESS_ENABLE");
+      note_egress_enable(value);
+    endtask
+
+    // Cycle count at an earlier time of this run
+    function automatic longint cycle_at(realtime past);
+      return cycle - longint'($floor(($realtime - past) / clk_period));
+    endfunction
+
+    // Tell the scoreboard which outputs the last write disabled or enabled
+    function automatic void note_egress_enable(logic [7:0] value);
+      longint written;
+      written = cycle_at(u_apb.end_time);
+      for (int o = 0; o < PORTS; o++)
+        if (egress_enable[o] && !value[o])
+          u_scoreboard.disable_output(o, written);
+        else if (!egress_enable[o] && value[o])
+          u_scoreboard.enable_output(o);
       egress_enable = value;
+    endfunction
+
+    task automatic read_reg(input logic [11:0] address, input string name, output logic [31:0] value);
+      bit error;
+      u_apb.read(address, value, error);
+      if (error)
+        fail($sformatf("read of %s ends with PSLVERR", name));
+    endtask
+
+    // Use up the credits of an output with cells of one input, and keep the
+    // downstream buffer from returning them, so that the output holds what is
+    // queued for it
+    task automatic hold_output(int port, int source);
+      int fillers;
+      receiver_hold[port] = 1;
+      fillers = receiver_capacity[port] - receiver_held[port];
+      for (int k = 0; k < fillers; k++)
+        send(source, 8'(1 << port));
+      for (int waited = 0; waited < 2000 && receiver_held[port] < receiver_capacity[port]; waited++)
+        @(posedge clk);
+      if (receiver_held[port] != receiver_capacity[port])
+        fail($sformatf("output %0d used %0d of its %0d credits", port, receiver_held[port], receiver_capacity[port]));
+      wait_cycles(16);
+    endtask
+
+    task automatic give_credits(int port, int count);
+      receiver_capacity[port] += count;
+      receiver_grant[port] += count;
+    endtask
+
+    // Wait until every input has sent what it was given
+    task automatic wait_sources(int limit);
+      for (int waited = 0; waited < limit && !sources_idle(); waited++)
+        @(posedge clk);
+      if (!sources_idle())
+        fail($sformatf("the inputs still hold beats after %0d cycles", limit));
+    endtask
+
+    // Wait until every cell for an enabled output has left, credits aside
+    task automatic wait_sent(int limit);
+      int waited;
+      waited = 0;
+      while (!(sources_idle() && ingress_valid == 0 && u_scoreboard.outstanding() == 0)) begin
+        @(posedge clk);
+        waited++;
+        if (waited > limit) begin
+          fail($sformatf("%0d cells still expected after %0d cycles", u_scoreboard.outstanding(), limit));
+          return;
+        end
+      end
+      wait_cycles(32);
+    endtask
+
+    // Poll VOQ_BUSY until it reads the given value
+    task automatic wait_voq_busy(input logic [63:0] want, input int polls, input string when, output bit reached);
+      logic [31:0] low;
+      logic [31:0] high;
+      reached = 0;
+      for (int k = 0; k < polls && !reached; k++) begin
+        read_reg(ADDR_VOQ_BUSY_LOW, "VOQ_BUSY_LOW", low);
+        read_reg(ADDR_VOQ_BUSY_HIGH, "VOQ_BUSY_HIGH", high);
+        reached = {high, low} == want;
+      end
+      if (!reached)
+        fail($sformatf("VOQ_BUSY reads 0x%08x_%08x %s after %0d polls, not 0x%016x", high, low, when, polls, want));
+    endtask
+
+    // Let the slices drain what is queued for disabled outputs, then count
+    // every copy that has not left as drained
+    task automatic finish_drains();
+      bit reached;
+      if (u_scoreboard.draining_all() == 0)
+        return;
+      note($sformatf("waiting for %0d queued copies to drain or leave", u_scoreboard.draining_all()));
+      wait_voq_busy(0, 40, "with copies left to drain", reached);
+      wait_cycles(32);
+      if (reached)
+        u_scoreboard.settle_drains(8'hFF);
     endtask
 
     // Release both resets with the downstream buffers empty, then give credits
@@ -368,6 +463,7 @@
     task automatic check_end(int limit);
       note("draining");
       wait_drained(limit);
+      finish_drains();
 
       // Every buffer is empty again, so BUFFER_FREE must read the full size
       for (int p = 0; p < PORTS; p++)
@@ -820,50 +916,420 @@
           fail($sformatf("input %0d: the run made too few bad cells to test", p));
     endtask
 
-    // Cells held for a disabled output, sent once it is enabled again
-    task automatic run_egress_disable();
+    // Random traffic with multicast cells, output 2 disabled part way and to
+    // the end of the run. Copies for output 2 queued or arriving after the
+    // write are drained, and every other copy leaves.
+    task automatic drain_under_traffic();
       localparam int PORT = 2;
-      int cells_before;
-
-      set_delays(4, 12);
-      power_on(8);
-      expect_buffers_free("after reset");
+      int unicast;
+      int multicast;
 
       note($sformatf("traffic on every input, output %0d disabled part way", PORT));
+      unicast = -u_scoreboard.drained[PORT];
+      multicast = -u_scoreboard.drained_multicast[PORT];
       for (int p = 0; p < PORTS; p++)
-        for (int k = 0; k < 60; k++)
+        for (int k = 0; k < 80; k++)
           send(p, random_bitmap(40));
       wait_cycles(150);
       set_egress_enable(8'hFF & ~(8'h01 << PORT));
 
-      // Cells granted before the write may still leave, nothing after
-      wait_cycles(24);
-      cells_before = u_scoreboard.first_beats[PORT];
-      while (!sources_idle())
+      wait_sources(4000);
+      wait_sent(4000);
+      finish_drains();
+      multicast += u_scoreboard.drained_multicast[PORT];
+      unicast += u_scoreboard.drained[PORT] - multicast;
+      note($sformatf("output %0d: %0d copies of unicast and %0d of multicast cells drained, %0d granted before the write",
+                     PORT, unicast, multicast, u_scoreboard.spared[PORT]));
+      if (unicast == 0 || multicast == 0)
+        fail($sformatf("output %0d: the traffic gave no unicast or no multicast copy to drain", PORT));
+    endtask
+
+    // Output 3 disabled around the grant of a queued head of input 1, the
+    // cells two cycles later each time. The head either leaves with its
+    // credit or is drained, and the cell behind it leaves only if the head did.
+    task automatic drain_grant_sweep(output bit stuck);
+      localparam int PORT = 3;
+      localparam int STEPS = 24;
+      cell_t  head;
+      cell_t  behind;
+      logic [31:0] unused;
+      bit     error;
+      bit     aborted;
+      bit     head_left;
+      bit     behind_left;
+      int     outcomes [3];
+      longint written;
+      longint latest;
+      delivery_t record;
+
+      note($sformatf("output %0d disabled around the grant of a head, %0d offsets", PORT, STEPS));
+      outcomes = '{default: 0};
+      latest = -100;
+      stuck = 0;
+      u_scoreboard.log_deliveries = 1;
+      for (int step = 0; step < STEPS && !stuck; step++) begin
+        u_scoreboard.deliveries.delete();
+        head = next_cell(1, step % 2 == 0 ? 8'h08 : 8'h18);
+        behind = next_cell(1, 8'h08);
+        @(negedge pclk);
+        fork
+          begin
+            wait_cycles(2 * step);
+            queue_cell(1, head);
+            queue_cell(1, behind);
+            send(1, 8'h20);
+          end
+          begin
+            repeat (3) @(negedge pclk);
+            u_apb.access(1, 1, ADDR_EGRESS_ENABLE, 32'(8'hFF & ~(8'h01 << PORT)), unused, error, aborted);
+            if (error || aborted)
+              fail("write of EGRESS_ENABLE failed");
+            written = cycle_at(u_apb.end_time);
+            note_egress_enable(8'hFF & ~(8'h01 << PORT));
+          end
+        join
+        wait_sent(1000);
+        finish_drains();
+        stuck = u_scoreboard.draining_at(PORT) != 0;
+        if (stuck)
+          note("the sweep stops at the first drain that does not finish");
+        expect_reg(slice_address(1, BUFFER_FREE), CELLS_PER_INPUT, "BUFFER_FREE of slice 1 after the drain");
+
+        // Sort the outcome
+        head_left = 0;
+        behind_left = 0;
+        while (u_scoreboard.deliveries.size() != 0) begin
+          record = u_scoreboard.deliveries.pop_front();
+          if (record.port == PORT && record.key == cell_key(head)) begin
+            head_left = 1;
+            if (record.first - written > latest)
+              latest = record.first - written;
+          end
+          if (record.port == PORT && record.key == cell_key(behind))
+            behind_left = 1;
+        end
+        if (behind_left && !head_left)
+          fail($sformatf("offset %0d: the cell behind a drained head left output %0d", step, PORT));
+        outcomes[int'(head_left) + int'(behind_left)]++;
+        if (!stuck)
+          set_egress_enable(8'hFF);
+      end
+      u_scoreboard.log_deliveries = 0;
+
+      note($sformatf("%0d offsets drained both cells, %0d sent the head only, %0d sent both", outcomes[0], outcomes[1],
+                     outcomes[2]));
+      note($sformatf("latest first beat of a head %0d cycles after the write completed", latest));
+      if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0)
+        fail("the offsets did not reach every outcome around the grant");
+    endtask
+
+    // Multicast cells whose copies to disabled output 5 are drained while
+    // their copies to output 7 wait for credits, so that the drains free no
+    // buffer cell and the last copy to leave does
+    task automatic drain_multicast();
+      bit reached;
+
+      note("multicast cells for disabled output 5, enabled output 6 and held output 7");
+      hold_output(7, 4);
+      set_egress_enable(8'hDF);
+      for (int k = 0; k < 6; k++)
+        send(0, 8'hE0);
+      for (int k = 0; k < 4; k++)
+        send(0, 8'h20);
+      wait_sources(4000);
+      for (int waited = 0; waited < 1000 && u_scoreboard.outstanding_at(6) != 0; waited++)
         @(posedge clk);
-      for (int waited = 0; waited < 3000; waited++) begin
-        if (u_scoreboard.outstanding() == u_scoreboard.outstanding_at(PORT))
-          break;
+      if (u_scoreboard.outstanding_at(6) != 0)
+        fail("output 6: the copies beside the drained ones did not leave");
+
+      wait_voq_busy(64'h80, 20, "with only the copies to output 7 queued", reached);
+      wait_cycles(32);
+      if (reached)
+        u_scoreboard.settle_drains(8'h20);
+      expect_reg(slice_address(0, BUFFER_FREE), CELLS_PER_INPUT - 6, "BUFFER_FREE of slice 0 with 6 copies held");
+
+      receiver_hold[7] = 0;
+      wait_sent(2000);
+      expect_reg(slice_address(0, BUFFER_FREE), CELLS_PER_INPUT, "BUFFER_FREE of slice 0 after the held copies");
+      set_egress_enable(8'hFF);
+    endtask
+
+    // Input 2 sends to disabled outputs 4 and 5 at line rate, twice what its
+    // slice drains, and then multicast cells to outputs 5 and 6, whose copies
+    // to output 5 are drained last. The two VOQs share the drain slots, so
+    // each grows by one address cell every second slot and fills after about
+    // 128 cells.
+    task automatic drain_above_rate();
+      logic [31:0] value;
+      int stalled;
+      int longest;
+
+      note("input 2 sends to disabled outputs 4 and 5 above the drain rate");
+      set_egress_enable(8'hCF);
+      for (int k = 0; k < 160; k++)
+        send(2, 8'h30);
+      for (int k = 0; k < 8; k++)
+        send(2, 8'h60);
+
+      // A VOQ fills, and the input waits before beat 1
+      stalled = 0;
+      longest = 0;
+      for (int waited = 0; waited < 8000 && source_stream[2].size() != 0; waited++) begin
         @(posedge clk);
+        if (source_stream[2].size() != 0 && source_stream[2][0].index == 1 && ingress_valid[2] && !ingress_ready[2])
+          stalled++;
+        else
+          stalled = 0;
+        if (stalled > longest)
+          longest = stalled;
+      end
+      note($sformatf("input 2 waited up to %0d cycles before beat 1", longest));
+      if (source_stream[2].size() != 0)
+        fail("input 2 did not send its cells for disabled outputs");
+      if (longest < 4)
+        fail("input 2 never waited before beat 1 for its full VOQ");
+
+      // The copies to output 6 leave while those to output 5 still drain
+      wait_sent(1000);
+      read_reg(ADDR_VOQ_BUSY_LOW, "VOQ_BUSY_LOW", value);
+      if (!value[8 * 2 + 5])
+        fail("VOQ 5 of slice 2 was empty once the copies to output 6 had left");
+      read_reg(slice_address(2, BUFFER_FREE), "BUFFER_FREE of slice 2", value);
+      if (int'(value) > CELLS_PER_INPUT - 8)
+        fail($sformatf("BUFFER_FREE of slice 2 reads %0d with 8 copies to output 5 still to drain", value));
+      finish_drains();
+      expect_reg(slice_address(2, BUFFER_FREE), CELLS_PER_INPUT, "BUFFER_FREE of slice 2 after the drain");
+      set_egress_enable(8'hFF);
+    endtask
+
+    // Input 2 has 40 cells queued for output 5 when outputs 4 and 5 are
+    // disabled, and then sends to output 4 at line rate. The VOQs take the
+    // drain slots in turn, so VOQ 5 is empty within 2n + 2 slots even though
+    // VOQ 4, the lower-numbered one, never runs dry meanwhile.
+    task automatic drain_in_turn();
+      localparam int CELLS = 40;
+      logic [31:0] value;
+      longint written;
+      bit busy;
+      int polls;
+
+      note($sformatf("outputs 4 and 5 disabled, %0d cells queued for output 5 and line rate to output 4", CELLS));
+      hold_output(5, 0);
+      for (int k = 0; k < CELLS; k++)
+        send(2, 8'h20);
+      wait_sources(4000);
+      wait_cycles(32);
+      for (int k = 0; k < 110; k++)
+        send(2, 8'h10);
+      set_egress_enable(8'hCF);
+      written = cycle_at(u_apb.end_time);
+
+      busy = 1;
+      polls = 0;
+      while (busy && polls < 30) begin
+        read_reg(ADDR_VOQ_BUSY_LOW, "VOQ_BUSY_LOW", value);
+        busy = value[8 * 2 + 5];
+        polls++;
+        if (busy && cycle_at(u_apb.start_time) > written + 8 * (2 * CELLS + 2))
+          fail($sformatf("VOQ 5 of slice 2 still busy %0d cycles after the write, beside a busy VOQ 4",
+                         cycle_at(u_apb.start_time) - written));
+        if (!busy && !value[8 * 2 + 4])
+          fail("VOQ 4 of slice 2 ran dry before VOQ 5 was drained, so the case was not reached");
+      end
+      if (busy)
+        fail("VOQ 5 of slice 2 never drained");
+      else
+        note($sformatf("VOQ 5 of slice 2 empty %0d cycles after the write", cycle_at(u_apb.end_time) - written));
+      wait_sent(2000);
+      finish_drains();
+      expect_reg(slice_address(2, BUFFER_FREE), CELLS_PER_INPUT, "BUFFER_FREE of slice 2 after the drain");
+      receiver_hold[5] = 0;
+      set_egress_enable(8'hFF);
+    endtask
+
+    // Output 1 drains 40 cells of input 3 and is enabled again part way while
+    // it has no credits. The drain stops, and the rest leave in order once
+    // credits come back.
+    task automatic drain_enable_again();
+      localparam int CELLS = 40;
+      logic [31:0] free_before;
+      logic [31:0] free_set;
+      logic [31:0] free_later;
+      logic [31:0] busy;
+      int drained_before;
+      bit reached;
+
+      note($sformatf("output 1 drains %0d cells and is enabled again part way", CELLS));
+      hold_output(1, 4);
+      for (int k = 0; k < CELLS; k++)
+        send(3, 8'h02);
+      wait_sources(4000);
+      wait_cycles(32);
+      read_reg(slice_address(3, BUFFER_FREE), "BUFFER_FREE of slice 3", free_before);
+      drained_before = u_scoreboard.drained[1];
+
+      set_egress_enable(8'hFD);
+      wait_cycles(80);
+      set_egress_enable(8'hFF);
+      read_reg(slice_address(3, BUFFER_FREE), "BUFFER_FREE of slice 3", free_set);
+      wait_cycles(160);
+      read_reg(slice_address(3, BUFFER_FREE), "BUFFER_FREE of slice 3", free_later);
+      read_reg(ADDR_VOQ_BUSY_LOW, "VOQ_BUSY_LOW", busy);
+      note($sformatf("slice 3 drained %0d cells before output 1 was enabled again", free_set - free_before));
+      if (free_set <= free_before)
+        fail("slice 3 drained nothing while output 1 was disabled");
+      if (free_later != free_set)
+        fail($sformatf("slice 3 freed %0d cells after output 1 was enabled again", free_later - free_set));
+      if (!busy[8 * 3 + 1])
+        fail("VOQ 1 of slice 3 was empty after output 1 was enabled again");
+
+      // The rest leave once credits come back
+      receiver_hold[1] = 0;
+      wait_voq_busy(0, 40, "after output 1 was enabled again", reached);
+      wait_cycles(32);
+      if (u_scoreboard.draining_at(1) != 0)
+        fail($sformatf("output 1: %0d copies neither left nor were drained", u_scoreboard.draining_at(1)));
+      if (u_scoreboard.drained[1] - drained_before != int'(free_set - free_before))
+        fail($sformatf("output 1: %0d cells did not leave, but slice 3 drained %0d", u_scoreboard.drained[1] -
+                       drained_before, free_set - free_before));
+      expect_reg(slice_address(3, BUFFER_FREE), CELLS_PER_INPUT, "BUFFER_FREE of slice 3 after the rest left");
+    endtask
+
+    // Output 0 drains 60 cells of input 6 with nothing else moving, read back
+    // over APB while the drain runs and once it is done
+    task automatic drain_registers();
+      localparam int CELLS = 60;
+      localparam int BUSY_BIT = 8 * (6 - 4);
+      logic [31:0] value;
+      logic [31:0] sent_before;
+      longint start;
+      longint written;
+      bit busy;
+      int freed;
+      int polls;
+
+      note($sformatf("output 0 drains %0d cells of input 6, registers read as it runs", CELLS));
+      hold_output(0, 7);
+      for (int k = 0; k < CELLS; k++)
+        send(6, 8'h01);
+      wait_sources(4000);
+      wait_cycles(32);
+      expect_reg(slice_address(6, BUFFER_FREE), CELLS_PER_INPUT - CELLS, "BUFFER_FREE of slice 6 before the drain");
+      read_reg(slice_address(6, CELLS_SENT), "CELLS_SENT of slice 6", sent_before);
+      set_egress_enable(8'hFE);
+      start = cycle_at(u_apb.start_time);
+      written = cycle_at(u_apb.end_time);
+
+      // Credits returned while disabled count up to 63, and the drain takes none
+      receiver_hold[0] = 0;
+      receiver_capacity[0] = 63;
+      receiver_grant[0] = 66;
+
+      // While it drains, at most one cell a slot
+      read_reg(ADDR_VOQ_BUSY_HIGH, "VOQ_BUSY_HIGH", value);
+      if (!value[BUSY_BIT])
+        fail("VOQ 0 of slice 6 reads empty at the start of its drain");
+      read_reg(slice_address(6, BUFFER_FREE), "BUFFER_FREE of slice 6", value);
+      freed = int'(value) - (CELLS_PER_INPUT - CELLS);
+      if (freed <= 0 || freed > int'((cycle_at(u_apb.end_time) - start) / 8) + 1)
+        fail($sformatf("slice 6 freed %0d cells in the first %0d cycles of the drain", freed,
+                       cycle_at(u_apb.end_time) - start));
+      expect_reg(slice_address(6, CELLS_SENT), sent_before, "CELLS_SENT of slice 6 while it drains");
+      expect_reg(ADDR_EGRESS_ENABLE, 32'hFE, "EGRESS_ENABLE while output 0 drains");
+      expect_reg(ADDR_STATUS, 1, "STATUS while output 0 drains");
+      expect_reg(credit_address(0), 63, "CREDIT_0 while output 0 drains");
+      read_reg(ADDR_VOQ_BUSY_HIGH, "VOQ_BUSY_HIGH", value);
+      if (!value[BUSY_BIT])
+        fail("the drain of output 0 was over before its registers were read");
+
+      // Done within n + 2 slots of the write, and not before n - 1 slots
+      busy = 1;
+      polls = 0;
+      while (busy && polls < 20) begin
+        read_reg(ADDR_VOQ_BUSY_HIGH, "VOQ_BUSY_HIGH", value);
+        busy = value[BUSY_BIT];
+        polls++;
+        if (busy && cycle_at(u_apb.start_time) > written + 8 * (CELLS + 2))
+          fail($sformatf("VOQ 0 of slice 6 still busy %0d cycles after the write", cycle_at(u_apb.start_time) - written));
+        if (!busy && cycle_at(u_apb.end_time) < start + 8 * (CELLS - 1))
+          fail($sformatf("VOQ 0 of slice 6 drained %0d cells in %0d cycles", CELLS, cycle_at(u_apb.end_time) - start));
       end
-      wait_cycles(200);
-      if (u_scoreboard.outstanding() != u_scoreboard.outstanding_at(PORT))
-        fail("cells for enabled outputs are stuck behind the disabled one");
-      if (u_scoreboard.first_beats[PORT] != cells_before)
-        fail($sformatf("output %0d: %0d cells left after it was disabled", PORT,
-                       u_scoreboard.first_beats[PORT] - cells_before));
-      if (u_scoreboard.outstanding_at(PORT) == 0)
-        fail($sformatf("output %0d: no cells were queued for it", PORT));
+      wait_cycles(16);
+      if (busy)
+        fail("VOQ 0 of slice 6 never drained");
+      else
+        u_scoreboard.settle_drains(8'h01);
+
+      // Once done
+      expect_reg(ADDR_VOQ_BUSY_LOW, 0, "VOQ_BUSY_LOW after the drain");
+      expect_reg(ADDR_VOQ_BUSY_HIGH, 0, "VOQ_BUSY_HIGH after the drain");
+      expect_reg(slice_address(6, BUFFER_FREE), CELLS_PER_INPUT, "BUFFER_FREE of slice 6 after the drain");
+      expect_reg(slice_address(6, CELLS_SENT), sent_before, "CELLS_SENT of slice 6 after the drain");
+      expect_reg(ADDR_EGRESS_ENABLE, 32'hFE, "EGRESS_ENABLE after the drain");
+      expect_reg(credit_address(0), 63, "CREDIT_0 after the drain");
+      expect_reg(ADDR_STATUS, 1, "STATUS after the drain");
+      set_egress_enable(8'hFF);
+    endtask
 
-      // The queued cells stay, as VOQ_BUSY and BUFFER_FREE show
-      check_voq_busy();
+    // Every slice fills its whole buffer again, so that no cell was lost or
+    // freed twice by the drains
+    task automatic drain_refill();
+      int head;
+
+      note("every input fills its buffer after the drains");
+      for (int o = 0; o < PORTS; o++)
+        receiver_hold[o] = 1;
       for (int p = 0; p < PORTS; p++)
-        expect_reg(slice_address(p, BUFFER_FREE), CELLS_PER_INPUT - u_scoreboard.live[p],
-                   $sformatf("BUFFER_FREE of slice %0d", p));
+        for (int k = 0; k < CELLS_PER_INPUT + 40; k++)
+          send(p, 8'(1 << ((k + p) % PORTS)));
+      wait_stalled(300, 8000);
+      for (int p = 0; p < PORTS; p++) begin
+        head = source_stream[p].size() != 0 ? int'(source_stream[p][0].index) : -1;
+        if (head != 0 || u_scoreboard.live[p] != CELLS_PER_INPUT)
+          fail($sformatf("slice %0d stops at %0d cells (beat %0d waiting), not at %0d", p, u_scoreboard.live[p], head,
+                         CELLS_PER_INPUT));
+        expect_reg(slice_address(p, BUFFER_FREE), 0, $sformatf("BUFFER_FREE of full slice %0d", p));
+      end
+      for (int o = 0; o < PORTS; o++)
+        receiver_hold[o] = 0;
+    endtask
 
-      note($sformatf("output %0d enabled again", PORT));
-      set_egress_enable(8'hFF);
-      check_end(4000);
+    // Outputs disabled with cells queued drain them, and the run ends with
+    // every buffer empty. This run replaces egress_disable, which expected the
+    // cells of a disabled output to stay queued until its bit was set again.
+    task automatic run_drain();
+      logic [31:0] value;
+      bit stuck;
+      int left;
+
+      set_delays(4, 12);
+      power_on(4);
+      expect_buffers_free("after reset");
+
+      drain_grant_sweep(stuck);
+      if (stuck) begin
+        note("the cases below need a drain that finishes, and are skipped");
+      end else begin
+        drain_multicast();
+        drain_above_rate();
+        drain_in_turn();
+        drain_enable_again();
+        drain_registers();
+        drain_refill();
+      end
+      wait_drained(8000);
+      drain_under_traffic();
+
+      // Buffer cells still held once the traffic has stopped
+      left = 0;
+      for (int p = 0; p < PORTS; p++) begin
+        read_reg(slice_address(p, BUFFER_FREE), $sformatf("BUFFER_FREE of slice %0d", p), value);
+        left += CELLS_PER_INPUT - int'(value);
+      end
+      $display("FIGURE drain_left_cells %0d", left);
+      if (left != 0)
+        fail($sformatf("%0d buffer cells still held at the end", left));
+      check_end(2000);
     endtask
 
     // A write during a core reset pulse either takes effect with no error or
@@ -1151,13 +1617,50 @@
       end
       for (int p = 0; p < PORTS; p++)
         expect_reg(slice_address(p, BUFFER_FREE), 0, $sformatf("BUFFER_FREE of full slice %0d", p));
-      for (int o = 0; o < PORTS; o++)
-        receiver_hold[o] = 0;
+      reset_in_drain();
 
       check_end(20000);
     endtask
 
-    // APB resets alone in mid-traffic and mid-access
+    // Outputs 0 to 3 drain the full buffers, and a core reset cuts the drain
+    // short. The reset empties every buffer and enables every output again,
+    // so cells for outputs 0 to 3 leave after it.
+    task automatic reset_in_drain();
+      logic [31:0] low;
+      logic [31:0] high;
+      real delay;
+
+      note("outputs 0 to 3 disabled with every buffer full, core reset in the drain");
+      set_egress_enable(8'hF0);
+      for (int waited = 0; waited < 2000 && !sources_idle(); waited++)
+        @(posedge clk);
+      if (!sources_idle())
+        fail("the inputs took no more cells while outputs 0 to 3 drained");
+      read_reg(ADDR_VOQ_BUSY_LOW, "VOQ_BUSY_LOW", low);
+      read_reg(ADDR_VOQ_BUSY_HIGH, "VOQ_BUSY_HIGH", high);
+      if ((low & 32'h0F0F_0F0F) == 0 && (high & 32'h0F0F_0F0F) == 0)
+        fail("the drain of outputs 0 to 3 was over before the reset");
+      core_reset(12);
+      wait_apb_ready(delay);
+
+      expect_reg(ADDR_EGRESS_ENABLE, 32'hFF, "EGRESS_ENABLE after a core reset in a drain");
+      expect_reg(ADDR_VOQ_BUSY_LOW, 0, "VOQ_BUSY_LOW after a core reset in a drain");
+      expect_reg(ADDR_VOQ_BUSY_HIGH, 0, "VOQ_BUSY_HIGH after a core reset in a drain");
+      expect_buffers_free("after a core reset in a drain");
+      for (int o = 0; o < PORTS; o++)
+        receiver_hold[o] = 0;
+      for (int p = 0; p < PORTS; p++)
+        for (int k = 0; k < 8; k++)
+          send(p, 8'(1 << ((k + p) % 4)));
+      wait_drained(4000);
+      expect_buffers_free("after cells for outputs 0 to 3");
+    endtask
+
+    // APB resets alone in mid-traffic and mid-access. Output 6 is disabled
+    // throughout, so that EGRESS_ENABLE holds a value other than its reset
+    // value. Its copies are drained across the APB resets, which must not
+    // touch the drain, instead of being held until the bit is set again as
+    // the frozen design did.
     task automatic run_apb_reset();
       logic [31:0] value;
       logic [31:0] unused;
@@ -1171,7 +1674,7 @@
       expect_buffers_free("after reset");
       set_egress_enable(8'hBF);
 
-      note("traffic on every input, output 6 disabled");
+      note("traffic on every input, output 6 disabled and draining");
       for (int p = 0; p < PORTS; p++)
         for (int k = 0; k < 150; k++)
           send(p, 8'(1 << $urandom_range(7)));
@@ -1231,8 +1734,10 @@
 
       while (!sources_idle())
         @(posedge clk);
-      set_egress_enable(8'hFF);
       check_end(4000);
+      note($sformatf("output 6: %0d copies drained", u_scoreboard.drained[6]));
+      if (u_scoreboard.drained[6] == 0)
+        fail("output 6: no copy was drained");
     endtask
 
     // Clear CLOCK_ENABLE and wait for the gate to close
@@ -1391,10 +1896,78 @@
       for (int p = 0; p < PORTS; p++)
         for (int k = 0; k < 10; k++)
           send(p, random_bitmap(40));
+      wait_drained(4000);
+      drain_across_stop();
 
       check_end(8000);
     endtask
 
+    // Outputs 1 and 2 drain 48 cells of input 5 while the clock stops, and
+    // output 3 is enabled with no credits and 4 cells queued. The stop waits
+    // for the drain with STOPPING high, and a stop cancelled in the wait ends
+    // at once. The cells for output 3 stay queued across the stop.
+    task automatic drain_across_stop();
+      localparam int CELLS = 48;
+      logic [31:0] value;
+      int waits;
+
+      note($sformatf("outputs 1 and 2 drain %0d cells of input 5 while the clock stops", CELLS));
+      hold_output(1, 0);
+      hold_output(2, 0);
+      hold_output(3, 0);
+      for (int k = 0; k < CELLS; k++)
+        send(5, 8'h06);
+      for (int k = 0; k < 4; k++)
+        send(5, 8'h08);
+      wait_sources(4000);
+      wait_cycles(32);
+      set_egress_enable(8'hF9);
+
+      // Cancelled in the wait
+      stop_requested = 1;
+      set_reg(ADDR_CONTROL, 0, "CONTROL");
+      cells_barred = 1;
+      expect_reg(ADDR_STATUS, 3, "STATUS while the stop waits for a drain");
+      expect_refused(1, ADDR_EGRESS_ENABLE, "EGRESS_ENABLE while the stop waits for a drain");
+      cells_barred = 0;
+      stop_requested = 0;
+      set_reg(ADDR_CONTROL, 1, "CONTROL");
+      expect_reg(ADDR_STATUS, 1, "STATUS after a stop cancelled in a drain");
+      read_reg(ADDR_VOQ_BUSY_HIGH, "VOQ_BUSY_HIGH", value);
+      if (value[15:8] != 8'h0E)
+        fail($sformatf("slice 5 shows VOQs 0b%08b busy after the cancelled stop, not 1 to 3", value[15:8]));
+
+      // Completed once the drain is done
+      stop_requested = 1;
+      set_reg(ADDR_CONTROL, 0, "CONTROL");
+      cells_barred = 1;
+      value = 32'h3;
+      waits = 0;
+      while (value == 32'h3 && waits < 50) begin
+        read_reg(ADDR_STATUS, "STATUS", value);
+        waits += int'(value == 32'h3);
+      end
+      note($sformatf("STATUS read STOPPING %0d times while the stop waited", waits));
+      if (value != 0)
+        fail($sformatf("STATUS reads 0x%08x, the clock did not stop after the drain", value));
+      if (waits == 0)
+        fail("the clock stopped without waiting for the drain");
+      stop_expected = 1;
+      check_gated_access(5);
+      wait_cycles(200);
+      start_clock();
+      read_reg(ADDR_VOQ_BUSY_HIGH, "VOQ_BUSY_HIGH", value);
+      if (value[15:8] != 8'h08)
+        fail($sformatf("slice 5 shows VOQs 0b%08b busy after the stop, not only VOQ 3", value[15:8]));
+      expect_reg(slice_address(5, BUFFER_FREE), CELLS_PER_INPUT - 4, "BUFFER_FREE of slice 5 after the stop");
+      if (value[15:8] == 8'h08)
+        u_scoreboard.settle_drains(8'h06);
+      for (int o = 1; o <= 3; o++)
+        receiver_hold[o] = 0;
+      wait_sent(2000);
+      set_egress_enable(8'hFF);
+    endtask
+
     // Order of the inputs seen at one output
     function automatic bit same_order(int seen [$], int want [$]);
       if (seen.size() != want.size())
@@ -1447,7 +2020,7 @@
 
     // Inputs 2k and 2k+1 send to two outputs from stamps one slot apart, in
     // an order in which each input holds the older stamp at every slot
-    // number modulo 4. The outputs open once all are queued.
+    // number modulo 4. The outputs get credits once all are queued.
     task automatic stamp_round(int round);
       localparam bit SECOND [10] = '{0, 1, 0, 1, 0, 0, 1, 0, 1, 0};
       delivery_t record;
@@ -1455,15 +2028,15 @@
       int want [$];
       int output_of;
 
-      set_egress_enable(8'h00);
       for (int slot = 0; slot < 10; slot++) begin
         for (int k = 0; k < 4; k++)
           send(2 * k + int'(SECOND[slot]), 8'h03 << ((2 * k + 2 * round) % PORTS));
         wait_cycles(8);
       end
       wait_cycles(16);
-      set_egress_enable(8'hFF);
-      wait_drained(1000);
+      for (int o = 0; o < PORTS; o++)
+        give_credits(o, 10);
+      wait_sent(1000);
 
       // Compare the inputs seen at every output with the stamp order
       while (u_scoreboard.deliveries.size() != 0) begin
@@ -1480,7 +2053,10 @@
       end
     endtask
 
-    // Age order and the rotating pointer at one output
+    // Age order and the rotating pointer at one output. Cells wait at outputs
+    // with no credits until the bench gives exactly one credit for each of
+    // them. The frozen run cleared EGRESS_ENABLE bits to hold the cells, which
+    // now drains them.
     task automatic run_order();
       localparam longint AGED_SLOT = 498;
       int     order [$];
@@ -1489,36 +2065,40 @@
       longint taken [PORTS];
 
       set_delays(2, 6);
-      power_on(4);
+      power_on(0);
       expect_buffers_free("after reset");
       u_scoreboard.log_deliveries = 1;
 
+      // Keep every credit that a cell uses until the end of the run, so that
+      // an output has none unless the bench gives it one
+      for (int o = 0; o < PORTS; o++)
+        receiver_hold[o] = 1;
+
       // A cell more than 256 slots old meets cells a few slots old. The
       // grant falls near slot 495, where bits 5 to 8 of the slot number are
       // set, so that an inverted bit among them would make the young cells
       // look older than the old one.
       note("age order across 400 slots at outputs 6 and 7");
-      set_egress_enable(8'h3F);
       send(3, 8'h80);
       wait_slot(AGED_SLOT - 10);
       send(5, 8'h80);
       send(3, 8'h40);
       wait_cycles(16);
-      set_egress_enable(8'hFF);
-      wait_drained(1000);
+      give_credits(7, 2);
+      give_credits(6, 1);
+      wait_sent(1000);
       check_aged_order();
 
       // Cells of different inputs leave output 0 oldest first
       note("age order at output 0");
-      set_egress_enable(8'hFE);
       want = '{3, 5, 1, 6};
       foreach (want[k]) begin
         send(want[k], 8'h01);
         wait_cycles(24);
       end
       wait_cycles(40);
-      set_egress_enable(8'hFF);
-      wait_drained(1000);
+      give_credits(0, 4);
+      wait_sent(1000);
       order.delete();
       while (u_scoreboard.deliveries.size() != 0) begin
         record = u_scoreboard.deliveries.pop_front();
@@ -1530,24 +2110,23 @@
       // Equal ages go by the rotating pointer, which a grant to input 4 sets to 5
       note("rotating pointer at output 0");
       send(4, 8'h01);
-      wait_drained(1000);
+      give_credits(0, 1);
+      wait_sent(1000);
       u_scoreboard.deliveries.delete();
-      set_egress_enable(8'hFE);
       send(2, 8'h01);
       send(6, 8'h01);
       wait_cycles(40);
       send(1, 8'h01);
       wait_cycles(40);
-      set_egress_enable(8'hFF);
-      wait_drained(1000);
+      give_credits(0, 3);
+      wait_sent(1000);
 
       // The pointer then stands at 2, after the grant to input 1
-      set_egress_enable(8'hFE);
       send(0, 8'h01);
       send(7, 8'h01);
       wait_cycles(40);
-      set_egress_enable(8'hFF);
-      wait_drained(1000);
+      give_credits(0, 2);
+      wait_sent(1000);
 
       order.delete();
       taken = '{default: 0};
@@ -1567,6 +2146,8 @@
       for (int round = 0; round < 4; round++)
         stamp_round(round);
       u_scoreboard.log_deliveries = 0;
+      for (int o = 0; o < PORTS; o++)
+        receiver_hold[o] = 0;
 
       check_end(1000);
     endtask
@@ -1828,7 +2409,7 @@
         "credits": return 40_000;
         "full": return 55_000;
         "errors": return 30_000;
-        "egress_disable": return 30_000;
+        "drain": return 90_000;
         "apb": return 80_000;
         "core_reset": return 80_000;
         "apb_reset": return 30_000;
@@ -1912,7 +2493,7 @@
         "credits": seq.run_credits();
         "full": seq.run_full();
         "errors": seq.run_errors();
-        "egress_disable": seq.run_egress_disable();
+        "drain": seq.run_drain();
         "apb": seq.run_apb();
         "core_reset": seq.run_core_reset();
         "apb_reset": seq.run_apb_reset();
diff -u a/tb/mxs_tb_pkg.sv b/tb/mxs_tb_pkg.sv
--- a/tb/mxs_tb_pkg.sv
+++ b/tb/mxs_tb_pkg.sv
@@ -33,6 +33,11 @@
   // with a few cycles to spare.
   localparam int RESET_ENTRY_CYCLES = 8;
 
+  // Cycles from a grant to the cell's first egress beat at most. A cell
+  // granted before a write that clears its output's bit completes may still
+  // start to leave this long after the write.
+  localparam int GRANT_TO_BEAT = 13;
+
   // Mark in byte 1 of every bench cell, followed by the input in byte 2 and
   // the sequence number in bytes 3 to 6
   localparam logic [7:0] TAG_MARK = 8'hC5;
diff -u a/tb/mxs_tb_scoreboard.sv b/tb/mxs_tb_scoreboard.sv
--- a/tb/mxs_tb_scoreboard.sv
+++ b/tb/mxs_tb_scoreboard.sv
@@ -33,6 +33,16 @@
   longint orphan_keys [$];
   bit     orphan_window = 0;
 
+  // Copies queued for a disabled output, oldest first. Each one either
+  // leaves, if it was granted before the bit was cleared or after it was set
+  // again, or is drained by its slice.
+  longint draining [PORTS][PORTS][$];
+  bit     disabled [PORTS] = '{default: 0};
+  longint disable_cycle [PORTS] = '{default: 0};
+  int     drained [PORTS] = '{default: 0};
+  int     drained_multicast [PORTS] = '{default: 0};
+  int     spared [PORTS] = '{default: 0};
+
   // Counts since the last core reset, as the slice counters keep them
   int     accepted [PORTS] = '{default: 0};
   int     sent [PORTS] = '{default: 0};
@@ -83,6 +93,22 @@
     return expected[port][source].size();
   endfunction
 
+  function automatic int draining_at(int port);
+    int total;
+    total = 0;
+    for (int p = 0; p < PORTS; p++)
+      total += draining[port][p].size();
+    return total;
+  endfunction
+
+  function automatic int draining_all();
+    int total;
+    total = 0;
+    for (int o = 0; o < PORTS; o++)
+      total += draining_at(o);
+    return total;
+  endfunction
+
   function automatic int count(int source, int word);
     case (word)
       CELLS_ACCEPTED: return accepted[source];
@@ -111,6 +137,11 @@
       for (int p = 0; p < PORTS; p++)
         while (expected[o][p].size() != 0)
           orphan[expected[o][p].pop_front() * 8 + longint'(o)] = 1;
+    for (int o = 0; o < PORTS; o++)
+      for (int p = 0; p < PORTS; p++)
+        while (draining[o][p].size() != 0)
+          orphan[draining[o][p].pop_front() * 8 + longint'(o)] = 1;
+    disabled = '{default: 0};
     expected_at = '{default: 0};
     expected_all = 0;
     for (int p = 0; p < PORTS; p++) begin
@@ -146,7 +177,9 @@
     copies_left[key] = popcount(content[7:0]);
     taken_cycle[key] = cycle;
     for (int o = 0; o < PORTS; o++)
-      if (content[o]) begin
+      if (content[o] && disabled[o]) begin
+        draining[o][source].push_back(key);
+      end else if (content[o]) begin
         expected[o][source].push_back(key);
         expected_at[o]++;
         expected_all++;
@@ -196,6 +229,63 @@
       end
   endfunction
 
+  // Take one copy off a cell, and free the cell with its last copy
+  function automatic void retire_copy(longint key);
+    copies_left[key]--;
+    if (copies_left[key] == 0) begin
+      cell_data.delete(key);
+      copies_left.delete(key);
+      taken_cycle.delete(key);
+      send_cycle.delete(key);
+      live[int'(key >> 32)]--;
+    end
+  endfunction
+
+  function automatic void count_drained(int port, longint key);
+    drained[port]++;
+    if (popcount(cell_data[key][7:0]) > 1)
+      drained_multicast[port]++;
+    retire_copy(key);
+  endfunction
+
+  function automatic void count_sent(int port, longint key, int source, cell_t content);
+    check_data(port, key, content);
+    if (!send_cycle.exists(key) || send_cycle[key] != out_first[port]) begin
+      sent[source]++;
+      send_cycle[key] = out_first[port];
+    end
+    if (log_deliveries)
+      deliveries.push_back('{key, port, taken_cycle[key], out_first[port]});
+    retire_copy(key);
+  endfunction
+
+  // The bench cleared the bit of an output in the given cycle. Its queued
+  // copies may be drained from now on.
+  function automatic void disable_output(int port, longint written);
+    disabled[port] = 1;
+    disable_cycle[port] = written;
+    for (int p = 0; p < PORTS; p++)
+      while (expected[port][p].size() != 0) begin
+        draining[port][p].push_back(expected[port][p].pop_front());
+        expected_at[port]--;
+        expected_all--;
+      end
+  endfunction
+
+  function automatic void enable_output(int port);
+    disabled[port] = 0;
+  endfunction
+
+  // Count every copy of the given outputs that did not leave as drained. The
+  // bench calls this once VOQ_BUSY shows their queues empty.
+  function automatic void settle_drains(logic [7:0] outputs);
+    for (int o = 0; o < PORTS; o++)
+      if (outputs[o])
+        for (int p = 0; p < PORTS; p++)
+          while (draining[o][p].size() != 0)
+            count_drained(o, draining[o][p].pop_front());
+  endfunction
+
   function automatic void deliver(int port);
     cell_t  content;
     longint key;
@@ -209,9 +299,23 @@
       return;
     end
 
+    // A copy queued while its output was disabled. Drains pop heads, so the
+    // copies of that input queued ahead of it were drained.
+    skipped = -1;
+    foreach (draining[port][source][k])
+      if (skipped < 0 && draining[port][source][k] == key)
+        skipped = k;
+    if (skipped >= 0) begin
+      repeat (skipped)
+        count_drained(port, draining[port][source].pop_front());
+      void'(draining[port][source].pop_front());
+      spared[port]++;
+      count_sent(port, key, source, content);
+      return;
+    end
+
     // In order from each input. A cell that leaves from deeper in the queue
     // is reported once, and the cells it passed count as lost.
-    skipped = -1;
     if (expected[port][source].size() != 0 && expected[port][source][0] == key)
       skipped = 0;
     else
@@ -229,25 +333,15 @@
       end
     end
 
+    // Older copies still waiting for a drain were drained, since this one
+    // passed them
     if (skipped >= 0) begin
+      while (draining[port][source].size() != 0)
+        count_drained(port, draining[port][source].pop_front());
       void'(expected[port][source].pop_front());
       expected_at[port]--;
       expected_all--;
-      check_data(port, key, content);
-      if (!send_cycle.exists(key) || send_cycle[key] != out_first[port]) begin
-        sent[source]++;
-        send_cycle[key] = out_first[port];
-      end
-      if (log_deliveries)
-        deliveries.push_back('{key, port, taken_cycle[key], out_first[port]});
-      copies_left[key]--;
-      if (copies_left[key] == 0) begin
-        cell_data.delete(key);
-        copies_left.delete(key);
-        taken_cycle.delete(key);
-        send_cycle.delete(key);
-        live[source]--;
-      end
+      count_sent(port, key, source, content);
       return;
     end
 
@@ -354,6 +448,9 @@
         out_first[port] = cycle;
         first_beats[port]++;
         check_slot(port);
+        if (disabled[port] && cycle > disable_cycle[port] + GRANT_TO_BEAT && reset_cycles == 0 && !orphan_window)
+          fail($sformatf("output %0d: a cell started to leave %0d cycles after its bit was cleared", port,
+                         cycle - disable_cycle[port]));
       end
       if (out_beats[port] < 8)
         out_cell[port][128*out_beats[port] +: 128] = egress_data[128*port +: 128];
diff -u a/designs/mxs_slice.json b/designs/mxs_slice.json
--- a/designs/mxs_slice.json
+++ b/designs/mxs_slice.json
@@ -62,7 +62,7 @@
       "+test=credits",
       "+test=full,full_voq_rate",
       "+test=errors",
-      "+test=egress_disable",
+      "+test=drain",
       "+test=apb",
       "+test=core_reset,reset_entry",
       "+test=apb_reset,scan_shift",
diff -u a/designs/mxs_top.json b/designs/mxs_top.json
--- a/designs/mxs_top.json
+++ b/designs/mxs_top.json
@@ -74,7 +74,7 @@
       "+test=credits",
       "+test=full,full_voq_rate",
       "+test=errors",
-      "+test=egress_disable",
+      "+test=drain",
       "+test=apb",
       "+test=core_reset,reset_entry",
       "+test=apb_reset,scan_shift",
