--- a/rtl/ptt_core.sv
+++ b/rtl/ptt_core.sv
@@ -337,6 +337,8 @@
     .rst_n         (core_rst_n),
     .scan_en       (scan_en),
     .phase         (phase),
+    .phase_error   (phase_error),
+    .test_mode     (test_mode),
     .reg_write     (reg_write),
     .reg_read      (reg_read),
     .reg_address   (reg_address),
--- a/rtl/ptt_tower.sv
+++ b/rtl/ptt_tower.sv
@@ -5,6 +5,8 @@
   input  logic        rst_n,
   input  logic        scan_en,
   input  logic [1:0]  phase,
+  input  logic        phase_error,
+  input  logic        test_mode,
   input  logic        reg_write,
   input  logic        reg_read,
   input  logic [6:0]  reg_address,
@@ -251,12 +253,37 @@
     .read_data (map_data)
   );
 
+  // Candidate veto after a BC phase error (release 2.2)
+  // phase_error is high for one cycle, in which phase is 2. The count is
+  // loaded with VETO_BC in that cycle and counts down once per BC, in each
+  // phase-2 cycle, so the next VETO_BC loads of cand_tower (in phase 1) take
+  // NO_TOWER. A second error reloads it. The veto is held off in test mode,
+  // since the count is not scanned (specification, section Candidate veto).
+  localparam logic [4:0] VETO_BC = 5'd18;
+
+  logic [4:0] veto_count;
+  logic       veto;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      veto_count <= 5'd0;
+    end else if (phase == 2'd2) begin
+      if (phase_error) begin
+        veto_count <= VETO_BC;
+      end else if (veto_count != 5'd0) begin
+        veto_count <= veto_count - 5'd1;
+      end
+    end
+  end
+
+  assign veto = (veto_count != 5'd0) & ~test_mode;
+
   // Candidate of the winner
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       cand_tower <= NO_TOWER;
     end else if (phase_one) begin
-      cand_tower <= winner;
+      cand_tower <= veto ? NO_TOWER : winner;
     end
   end
 
