// Lookup command intake with the in-flight flags of the 256 contexts.
module margam_host_intake (
  input  logic         clk,
  input  logic         reset,
  input  logic         cfg_enable,
  input  logic         draining,

  // Host command port
  input  logic         host_cmd_valid,
  output logic         host_cmd_ready,
  input  logic [127:0] host_cmd_key,
  input  logic [5:0]   host_cmd_list,
  input  logic [7:0]   host_cmd_tag,

  // Hand-over to the start pipeline
  output logic         start_valid,
  input  logic         start_ready,
  output logic [127:0] start_key,
  output logic [5:0]   start_list,
  output logic [7:0]   start_tag,

  // Results taken on the host port
  input  logic         taken_valid,
  input  logic [7:0]   taken_tag
);

  localparam int COMMAND_WIDTH = 142;

  logic                     ready_q;
  logic [1:0]               occupancy_q;
  logic [1:0]               occupancy_next;
  logic                     push;
  logic                     pop;
  logic                     head_valid;
  logic [COMMAND_WIDTH-1:0] head_data;
  logic [255:0]             in_flight_q;
  logic                     started_q;
  logic [7:0]               started_tag_q;
  logic                     head_blocked;

  // COMMAND SKID
  // The port ready comes from a flop of its own, so that ENABLE and the drain
  // can hold it low without a gate after the skid's ready flop. The reset gate
  // closes the port in the first cycle of reset, before that flop clears.
  assign host_cmd_ready = ready_q & ~reset;
  assign push = host_cmd_valid & host_cmd_ready;

  margam_skid #(
    .WIDTH(COMMAND_WIDTH)
  ) u_command_skid (
    .clk(clk),
    .reset(reset),
    .in_valid(push),
    /* verilator lint_off PINCONNECTEMPTY */
    .in_ready(),
    /* verilator lint_on PINCONNECTEMPTY */
    .in_data({host_cmd_key, host_cmd_list, host_cmd_tag}),
    .out_valid(head_valid),
    .out_ready(pop),
    .out_data(head_data)
  );

  assign occupancy_next = occupancy_q + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy_q <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      occupancy_q <= occupancy_next;
      ready_q <= cfg_enable & ~draining & (occupancy_next != 2'd2);
    end
  end

  // HEAD OF THE QUEUE
  assign start_key = head_data[141:14];
  assign start_list = head_data[13:8];
  assign start_tag = head_data[7:0];

  // A command whose tag is still in flight stays at the head and blocks the
  // commands behind it. The flag of a command that has just left is set one
  // cycle later, so its tag is compared directly meanwhile; this keeps the
  // flag lookup away from the 256 flag updates.
  assign head_blocked = in_flight_q[start_tag] | (started_q & (started_tag_q == start_tag));
  assign start_valid = head_valid & ~head_blocked;
  assign pop = start_valid & start_ready;

  // IN-FLIGHT FLAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      started_q <= 1'b0;
    end else begin
      started_q <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      started_tag_q <= start_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight_q <= '0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (started_q && started_tag_q == 8'(i)) begin
          in_flight_q[i] <= 1'b1;
        end else if (taken_valid && taken_tag == 8'(i)) begin
          in_flight_q[i] <= 1'b0;
        end
      end
    end
  end

endmodule
