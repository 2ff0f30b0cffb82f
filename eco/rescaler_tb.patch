--- tb/rescaler_tb.sv
+++ tb/rescaler_tb.sv
@@ -116,6 +116,11 @@
   longint axi_edge;
   longint wr_edge;
 
+  // bank reads and render clock pulses that the SRAM and clock gate models accept
+  bit render_open;
+  int debug_bank;
+  int render_quiet_edges;
+
   function automatic void fail(string message);
     errors++;
     if (errors <= 60)
@@ -362,6 +367,7 @@
 
   function automatic void core_reset_begin();
     line_on = 1'b0;
+    render_open = 1'b0;
     cand_count = 0;
     model.disable_active();
     set_overrun(0);
@@ -378,6 +384,7 @@
       fig_cycles += obs_last - obs_first + 1;
     end
     line_on = 1'b0;
+    render_open = 1'b0;
   endfunction
 
   function automatic void resolve(int keep);
@@ -516,6 +523,7 @@
     foreach (flight_deadline[i]) flight_deadline[i] += slots;
 
     line_on = 1'b1;
+    render_open = 1'b1;
     line_number = line;
     line_strobe_edge = core_edge;
     line_mismatches = 0;
@@ -557,6 +565,27 @@
     end
   end
 
+  // allowances for the next edge, with the edges since the last strobe, line end or core reset
+  initial begin
+    render_quiet_edges = 0;
+    rescaler_monitor_pkg::render_clock_off = 1'b0;
+    rescaler_monitor_pkg::bank_read_allowed = 8'hFF;
+    forever begin
+      @(posedge clk_core);
+      if (!rst_core_n || ls_strobe === 1'b1 || render_open) render_quiet_edges = 0;
+      else render_quiet_edges++;
+      // after the core monitor has taken the edge, and after the strobe for the next one is driven
+      #(period_ns * 0.75);
+      rescaler_monitor_pkg::render_quiet_edges = render_quiet_edges;
+      rescaler_monitor_pkg::render_clock_off = checking && rst_core_n && render_quiet_edges >= 3 &&
+                                               ls_strobe !== 1'b1;
+      rescaler_monitor_pkg::bank_read_allowed = checking ? {8{render_open}} : 8'hFF;
+      if (debug_bank >= 0 && debug_bank < 8) rescaler_monitor_pkg::bank_read_allowed[debug_bank] = 1'b1;
+    end
+  end
+
+  always @(negedge rst_core_n) rescaler_monitor_pkg::render_clock_off = 1'b0;
+
   // write link monitor
 
   int  wr_low_edges;
@@ -772,7 +801,10 @@
         s_axi_rready = 1'b0;
         if (s_axi_rvalid === 1'b1) begin
           if (!ar_done) fail("rvalid before the read was taken");
-          if (!r_seen) last_r_edge = core_edge;
+          if (!r_seen) begin
+            last_r_edge = core_edge;
+            debug_bank = -1;
+          end
           r_seen = 1'b1;
           s_axi_rready = r_wait >= r_delay;
           r_wait++;
@@ -786,6 +818,8 @@
         if (ar_hs) begin
           ar_done = 1'b1;
           last_ar_edge = core_edge;
+          // a read cut by an AXI reset keeps its bank open until the next response, as the core may still serve it
+          if ((rq_address & 'hFFC) == DBG_DATA_LO) debug_bank = dbg_addr >> 9;
         end
         if (r_hs) begin
           rq_done = 1'b1;
@@ -1322,6 +1356,7 @@
     bad = 0;
     for (int i = 0; i < WORDS; i++) begin
       link = rescaler_model::bank_to_link(i >> 9, i & 511);
+      dbg_addr = i;
       axi_read(DBG_DATA_LO, low, resp, done);
       if (resp !== OKAY) fail($sformatf("closing debug read %0d: response %0d", i, resp));
       if (last_r_edge - last_ar_edge > 12)
@@ -2390,6 +2425,10 @@
     core_reset_count = 0;
     axi_reset_edge = -1000;
     line_on = 1'b0;
+    render_open = 1'b0;
+    debug_bank = -1;
+    rescaler_monitor_pkg::bank_monitored = '0;
+    rescaler_monitor_pkg::render_monitored = 1'b0;
     reads_busy_until = 0;
     last_line = -1;
     cand_count = 0;
@@ -2453,6 +2492,9 @@
     dump_check();
     note($sformatf("%0d complete lines, %0d link words, of the words open at a reset %0d written and %0d lost",
                    fig_lines, link_transfers, words_kept, words_lost));
+    if (rescaler_monitor_pkg::bank_monitored != 8'hFF)
+      note($sformatf("bank access monitor not run on banks %08b", ~rescaler_monitor_pkg::bank_monitored));
+    if (!rescaler_monitor_pkg::render_monitored) note("render clock monitor not run");
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL (%0d errors)", errors);
     $finish;
