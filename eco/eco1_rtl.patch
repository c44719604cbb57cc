diff -ru a/rtl/asrc.sv b/rtl/asrc.sv
--- a/rtl/asrc.sv
+++ b/rtl/asrc.sv
@@ -83,6 +83,7 @@
   logic [31:0]      stream_active;
   logic [7:0]       track_run;
   logic             stopped;
+  logic             drained;
   logic [31:0]      late_event;
   logic [31:0]      xrun_event;
   logic [31:0]      overload_event;
@@ -381,7 +382,8 @@
     .m_valid       (m_valid),
     .m_ready       (m_ready),
     .m_data        (m_data),
-    .m_stream      (m_stream)
+    .m_stream      (m_stream),
+    .drained       (drained)
   );
 
   // APB side and crossings
@@ -408,6 +410,7 @@
     .lag               (lag),
     .timeout           (timeout),
     .stopped           (stopped),
+    .drained           (drained),
     .locked            (locked),
     .late_event        (late_event),
     .xrun_event        (xrun_event),
diff -ru a/rtl/asrc_apb.sv b/rtl/asrc_apb.sv
--- a/rtl/asrc_apb.sv
+++ b/rtl/asrc_apb.sv
@@ -24,6 +24,7 @@
   input  logic [31:0]  overload_set,
   input  logic [7:0]   track_error_set,
   input  logic         status_stopped,
+  input  logic         status_drained,
   input  logic [7:0]   status_locked,
   output logic         snapshot_request,
   output logic [4:0]   snapshot_index,
@@ -150,6 +151,7 @@
       local_data[0]    = core_up;
       local_data[1]    = status_stopped;
       local_data[2]    = coef_busy;
+      local_data[3]    = status_drained;
       local_data[15:8] = status_locked;
     end
     if (sel_late) begin
diff -ru a/rtl/asrc_cdc_event.sv b/rtl/asrc_cdc_event.sv
--- a/rtl/asrc_cdc_event.sv
+++ b/rtl/asrc_cdc_event.sv
@@ -2,6 +2,7 @@
   input  logic        clk,
   input  logic        core_rst,
   input  logic        stopped,
+  input  logic        drained,
   input  logic [7:0]  locked,
   input  logic [31:0] late_event,
   input  logic [31:0] xrun_event,
@@ -14,6 +15,7 @@
   output logic [31:0] overload_set,
   output logic [7:0]  track_error_set,
   output logic        status_stopped,
+  output logic        status_drained,
   output logic [7:0]  status_locked
 );
 
@@ -27,7 +29,7 @@
   logic [103:0] event_request;
   logic [103:0] event_ack;
   logic [103:0] event_idle;
-  logic [8:0]   status_level;
+  logic [9:0]   status_level;
 
   assign event_request = event_pending | {track_error_event, overload_event, xrun_event, late_event};
   assign event_idle    = ~(event_toggle ^ event_ack);
@@ -45,14 +47,14 @@
 
   // levels are registered once so that every synchronizer input comes from a single flop
   always_ff @(posedge clk) begin
-    status_level <= {locked, stopped};
+    status_level <= {drained, locked, stopped};
   end
 
   // apb side
   logic [103:0] event_sync;
   logic [103:0] event_seen;
   logic [103:0] event_set;
-  logic [8:0]   status_sync;
+  logic [9:0]   status_sync;
 
   asrc_sync #(
     .WIDTH (104)
@@ -63,7 +65,7 @@
   );
 
   asrc_sync #(
-    .WIDTH (9)
+    .WIDTH (10)
   ) u_status_sync (
     .clk (pclk),
     .d   (status_level),
@@ -91,5 +93,6 @@
   assign track_error_set = event_set[103:96];
   assign status_stopped  = status_sync[0];
   assign status_locked   = status_sync[8:1];
+  assign status_drained  = status_sync[9];
 
 endmodule
diff -ru a/rtl/asrc_host.sv b/rtl/asrc_host.sv
--- a/rtl/asrc_host.sv
+++ b/rtl/asrc_host.sv
@@ -21,6 +21,7 @@
   output logic [11:0]       lag,
   output logic [15:0]       timeout,
   input  logic              stopped,
+  input  logic              drained,
   input  logic [7:0]        locked,
   input  logic [31:0]       late_event,
   input  logic [31:0]       xrun_event,
@@ -48,6 +49,7 @@
   logic [31:0]  overload_set;
   logic [7:0]   track_error_set;
   logic         status_stopped;
+  logic         status_drained;
   logic [7:0]   status_locked;
   logic         snapshot_request;
   logic [4:0]   snapshot_index;
@@ -90,6 +92,7 @@
     .overload_set       (overload_set),
     .track_error_set    (track_error_set),
     .status_stopped     (status_stopped),
+    .status_drained     (status_drained),
     .status_locked      (status_locked),
     .snapshot_request   (snapshot_request),
     .snapshot_index     (snapshot_index),
@@ -128,6 +131,7 @@
     .clk               (clk),
     .core_rst          (core_rst),
     .stopped           (stopped),
+    .drained           (drained),
     .locked            (locked),
     .late_event        (late_event),
     .xrun_event        (xrun_event),
@@ -140,6 +144,7 @@
     .overload_set      (overload_set),
     .track_error_set   (track_error_set),
     .status_stopped    (status_stopped),
+    .status_drained    (status_drained),
     .status_locked     (status_locked)
   );
 
diff -ru a/rtl/asrc_out.sv b/rtl/asrc_out.sv
--- a/rtl/asrc_out.sv
+++ b/rtl/asrc_out.sv
@@ -11,7 +11,8 @@
   output logic        m_valid,
   input  logic        m_ready,
   output logic [63:0] m_data,
-  output logic [4:0]  m_stream
+  output logic [4:0]  m_stream,
+  output logic        drained
 );
 
   logic rst_q;
@@ -81,6 +82,9 @@
 
   assign m_valid = m_valid_q && port_arst_n && !rst_q;
 
+  // no word in the port register or behind it, for STATUS.DRAINED
+  assign drained = (queued == 2'd0) && !m_valid_q;
+
   // start credit
   logic [2:0] in_flight;
   logic [2:0] in_flight_next;
