diff --git a/model/cluster.py b/model/cluster.py
index 4a539f7..bceb902 100644
--- a/model/cluster.py
+++ b/model/cluster.py
@@ -45,6 +45,8 @@ class Slice:
         self.match_pointer = None
         self.match_outputs = 0
         self.synced_from = cycle
+        self.disabled = 0
+        self.reading = None
         self.counters = collections.Counter()
 
     def take_pointer(self, cycle):
@@ -113,6 +115,24 @@ class Slice:
             assert len(self.voqs[o]) <= VOQ_DEPTH, "VOQ overflow"
         self.counters["cells_accepted"] += 1
 
+    def drain(self, cycle, requested):
+        # Choose the lowest disabled VOQ that no grant of this slot can pop
+        if cycle < self.synced_from:
+            return None
+        blocked = self.match_outputs | requested
+        candidates = [o for o in range(PORTS) if self.voqs[o] and self.disabled >> o & 1 and not blocked >> o & 1]
+        if not candidates:
+            return None
+        output = candidates[0]
+        pointer = self.voqs[output][0][1]
+        if pointer == self.reading:
+            return None
+        self.voqs[output].popleft()
+        self.fanout[pointer] -= 1
+        assert self.fanout[pointer] >= 0, "fanout counter below zero"
+        self.counters["drained"] += 1
+        return output, pointer
+
     def request(self, cycle, slot, enable):
         if self.matched or cycle < self.synced_from:
             return 0, 0, None
@@ -191,6 +211,7 @@ class Cluster:
             s.pointer_ready = t + RESET_READY_DELAY
             s.synced_from = t + SLOT_CYCLES
         self.origin = t
+        self.enable = 0xFF
         self.events = collections.defaultdict(list)
         self.requests = [(0, 0, None)] * PORTS
         self.rr = [0] * PORTS
@@ -244,6 +265,7 @@ class Cluster:
         s.fanout[pointer] -= len(outputs_of(outputs))
         assert s.fanout[pointer] >= 0, "fanout counter below zero"
         s.counters["cells_sent"] += 1
+        s.reading = pointer
         cell = s.store[pointer]
         for o in outputs_of(outputs):
             self.events[cycle + SPINE_OUTPUT_PHASE].append(("first_beat", o))
@@ -266,6 +288,7 @@ class Cluster:
         elif kind == "free":
             s = self.slices[event[1]]
             assert s.fanout[event[2]] == 0, "live cell freed"
+            assert s.reading != event[2], "cell freed while it is read"
             del s.store[event[2]]
             del s.fanout[event[2]]
             s.release(event[2], cycle)
@@ -303,6 +326,18 @@ class Cluster:
         for event in self.events.pop(t, []):
             self.run_event(event, t)
 
+        # Drain disabled VOQs in phase 5, and keep the popped head out of
+        # the phase 6 request
+        if phase == 5:
+            for i, s in enumerate(self.slices):
+                drained = s.drain(t, self.requests[i][0])
+                if drained is None:
+                    continue
+                output, pointer = drained
+                heads[i][output] = None
+                if s.fanout[pointer] == 0:
+                    self.events[t + 1].append(("free", i, pointer))
+
         # Grant half in odd phases
         if phase % 2 == 0:
             self.requests = requests
@@ -339,6 +374,12 @@ class Cluster:
                     self.events[t + 1].append(("read", i, s.match_pointer, s.match_outputs))
                 s.matched = False
                 s.match_outputs = 0
+                s.reading = None
+
+        # Sample the enables with the snapshot of every odd phase
+        if phase % 2 == 1:
+            for s in self.slices:
+                s.disabled = ~self.enable & 0xFF
 
         # Egress ports and the buffers behind them
         for o, b, data in self.egress.pop(t, []):
diff --git a/model/selftest.py b/model/selftest.py
index 7cd5789..9becf49 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -117,16 +117,121 @@ def test_full_buffer():
     check_delivery(cluster, offered, 3)
 
 
