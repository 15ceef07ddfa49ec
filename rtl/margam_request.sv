// Read requests: window and hop checks, arbitration of steps and starts, and result credits.
module margam_request #(
  parameter int NUM_WINDOWS = 8
) (
  input  logic                      clk,
  input  logic                      reset,

  // Configuration
  input  logic [11:0]               cfg_hop_limit,
  input  logic [NUM_WINDOWS*41-1:0] cfg_window_base,
  input  logic [NUM_WINDOWS*41-1:0] cfg_window_limit,
  input  logic [NUM_WINDOWS-1:0]    cfg_window_enable,

  // Step decisions
  input  logic                      decision_valid,
  input  logic                      decision_select,
  output logic                      decision_take,
  input  logic                      decision_read,
  input  logic [47:0]               decision_address,
  input  logic [7:0]                decision_tag,
  input  logic [11:0]               decision_hops,
  input  logic [2:0]                decision_status,
  input  logic [47:0]               decision_value,
  output logic                      step_retire,

  // Starts
  input  logic                      start_valid,
  output logic                      start_take,
  input  logic                      start_read,
  input  logic [47:0]               start_address,
  input  logic [7:0]                start_tag,
  input  logic [2:0]                start_status,
  input  logic                      staging_empty,

  // Memory request port
  output logic                      mem_req_valid,
  input  logic                      mem_req_ready,
  output logic [47:0]               mem_req_addr,
  output logic [7:0]                mem_req_tag,

  // Results
  output logic                      result_push,
  output logic [47:0]               result_value,
  output logic [2:0]                result_status,
  output logic [11:0]               result_hops,
  output logic [7:0]                result_tag,
  input  logic                      taken_valid
);

  localparam logic [2:0] STATUS_WINDOW = 3'd4;
  localparam logic [2:0] STATUS_HOPS = 3'd5;
  localparam logic [3:0] RESULT_CREDITS = 4'd10;  // 8 queue entries and 2 skid entries

  // WINDOW STAGE
  // One checker serves both sources; a start uses it only when no decision
  // is waiting. The select is a copy of the decision's valid flag.
  logic        check_step;
  logic        check_read;
  logic [47:0] check_address;
  logic [11:0] check_hops;
  logic        window_allowed;
  logic        check_request;
  logic [2:0]  check_status;
  logic [47:0] check_value;

  assign check_step = decision_select;
  assign check_read = check_step ? decision_read : start_read;
  assign check_address = check_step ? decision_address : start_address;
  assign check_hops = check_step ? decision_hops : 12'd0;

  margam_window_check #(
    .NUM_WINDOWS(NUM_WINDOWS)
  ) u_window_check (
    .address(check_address),
    .window_base(cfg_window_base),
    .window_limit(cfg_window_limit),
    .window_enable(cfg_window_enable),
    .allowed(window_allowed)
  );

  // The window goes first, then the hop bound
  always_comb begin
    check_request = 1'b0;
    check_status = check_step ? decision_status : start_status;
    check_value = check_step ? decision_value : 48'd0;
    if (check_read) begin
      check_value = 48'd0;
      if (~window_allowed) begin
        check_status = STATUS_WINDOW;
      end else if (check_hops >= cfg_hop_limit) begin
        check_status = STATUS_HOPS;
      end else begin
        check_request = 1'b1;
      end
    end
  end

  // STEP AND START REGISTERS
  logic        step_out_valid_q;
  logic        step_out_request_q;
  logic [47:0] step_out_address_q;
  logic [7:0]  step_out_tag_q;
  logic [2:0]  step_out_status_q;
  logic [47:0] step_out_value_q;
  logic [11:0] step_out_hops_q;
  logic        start_out_valid_q;
  logic        start_out_request_q;
  logic [47:0] start_out_address_q;
  logic [7:0]  start_out_tag_q;
  logic [2:0]  start_out_status_q;

  logic        skid_ready;
  logic [3:0]  credits_q;
  logic        credit;
  logic        step_read_push;
  logic        step_result_push;
  logic        step_out_leave;
  logic        start_read_push;
  logic        start_result_push;
  logic        start_out_leave;

  assign credit = credits_q != 4'd0;

  // Steps go first on the request port and the result queue. A start
  // issues its read only when staging is empty and no step read waits.
  assign step_read_push = step_out_valid_q & step_out_request_q & skid_ready;
  assign step_result_push = step_out_valid_q & ~step_out_request_q & credit;
  assign step_out_leave = step_read_push | step_result_push;
  assign start_read_push = start_out_valid_q & start_out_request_q & skid_ready & staging_empty
                         & ~(step_out_valid_q & step_out_request_q);
  assign start_result_push = start_out_valid_q & ~start_out_request_q & credit
                           & ~(step_out_valid_q & ~step_out_request_q);
  assign start_out_leave = start_read_push | start_result_push;

  assign decision_take = decision_valid & (~step_out_valid_q | step_out_leave);
  assign start_take = ~decision_valid & start_valid & (~start_out_valid_q | start_out_leave);
  assign step_retire = step_out_leave;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_out_valid_q <= 1'b0;
      start_out_valid_q <= 1'b0;
    end else begin
      step_out_valid_q <= decision_take | (step_out_valid_q & ~step_out_leave);
      start_out_valid_q <= start_take | (start_out_valid_q & ~start_out_leave);
    end
  end

  always_ff @(posedge clk) begin
    if (decision_take) begin
      step_out_request_q <= check_request;
      step_out_address_q <= check_address;
      step_out_tag_q <= decision_tag;
      step_out_status_q <= check_status;
      step_out_value_q <= check_value;
      step_out_hops_q <= check_hops;
    end
  end

  // A start's hop count is 0 and its value 0, so neither is kept
  always_ff @(posedge clk) begin
    if (start_take) begin
      start_out_request_q <= check_request;
      start_out_address_q <= check_address;
      start_out_tag_q <= start_tag;
      start_out_status_q <= check_status;
    end
  end

  // REQUEST SKID
  logic [55:0] request_out;

  margam_skid #(
    .WIDTH(56)
  ) u_request_skid (
    .clk(clk),
    .reset(reset),
    .in_valid(step_read_push | start_read_push),
    .in_ready(skid_ready),
    .in_data(step_read_push ? {step_out_address_q, step_out_tag_q}
                            : {start_out_address_q, start_out_tag_q}),
    .out_valid(mem_req_valid),
    .out_ready(mem_req_ready),
    .out_data(request_out)
  );

  assign mem_req_addr = request_out[55:8];
  assign mem_req_tag = request_out[7:0];

  // RESULTS
  // A credit is taken when a result is pushed and returned when the host
  // takes a result.
  assign result_push = step_result_push | start_result_push;
  assign result_value = step_result_push ? step_out_value_q : 48'd0;
  assign result_status = step_result_push ? step_out_status_q : start_out_status_q;
  assign result_hops = step_result_push ? step_out_hops_q : 12'd0;
  assign result_tag = step_result_push ? step_out_tag_q : start_out_tag_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_q <= RESULT_CREDITS;
    end else begin
      credits_q <= credits_q - {3'd0, result_push} + {3'd0, taken_valid};
    end
  end

endmodule
