// Response intake: response buffer, beat pairing, CRC stage and the awaited-read flags.
module margam_rsp_intake (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         draining,
  input  logic [15:0]  cfg_read_timeout,

  // Memory response port
  input  logic         mem_rsp_valid,
  output logic         mem_rsp_ready,
  input  logic [511:0] mem_rsp_data,
  input  logic [7:0]   mem_rsp_tag,
  input  logic         mem_rsp_err,

  // Reads taken on the memory request port
  input  logic         read_taken_valid,
  input  logic [7:0]   read_taken_tag,

  // Node hand-over to staging
  input  logic         node_accept,
  output logic         node_start,
  output logic [7:0]   node_start_tag,
  output logic         node_ready,
  output logic         node_dropped,
  output logic [7:0]   node_tag,
  output logic         node_intact,
  output logic [511:0] node_beat0,
  output logic [511:0] node_beat1,

  // Time-outs handed to staging
  output logic         timeout_valid,
  output logic         timeout_urgent,
  output logic [7:0]   timeout_tag,
  input  logic         timeout_take,
  output logic         pair_open,
  output logic         pair_ending,

  output logic         dropped_event
);

  localparam int TRANSFER_WIDTH = 522;

  logic                      port_take;
  logic                      buffer_ready_q;
  logic [1:0]                buffer_count_q;
  logic [1:0]                buffer_count_next;
  logic                      write_pointer_q;
  logic                      read_pointer_q;
  logic [TRANSFER_WIDTH-1:0] buffer_q [2];
  logic                      head_valid;
  logic [TRANSFER_WIDTH-1:0] head_transfer;
  logic                      head_drain;
  logic                      head_err;
  logic [7:0]                head_tag;
  logic [511:0]              head_data;
  logic [31:0]               head_crc;
  logic                      head_trusted;
  logic                      head_ends_pair;
  logic                      head_ready;
  logic                      head_exit;
  logic                      head_awaited;
  logic                      first_exit;
  logic                      second_exit;
  logic                      beat0_exit;
  logic                      beat1_exit;
  logic                      second_seen;
  logic                      pair_close;
  logic                      pair_closed;
  logic                      second_beat_q;
  logic                      lone_q;
  logic                      pair_drained_q;
  logic                      pair_dropped_q;
  logic [7:0]                shadow_tag_q [2];
  logic [1:0]                shadow_seen_q;
  logic [255:0]              awaiting_q;
  logic                      arrived_q;
  logic [7:0]                arrived_tag_q;
  logic [31:0]               crc_q;
  logic                      crc0_good_q;
  logic [7:0]                tag0_q;
  logic [7:0]                tag1_q;
  logic                      err0_q;
  logic                      err1_q;
  logic                      node_ready_q;
  logic                      node_dropped_q;
  logic                      node_closed_q;
  logic [511:0]              beat0_q;
  logic [511:0]              beat1_q;
  logic                      beat0_clk;
  logic                      beat1_clk;
  logic                      counted;
  logic                      visit;
  logic                      wrap;
  logic                      aging_wrap;
  logic [7:0]                step_last_load;
  logic [7:0]                step_last_q;
  logic [7:0]                step_count_q;
  logic                      step_end_q;
  logic                      moving_q;
  logic [7:0]                sweep_pointer_q;
  logic [7:0]                sweep_pointer_next;
  logic                      pointer_last_q;
  logic [255:0]              phase_q;
  logic [255:0]              issue_hit;
  logic [255:0]              clear_hit;
  logic [255:0]              visit_hit;
  logic                      visited_awaited_q;
  logic                      visited_phase_q;
  logic                      visit_move_q;
  logic                      visit_expire_q;
  logic                      visit_end_q;
  logic [7:0]                written_pointer;
  logic [1:0]                entry_valid;
  logic                      answered;
  logic                      timing_out;
  logic                      visit_write;
  logic [15:0]               visit_row;
  logic [15:0]               visit_column;
  logic                      offer_load;
  logic                      offer_valid_q;
  logic [7:0]                offer_tag_q;
  logic [3:0]                offer_wait_q;
  logic                      offer_urgent_q;
  logic                      pair_aged_q;
  logic                      pair_expired;

  // RESPONSE BUFFER
  // Two entries with pointers, so that the pairing decision steers only the
  // pointers and not the enables of every data flop. Each transfer carries
  // its drain mark. The port and the head close in the first cycle of reset,
  // so that no transfer is taken while the logic behind the port is in reset.
  assign mem_rsp_ready = buffer_ready_q & ~reset;
  assign port_take = mem_rsp_valid & mem_rsp_ready;
  assign buffer_count_next = buffer_count_q + {1'b0, port_take} - {1'b0, head_exit};

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_ready_q <= 1'b0;
      buffer_count_q <= 2'd0;
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
    end else begin
      buffer_ready_q <= buffer_count_next != 2'd2;
      buffer_count_q <= buffer_count_next;
      if (port_take) begin
        write_pointer_q <= ~write_pointer_q;
      end
      if (head_exit) begin
        read_pointer_q <= ~read_pointer_q;
      end
    end
  end

  // The free entry under the write pointer follows the port, and the take
  // moves the pointer past it, so mem_rsp_valid reaches none of the 1,044
  // data enables. An entry is free whenever the buffer is ready.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (buffer_ready_q && write_pointer_q == 1'(k)) begin
        buffer_q[k] <= {draining, mem_rsp_err, mem_rsp_tag, mem_rsp_data};
      end
    end
  end

  assign head_valid = (buffer_count_q != 2'd0) & ~reset;
  assign head_transfer = buffer_q[read_pointer_q];
  assign head_drain = head_transfer[521];
  assign head_err = head_transfer[520];
  assign head_tag = head_transfer[519:512];
  assign head_data = head_transfer[511:0];

  // PAIRING
  // Transfers pair in arrival order, but only a trusted transfer, one with no
  // error and a passing CRC, is taken at its beat number. A trusted beat 0
  // never ends a pair: the held first transfer is closed alone, in a cycle of
  // its own, and the beat 0 begins the next pair. A trusted beat 1 that
  // begins a pair is closed alone in the next cycle. A pair begun in the
  // drain and still open once the drain is over and the buffer is empty is
  // closed too.
  margam_crc32c u_crc (
    .data(head_data[511:32]),
    .crc(head_crc)
  );

  assign head_trusted = ~head_err & (head_crc == head_data[31:0]);
  assign head_ends_pair = ~(head_trusted & ~head_data[64]) & ~lone_q;

  // A first beat leaves only when staging or the step has room for its node;
  // every other transfer leaves at once.
  assign head_ready = second_beat_q ? head_ends_pair : head_drain | node_accept;
  assign head_exit = head_valid & head_ready;
  assign first_exit = head_valid & ~second_beat_q & (head_drain | node_accept);
  assign second_exit = head_valid & second_beat_q & head_ends_pair;
  assign beat0_exit = first_exit & ~head_drain;
  assign beat1_exit = second_exit & ~pair_drained_q;
  assign second_seen = head_valid & second_beat_q & ~pair_drained_q;
  assign pair_close = second_beat_q & (lone_q
                                       | head_valid & ~head_ends_pair
                                       | pair_drained_q & ~draining & ~head_valid
                                       | pair_expired);
  assign pair_closed = pair_close & ~pair_drained_q;
  assign head_awaited = awaiting_q[head_tag] & ~shadow_seen_q[read_pointer_q];

  always_ff @(posedge clk) begin
    if (reset) begin
      second_beat_q <= 1'b0;
    end else if (first_exit) begin
      second_beat_q <= 1'b1;
    end else if (second_exit | pair_close) begin
      second_beat_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (first_exit) begin
      lone_q <= head_trusted & head_data[64];
      pair_drained_q <= head_drain;
      tag0_q <= head_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (beat0_exit) begin
      pair_dropped_q <= ~head_awaited;
    end
  end

  assign node_start = beat0_exit;
  assign node_start_tag = head_tag;

  assign dropped_event = head_exit & (head_drain | second_beat_q & pair_drained_q)
                       | beat0_exit & ~head_awaited
                       | beat1_exit & pair_dropped_q;

  // SWEEP
  // Time counts only in cycles where the port is ready, so the engine's own
  // back-pressure never times a read out. The last counted cycle of each
  // step visits the context under the pointer. Step length and the moving
  // flag are loaded at the wrap, so a whole sweep runs on one value.
  assign counted = mem_rsp_ready;
  assign visit = counted & step_end_q;
  assign wrap = visit & pointer_last_q;
  assign aging_wrap = wrap & moving_q;
  assign step_last_load = (cfg_read_timeout == 16'd0) ? 8'd0 : 8'((cfg_read_timeout - 16'd1) >> 8);

  always_ff @(posedge clk) begin
    if (reset | wrap) begin
      step_last_q <= step_last_load;
      moving_q <= cfg_read_timeout != 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | wrap) begin
      step_count_q <= step_last_load;
      step_end_q <= step_last_load == 8'd0;
    end else if (visit) begin
      step_count_q <= step_last_q;
      step_end_q <= step_last_q == 8'd0;
    end else if (counted) begin
      step_count_q <= step_count_q - 8'd1;
      step_end_q <= step_count_q == 8'd1;
    end
  end

  assign sweep_pointer_next = sweep_pointer_q + {7'd0, visit};

  // The wrap is flagged a step ahead, since it closes an aged pair
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_pointer_q <= 8'd0;
      pointer_last_q <= 1'b0;
    end else begin
      sweep_pointer_q <= sweep_pointer_next;
      if (visit) begin
        pointer_last_q <= sweep_pointer_q == 8'd254;
      end
    end
  end

  // VISITS
  // The pointed context's flags are read through one multiplexer a cycle
  // ahead. A read taken for that context in the same cycle is folded in. A
  // clear is not: each context steps from its own flags, and a timed-out
  // context is never cleared in the cycle before its next visit.
  always_ff @(posedge clk) begin
    if (reset) begin
      visited_awaited_q <= 1'b0;
      visited_phase_q <= 1'b0;
    end else if (read_taken_valid && read_taken_tag == sweep_pointer_next) begin
      visited_awaited_q <= 1'b1;
      visited_phase_q <= 1'b0;
    end else begin
      visited_awaited_q <= awaiting_q[sweep_pointer_next];
      visited_phase_q <= phase_q[sweep_pointer_next];
    end
  end

  // The visit is decided in the counted cycle that ends the step and
  // written to the flags in the next cycle, so that the port's path ends at
  // a few registers and not at the 256 flags. Only a transfer marked beat 0
  // answers, at the port, in either buffer entry or as the pending clear.
  // Entry validity comes from the write pointer, which keeps these loads off
  // the read pointer's path through the CRC.
  assign entry_valid[0] = buffer_count_q[1] | (buffer_count_q[0] & write_pointer_q);
  assign entry_valid[1] = buffer_count_q[1] | (buffer_count_q[0] & ~write_pointer_q);
  assign answered = port_take & ~mem_rsp_data[64] & (mem_rsp_tag == sweep_pointer_q)
                  | entry_valid[0] & ~buffer_q[0][64] & (shadow_tag_q[0] == sweep_pointer_q)
                  | entry_valid[1] & ~buffer_q[1][64] & (shadow_tag_q[1] == sweep_pointer_q)
                  | arrived_q & (arrived_tag_q == sweep_pointer_q);

  assign timing_out = visit & moving_q & visited_awaited_q & visited_phase_q & ~answered;
  assign offer_load = visit & ~visited_awaited_q & visited_phase_q & ~offer_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      visit_move_q <= 1'b0;
      visit_expire_q <= 1'b0;
      visit_end_q <= 1'b0;
    end else begin
      visit_move_q <= visit & moving_q & visited_awaited_q & ~visited_phase_q;
      visit_expire_q <= timing_out;
      visit_end_q <= offer_load;
    end
  end

  // Write decode, one step behind the pointer
  assign visit_write = visit_move_q | visit_expire_q | visit_end_q;
  assign written_pointer = sweep_pointer_q - 8'd1;

  for (genvar k = 0; k < 16; k++) begin : g_visit_decode
    assign visit_row[k] = visit_write & (written_pointer[7:4] == 4'(k));
    assign visit_column[k] = written_pointer[3:0] == 4'(k);
  end

  // AWAITED READS
  // A read is awaited from its request transfer until its pair arrives. The
  // flag is cleared one cycle after the first beat leaves, which keeps the
  // flag lookup away from the 256 flag updates; the second beat comes in
  // between, so no first beat sees the stale flag.
  always_ff @(posedge clk) begin
    if (reset) begin
      arrived_q <= 1'b0;
    end else begin
      arrived_q <= beat0_exit & head_awaited;
    end
  end

  always_ff @(posedge clk) begin
    if (beat0_exit) begin
      arrived_tag_q <= head_tag;
    end
  end

  // Awaited and phase go from awaited in the issue sweep (1, 0) to awaited
  // after one visit (1, 1), timed out (0, 1) and idle (0, 0), one step at
  // each visit that the outcome allows. A read is taken only for an idle
  // context, whose phase is already 0.
  for (genvar i = 0; i < 256; i++) begin : g_context
    assign issue_hit[i] = read_taken_valid & (read_taken_tag == 8'(i));
    assign clear_hit[i] = arrived_q & (arrived_tag_q == 8'(i));
    assign visit_hit[i] = visit_row[i / 16] & visit_column[i % 16];
  end

  always_ff @(posedge clk) begin
    awaiting_q <= ~{256{reset}} & (issue_hit | awaiting_q & ~clear_hit & ~(visit_hit & phase_q));
    phase_q <= ~{256{reset}} & ~clear_hit & (visit_hit & awaiting_q | ~visit_hit & phase_q);
  end

  // OFFER
  // The visit that ends a time-out hands its tag to staging here. After 16
  // cycles of waiting the offer is urgent and goes ahead of the nodes.
  always_ff @(posedge clk) begin
    if (reset) begin
      offer_valid_q <= 1'b0;
    end else if (offer_load) begin
      offer_valid_q <= 1'b1;
    end else if (timeout_take) begin
      offer_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (offer_load) begin
      offer_tag_q <= sweep_pointer_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | ~offer_valid_q | timeout_take) begin
      offer_wait_q <= 4'd0;
      offer_urgent_q <= 1'b0;
    end else begin
      offer_wait_q <= offer_wait_q + 4'd1;
      offer_urgent_q <= offer_urgent_q | (offer_wait_q == 4'd15);
    end
  end

  assign timeout_valid = offer_valid_q;
  assign timeout_urgent = offer_urgent_q;
  assign timeout_tag = offer_tag_q;

  // OPEN PAIR AGE
  // A pair still open at the second wrap after it began, with nothing
  // behind it, is closed alone, so a lost second beat cannot hold staging.
  // With READ_TIMEOUT 0 in force the wrap ages nothing.
  always_ff @(posedge clk) begin
    if (reset | first_exit) begin
      pair_aged_q <= 1'b0;
    end else if (aging_wrap & second_beat_q) begin
      pair_aged_q <= 1'b1;
    end
  end

  assign pair_expired = aging_wrap & pair_aged_q & ~pair_drained_q & ~head_valid;

  // Pair state for staging, which moves a straight node that still waits for
  // its second beat into the queue when a time-out is offered
  assign pair_open = second_beat_q;
  assign pair_ending = second_beat_q & ~pair_drained_q & (head_valid | lone_q | pair_expired);

  // A pair is judged by the flags of the cycle in which its first transfer
  // was taken at the port. These tags follow the buffer's entries and note a
  // read taken for the same tag while the transfer waits in the buffer, so
  // such a pair is still dropped. They also note a time-out of the tag,
  // whose awaited flag clears only a cycle after the visit.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (buffer_ready_q && write_pointer_q == 1'(k)) begin
        shadow_tag_q[k] <= mem_rsp_tag;
        shadow_seen_q[k] <= read_taken_valid & (read_taken_tag == mem_rsp_tag)
                          | timing_out & (mem_rsp_tag == sweep_pointer_q);
      end else if (read_taken_valid && read_taken_tag == shadow_tag_q[k]
                   || timing_out && shadow_tag_q[k] == sweep_pointer_q) begin
        shadow_seen_q[k] <= 1'b1;
      end
    end
  end

  // CRC STAGE
  // The second beat's registers load whenever a transfer stands in second
  // place, so that the pairing decision, which waits for the CRC, steers
  // none of their enables. A transfer that does not end the pair closes it
  // as a failed node, and what it loaded is never used.
  always_ff @(posedge clk) begin
    if (beat0_exit | second_seen) begin
      crc_q <= head_crc;
    end
  end

  always_ff @(posedge clk) begin
    if (beat0_exit) begin
      err0_q <= head_err;
    end
  end

  always_ff @(posedge clk) begin
    if (second_seen) begin
      tag1_q <= head_tag;
      err1_q <= head_err;
      crc0_good_q <= crc_q == beat0_q[31:0];
    end
  end

  // BEAT REGISTERS
  margam_clock_gate u_beat0_gate (
    .clk(clk),
    .enable(beat0_exit & head_awaited),
    .test_enable(scan_en),
    .gated_clk(beat0_clk)
  );

  always_ff @(posedge beat0_clk) begin
    beat0_q <= head_data;
  end

  margam_clock_gate u_beat1_gate (
    .clk(clk),
    .enable(second_seen & ~pair_dropped_q),
    .test_enable(scan_en),
    .gated_clk(beat1_clk)
  );

  always_ff @(posedge beat1_clk) begin
    beat1_q <= head_data;
  end

  // A dropped pair tells staging in the cycle where a kept one would be
  // ready. A pair closed alone reaches staging as a node that fails its
  // checks.
  always_ff @(posedge clk) begin
    if (reset) begin
      node_ready_q <= 1'b0;
      node_dropped_q <= 1'b0;
      node_closed_q <= 1'b0;
    end else begin
      node_ready_q <= (beat1_exit | pair_closed) & ~pair_dropped_q;
      node_dropped_q <= (beat1_exit | pair_closed) & pair_dropped_q;
      node_closed_q <= pair_closed;
    end
  end

  // NODE CHECKS
  // Everything but the node address, which needs the context state.
  assign node_intact = crc0_good_q
                     & (crc_q == beat1_q[31:0])
                     & ~beat0_q[64]
                     & beat1_q[64]
                     & (beat0_q[63:32] == beat1_q[63:32])
                     & ~err0_q
                     & ~err1_q
                     & (tag0_q == tag1_q)
                     & ~node_closed_q;

  assign node_ready = node_ready_q;
  assign node_dropped = node_dropped_q;
  assign node_tag = tag0_q;
  assign node_beat0 = beat0_q;
  assign node_beat1 = beat1_q;

endmodule
