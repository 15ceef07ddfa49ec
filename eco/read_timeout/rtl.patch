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
@@ -27,6 +28,14 @@
   output logic [511:0] node_beat0,
   output logic [511:0] node_beat1,
 
+  // Time-outs handed to staging
+  output logic         timeout_valid,
+  output logic         timeout_urgent,
+  output logic [7:0]   timeout_tag,
+  input  logic         timeout_take,
+  output logic         pair_open,
+  output logic         pair_ending,
+
   output logic         dropped_event
 );
 
@@ -80,6 +89,41 @@
   logic [511:0]              beat1_q;
   logic                      beat0_clk;
   logic                      beat1_clk;
+  logic                      counted;
+  logic                      visit;
+  logic                      wrap;
+  logic                      aging_wrap;
+  logic [7:0]                step_last_load;
+  logic [7:0]                step_last_q;
+  logic [7:0]                step_count_q;
+  logic                      step_end_q;
+  logic                      moving_q;
+  logic [7:0]                sweep_pointer_q;
+  logic [7:0]                sweep_pointer_next;
+  logic                      pointer_last_q;
+  logic [255:0]              phase_q;
+  logic [255:0]              issue_hit;
+  logic [255:0]              clear_hit;
+  logic [255:0]              visit_hit;
+  logic                      visited_awaited_q;
+  logic                      visited_phase_q;
+  logic                      visit_move_q;
+  logic                      visit_expire_q;
+  logic                      visit_end_q;
+  logic [7:0]                written_pointer;
+  logic [1:0]                entry_valid;
+  logic                      answered;
+  logic                      timing_out;
+  logic                      visit_write;
+  logic [15:0]               visit_row;
+  logic [15:0]               visit_column;
+  logic                      offer_load;
+  logic                      offer_valid_q;
+  logic [7:0]                offer_tag_q;
+  logic [3:0]                offer_wait_q;
+  logic                      offer_urgent_q;
+  logic                      pair_aged_q;
+  logic                      pair_expired;
 
   // RESPONSE BUFFER
   // Two entries with pointers, so that the pairing decision steers only the
@@ -150,7 +194,8 @@
   assign second_seen = head_valid & second_beat_q & ~pair_drained_q;
   assign pair_close = second_beat_q & (lone_q
                                        | head_valid & ~head_ends_pair
-                                       | pair_drained_q & ~draining & ~head_valid);
+                                       | pair_drained_q & ~draining & ~head_valid
+                                       | pair_expired);
   assign pair_closed = pair_close & ~pair_drained_q;
   assign head_awaited = awaiting_q[head_tag] & ~shadow_seen_q[read_pointer_q];
 
@@ -185,6 +230,107 @@
                        | beat0_exit & ~head_awaited
                        | beat1_exit & pair_dropped_q;
 