-def test_egress_disable():
+def drained_run(cluster, offered, output):
+    # Return the cells that left the output, in the order of each input
+    left = [offered[data] for _, data in cluster.downstream[output].cells if data in offered]
+    assert len(left) == len(set(left)), f"output {output} took a cell twice"
+    for port in range(PORTS):
+        order = [k for p, k, _ in left if p == port]
+        assert order == sorted(order), f"input {port} to output {output} out of order"
+    return set(left)
+
+
+def check_buffers_empty(cluster, initial_credits):
+    for s in cluster.slices:
+        assert s.buffer_free() == CELLS_PER_INPUT, "buffer cells leaked"
+        assert not s.fanout and not s.store and s.voq_busy() == 0 and sum(s.reserved) == 0
+    assert cluster.credit == [initial_credits] * PORTS, f"credits {cluster.credit}"
+    assert cluster.in_flight == [0] * PORTS
+
+
+def test_egress_drain():
+    # Outputs disabled under multicast traffic in every slot phase: their
+    # copies are drained and every other copy leaves. With two outputs
+    # disabled the drain falls behind the reads.
+    for phase in range(SLOT_CYCLES):
+        disabled = 0x08 if phase % 2 == 0 else 0x0A
+        cluster = Cluster(credits=2)
+        offered = offer_random(cluster, random.Random(11 + phase), 40, tag=11)
+        cluster.run(240 + phase)
+        cutoff = cluster.cycle
+        cluster.enable = 0xFF & ~disabled
+        assert cluster.drain()
+        drained = cluster.counters()["drained"]
+        queued = 0
+        for o in range(PORTS):
+            left = drained_run(cluster, offered, o)
+            if not disabled >> o & 1:
+                assert left == {key for key in offered.values() if key[2] >> o & 1}, f"output {o} lost cells"
+                continue
+            late = [first for first, _ in cluster.downstream[o].cells if first > cutoff + 16]
+            assert not late, f"output {o} sent {len(late)} cells after it was disabled"
+            queued += sum(1 for key in offered.values() if key[2] >> o & 1) - len(left)
+        assert drained > 0 and drained == queued, f"{drained} drained, {queued} not sent"
+        check_buffers_empty(cluster, 2)
+
+    # Cells for disabled outputs only are accepted and freed without leaving
     cluster = Cluster(credits=4)
-    cluster.enable = 0xFF & ~(1 << 3)
-    offered = offer_random(cluster, random.Random(11), 20, tag=11)
-    cluster.run(2000)
-    assert cluster.downstream[3].cells == []
-    assert all(s.voq_busy() == 1 << 3 for s in cluster.slices), "only VOQ 3 stays busy"
-    cluster.enable = 0xFF
+    cluster.enable = 0x0F
+    offered = offer_random(cluster, random.Random(12), 30, tag=12)
+    assert cluster.drain()
+    for o in range(4, PORTS):
+        assert cluster.downstream[o].cells == []
+    assert cluster.counters()["cells_accepted"] == len(offered)
+    check_buffers_empty(cluster, 4)
+
+
+def test_drain_rate():
+    # A VOQ of n address cells with no other traffic drains in n + 2 slots
+    for count in (1, 20, 64):
+        cluster = Cluster(credits=0)
+        for k in range(count):
+            cluster.offer(0, make_cell(0x04, k))
+        cluster.run((count + 4) * SLOT_CYCLES)
+        assert len(cluster.slices[0].voqs[2]) == count
+        cluster.enable = 0xFB
+        start = cluster.cycle
+        while cluster.slices[0].voqs[2]:
+            cluster.step()
+            assert cluster.cycle - start <= (count + 2) * SLOT_CYCLES, f"{count} cells drain too slowly"
+        cluster.run(2 * SLOT_CYCLES)
+        check_buffers_empty(cluster, 0)
+
+
+def test_drain_set_again():
+    # Output 2 is disabled with cells queued and set again part way: every
+    # queued copy either leaves or is drained, never both
+    for pause in (3, 9, 30):
+        cluster = Cluster(credits=0)
+        offered = {}
+        for port in (0, 1, 5):
+            for k in range(24):
+                bitmap = 0x04 | (0x10 if k % 3 == 0 else 0)
+                cell = make_cell(bitmap, port * 100 + k)
+                offered[cell] = (port, k, bitmap)
+                cluster.offer(port, cell)
+        cluster.run(40 * SLOT_CYCLES)
+        cluster.enable = 0xFB
+        cluster.run(pause * SLOT_CYCLES)
+        cluster.enable = 0xFF
+        for o in range(PORTS):
+            cluster.pulse_credits(o, 2)
+        assert cluster.drain()
+        left = drained_run(cluster, offered, 2)
+        drained = cluster.counters()["drained"]
+        assert drained > 0 and drained + len(left) == len(offered), f"pause {pause}: {drained} drained, {len(left)} left"
+        assert drained_run(cluster, offered, 4) == {key for key in offered.values() if key[2] & 0x10}
+        check_buffers_empty(cluster, 2)
+
+
+def test_drain_reset():
+    # A core reset in the middle of a drain empties everything and enables
+    # every output again
+    cluster = Cluster(credits=2, credit_delay=3)
+    offer_random(cluster, random.Random(13), 30, tag=13)
+    cluster.run(300)
+    cluster.enable = 0x5A
+    cluster.run(100)
+    assert cluster.counters()["drained"] > 0 and any(s.voq_busy() & 0xA5 for s in cluster.slices)
+    cluster.reset_core()
+    assert cluster.enable == 0xFF
+    assert cluster.drain()
+    late = offer_random(cluster, random.Random(14), 10, start=cluster.cycle, tag=14)
+    before = [len(d.cells) for d in cluster.downstream]
     assert cluster.drain()
