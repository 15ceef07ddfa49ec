diff -ruN a/rtl/margam_regs.sv b/rtl/margam_regs.sv
--- a/rtl/margam_regs.sv
+++ b/rtl/margam_regs.sv
@@ -34,6 +34,7 @@
   output logic [11:0]               cfg_hop_limit,
   output logic [2:0]                cfg_retry_limit,
   output logic [15:0]               cfg_reset_drain,
+  output logic [15:0]               cfg_read_timeout,
   output logic [NUM_WINDOWS*41-1:0] cfg_window_base,
   output logic [NUM_WINDOWS*41-1:0] cfg_window_limit,
   output logic [NUM_WINDOWS-1:0]    cfg_window_enable,
@@ -50,8 +51,8 @@
   // Core status and events
   input  logic                      core_in_reset,
   input  logic                      core_draining,
-  input  logic [4:0]                event_now,
-  input  logic [4:0]                event_previous
+  input  logic [5:0]                event_now,
+  input  logic [5:0]                event_previous
 );
 
   localparam logic [1:0] RESPONSE_OKAY = 2'd0;
@@ -65,6 +66,7 @@
   localparam logic [9:0] INDEX_RESET_DRAIN = 10'd4;
   localparam logic [9:0] INDEX_COUNTER_CLEAR = 10'd5;
   localparam logic [9:0] INDEX_PARAMETERS = 10'd6;
+  localparam logic [9:0] INDEX_READ_TIMEOUT = 10'd7;
   localparam logic [9:0] INDEX_COUNTERS = 10'd8;
   localparam logic [9:0] INDEX_WINDOWS = 10'd64;
   localparam logic [9:0] INDEX_TOWER_DATA = 10'd128;
@@ -73,7 +75,7 @@
   localparam logic [9:0] INDEX_TOWER_VALID_LOW = 10'd154;
   localparam logic [9:0] INDEX_TOWER_VALID_HIGH = 10'd155;
 