+  // SWEEP
+  // Time counts only in cycles where the port is ready, so the engine's own
+  // back-pressure never times a read out. The last counted cycle of each
+  // step visits the context under the pointer. Step length and the moving
+  // flag are loaded at the wrap, so a whole sweep runs on one value.
+  assign counted = mem_rsp_ready;
+  assign visit = counted & step_end_q;
+  assign wrap = visit & pointer_last_q;
+  assign aging_wrap = wrap & moving_q;
+  assign step_last_load = (cfg_read_timeout == 16'd0) ? 8'd0 : 8'((cfg_read_timeout - 16'd1) >> 8);
+
+  always_ff @(posedge clk) begin
+    if (reset | wrap) begin
+      step_last_q <= step_last_load;
+      moving_q <= cfg_read_timeout != 16'd0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset | wrap) begin
+      step_count_q <= step_last_load;
+      step_end_q <= step_last_load == 8'd0;
+    end else if (visit) begin
+      step_count_q <= step_last_q;
+      step_end_q <= step_last_q == 8'd0;
+    end else if (counted) begin
+      step_count_q <= step_count_q - 8'd1;
+      step_end_q <= step_count_q == 8'd1;
+    end
+  end
+
+  assign sweep_pointer_next = sweep_pointer_q + {7'd0, visit};
+
+  // The wrap is flagged a step ahead, since it closes an aged pair
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      sweep_pointer_q <= 8'd0;
+      pointer_last_q <= 1'b0;
+    end else begin
+      sweep_pointer_q <= sweep_pointer_next;
+      if (visit) begin
+        pointer_last_q <= sweep_pointer_q == 8'd254;
+      end
+    end
+  end
+
+  // VISITS
+  // The pointed context's flags are read through one multiplexer a cycle
+  // ahead. A read taken for that context in the same cycle is folded in. A
+  // clear is not: each context steps from its own flags, and a timed-out
+  // context is never cleared in the cycle before its next visit.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      visited_awaited_q <= 1'b0;
+      visited_phase_q <= 1'b0;
+    end else if (read_taken_valid && read_taken_tag == sweep_pointer_next) begin
+      visited_awaited_q <= 1'b1;
+      visited_phase_q <= 1'b0;
+    end else begin
+      visited_awaited_q <= awaiting_q[sweep_pointer_next];
+      visited_phase_q <= phase_q[sweep_pointer_next];
+    end
+  end
+
+  // The visit is decided in the counted cycle that ends the step and
+  // written to the flags in the next cycle, so that the port's path ends at
+  // a few registers and not at the 256 flags. Only a transfer marked beat 0
+  // answers, at the port, in either buffer entry or as the pending clear.
+  // Entry validity comes from the write pointer, which keeps these loads off
+  // the read pointer's path through the CRC.
+  assign entry_valid[0] = buffer_count_q[1] | (buffer_count_q[0] & write_pointer_q);
+  assign entry_valid[1] = buffer_count_q[1] | (buffer_count_q[0] & ~write_pointer_q);
+  assign answered = port_take & ~mem_rsp_data[64] & (mem_rsp_tag == sweep_pointer_q)
+                  | entry_valid[0] & ~buffer_q[0][64] & (shadow_tag_q[0] == sweep_pointer_q)
+                  | entry_valid[1] & ~buffer_q[1][64] & (shadow_tag_q[1] == sweep_pointer_q)
+                  | arrived_q & (arrived_tag_q == sweep_pointer_q);
+
+  assign timing_out = visit & moving_q & visited_awaited_q & visited_phase_q & ~answered;
+  assign offer_load = visit & ~visited_awaited_q & visited_phase_q & ~offer_valid_q;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      visit_move_q <= 1'b0;
+      visit_expire_q <= 1'b0;
+      visit_end_q <= 1'b0;
+    end else begin
+      visit_move_q <= visit & moving_q & visited_awaited_q & ~visited_phase_q;
+      visit_expire_q <= timing_out;
+      visit_end_q <= offer_load;
+    end
+  end
+
+  // Write decode, one step behind the pointer
+  assign visit_write = visit_move_q | visit_expire_q | visit_end_q;
+  assign written_pointer = sweep_pointer_q - 8'd1;
+
+  for (genvar k = 0; k < 16; k++) begin : g_visit_decode
+    assign visit_row[k] = visit_write & (written_pointer[7:4] == 4'(k));
+    assign visit_column[k] = written_pointer[3:0] == 4'(k);
+  end
+
   // AWAITED READS
   // A read is awaited from its request transfer until its pair arrives. The
   // flag is cleared one cycle after the first beat leaves, which keeps the
@@ -204,30 +350,86 @@
     end
   end
 
+  // Awaited and phase go from awaited in the issue sweep (1, 0) to awaited
+  // after one visit (1, 1), timed out (0, 1) and idle (0, 0), one step at
+  // each visit that the outcome allows. A read is taken only for an idle
+  // context, whose phase is already 0.
+  for (genvar i = 0; i < 256; i++) begin : g_context
+    assign issue_hit[i] = read_taken_valid & (read_taken_tag == 8'(i));
+    assign clear_hit[i] = arrived_q & (arrived_tag_q == 8'(i));
+    assign visit_hit[i] = visit_row[i / 16] & visit_column[i % 16];
+  end
+
+  always_ff @(posedge clk) begin
+    awaiting_q <= ~{256{reset}} & (issue_hit | awaiting_q & ~clear_hit & ~(visit_hit & phase_q));
+    phase_q <= ~{256{reset}} & ~clear_hit & (visit_hit & awaiting_q | ~visit_hit & phase_q);
+  end
+
+  // OFFER
+  // The visit that ends a time-out hands its tag to staging here. After 16
+  // cycles of waiting the offer is urgent and goes ahead of the nodes.
   always_ff @(posedge clk) begin
     if (reset) begin
-      awaiting_q <= '0;
+      offer_valid_q <= 1'b0;
+    end else if (offer_load) begin
+      offer_valid_q <= 1'b1;
+    end else if (timeout_take) begin
+      offer_valid_q <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (offer_load) begin
+      offer_tag_q <= sweep_pointer_q;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset | ~offer_valid_q | timeout_take) begin
+      offer_wait_q <= 4'd0;
+      offer_urgent_q <= 1'b0;
     end else begin
-      for (int i = 0; i < 256; i++) begin
-        if (read_taken_valid && read_taken_tag == 8'(i)) begin
-          awaiting_q[i] <= 1'b1;
-        end else if (arrived_q && arrived_tag_q == 8'(i)) begin
-          awaiting_q[i] <= 1'b0;
-        end
-      end
+      offer_wait_q <= offer_wait_q + 4'd1;
+      offer_urgent_q <= offer_urgent_q | (offer_wait_q == 4'd15);
     end
   end
 
+  assign timeout_valid = offer_valid_q;
+  assign timeout_urgent = offer_urgent_q;
+  assign timeout_tag = offer_tag_q;
+
+  // OPEN PAIR AGE
+  // A pair still open at the second wrap after it began, with nothing
+  // behind it, is closed alone, so a lost second beat cannot hold staging.
+  // With READ_TIMEOUT 0 in force the wrap ages nothing.
+  always_ff @(posedge clk) begin
+    if (reset | first_exit) begin
+      pair_aged_q <= 1'b0;
+    end else if (aging_wrap & second_beat_q) begin
+      pair_aged_q <= 1'b1;
+    end
+  end
+
+  assign pair_expired = aging_wrap & pair_aged_q & ~pair_drained_q & ~head_valid;
+
+  // Staging hands a time-out over only while no straight pair waits for its
+  // second beat, or in the cycle in which that pair ends
+  assign pair_open = second_beat_q;
+  assign pair_ending = second_beat_q & ~pair_drained_q & (head_valid | lone_q | pair_expired);
+
   // A pair is judged by the flags of the cycle in which its first transfer
   // was taken at the port. These tags follow the buffer's entries and note a
   // read taken for the same tag while the transfer waits in the buffer, so
-  // such a pair is still dropped.
+  // such a pair is still dropped. They also note a time-out of the tag,
+  // whose awaited flag clears only a cycle after the visit.
   always_ff @(posedge clk) begin
     for (int k = 0; k < 2; k++) begin
       if (port_take && write_pointer_q == 1'(k)) begin
         shadow_tag_q[k] <= mem_rsp_tag;
-        shadow_seen_q[k] <= read_taken_valid & (read_taken_tag == mem_rsp_tag);
-      end else if (read_taken_valid && read_taken_tag == shadow_tag_q[k]) begin
+        shadow_seen_q[k] <= read_taken_valid & (read_taken_tag == mem_rsp_tag)
+                          | timing_out & (mem_rsp_tag == sweep_pointer_q);
+      end else if (read_taken_valid && read_taken_tag == shadow_tag_q[k]
+                   || timing_out && shadow_tag_q[k] == sweep_pointer_q) begin
         shadow_seen_q[k] <= 1'b1;
       end
     end
diff -ruN a/rtl/margam_staging.sv b/rtl/margam_staging.sv
--- a/rtl/margam_staging.sv
+++ b/rtl/margam_staging.sv
@@ -16,6 +16,14 @@
   input  logic [511:0] node_beat0,
   input  logic [511:0] node_beat1,
 
+  // Time-outs from the response intake
+  input  logic         timeout_valid,
+  input  logic         timeout_urgent,
+  input  logic [7:0]   timeout_tag,
+  output logic         timeout_take,
+  input  logic         pair_open,
+  input  logic         pair_ending,
+
   // Step
   input  logic         step_room,
   output logic         issue_read,
@@ -26,6 +34,7 @@
   output logic         staged_compare,
   output logic [7:0]   staged_tag,
   output logic         staged_intact,
+  output logic         staged_timeout,
   output logic [3:0]   staged_levels,
   output logic [127:0] staged_key,
   output logic [47:0]  staged_value,
@@ -45,9 +54,11 @@
   logic         read_done_q;
   logic [7:0]   read_tag_q;
   logic         read_intact_q;
+  logic         read_timeout_q;
   logic         staged_valid_q;
   logic [7:0]   staged_tag_q;
   logic         staged_intact_q;
+  logic         staged_timeout_q;
 
   logic         queue_empty;
   logic         bypass_ok;
@@ -57,6 +68,8 @@
   logic         cancel;
   logic         write_now;
   logic         read_now;
+  logic         straight_waiting;
+  logic         timeout_ahead;
   logic         staged_clk;
 
   // ROUTING
@@ -64,9 +77,10 @@
   // the step has room; otherwise it takes a queue entry. The route is taken
   // on the first beat before the awaited flag is known, which keeps the flag
   // lookup out of the counters; a dropped pair gives its token or entry back
-  // after its second beat.
+  // after its second beat. An urgent time-out takes the step token of a
+  // first beat, which then takes a queue entry or waits.
   assign queue_empty = occupied_q == 7'd0;
-  assign bypass_ok = queue_empty & step_room;
+  assign bypass_ok = queue_empty & step_room & ~timeout_urgent;
   assign room = ~occupied_q[6];
   assign node_accept = bypass_ok | room;
   assign bypass = node_start & bypass_ok;
@@ -99,7 +113,7 @@
   // The entry reserved for a node still arriving is written when its second
   // beat is in, and read at the earliest one cycle later.
   assign write_now = node_ready & write_pending_q;
-  assign read_now = (occupied_q > {6'd0, write_pending_q}) & step_room & ~write_now;
+  assign read_now = (occupied_q > {6'd0, write_pending_q}) & step_room & ~write_now & ~timeout_ahead;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -177,28 +191,37 @@
   // STEP ISSUE
   // Key and state reads go out with the first beat of a straight node or
   // with the queue read of a staged one, whose data is registered in the
-  // same cycle as the staged node.
-  assign issue_read = bypass | read_now;
-  assign issue_tag = read_now ? entry_tag_q[read_pointer_q] : node_start_tag;
+  // same cycle as the staged node. A time-out follows the staged route,
+  // marked as such. While a straight node waits for its second beat the
+  // step's state registers are still its own, so a time-out goes only once
+  // that pair ends. Until it is urgent it waits for a cycle with no node
+  // start and no queue read; then it goes ahead of both.
+  assign straight_waiting = bypass_pending_q & pair_open & ~pair_ending;
+  assign timeout_ahead = timeout_urgent & ~straight_waiting;
+  assign timeout_take = timeout_valid & step_room & ~straight_waiting & (timeout_urgent | ~node_start & ~read_now);
+  assign issue_read = bypass | read_now | timeout_take;
+  assign issue_tag = read_now ? entry_tag_q[read_pointer_q] : bypass ? node_start_tag : timeout_tag;
 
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
 
@@ -225,5 +248,6 @@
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
@@ -229,6 +230,12 @@
   logic [511:0] node_beat0;
   logic [511:0] node_beat1;
   logic         dropped_event;
+  logic         timeout_valid;
+  logic         timeout_urgent;
+  logic [7:0]   timeout_tag;
+  logic         timeout_take;
+  logic         pair_open;
+  logic         pair_ending;
 
   assign read_taken = mem_req_valid & mem_req_ready;
 
@@ -237,6 +244,7 @@
     .reset(rsp_reset_q),
     .scan_en(scan_en),
     .draining(draining),
+    .cfg_read_timeout(cfg_read_timeout),
     .mem_rsp_valid(mem_rsp_valid),
     .mem_rsp_ready(mem_rsp_ready),
     .mem_rsp_data(mem_rsp_data),
@@ -253,6 +261,12 @@
     .node_intact(node_intact),
     .node_beat0(node_beat0),
     .node_beat1(node_beat1),
+    .timeout_valid(timeout_valid),
+    .timeout_urgent(timeout_urgent),
+    .timeout_tag(timeout_tag),
+    .timeout_take(timeout_take),
+    .pair_open(pair_open),
+    .pair_ending(pair_ending),
     .dropped_event(dropped_event)
   );
 
@@ -266,6 +280,7 @@
   logic         staged_compare;
   logic [7:0]   staged_tag;
   logic         staged_intact;
+  logic         staged_timeout;
   logic [3:0]   staged_levels;
   logic [127:0] staged_key;
   logic [47:0]  staged_value;
@@ -287,6 +302,12 @@
     .node_intact(node_intact),
     .node_beat0(node_beat0),
     .node_beat1(node_beat1),
+    .timeout_valid(timeout_valid),
+    .timeout_urgent(timeout_urgent),
+    .timeout_tag(timeout_tag),
+    .timeout_take(timeout_take),
+    .pair_open(pair_open),
+    .pair_ending(pair_ending),
     .step_room(step_room),
     .issue_read(issue_read),
     .token_return(token_return),
@@ -296,6 +317,7 @@
     .staged_compare(staged_compare),
     .staged_tag(staged_tag),
     .staged_intact(staged_intact),
+    .staged_timeout(staged_timeout),
     .staged_levels(staged_levels),
     .staged_key(staged_key),
     .staged_value(staged_value),
@@ -339,6 +361,7 @@
     .node_beat1(node_beat1),
     .staged_tag(staged_tag),
     .staged_intact(staged_intact),
+    .staged_timeout(staged_timeout),
     .staged_levels(staged_levels),
     .staged_key(staged_key),
     .staged_value(staged_value),
@@ -438,8 +461,8 @@
   // STATUS AND EVENTS
   logic       core_in_reset_q;
   logic       core_draining_q;
-  logic [4:0] event_now_q;
-  logic [4:0] event_previous_q;
+  logic [5:0] event_now_q;
+  logic [5:0] event_previous_q;
 
   always_ff @(posedge clk) begin
     core_in_reset_q <= status_reset_q;
@@ -454,6 +477,7 @@
     event_now_q[2] <= read_taken;
     event_now_q[3] <= check_fail_event;
     event_now_q[4] <= dropped_event;
+    event_now_q[5] <= result_push & (result_status == 3'd6);
     event_previous_q <= event_now_q;
   end
 
@@ -485,6 +509,7 @@
     .cfg_hop_limit(cfg_hop_limit),
     .cfg_retry_limit(cfg_retry_limit),
     .cfg_reset_drain(cfg_reset_drain),
+    .cfg_read_timeout(cfg_read_timeout),
     .cfg_window_base(cfg_window_base),
     .cfg_window_limit(cfg_window_limit),
     .cfg_window_enable(cfg_window_enable),
