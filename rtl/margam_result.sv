// Result queue of eight entries ahead of the host result port skid.
module margam_result (
  input  logic        clk,
  input  logic        reset,

  input  logic        push_valid,
  input  logic [47:0] push_value,
  input  logic [2:0]  push_status,
  input  logic [11:0] push_hops,
  input  logic [7:0]  push_tag,
  output logic [3:0]  free_entries,

  output logic        host_res_valid,
  input  logic        host_res_ready,
  output logic [47:0] host_res_value,
  output logic [2:0]  host_res_status,
  output logic [11:0] host_res_hops,
  output logic [7:0]  host_res_tag,

  output logic        taken_valid,
  output logic [7:0]  taken_tag
);

  localparam int RESULT_WIDTH = 71;
  localparam int DEPTH = 8;
  localparam logic [3:0] CAPACITY = 4'd10; // queue and both skid entries

  logic [RESULT_WIDTH-1:0] queue [DEPTH];
  logic [2:0]              write_pointer;
  logic [2:0]              read_pointer;
  logic [3:0]              queue_count;

  logic                    queue_pop;
  logic                    skid_ready;
  logic [RESULT_WIDTH-1:0] skid_out_data;
  logic                    taken;
  logic [3:0]              free_q;

  // QUEUE
  assign queue_pop = (queue_count != 4'd0) & skid_ready;

  always_ff @(posedge clk) begin
    if (push_valid) begin
      queue[write_pointer] <= {push_value, push_status, push_hops, push_tag};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (queue_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      queue_count <= queue_count + {3'd0, push_valid} - {3'd0, queue_pop};
    end
  end

  // A push into a full queue means the pusher's credit count is wrong
  always_ff @(posedge clk) begin
    if (~reset) begin
      assert (~push_valid | queue_pop | (queue_count != 4'd8));
    end
  end

  // OUTPUT SKID
  margam_skid #(
    .WIDTH(RESULT_WIDTH)
  ) u_skid (
    .clk(clk),
    .reset(reset),
    .in_valid(queue_count != 4'd0),
    .in_ready(skid_ready),
    .in_data(queue[read_pointer]),
    .out_valid(host_res_valid),
    .out_ready(host_res_ready),
    .out_data(skid_out_data)
  );

  assign host_res_value = skid_out_data[70:23];
  assign host_res_status = skid_out_data[22:20];
  assign host_res_hops = skid_out_data[19:8];
  assign host_res_tag = skid_out_data[7:0];

  // TAKEN RESULTS
  assign taken = host_res_valid & host_res_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= taken;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      taken_tag <= host_res_tag;
    end
  end

  // FREE ENTRIES
  always_ff @(posedge clk) begin
    if (reset) begin
      free_q <= CAPACITY;
    end else begin
      free_q <= free_q - {3'd0, push_valid} + {3'd0, taken};
    end
  end

  assign free_entries = free_q;

endmodule
