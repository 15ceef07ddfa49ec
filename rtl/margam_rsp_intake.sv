// Response intake: response skid, beat pairing, CRC stage and the awaited-read flags.
module margam_rsp_intake (
  input  logic         clk,
  input  logic         reset,
  input  logic         power_up_reset,
  input  logic         scan_en,
  input  logic         draining,
  output logic         drain_pair_open,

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

  output logic         dropped_event
);

  localparam int TRANSFER_WIDTH = 522;

  logic                      head_valid;
  logic [TRANSFER_WIDTH-1:0] head_transfer;
  logic                      head_drain;
  logic                      head_err;
  logic [7:0]                head_tag;
  logic [511:0]              head_data;
  logic                      head_ready;
  logic                      head_exit;
  logic                      beat0_exit;
  logic                      beat1_exit;
  logic                      head_awaited;
  logic [7:0]                shadow_tag_q [2];
  logic [1:0]                shadow_seen_q;
  logic                      shadow_write_q;
  logic                      shadow_read_q;
  logic [31:0]               head_crc;

  logic                      port_second_q;
  logic                      port_pair_drained_q;
  logic                      port_take;
  logic                      drain_mark;
  logic                      second_beat_q;
  logic                      pair_dropped_q;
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
  logic [511:0]              beat0_q;
  logic [511:0]              beat1_q;
  logic                      beat0_clk;
  logic                      beat1_clk;

  // PORT PAIRING
  // The port's beat parity survives a core reset, because the fabric still
  // owes the second beat of a pair whose first beat was taken before it.
  // Only both resets together clear it, as at power-up. During the drain a
  // transfer without an error also takes the parity from its beat number.
  // A pair begun in the drain is dropped whole, so the drain ends on a pair
  // boundary.
  assign port_take = mem_rsp_valid & mem_rsp_ready;
  assign drain_pair_open = port_second_q & port_pair_drained_q;
  assign drain_mark = draining | drain_pair_open;

  always_ff @(posedge clk) begin
    if (power_up_reset) begin
      port_second_q <= 1'b0;
    end else if (port_take) begin
      if (draining & ~mem_rsp_err) begin
        port_second_q <= ~mem_rsp_data[64];
      end else begin
        port_second_q <= ~port_second_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_pair_drained_q <= 1'b0;
    end else if (port_take) begin
      port_pair_drained_q <= drain_mark;
    end
  end

  // RESPONSE SKID
  // Each transfer carries its drain mark.
  margam_skid #(
    .WIDTH(TRANSFER_WIDTH)
  ) u_response_skid (
    .clk(clk),
    .reset(reset),
    .in_valid(mem_rsp_valid),
    .in_ready(mem_rsp_ready),
    .in_data({drain_mark, mem_rsp_err, mem_rsp_tag, mem_rsp_data}),
    .out_valid(head_valid),
    .out_ready(head_ready),
    .out_data(head_transfer)
  );

  assign head_drain = head_transfer[521];
  assign head_err = head_transfer[520];
  assign head_tag = head_transfer[519:512];
  assign head_data = head_transfer[511:0];

  // PAIRING
  // A first beat leaves only when staging or the step has room for its node;
  // every other transfer leaves at once.
  assign head_ready = head_drain | second_beat_q | node_accept;
  assign head_exit = head_valid & head_ready;
  assign beat0_exit = head_exit & ~head_drain & ~second_beat_q;
  assign beat1_exit = head_exit & ~head_drain & second_beat_q;
  assign head_awaited = awaiting_q[head_tag] & ~shadow_seen_q[shadow_read_q];

  always_ff @(posedge clk) begin
    if (reset) begin
      second_beat_q <= 1'b0;
    end else if (head_exit) begin
      second_beat_q <= ~head_drain & ~second_beat_q;
    end
  end

  always_ff @(posedge clk) begin
    if (beat0_exit) begin
      pair_dropped_q <= ~head_awaited;
    end
  end

  assign node_start = beat0_exit;
  assign node_start_tag = head_tag;

  assign dropped_event = head_drain & head_exit
                       | beat0_exit & ~head_awaited
                       | beat1_exit & pair_dropped_q;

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

  always_ff @(posedge clk) begin
    if (reset) begin
      awaiting_q <= '0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (read_taken_valid && read_taken_tag == 8'(i)) begin
          awaiting_q[i] <= 1'b1;
        end else if (arrived_q && arrived_tag_q == 8'(i)) begin
          awaiting_q[i] <= 1'b0;
        end
      end
    end
  end

  // A pair is judged by the flags of the cycle in which its first transfer
  // was taken at the port. These tags follow the skid's entries and note a
  // read taken for the same tag while the transfer waits in the skid, so
  // such a pair is still dropped.
  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_write_q <= 1'b0;
      shadow_read_q <= 1'b0;
    end else begin
      if (port_take) begin
        shadow_write_q <= ~shadow_write_q;
      end
      if (head_exit) begin
        shadow_read_q <= ~shadow_read_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (port_take && shadow_write_q == 1'(k)) begin
        shadow_tag_q[k] <= mem_rsp_tag;
        shadow_seen_q[k] <= read_taken_valid & (read_taken_tag == mem_rsp_tag);
      end else if (read_taken_valid && read_taken_tag == shadow_tag_q[k]) begin
        shadow_seen_q[k] <= 1'b1;
      end
    end
  end

  // CRC STAGE
  margam_crc32c u_crc (
    .data(head_data[511:32]),
    .crc(head_crc)
  );

  always_ff @(posedge clk) begin
    if (beat0_exit | beat1_exit) begin
      crc_q <= head_crc;
    end
  end

  always_ff @(posedge clk) begin
    if (beat0_exit) begin
      tag0_q <= head_tag;
      err0_q <= head_err;
    end
  end

  always_ff @(posedge clk) begin
    if (beat1_exit) begin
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
    .enable(beat1_exit & ~pair_dropped_q),
    .test_enable(scan_en),
    .gated_clk(beat1_clk)
  );

  always_ff @(posedge beat1_clk) begin
    beat1_q <= head_data;
  end

  // A dropped pair tells staging in the cycle where a kept one would be ready
  always_ff @(posedge clk) begin
    if (reset) begin
      node_ready_q <= 1'b0;
      node_dropped_q <= 1'b0;
    end else begin
      node_ready_q <= beat1_exit & ~pair_dropped_q;
      node_dropped_q <= beat1_exit & pair_dropped_q;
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
                     & (tag0_q == tag1_q);

  assign node_ready = node_ready_q;
  assign node_dropped = node_dropped_q;
  assign node_tag = tag0_q;
  assign node_beat0 = beat0_q;
  assign node_beat1 = beat1_q;

endmodule
