--- a/tb/fru_tb.sv
+++ b/tb/fru_tb.sv
@@ -1518,6 +1518,99 @@
     expect_together(records, LEFT_COMPLETED, "step 15 after a step 0 stray");
   endtask
 
+  // ROUTER DEPTH
+  // The router's buffer for each egress port holds +depth flits, from 1 to 511.
+  task automatic test_router_depth();
+    localparam int RATE_WINDOW = 512;
+    int buffer_depth;
+    int earlier [2];
+    int waiting [2];
+    int rate [2];
+    longint start;
+    if (!$value$plusargs("depth=%d", buffer_depth))
+      buffer_depth = 256;
+    if (buffer_depth < 1 || buffer_depth > 511) begin
+      fail($sformatf("bench: router depth %0d outside 1 to 511", buffer_depth));
+      stop_run();
+    end
+    reset_block(buffer_depth, buffer_depth, 8);
+    settle();
+
+    // Stalled router: exactly its depth arrives, then nothing. The block holds every credit
+    // before the first flit is offered, so a counter that wraps shows.
+    for (int port = 0; port < 2; port++) begin
+      if (buffered[port] != 0 || to_return[port] != 0)
+        fail("bench: router depth run started with credits at the router");
+      earlier[port] = received[port];
+      drain_hold[port] = 1'b1;
+    end
+    for (int number = 0; number < buffer_depth + 40; number++) begin
+      void'(queue_other(number % 4, fresh_atom(number % 2, 4'd0), 4'h3));
+      void'(queue_other((number + 2) % 4, fresh_atom(2 + number % 2, 4'd0), 4'h4));
+    end
+    start = edge_number;
+    while ((received[0] - earlier[0] < buffer_depth || received[1] - earlier[1] < buffer_depth) &&
+           edge_number - start < 2 * buffer_depth + 200)
+      tick();
+    ticks(64);
+    for (int port = 0; port < 2; port++) begin
+      waiting[port] = 0;
+      foreach (model.forward_only[number])
+        if (model.forward_only[number].egress_mask[port] && model.forward_only[number].buffer_edge >= 0 &&
+            edge_number - model.forward_only[number].buffer_edge > LATENCY_BOUND)
+          waiting[port]++;
+      if (received[port] - earlier[port] != buffer_depth)
+        fail($sformatf("out%0d: %0d flits with the router stalled, expected its depth %0d", port,
+                       received[port] - earlier[port], buffer_depth));
+      if (waiting[port] == 0)
+        fail($sformatf("bench: no flit for out%0d waited in the block behind the stalled router", port));
+    end
+
+    // Full rate: the router frees a slot every edge
+    for (int number = 0; number < RATE_WINDOW + 200; number++) begin
+      void'(queue_other(number % 4, fresh_atom(number % 2, 4'd0), 4'h5));
+      void'(queue_other((number + 2) % 4, fresh_atom(2 + number % 2, 4'd0), 4'h7));
+    end
+    drain_hold = '{1'b0, 1'b0};
+    ticks(40);
+    earlier = received;
+    ticks(RATE_WINDOW);
+    for (int port = 0; port < 2; port++) begin
+      rate[port] = (received[port] - earlier[port]) * 1000 / RATE_WINDOW;
+      if (received[port] - earlier[port] < RATE_WINDOW)
+        fail($sformatf("out%0d: %0d flits in %0d edges with the router freeing a slot every edge", port,
+                       received[port] - earlier[port], RATE_WINDOW));
+    end
+    $display("FIGURE egress_flits_per_kcycle %0d", rate[0] < rate[1] ? rate[0] : rate[1]);
+    settle(24, 8000);
+    check_file_run();
+  endtask
+
+  // An opener and a partial that merges into it, twelve times, on one port into bank 0. Each opener
+  // reads the SRAM and each follower hits the file, so the bank takes one partial an edge and writes
+  // nothing back until the run ends. Twelve open slots and the spare fill every entry that the other
+  // banks' spares leave, and a forwarded flit behind them leaves at t + 7.
+  task automatic check_file_run();
+    input_rec records[$], marker;
+    bit [19:0] atoms [12];
+    for (int number = 0; number < 12; number++) begin
+      atoms[number] = fresh_atom(0, 4'd5);
+      records.push_back(queue_partial(1, atoms[number], 4'd5, 4'd3));
+      records.push_back(queue_partial(1, atoms[number], 4'd5, 4'd3));
+    end
+    marker = queue_other(1, fresh_atom(0, 4'd0), 4'h6);
+    records.push_back(marker);
+    settle();
+    expect_back_to_back(records, "bank 0 file run");
+    expect_outcome(marker, LEFT_FORWARD, "flit behind the bank 0 file run");
+    expect_latency(marker, marker.sent_edge, LATENCY_SINGLE, "flit behind the bank 0 file run");
+    for (int number = 0; number < 12; number++) begin
+      input_rec closer = queue_partial(number % 4, atoms[number], 4'd5, 4'd3);
+      settle();
+      expect_together('{records[2 * number], records[2 * number + 1], closer}, LEFT_COMPLETED, "bank 0 file run");
+    end
+  endtask
+
   // MAIN
   initial begin
     int lane;
@@ -1544,6 +1637,7 @@
       "reset": test_reset();
       "config": test_config();
       "counts": test_counts();
+      "router_depth": test_router_depth();
       default: begin
         fail($sformatf("unknown test %s", test_name));
         stop_run();
