// Control and status registers behind the AXI4-Lite slave port.
module margam_regs #(
  parameter int NUM_WINDOWS = 8
) (
  input  logic                      ctl_clk,
  input  logic                      reset,
  input  logic                      scan_enable,

  // AXI4-Lite slave
  input  logic                      s_axil_awvalid,
  output logic                      s_axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]               s_axil_awaddr, // byte offset bits ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      s_axil_wvalid,
  output logic                      s_axil_wready,
  input  logic [31:0]               s_axil_wdata,
  input  logic [3:0]                s_axil_wstrb,
  output logic                      s_axil_bvalid,
  input  logic                      s_axil_bready,
  output logic [1:0]                s_axil_bresp,
  input  logic                      s_axil_arvalid,
  output logic                      s_axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]               s_axil_araddr, // byte offset bits ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                      s_axil_rvalid,
  input  logic                      s_axil_rready,
  output logic [31:0]               s_axil_rdata,
  output logic [1:0]                s_axil_rresp,

  // Configuration
  output logic                      cfg_enable,
  output logic [11:0]               cfg_hop_limit,
  output logic [2:0]                cfg_retry_limit,
  output logic [15:0]               cfg_reset_drain,
  output logic [15:0]               cfg_read_timeout,
  output logic [NUM_WINDOWS*41-1:0] cfg_window_base,
  output logic [NUM_WINDOWS*41-1:0] cfg_window_limit,
  output logic [NUM_WINDOWS-1:0]    cfg_window_enable,
  output logic [63:0]               tower_valid,
  output logic [767:0]              tower_hold,

  // Tower command handshake
  output logic                      tower_request,
  output logic                      tower_request_write,
  output logic [5:0]                tower_request_list,
  input  logic                      tower_acknowledge,
  input  logic [767:0]              tower_read_data,

  // Core status and events
  input  logic                      core_in_reset,
  input  logic                      core_draining,
  input  logic [5:0]                event_now,
  input  logic [5:0]                event_previous
);

  localparam logic [1:0] RESPONSE_OKAY = 2'd0;
  localparam logic [1:0] RESPONSE_SLVERR = 2'd2;

  // Word indices, address bits [11:2]
  localparam logic [9:0] INDEX_CONTROL = 10'd0;
  localparam logic [9:0] INDEX_STATUS = 10'd1;
  localparam logic [9:0] INDEX_HOP_LIMIT = 10'd2;
  localparam logic [9:0] INDEX_RETRY_LIMIT = 10'd3;
  localparam logic [9:0] INDEX_RESET_DRAIN = 10'd4;
  localparam logic [9:0] INDEX_COUNTER_CLEAR = 10'd5;
  localparam logic [9:0] INDEX_PARAMETERS = 10'd6;
  localparam logic [9:0] INDEX_READ_TIMEOUT = 10'd7;
  localparam logic [9:0] INDEX_COUNTERS = 10'd8;
  localparam logic [9:0] INDEX_WINDOWS = 10'd64;
  localparam logic [9:0] INDEX_TOWER_DATA = 10'd128;
  localparam logic [9:0] INDEX_TOWER_COMMIT = 10'd152;
  localparam logic [9:0] INDEX_TOWER_READ = 10'd153;
  localparam logic [9:0] INDEX_TOWER_VALID_LOW = 10'd154;
  localparam logic [9:0] INDEX_TOWER_VALID_HIGH = 10'd155;

  localparam int COUNTERS = 6;
  localparam int HOLD_WORDS = 24;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_WRITE_GATHER,
    STATE_WRITE_EXECUTE,
    STATE_WRITE_RESPOND,
    STATE_TOWER_ARM,
    STATE_TOWER_REQUEST,
    STATE_TOWER_RELEASE,
    STATE_READ_ADDRESS,
    STATE_READ_FETCH,
    STATE_READ_RESPOND
  } state_type;

  state_type state;

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;

  logic        address_captured;
  logic        data_captured;
  logic [9:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [9:0]  read_index;

  logic        aw_handshake;
  logic        w_handshake;
  logic        ar_handshake;
  logic        address_ready;
  logic        data_ready;

  logic        control_enable_q;
  logic [11:0] hop_limit_q;
  logic [2:0]  retry_limit_q;
  logic [2:0]  retry_effective_q;
  logic [15:0] reset_drain_q;
  logic [15:0] read_timeout_q;
  logic [31:0] counter_q [COUNTERS];
  logic [63:0] tower_valid_q;

  logic        tower_request_q;
  logic        tower_request_write_q;
  logic [5:0]  tower_request_list_q;

  logic        status_core_in_reset_q;
  logic        status_core_draining_q;

  logic [31:0] write_mask;
  logic        write_execute;
  logic        write_decoded;
  logic        read_decoded;
  logic [31:0] read_value;
  logic        counter_clear;
  logic        tower_load;

  // DECODE
  function automatic logic index_decoded(input logic [9:0] index);
    logic decoded;
    decoded = 1'b0;
    if (index <= INDEX_READ_TIMEOUT) begin
      decoded = 1'b1;
    end
    if (index >= INDEX_COUNTERS && index < INDEX_COUNTERS + 10'(COUNTERS)) begin
      decoded = 1'b1;
    end
    if (index >= INDEX_WINDOWS && index < INDEX_WINDOWS + 10'(4 * NUM_WINDOWS)) begin
      decoded = 1'b1;
    end
    if (index >= INDEX_TOWER_DATA && index <= INDEX_TOWER_VALID_HIGH) begin
      decoded = 1'b1;
    end
    return decoded;
  endfunction

  assign write_decoded = index_decoded(write_index);
  assign read_decoded = index_decoded(read_index);

  // AXI HANDSHAKES
  assign aw_handshake = awready_q & s_axil_awvalid;
  assign w_handshake = wready_q & s_axil_wvalid;
  assign ar_handshake = arready_q & s_axil_arvalid;
  assign address_ready = address_captured | aw_handshake;
  assign data_ready = data_captured | w_handshake;

  // A write that arrives with a read is served first. Each ready rises one
  // cycle after its valid is seen and falls at the handshake.
  always_ff @(posedge ctl_clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      address_captured <= 1'b0;
      data_captured <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      tower_request_q <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (s_axil_awvalid | s_axil_wvalid) begin
            state <= STATE_WRITE_GATHER;
            awready_q <= s_axil_awvalid;
            wready_q <= s_axil_wvalid;
          end else if (s_axil_arvalid) begin
            state <= STATE_READ_ADDRESS;
            arready_q <= 1'b1;
          end
        end

        STATE_WRITE_GATHER: begin
          awready_q <= ~address_ready & s_axil_awvalid;
          wready_q <= ~data_ready & s_axil_wvalid;
          address_captured <= address_ready;
          data_captured <= data_ready;
          if (address_ready & data_ready) begin
            state <= STATE_WRITE_EXECUTE;
          end
        end

        STATE_WRITE_EXECUTE: begin
          address_captured <= 1'b0;
          data_captured <= 1'b0;
          if (write_index == INDEX_TOWER_READ || (write_index == INDEX_TOWER_COMMIT && write_data[8])) begin
            state <= STATE_TOWER_ARM;
          end else begin
            state <= STATE_WRITE_RESPOND;
            bvalid_q <= 1'b1;
          end
        end

        // The request waits until the core has finished any handshake that a
        // control reset cut short.
        STATE_TOWER_ARM: begin
          if (~tower_acknowledge) begin
            state <= STATE_TOWER_REQUEST;
            tower_request_q <= 1'b1;
          end
        end

        STATE_TOWER_REQUEST: begin
          if (tower_acknowledge) begin
            state <= STATE_TOWER_RELEASE;
            tower_request_q <= 1'b0;
          end
        end

        STATE_TOWER_RELEASE: begin
          if (~tower_acknowledge) begin
            state <= STATE_WRITE_RESPOND;
            bvalid_q <= 1'b1;
          end
        end

        STATE_WRITE_RESPOND: begin
          if (s_axil_bready) begin
            state <= STATE_IDLE;
            bvalid_q <= 1'b0;
          end
        end

        STATE_READ_ADDRESS: begin
          if (ar_handshake) begin
            state <= STATE_READ_FETCH;
            arready_q <= 1'b0;
          end
        end

        STATE_READ_FETCH: begin
          state <= STATE_READ_RESPOND;
          rvalid_q <= 1'b1;
        end

        STATE_READ_RESPOND: begin
          if (s_axil_rready) begin
            state <= STATE_IDLE;
            rvalid_q <= 1'b0;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Captured address and data
  always_ff @(posedge ctl_clk) begin
    if (aw_handshake) begin
      write_index <= s_axil_awaddr[11:2];
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (w_handshake) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (ar_handshake) begin
      read_index <= s_axil_araddr[11:2];
    end
  end

  // The handshake outputs close in the first cycle of reset, so that no
  // transfer is taken while the unit is in reset.
  assign s_axil_awready = awready_q & ~reset;
  assign s_axil_wready = wready_q & ~reset;
  assign s_axil_arready = arready_q & ~reset;
  assign s_axil_bvalid = bvalid_q & ~reset;
  assign s_axil_bresp = bresp_q;
  assign s_axil_rvalid = rvalid_q & ~reset;
  assign s_axil_rresp = rresp_q;
  assign s_axil_rdata = rdata_q;

  // WRITES
  assign write_execute = (state == STATE_WRITE_EXECUTE);
  assign write_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  always_ff @(posedge ctl_clk) begin
    if (reset) begin
      bresp_q <= RESPONSE_OKAY;
    end else if (write_execute) begin
      bresp_q <= write_decoded ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (reset) begin
      control_enable_q <= 1'b0;
      hop_limit_q <= 12'd256;
      retry_limit_q <= 3'd3;
      retry_effective_q <= 3'd3;
      reset_drain_q <= 16'd1024;
      read_timeout_q <= 16'd4096;
    end else if (write_execute) begin
      if (write_index == INDEX_CONTROL) begin
        control_enable_q <= (control_enable_q & ~write_mask[0]) | (write_data[0] & write_mask[0]);
      end
      if (write_index == INDEX_HOP_LIMIT) begin
        hop_limit_q <= (hop_limit_q & ~write_mask[11:0]) | (write_data[11:0] & write_mask[11:0]);
      end
      if (write_index == INDEX_RETRY_LIMIT && write_strobe[0]) begin
        retry_limit_q <= write_data[2:0];
        retry_effective_q <= (write_data[2:0] == 3'd0) ? 3'd1 : write_data[2:0];
      end
      if (write_index == INDEX_RESET_DRAIN) begin
        reset_drain_q <= (reset_drain_q & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
      end
      if (write_index == INDEX_READ_TIMEOUT) begin
        read_timeout_q <= (read_timeout_q & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
      end
    end
  end

  assign cfg_enable = control_enable_q;
  assign cfg_hop_limit = hop_limit_q;
  assign cfg_retry_limit = retry_effective_q;
  assign cfg_reset_drain = reset_drain_q;
  assign cfg_read_timeout = read_timeout_q;

  // COUNTERS
  // Both event flags are added because a ctl_clk cycle spans two clk cycles.
  assign counter_clear = write_execute & (write_index == INDEX_COUNTER_CLEAR) & write_data[0];

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge ctl_clk) begin
      if (reset | counter_clear) begin
        counter_q[i] <= 32'd0;
      end else begin
        counter_q[i] <= counter_q[i] + {31'd0, event_now[i]} + {31'd0, event_previous[i]};
      end
    end
  end

  // STATUS
  always_ff @(posedge ctl_clk) begin
    status_core_in_reset_q <= core_in_reset;
    status_core_draining_q <= core_draining;
  end

  // TOWER COMMANDS
  // The read data is taken at the edge that first sees the acknowledge,
  // while the core still holds it.
  assign tower_load = (state == STATE_TOWER_REQUEST) & tower_acknowledge;

  always_ff @(posedge ctl_clk) begin
    if (write_execute) begin
      tower_request_write_q <= (write_index == INDEX_TOWER_COMMIT);
      tower_request_list_q <= write_data[5:0];
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (reset) begin
      tower_valid_q <= 64'd0;
    end else if (write_execute & (write_index == INDEX_TOWER_COMMIT) & ~write_data[8]) begin
      tower_valid_q[write_data[5:0]] <= 1'b0;
    end else if (tower_load & tower_request_write_q) begin
      tower_valid_q[tower_request_list_q] <= 1'b1;
    end
  end

  assign tower_request = tower_request_q;
  assign tower_request_write = tower_request_write_q;
  assign tower_request_list = tower_request_list_q;
  assign tower_valid = tower_valid_q;

  // HOLDING REGISTER
  // Each word runs on its own gated clock, which ticks on a write to the
  // word, on a read-back and in reset.
  for (genvar k = 0; k < HOLD_WORDS; k++) begin : g_hold
    logic        word_clock;
    logic        word_enable;
    logic [31:0] word_q;

    assign word_enable = reset
                       | (write_execute & (write_index == INDEX_TOWER_DATA + 10'(k)))
                       | (tower_load & ~tower_request_write_q);

    margam_clock_gate u_gate (
      .clk(ctl_clk),
      .enable(word_enable),
      .test_enable(scan_enable),
      .gated_clk(word_clock)
    );

    always_ff @(posedge word_clock) begin
      if (reset) begin
        word_q <= 32'd0;
      end else if (tower_load) begin
        word_q <= tower_read_data[32*k +: 32];
      end else begin
        word_q <= (word_q & ~write_mask) | (write_data & write_mask);
      end
    end

    assign tower_hold[32*k +: 32] = word_q;
  end

  // WINDOWS
  for (genvar i = 0; i < NUM_WINDOWS; i++) begin : g_window
    logic base_low_clock;
    logic base_high_clock;
    logic limit_low_clock;
    logic limit_high_clock;
    logic base_low_enable;
    logic base_high_enable;
    logic limit_low_enable;
    logic limit_high_enable;
    logic [24:0] base_low_q;
    logic [15:0] base_high_q;
    logic [24:0] limit_low_q;
    logic [15:0] limit_high_q;
    logic        enable_q;

    assign base_low_enable = reset | (write_execute & (write_index == INDEX_WINDOWS + 10'(4 * i)));
    assign base_high_enable = reset | (write_execute & (write_index == INDEX_WINDOWS + 10'(4 * i + 1)));
    assign limit_low_enable = reset | (write_execute & (write_index == INDEX_WINDOWS + 10'(4 * i + 2)));
    assign limit_high_enable = reset | (write_execute & (write_index == INDEX_WINDOWS + 10'(4 * i + 3)));

    margam_clock_gate u_base_low_gate (
      .clk(ctl_clk),
      .enable(base_low_enable),
      .test_enable(scan_enable),
      .gated_clk(base_low_clock)
    );

    margam_clock_gate u_base_high_gate (
      .clk(ctl_clk),
      .enable(base_high_enable),
      .test_enable(scan_enable),
      .gated_clk(base_high_clock)
    );

    margam_clock_gate u_limit_low_gate (
      .clk(ctl_clk),
      .enable(limit_low_enable),
      .test_enable(scan_enable),
      .gated_clk(limit_low_clock)
    );

    margam_clock_gate u_limit_high_gate (
      .clk(ctl_clk),
      .enable(limit_high_enable),
      .test_enable(scan_enable),
      .gated_clk(limit_high_clock)
    );

    always_ff @(posedge base_low_clock) begin
      if (reset) begin
        base_low_q <= 25'd0;
      end else begin
        base_low_q <= (base_low_q & ~write_mask[31:7]) | (write_data[31:7] & write_mask[31:7]);
      end
    end

    always_ff @(posedge base_high_clock) begin
      if (reset) begin
        base_high_q <= 16'd0;
      end else begin
        base_high_q <= (base_high_q & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
      end
    end

    always_ff @(posedge limit_low_clock) begin
      if (reset) begin
        limit_low_q <= 25'd0;
      end else begin
        limit_low_q <= (limit_low_q & ~write_mask[31:7]) | (write_data[31:7] & write_mask[31:7]);
      end
    end

    always_ff @(posedge limit_high_clock) begin
      if (reset) begin
        limit_high_q <= 16'd0;
        enable_q <= 1'b0;
      end else begin
        limit_high_q <= (limit_high_q & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
        enable_q <= (enable_q & ~write_mask[31]) | (write_data[31] & write_mask[31]);
      end
    end

    assign cfg_window_base[41*i +: 41] = {base_high_q, base_low_q};
    assign cfg_window_limit[41*i +: 41] = {limit_high_q, limit_low_q};
    assign cfg_window_enable[i] = enable_q;
  end

  // READS
  always_comb begin
    read_value = 32'd0;
    case (read_index)
      INDEX_CONTROL: read_value[0] = control_enable_q;
      INDEX_STATUS: read_value[1:0] = {status_core_draining_q, status_core_in_reset_q};
      INDEX_HOP_LIMIT: read_value[11:0] = hop_limit_q;
      INDEX_RETRY_LIMIT: read_value[2:0] = retry_limit_q;
      INDEX_RESET_DRAIN: read_value[15:0] = reset_drain_q;
      INDEX_PARAMETERS: read_value[4:0] = 5'(NUM_WINDOWS);
      INDEX_READ_TIMEOUT: read_value[15:0] = read_timeout_q;
      INDEX_TOWER_VALID_LOW: read_value = tower_valid_q[31:0];
      INDEX_TOWER_VALID_HIGH: read_value = tower_valid_q[63:32];
      default: read_value = 32'd0;
    endcase
    for (int c = 0; c < COUNTERS; c++) begin
      if (read_index == INDEX_COUNTERS + 10'(c)) begin
        read_value = counter_q[c];
      end
    end
    for (int k = 0; k < HOLD_WORDS; k++) begin
      if (read_index == INDEX_TOWER_DATA + 10'(k)) begin
        read_value = tower_hold[32*k +: 32];
      end
    end
    for (int i = 0; i < NUM_WINDOWS; i++) begin
      if (read_index == INDEX_WINDOWS + 10'(4 * i)) begin
        read_value = {cfg_window_base[41*i +: 25], 7'd0};
      end
      if (read_index == INDEX_WINDOWS + 10'(4 * i + 1)) begin
        read_value = {16'd0, cfg_window_base[41*i+25 +: 16]};
      end
      if (read_index == INDEX_WINDOWS + 10'(4 * i + 2)) begin
        read_value = {cfg_window_limit[41*i +: 25], 7'd0};
      end
      if (read_index == INDEX_WINDOWS + 10'(4 * i + 3)) begin
        read_value = {cfg_window_enable[i], 15'd0, cfg_window_limit[41*i+25 +: 16]};
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (reset) begin
      rdata_q <= 32'd0;
      rresp_q <= RESPONSE_OKAY;
    end else if (state == STATE_READ_FETCH) begin
      rdata_q <= read_value;
      rresp_q <= read_decoded ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

endmodule
