--- a/tb/dpc_ref_pkg.sv
+++ b/tb/dpc_ref_pkg.sv
@@ -16,8 +16,8 @@
   localparam int WAYS        = 2;
   localparam int CAM_ENTRIES = 8;
 
-  // Vendor Header, revision 2
-  localparam logic [31:0] VENDOR_HEADER = 32'h0102_0001;
+  // Vendor Header, revision 3
+  localparam logic [31:0] VENDOR_HEADER = 32'h0103_0001;
 
   typedef enum int {MODE_RUN, MODE_TRANSITION, MODE_CONTAINED} mode_e;
   typedef enum int {REQ_QUEUED, REQ_SENT, REQ_DONE, REQ_LOST, REQ_CLEARED} req_state_e;
--- a/tb/dpc_tb.sv
+++ b/tb/dpc_tb.sv
@@ -2871,6 +2871,13 @@
     // a lost read, its tag reused, then a link fall gives exactly one completion
     for (int variant = 0; variant < 4; variant++)
       lost_read_reuse(3, variant);
+
+    // DPC enabled during a flush without status: a trigger contains the port,
+    // and a status clear releases it
+    case_begin("trigger_in_flush");
+    flush_with_trigger(0, 1, 0, 2'b01, "release: software trigger in the drain of a flush at 00");
+    flush_with_trigger(1, 2, 1, 2'b10, "release: error rise in the walk of a flush at 00");
+    case_end();
     quiet_all(2000);
     for (int p = 0; p < 4; p++)
       check_unexpected(p);
@@ -3203,8 +3210,9 @@
     end
     case_end();
 
-    // With DPC disabled a link fall flushes without status; enabling DPC and
-    // a software trigger during that flush change neither
+    // With DPC disabled a link fall flushes without status. Trigger Enable 01
+    // and a Software Trigger in one write during that flush contain the port,
+    // and the flush runs on to CONTAINED
     case_begin("software_in_uncontained_flush");
     for (int p = 0; p < 4; p++) begin
       cfg_write(p, DW_CONTROL, 4'b0100, 32'h0000_0000);
@@ -3216,10 +3224,14 @@
       expect_reg(p, DW_PORT, 32'h0001_0000, 32'h0001_0000, "Flush Busy before the software trigger");
       cfg_write(p, DW_CONTROL, 4'b0100, 32'h0041_0000);
       expect_reg(p, DW_PORT, 32'h0001_0000, 32'h0001_0000, "Flush Busy after the software trigger");
+      expect_reg(p, DW_STATUS, 32'h67, 32'h27, "software trigger in a flush at 00, during the flush");
       fabric_cpl_ready_mode[p] = 0;
       wait_answered(4'(1 << p), 2000, "software trigger in a flush at 00");
-      check_flush_uncontained(p, "software trigger in a flush at 00");
+      wait_flush_done(p, 1000);
+      expect_reg(p, DW_STATUS, 32'h67, 32'h27, "software trigger in a flush at 00");
+      expect_reg(p, DW_PORT, 32'h0007_0000, 32'h0, "software trigger in a flush at 00");
       expect_reg(p, DW_CONTROL, 32'hFFFF_FFFF, 32'h0001_0080, "Trigger Enable written during the flush");
+      release_port(p, 0);
       link_up_port(p);
       held[p].delete();
       dev_mode[p] = 0;
@@ -3951,6 +3963,627 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Triggers during a flush without status
+  // --------------------------------------------------------------------------
+
+  localparam int TRIGGER_QUEUED = 24;
+  localparam int TRIGGER_LATE   = 4;
+
+  localparam logic [31:0] STATUS_LINK     = 32'h01;
+  localparam logic [31:0] STATUS_ERROR    = 32'h05;
+  localparam logic [31:0] STATUS_SOFTWARE = 32'h27;
+
+  // A link fall at Trigger Enable 00 on port p with 32 reads outstanding,
+  // whose partial and last completions race the walk as in flush_with_error.
+  // In the flush Trigger Enable is written to `enable`, then a software
+  // trigger (kind 1) or an aux_err_trigger rise (kind 2) comes in the drain
+  // or in the walk. For the drain, 24 reads wait in the egress queue behind
+  // withheld port NP credit and fabricP_cpl_ready is held low, so their
+  // answers cannot all leave the slice and the walk cannot start. For the
+  // walk, the trigger follows the first walk header, and four reads in sets
+  // 120 to 123 without completions keep the walk answering after it.
+  task automatic flush_with_trigger(input int p, input int kind, input bit in_walk, input bit [1:0] enable,
+                                    input string what);
+    dpc_request reqs [$];
+    int base = rand_range(16, 80);
+    int start;
+    int flush_start;
+    int race_at;
+    int walk_at_trigger;
+    int real_before = model.real_terminations[p];
+    int partial_before = model.headers_after_partial[p];
+    int walk_before = model.headers_walk[p];
+    bit contains = enable != 2'b00;
+    bit [31:0] status = (kind == 1) ? STATUS_SOFTWARE : STATUS_ERROR;
+
+    cfg_write(p, DW_CONTROL, 4'b0100, 32'h0);
+    dev_mode[p] = 1;
+    held[p].delete();
+    for (int i = 0; i < 32; i++) begin
+      int key = key_for_set(base + i, (p << 12) | i | 19'h4_0000 | (kind << 8) | (in_walk << 10) | (enable << 6));
+      eg_txq[p].push_back('{make_np(0, key, $urandom_range(7), $urandom_range(7), $urandom_range(127),
+                                    rand_range(130, 500)), 0});
+    end
+    for (int i = 0; i < TRIGGER_LATE; i++)
+      eg_txq[p].push_back('{make_read(p, key_for_set(120 + i, 19'h4_9000 | (p << 4) | (kind << 2) | enable), 64), 0});
+    wait_sent(p, 32 + TRIGGER_LATE, 2000, what);
+    for (int i = 0; i < 32; i++)
+      reqs.push_back(held[p][i]);
+    held[p].delete();
+
+    fabric_in_ready_mode[p] = 1;
+    foreach (reqs[i]) begin
+      int bytes = np_bytes(reqs[i].desc);
+      int lower = int'(reqs[i].desc[19:13]);
+      int total = ((lower & 3) + bytes + 3) / 4;
+      int first = rand_range(1, total - 1);
+      int delivered = 4 * first - (lower & 3);
+      in_txq[p].push_back('{make_cpl(0, reqs[i].key, lower, bytes, first), cycle});
+      in_txq[p].push_back('{make_cpl(0, reqs[i].key, (lower + delivered) % 128, bytes - delivered, total - first), cycle});
+    end
+    wait_cycles(150);
+
+    if (!in_walk) begin
+      port_np_low[p] = 1;
+      wait_cycles(8);
+      for (int i = 0; i < TRIGGER_QUEUED; i++)
+        eg_txq[p].push_back('{make_read(p, key_for_set((base + 40 + i) % 128, 19'h4_8000 | (p << 4) | (kind << 2) | enable), 32), 0});
+      wait_senders_empty(4'(1 << p), 300);
+      wait_cycles(20);
+      if (model.queued_requests(p) != TRIGGER_QUEUED)
+        model.error($sformatf("port %0d %s: %0d reads queued, expected %0d", p, what, model.queued_requests(p),
+                              TRIGGER_QUEUED));
+      fabric_cpl_ready_mode[p] = 1;
+    end
+
+    expect_reg(p, DW_STATUS, 32'hFFFF_FFFF, 32'h0, {what, ", before the link fall"});
+    aux_contained_seen[p] = 0;
+    in_ready_changes[p].delete();
+    trigger_link_down(p);
+    start = cycle;
+    while (in_ready_changes[p].size() == 0 && cycle - start < 200)
+      @(negedge core_clk);
+    if (in_ready_changes[p].size() == 0)
+      model.error($sformatf("port %0d %s: no flush start seen", p, what));
+    flush_start = cycle;
+    race_at = 2 * base - 24 + rand_range(0, 12) - 6;
+
+    fork
+      // completions let go to meet the walk, counted from the walk's start
+      if (in_walk) begin
+        while (cycle < flush_start + race_at)
+          @(negedge core_clk);
+        fabric_in_ready_mode[p] = 0;
+      end
+      begin
+        cfg_write(p, DW_CONTROL, 4'b0100, {14'd0, enable, 16'd0});
+        expect_reg(p, DW_STATUS, 32'hFFFF_FFFF, 32'h0, {what, ", Trigger Enable written in the flush"});
+        if (in_walk) begin
+          start = cycle;
+          while (model.headers_walk[p] == walk_before && cycle - start < 1000)
+            @(posedge core_clk);
+          if (model.headers_walk[p] == walk_before)
+            model.error($sformatf("port %0d %s: no walk header before the trigger", p, what));
+        end else if (model.queued_requests(p) != TRIGGER_QUEUED)
+          model.error($sformatf("port %0d %s: %0d queued reads answered before the trigger", p, what,
+                                TRIGGER_QUEUED - model.queued_requests(p)));
+        if (kind == 1)
+          trigger_software(p);
+        else
+          trigger_error(p);
+        wait_cycles(10);
+        walk_at_trigger = model.headers_walk[p];
+        expect_reg(p, DW_STATUS, 32'h67, contains ? status : 32'h0, {what, ", during the flush"});
+        expect_reg(p, DW_PORT, 32'h0001_0000, 32'h0001_0000, {what, ", Flush Busy after the trigger"});
+      end
+    join
+
+    // drain: the queued reads are answered first, then the walk meets the completions
+    if (!in_walk) begin
+      fabric_cpl_ready_mode[p] = 0;
+      start = cycle;
+      while (model.queued_requests(p) != 0 && cycle - start < 500)
+        @(negedge core_clk);
+      wait_cycles(race_at);
+      fabric_in_ready_mode[p] = 0;
+    end
+
+    wait_answered(4'(1 << p), 4000, what);
+    wait_senders_empty(4'(1 << p), 2000);
+    port_np_low[p] = 0;
+    if (model.headers_walk[p] - walk_at_trigger < TRIGGER_LATE)
+      model.error($sformatf("port %0d %s: %0d walk headers after the trigger", p, what,
+                            model.headers_walk[p] - walk_at_trigger));
+    $display("port %0d %s: %0d real terminations, %0d walk headers, %0d after the trigger, %0d after a partial completion",
+             p, what, model.real_terminations[p] - real_before, model.headers_walk[p] - walk_before,
+             model.headers_walk[p] - walk_at_trigger, model.headers_after_partial[p] - partial_before);
+    if (model.real_terminations[p] == real_before || model.headers_after_partial[p] == partial_before)
+      model.error($sformatf("port %0d %s: completions did not meet the walk", p, what));
+
+    if (!contains) begin
+      check_flush_uncontained(p, what);
+      link_up_port(p);
+    end else begin
+      wait_flush_done(p, 2000);
+      expect_reg(p, DW_STATUS, 32'h67, status, what);
+      expect_reg(p, DW_PORT, 32'h0007_0000, 32'h0, what);
+
+      // link held Disabled: link up changes nothing, reads are answered, then the release
+      aux_drive_link(p, 1'b1);
+      wait_cycles(SETTLE_CYCLES);
+      expect_reg(p, DW_STATUS, 32'h67, status, {what, ", link up while contained"});
+      expect_reg(p, DW_PORT, 32'h0007_0000, 32'h0002_0000, {what, ", link up while contained"});
+      if (check_aux_contained && !aux_contained[p])
+        model.error($sformatf("port %0d %s: aux_contained low with the link up while contained", p, what));
+      eg_txq[p].push_back('{random_read(p), 0});
+      eg_txq[p].push_back('{make_posted(p), 0});
+      wait_answered(4'(1 << p), 300, {what, ", read while contained"});
+      release_port(p, 1);
+    end
+    dev_mode[p] = 0;
+  endtask
+
+  task automatic test_trigger_flush();
+    bring_up(4'hF, 1'b0);
+    dev_ur_pct = 0;
+    case_begin("drain_software");
+    fork
+      flush_with_trigger(0, 1, 0, 2'b01, "software trigger in the drain of a flush at 00");
+      flush_with_trigger(2, 1, 0, 2'b01, "software trigger in the drain of a flush at 00");
+    join
+    case_end();
+    case_begin("walk_software");
+    fork
+      flush_with_trigger(1, 1, 1, 2'b01, "software trigger in the walk of a flush at 00");
+      flush_with_trigger(3, 1, 1, 2'b01, "software trigger in the walk of a flush at 00");
+    join
+    case_end();
+    case_begin("drain_error");
+    fork
+      flush_with_trigger(0, 2, 0, 2'b01, "error rise in the drain of a flush at 00");
+      flush_with_trigger(2, 2, 0, 2'b01, "error rise in the drain of a flush at 00");
+    join
+    case_end();
+    case_begin("walk_error");
+    fork
+      flush_with_trigger(1, 2, 1, 2'b01, "error rise in the walk of a flush at 00");
+      flush_with_trigger(3, 2, 1, 2'b01, "error rise in the walk of a flush at 00");
+    join
+    case_end();
+
+    // Trigger Enable stays 00, so both triggers are ignored
+    case_begin("software_at_00");
+    fork
+      flush_with_trigger(0, 1, 0, 2'b00, "software trigger at 00 in the drain");
+      flush_with_trigger(1, 1, 1, 2'b00, "software trigger at 00 in the walk");
+    join
+    case_end();
+    case_begin("error_at_00");
+    fork
+      flush_with_trigger(2, 2, 0, 2'b00, "error rise at 00 in the drain");
+      flush_with_trigger(3, 2, 1, 2'b00, "error rise at 00 in the walk");
+    join
+    case_end();
+    for (int p = 0; p < 4; p++)
+      eg_txq[p].push_back('{random_read(p), 0});
+    quiet_all(3000);
+    for (int p = 0; p < 4; p++)
+      check_unexpected(p);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Triggers around the end of a flush without status
+  // --------------------------------------------------------------------------
+
+  // The flush of ecc_edge, with two more reads in each of eight sets near
+  // the end of the walk and fabricP_cpl_ready held low from the link fall.
+  // The walk then stops with the answer buffer full, and F follows the edge
+  // R at which the ready rises by a fixed count. An aux_err_trigger rise is
+  // decided only on the core edges that follow an aux_clk edge, so R, not
+  // the trigger, is moved to put F where a step needs it. Trigger edges are
+  // given from F.
+  localparam int STALL_SET   = 118;
+  localparam int STALL_SETS  = 8;
+  localparam int STALL_FIRST = 330;          // earliest R, edges after the flush start
+  localparam int NO_EDGE     = 1_000_000;
+
+  // A Software Trigger write accepted at edge A is decided at A + 4
+  localparam int SOFTWARE_DECISION = 4;
+
+  int stall_lag;
+  int software_lag;
+  int ecc_lag;
+
+  function automatic string trigger_edge_name(string kind, int offset);
+    if (offset == 0)
+      return {kind, "_0"};
+    return $sformatf("%s_%s%0d", kind, (offset < 0) ? "m" : "p", (offset < 0) ? -offset : offset);
+  endfunction
+
+  // One link fall on port p after a fresh reset, with a Software Trigger
+  // write that acts at F + software_at, an aux_err_trigger rise whose c3 is F
+  // + error_at, and an uncorrectable error found at F + ecc_at. Trigger
+  // Enable is written to 01 right after the flush start, or before the fall
+  // with `with_status`. Returns the edge of the flush end against the planned
+  // F, the edges from F to a second flush (0 for none), the register `dword`
+  // as a read sees it at F + probe, and Trigger Status after the flush.
+  task automatic trigger_step(input int p, input bit with_status, input int software_at, input int error_at,
+                              input int ecc_at, input int dword, input int probe, input bit contains,
+                              output int end_offset, output int second_edges, output bit [31:0] sample,
+                              output bit [31:0] status);
+    int start;
+    int flush_start;
+    int flush_end;
+    int release_edge;
+    int aux_steps = 0;
+    int first_edge;
+    bit check_contained;
+    realtime aux_first;
+    realtime aux_sample;
+    bit [31:0] unused;
+    bit triggered = software_at != NO_EDGE || error_at != NO_EDGE;
+    string what = $sformatf("trigger step, software %0d, error %0d, ECC %0d", software_at, error_at, ecc_at);
+
+    end_offset   = NO_EDGE;
+    second_edges = 0;
+    sample       = '1;
+    status       = '1;
+
+    @(negedge core_clk);
+    bring_up(4'hF, 1'b0);
+    dev_mode[p] = 1;
+    held[p].delete();
+    conflict_fill(p, EDGE_SET, EDGE_READS, 19'h7_2000 + (p << 8));
+    for (int i = 0; i < STALL_SETS; i++)
+      conflict_fill(p, STALL_SET + i, 2, 19'h7_3000 + (p << 8) + (i << 2));
+    wait_sent(p, EDGE_READS + 2 * STALL_SETS, 500, what);
+    held[p].delete();
+
+    fabric_in_ready_mode[p] = 1;
+    for (int i = 0; i <= EDGE_PAST_QUEUE; i++)
+      in_txq[p].push_back('{make_posted(p), 0});
+    wait_senders_empty(4'(1 << p), 300);
+    wait_cycles(30);
+    if (ecc_at != NO_EDGE) begin
+      model.in_fifo[p][EDGE_PAST_QUEUE].uncorrectable = 1;
+      inject(p, "u_queue.u_ram", EDGE_WORD, DOUBLE_ERROR, 1);
+      wait_senders_empty(4'(1 << p), 300);
+      wait_cycles(30);
+    end
+    if (with_status)
+      cfg_write(p, DW_CONTROL, 4'b0100, 32'h0001_0000);
+
+    if (in_ready_last[p] !== 1'b1)
+      model.error($sformatf("port %0d %s: port%0d_in_ready low before the link fall", p, what, p));
+    fabric_cpl_ready_mode[p] = 1;
+    in_ready_changes[p].delete();
+    aux_contained_seen[p] = 0;
+    trigger_link_down(p);
+    start = cycle;
+    while (in_ready_changes[p].size() == 0 && cycle - start < 200)
+      @(negedge core_clk);
+    if (in_ready_changes[p].size() == 0) begin
+      model.error($sformatf("port %0d %s: no flush start seen", p, what));
+      flush_start = cycle;
+    end else
+      flush_start = in_ready_changes[p][0] - 1;
+    if (ecc_at == NO_EDGE)
+      fabric_in_ready_mode[p] = 0;
+    if (triggered && !with_status)
+      cfg_write(p, DW_CONTROL, 4'b0100, 32'h0001_0000);
+
+    // F on the edge that the aux sample gives, or STALL_FIRST + stall_lag after the flush start
+    if (error_at != NO_EDGE) begin
+      @(posedge aux_clk);
+      aux_first = $realtime;
+      forever begin
+        aux_steps++;
+        aux_sample = aux_first + 10.0 * aux_steps;
+        if (core_edge_after(aux_sample) >= 0 &&
+            cycle_after(aux_sample) + 2 - error_at - stall_lag >= flush_start + STALL_FIRST)
+          break;
+      end
+      flush_end = cycle_after(aux_sample) + 2 - error_at;
+    end else
+      flush_end = flush_start + STALL_FIRST + stall_lag;
+    release_edge = flush_end - stall_lag;
+
+    // first trigger's edge, known once the calibration has given its lag
+    first_edge = (software_at < error_at) ? software_at : error_at;
+    if (ecc_at < first_edge)
+      first_edge = ecc_at;
+    check_contained = contains && !with_status && first_edge != NO_EDGE && software_lag != 0 &&
+                      (ecc_at == NO_EDGE || ecc_lag != 0);
+
+    fork
+      begin
+        while (cycle < release_edge)
+          @(negedge core_clk);
+        fabric_cpl_ready_mode[p] = 0;
+      end
+      if (ecc_at != NO_EDGE) begin
+        while (cycle < flush_end + ecc_at - ecc_lag)
+          @(negedge core_clk);
+        fabric_in_ready_mode[p] = 0;
+      end
+      if (software_at != NO_EDGE) begin
+        int accept = flush_end + software_at - software_lag;
+        int index;
+        if (cycle > accept - 2)
+          model.error($sformatf("port %0d %s: software trigger needed at cycle %0d, now %0d", p, what, accept - 2,
+                                cycle));
+        while (cycle < accept - 2)
+          @(negedge core_clk);
+        index = cfg_queue(1, p, DW_CONTROL, 4'b0100, 32'h0041_0000);
+        cfg_wait(index, unused);
+        if (cfg_accept_cycle[index] != accept)
+          model.error($sformatf("port %0d %s: software trigger accepted at cycle %0d, expected %0d", p, what,
+                                cfg_accept_cycle[index], accept));
+      end
+      if (error_at != NO_EDGE) begin
+        repeat (aux_steps) @(negedge aux_clk);
+        aux_err_trigger[p] <= 1'b1;
+        @(posedge aux_clk);
+        if ($realtime != aux_sample)
+          model.error($sformatf("port %0d %s: aux sample at %0t, expected %0t", p, what, $realtime, aux_sample));
+        aux_drive_err(p, 1'b0);
+      end
+      if (check_contained) begin
+        while (cycle < flush_end + first_edge)
+          @(negedge core_clk);
+        if (aux_contained_seen[p])
+          model.error($sformatf("port %0d %s: aux_contained high before the first trigger", p, what));
+        @(negedge core_clk);
+        repeat (4) @(posedge aux_clk);
+        #1;
+        if (aux_contained[p] !== 1'b1)
+          model.error($sformatf("port %0d %s: aux_contained low four aux_clk edges after the first trigger", p,
+                                what));
+      end
+      if (dword != 0) begin
+        int accept = flush_end + probe - 1;
+        int index;
+        if (cycle > accept - 2)
+          model.error($sformatf("port %0d %s: probe read needed at cycle %0d, now %0d", p, what, accept - 2, cycle));
+        while (cycle < accept - 2)
+          @(negedge core_clk);
+        index = cfg_queue(0, p, dword, 4'hF, 0);
+        cfg_wait(index, sample);
+        if (cfg_accept_cycle[index] != accept)
+          model.error($sformatf("port %0d %s: probe read accepted at cycle %0d, expected %0d", p, what,
+                                cfg_accept_cycle[index], accept));
+      end
+    join
+
+    while (in_ready_changes[p].size() < 2 && cycle - start < 3000)
+      @(negedge core_clk);
+    if (in_ready_changes[p].size() < 2)
+      model.error($sformatf("port %0d %s: the flush did not end", p, what));
+    else
+      end_offset = in_ready_changes[p][1] - 1 - flush_end;
+    wait_cycles(60);
+    if (in_ready_changes[p].size() > 2)
+      second_edges = in_ready_changes[p][2] - in_ready_changes[p][1];
+
+    wait_answered(4'(1 << p), 1000, what);
+    if (contains) begin
+      wait_flush_done(p, 2000);
+      cfg_read(p, DW_STATUS, status);
+      expect_reg(p, DW_PORT, 32'h0007_0000, 32'h0, what);
+      release_port(p, 0);
+    end else begin
+      cfg_read(p, DW_STATUS, status);
+      check_flush_uncontained(p, what);
+    end
+    link_up_port(p);
+    dev_mode[p] = 0;
+  endtask
+
+  // Register values at F + offset after a flush whose first trigger acts at
+  // F + first (NO_EDGE for none) with the Trigger Status value `reason`
+  function automatic bit [63:0] trigger_expected(int first, bit [31:0] reason, int offset, int dword);
+    bit flushing = offset < 0 || (first > 0 && offset >= first);
+    bit linkdown = !flushing && first > 0;
+    bit status   = offset >= first;
+    if (dword == DW_STATUS)
+      return {32'h67, status ? reason : 32'h0};
+    return {32'h0007_0000, 13'd0, linkdown, 1'b0, flushing, 16'd0};
+  endfunction
+
+  // Calibration: F against R with no trigger, then the edges from a
+  // Software Trigger write's acceptance, and from a rise of fabricP_in_ready
+  // over the upset word, to the flush that each starts in LINKDOWN
+  task automatic trigger_calibration(input bit with_ecc, inout int step);
+    int end_offset;
+    int second;
+    bit [31:0] sample;
+    bit [31:0] status;
+
+    case_begin("calibration");
+    stall_lag    = 0;
+    software_lag = 0;
+    ecc_lag      = 0;
+    trigger_step(step % 4, 0, NO_EDGE, NO_EDGE, NO_EDGE, 0, 0, 0, end_offset, second, sample, status);
+    step++;
+    stall_lag = end_offset;
+    if (stall_lag < 1 || stall_lag > 60 || second != 0 || status != 0)
+      model.error($sformatf("calibration: flush end %0d edges after R, second flush %0d edges after F, status %02h",
+                            stall_lag, second, status));
+    case_end();
+
+    case_begin("software_calibration");
+    trigger_step(step % 4, 0, 0, NO_EDGE, NO_EDGE, 0, 0, 1, end_offset, second, sample, status);
+    step++;
+    software_lag = second;
+    if (end_offset != 0 || software_lag != SOFTWARE_DECISION || status[6:0] != STATUS_SOFTWARE)
+      model.error($sformatf("software calibration: flush end at %s, second flush %0d edges after F, status %02h",
+                            edge_name(end_offset), second, status));
+    case_end();
+
+    if (with_ecc) begin
+      case_begin("ecc_calibration");
+      trigger_step(step % 4, 0, NO_EDGE, NO_EDGE, 0, 0, 0, 1, end_offset, second, sample, status);
+      step++;
+      ecc_lag = second;
+      if (end_offset != 0 || ecc_lag < 1 || ecc_lag > 40 || status[6:0] != STATUS_LINK)
+        model.error($sformatf("ECC calibration: flush end at %s, second flush %0d edges after F, status %02h",
+                              edge_name(end_offset), second, status));
+      case_end();
+    end
+    $display("trigger calibration: F %0d edges after R, software trigger acts %0d edges after its write", stall_lag,
+             software_lag);
+    if (with_ecc)
+      $display("trigger calibration: error found %0d edges after a rise of fabricP_in_ready", ecc_lag);
+  endtask
+
+  // A Software Trigger at F + edge. The completer takes a request about
+  // seven edges after the one before, so no read can sample the edges next
+  // to the write's. The step reads the end state after the flush instead:
+  // CONTAINED with the software reason, or LINKDOWN at F and a second flush
+  // from the trigger's edge.
+  task automatic software_edge_case(input int edge_offset, inout int step);
+    int end_offset;
+    int second;
+    bit [31:0] sample;
+    bit [31:0] status;
+    trigger_step(step % 4, 0, edge_offset, NO_EDGE, NO_EDGE, 0, 0, 1, end_offset, second, sample, status);
+    step++;
+    if (end_offset != 0 || second != ((edge_offset > 0) ? edge_offset : 0) || status[6:0] != STATUS_SOFTWARE)
+      model.error($sformatf("software trigger at %s: flush end at %s, second flush %0d edges after F, status %02h",
+                            edge_name(edge_offset), edge_name(end_offset), second, status));
+    $display("software trigger at %s: flush end at %s, second flush %0d edges after F, Trigger Status %02h",
+             edge_name(edge_offset), edge_name(end_offset), second, status);
+  endtask
+
+  // An aux_err_trigger rise with c3 at F + edge. State and Trigger Status are
+  // read at every edge of the window, one read per step. The rise may be
+  // decided at c4 instead, so a step passes on the outcome of either edge.
+  task automatic error_edge_case(input int edge_offset, inout int step);
+    int first = ((edge_offset < 0) ? edge_offset : 0) - 1;
+    int last  = ((edge_offset > 0) ? edge_offset : 0) + 1;
+    bit hold_seen [int];
+    bit flush_seen [int];
+    bit status_seen [int];
+    string states = "";
+    string statuses = "";
+    for (int offset = first; offset <= last; offset++)
+      for (int kind = 0; kind < 2; kind++) begin
+        int dword = kind ? DW_STATUS : DW_PORT;
+        int end_offset;
+        int second;
+        bit [31:0] sample;
+        bit [31:0] status;
+        bit matched = 0;
+        trigger_step(step % 4, 0, NO_EDGE, edge_offset, NO_EDGE, dword, offset, 1, end_offset, second, sample,
+                     status);
+        step++;
+        for (int decided = edge_offset; decided <= edge_offset + 1; decided++) begin
+          bit [63:0] expected = trigger_expected(decided, STATUS_ERROR, offset, dword);
+          if (end_offset == 0 && second == ((decided > 0) ? decided : 0) && status[6:0] == STATUS_ERROR &&
+              (sample & expected[63:32]) == expected[31:0])
+            matched = 1;
+        end
+        if (!matched)
+          model.error($sformatf("error rise at %s: flush end at %s, second flush %0d edges after F, status %02h, register dword %03h reads %08h at %s",
+                                edge_name(edge_offset), edge_name(end_offset), second, status, dword, sample,
+                                edge_name(offset)));
+        if (kind)
+          status_seen[offset] = sample[0];
+        else begin
+          hold_seen[offset]  = sample[18];
+          flush_seen[offset] = sample[16];
+        end
+      end
+    for (int offset = first; offset <= last; offset++) begin
+      if (hold_seen[offset] && status_seen[offset])
+        model.error($sformatf("error rise at %s: the slice is in LINKDOWN with Trigger Status set at %s",
+                              edge_name(edge_offset), edge_name(offset)));
+      states = {states, flush_seen[offset] ? "F" : hold_seen[offset] ? "L" : "C"};
+      statuses = {statuses, status_seen[offset] ? "1" : "0"};
+    end
+    $display("error rise at %s: %s to %s, state %s, Trigger Status %s", edge_name(edge_offset), edge_name(first),
+             edge_name(last), states, statuses);
+  endtask
+
+  // A rise with c3 at F + 4 finds the slice in LINKDOWN and starts the
+  // second flush at c3, or at c4
+  task automatic error_calibration(inout int step);
+    int end_offset;
+    int second;
+    bit [31:0] sample;
+    bit [31:0] status;
+    case_begin("error_calibration");
+    trigger_step(step % 4, 0, NO_EDGE, 4, NO_EDGE, 0, 0, 1, end_offset, second, sample, status);
+    step++;
+    $display("error calibration: rise with c3 at F+4, flush end at %s, second flush %0d edges after F",
+             edge_name(end_offset), second);
+    if (end_offset != 0 || (second != 4 && second != 5) || status[6:0] != STATUS_ERROR)
+      model.error($sformatf("error calibration: flush end at %s, second flush %0d edges after F, status %02h",
+                            edge_name(end_offset), second, status));
+    case_end();
+  endtask
+
+  task automatic test_trigger_edge();
+    int step = 0;
+    trigger_calibration(0, step);
+    error_calibration(step);
+    for (int edge_offset = EDGE_FIRST; edge_offset <= EDGE_LAST; edge_offset++) begin
+      case_begin(trigger_edge_name("software", edge_offset));
+      software_edge_case(edge_offset, step);
+      case_end();
+    end
+    for (int edge_offset = EDGE_FIRST; edge_offset <= EDGE_LAST; edge_offset++) begin
+      case_begin(trigger_edge_name("error", edge_offset));
+      error_edge_case(edge_offset, step);
+      case_end();
+    end
+    quiet_all(2000);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Reason of triggers that meet in a flush
+  // --------------------------------------------------------------------------
+
+  // Triggers at the given edges before F of a flush without status, or of
+  // one with status from a link fall at 01. The flush ends at F in CONTAINED
+  // with the Trigger Status value `expected`.
+  task automatic reason_case(input string name, input bit with_status, input int software_at, input int error_at,
+                             input int ecc_at, input bit [31:0] expected, inout int step);
+    int end_offset;
+    int second;
+    bit [31:0] sample;
+    bit [31:0] status;
+    case_begin(name);
+    trigger_step(step % 4, with_status, software_at, error_at, ecc_at, 0, 0, 1, end_offset, second, sample, status);
+    step++;
+    $display("%s: flush end at %s, second flush %0d edges after F, Trigger Status %02h", name, edge_name(end_offset),
+             second, status);
+    if (end_offset != 0 || second != 0 || status[6:0] != expected)
+      model.error($sformatf("%s: flush end at %s, second flush %0d edges after F, status %02h, expected %02h", name,
+                            edge_name(end_offset), second, status, expected));
+    case_end();
+  endtask
+
+  task automatic test_trigger_reason();
+    int step = 0;
+    trigger_calibration(1, step);
+
+    // Two triggers decided at one edge take the reason of aux_err_trigger,
+    // then of the Software Trigger, then of the error. A rise is decided at
+    // c3 or c4, so the other trigger acts at c4, at the rise's edge or after it.
+    reason_case("error_and_software", 0, -99, -100, NO_EDGE, STATUS_ERROR, step);
+    reason_case("software_and_ecc", 0, -100, NO_EDGE, -100, STATUS_SOFTWARE, step);
+    reason_case("error_and_ecc", 0, NO_EDGE, -100, -99, STATUS_ERROR, step);
+
+    // a later trigger leaves the first reason
+    reason_case("ecc_then_software", 0, -100, NO_EDGE, -120, STATUS_LINK, step);
+    reason_case("error_then_software", 0, -100, -120, NO_EDGE, STATUS_ERROR, step);
+    reason_case("software_then_error", 0, -120, -100, NO_EDGE, STATUS_SOFTWARE, step);
+    reason_case("link_then_triggers", 1, -120, -100, NO_EDGE, STATUS_LINK, step);
+    quiet_all(2000);
+  endtask
+
+  // --------------------------------------------------------------------------
   // Run control
   // --------------------------------------------------------------------------
 
@@ -4063,6 +4696,9 @@
       "ecc_flush":   test_ecc_flush();
       "ecc_edge":    test_ecc_edge();
       "ecc_reason":  test_ecc_reason();
+      "trigger_flush":  test_trigger_flush();
+      "trigger_edge":   test_trigger_edge();
+      "trigger_reason": test_trigger_reason();
       default:       model.error($sformatf("unknown test %s", test_name));
     endcase
     check_no_corrected((test_name == "ecc") ? 4'b1101 : 4'b1111, "at the end");