-    check_delivery(cluster, offered, 4)
+    for receiver, count in zip(cluster.downstream, before):
+        receiver.cells = receiver.cells[count:]
+    check_delivery(cluster, late, 2)
 
 
 def test_core_reset():
@@ -176,7 +281,8 @@ def test_one_credit():
 
 TESTS = [test_crc, test_idle_latency, test_broadcast_latency, test_workload,
          test_random_multicast, test_error_cases, test_full_buffer,
-         test_egress_disable, test_core_reset, test_tie_and_age, test_one_credit]
+         test_egress_drain, test_drain_rate, test_drain_set_again, test_drain_reset,
+         test_core_reset, test_tie_and_age, test_one_credit]
 
 
 def main():
diff --git a/rtl/slice/mxs_slice_scheduler.sv b/rtl/slice/mxs_slice_scheduler.sv
index 95b172d..b7b368f 100644
--- a/rtl/slice/mxs_slice_scheduler.sv
+++ b/rtl/slice/mxs_slice_scheduler.sv
@@ -62,6 +62,7 @@ module mxs_slice_scheduler (
   logic             snapshot_clk;
   logic [7:0]       eligible_q;
   logic [7:0][7:0]  blocker_q;
+  logic [7:0]       disabled_q;
 
   logic             request_enable_q;
   logic             request_phase;
@@ -79,6 +80,15 @@ module mxs_slice_scheduler (
   logic             read_final_q;
   logic [7:0]       requested_q;
 
+  logic [7:0]       grant_pop;
+  logic [7:0]       drain_candidate;
+  logic [7:0]       drain_select;
+  logic [7:0]       drain_pointer;
+  logic             drain_busy;
+  logic             drain_valid;
+  logic [7:0]       drain_pop;
+  logic             match_decrement;
+
   // Slot phase and number
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -161,11 +171,13 @@ module mxs_slice_scheduler (
     .gated_clk   (snapshot_clk)
   );
 
+  // A head that the drain pops in phase 5 is left out of the phase 6
+  // request, which reads the heads live.
   always_ff @(posedge snapshot_clk) begin
     if (reset)
       eligible_q <= 8'd0;
     else
-      eligible_q <= head_valid & cfg_egress_enable;
+      eligible_q <= head_valid & cfg_egress_enable & ~drain_pop;
     blocker_q <= blocker;
   end
 
@@ -214,14 +226,44 @@ module mxs_slice_scheduler (
   end
 
   // Pop each granted head at the end of the phase after the grant
-  assign voq_pop = grant_q & {8{synced_q & !phase_q[0]}};
+  assign grant_pop = grant_q & {8{synced_q & !phase_q[0]}};
+
+  // Sample the enables at the end of every odd phase, as the snapshot does
+  always_ff @(posedge clk) begin
+    if (reset)
+      disabled_q <= 8'd0;
+    else if (even_next)
+      disabled_q <= ~cfg_egress_enable;
+  end
+
+  // Drain one head of a disabled VOQ in phase 5. The phase 3 sample kept
+  // that VOQ out of the phase 4 request, and a VOQ granted in phase 1 or 3
+  // waits, so that no grant pops the same VOQ within four cycles.
+  assign drain_candidate = head_valid & disabled_q & ~match_outputs_q;
+  assign drain_select    = drain_candidate & (~drain_candidate + 8'd1);
+
+  always_comb begin
+    drain_pointer = 8'd0;
+    for (int o = 0; o < 8; o++)
+      drain_pointer = drain_pointer | ({8{drain_select[o]}} & head_pointer[o]);
+  end
+
+  // Leave the cell that is being read for a later slot, so that a drain
+  // never frees it under the read
+  assign drain_busy  = read_active_q & (drain_pointer == read_pointer_q);
+  assign drain_valid = synced_q & (phase_q == 3'd5) & (drain_candidate != 8'd0) & !drain_busy;
+  assign drain_pop   = drain_select & {8{drain_valid}};
+
+  assign voq_pop = grant_pop | drain_pop;
 
-  // Phase 0 closes the last slot: decrement the counter and start the read
+  // Phase 0 closes the last slot: decrement the counter and start the read.
+  // Phase 5 decrements the drained cell by one.
   assign slot_matched      = synced_q & (matched_q | grant_any);
-  assign decrement_valid   = slot_begin & slot_matched;
-  assign decrement_pointer = req_pointer_q;
-  assign decrement_amount  = count_ones(match_outputs_q | grant_q);
-  assign sent              = decrement_valid;
+  assign match_decrement   = slot_begin & slot_matched;
+  assign decrement_valid   = match_decrement | drain_valid;
+  assign decrement_pointer = slot_begin ? req_pointer_q : drain_pointer;
+  assign decrement_amount  = slot_begin ? count_ones(match_outputs_q | grant_q) : 4'd1;
+  assign sent              = match_decrement;
 
   always_ff @(posedge clk) begin
     if (reset)
@@ -243,14 +285,16 @@ module mxs_slice_scheduler (
   assign read_valid   = slot_begin ? slot_matched : read_active_q;
   assign read_pointer = slot_begin ? req_pointer_q : read_pointer_q;
 
-  // Return the cell after the last beat of its final read
-  assign retire_valid   = read_active_q & slot_end & read_final_q;
-  assign retire_pointer = read_pointer_q;
+  // Return the cell after the last beat of its final read, or at once when
+  // a drain empties its counter
+  assign retire_valid   = (read_active_q & slot_end & read_final_q) | (drain_valid & decrement_final);
+  assign retire_pointer = slot_end ? read_pointer_q : drain_pointer;
 
   assign phase = phase_q;
   assign slot  = slot_q;
 
-  // Check that grants answer this slice's requests
+  // Check that grants answer this slice's requests, and that a drain
+  // leaves the cell being read alone
   always_ff @(posedge clk)
     requested_q <= request;
 
@@ -258,6 +302,7 @@ module mxs_slice_scheduler (
     if (!reset && synced_q) begin
       grant_of_request: assert (!phase_q[0] || (grant & ~requested_q) == 8'd0);
       slot_in_step: assert (!sched_slot_start || phase_q == 3'd7);
+      drain_not_read: assert (!(drain_valid && read_active_q && drain_pointer == read_pointer_q));
     end
   end
 