-  localparam int COUNTERS = 5;
+  localparam int COUNTERS = 6;
   localparam int HOLD_WORDS = 24;
 
   typedef enum logic [3:0] {
@@ -118,6 +120,7 @@
   logic [2:0]  retry_limit_q;
   logic [2:0]  retry_effective_q;
   logic [15:0] reset_drain_q;
+  logic [15:0] read_timeout_q;
   logic [31:0] counter_q [COUNTERS];
   logic [63:0] tower_valid_q;
 
@@ -140,7 +143,7 @@
   function automatic logic index_decoded(input logic [9:0] index);
     logic decoded;
     decoded = 1'b0;
-    if (index <= INDEX_PARAMETERS) begin
+    if (index <= INDEX_READ_TIMEOUT) begin
       decoded = 1'b1;
     end
     if (index >= INDEX_COUNTERS && index < INDEX_COUNTERS + 10'(COUNTERS)) begin
@@ -317,6 +320,7 @@
       retry_limit_q <= 3'd3;
       retry_effective_q <= 3'd3;
       reset_drain_q <= 16'd1024;
+      read_timeout_q <= 16'd4096;
     end else if (write_execute) begin
       if (write_index == INDEX_CONTROL) begin
         control_enable_q <= (control_enable_q & ~write_mask[0]) | (write_data[0] & write_mask[0]);
@@ -331,6 +335,9 @@
       if (write_index == INDEX_RESET_DRAIN) begin
         reset_drain_q <= (reset_drain_q & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
       end
+      if (write_index == INDEX_READ_TIMEOUT) begin
+        read_timeout_q <= (read_timeout_q & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
+      end
     end
   end
 
@@ -338,6 +345,7 @@
   assign cfg_hop_limit = hop_limit_q;
   assign cfg_retry_limit = retry_effective_q;
   assign cfg_reset_drain = reset_drain_q;
+  assign cfg_read_timeout = read_timeout_q;
 
   // COUNTERS
   // Both event flags are added because a ctl_clk cycle spans two clk cycles.
@@ -516,6 +524,7 @@
       INDEX_RETRY_LIMIT: read_value[2:0] = retry_limit_q;
       INDEX_RESET_DRAIN: read_value[15:0] = reset_drain_q;
       INDEX_PARAMETERS: read_value[4:0] = 5'(NUM_WINDOWS);
+      INDEX_READ_TIMEOUT: read_value[15:0] = read_timeout_q;
       INDEX_TOWER_VALID_LOW: read_value = tower_valid_q[31:0];
       INDEX_TOWER_VALID_HIGH: read_value = tower_valid_q[63:32];
       default: read_value = 32'd0;
diff -ruN a/rtl/margam_rsp_intake.sv b/rtl/margam_rsp_intake.sv
--- a/rtl/margam_rsp_intake.sv
+++ b/rtl/margam_rsp_intake.sv
@@ -4,6 +4,7 @@
   input  logic         reset,
   input  logic         scan_en,
   input  logic         draining,
+  input  logic [15:0]  cfg_read_timeout,
 
   // Memory response port
   input  logic         mem_rsp_valid,
@@ -27,6 +28,12 @@
   output logic [511:0] node_beat0,
   output logic [511:0] node_beat1,
 
+  // Time-outs handed to staging
+  output logic         timeout_valid,
+  output logic [7:0]   timeout_tag,
+  input  logic         timeout_take,
+  output logic         pair_ending,
+
   output logic         dropped_event
 );
 
@@ -80,6 +87,25 @@
   logic [511:0]              beat1_q;
   logic                      beat0_clk;
   logic                      beat1_clk;
+  logic                      counted;
+  logic                      boundary;
+  logic                      timing_boundary;
+  logic [15:0]               interval_remaining_q;
+  logic                      interval_last_q;
+  logic                      limit_zero_q;
+  logic [1:0]                entry_valid;
+  logic [255:0]              answered;
+  logic [255:0]              phase_q;
+  logic [255:0]              ending_q;
+  logic                      pair_aged_q;
+  logic                      pair_expired;
+  logic [15:0]               group_any_q;
+  logic [3:0]                group_index_q [16];
+  logic                      first_any;
+  logic [7:0]                first_tag;
+  logic                      offer_valid_q;
+  logic                      offer_hold_q;
+  logic [7:0]                offer_tag_q;
 
   // RESPONSE BUFFER
   // Two entries with pointers, so that the pairing decision steers only the
@@ -150,7 +176,8 @@
   assign second_seen = head_valid & second_beat_q & ~pair_drained_q;
   assign pair_close = second_beat_q & (lone_q
                                        | head_valid & ~head_ends_pair
-                                       | pair_drained_q & ~draining & ~head_valid);
+                                       | pair_drained_q & ~draining & ~head_valid
+                                       | pair_expired);
   assign pair_closed = pair_close & ~pair_drained_q;
   assign head_awaited = awaiting_q[head_tag] & ~shadow_seen_q[read_pointer_q];
 
@@ -185,6 +212,28 @@
                        | beat0_exit & ~head_awaited
                        | beat1_exit & pair_dropped_q;
 
+  // INTERVALS
+  // Time counts only in cycles where the port is ready, so the engine's own
+  // back-pressure never times a read out. A new limit takes effect at the
+  // next boundary. With a limit of 0 every counted cycle is a boundary but
+  // none times anything out, so a time-out under way still ends. The count
+  // runs down and flags its last cycle a cycle ahead, since the boundary
+  // fans out to every context.
+  assign counted = mem_rsp_ready;
+  assign boundary = counted & interval_last_q;
+  assign timing_boundary = boundary & ~limit_zero_q;
+
+  always_ff @(posedge clk) begin
+    if (reset | boundary) begin
+      interval_remaining_q <= cfg_read_timeout - 16'd1;
+      interval_last_q <= cfg_read_timeout <= 16'd1;
+      limit_zero_q <= cfg_read_timeout == 16'd0;
+    end else if (counted) begin
+      interval_remaining_q <= interval_remaining_q - 16'd1;
+      interval_last_q <= interval_remaining_q == 16'd1;
+    end
+  end
+
   // AWAITED READS
   // A read is awaited from its request transfer until its pair arrives. The
   // flag is cleared one cycle after the first beat leaves, which keeps the
@@ -204,20 +253,115 @@
     end
   end
 
+  // A read counts as answered once its first transfer is taken at the port,
+  // so the boundary also reads the port, both buffer entries and the tag
+  // whose flag is about to clear.
+  assign entry_valid[0] = buffer_count_q[1] | (buffer_count_q[0] & ~read_pointer_q);
+  assign entry_valid[1] = buffer_count_q[1] | (buffer_count_q[0] & read_pointer_q);
+
+  always_comb begin
+    for (int i = 0; i < 256; i++) begin
+      answered[i] = port_take & (mem_rsp_tag == 8'(i))
+                  | entry_valid[0] & (shadow_tag_q[0] == 8'(i))
+                  | entry_valid[1] & (shadow_tag_q[1] == 8'(i))
+                  | arrived_q & (arrived_tag_q == 8'(i));
+    end
+  end
+
+  // Awaited and phase give four states: awaited in the issue interval,
+  // awaited past one boundary, timed out, and idle. A time-out ends at the
+  // boundary after the one that timed the read out, and its result then
+  // waits in the ending flag for the find-first.
   always_ff @(posedge clk) begin
     if (reset) begin
       awaiting_q <= '0;
+      phase_q <= '0;
+      ending_q <= '0;
     end else begin
       for (int i = 0; i < 256; i++) begin
         if (read_taken_valid && read_taken_tag == 8'(i)) begin
           awaiting_q[i] <= 1'b1;
+          phase_q[i] <= 1'b0;
         end else if (arrived_q && arrived_tag_q == 8'(i)) begin
           awaiting_q[i] <= 1'b0;
+          phase_q[i] <= 1'b0;
+        end else if (awaiting_q[i]) begin
+          if (timing_boundary && !phase_q[i]) begin
+            phase_q[i] <= 1'b1;
+          end else if (timing_boundary && !answered[i]) begin
+            awaiting_q[i] <= 1'b0;
+          end
+        end else if (phase_q[i] && boundary) begin
+          phase_q[i] <= 1'b0;
+          ending_q[i] <= 1'b1;
         end
+        if (timeout_take && timeout_tag == 8'(i)) begin
+          ending_q[i] <= 1'b0;
+        end
+      end
+    end
+  end
+
+  // FIND-FIRST
+  // Lowest context first, in two stages. After each hand-over the offer
+  // stays down for two cycles, until both stages have seen the cleared flag.
+  always_ff @(posedge clk) begin
+    for (int g = 0; g < 16; g++) begin
+      group_any_q[g] <= ending_q[16*g +: 16] != 16'd0;
+      group_index_q[g] <= 4'd0;
+      for (int b = 15; b >= 0; b--) begin
+        if (ending_q[16*g + b]) begin
+          group_index_q[g] <= 4'(b);
+        end
+      end
+    end
+  end
+
+  always_comb begin
+    first_any = 1'b0;
+    first_tag = 8'd0;
+    for (int g = 15; g >= 0; g--) begin
+      if (group_any_q[g]) begin
+        first_any = 1'b1;
+        first_tag = {4'(g), group_index_q[g]};
       end
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      offer_valid_q <= 1'b0;
+      offer_hold_q <= 1'b0;
+    end else begin
+      offer_valid_q <= first_any & ~timeout_take & ~offer_hold_q;
+      offer_hold_q <= timeout_take;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    offer_tag_q <= first_tag;
+  end
+
+  assign timeout_valid = offer_valid_q;
+  assign timeout_tag = offer_tag_q;
+
+  // OPEN PAIR AGE
+  // A pair still open at the second boundary after it began, with nothing
+  // behind it, is closed alone, so a lost second beat cannot hold staging.
+  always_ff @(posedge clk) begin
+    if (reset | first_exit) begin
+      pair_aged_q <= 1'b0;
+    end else if (timing_boundary & second_beat_q) begin
+      pair_aged_q <= 1'b1;
+    end
+  end
+
+  assign pair_expired = timing_boundary & pair_aged_q & ~pair_drained_q & ~head_valid;
+
+  // The open pair ends in this cycle, so staging knows that a straight
+  // node's compare comes next.
+  assign pair_ending = second_beat_q & ~pair_drained_q & (head_valid | lone_q | pair_expired);
+
   // A pair is judged by the flags of the cycle in which its first transfer
   // was taken at the port. These tags follow the buffer's entries and note a
   // read taken for the same tag while the transfer waits in the buffer, so
diff -ruN a/rtl/margam_staging.sv b/rtl/margam_staging.sv
--- a/rtl/margam_staging.sv
+++ b/rtl/margam_staging.sv
@@ -16,6 +16,12 @@
   input  logic [511:0] node_beat0,
   input  logic [511:0] node_beat1,
 
+  // Time-outs from the response intake
+  input  logic         timeout_valid,
+  input  logic [7:0]   timeout_tag,
+  output logic         timeout_take,
+  input  logic         pair_ending,
+
   // Step
   input  logic         step_room,
   output logic         issue_read,
@@ -26,6 +32,7 @@
   output logic         staged_compare,
   output logic [7:0]   staged_tag,
   output logic         staged_intact,
+  output logic         staged_timeout,
   output logic [3:0]   staged_levels,
   output logic [127:0] staged_key,
   output logic [47:0]  staged_value,
@@ -45,6 +52,8 @@
   logic         read_done_q;
   logic [7:0]   read_tag_q;
   logic         read_intact_q;
+  logic         read_timeout_q;
+  logic         staged_timeout_q;
   logic         staged_valid_q;
   logic [7:0]   staged_tag_q;
   logic         staged_intact_q;
@@ -177,28 +186,35 @@
   // STEP ISSUE
   // Key and state reads go out with the first beat of a straight node or
   // with the queue read of a staged one, whose data is registered in the
-  // same cycle as the staged node.
-  assign issue_read = bypass | read_now;
-  assign issue_tag = read_now ? entry_tag_q[read_pointer_q] : node_start_tag;
+  // same cycle as the staged node. A time-out takes a free issue cycle and
+  // follows the staged route as a node that fails its checks. While a
+  // straight node waits for its second beat the step's state registers are
+  // still its own, so a time-out goes only in the cycle in which that pair
+  // ends, whose compare then comes one cycle ahead of the time-out's.
+  assign timeout_take = timeout_valid & step_room & ~node_start & ~read_now & (~bypass_pending_q | pair_ending);
+  assign issue_read = bypass | read_now | timeout_take;
+  assign issue_tag = read_now ? entry_tag_q[read_pointer_q] : node_start ? node_start_tag : timeout_tag;
 
   always_ff @(posedge clk) begin
     if (reset) begin
       read_done_q <= 1'b0;
       staged_valid_q <= 1'b0;
     end else begin
-      read_done_q <= read_now;
+      read_done_q <= read_now | timeout_take;
       staged_valid_q <= read_done_q;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (read_now) begin
-      read_tag_q <= entry_tag_q[read_pointer_q];
-      read_intact_q <= entry_intact_q[read_pointer_q];
+    if (read_now | timeout_take) begin
+      read_tag_q <= read_now ? entry_tag_q[read_pointer_q] : timeout_tag;
+      read_intact_q <= read_now & entry_intact_q[read_pointer_q];
+      read_timeout_q <= ~read_now;
     end
     if (read_done_q) begin
       staged_tag_q <= read_tag_q;
       staged_intact_q <= read_intact_q;
+      staged_timeout_q <= read_timeout_q;
     end
   end
 
@@ -225,5 +241,6 @@
   assign staged_compare = staged_valid_q;
   assign staged_tag = staged_tag_q;
   assign staged_intact = staged_intact_q;
+  assign staged_timeout = staged_timeout_q;
 
 endmodule
diff -ruN a/rtl/margam_step.sv b/rtl/margam_step.sv
--- a/rtl/margam_step.sv
+++ b/rtl/margam_step.sv
@@ -26,6 +26,7 @@
   input  logic         staged_compare,
   input  logic [7:0]   staged_tag,
   input  logic         staged_intact,
+  input  logic         staged_timeout,
   input  logic [3:0]   staged_levels,
   input  logic [127:0] staged_key,
   input  logic [47:0]  staged_value,
@@ -63,6 +64,7 @@
   localparam logic [2:0] STATUS_FOUND = 3'd0;
   localparam logic [2:0] STATUS_NOT_FOUND = 3'd1;
   localparam logic [2:0] STATUS_CHECK = 3'd3;
+  localparam logic [2:0] STATUS_TIMEOUT = 3'd6;
 
   localparam logic [1:0] KIND_PREDECESSOR = 2'd0;
   localparam logic [1:0] KIND_STEP = 2'd1;
@@ -319,6 +321,7 @@
   logic           compared_move;
   logic [7:0]     compared_tag_q;
   logic           compared_good_q;
+  logic           compared_timeout_q;
   logic           compared_high_below_q;
   logic           compared_high_equal_q;
   logic           compared_low_below_q;
@@ -344,6 +347,7 @@
     if (compare_now) begin
       compared_tag_q <= compare_tag;
       compared_good_q <= compare_intact & ((state.kind == KIND_STEP) | address_match);
+      compared_timeout_q <= staged_compare & staged_timeout;
       compared_high_below_q <= high_below;
       compared_high_equal_q <= high_equal;
       compared_low_below_q <= low_below;
@@ -427,9 +431,15 @@
       next_state.retry = 3'd0;
       next_state.kind = KIND_PREDECESSOR;
     end
+
+    // a time-out ends the lookup with the hop count of its lost read
+    if (compared_timeout_q) begin
+      next_read = 1'b0;
+      next_status = STATUS_TIMEOUT;
+    end
   end
 
-  assign check_fail_event = compared_move & ~compared_good_q;
+  assign check_fail_event = compared_move & ~compared_good_q & ~compared_timeout_q;
 
   // DECISION REGISTER
   // A copy of the valid flag drives the request unit's input mux, away from
diff -ruN a/rtl/margam_te.sv b/rtl/margam_te.sv
--- a/rtl/margam_te.sv
+++ b/rtl/margam_te.sv
@@ -115,6 +115,7 @@
   logic [11:0]               cfg_hop_limit;
   logic [2:0]                cfg_retry_limit;
   logic [15:0]               cfg_reset_drain;
+  logic [15:0]               cfg_read_timeout;
   logic [NUM_WINDOWS*41-1:0] cfg_window_base;
   logic [NUM_WINDOWS*41-1:0] cfg_window_limit;
   logic [NUM_WINDOWS-1:0]    cfg_window_enable;
@@ -229,6 +230,10 @@
   logic [511:0] node_beat0;
   logic [511:0] node_beat1;
   logic         dropped_event;
+  logic         timeout_valid;
+  logic [7:0]   timeout_tag;
+  logic         timeout_take;
+  logic         pair_ending;
 
   assign read_taken = mem_req_valid & mem_req_ready;
 
@@ -237,6 +242,7 @@
     .reset(rsp_reset_q),
     .scan_en(scan_en),
     .draining(draining),
+    .cfg_read_timeout(cfg_read_timeout),
     .mem_rsp_valid(mem_rsp_valid),
     .mem_rsp_ready(mem_rsp_ready),
     .mem_rsp_data(mem_rsp_data),
@@ -253,6 +259,10 @@
     .node_intact(node_intact),
     .node_beat0(node_beat0),
     .node_beat1(node_beat1),
+    .timeout_valid(timeout_valid),
+    .timeout_tag(timeout_tag),
+    .timeout_take(timeout_take),
+    .pair_ending(pair_ending),
     .dropped_event(dropped_event)
   );
 
@@ -266,6 +276,7 @@
   logic         staged_compare;
   logic [7:0]   staged_tag;
   logic         staged_intact;
+  logic         staged_timeout;
   logic [3:0]   staged_levels;
   logic [127:0] staged_key;
   logic [47:0]  staged_value;
@@ -287,6 +298,10 @@
     .node_intact(node_intact),
     .node_beat0(node_beat0),
     .node_beat1(node_beat1),
+    .timeout_valid(timeout_valid),
+    .timeout_tag(timeout_tag),
+    .timeout_take(timeout_take),
+    .pair_ending(pair_ending),
     .step_room(step_room),
     .issue_read(issue_read),
     .token_return(token_return),
@@ -296,6 +311,7 @@
     .staged_compare(staged_compare),
     .staged_tag(staged_tag),
     .staged_intact(staged_intact),
+    .staged_timeout(staged_timeout),
     .staged_levels(staged_levels),
     .staged_key(staged_key),
     .staged_value(staged_value),
@@ -339,6 +355,7 @@
     .node_beat1(node_beat1),
     .staged_tag(staged_tag),
     .staged_intact(staged_intact),
+    .staged_timeout(staged_timeout),
     .staged_levels(staged_levels),
     .staged_key(staged_key),
     .staged_value(staged_value),
@@ -438,8 +455,8 @@
   // STATUS AND EVENTS
   logic       core_in_reset_q;
   logic       core_draining_q;
-  logic [4:0] event_now_q;
-  logic [4:0] event_previous_q;
+  logic [5:0] event_now_q;
+  logic [5:0] event_previous_q;
 
   always_ff @(posedge clk) begin
     core_in_reset_q <= status_reset_q;
@@ -454,6 +471,7 @@
     event_now_q[2] <= read_taken;
     event_now_q[3] <= check_fail_event;
     event_now_q[4] <= dropped_event;
+    event_now_q[5] <= result_push & (result_status == 3'd6);
     event_previous_q <= event_now_q;
   end
 
@@ -485,6 +503,7 @@
     .cfg_hop_limit(cfg_hop_limit),
     .cfg_retry_limit(cfg_retry_limit),
     .cfg_reset_drain(cfg_reset_drain),
+    .cfg_read_timeout(cfg_read_timeout),
     .cfg_window_base(cfg_window_base),
     .cfg_window_limit(cfg_window_limit),
     .cfg_window_enable(cfg_window_enable),
