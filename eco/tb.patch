diff -ru a/tb/dbe_top_tb.sv b/tb/dbe_top_tb.sv
--- a/tb/dbe_top_tb.sv
+++ b/tb/dbe_top_tb.sv
@@ -1615,6 +1615,377 @@
     check_invalid_counts();
   endtask
 
+  // Ring reset with core_clk stopped at each point of a request's core handshake
+  localparam int STOP_IDLE = 8;
+  localparam int STOP_HOLD = 16;
+  localparam int REPEAT_IDLE = 2;
+  localparam int REPEAT_MOST = 40;
+  localparam int REFUSAL_LIMIT = 20;
+  localparam logic [31:0] STOP_OLD_WORD = 32'hA0A0_0500;
+  localparam logic [31:0] STOP_NEW_WORD = 32'hB0B0_0700;
+
+  // Kinds of old request
+  localparam int OLD_READ = 0;
+  localparam int OLD_COMMIT = 1;
+
+  typedef struct {
+    int  edges;
+    bit  refused;
+    bit  old_left;
+    int  busy;
+    real refusal;
+    real taken;
+  } stop_point_t;
+
+  realtime last_core_rise = 0.0;
+  realtime ring_reset_fall = 0.0;
+
+  always @(posedge core_clk)
+    last_core_rise = $realtime;
+
+  always @(negedge ring_rst_n)
+    ring_reset_fall = $realtime;
+
+  function automatic logic [15:0] stop_new_address();
+    return weight_address(1, 7, 2);
+  endfunction
+
+  // Old request of point n, the data of its OK answer, its staging and its read back
+  function automatic logic [63:0] stop_old_message(int kind, int n);
+    if (kind == OLD_READ)
+      return message(CMD_READ, 8'h00, weight_address(0, 5, 1), 32'h0);
+    return message(CMD_WRITE, 8'h00, weight_address(0, 64 + n, 3), 32'hC0C0_0003 | 32'(n) << 8);
+  endfunction
+
+  function automatic logic [31:0] stop_old_answer(int kind, int n);
+    logic [63:0] value;
+    value = stop_old_message(kind, n);
+    return kind == OLD_READ ? STOP_OLD_WORD + 1 : value[31:0];
+  endfunction
+
+  task automatic stop_stage(int kind, int n);
+    if (kind == OLD_COMMIT) begin
+      ring_fast(1);
+      for (int k = 0; k < 3; k++)
+        write_register(weight_address(0, 64 + n, k), 32'hC0C0_0000 | 32'(n) << 8 | k);
+      ring_fast(0);
+    end
+  endtask
+
+  task automatic stop_read_back(int kind, int n, string what);
+    if (kind == OLD_COMMIT) begin
+      ring_fast(1);
+      expect_register(weight_address(0, 64 + n, 3), 32'hC0C0_0003 | 32'(n) << 8, 32'hFFFF_FFFF, what);
+      ring_fast(0);
+    end
+  endtask
+
+  // Every point starts at the same phase of core_clk against ring_clk, so that one more core
+  // edge before the stop moves the core by exactly one cycle through the handshake
+  task automatic align_core_phase();
+    for (int i = 0; i < 16; i++) begin
+      @(posedge ring_clk);
+      if ($realtime - last_core_rise >= 0.3 * core_period && $realtime - last_core_rise < 0.7 * core_period)
+        return;
+    end
+  endtask
+
+  // Idle ring, and nothing left on it that no point has judged
+  task automatic wait_ring_idle();
+    ring.wait_quiet(2);
+    foreach (ring.received_log[i])
+      fail($sformatf("ring_stop: message %h (%0d bytes) after the end of its point", ring.received_log[i].value,
+                     ring.received_log[i].size));
+    ring.sent_log.delete();
+    ring.received_log.delete();
+  endtask
+
+  // Undisturbed old request; returns its last byte and the end of its response
+  task automatic stop_reference(input int kind, output realtime last_byte, output realtime answered);
+    logic [63:0] old_message;
+    stop_stage(kind, 0);
+    wait_ring_idle();
+    old_message = stop_old_message(kind, 0);
+    align_core_phase();
+    ring.push_message(old_message, 1, -1);
+    last_byte = $realtime + 8 * ring_period;
+    answered = -1.0;
+    repeat (200) begin
+      @(negedge ring_clk);
+      foreach (ring.received_log[i])
+        if (ring.received_log[i].value[47:32] == old_message[47:32] && answered < 0.0)
+          answered = ring.received_log[i].last;
+      if (answered >= 0.0)
+        break;
+    end
+    checks++;
+    if (answered < 0.0)
+      fail("ring_stop: no answer to the undisturbed old request");
+    else if (ring.received_log[0].value !== {2'b10, 2'(ST_OK), old_message[59:32], stop_old_answer(kind, 0)})
+      fail($sformatf("ring_stop: undisturbed old request %h answered %h", old_message, ring.received_log[0].value));
+    ring.received_log.delete();
+    stop_read_back(kind, 0, "ring_stop: undisturbed old write read back");
+  endtask
+
+  // One point: the old request, core_clk stopped after some core edges counted from its last
+  // byte, a ring reset, the new request repeated while BUSY, and core_clk running again
+  task automatic stop_point(input int kind, input string name, input int n, input int edges,
+                            output stop_point_t point);
+    logic [63:0] old_message;
+    logic [15:0] new_address;
+    logic [7:0] none[$];
+    realtime last_byte;
+    realtime stopped;
+    realtime reset_at;
+    realtime restarted;
+    realtime sent_at[$];
+    int answer[$];
+    int sent;
+    int answers;
+    int taken;
+    bit own_answer;
+    string what;
+    string whose;
+
+    what = $sformatf("ring_stop %s, %0d edges", name, edges);
+    point.edges = edges;
+    point.refused = 0;
+    point.old_left = 0;
+    point.busy = 0;
+    point.refusal = 0.0;
+    point.taken = -1.0;
+    new_address = stop_new_address();
+    old_message = stop_old_message(kind, n);
+    stop_stage(kind, n);
+    wait_ring_idle();
+
+    // Old request, and the stop
+    align_core_phase();
+    ring.push_message(old_message, 1, -1);
+    last_byte = $realtime + 8 * ring_period;
+    if (edges <= 0)
+      #(8 * ring_period + edges * core_period);
+    else begin
+      repeat (8) @(posedge ring_clk);
+      repeat (edges) @(posedge core_clk);
+    end
+    core_hold = 1;
+    stopped = $realtime;
+
+    // Ring reset once the node has seen the idle cycle after the old request
+    if ($realtime < last_byte + 2 * ring_period)
+      #(last_byte + 2 * ring_period - $realtime);
+    ring.reset(4, none);
+    reset_at = ring_reset_fall;
+    repeat (STOP_IDLE) @(posedge ring_clk);
+
+    // New request, repeated until answered OK; core_clk returns meanwhile
+    sent = 0;
+    own_answer = 0;
+    restarted = -1.0;
+    fork
+      while (!own_answer && sent < REPEAT_MOST) begin
+        ring.push_message(message(CMD_READ, 8'h00, new_address, {16'h7E57, 8'(n), 8'(sent)}), REPEAT_IDLE, -1);
+        sent++;
+        repeat (8 + REPEAT_IDLE) begin
+          @(posedge ring_clk);
+          foreach (ring.received_log[i])
+            if (ring.received_log[i].size == 8 && ring.received_log[i].value[63:32] ==
+                {2'b10, 2'(ST_OK), 4'h1, 8'h00, new_address})
+              own_answer = 1;
+        end
+      end
+      // The restart moves by three ring cycles from point to point against the repeats, so
+      // that over the sweep the refusal is seen at every phase of their ten-cycle spacing
+      begin
+        repeat (8 + STOP_HOLD + 3 * n % (8 + REPEAT_IDLE)) @(posedge ring_clk);
+        core_hold = 0;
+        @(posedge core_clk);
+        restarted = $realtime;
+      end
+    join
+    repeat (40) begin
+      @(negedge ring_clk);
+      answers = 0;
+      foreach (ring.received_log[i])
+        answers += ring.received_log[i].size == 8 && ring.received_log[i].value[47:32] == new_address;
+      if (answers >= sent)
+        break;
+    end
+    repeat (2) @(negedge ring_clk);
+
+    // What the host sent, as the node sampled it
+    sent_at.delete();
+    answer.delete();
+    foreach (ring.sent_log[i]) begin
+      if (ring.sent_log[i].value == old_message && (ring.sent_log[i].last - last_byte > 0.01 ||
+                                                    last_byte - ring.sent_log[i].last > 0.01))
+        fail($sformatf("%s: old request's last byte at %0.3f ns, expected %0.3f ns", what,
+                       ring.sent_log[i].last, last_byte));
+      if (ring.sent_log[i].value[47:32] == new_address) begin
+        if (ring.sent_log[i].value[7:0] != 8'(sent_at.size()))
+          fail($sformatf("%s: new request %h sent out of order", what, ring.sent_log[i].value));
+        sent_at.push_back(ring.sent_log[i].last);
+        answer.push_back(-1);
+      end
+    end
+    ring.sent_log.delete();
+    checks++;
+    if (sent_at.size() != sent)
+      fail($sformatf("%s: %0d new requests on ring_in, %0d sent", what, sent_at.size(), sent));
+
+    // What came back: every answer belongs to its request
+    foreach (ring.received_log[i]) begin
+      seen_t entry;
+      int status;
+      entry = ring.received_log[i];
+      status = entry.value[61:60];
+      if (entry.first < reset_at)
+        point.old_left = 1;
+      if (entry.size != 8)
+        continue;
+      checks++;
+      if (entry.value[47:32] == old_message[47:32] && entry.value[59:56] == old_message[59:56]) begin
+        if (entry.last > reset_at + 4 * ring_period)
+          fail($sformatf("%s: old request %h answered %h after the ring reset", what, old_message, entry.value));
+        else if (entry.value !== {2'b10, 2'(ST_OK), old_message[59:32], stop_old_answer(kind, n)})
+          fail($sformatf("%s: old request %h answered %h", what, old_message, entry.value));
+      end else if (entry.value[63:32] == {2'b10, 2'(status), 4'h1, 8'h00, new_address}) begin
+        if (status == ST_BUSY) begin
+          if (entry.value[31:8] !== {16'h7E57, 8'(n)} || entry.value[7:0] >= sent_at.size() ||
+              answer[entry.value[7:0]] >= 0)
+            fail($sformatf("%s: BUSY answer %h to no waiting new request", what, entry.value));
+          else
+            answer[entry.value[7:0]] = ST_BUSY;
+        end else if (status == ST_OK) begin
+          whose = "";
+          if (entry.value[31:0] === stop_old_answer(kind, n))
+            whose = ", the old request's data";
+          else if (entry.value[31:0] === stop_old_answer(kind, n - 1))
+            whose = ", the data of the point before";
+          if (entry.value[31:0] !== STOP_NEW_WORD + 2)
+            fail($sformatf("%s: new request (read of %h) answered OK with %h, expected %h%s", what,
+                           new_address, entry.value[31:0], STOP_NEW_WORD + 2, whose));
+          if (entry.first < restarted || restarted < 0.0)
+            fail($sformatf("%s: new request answered OK at %0.3f ns with core_clk stopped", what, entry.first));
+          taken = -1;
+          foreach (answer[k])
+            if (answer[k] < 0 && taken < 0)
+              taken = k;
+          if (taken >= 0)
+            answer[taken] = ST_OK;
+          else
+            fail($sformatf("%s: OK answer %h to no waiting new request", what, entry.value));
+        end else
+          fail($sformatf("%s: new request answered %s (%h)", what, status_name(status), entry.value));
+      end else
+        fail($sformatf("%s: unexpected message %h", what, entry.value));
+    end
+    ring.received_log.delete();
+
+    // Refusal after the restart, from the last refused request before the one taken
+    taken = -1;
+    foreach (answer[k]) begin
+      if (answer[k] < 0)
+        fail($sformatf("%s: new request %0d never answered", what, k));
+      else if (answer[k] == ST_BUSY)
+        point.busy++;
+      if (answer[k] == ST_OK && taken < 0)
+        taken = k;
+    end
+    checks++;
+    if (taken < 0)
+      fail($sformatf("%s: new request never answered OK after %0d tries", what, sent));
+    else begin
+      point.refused = taken > 0;
+      for (int k = 0; k < taken; k++)
+        if (sent_at[k] > restarted && (sent_at[k] - restarted) / ring_period > point.refusal)
+          point.refusal = (sent_at[k] - restarted) / ring_period;
+      point.taken = (sent_at[taken] - restarted) / ring_period;
+    end
+
+    // The outcome of the point against the table
+    checks++;
+    if (edges <= 0 && !point.refused)
+      fail($sformatf("%s: core_clk stopped before the old request was raised, but the new request was taken", what));
+    if (point.old_left && point.refused)
+      fail($sformatf("%s: the old response left before the ring reset, but the new request was refused", what));
+    if (point.refusal > REFUSAL_LIMIT)
+      fail($sformatf("%s: new request refused %0.1f ring cycles after core_clk ran again, limit %0d", what,
+                     point.refusal, REFUSAL_LIMIT));
+    note($sformatf("%s: stop %0.1f ns and ring reset %0.1f ns after the last byte, old answer %s, new request %s, %0d BUSY, refused %0.1f and taken %0.1f ring cycles after the restart",
+                   what, stopped - last_byte, reset_at - last_byte, string'(point.old_left ? "sent" : "dropped"),
+                   string'(point.refused ? "refused" : "taken"), point.busy, point.refusal, point.taken));
+    stop_read_back(kind, n, $sformatf("%s: old write read back", what));
+  endtask
+
+  // The core side of the handshake moves only on core_clk edges, so where it stands at the
+  // stop is set by the number of edges it saw after the old request's last byte, with the
+  // phase of the two clocks the same at every point. The sweep adds one edge per point, from
+  // a stop before the last byte (before the node can raise the request) to three ring cycles
+  // past the end of the undisturbed response. The stop therefore falls once in every core
+  // cycle of the handshake, and so in each of its phases: not yet seen, executing,
+  // acknowledge high, acknowledge dropped with the response still in the node, and idle.
+  task automatic stop_sweep(int kind, string name);
+    realtime last_byte;
+    realtime answered;
+    stop_point_t point;
+    int last_edges;
+    int refused_last;
+    int taken_first;
+    real refusal;
+    real taken;
+    bit seen_taken;
+
+    stop_reference(kind, last_byte, answered);
+    last_edges = int'((answered - last_byte + 3 * ring_period) / core_period) + 1;
+    note($sformatf("ring_stop %s: undisturbed answer ends %0.1f ns after the last byte, stops after -2 to %0d core edges",
+                   name, answered - last_byte, last_edges));
+    refused_last = -100;
+    taken_first = -100;
+    refusal = 0.0;
+    taken = 0.0;
+    seen_taken = 0;
+    for (int edges = -2; edges <= last_edges; edges++) begin
+      stop_point(kind, name, edges + 3, edges, point);
+      if (point.refused) begin
+        if (seen_taken)
+          fail($sformatf("ring_stop %s: new request refused after %0d core edges, but taken after %0d", name,
+                         edges, taken_first));
+        refused_last = edges;
+      end else if (!seen_taken) begin
+        seen_taken = 1;
+        taken_first = edges;
+      end
+      if (point.refusal > refusal)
+        refusal = point.refusal;
+      if (point.refused && point.taken > taken)
+        taken = point.taken;
+      if (edges == last_edges && !point.old_left)
+        fail($sformatf("ring_stop %s: the sweep ends before the old response leaves", name));
+    end
+    checks++;
+    if (!seen_taken || refused_last < 0)
+      fail($sformatf("ring_stop %s: the sweep has no %s point", name, string'(seen_taken ? "refused" : "taken")));
+    note($sformatf("ring_stop %s: new request refused for stops after -2 to %0d core edges, taken from %0d; refused at most %0.1f ring cycles after the restart (limit %0d), first taken at most %0.1f",
+                   name, refused_last, taken_first, refusal, REFUSAL_LIMIT, taken));
+  endtask
+
+  task automatic test_ring_stop();
+    for (int k = 0; k < 4; k++)
+      write_register(weight_address(0, 5, k), STOP_OLD_WORD + k);
+    for (int k = 0; k < 4; k++)
+      write_register(weight_address(1, 7, k), STOP_NEW_WORD + k);
+    expect_register(weight_address(0, 5, 1), STOP_OLD_WORD + 1, 32'hFFFF_FFFF, "ring_stop old word");
+    expect_register(stop_new_address(), STOP_NEW_WORD + 2, 32'hFFFF_FFFF, "ring_stop new word");
+    ring.logging = 1;
+    stop_sweep(OLD_READ, "memory read");
+    stop_sweep(OLD_COMMIT, "memory write");
+    ring.wait_quiet(40);
+    wait_ring_idle();
+    ring.logging = 0;
+  endtask
+
   // Run
   initial begin
     string test;
@@ -1629,6 +2000,7 @@
       "review": limit_us = 600.0;
       "bist": limit_us = 400.0;
       "ring": limit_us = 60.0;
+      "ring_stop": limit_us = 550.0;
       "flags": limit_us = 600.0;
       "restart": limit_us = 250.0;
       "bist_stream": limit_us = 200.0;
@@ -1658,6 +2030,7 @@
       "workload": test_workload();
       "resets": test_resets();
       "ring": test_ring();
+      "ring_stop": test_ring_stop();
       "review": test_review();
       "crossbar": test_crossbar();
       "bist": test_bist();
diff -ru a/tb/dbe_top_tb_pkg.sv b/tb/dbe_top_tb_pkg.sv
--- a/tb/dbe_top_tb_pkg.sv
+++ b/tb/dbe_top_tb_pkg.sv
@@ -51,7 +51,7 @@
   localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
   localparam logic [3:0] IR_CAPTURE = 4'b0101;
-  localparam logic [31:0] IDCODE = 32'h1AED0001;
+  localparam logic [31:0] IDCODE = 32'h2AED0001;
   localparam int TOP_MACROS = 8 + TAPS;
   localparam int BIST_BITS = 5 + TOP_MACROS + 4 * 6;
 
@@ -69,6 +69,14 @@
   localparam logic [1:0] TAG_ON = 2'b01;
   localparam logic [1:0] TAG_MIXED = 2'b10;
 
+  // A message seen on the ring, with the times of its first and last byte
+  typedef struct {
+    logic [63:0] value;
+    int          size;
+    realtime     first;
+    realtime     last;
+  } seen_t;
+
   int unsigned errors = 0;
   int unsigned checks = 0;
 
diff -ru a/tb/dbe_top_tb_ring.sv b/tb/dbe_top_tb_ring.sv
--- a/tb/dbe_top_tb_ring.sv
+++ b/tb/dbe_top_tb_ring.sv
@@ -61,6 +61,17 @@
   longint latency_most = 0;
   bit     watch = 1;
 
+  // Messages with their times, kept while logging is set: every message the host sends, and
+  // the cut messages and unmatched responses of this node, which are left to the run to judge
+  bit         logging = 0;
+  seen_t      sent_log[$];
+  seen_t      received_log[$];
+  logic [7:0] sending[$];
+  realtime    sending_first;
+  realtime    sending_last;
+  realtime    received_first;
+  realtime    received_last;
+
   initial begin
     ring_rst_n = 0;
     ring_in_valid = 0;
@@ -120,13 +131,40 @@
     return 0;
   endfunction
 
+  // Host messages as the node samples them
+  always @(posedge ring_clk)
+    if (ring_in_valid === 1'b1) begin
+      if (sending.size() == 0)
+        sending_first = $realtime;
+      sending_last = $realtime;
+      sending.push_back(ring_in_data);
+    end else if (sending.size() > 0) begin
+      if (logging)
+        sent_log.push_back(seen(sending, sending_first, sending_last));
+      sending.delete();
+    end
+
+  function automatic seen_t seen(logic [7:0] bytes[$], realtime first, realtime last);
+    seen_t entry;
+    entry.value = 0;
+    for (int i = 0; i < 8 && i < bytes.size(); i++)
+      entry.value[8 * (7 - i) +: 8] = bytes[i];
+    entry.size = bytes.size();
+    entry.first = first;
+    entry.last = last;
+    return entry;
+  endfunction
+
   // Receive
   always @(negedge ring_clk) begin
     if (ring_rst_n === 1'b1 && ring_cycle > 8 && $isunknown(ring_out_valid))
       fail("ring_out_valid unknown");
     if (ring_out_valid === 1'b1) begin
-      if (received.size() == 0)
+      if (received.size() == 0) begin
         received_start = ring_cycle;
+        received_first = $realtime;
+      end
+      received_last = $realtime;
       received.push_back(ring_out_data);
     end else if (received.size() > 0) begin
       take_message(received_start, ring_cycle - 1);
@@ -147,6 +185,8 @@
     int index;
 
     if (received.size() != 8) begin
+      if (logging)
+        received_log.push_back(seen(received, received_first, received_last));
       if (cut_by_reset(first, last))
         note($sformatf("ring: message of %0d bytes cut by the ring reset", received.size()));
       else
@@ -189,6 +229,10 @@
         silent.delete(index);
         return;
       end
+      if (logging) begin
+        received_log.push_back(seen(received, received_first, received_last));
+        return;
+      end
     end
     foreach (forward_optional[i])
       if (forward_optional[i] == value) begin
