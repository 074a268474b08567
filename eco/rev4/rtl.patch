diff -ruN a/rtl/rvr_demod.sv b/rtl/rvr_demod.sv
--- a/rtl/rvr_demod.sv
+++ b/rtl/rvr_demod.sv
@@ -9,7 +9,10 @@
   parameter int LANES = 2
 ) (
   input  logic                  clk,
+  // The noise fetch takes rst_n synchronously, the other flip-flops asynchronously.
+  /* verilator lint_off SYNCASYNCNET */
   input  logic                  rst_n,
+  /* verilator lint_on SYNCASYNCNET */
 
   // samples
   input  logic                  smp_valid,
@@ -369,8 +372,11 @@
   end
 
   // Noise fetch
+  //
+  // noise_read and noise_index drive the noise macro's pins, and the table survives a core reset, so they take
+  // the reset synchronously.
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       noise_read <= 1'b0;
       noise_index <= '0;
diff -ruN a/rtl/rvr_regs.sv b/rtl/rvr_regs.sv
--- a/rtl/rvr_regs.sv
+++ b/rtl/rvr_regs.sv
@@ -1,4 +1,4 @@
-// Register block (revision 3)
+// Register block (revision 4)
 //
 // The AXI4-Lite slave runs on clk_axi and handles one write and one read at a time. Register-domain
 // accesses finish in one cycle, and the tables live here in flip-flops, two banks without reset. Accesses
@@ -67,7 +67,7 @@
   output logic [1:0][7:0][4:0]     rule
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h52565203;
+  localparam logic [31:0] ID_VALUE = 32'h52565204;
   localparam logic [1:0]  OKAY = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
 
@@ -182,15 +182,23 @@
   assign aw_held_next = (aw_held & !write_finish) | (s_axi_awvalid & s_axi_awready);
   assign w_held_next = (w_held & !write_finish) | (s_axi_wvalid & s_axi_wready);
 
-  always_ff @(posedge clk_axi or negedge axi_rst_n) begin
+  // aw_held, w_held and write_started enable the table flip-flops, which keep their values through a reset, so
+  // they take the reset synchronously and a reset never changes an enable between clock edges.
+  always_ff @(posedge clk_axi) begin
     if (!axi_rst_n) begin
       aw_held <= 1'b0;
       w_held <= 1'b0;
-      s_axi_awready <= 1'b0;
-      s_axi_wready <= 1'b0;
     end else begin
       aw_held <= aw_held_next;
       w_held <= w_held_next;
+    end
+  end
+
+  always_ff @(posedge clk_axi or negedge axi_rst_n) begin
+    if (!axi_rst_n) begin
+      s_axi_awready <= 1'b0;
+      s_axi_wready <= 1'b0;
+    end else begin
       s_axi_awready <= !aw_held_next;
       s_axi_wready <= !w_held_next;
     end
@@ -240,27 +248,35 @@
 
   // Commit request
   //
-  // A commit written while one is pending merges with it. One written while the core still shows the
-  // last commit_done waits for it to fall.
+  // commit_count holds the commits written and not yet made. The core switches banks as often as a master can
+  // write CONTROL, so a second one waits only around a core reset, and a third is refused. commit_request
+  // stays high while any is held, and each commit_done pulse, seen on exactly one clk_axi edge, counts one made.
+
+  logic [1:0] commit_count;
+  logic       commit_written;
+  logic       commit_made;
+  logic       commit_pending;
+  logic       busy;
 
-  logic commit_wanted;
-  logic commit_pending;
-  logic busy;
-
-  assign commit_pending = commit_wanted | commit_request;
+  assign commit_pending = commit_count != 2'd0;
+  assign commit_request = commit_pending;
   assign busy = commit_pending | idle_busy;
 
   // Access checks
 
+  logic write_refused;
   logic write_error;
   logic write_to_core;
   logic read_error;
   logic read_to_core;
 
-  assign write_error = aw_target inside {TARGET_NONE, TARGET_ID, TARGET_STATUS, TARGET_COUNTER}
-                     || !w_full_strobe
-                     || (banked(aw_target) && busy)
-                     || (in_core(aw_target) && core_in_reset);
+  // The core's reset state is left out of register writes, because u_core_seen is reset asynchronously and a
+  // register write enables table flip-flops.
+  assign write_refused = aw_target inside {TARGET_NONE, TARGET_ID, TARGET_STATUS, TARGET_COUNTER}
+                       || !w_full_strobe
+                       || (banked(aw_target) && busy)
+                       || (aw_target == TARGET_CONTROL && w_data[0] && commit_count == 2'd2);
+  assign write_error = write_refused || (in_core(aw_target) && core_in_reset);
   assign write_to_core = in_core(aw_target) && !write_error;
   assign read_error = ar_target == TARGET_NONE || (in_core(ar_target) && core_in_reset);
   assign read_to_core = in_core(ar_target) && !read_error;
@@ -319,23 +335,28 @@
 
   logic register_write;
 
-  assign register_write = write_pending && !write_error && !write_to_core;
+  assign register_write = write_pending && !write_refused && !in_core(aw_target);
 
-  always_ff @(posedge clk_axi or negedge axi_rst_n) begin
+  always_ff @(posedge clk_axi) begin
     if (!axi_rst_n) begin
       write_started <= 1'b0;
+    end else if (write_finish) begin
+      write_started <= 1'b0;
+    end else if ((write_pending && (write_error || register_write)) || start_core_write) begin
+      write_started <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk_axi or negedge axi_rst_n) begin
+    if (!axi_rst_n) begin
       s_axi_bvalid <= 1'b0;
       s_axi_bresp <= OKAY;
     end else begin
       if (write_finish) begin
-        write_started <= 1'b0;
         s_axi_bvalid <= 1'b0;
       end else if (write_pending && (write_error || register_write)) begin
-        write_started <= 1'b1;
         s_axi_bvalid <= 1'b1;
         s_axi_bresp <= write_error ? SLVERR : OKAY;
-      end else if (start_core_write) begin
-        write_started <= 1'b1;
       end else if ((engine_done || engine_abort) && core_owner_write) begin
         s_axi_bvalid <= 1'b1;
         s_axi_bresp <= engine_abort ? SLVERR : OKAY;
@@ -343,23 +364,14 @@
     end
   end
 
+  assign commit_written = register_write && aw_target == TARGET_CONTROL && w_data[0];
+  assign commit_made = commit_done && commit_pending;
+
   always_ff @(posedge clk_axi) begin
     if (!axi_rst_n) begin
-      commit_wanted <= 1'b0;
-      commit_request <= 1'b0;
+      commit_count <= 2'd0;
     end else begin
-      if (register_write && aw_target == TARGET_CONTROL && w_data[0] && !commit_pending) begin
-        if (commit_done) begin
-          commit_wanted <= 1'b1;
-        end else begin
-          commit_request <= 1'b1;
-        end
-      end else if (commit_wanted && !commit_done) begin
-        commit_wanted <= 1'b0;
-        commit_request <= 1'b1;
-      end else if (commit_request && commit_done) begin
-        commit_request <= 1'b0;
-      end
+      commit_count <= commit_count + 2'(commit_written) - 2'(commit_made);
     end
   end
 
@@ -453,12 +465,12 @@
 
   assign command_access = command_valid && !command_dropped && !command_issued && !noise_read;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // command_valid and command_issued drive the noise macro's pins, and the table survives a core reset, so they
+  // take the reset synchronously.
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       command_valid <= 1'b0;
       command_issued <= 1'b0;
-      demod_pipe <= '0;
-      access_pipe <= '0;
     end else begin
       if (!command_valid && core_request && !core_ack) begin
         command_valid <= 1'b1;
@@ -472,6 +484,14 @@
         command_valid <= 1'b0;
         command_issued <= 1'b0;
       end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      demod_pipe <= '0;
+      access_pipe <= '0;
+    end else begin
       demod_pipe <= {demod_pipe[0], noise_read};
       access_pipe <= {access_pipe[0], command_access && !command_write};
     end
@@ -547,6 +567,7 @@
     if (axi_rst_n) begin
       assert (!(s_axi_bvalid && write_pending)) else $error("rvr_regs: write executed while its response waits");
       assert (!(start_core_write && start_core_read)) else $error("rvr_regs: two core accesses at once");
+      assert (commit_count != 2'd3) else $error("rvr_regs: three commits held");
     end
   end
 
diff -ruN a/rtl/rvr_sequencer.sv b/rtl/rvr_sequencer.sv
--- a/rtl/rvr_sequencer.sv
+++ b/rtl/rvr_sequencer.sv
@@ -300,10 +300,12 @@
 
   // Current bank and commit
   //
-  // These flip-flops are read on clk_axi, so they take a synchronous reset. commit_done rises four cycles
-  // after the flip, by when idle_busy counts every gate admitted on the old bank.
+  // These flip-flops are read on clk_axi, so they take a synchronous reset. A switch is answered by commit_done
+  // for two cycles from three cycles after it, so that clk_axi sees it on exactly one edge. By then idle_busy
+  // counts every gate admitted on the old bank. The next switch may follow the pulse at once, six cycles after
+  // the last, which is as often as the register block can take a commit.
 
-  logic [1:0] commit_wait;
+  logic [2:0] commit_wait;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -312,17 +314,13 @@
       commit_wait <= '0;
       idle_busy <= 1'b0;
     end else begin
-      if (commit_wait != 2'd0) begin
-        commit_wait <= commit_wait - 2'd1;
-        if (commit_wait == 2'd1) begin
-          commit_done <= 1'b1;
-        end
-      end else if (commit_request && !commit_done) begin
+      if (commit_wait != 3'd0) begin
+        commit_wait <= commit_wait - 3'd1;
+      end else if (commit_request) begin
         current_bank <= !current_bank;
-        commit_wait <= 2'd3;
-      end else if (!commit_request) begin
-        commit_done <= 1'b0;
+        commit_wait <= 3'd5;
       end
+      commit_done <= commit_wait == 3'd3 || commit_wait == 3'd2;
       idle_busy <= (bank_users[!current_bank] != 9'd0) || (bank_hold[!current_bank] != 5'd0);
     end
   end
