// Node staging queue of 64 entries with the straight path into the step.
module margam_staging (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         scan_en,

  // Nodes from the response intake
  input  logic         node_start,
  input  logic [7:0]   node_start_tag,
  output logic         node_accept,
  input  logic         node_ready,
  input  logic         node_dropped,
  input  logic [7:0]   node_tag,
  input  logic         node_intact,
  input  logic [511:0] node_beat0,
  input  logic [511:0] node_beat1,

  // Time-outs from the response intake
  input  logic         timeout_valid,
  input  logic         timeout_urgent,
  input  logic [7:0]   timeout_tag,
  output logic         timeout_take,
  input  logic         pair_open,
  input  logic         pair_ending,

  // Step
  input  logic         step_room,
  output logic         issue_read,
  output logic         token_return,
  output logic [7:0]   issue_tag,
  output logic         bypass_compare,
  output logic         staged_next,
  output logic         staged_compare,
  output logic [7:0]   staged_tag,
  output logic         staged_intact,
  output logic         staged_timeout,
  output logic [3:0]   staged_levels,
  output logic [127:0] staged_key,
  output logic [47:0]  staged_value,
  output logic [40:0]  staged_address,
  output logic [575:0] staged_pointers,

  output logic         staging_empty
);

  logic [6:0]   occupied_q;
  logic         write_pending_q;
  logic         bypass_pending_q;
  logic         diverted_q;        // the reserved entry is a straight node's, beat 1 still to come
  logic [5:0]   write_pointer_q;
  logic [5:0]   read_pointer_q;
  logic [7:0]   entry_tag_q [64];
  logic [63:0]  entry_intact_q;
  logic         read_done_q;
  logic [7:0]   read_tag_q;
  logic         read_intact_q;
  logic         read_timeout_q;
  logic         staged_valid_q;
  logic [7:0]   staged_tag_q;
  logic         staged_intact_q;
  logic         staged_timeout_q;

  logic         queue_empty;
  logic         bypass_ok;
  logic         room;
  logic         bypass;
  logic         reserve;
  logic         cancel;
  logic         write_now;
  logic         read_now;
  logic         straight_waiting;
  logic         divert;
  logic         timeout_ahead;
  logic         staged_clk;

  // ROUTING
  // A node goes straight to the step when nothing is queued ahead of it and
  // the step has room; otherwise it takes a queue entry. The route is taken
  // on the first beat before the awaited flag is known, which keeps the flag
  // lookup out of the counters; a dropped pair gives its token or entry back
  // after its second beat. An urgent time-out takes the step token of a
  // first beat, which then takes a queue entry or waits.
  assign queue_empty = occupied_q == 7'd0;
  assign bypass_ok = queue_empty & step_room & ~timeout_urgent;
  assign room = ~occupied_q[6];
  assign node_accept = bypass_ok | room;
  assign bypass = node_start & bypass_ok;
  assign reserve = node_start & ~bypass_ok;
  assign cancel = node_dropped & write_pending_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      bypass_pending_q <= 1'b0;
      write_pending_q <= 1'b0;
    end else begin
      if (bypass) begin
        bypass_pending_q <= 1'b1;
      end else if (node_ready | node_dropped | divert) begin
        bypass_pending_q <= 1'b0;
      end
      if (reserve | divert) begin
        write_pending_q <= 1'b1;
      end else if (node_ready | node_dropped) begin
        write_pending_q <= 1'b0;
      end
    end
  end

  assign bypass_compare = node_ready & bypass_pending_q;
  assign token_return = node_dropped & bypass_pending_q | divert;

  // Starts wait while staging holds a node. The entry of a diverted straight
  // node counts only once its second beat is in, as a straight node does not
  // hold starts back; otherwise a lost beat 1 under READ_TIMEOUT 0 would stop
  // every start, and with it the transfer that would close the pair.
  always_ff @(posedge clk) begin
    if (reset) begin
      diverted_q <= 1'b0;
    end else if (divert) begin
      diverted_q <= 1'b1;
    end else if (node_ready | node_dropped) begin
      diverted_q <= 1'b0;
    end
  end

  assign staging_empty = occupied_q == {6'd0, diverted_q & ~node_ready};

  // QUEUE
  // The entry reserved for a node still arriving is written when its second
  // beat is in, and read at the earliest one cycle later.
  assign write_now = node_ready & write_pending_q;
  assign read_now = (occupied_q > {6'd0, write_pending_q}) & step_room & ~write_now & ~timeout_ahead;

  always_ff @(posedge clk) begin
    if (reset) begin
      occupied_q <= 7'd0;
      write_pointer_q <= 6'd0;
      read_pointer_q <= 6'd0;
    end else begin
      occupied_q <= occupied_q + {6'd0, reserve | divert} - {6'd0, read_now} - {6'd0, cancel};
      if (write_now) begin
        write_pointer_q <= write_pointer_q + 6'd1;
      end
      if (read_now) begin
        read_pointer_q <= read_pointer_q + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      entry_tag_q[write_pointer_q] <= node_tag;
      entry_intact_q[write_pointer_q] <= node_intact;
    end
  end

  // STAGING MEMORIES
  logic         ram_chip_enable;
  logic [5:0]   ram_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] ram_data [4];  // CRC, version and reserved bits are not read back
  /* verilator lint_on UNUSEDSIGNAL */

  assign ram_chip_enable = write_now | read_now;
  assign ram_address = write_now ? write_pointer_q : read_pointer_q;

  margam_sram_64x256 u_stage_ram0 (
    .clk(clk),
    .test_mode(test_mode),
    .chip_enable(ram_chip_enable),
    .write_enable(write_now),
    .address(ram_address),
    .write_data(node_beat0[255:0]),
    .read_data(ram_data[0])
  );

  margam_sram_64x256 u_stage_ram1 (
    .clk(clk),
    .test_mode(test_mode),
    .chip_enable(ram_chip_enable),
    .write_enable(write_now),
    .address(ram_address),
    .write_data(node_beat0[511:256]),
    .read_data(ram_data[1])
  );

  margam_sram_64x256 u_stage_ram2 (
    .clk(clk),
    .test_mode(test_mode),
    .chip_enable(ram_chip_enable),
    .write_enable(write_now),
    .address(ram_address),
    .write_data(node_beat1[255:0]),
    .read_data(ram_data[2])
  );

  margam_sram_64x256 u_stage_ram3 (
    .clk(clk),
    .test_mode(test_mode),
    .chip_enable(ram_chip_enable),
    .write_enable(write_now),
    .address(ram_address),
    .write_data(node_beat1[511:256]),
    .read_data(ram_data[3])
  );

  // STEP ISSUE
  // Key and state reads go out with the first beat of a straight node or
  // with the queue read of a staged one, whose data is registered in the
  // same cycle as the staged node. A time-out follows the staged route,
  // marked as such. Until it is urgent it waits for a cycle with no node
  // start and no queue read; then it goes ahead of both.
  // A straight node that waits for its second beat holds the step's key and
  // state registers, and that beat may never come while READ_TIMEOUT 0 ages
  // no pair. A time-out therefore takes over its token and its reads, and
  // the node takes a queue entry instead. The queue is empty while a
  // straight pair is open, so the entry is always free.
  assign straight_waiting = bypass_pending_q & pair_open & ~pair_ending;
  assign divert = timeout_valid & straight_waiting;
  assign timeout_ahead = timeout_urgent & ~straight_waiting;
  assign timeout_take = timeout_valid & (straight_waiting | step_room & (timeout_urgent | ~node_start & ~read_now));
  assign issue_read = bypass | read_now | timeout_take;
  assign issue_tag = read_now ? entry_tag_q[read_pointer_q] : bypass ? node_start_tag : timeout_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_done_q <= 1'b0;
      staged_valid_q <= 1'b0;
    end else begin
      read_done_q <= read_now | timeout_take;
      staged_valid_q <= read_done_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now | timeout_take) begin
      read_tag_q <= read_now ? entry_tag_q[read_pointer_q] : timeout_tag;
      read_intact_q <= read_now & entry_intact_q[read_pointer_q];
      read_timeout_q <= ~read_now;
    end
    if (read_done_q) begin
      staged_tag_q <= read_tag_q;
      staged_intact_q <= read_intact_q;
      staged_timeout_q <= read_timeout_q;
    end
  end

  // STAGED NODE REGISTERS
  // Only the fields that the step uses are kept; the checks were made on the
  // way in.
  margam_clock_gate u_staged_gate (
    .clk(clk),
    .enable(read_done_q),
    .test_enable(scan_en),
    .gated_clk(staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_levels <= ram_data[0][71:68];
    staged_key <= ram_data[0][207:80];
    staged_value <= ram_data[0][255:208];
    staged_pointers[239:0] <= ram_data[1][239:0];
    staged_address <= ram_data[2][127:87];
    staged_pointers[575:240] <= {ram_data[3][207:0], ram_data[2][255:128]};
  end

  assign staged_next = read_done_q;
  assign staged_compare = staged_valid_q;
  assign staged_tag = staged_tag_q;
  assign staged_intact = staged_intact_q;
  assign staged_timeout = staged_timeout_q;

endmodule
