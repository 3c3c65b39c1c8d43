diff --git a/rtl/top/ornel_egress.sv b/rtl/top/ornel_egress.sv
index 09045a7..068ebbf 100644
--- a/rtl/top/ornel_egress.sv
+++ b/rtl/top/ornel_egress.sv
@@ -22,6 +22,8 @@ module ornel_egress (
 
   // status
   output logic [15:0]      underrun_gray,
+  input  logic             underrun_clear_req,
+  output logic             underrun_clear_ack,
   input  logic             read_hold,
   output logic             read_idle
 );
@@ -46,6 +48,9 @@ module ornel_egress (
   logic             armed;
   logic [15:0]      underruns;
   logic [15:0]      underruns_next;
+  logic             clear_req;
+  logic             clear_ack_q;
+  logic             clear;
   logic [31:0]      head;
 
   // a core reset clears everything, a video reset all but the pointers
@@ -158,6 +163,28 @@ module ornel_egress (
   assign vid_sof = head[30];
   assign vid_eol = head[31];
 
+  // underrun clear from the AXI clock
+  // the request is acted on in the cycle in which it has passed the synchronizer, once for each request,
+  // and acknowledged as a level until the request falls. A core or video reset clears the count and the
+  // acknowledge; a request still high then acts once more, on a count that is already zero
+  ornel_sync u_clear_sync (
+    .clk(clk_vid),
+    .rst_n(rst_out_n),
+    .d(underrun_clear_req),
+    .q(clear_req)
+  );
+
+  always_ff @(posedge clk_vid or negedge rst_out_n) begin
+    if (!rst_out_n) begin
+      clear_ack_q <= 1'b0;
+    end else begin
+      clear_ack_q <= clear_req;
+    end
+  end
+
+  assign clear = clear_req & ~clear_ack_q;
+  assign underrun_clear_ack = clear_ack_q;
+
   // underruns after the first pixel of a frame, saturating
   assign underruns_next = underruns + 1'b1;
 
@@ -170,7 +197,11 @@ module ornel_egress (
       if (pop && vid_sof) begin
         armed <= 1'b1;
       end
-      if (armed && vid_ready && !vid_valid && underruns != 16'hffff) begin
+      // the clear wins over an underrun in the same cycle, which is not counted
+      if (clear) begin
+        underruns <= '0;
+        underrun_gray <= '0;
+      end else if (armed && vid_ready && !vid_valid && underruns != 16'hffff) begin
         underruns <= underruns_next;
         underrun_gray <= underruns_next ^ (underruns_next >> 1);
       end
diff --git a/rtl/top/ornel_pf.sv b/rtl/top/ornel_pf.sv
index 54f0540..c149b00 100644
--- a/rtl/top/ornel_pf.sv
+++ b/rtl/top/ornel_pf.sv
@@ -99,6 +99,8 @@ module ornel_pf
   logic                              seq_error_clear;
   logic                              core_busy;
   logic [15:0]                       underrun_gray;
+  logic                              underrun_clear_req;
+  logic                              underrun_clear_ack;
   logic [6:0]                        mbist_status;
   logic                              status_seq_error;
   logic                              status_busy;
@@ -316,6 +318,8 @@ module ornel_pf
     .seq_error(status_seq_error),
     .seq_error_clear(seq_error_clear_axil),
     .underrun_gray(underrun_gray),
+    .underrun_clear_req(underrun_clear_req),
+    .underrun_clear_ack(underrun_clear_ack),
     .mbist_status(status_mbist)
   );
 
@@ -485,6 +489,8 @@ module ornel_pf
     .vid_sof(vid_sof),
     .vid_eol(vid_eol),
     .underrun_gray(underrun_gray),
+    .underrun_clear_req(underrun_clear_req),
+    .underrun_clear_ack(underrun_clear_ack),
     .read_hold(egress_stop),
     .read_idle(egress_stopped)
   );
diff --git a/rtl/top/ornel_registers.sv b/rtl/top/ornel_registers.sv
index b2e087d..3e8641d 100644
--- a/rtl/top/ornel_registers.sv
+++ b/rtl/top/ornel_registers.sv
@@ -33,6 +33,8 @@ module ornel_registers
   input  logic        seq_error,
   output logic        seq_error_clear,
   input  logic [15:0] underrun_gray,
+  output logic        underrun_clear_req,
+  input  logic        underrun_clear_ack,
   input  logic [6:0]  mbist_status
 );
 
@@ -46,7 +48,7 @@ module ornel_registers
   localparam logic [9:0] UNDERRUN_INDEX = 10'h008;
   localparam logic [9:0] MBIST_INDEX = 10'h009;
 
-  localparam logic [31:0] ID_VALUE = 32'h4F50_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4F50_0101;
 
   logic        aw_ready_q;
   logic        w_ready_q;
@@ -79,6 +81,11 @@ module ornel_registers
   logic        error_clear_q;
   logic [15:0] underrun_sync;
   logic [15:0] underrun_count;
+  logic        clear_write;
+  logic        clear_busy;
+  logic        clear_req_q;
+  logic        clear_pend_q;
+  logic        clear_ack_sync;
 
   // handshakes
   // the synchronized reset also gates the outputs, because it asserts before the next edge can clear the flops
@@ -277,4 +284,38 @@ module ornel_registers
     assign underrun_count[i] = ^underrun_sync[15:i];
   end
 
+  // underrun clear, write one to clear
+  // the write is taken when its response is accepted, because the held index, data and strobes are then
+  // still those of the write. The request is a level that stays high until the video side acknowledges it
+  // and is released before the next one starts (four phases), so that a reset of either side alone leaves
+  // both sides in step. A clear written while one is in flight waits in clear_pend_q and follows it
+  assign clear_write = b_accept & (aw_index_q == UNDERRUN_INDEX) & w_strobe_q[0] & w_data_q[0];
+  assign clear_busy = clear_req_q | clear_ack_sync;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clear_req_q <= 1'b0;
+      clear_pend_q <= 1'b0;
+    end else begin
+      if (clear_req_q) begin
+        clear_req_q <= ~clear_ack_sync;
+      end else begin
+        clear_req_q <= ~clear_ack_sync & (clear_write | clear_pend_q);
+      end
+      clear_pend_q <= clear_busy & (clear_write | clear_pend_q);
+    end
+  end
+
+  assign underrun_clear_req = clear_req_q;
+
+  // the acknowledge from the video clock
+  // no reset, as for the count, so that after an AXI reset alone the request waits until the video side
+  // has dropped an acknowledge that it still holds
+  ornel_sync u_clear_ack_sync (
+    .clk(clk),
+    .rst_n(1'b1),
+    .d(underrun_clear_ack),
+    .q(clear_ack_sync)
+  );
+
 endmodule
