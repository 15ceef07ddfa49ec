// Remote skip-list traversal engine with 256 lookups in flight.
module margam_te #(
  parameter int NUM_WINDOWS = 4
) (
  input  logic         clk,
  input  logic         ctl_clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,

  // Host command port
  input  logic         host_cmd_valid,
  output logic         host_cmd_ready,
  input  logic [127:0] host_cmd_key,
  input  logic [5:0]   host_cmd_list,
  input  logic [7:0]   host_cmd_tag,

  // Host result port
  output logic         host_res_valid,
  input  logic         host_res_ready,
  output logic [47:0]  host_res_value,
  output logic [2:0]   host_res_status,
  output logic [11:0]  host_res_hops,
  output logic [7:0]   host_res_tag,

  // Memory request port
  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic [47:0]  mem_req_addr,
  output logic [7:0]   mem_req_tag,

  // Memory response port
  input  logic         mem_rsp_valid,
  output logic         mem_rsp_ready,
  input  logic [511:0] mem_rsp_data,
  input  logic [7:0]   mem_rsp_tag,
  input  logic         mem_rsp_err,

  // AXI4-Lite slave
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,  // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // RESETS
  logic core_reset_n_sync;
  logic ctl_reset_n_sync;
  logic core_reset_stage_q;
  logic host_reset_q;
  logic tower_reset_q;
  logic rsp_reset_q;
  logic staging_reset_q;
  logic step_reset_q;
  logic request_reset_q;
  logic result_reset_q;
  logic status_reset_q;
  logic ctl_reset_stage_q;
  logic regs_reset_q;

  margam_reset_sync u_core_reset_sync (
    .clk(clk),
    .test_mode(test_mode),
    .reset_n_in(rst_n),
    .reset_n_out(core_reset_n_sync)
  );

  margam_reset_sync u_ctl_reset_sync (
    .clk(ctl_clk),
    .test_mode(test_mode),
    .reset_n_in(ctl_rst_n),
    .reset_n_out(ctl_reset_n_sync)
  );

  // One registered copy per unit keeps the reset fanout local
  always_ff @(posedge clk) begin
    core_reset_stage_q <= ~core_reset_n_sync;
    host_reset_q <= core_reset_stage_q;
    tower_reset_q <= core_reset_stage_q;
    rsp_reset_q <= core_reset_stage_q;
    staging_reset_q <= core_reset_stage_q;
    step_reset_q <= core_reset_stage_q;
    request_reset_q <= core_reset_stage_q;
    result_reset_q <= core_reset_stage_q;
    status_reset_q <= core_reset_stage_q;
  end

  always_ff @(posedge ctl_clk) begin
    ctl_reset_stage_q <= ~ctl_reset_n_sync;
    regs_reset_q <= ctl_reset_stage_q;
  end

  // CONFIGURATION FROM THE REGISTERS
  logic                      cfg_enable;
  logic [11:0]               cfg_hop_limit;
  logic [2:0]                cfg_retry_limit;
  logic [15:0]               cfg_reset_drain;
  logic [15:0]               cfg_read_timeout;
  logic [NUM_WINDOWS*41-1:0] cfg_window_base;
  logic [NUM_WINDOWS*41-1:0] cfg_window_limit;
  logic [NUM_WINDOWS-1:0]    cfg_window_enable;
  logic [63:0]               tower_valid;
  logic [767:0]              tower_hold;
  logic                      tower_request;
  logic                      tower_request_write;
  logic [5:0]                tower_request_list;
  logic                      tower_acknowledge;
  logic [767:0]              tower_read_data;

  // DRAIN AFTER A CORE RESET
  logic [15:0] drain_remaining_q;
  logic        draining;

  always_ff @(posedge clk) begin
    if (status_reset_q) begin
      drain_remaining_q <= cfg_reset_drain;
    end else if (drain_remaining_q != 16'd0) begin
      drain_remaining_q <= drain_remaining_q - 16'd1;
    end
  end

  assign draining = ~status_reset_q & (drain_remaining_q != 16'd0);

  // HOST INTAKE
  logic         command_valid;
  logic         command_ready;
  logic [127:0] command_key;
  logic [5:0]   command_list;
  logic [7:0]   command_tag;
  logic         taken_valid;
  logic [7:0]   taken_tag;

  margam_host_intake u_host (
    .clk(clk),
    .reset(host_reset_q),
    .cfg_enable(cfg_enable),
    .draining(draining),
    .host_cmd_valid(host_cmd_valid),
    .host_cmd_ready(host_cmd_ready),
    .host_cmd_key(host_cmd_key),
    .host_cmd_list(host_cmd_list),
    .host_cmd_tag(host_cmd_tag),
    .start_valid(command_valid),
    .start_ready(command_ready),
    .start_key(command_key),
    .start_list(command_list),
    .start_tag(command_tag),
    .taken_valid(taken_valid),
    .taken_tag(taken_tag)
  );

  // TOWER
  logic         key_write_valid;
  logic [7:0]   key_write_tag;
  logic [127:0] key_write_data;
  logic         key_write_done;
  logic         start_valid;
  logic         start_take;
  logic [7:0]   start_tag;
  logic         start_read;
  logic [47:0]  start_address;
  logic [2:0]   start_status;
  logic [40:0]  start_x;
  logic [3:0]   start_level;
  logic [1:0]   start_kind;
  logic         start_chain;

  margam_tower u_tower (
    .clk(clk),
    .reset(tower_reset_q),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .cmd_valid(command_valid),
    .cmd_ready(command_ready),
    .cmd_key(command_key),
    .cmd_list(command_list),
    .cmd_tag(command_tag),
    .tower_valid(tower_valid),
    .tower_request(tower_request),
    .tower_request_write(tower_request_write),
    .tower_request_list(tower_request_list),
    .tower_hold(tower_hold),
    .tower_acknowledge(tower_acknowledge),
    .tower_read_data(tower_read_data),
    .key_write_valid(key_write_valid),
    .key_write_tag(key_write_tag),
    .key_write_data(key_write_data),
    .key_write_done(key_write_done),
    .start_valid(start_valid),
    .start_take(start_take),
    .start_tag(start_tag),
    .start_read(start_read),
    .start_address(start_address),
    .start_status(start_status),
    .start_x(start_x),
    .start_level(start_level),
    .start_kind(start_kind),
    .start_chain(start_chain)
  );

  // RESPONSE INTAKE
  logic         read_taken;
  logic         node_accept;
  logic         node_start;
  logic [7:0]   node_start_tag;
  logic         node_ready;
  logic         node_dropped;
  logic [7:0]   node_tag;
  logic         node_intact;
  logic [511:0] node_beat0;
  logic [511:0] node_beat1;
  logic         dropped_event;
  logic         timeout_valid;
  logic         timeout_urgent;
  logic [7:0]   timeout_tag;
  logic         timeout_take;
  logic         pair_open;
  logic         pair_ending;

  assign read_taken = mem_req_valid & mem_req_ready;

  margam_rsp_intake u_rsp (
    .clk(clk),
    .reset(rsp_reset_q),
    .scan_en(scan_en),
    .draining(draining),
    .cfg_read_timeout(cfg_read_timeout),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_ready(mem_rsp_ready),
    .mem_rsp_data(mem_rsp_data),
    .mem_rsp_tag(mem_rsp_tag),
    .mem_rsp_err(mem_rsp_err),
    .read_taken_valid(read_taken),
    .read_taken_tag(mem_req_tag),
    .node_accept(node_accept),
    .node_start(node_start),
    .node_start_tag(node_start_tag),
    .node_ready(node_ready),
    .node_dropped(node_dropped),
    .node_tag(node_tag),
    .node_intact(node_intact),
    .node_beat0(node_beat0),
    .node_beat1(node_beat1),
    .timeout_valid(timeout_valid),
    .timeout_urgent(timeout_urgent),
    .timeout_tag(timeout_tag),
    .timeout_take(timeout_take),
    .pair_open(pair_open),
    .pair_ending(pair_ending),
    .dropped_event(dropped_event)
  );

  // STAGING
  logic         step_room;
  logic         issue_read;
  logic         token_return;
  logic [7:0]   issue_tag;
  logic         bypass_compare;
  logic         staged_next;
  logic         staged_compare;
  logic [7:0]   staged_tag;
  logic         staged_intact;
  logic         staged_timeout;
  logic [3:0]   staged_levels;
  logic [127:0] staged_key;
  logic [47:0]  staged_value;
  logic [40:0]  staged_address;
  logic [575:0] staged_pointers;
  logic         staging_empty;

  margam_staging u_staging (
    .clk(clk),
    .reset(staging_reset_q),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .node_start(node_start),
    .node_start_tag(node_start_tag),
    .node_accept(node_accept),
    .node_ready(node_ready),
    .node_dropped(node_dropped),
    .node_tag(node_tag),
    .node_intact(node_intact),
    .node_beat0(node_beat0),
    .node_beat1(node_beat1),
    .timeout_valid(timeout_valid),
    .timeout_urgent(timeout_urgent),
    .timeout_tag(timeout_tag),
    .timeout_take(timeout_take),
    .pair_open(pair_open),
    .pair_ending(pair_ending),
    .step_room(step_room),
    .issue_read(issue_read),
    .token_return(token_return),
    .issue_tag(issue_tag),
    .bypass_compare(bypass_compare),
    .staged_next(staged_next),
    .staged_compare(staged_compare),
    .staged_tag(staged_tag),
    .staged_intact(staged_intact),
    .staged_timeout(staged_timeout),
    .staged_levels(staged_levels),
    .staged_key(staged_key),
    .staged_value(staged_value),
    .staged_address(staged_address),
    .staged_pointers(staged_pointers),
    .staging_empty(staging_empty)
  );

  // STEP
  logic         decision_valid;
  logic         decision_select;
  logic         decision_take;
  logic         decision_read;
  logic [47:0]  decision_address;
  logic [7:0]   decision_tag;
  logic [11:0]  decision_hops;
  logic [2:0]   decision_status;
  logic [47:0]  decision_value;
  logic         step_retire;
  logic         start_state_write;
  logic         check_fail_event;

  assign start_state_write = start_take & start_read;

  margam_step u_step (
    .clk(clk),
    .reset(step_reset_q),
    .test_mode(test_mode),
    .cfg_retry_limit(cfg_retry_limit),
    .issue_read(issue_read),
    .issue_tag(issue_tag),
    .step_room(step_room),
    .step_retire(step_retire),
    .token_return(token_return),
    .bypass_compare(bypass_compare),
    .staged_next(staged_next),
    .staged_compare(staged_compare),
    .node_tag(node_tag),
    .node_intact(node_intact),
    .node_beat0(node_beat0),
    .node_beat1(node_beat1),
    .staged_tag(staged_tag),
    .staged_intact(staged_intact),
    .staged_timeout(staged_timeout),
    .staged_levels(staged_levels),
    .staged_key(staged_key),
    .staged_value(staged_value),
    .staged_address(staged_address),
    .staged_pointers(staged_pointers),
    .key_write_valid(key_write_valid),
    .key_write_tag(key_write_tag),
    .key_write_data(key_write_data),
    .key_write_done(key_write_done),
    .start_write(start_state_write),
    .start_tag(start_tag),
    .start_x(start_x),
    .start_level(start_level),
    .start_kind(start_kind),
    .start_chain(start_chain),
    .decision_valid(decision_valid),
    .decision_select(decision_select),
    .decision_take(decision_take),
    .decision_read(decision_read),
    .decision_address(decision_address),
    .decision_tag(decision_tag),
    .decision_hops(decision_hops),
    .decision_status(decision_status),
    .decision_value(decision_value),
    .check_fail_event(check_fail_event)
  );

  // REQUEST
  logic        result_push;
  logic [47:0] result_value;
  logic [2:0]  result_status;
  logic [11:0] result_hops;
  logic [7:0]  result_tag;

  margam_request #(
    .NUM_WINDOWS(NUM_WINDOWS)
  ) u_request (
    .clk(clk),
    .reset(request_reset_q),
    .cfg_hop_limit(cfg_hop_limit),
    .cfg_window_base(cfg_window_base),
    .cfg_window_limit(cfg_window_limit),
    .cfg_window_enable(cfg_window_enable),
    .decision_valid(decision_valid),
    .decision_select(decision_select),
    .decision_take(decision_take),
    .decision_read(decision_read),
    .decision_address(decision_address),
    .decision_tag(decision_tag),
    .decision_hops(decision_hops),
    .decision_status(decision_status),
    .decision_value(decision_value),
    .step_retire(step_retire),
    .start_valid(start_valid),
    .start_take(start_take),
    .start_read(start_read),
    .start_address(start_address),
    .start_tag(start_tag),
    .start_status(start_status),
    .staging_empty(staging_empty),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_addr(mem_req_addr),
    .mem_req_tag(mem_req_tag),
    .result_push(result_push),
    .result_value(result_value),
    .result_status(result_status),
    .result_hops(result_hops),
    .result_tag(result_tag),
    .taken_valid(taken_valid)
  );

  // RESULT QUEUE
  // The request unit keeps the credit count, so the queue's own count of
  // free entries is left open.
  margam_result u_result (
    .clk(clk),
    .reset(result_reset_q),
    .push_valid(result_push),
    .push_value(result_value),
    .push_status(result_status),
    .push_hops(result_hops),
    .push_tag(result_tag),
    /* verilator lint_off PINCONNECTEMPTY */
    .free_entries(),
    /* verilator lint_on PINCONNECTEMPTY */
    .host_res_valid(host_res_valid),
    .host_res_ready(host_res_ready),
    .host_res_value(host_res_value),
    .host_res_status(host_res_status),
    .host_res_hops(host_res_hops),
    .host_res_tag(host_res_tag),
    .taken_valid(taken_valid),
    .taken_tag(taken_tag)
  );

  // STATUS AND EVENTS
  logic       core_in_reset_q;
  logic       core_draining_q;
  logic [5:0] event_now_q;
  logic [5:0] event_previous_q;

  always_ff @(posedge clk) begin
    core_in_reset_q <= status_reset_q;
    core_draining_q <= draining;
  end

  // No reset here: a transfer taken in the cycle in which a core reset takes
  // hold must still reach the counters, which a core reset leaves alone.
  always_ff @(posedge clk) begin
    event_now_q[0] <= host_cmd_valid & host_cmd_ready;
    event_now_q[1] <= host_res_valid & host_res_ready;
    event_now_q[2] <= read_taken;
    event_now_q[3] <= check_fail_event;
    event_now_q[4] <= dropped_event;
    event_now_q[5] <= result_push & (result_status == 3'd6);
    event_previous_q <= event_now_q;
  end

  // REGISTERS
  margam_regs #(
    .NUM_WINDOWS(NUM_WINDOWS)
  ) u_regs (
    .ctl_clk(ctl_clk),
    .reset(regs_reset_q),
    .scan_enable(scan_en),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .cfg_enable(cfg_enable),
    .cfg_hop_limit(cfg_hop_limit),
    .cfg_retry_limit(cfg_retry_limit),
    .cfg_reset_drain(cfg_reset_drain),
    .cfg_read_timeout(cfg_read_timeout),
    .cfg_window_base(cfg_window_base),
    .cfg_window_limit(cfg_window_limit),
    .cfg_window_enable(cfg_window_enable),
    .tower_valid(tower_valid),
    .tower_hold(tower_hold),
    .tower_request(tower_request),
    .tower_request_write(tower_request_write),
    .tower_request_list(tower_request_list),
    .tower_acknowledge(tower_acknowledge),
    .tower_read_data(tower_read_data),
    .core_in_reset(core_in_reset_q),
    .core_draining(core_draining_q),
    .event_now(event_now_q),
    .event_previous(event_previous_q)
  );

  // SCAN
  assign scan_out = 16'd0;

endmodule
