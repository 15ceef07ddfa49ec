module margam_te_tb;

  import margam_te_tb_pkg::*;

  // PORTS
  logic         clk = 1'b0;
  logic         ctl_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ctl_rst_n = 1'b0;

  logic         host_cmd_valid = 1'b0;
  logic         host_cmd_ready;
  logic [127:0] host_cmd_key = '0;
  logic [5:0]   host_cmd_list = '0;
  logic [7:0]   host_cmd_tag = '0;
  logic         host_res_valid;
  logic         host_res_ready = 1'b0;
  logic [47:0]  host_res_value;
  logic [2:0]   host_res_status;
  logic [11:0]  host_res_hops;
  logic [7:0]   host_res_tag;

  logic         mem_req_valid;
  logic         mem_req_ready = 1'b0;
  logic [47:0]  mem_req_addr;
  logic [7:0]   mem_req_tag;
  logic         mem_rsp_valid = 1'b0;
  logic         mem_rsp_ready;
  logic [511:0] mem_rsp_data = '0;
  logic [7:0]   mem_rsp_tag = '0;
  logic         mem_rsp_err = 1'b0;

  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  margam_te dut (
    .clk             (clk),
    .ctl_clk         (ctl_clk),
    .rst_n           (rst_n),
    .ctl_rst_n       (ctl_rst_n),
    .host_cmd_valid  (host_cmd_valid),
    .host_cmd_ready  (host_cmd_ready),
    .host_cmd_key    (host_cmd_key),
    .host_cmd_list   (host_cmd_list),
    .host_cmd_tag    (host_cmd_tag),
    .host_res_valid  (host_res_valid),
    .host_res_ready  (host_res_ready),
    .host_res_value  (host_res_value),
    .host_res_status (host_res_status),
    .host_res_hops   (host_res_hops),
    .host_res_tag    (host_res_tag),
    .mem_req_valid   (mem_req_valid),
    .mem_req_ready   (mem_req_ready),
    .mem_req_addr    (mem_req_addr),
    .mem_req_tag     (mem_req_tag),
    .mem_rsp_valid   (mem_rsp_valid),
    .mem_rsp_ready   (mem_rsp_ready),
    .mem_rsp_data    (mem_rsp_data),
    .mem_rsp_tag     (mem_rsp_tag),
    .mem_rsp_err     (mem_rsp_err),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // RUN SETTINGS
  string       test_name = "workload";
  real         period_ns = 1.111;
  longint      seed = 1;
  int          errors = 0;
  longint      cyc = 0;
  longint      run_limit = 400000;   // watchdog, clk cycles
  int          num_windows = 8;
  bit          pins_random = 1'b0;     // noise on the inputs during a reset
  int          traffic_running = 0;    // traffic tasks still sending
  bit          trace_on = 1'b0;        // +trace prints every transfer

  // CLOCKS
  // ctl_clk toggles at every clk rising edge, so its rising edges fall on
  // every second one.
  initial begin : clocks
    real    period_value;
    longint period_ps;
    real    high_ns;
    real    low_ns;
    period_value = 1.111;
    if ($value$plusargs("period_ns=%f", period_value)) period_ns = period_value;
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns  = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      cyc++;
      ctl_clk = ~ctl_clk;
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // ERRORS
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cyc, message);
  endfunction

  // BENCH STATE
  Config       cfg = new();
  Config       cfg_before = new();     // windows before a control reset
  longint      cfg_before_until = -1;  // requests may still use cfg_before up to here

  tower_t      tower [64];
  bit          tower_valid [64];
  tower_t      tower_old [64];
  bit          tower_old_valid [64];
  bit          tower_changing [64];


  initial begin
    foreach (tower[i]) begin
      tower[i] = '0;
      tower_valid[i] = 1'b0;
      tower_old[i] = '0;
      tower_old_valid[i] = 1'b0;
      tower_changing[i] = 1'b0;
    end
  end

  // FABRIC SETTINGS
  int          fab_rt_min = 20;
  int          fab_rt_max = 60;
  int          fab_buffers = 1000000;
  int          fab_req_ready_pct = 100;
  int          fab_gap_pct = 0;
  int          fab_beat_gap_pct = 0;
  bit          fab_reorder = 1'b1;
  int          fab_inject_pct = 0;
  bit          fab_hold = 1'b0;
  bit          fab_junk_idle = 1'b0;
  bit          fab_beat1_hold = 1'b0;  // beat 1 waits while this is set
  int          fab_dup_pct = 0;        // a copy of a response follows it at once
  int          fab_spoil_next = 0;     // spoil kind for the next response to a live read
  bit          err_lines [bit [40:0]];      // every read of these carries mem_rsp_err
  bit          lost_lines [bit [40:0]];     // every read of these is lost
  longint      fab_req_open_at = -1;        // mem_req_ready 1 at this edge whatever the percentage
  int          inject_once [bit [40:0]];    // spoil the next read of a line

  // FABRIC STATE
  Response     fab_queue [$];
  Response     fab_cur = null;
  int          fab_beat = 0;
  bit          fab_gap_now = 1'b0;
  int          fab_used = 0;
  Response     fab_dup = null;
  longint      fab_dup_count = 0;
  int          fab_gap_left = 0;

  // writer fired by the response to one node
  bit          trig_armed = 1'b0;
  addr_t       trig_addr = '0;
  node_t       trig_nodes [$];
  addr_t       trig_lines [$];

  // HOST SETTINGS AND STATE
  Command      host_queue [$];
  Command      host_cur = null;
  int          host_valid_pct = 100;
  int          res_ready_pct = 100;
  bit          res_hold = 1'b0;
  bit          host_junk_idle = 1'b1;
  int          next_cmd_id = 1;

  // workload refill
  bit          refill = 1'b0;
  ListImage    refill_lists [$];
  int          refill_tags [$];

  // SCOREBOARD
  Walk         cand [256][$];
  Command      pend [256][$];
  bit          outstanding [256];
  int          in_flight = 0;
  int          pend_total = 0;
  int          blocked_seq = 32'h7FFF_FFFF;
  int          cmd_seq = 0;
  bit          tag_busy [256];
  int          res_status [int];
  addr_t       res_value [int];
  int          res_hops [int];
  longint      res_cycle [int];
  int          expect_status [int];       // status a directed case demands
  bit          must_not_miss [int];       // key present from start to end
  int          seq_of [int];              // acceptance order of each command
  longint      cmd_cycle_of [256];        // last command transfer of each tag

  // response pairing
  bit          pair_half = 1'b0;
  beat_t       pair_b0 = '0;
  bit          pair_e0 = 1'b0;
  bit [7:0]    pair_t0 = '0;
  bit          pair_drop = 1'b0;   // begun in the drain, or no read outstanding for its tag
  bit          pair_drain = 1'b0;  // begun in the drain
  longint      drain_last_take = -1;
  longint      lone_failed = 0;    // first transfers closed alone as failed nodes
  longint      lone_dropped = 0;   // first transfers closed alone in dropped pairs

  // READ TIME-OUT MODEL
  // The sweep and each context's time-out state, judged at the ports. A
  // counted cycle is an edge that samples mem_rsp_ready 1, every S counted
  // cycles a visit looks at one context, and a read is answered by a
  // transfer marked beat 0 with its tag, from the port until its pair begins.
  localparam int TMO_IDLE        = 0;
  localparam int TMO_NEW         = 1;  // no visit since the read
  localparam int TMO_OLD         = 2;  // one visit seen
  localparam int TMO_TIMED_OUT   = 3;
  localparam int TMO_NEAR        = 4;  // counted cycles that a transfer may wait in the response buffer
  localparam int RES_PORT_CYCLES = 2;  // result queue to the transfer on the result port, as for every result
  localparam int HANDOVER_QUIET  = 6;  // visit to result queue with no other traffic
  localparam int HANDOVER_URGENT = 17; // first cycle after the visit in which the offer goes ahead of nodes
  localparam int HANDOVER_TAKE   = 4;  // cycles with mem_req_ready 1 from then until the take
  localparam int HANDOVER_RESULT = 5;  // take to result queue

  int          rt_reg = 4096;            // READ_TIMEOUT as written
  int          rt_old = 4096;            // its value before the change in progress
  longint      rt_from = -1;             // after this edge the core may see either value,
  longint      rt_to = -1;               // up to this one; -1 while a write is open
  bit          rt_writing = 1'b0;

  longint      tmo_counted = 0;          // counted cycles since power-up
  int          sweep_pointer = 0;        // context of the next visit
  int          sweep_left = 15;          // counted cycles before the next visit
  int          sweep_value = 4096;       // READ_TIMEOUT in force
  int          sweep_step = 16;          // S of the value in force
  bit          sweep_moving = 1'b1;      // the value in force is not 0
  bit          sweep_exact = 1'b1;       // the model's visits are the engine's
  bit          sweep_warned = 1'b0;
  bit          visit_moving = 1'b0;      // the value in force at the visit of this edge
  longint      sweep_visits = 0;
  longint      sweep_wraps = 0;
  longint      sweep_wrap_at = -1;       // last wrap
  longint      aging_wraps [$];          // recent wraps that aged the open pair
  longint      visit_at [256];           // last visit to each context
  bit          req_ready_ring [65536];   // mem_req_ready of each recent edge

  int          tmo_state [256];
  bit          tmo_maybe [256];          // answered at the last visit only if a transfer still stood in the buffer
  longint      tmo_beat0_counted [256];  // counted cycle of a transfer marked beat 0 that began no pair
  longint      tmo_begin1_counted [256]; // counted cycle of a transfer marked beat 1 that began the read's pair
  longint      tmo_read_at [256];        // last read taken
  longint      tmo_out_at [256];         // visit that timed the read out
  longint      tmo_end_at [256];         // visit that handed the time-out over
  longint      tmo_handover [256][$];    // visits that may have handed the time-out over
  int          tmo_full_visits [256];    // visits that found the offer full
  bit          tmo_waiting [256];        // timed out, its result not yet taken
  int          tmo_active = 0;           // contexts not idle
  bit          tmo_bound_on = 1'b0;      // no other traffic and the host takes results at once
  bit          tmo_bound_load = 1'b0;    // the host takes results at once, whatever the traffic
  int          tmo_results [$];          // tags of the TIMEOUT results, in order
  longint      tmo_result_at [256];
  longint      tmo_result_visit [256];   // visit to which the result is attributed
  longint      tmo_last_visit = -1;      // that visit for the last TIMEOUT result
  longint      tmo_loose_count = 0;
  longint      tmo_timed_out_count = 0;
  longint      tmo_full_count = 0;
  longint      tmo_lost_to_reset = 0;    // time-outs whose result a core reset discarded
  longint      handover_min = -1;        // visit to result, with no other traffic
  longint      handover_max = -1;

  // offer loads whose take the bench has not yet seen
  int          offer_tag [$];
  longint      offer_at [$];
  bit          offer_sure [$];           // the visit surely loaded it
  bit          offer_quiet [$];          // loaded with no other traffic, so taken in the next cycle

  longint      pair_begin_at [256];      // last pair begun by the tag
  longint      pair_begin_counted [256];
  int          start_lat_of [256];       // command to first read of the tag's last lookup
  Command      reuse_next [256];         // sent as soon as the tag's result is taken
  longint      reuse_offered [256];
  longint      cmd_offered_at [256];     // the host began to offer the tag's last command

  // open pair
  int          pair_age = 0;
  longint      pair_counted = 0;         // counted cycle in which the open pair began
  bit          pair_loose = 1'b0;
  longint      pair_loose_count = 0;     // closed where the engine may close one wrap later
  longint      pair_age_closes = 0;
  longint      pair_age_close_at = -1;

  initial begin
    foreach (tmo_state[t]) begin
      tmo_state[t] = TMO_IDLE;
      tmo_maybe[t] = 1'b0;
      tmo_beat0_counted[t] = -1000;
      tmo_begin1_counted[t] = -1000;
      tmo_read_at[t] = -1;
      tmo_out_at[t] = -1;
      tmo_end_at[t] = -1;
      tmo_full_visits[t] = 0;
      tmo_waiting[t] = 1'b0;
      tmo_result_at[t] = -1;
      tmo_result_visit[t] = -1;
      visit_at[t] = -1;
      pair_begin_at[t] = -1;
      pair_begin_counted[t] = -1;
      start_lat_of[t] = -1;
      reuse_next[t] = null;
      reuse_offered[t] = -1;
      cmd_offered_at[t] = -1;
    end
  end

  // core reset as seen by the bench
  bit          core_quiet = 1'b0;        // from the reset until the drain is over
  longint      core_fall = -1;
  longint      core_rise = -1;
  longint      core_edge0 = -1;          // first clk edge that samples rst_n low
  int          drain_cycles = 1024;
  bit          enable_set = 1'b0;
  longint      enable_off_since = 0;

  // ctl reset as seen by the bench
  bit          ctl_quiet = 1'b0;
  longint      ctl_fall = -1;
  longint      ctl_rise = -1;
  longint      ctl_edge0 = -1;           // first ctl_clk edge that samples ctl_rst_n low

  // LATENCY
  longint      lat_mark [256];
  bit          lat_start [256];
  int          hop_lat_max = 0;
  int          start_lat_max = 0;
  int          hop_lat_count = 0;
  int          start_lat_count = 0;
  localparam int START_LATENCY_MAX = 8;  // command to first read with nothing competing

  // EVENT COUNTS
  longint      ev [COUNTERS];
  longint      ev_phase [COUNTERS][2];
  longint      ev_total [COUNTERS];
  longint      ev_first [COUNTERS];   // first event since set to -1

  // COVERAGE OF HANDSHAKE STALLS
  longint      cov_cmd_wait = 0;      // valid 1, ready 0
  longint      cov_cmd_gap = 0;       // ready 1, valid 0
  longint      cov_res_wait = 0;
  longint      cov_res_gap = 0;
  longint      cov_req_wait = 0;
  longint      cov_req_gap = 0;
  longint      cov_rsp_wait = 0;
  longint      cov_rsp_gap = 0;
  longint      cov_beat_gap = 0;
  longint      cov_axi_wait = 0;
  longint      cov_axi_gap = 0;
  longint      cov_blocked = 0;
  longint      cov_fail_kind [14];
  longint      status_count [8];
  longint      cov_alternative = 0;   // results that matched a possible outcome

  initial begin
    foreach (outstanding[i]) begin
      outstanding[i] = 1'b0;
      tag_busy[i] = 1'b0;
      lat_mark[i] = -1;
      lat_start[i] = 1'b0;
      cmd_cycle_of[i] = -1;
    end
    foreach (ev[i]) begin
      ev[i] = 0;
      ev_total[i] = 0;
      ev_first[i] = -1;
      ev_phase[i][0] = 0;
      ev_phase[i][1] = 0;
    end
    foreach (cov_fail_kind[i]) cov_fail_kind[i] = 0;
    foreach (status_count[i]) status_count[i] = 0;
  end

  function automatic void count_event(int c);
    ev[c]++;
    ev_total[c]++;
    ev_phase[c][ctl_clk]++;
    if (ev_first[c] < 0) ev_first[c] = cyc;
  endfunction

  // NODE STORE AND LIST BUILDING
  ListBuilder  lib = new(cfg);

  function automatic void store_put(addr_t a, node_t n);
    lib.put(a, n);
  endfunction

  function automatic node_t store_get(addr_t a);
    return lib.get(a);
  endfunction

  function automatic void store_clear();
    lib.clear();
    err_lines.delete();
    lost_lines.delete();
    inject_once.delete();
  endfunction

  // RESPONSE SPOILING
  // 1, 2 CRC of beat 0 or 1; 3 version; 4 swapped beats; 5, 6 mem_rsp_err
  // on beat 0 or 1; 7 tag of the second transfer; 8 beat 1 replaced by a
  // copy of beat 0; 9 beat 0 lost; 10, 11 beat number of beat 0 set or of
  // beat 1 cleared, CRC left as it was; 12 beat 1 lost; 13 both lost
  localparam int SPOIL_KINDS = 12;
  localparam int SPOIL_LOST = 13;
  int          random_spoils [$] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13};

  function automatic void spoil(Response r, int kind);
    beat_t swap;
    int    bit_index = rnd(512);
    case (kind)
      1: r.b0[bit_index] ^= 1'b1;
      2: r.b1[bit_index] ^= 1'b1;
      3: begin
        r.b1[32 + bit_index % 32] ^= 1'b1;
        r.b1[31:0] = beat_crc(r.b1);
      end
      4: begin
        swap = r.b0;
        r.b0 = r.b1;
        r.b1 = swap;
      end
      5: r.e0 = 1'b1;
      6: r.e1 = 1'b1;
      7: r.tag1 = r.tag ^ (1 + rnd(255));
      8: begin
        r.b1 = r.b0;
        r.e1 = r.e0;
      end
      9: begin
        r.b0 = r.b1;
        r.e0 = r.e1;
        r.lone = 1'b1;
      end
      10: r.b0[64] = 1'b1;
      11: r.b1[64] = 1'b0;
      12: r.lone = 1'b1;
      13: r.lost = 1'b1;
      default: ;
    endcase
    cov_fail_kind[kind]++;
  endfunction

  function automatic void fabric_accept(int tag, addr_t a);
    Response   r = new();
    bit [40:0] line;
    line = a[47:7];
    r.tag  = tag;
    r.tag1 = tag;
    r.addr = a;
    if (a[6:0] == 0 && lib.b0.exists(line)) begin
      r.b0 = lib.b0[line];
      r.b1 = lib.b1[line];
    end else begin
      r.b0 = rnd_beat();
      r.b1 = rnd_beat();
      r.e0 = 1'b1;
      r.e1 = 1'b1;
    end
    r.ready = cyc + fab_rt_min + rnd(fab_rt_max - fab_rt_min + 1);
    if (lost_lines.exists(line)) begin
      spoil(r, SPOIL_LOST);
    end else if (err_lines.exists(line)) begin
      if (chance(50)) r.e0 = 1'b1;
      else r.e1 = 1'b1;
    end else if (inject_once.exists(line)) begin
      spoil(r, inject_once[line]);
      inject_once.delete(line);
    end else if (fab_inject_pct > 0 && chance(fab_inject_pct)) begin
      spoil(r, random_spoils[rnd(random_spoils.size())]);
    end
    if (r.lost) return;
    fab_queue.push_back(r);
    fab_used++;
  endfunction

  // a pair for a context that awaits nothing
  function automatic void fabric_stray(int tag, longint when);
    Response r = new();
    r.tag   = tag;
    r.tag1  = tag;
    r.b0    = rnd_beat();
    r.b1    = rnd_beat();
    r.ready = when;
    r.stray = 1'b1;
    fab_queue.push_back(r);
  endfunction

  function automatic Response fabric_pick();
    int ready_idx [$];
    int pick;
    Response r;
    foreach (fab_queue[i]) begin
      if (fab_queue[i].ready <= cyc && (fab_queue[i].offer_counted < 0 || tmo_counted >= fab_queue[i].offer_counted)) begin
        ready_idx.push_back(i);
        if (!fab_reorder || ready_idx.size() >= 8) break;
      end
    end
    if (ready_idx.size() == 0) return null;
    pick = ready_idx[fab_reorder ? rnd(ready_idx.size()) : 0];
    r = fab_queue[pick];
    fab_queue.delete(pick);
    if (r.old && !core_quiet) fail("bench set-up: a read from before the core reset is answered after the drain");
    if (fab_spoil_next != 0 && !r.old && !r.stray) begin
      spoil(r, fab_spoil_next);
      fab_spoil_next = 0;
    end
    return r;
  endfunction

  function automatic void writer_fire();
    foreach (trig_nodes[i]) store_put({trig_lines[i], 7'd0}, trig_nodes[i]);
    trig_armed = 1'b0;
  endfunction

  // FABRIC, ONE CYCLE
  function automatic void fabric_cycle();
    bit start_beat1;
    start_beat1 = 1'b0;
    if (mem_rsp_valid && mem_rsp_ready) begin
      if (fab_beat == 0 && !fab_cur.lone) begin
        fab_beat = 1;
        start_beat1 = 1'b1;
      end else begin
        if (!fab_cur.stray) fab_used--;
        if (trig_armed && !fab_cur.stray && fab_cur.addr == trig_addr) writer_fire();
        if (!fab_cur.stray && fab_dup_pct > 0 && chance(fab_dup_pct)) begin
          fab_dup = new();
          fab_dup.tag = fab_cur.tag;
          fab_dup.tag1 = fab_cur.tag1;
          fab_dup.b0 = fab_cur.b0;
          fab_dup.b1 = fab_cur.b1;
          fab_dup.e0 = fab_cur.e0;
          fab_dup.e1 = fab_cur.e1;
          fab_dup.lone = fab_cur.lone;
          fab_dup.stray = 1'b1;
          fab_dup_count++;
        end
        fab_cur = null;
        fab_beat = 0;
      end
    end
    if (mem_req_valid === 1'b1 && mem_req_ready) fabric_accept(int'(mem_req_tag), mem_req_addr);

    if (fab_cur == null && fab_dup != null) begin
      fab_cur = fab_dup;
      fab_dup = null;
      fab_beat = 0;
    end else if (fab_cur == null) begin
      if (!fab_hold && !(fab_gap_pct > 0 && chance(fab_gap_pct))) begin
        fab_cur = fabric_pick();
        fab_beat = 0;
      end
    end
    fab_gap_now = start_beat1 && fab_beat_gap_pct > 0 && chance(fab_beat_gap_pct);
    if (start_beat1) fab_gap_left = fab_cur.gap1;
    if (fab_beat == 1 && fab_gap_left > 0) begin
      fab_gap_now = 1'b1;
      fab_gap_left--;
    end
    if (fab_beat == 1 && fab_beat1_hold) fab_gap_now = 1'b1;
    if (fab_cur == null || fab_gap_now) begin
      mem_rsp_valid <= 1'b0;
      if (fab_junk_idle) begin
        mem_rsp_data <= rnd_beat();
        mem_rsp_tag  <= 8'(rnd(256));
        mem_rsp_err  <= 1'(rnd(2));
      end
    end else begin
      mem_rsp_valid <= 1'b1;
      mem_rsp_data  <= fab_beat == 0 ? fab_cur.b0 : fab_cur.b1;
      mem_rsp_tag   <= 8'(fab_beat == 0 ? fab_cur.tag : fab_cur.tag1);
      mem_rsp_err   <= fab_beat == 0 ? fab_cur.e0 : fab_cur.e1;
    end
    mem_req_ready <= (fab_used < fab_buffers && (fab_req_ready_pct >= 100 || chance(fab_req_ready_pct)))
                     || cyc == fab_req_open_at - 1;
  endfunction

  // SCOREBOARD
  function automatic void recompute_blocked();
    blocked_seq = 32'h7FFF_FFFF;
    if (pend_total == 0) return;
    foreach (pend[t])
      if (pend[t].size() != 0) begin
        if (seq_of[pend[t][0].id] < blocked_seq) blocked_seq = seq_of[pend[t][0].id];
      end
  endfunction

  // add a WINDOW outcome beside every read decided while a control reset
  // may be disabling the windows
  function automatic void window_alternatives(int t);
    Walk extra [$];
    if (!cfg.uncertain) return;
    for (int i = 0; i < cand[t].size(); i++) begin
      if (cand[t][i].waiting) begin
        Walk w;
        w = cand[t][i].copy();
        w.finish(ST_WINDOW);
        w.alternative = 1'b1;
        extra.push_back(w);
      end
    end
    foreach (extra[i]) cand[t].push_back(extra[i]);
  endfunction

  // a control reset is coming: windows and valid bits may vanish at any
  // decision from here until the reset has surely acted
  function automatic void begin_uncertain();
    cfg.uncertain = 1'b1;
    foreach (cand[t]) window_alternatives(t);
    foreach (tower_valid[i]) if (tower_valid[i]) tower_change_begin(i, tower[i], 1'b0);
  endfunction

  function automatic Walk new_walk(Command c, int seq_number);
    Walk w = new(cfg);
    w.id = c.id;
    w.seq = seq_number;
    w.tag = c.tag;
    w.list = c.list;
    w.key = c.key;
    w.cmd_cycle = cyc;
    return w;
  endfunction

  function automatic void activate(Command c);
    int  t = c.tag;
    int  s = seq_of[c.id];
    Walk w = new_walk(c, s);
    w.start(tower[c.list], tower_valid[c.list]);
    cand[t].delete();
    cand[t].push_back(w);
    if (tower_changing[c.list]) begin
      Walk w_old;
      w_old = new_walk(c, s);
      w_old.start(tower_old[c.list], tower_old_valid[c.list]);
      w_old.alternative = 1'b1;
      cand[t].push_back(w_old);
    end
    window_alternatives(t);
    lat_mark[t] = cyc;
    lat_start[t] = 1'b1;
  endfunction

  // the core ports are closed from edge 4 of a core reset
  function automatic bit core_closed();
    return core_edge0 >= 0 && cyc >= core_edge0 + 4;
  endfunction

  function automatic void on_command(Command c);
    int t = c.tag;
    count_event(C_LOOKUPS);
    seq_of[c.id] = cmd_seq;
    cmd_seq++;
    cmd_cycle_of[t] = cyc;
    in_flight++;
    if (core_quiet && core_closed()) fail($sformatf("command tag %0d taken during a core reset or drain", t));
    if (!enable_set && cyc > enable_off_since + 40) fail($sformatf("command tag %0d taken while ENABLE is 0", t));
    if (cand[t].size() != 0 || pend[t].size() != 0) begin
      pend[t].push_back(c);
      pend_total++;
      cov_blocked++;
      recompute_blocked();
    end else begin
      activate(c);
    end
  endfunction

  function automatic bit window_possible(addr_t a);
    if (cfg.in_window(a)) return 1'b1;
    if (cyc <= cfg_before_until && cfg_before.in_window(a)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void on_request(int t, addr_t a);
    Walk kept [$];
    string expected;
    count_event(C_READS);
    if (a[6:0] != 0) fail($sformatf("read of unaligned address %h, tag %0d", a, t));
    else if (!window_possible(a)) fail($sformatf("read of %h outside every enabled window, tag %0d", a, t));
    if (!core_quiet) tmo_read(t);
    if (outstanding[t]) begin
      fail($sformatf("second read outstanding for tag %0d (address %h)", t, a));
      return;
    end
    if (cand[t].size() == 0) begin
      if (!core_quiet) fail($sformatf("read of %h for tag %0d, which runs no lookup", a, t));
      return;
    end
    if (cand[t][0].seq > blocked_seq)
      fail($sformatf("read for tag %0d of a command behind a held command", t));
    expected = "";
    for (int i = 0; i < cand[t].size(); i++) begin
      expected = {expected, " / ", cand[t][i].describe()};
      if (cand[t][i].waiting && cand[t][i].want == a) kept.push_back(cand[t][i]);
    end
    if (kept.size() == 0) begin
      fail($sformatf("tag %0d read %h, the model expects%s", t, a, expected));
      return;
    end
    foreach (kept[i]) kept[i].issued();
    cand[t] = kept;
    outstanding[t] = 1'b1;
  endfunction

  function automatic void on_pair(beat_t b0, bit e0, bit [7:0] t0, beat_t b1, bit e1, bit [7:0] t1);
    int  t = int'(t0);
    bit  passed;
    outstanding[t] = 1'b0;
    passed = 1'b1;
    for (int i = 0; i < cand[t].size(); i++) begin
      bit p;
      p = cand[t][i].node(b0, b1, e0, e1, t0, t1);
      if (i == 0) passed = p;
    end
    if (!passed) count_event(C_FAILS);
    window_alternatives(t);
    lat_mark[t] = cyc;
    lat_start[t] = 1'b0;
  endfunction

  // a first transfer closed alone: a failed node for its context, or a
  // dropped pair that ends without a second transfer
  function automatic void close_alone();
    int t = int'(pair_t0);
    pair_half = 1'b0;
    if (pair_drop) begin
      lone_dropped++;
      return;
    end
    lone_failed++;
    outstanding[t] = 1'b0;
    foreach (cand[t][i]) cand[t][i].node_failed();
    count_event(C_FAILS);
    window_alternatives(t);
    lat_mark[t] = cyc;
    lat_start[t] = 1'b0;
  endfunction

  function automatic void pair_begin(beat_t data, bit err, bit [7:0] tag);
    pair_half  = 1'b1;
    pair_b0    = data;
    pair_e0    = err;
    pair_t0    = tag;
    pair_drain = core_quiet;
    pair_drop  = core_quiet || !outstanding[tag];
    pair_age   = 0;
    pair_loose = 1'b0;
    pair_counted = tmo_counted;
    pair_begin_at[tag] = cyc;
    pair_begin_counted[tag] = tmo_counted;
    if (pair_drop) begin
      count_event(C_DROPPED);
    end else begin
      if (data[64] && tmo_state[tag] == TMO_OLD) tmo_begin1_counted[tag] = tmo_counted;
      tmo_answered(tag);
    end
    if (trusted(data, err) && data[64]) close_alone();
  endfunction

  // READ_TIMEOUT ON ITS WAY TO THE CORE
  // A write can reach the core in any edge from its start to a little after
  // its response, and a control reset within 16 edges of its start.
  function automatic void rt_change_begin(int value);
    if (rt_from < 0 || (rt_to >= 0 && cyc > rt_to)) begin
      rt_old = rt_reg;
      rt_from = cyc;
    end
    rt_reg = value;
    rt_to = -1;
  endfunction

  function automatic void rt_change_end(longint last);
    if (rt_to < last) rt_to = last;
  endfunction

  // the value that a wrap in this edge loads; either is set when the engine
  // may load the one before it
  function automatic int rt_value(output bit either);
    either = 1'b0;
    if (rt_from < 0) return rt_reg;
    if (cyc <= rt_from) return rt_old;
    if (rt_to >= 0 && cyc > rt_to) return rt_reg;
    either = rt_old != rt_reg;
    return rt_reg;
  endfunction

  function automatic int step_of(int value);
    return value == 0 ? 1 : ((value - 1) >> 8) + 1;
  endfunction

  // the value in force from a wrap or a core reset in this edge
  function automatic void sweep_load();
    bit either;
    int value;
    value = rt_value(either);
    if (either && (step_of(rt_old) != step_of(rt_reg) || (rt_old == 0) != (rt_reg == 0))) sweep_exact = 1'b0;
    sweep_value = value;
    sweep_step = step_of(value);
    sweep_moving = value != 0;
  endfunction

  // SWEEP, ONE EDGE
  // returns the context visited in this edge, or -1
  function automatic int sweep_cycle(output bit aging);
    int v;
    aging = 1'b0;
    if (mem_rsp_ready !== 1'b1) return -1;
    tmo_counted++;
    if (sweep_left > 0) begin
      sweep_left--;
      return -1;
    end
    v = sweep_pointer;
    visit_moving = sweep_moving;
    visit_at[v] = cyc;
    sweep_visits++;
    if (v == 255) begin
      aging = sweep_moving;
      if (aging) begin
        aging_wraps.push_back(cyc);
        if (aging_wraps.size() > 64) void'(aging_wraps.pop_front());
      end
      sweep_wraps++;
      sweep_wrap_at = cyc;
      sweep_load();
      sweep_pointer = 0;
      if (trace_on) $display("%0d wrap, READ_TIMEOUT %0d in force", cyc, sweep_value);
    end else begin
      sweep_pointer = v + 1;
    end
    sweep_left = sweep_step - 1;
    return v;
  endfunction

  // CONTEXT TIME-OUT STATE
  function automatic void tmo_set(int t, int state);
    if (tmo_state[t] == TMO_IDLE && state != TMO_IDLE) tmo_active++;
    if (tmo_state[t] != TMO_IDLE && state == TMO_IDLE) tmo_active--;
    tmo_state[t] = state;
  endfunction

  function automatic void tmo_read(int t);
    tmo_read_at[t] = cyc;
    tmo_maybe[t] = 1'b0;
    tmo_full_visits[t] = 0;
    tmo_out_at[t] = -1;
    tmo_end_at[t] = -1;
    tmo_handover[t].delete();
    tmo_set(t, TMO_NEW);
  endfunction

  // A pair begun after a visit that may have timed the read out is judged
  // both ways by the engine, so the bench only counts it.
  function automatic void tmo_answered(int t);
    if (tmo_maybe[t]) tmo_loose_count++;
    tmo_maybe[t] = 1'b0;
    tmo_set(t, TMO_IDLE);
  endfunction

  // The lookup's walks end with TIMEOUT at once: no transfer can answer the
  // read from here on, and the result follows the visit that hands it over.
  function automatic void tmo_time_out(int t);
    tmo_set(t, TMO_TIMED_OUT);
    tmo_out_at[t] = cyc;
    tmo_waiting[t] = 1'b1;
    tmo_timed_out_count++;
    outstanding[t] = 1'b0;
    for (int i = 0; i < cand[t].size(); i++) if (cand[t][i].outstanding) cand[t][i].timed_out();
    lat_mark[t] = -1;
    if (trace_on) $display("%0d tag %0d timed out", cyc, t);
  endfunction

  // A visit to a timed-out context loads the offer unless the offer is full.
  // It is surely full in the cycle after a load, and surely empty when every
  // earlier load has been taken: with no other traffic the take follows the
  // load at once, and otherwise the bench knows it only from the result.
  function automatic void tmo_offer(int t, bit maybe_only);
    bit full = 1'b0;
    bit occupied = 1'b0;
    for (int i = offer_tag.size() - 1; i >= 0; i--) begin
      if (offer_at[i] == cyc - 1 && offer_sure[i]) begin
        full = 1'b1;
      end else if (offer_quiet[i] && offer_sure[i] && tmo_bound_on && cyc >= offer_at[i] + 2) begin
        offer_tag.delete(i);
        offer_at.delete(i);
        offer_sure.delete(i);
        offer_quiet.delete(i);
      end else begin
        occupied = 1'b1;
      end
    end
    if (full) begin
      if (!maybe_only) begin
        tmo_full_visits[t]++;
        tmo_full_count++;
      end
      if (trace_on) $display("%0d tag %0d finds the offer full", cyc, t);
      return;
    end
    tmo_handover[t].push_back(cyc);
    offer_tag.push_back(t);
    offer_at.push_back(cyc);
    offer_sure.push_back(!occupied && !maybe_only);
    offer_quiet.push_back(tmo_bound_on);
    if (!occupied && !maybe_only) begin
      tmo_end_at[t] = cyc;
      tmo_set(t, TMO_IDLE);
      if (trace_on) $display("%0d tag %0d handed over", cyc, t);
    end
  endfunction

  // The visit of this edge, judged before the transfer of the same edge is
  // paired. A transfer marked beat 0 at the port answers the read, and one
  // that begins no pair may still stand in the buffer for a few cycles. A
  // transfer marked beat 1 at the port does not, so the pair it begins is
  // dropped.
  function automatic void tmo_visit(int t);
    bit port_beat0;
    if (core_quiet) return;
    if (!sweep_exact && tmo_active != 0 && !sweep_warned) begin
      sweep_warned = 1'b1;
      fail("bench set-up: reads wait while a write of READ_TIMEOUT has left the model's sweep uncertain");
    end
    port_beat0 = mem_rsp_valid === 1'b1 && mem_rsp_ready === 1'b1 && int'(mem_rsp_tag) == t && !mem_rsp_data[64];
    if (tmo_state[t] == TMO_IDLE && visit_moving && !tmo_bound_on && tmo_counted - tmo_begin1_counted[t] <= TMO_NEAR)
      tmo_loose_count++;
    case (tmo_state[t])
      TMO_NEW: if (visit_moving) tmo_set(t, TMO_OLD);
      TMO_OLD: begin
        if (!visit_moving || port_beat0) begin
        end else if (tmo_maybe[t]) begin
          // the engine may have timed it out one sweep ago and ends it now
          tmo_maybe[t] = 1'b0;
          tmo_time_out(t);
          tmo_offer(t, 1'b1);
        end else if (tmo_counted - tmo_beat0_counted[t] <= TMO_NEAR) begin
          tmo_maybe[t] = 1'b1;
          tmo_loose_count++;
        end else begin
          tmo_time_out(t);
        end
      end
      TMO_TIMED_OUT: tmo_offer(t, 1'b0);
      default: ;
    endcase
  endfunction

  // the take of a hand-over in cycle v comes by the 4th cycle with
  // mem_req_ready 1 from its 17th on
  function automatic longint handover_deadline(longint v);
    longint e = v + HANDOVER_URGENT - 1;
    int     n = 0;
    while (n < HANDOVER_TAKE && e < cyc) begin
      e++;
      if (req_ready_ring[16'(e)]) n++;
    end
    return e;
  endfunction

  // An open pair is aged at a wrap with a value above 0 in force and closed
  // alone at the next one. This is judged before the transfer of the same
  // edge, which does not yet stand in the buffer.
  function automatic void pair_age_wrap();
    if (core_quiet || !pair_half || pair_drain) return;
    if (tmo_counted - pair_counted <= TMO_NEAR) begin
      if (pair_age == 0) pair_loose = 1'b1;
      return;
    end
    if (pair_age >= 1 || pair_loose) begin
      // the engine may close it here or at the next aging wrap
      if (pair_age == 0) pair_loose_count++;
      pair_age_closes++;
      pair_age_close_at = cyc;
      if (trace_on) $display("%0d open pair of tag %0d closed by its age", cyc, pair_t0);
      close_alone();
    end else begin
      pair_age++;
    end
  endfunction

  // A TIMEOUT result is attributed to the last visit before it that may
  // have handed its time-out over. Results follow those visits in order.
  function automatic void tmo_result(int t);
    longint v = -1;
    longint deadline;
    count_event(C_TIMEOUTS);
    tmo_results.push_back(t);
    tmo_result_at[t] = cyc;
    for (int i = offer_tag.size() - 1; i >= 0; i--) begin
      if (offer_tag[i] == t) begin
        offer_tag.delete(i);
        offer_at.delete(i);
        offer_sure.delete(i);
        offer_quiet.delete(i);
      end
    end
    if (!tmo_waiting[t]) return;
    tmo_waiting[t] = 1'b0;
    if (tmo_state[t] == TMO_TIMED_OUT) tmo_set(t, TMO_IDLE);
    foreach (tmo_handover[t][i]) if (tmo_handover[t][i] < cyc) v = tmo_handover[t][i];
    tmo_handover[t].delete();
    tmo_result_visit[t] = v;
    if (v < 0) begin
      fail($sformatf("TIMEOUT result of tag %0d before any visit that could hand its time-out over", t));
      return;
    end
    if (v <= tmo_last_visit)
      fail($sformatf("TIMEOUT result of tag %0d, handed over at cycle %0d, follows one handed over at %0d", t, v,
                     tmo_last_visit));
    tmo_last_visit = v;
    if (tmo_bound_on && tmo_end_at[t] == v) begin
      if (handover_min < 0 || cyc - v < handover_min) handover_min = cyc - v;
      if (cyc - v > handover_max) handover_max = cyc - v;
      if (cyc - v != HANDOVER_QUIET + RES_PORT_CYCLES)
        fail($sformatf("TIMEOUT result of tag %0d taken %0d cycles after the visit at %0d that handed it over, expected %0d",
                       t, cyc - v, v, HANDOVER_QUIET + RES_PORT_CYCLES));
    end else if (tmo_bound_load) begin
      deadline = handover_deadline(v);
      if (cyc > deadline + HANDOVER_RESULT + RES_PORT_CYCLES)
        fail($sformatf("TIMEOUT result of tag %0d taken %0d cycles after the visit at %0d, %0d after the latest take at %0d",
                       t, cyc - v, v, cyc - deadline, deadline));
    end
  endfunction

  // the sweep starts again at context 0 with the value of READ_TIMEOUT
  function automatic void tmo_reset();
    foreach (tmo_state[t]) begin
      if (tmo_waiting[t]) tmo_lost_to_reset++;
      tmo_state[t] = TMO_IDLE;
      tmo_maybe[t] = 1'b0;
      tmo_waiting[t] = 1'b0;
      tmo_handover[t].delete();
      tmo_beat0_counted[t] = -1000;
      tmo_begin1_counted[t] = -1000;
      reuse_next[t] = null;
    end
    tmo_active = 0;
    offer_tag.delete();
    offer_at.delete();
    offer_sure.delete();
    offer_quiet.delete();
    pair_age = 0;
    pair_loose = 1'b0;
    sweep_exact = 1'b1;
    sweep_warned = 1'b0;
    sweep_pointer = 0;
    sweep_load();
    sweep_left = sweep_step - 1;
  endfunction

  // PAIRING
  // Transfers pair in arrival order. A trusted beat 0 never ends a pair and
  // a trusted beat 1 never begins one; any other transfer keeps the order.
  function automatic void on_transfer(beat_t data, bit err, bit [7:0] tag);
    if (core_quiet) drain_last_take = cyc;
    if (!pair_half) begin
      pair_begin(data, err, tag);
    end else if (trusted(data, err) && !data[64]) begin
      close_alone();
      pair_begin(data, err, tag);
    end else begin
      if (!data[64]) tmo_beat0_counted[tag] = tmo_counted;
      pair_half = 1'b0;
      if (pair_drop) count_event(C_DROPPED);
      else on_pair(pair_b0, pair_e0, pair_t0, data, err, tag);
    end
  endfunction

  // The bench sees the end of the drain only when host_cmd_ready rises, a
  // few cycles late, so a transfer taken near the end cannot be placed and
  // fails the run's set-up. A drain pair still open is closed.
  function automatic void drain_over();
    core_quiet = 1'b0;
    if (drain_last_take >= core_rise + drain_cycles - 8)
      fail($sformatf("bench set-up: a response transfer %0d cycles after the core reset, at the end of a drain of %0d",
                     drain_last_take - core_rise, drain_cycles));
    if (pair_half && pair_drain) pair_half = 1'b0;
  endfunction

  function automatic void on_result(int t, int status, addr_t value, int hops);
    Walk   match;
    string expected;
    Command c;
    count_event(C_RESULTS);
    if (cand[t].size() == 0) begin
      fail($sformatf("result for tag %0d, which runs no lookup (%s hops %0d)", t, status_name(status), hops));
      return;
    end
    if (cand[t][0].seq > blocked_seq)
      fail($sformatf("result for tag %0d of a command behind a held command", t));
    match = null;
    expected = "";
    for (int i = 0; i < cand[t].size(); i++) begin
      expected = {expected, " / ", cand[t][i].describe()};
      if (match == null) begin
        if (cand[t][i].done && cand[t][i].status == status && cand[t][i].hops == hops && cand[t][i].value == value)
          match = cand[t][i];
      end
    end
    if (match == null) begin
      fail($sformatf("tag %0d result %s value %h hops %0d, the model expects%s",
                     t, status_name(status), value, hops, expected));
      match = cand[t][0];
    end
    status_count[status & 7]++;
    if (match.alternative) cov_alternative++;
    res_status[match.id] = status;
    res_value[match.id]  = value;
    res_hops[match.id]   = hops;
    res_cycle[match.id]  = cyc;
    if (must_not_miss.exists(match.id) && status == ST_NOT_FOUND)
      fail($sformatf("tag %0d: a key present throughout the lookup was not found", t));
    if (expect_status.exists(match.id) && expect_status[match.id] != status)
      fail($sformatf("tag %0d ended %s, the case demands %s", t, status_name(status),
                     status_name(expect_status[match.id])));
    if (status == ST_TIMEOUT) tmo_result(t);
    cand[t].delete();
    in_flight--;
    lat_mark[t] = -1;
    if (pend[t].size() != 0) begin
      c = pend[t].pop_front();
      pend_total--;
      activate(c);
      recompute_blocked();
    end else begin
      tag_busy[t] = 1'b0;
      if (refill) refill_tags.push_back(t);
    end
    if (reuse_next[t] != null) begin
      host_queue.push_front(reuse_next[t]);
      tag_busy[t] = 1'b1;
      reuse_offered[t] = cyc;
      reuse_next[t] = null;
    end
  endfunction

  // every lookup is forgotten when a core reset takes hold
  function automatic void scoreboard_reset();
    foreach (cand[t]) begin
      cand[t].delete();
      pend[t].delete();
      outstanding[t] = 1'b0;
      tag_busy[t] = 1'b0;
      lat_mark[t] = -1;
    end
    in_flight = 0;
    pend_total = 0;
    blocked_seq = 32'h7FFF_FFFF;
    pair_half = 1'b0;
    foreach (fab_queue[i]) fab_queue[i].old = 1'b1;
    tmo_reset();
  endfunction

  // PORT MONITORS AND DRIVERS
  logic         prev_req_valid = 1'b0;
  logic         prev_req_ready = 1'b0;
  logic [55:0]  prev_req = '0;
  logic         prev_res_valid = 1'b0;
  logic         prev_res_ready = 1'b0;
  logic [70:0]  prev_res = '0;
  bit           outputs_judged = 1'b0;   // reset has acted since power-up

  function automatic void protocol_checks();
    bit core_busy_reset;
    core_busy_reset = core_fall >= 0 && (rst_n == 1'b0 || cyc < core_rise + 4);
    if (outputs_judged) begin
      if ($isunknown({host_cmd_ready, host_res_valid, mem_req_valid, mem_rsp_ready}))
        fail("a valid or ready output of the core is unknown");
    end
    if (outputs_judged && !core_busy_reset) begin
      if (prev_req_valid && !prev_req_ready && !(mem_req_valid && {mem_req_tag, mem_req_addr} == prev_req))
        fail("mem_req_valid fell or the read changed before its transfer");
      if (prev_res_valid && !prev_res_ready &&
          !(host_res_valid && {host_res_tag, host_res_hops, host_res_status, host_res_value} == prev_res))
        fail("host_res_valid fell or the result changed before its transfer");
    end
    prev_req_valid = mem_req_valid;
    prev_req_ready = mem_req_ready;
    prev_req       = {mem_req_tag, mem_req_addr};
    prev_res_valid = host_res_valid;
    prev_res_ready = host_res_ready;
    prev_res       = {host_res_tag, host_res_hops, host_res_status, host_res_value};

    if (host_cmd_valid && !host_cmd_ready) cov_cmd_wait++;
    if (!host_cmd_valid && host_cmd_ready) cov_cmd_gap++;
    if (host_res_valid && !host_res_ready) cov_res_wait++;
    if (!host_res_valid && host_res_ready) cov_res_gap++;
    if (mem_req_valid && !mem_req_ready) cov_req_wait++;
    if (!mem_req_valid && mem_req_ready) cov_req_gap++;
    if (mem_rsp_valid && !mem_rsp_ready) cov_rsp_wait++;
    if (!mem_rsp_valid && mem_rsp_ready) cov_rsp_gap++;
    if (fab_beat == 1 && !mem_rsp_valid) cov_beat_gap++;
  endfunction

  function automatic void host_cycle();
    Command   c;
    ListImage li;
    key_t     k;
    int       t;
    // refill for the workload
    while (refill && refill_tags.size() != 0) begin
      t = refill_tags.pop_front();
      li = refill_lists[rnd(refill_lists.size())];
      k = lib.pick_key(li);
      c = new(next_cmd_id, t, li.id, k);
      next_cmd_id++;
      host_queue.push_back(c);
      tag_busy[t] = 1'b1;
    end
    if (host_cur == null) begin
      if (host_queue.size() != 0 && (host_valid_pct >= 100 || chance(host_valid_pct))) begin
        host_cur = host_queue.pop_front();
        cmd_offered_at[host_cur.tag] = cyc;
      end
    end
    if (host_cur != null) begin
      host_cmd_valid <= 1'b1;
      host_cmd_key   <= host_cur.key;
      host_cmd_list  <= 6'(host_cur.list);
      host_cmd_tag   <= 8'(host_cur.tag);
    end else begin
      host_cmd_valid <= 1'b0;
      if (host_junk_idle) begin
        host_cmd_key  <= rnd_key();
        host_cmd_list <= 6'(rnd(64));
        host_cmd_tag  <= 8'(rnd(256));
      end
    end
    host_res_ready <= !res_hold && (res_ready_pct >= 100 || chance(res_ready_pct));
  endfunction

  // ONE CYCLE OF THE BENCH
  // Every sample reads the values from before the edge; every drive is a
  // nonblocking assignment, so the order below is the order of events.
  bit     drain_offer = 1'b0;     // a command was offered when the drain ended
  bit     drivers_on = 1'b0;

  function automatic void sample_cycle();
    int visited;
    bit aging;
    protocol_checks();

    // drain end
    if (core_quiet && rst_n && core_rise >= 0 && cyc > core_rise) begin
      if (host_cmd_ready === 1'b1) begin
        if (cyc < core_rise + drain_cycles)
          fail($sformatf("command port open %0d cycles after the core reset, before the drain of %0d",
                         cyc - core_rise, drain_cycles));
        drain_over();
        drain_offer = host_cmd_valid === 1'b1;
      end else if (cyc > core_rise + drain_cycles + 64) begin
        if (enable_set) fail("command port still closed 64 cycles after the drain");
        drain_over();
      end
    end

    // command
    if (host_cmd_valid && host_cmd_ready === 1'b1) begin
      if (host_cur == null) fail("command transfer with no command driven");
      else begin
        on_command(host_cur);
        host_cur = null;
      end
    end

    // latency marks
    if (mem_req_valid === 1'b1 && lat_mark[mem_req_tag] >= 0) begin
      int l;
      l = int'(cyc - lat_mark[mem_req_tag]);
      if (lat_start[mem_req_tag]) begin
        start_lat_of[mem_req_tag] = l;
        if (l > start_lat_max) start_lat_max = l;
        start_lat_count++;
      end else begin
        if (l > hop_lat_max) hop_lat_max = l;
        hop_lat_count++;
      end
      lat_mark[mem_req_tag] = -1;
    end

    // response transfer, before a read of the same cycle: a read is not
    // outstanding for a transfer that arrives with it. A wrap closes an old
    // open pair before that transfer, and a visit judges its context before
    // it too, looking at the port.
    req_ready_ring[16'(cyc)] = mem_req_ready;
    visited = sweep_cycle(aging);
    if (aging) pair_age_wrap();
    if (visited >= 0) tmo_visit(visited);
    if (mem_rsp_valid && mem_rsp_ready === 1'b1) on_transfer(mem_rsp_data, mem_rsp_err, mem_rsp_tag);

    // read request
    if (mem_req_valid === 1'b1 && mem_req_ready) begin
      if (core_quiet && core_closed()) fail("read issued during a core reset or drain");
      on_request(int'(mem_req_tag), mem_req_addr);
    end

    // result
    if (host_res_valid === 1'b1 && host_res_ready) begin
      if (core_quiet && core_closed()) fail("result given during a core reset or drain");
      on_result(int'(host_res_tag), int'(host_res_status), host_res_value, int'(host_res_hops));
    end

  endfunction

  // Edge 0 is found here rather than from the request, because the pin
  // follows the request at the next edge or the one after it.
  always @(posedge clk) begin
    if (rst_n === 1'b0 && core_edge0 < 0) core_edge0 = cyc;
    if (rst_n === 1'b0 && core_closed()) begin
      if (host_cmd_ready !== 1'b0 || host_res_valid !== 1'b0 || mem_req_valid !== 1'b0 || mem_rsp_ready !== 1'b0)
        fail($sformatf("a core port is open at edge %0d of the core reset", cyc - core_edge0));
    end
    if (outputs_judged) sample_cycle();
    if (drivers_on) begin
      fabric_cycle();
      host_cycle();
    end else if (pins_random) begin
      host_cmd_valid <= 1'(rnd(2));
      host_cmd_key   <= rnd_key();
      host_cmd_list  <= 6'(rnd(64));
      host_cmd_tag   <= 8'(rnd(256));
      host_res_ready <= 1'(rnd(2));
      mem_req_ready  <= 1'(rnd(2));
      mem_rsp_valid  <= 1'(rnd(2));
      mem_rsp_data   <= rnd_beat();
      mem_rsp_tag    <= 8'(rnd(256));
      mem_rsp_err    <= 1'(rnd(2));
      scan_in        <= 16'(rnd(65536));
    end else begin
      host_cmd_valid <= 1'b0;
      host_res_ready <= 1'b0;
      mem_req_ready  <= 1'b0;
      mem_rsp_valid  <= 1'b0;
    end
  end

  // AXI4-LITE MASTER
  // Tasks post accesses and this process alone drives the port. A task
  // resumed at a clock edge can have its nonblocking assignments applied
  // before the design samples that edge in Verilator, so no task drives a
  // pin. Kind 0 reads, 1 writes, 2 writes and reads one register starting
  // in the same cycle. A write's lead, when not 0, brings W that many cycles
  // ahead of AW, or AW ahead of W when negative.
  int          axi_delay_max = 0;     // cycles before each valid
  int          axi_ready_pct = 100;
  bit          axi_abort = 1'b0;      // a control reset ends the access
  bit          axi_random = 1'b0;     // noise on the port during a reset

  int          acc_kind [$];
  bit [11:0]   acc_addr [$];
  bit [31:0]   acc_data [$];
  bit [3:0]    acc_strb [$];
  int          acc_lead [$];
  int          acc_issued = 0;
  int          acc_done = 0;
  bit [31:0]   acc_rdata [int];
  bit [1:0]    acc_resp [int];
  bit [1:0]    acc_wresp [int];
  bit          acc_aborted [int];
  longint      acc_start [int];

  bit          axi_active = 1'b0;
  bit          aw_on = 1'b0;
  bit          w_on = 1'b0;
  bit          ar_on = 1'b0;
  bit          b_on = 1'b0;
  bit          r_on = 1'b0;
  int          aw_wait = 0;
  int          w_wait = 0;
  int          ar_wait = 0;
  bit [11:0]   cur_addr = '0;
  bit [31:0]   cur_data = '0;
  bit [3:0]    cur_strb = '0;

  always @(posedge ctl_clk) begin
    if (axi_active) begin
      if (aw_on && aw_wait == 0 && s_axil_awvalid && s_axil_awready === 1'b1) aw_on = 1'b0;
      if (w_on && w_wait == 0 && s_axil_wvalid && s_axil_wready === 1'b1) w_on = 1'b0;
      if (ar_on && ar_wait == 0 && s_axil_arvalid && s_axil_arready === 1'b1) ar_on = 1'b0;
      if (b_on && !aw_on && !w_on && s_axil_bvalid === 1'b1 && s_axil_bready) begin
        b_on = 1'b0;
        acc_wresp[acc_done] = s_axil_bresp;
      end
      if (r_on && !ar_on && s_axil_rvalid === 1'b1 && s_axil_rready) begin
        r_on = 1'b0;
        acc_rdata[acc_done] = s_axil_rdata;
        acc_resp[acc_done] = s_axil_rresp;
      end
      if (axi_abort) begin
        acc_aborted[acc_done] = 1'b1;
        aw_on = 1'b0;
        w_on = 1'b0;
        ar_on = 1'b0;
        b_on = 1'b0;
        r_on = 1'b0;
      end
      if (!(aw_on || w_on || ar_on || b_on || r_on)) begin
        axi_active = 1'b0;
        acc_done++;
        if (rt_writing) rt_change_end(cyc + 2);
        rt_writing = 1'b0;
      end
    end
    if (!axi_active && !axi_abort && acc_kind.size() != 0) begin
      int kind;
      int lead;
      kind = acc_kind.pop_front();
      lead = acc_lead.pop_front();
      cur_addr = acc_addr.pop_front();
      cur_data = acc_data.pop_front();
      cur_strb = acc_strb.pop_front();
      if (kind != 0 && cur_addr[11:2] == R_READ_TIMEOUT[11:2]) begin
        bit [15:0] value;
        value = 16'(rt_reg);
        if (cur_strb[0]) value[7:0] = cur_data[7:0];
        if (cur_strb[1]) value[15:8] = cur_data[15:8];
        rt_change_begin(int'(value));
        rt_writing = 1'b1;
      end
      acc_rdata[acc_done] = '0;
      acc_resp[acc_done] = 2'b11;
      acc_wresp[acc_done] = 2'b11;
      acc_aborted[acc_done] = 1'b0;
      acc_start[acc_done] = cyc;
      axi_active = 1'b1;
      aw_on = kind != 0;
      w_on = kind != 0;
      b_on = kind != 0;
      ar_on = kind != 1;
      r_on = kind != 1;
      aw_wait = kind == 2 ? 0 : rnd(axi_delay_max + 1);
      w_wait = kind == 2 ? 0 : rnd(axi_delay_max + 1);
      ar_wait = kind == 2 ? 0 : rnd(axi_delay_max + 1);
      if (lead != 0) begin
        aw_wait = lead > 0 ? lead : 0;
        w_wait = lead < 0 ? -lead : 0;
      end
    end else if (axi_active) begin
      if (aw_wait > 0) aw_wait--;
      if (w_wait > 0) w_wait--;
      if (ar_wait > 0) ar_wait--;
    end

    if (axi_random) begin
      s_axil_awvalid <= 1'(rnd(2));
      s_axil_awaddr  <= 12'(rnd(4096));
      s_axil_wvalid  <= 1'(rnd(2));
      s_axil_wdata   <= 32'(rnd64());
      s_axil_wstrb   <= 4'(rnd(16));
      s_axil_bready  <= 1'(rnd(2));
      s_axil_arvalid <= 1'(rnd(2));
      s_axil_araddr  <= 12'(rnd(4096));
      s_axil_rready  <= 1'(rnd(2));
    end else begin
      s_axil_awvalid <= aw_on && aw_wait == 0;
      s_axil_awaddr  <= aw_on ? cur_addr : 12'(rnd(4096));
      s_axil_wvalid  <= w_on && w_wait == 0;
      s_axil_wdata   <= w_on ? cur_data : 32'(rnd64());
      s_axil_wstrb   <= w_on ? cur_strb : 4'(rnd(16));
      s_axil_arvalid <= ar_on && ar_wait == 0;
      s_axil_araddr  <= ar_on ? cur_addr : 12'(rnd(4096));
      s_axil_bready  <= b_on && (axi_ready_pct >= 100 || chance(axi_ready_pct));
      s_axil_rready  <= r_on && (axi_ready_pct >= 100 || chance(axi_ready_pct));
    end
  end

  // AXI RESPONSE CHECKS
  logic        prev_bvalid = 1'b0;
  logic        prev_bready = 1'b0;
  logic [1:0]  prev_bresp = '0;
  logic        prev_rvalid = 1'b0;
  logic        prev_rready = 1'b0;
  logic [33:0] prev_r = '0;

  always @(posedge clk) begin
    if (trace_on) begin
      if (host_cmd_valid && host_cmd_ready) $display("%0d cmd tag %0d list %0d key %h", cyc, host_cmd_tag, host_cmd_list, host_cmd_key);
      if (host_res_valid && host_res_ready) $display("%0d res tag %0d %s value %h hops %0d", cyc, host_res_tag,
                                                    status_name(int'(host_res_status)), host_res_value, host_res_hops);
      if (mem_req_valid && mem_req_ready) $display("%0d req tag %0d addr %h", cyc, mem_req_tag, mem_req_addr);
      if (mem_rsp_valid && mem_rsp_ready) begin
        string trust;
        trust = trusted(mem_rsp_data, mem_rsp_err) ? "" : " untrusted";
        $display("%0d rsp tag %0d err %0d beat %0d%s", cyc, mem_rsp_tag, mem_rsp_err, mem_rsp_data[64], trust);
      end
    end
  end

  always @(posedge ctl_clk) begin
    if (trace_on) begin
      if (s_axil_awvalid && s_axil_awready) $display("%0d aw %h", cyc, s_axil_awaddr);
      if (s_axil_wvalid && s_axil_wready) $display("%0d w %h strb %b", cyc, s_axil_wdata, s_axil_wstrb);
      if (s_axil_bvalid && s_axil_bready) $display("%0d b %0d", cyc, s_axil_bresp);
      if (s_axil_arvalid && s_axil_arready) $display("%0d ar %h", cyc, s_axil_araddr);
      if (s_axil_rvalid && s_axil_rready) $display("%0d r %h resp %0d", cyc, s_axil_rdata, s_axil_rresp);
    end
  end

  always @(posedge ctl_clk) begin
    if (ctl_rst_n === 1'b0 && ctl_edge0 < 0) ctl_edge0 = cyc;
    if (outputs_judged && !ctl_quiet) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid}))
        fail("a valid or ready output of the AXI4-Lite port is unknown");
      if (prev_bvalid && !prev_bready && !(s_axil_bvalid && s_axil_bresp == prev_bresp))
        fail("BVALID fell or BRESP changed before the transfer");
      if (prev_rvalid && !prev_rready && !(s_axil_rvalid && {s_axil_rresp, s_axil_rdata} == prev_r))
        fail("RVALID fell or the read data changed before the transfer");
    end
    // two clk cycles to a ctl_clk cycle, so edge 4 is 8 clk cycles on
    if (ctl_rst_n === 1'b0 && ctl_edge0 >= 0 && cyc >= ctl_edge0 + 8) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 ||
          s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
        fail($sformatf("the AXI4-Lite port is open at ctl_clk edge %0d of the control reset", (cyc - ctl_edge0) / 2));
    end
    if ((s_axil_awvalid && !s_axil_awready) || (s_axil_arvalid && !s_axil_arready)) cov_axi_wait++;
    if ((s_axil_bvalid && !s_axil_bready) || (s_axil_rvalid && !s_axil_rready)) cov_axi_gap++;
    prev_bvalid = s_axil_bvalid;
    prev_bready = s_axil_bready;
    prev_bresp  = s_axil_bresp;
    prev_rvalid = s_axil_rvalid;
    prev_rready = s_axil_rready;
    prev_r      = {s_axil_rresp, s_axil_rdata};
  end

  // REGISTER ACCESS
  task automatic reg_access(input int kind, input bit [11:0] a, input bit [31:0] d, input bit [3:0] strb,
                            output int n, input int lead = 0);
    n = acc_issued++;
    acc_kind.push_back(kind);
    acc_lead.push_back(lead);
    acc_addr.push_back(a);
    acc_data.push_back(d);
    acc_strb.push_back(strb);
    wait (acc_done > n);
  endtask

  task automatic reg_write(input bit [11:0] a, input bit [31:0] d, input bit [1:0] want = OKAY,
                           input bit [3:0] strb = 4'hF);
    int n;
    reg_access(1, a, d, strb, n);
    if (!acc_aborted[n] && acc_wresp[n] != want)
      fail($sformatf("write of %h to %h answered %0d, not %0d", d, a, acc_wresp[n], want));
  endtask

  task automatic reg_read(input bit [11:0] a, output bit [31:0] d, input bit [1:0] want = OKAY);
    int n;
    reg_access(0, a, '0, '0, n);
    d = acc_rdata[n];
    if (!acc_aborted[n] && acc_resp[n] != want)
      fail($sformatf("read of %h answered %0d, not %0d", a, acc_resp[n], want));
  endtask

  // a write with W presented ahead of AW (lead above 0) or behind it
  task automatic reg_write_lead(input bit [11:0] a, input bit [31:0] d, input int lead);
    int n;
    reg_access(1, a, d, 4'hF, n, lead);
    if (!acc_aborted[n] && acc_wresp[n] != OKAY)
      fail($sformatf("write of %h to %h with lead %0d answered %0d", d, a, lead, acc_wresp[n]));
  endtask

  // a write and a read of one register, started in the same cycle
  task automatic reg_write_read(input bit [11:0] a, input bit [31:0] d, output bit [31:0] rd);
    int n;
    reg_access(2, a, d, 4'hF, n);
    rd = acc_rdata[n];
    if (acc_wresp[n] != OKAY || acc_resp[n] != OKAY) fail($sformatf("write and read of %h answered with an error", a));
  endtask

  task automatic reg_expect(input bit [11:0] a, input bit [31:0] value, input string what);
    bit [31:0] d;
    reg_read(a, d);
    if (d != value) fail($sformatf("%s: register %h reads %h, expected %h", what, a, d, value));
  endtask

  task automatic set_window(int i, addr_t base, addr_t last, bit enable);
    reg_write(R_WIN + 12'(16*i) + 12'h0, {base[31:7], 7'd0});
    reg_write(R_WIN + 12'(16*i) + 12'h4, {16'd0, base[47:32]});
    reg_write(R_WIN + 12'(16*i) + 12'h8, {last[31:7], 7'd0});
    reg_write(R_WIN + 12'(16*i) + 12'hC, {enable, 15'd0, last[47:32]});
    cfg.win_en[i]   = enable;
    cfg.win_base[i] = base[47:7];
    cfg.win_last[i] = last[47:7];
  endtask

  task automatic set_limits(int hops, int retries);
    reg_write(R_HOP_LIMIT, 32'(hops));
    reg_write(R_RETRY_LIMIT, 32'(retries));
    cfg.hop_limit = hops;
    cfg.retry_limit = retries;
  endtask

  task automatic set_enable(bit on);
    if (on) enable_set = 1'b1;
    reg_write(R_CONTROL, {31'd0, on});
    if (!on) begin
      enable_set = 1'b0;
      enable_off_since = cyc;
    end
  endtask

  function automatic void snap_counts(output longint s [COUNTERS]);
    foreach (s[i]) s[i] = ev[i];
  endfunction

  task automatic check_counters(string what);
    bit [31:0] d;
    string     names [COUNTERS] = '{"LOOKUPS", "RESULTS", "READS", "CHECK_FAILS", "DROPPED", "TIMEOUTS"};
    for (int i = 0; i < COUNTERS; i++) begin
      reg_read(R_LOOKUPS + 12'(4*i), d);
      if (d != 32'(ev[i])) fail($sformatf("%s: %s reads %0d, the bench counted %0d", what, names[i], d, ev[i]));
    end
  endtask

  // counters between two snapshots of the bench's counts
  task automatic check_counters_between(string what, longint low [COUNTERS], longint high [COUNTERS]);
    bit [31:0] d;
    string     names [COUNTERS] = '{"LOOKUPS", "RESULTS", "READS", "CHECK_FAILS", "DROPPED", "TIMEOUTS"};
    for (int i = 0; i < COUNTERS; i++) begin
      reg_read(R_LOOKUPS + 12'(4*i), d);
      if (longint'(d) < ev[i] - high[i] || longint'(d) > ev[i] - low[i]) begin
        if (low[i] == high[i])
          fail($sformatf("%s: %s reads %0d, the bench counted %0d", what, names[i], d, ev[i] - low[i]));
        else fail($sformatf("%s: %s reads %0d, the bench counted %0d to %0d", what, names[i], d,
                            ev[i] - high[i], ev[i] - low[i]));
      end
    end
  endtask

  task automatic counter_clear();
    reg_write(R_COUNTER_CLEAR, 32'd1);
    foreach (ev[i]) ev[i] = 0;
  endtask

  // TOWER
  task automatic tower_write_holding(tower_t t);
    bit [767:0] v = tower_bits(t);
    for (int k = 0; k < 24; k++) reg_write(R_TOWER_DATA + 12'(4*k), v[32*k +: 32]);
  endtask

  function automatic void tower_change_begin(int list, tower_t t, bit valid);
    tower_old[list] = tower[list];
    tower_old_valid[list] = tower_valid[list];
    tower_changing[list] = 1'b1;
    tower[list] = t;
    tower_valid[list] = valid;
    // lookups of this list that have not started may still start either way
    foreach (cand[tag]) begin
      if (cand[tag].size() != 0 && cand[tag][0].list == list && cand[tag][0].hops == 0
          && !outstanding[tag]) begin
        Command c;
        Walk    w;
        c = new(cand[tag][0].id, tag, list, cand[tag][0].key);
        w = new_walk(c, cand[tag][0].seq);
        w.cmd_cycle = cand[tag][0].cmd_cycle;
        w.start(t, valid);
        w.alternative = 1'b1;
        cand[tag].push_back(w);
      end
    end
  endfunction

  // Commits go through one process too. The simulator copies a task into
  // every caller, and the commit with its model update is large.
  int          commit_list [$];
  tower_t      commit_entry [$];
  bit          commit_valid [$];
  int          commit_issued = 0;
  int          commit_done = 0;

  initial begin : commit_server
    forever begin
      int     list;
      tower_t t;
      bit     valid;
      wait (commit_list.size() != 0);
      list = commit_list.pop_front();
      t = commit_entry.pop_front();
      valid = commit_valid.pop_front();
      if (valid) tower_write_holding(t);
      tower_change_begin(list, t, valid);
      reg_write(R_TOWER_COMMIT, {23'd0, valid, 2'd0, 6'(list)});
      repeat (4) @(posedge clk);
      tower_changing[list] = 1'b0;
      commit_done++;
    end
  end

  task automatic tower_commit(int list, tower_t t, bit valid = 1'b1);
    int n = commit_issued++;
    commit_list.push_back(list);
    commit_entry.push_back(t);
    commit_valid.push_back(valid);
    wait (commit_done > n);
  endtask

  task automatic tower_readback(int list, tower_t t, string what);
    bit [767:0] v = tower_bits(t);
    reg_write(R_TOWER_READ, 32'(list));
    for (int k = 0; k < 24; k++)
      reg_expect(R_TOWER_DATA + 12'(4*k), v[32*k +: 32], $sformatf("%s, list %0d word %0d", what, list, k));
  endtask

  task automatic check_tower_valid(string what);
    bit [63:0] v;
    for (int i = 0; i < 64; i++) v[i] = tower_valid[i];
    reg_expect(R_TOWER_VALID_LO, v[31:0], {what, ", TOWER_VALID_LO"});
    reg_expect(R_TOWER_VALID_HI, v[63:32], {what, ", TOWER_VALID_HI"});
  endtask

  // LIST BUILDING
  function automatic ListImage build_skip_from(int id, key_t keys [$], int node_levels [$], int levels, int w);
    return lib.build_skip_from(id, keys, node_levels, levels, w);
  endfunction

  function automatic ListImage build_skip(int id, int n, int levels, int w);
    return lib.build_skip(id, n, levels, w);
  endfunction

  function automatic ListImage build_chain_from(int id, key_t keys [$], int w, addr_t at [$] = {});
    return lib.build_chain_from(id, keys, w, at);
  endfunction

  function automatic ListImage build_chain(int id, int n, int w);
    return lib.build_chain(id, n, w);
  endfunction

  function automatic void relink(addr_t a, int level, addr_t target);
    lib.relink(a, level, target);
  endfunction

  function automatic key_t pick_key(ListImage li);
    return lib.pick_key(li);
  endfunction

  function automatic addr_t alloc_line(int w);
    return lib.alloc_line(w);
  endfunction

  function automatic addr_t rnd_value();
    return lib.rnd_value();
  endfunction

  function automatic Walk static_walk(int list, key_t key);
    return lib.walk(tower[list], tower_valid[list], key);
  endfunction

  function automatic void oracle(ListImage li, key_t key);
    lib.oracle(li, tower[li.id], tower_valid[li.id], key);
  endfunction

  // COMMAND SUBMISSION
  function automatic int send(int tag, int list, key_t key);
    Command c = new(next_cmd_id++, tag, list, key);
    host_queue.push_back(c);
    tag_busy[tag] = 1'b1;
    return c.id;
  endfunction

  function automatic int free_tag(int low = 0, int high = 255);
    int start = low + rnd(high - low + 1);
    for (int i = 0; i <= high - low; i++) begin
      int t;
      t = low + (start - low + i) % (high - low + 1);
      if (!tag_busy[t]) return t;
    end
    return -1;
  endfunction

  // built up one term at a time: a single long expression of these terms
  // was evaluated wrongly inside a suspended task by the simulator
  function automatic bit quiet();
    bit q = 1'b1;
    if (traffic_running != 0) q = 1'b0;
    if (host_queue.size() != 0) q = 1'b0;
    if (host_cur != null) q = 1'b0;
    if (in_flight != 0) q = 1'b0;
    if (fab_queue.size() != 0) q = 1'b0;
    if (fab_cur != null) q = 1'b0;
    if (fab_dup != null) q = 1'b0;
    return q;
  endfunction

  task automatic wait_quiet(string what, longint limit = 200000);
    longint t0 = cyc;
    bit     done = 1'b0;
    while (!done) begin
      done = quiet();
      if (!done) @(posedge clk);
      if (cyc - t0 > limit) begin
        fail($sformatf("%s: not quiet after %0d cycles (%0d lookups in flight, %0d queued, %0d responses due)",
                       what, limit, in_flight, host_queue.size(), fab_queue.size()));
        dump_flight();
        finish_run();
      end
    end
    repeat (4) @(posedge clk);
  endtask

  function automatic void dump_flight();
    int shown = 0;
    foreach (cand[t]) begin
      if (cand[t].size() != 0 && shown < 8) begin
        $display("  tag %0d: %s%s", t, cand[t][0].describe(), outstanding[t] ? " (read outstanding)" : "");
        shown++;
      end
    end
  endfunction

  // send lookups over the given lists, up to `width` at a time
  task automatic traffic(ListImage lists [$], int count, int width = 256, int tag_low = 0, int tag_high = 255);
    int sent = 0;
    traffic_running++;
    while (sent < count) begin
      int t;
      @(posedge clk);
      if (in_flight + host_queue.size() >= width) continue;
      t = free_tag(tag_low, tag_high);
      if (t < 0) continue;
      begin
        ListImage li;
        li = lists[rnd(lists.size())];
        void'(send(t, li.id, pick_key(li)));
      end
      sent++;
    end
    traffic_running--;
  endtask

  // RESETS
  // reset pins follow these requests at the next edge of their clock
  bit          core_rst_req = 1'b1;
  bit          ctl_rst_req = 1'b1;

  always @(posedge clk) rst_n <= !core_rst_req;
  always @(posedge ctl_clk) ctl_rst_n <= !ctl_rst_req;

  task automatic core_reset_pulse(int cycles);
    @(posedge clk);
    core_rst_req = 1'b1;
    core_fall = cyc;
    core_rise = -1;
    core_edge0 = -1;
    core_quiet = 1'b1;
    repeat (cycles) @(posedge clk);
    scoreboard_reset();
    core_rst_req = 1'b0;
    core_rise = cyc;
  endtask

  // rst_n is sampled low from the given edge for the given cycles. The
  // request changes between edges, because one changed at an edge reaches
  // the pin at that edge or the next, depending on the simulator.
  task automatic core_reset_at(longint low_edge, int cycles);
    while (cyc < low_edge - 2) @(posedge clk);
    @(negedge clk);
    core_rst_req = 1'b1;
    core_fall = cyc;
    core_rise = -1;
    core_edge0 = -1;
    core_quiet = 1'b1;
    while (cyc < low_edge - 2 + cycles) @(posedge clk);
    @(negedge clk);
    if (core_edge0 != low_edge) fail($sformatf("bench set-up: rst_n first sampled low at %0d, not at %0d", core_edge0, low_edge));
    scoreboard_reset();
    core_rst_req = 1'b0;
    core_rise = cyc;
  endtask

  task automatic ctl_reset_pulse(int ctl_cycles);
    @(posedge ctl_clk);
    axi_abort = 1'b1;
    ctl_rst_req = 1'b1;
    ctl_fall = cyc;
    ctl_edge0 = -1;
    ctl_quiet = 1'b1;
    rt_change_begin(4096);
    rt_change_end(ctl_fall + 16);
    repeat (ctl_cycles) @(posedge ctl_clk);
    ctl_rst_req = 1'b0;
    ctl_rise = cyc;
    axi_abort = 1'b0;
    @(posedge ctl_clk);
    ctl_quiet = 1'b0;
  endtask

  // registers after a control reset, as the bench sees them
  function automatic void ctl_reset_model();
    cfg_before = new();
    foreach (cfg.win_en[i]) begin
      cfg_before.win_en[i]   = cfg.win_en[i];
      cfg_before.win_base[i] = cfg.win_base[i];
      cfg_before.win_last[i] = cfg.win_last[i];
      cfg.win_en[i] = 1'b0;
      cfg.win_base[i] = '0;
      cfg.win_last[i] = '0;
    end
    cfg.hop_limit = 256;
    cfg.retry_limit = 3;
    foreach (tower_valid[i]) tower_valid[i] = 1'b0;
    foreach (tower_changing[i]) tower_changing[i] = 1'b0;
    enable_set = 1'b0;
    enable_off_since = ctl_fall;
    drain_cycles = 1024;
    cfg_before_until = cyc + 16;
    cfg.uncertain = 1'b0;
  endfunction

  task automatic power_up(bit random_inputs, int ctl_cycles = 20);
    core_rst_req = 1'b1;
    ctl_rst_req = 1'b1;
    core_fall = 0;
    ctl_fall = 0;
    core_quiet = 1'b1;
    ctl_quiet = 1'b1;
    for (int i = 0; i < ctl_cycles; i++) begin
      @(posedge ctl_clk);
      pins_random = random_inputs && i < ctl_cycles - 3;
      axi_random = pins_random;
    end
    outputs_judged = 1'b1;
    drivers_on = 1'b1;
    core_rst_req = 1'b0;
    ctl_rst_req = 1'b0;
    core_rise = cyc;
    ctl_rise = cyc;
    @(posedge ctl_clk);
    ctl_quiet = 1'b0;
  endtask

  task automatic wait_command_port(string what, int limit = 3000);
    longint t0 = cyc;
    while (host_cmd_ready !== 1'b1) begin
      @(posedge clk);
      if (cyc - t0 > limit) begin
        fail($sformatf("%s: host_cmd_ready still 0 after %0d cycles", what, limit));
        finish_run();
      end
    end
  endtask

  // STANDARD SET-UP
  // window 0 low, window 1 with high address bits, the last window small
  addr_t std_base [3] = '{48'h0000_0040_0000, 48'h7A5C_0010_0000, 48'h0000_9000_0000};
  addr_t std_last [3] = '{48'h0000_005F_FF80, 48'h7A5C_001F_FF80, 48'h0000_9000_3F80};
  int    std_index [3];

  task automatic read_parameters();
    bit [31:0] p;
    reg_read(R_PARAMETERS, p);
    num_windows = int'(p[4:0]);
    if (num_windows < 4 || num_windows > 16) begin
      fail($sformatf("PARAMETERS gives %0d windows", num_windows));
      num_windows = 4;
    end
    std_index = '{0, 1, num_windows - 1};
  endtask

  task automatic standard_windows();
    read_parameters();
    for (int i = 0; i < 3; i++) set_window(std_index[i], std_base[i], std_last[i], 1'b1);
  endtask

  task automatic commit_lists(ListImage lists [$]);
    foreach (lists[i]) tower_commit(lists[i].id, lists[i].entry);
  endtask

  task automatic standard_start(bit random_inputs = 1'b0);
    power_up(random_inputs);
    standard_windows();
    set_enable(1'b1);
    wait_command_port("power-up");
  endtask

  // RUN END
  function automatic void finish_run();
    errors += lib.errors;
    $display("lookups %0d, results %0d, reads %0d, failed checks %0d, dropped transfers %0d",
             ev_total[C_LOOKUPS], ev_total[C_RESULTS], ev_total[C_READS], ev_total[C_FAILS], ev_total[C_DROPPED]);
    $display("results: FOUND %0d, NOT_FOUND %0d, LIST %0d, CHECK %0d, WINDOW %0d, HOPS %0d, TIMEOUT %0d, a possible outcome %0d",
             status_count[ST_FOUND], status_count[ST_NOT_FOUND], status_count[ST_LIST], status_count[ST_CHECK],
             status_count[ST_WINDOW], status_count[ST_HOPS], status_count[ST_TIMEOUT], cov_alternative);
    $display("spoiled responses: CRC %0d and %0d, version %0d, swapped %0d, mem_rsp_err %0d and %0d, tag %0d",
             cov_fail_kind[1], cov_fail_kind[2], cov_fail_kind[3], cov_fail_kind[4], cov_fail_kind[5],
             cov_fail_kind[6], cov_fail_kind[7]);
    $display("misplaced beats: beat 0 twice %0d, beat 0 lost %0d, beat number %0d and %0d, beat 1 lost %0d, both lost %0d",
             cov_fail_kind[8], cov_fail_kind[9], cov_fail_kind[10], cov_fail_kind[11], cov_fail_kind[12],
             cov_fail_kind[13]);
    $display("time-outs: %0d reads timed out, %0d visits found the offer full, %0d pairs closed by their age, %0d visits (%0d wraps), %0d reads and %0d pairs near a visit or wrap",
             tmo_timed_out_count, tmo_full_count, pair_age_closes, sweep_visits, sweep_wraps, tmo_loose_count,
             pair_loose_count);
    $display("first transfers closed alone: %0d as failed nodes, %0d in dropped pairs", lone_failed, lone_dropped);
    if (handover_min >= 0)
      $display("TIMEOUT results taken %0d to %0d cycles after the visit that handed them over, with no other traffic",
               handover_min, handover_max);
    $display("cycles %0d", cyc);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endfunction

  always @(posedge clk) begin
    if (cyc > run_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, run_limit));
      dump_flight();
      finish_run();
    end
    if (errors > 20) begin
      $display("too many errors, stopping");
      finish_run();
    end
  end

  `include "margam_te_tb_tests.svh"

  initial begin
    int s;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", s)) seed = s;
    trace_on = $test$plusargs("trace");
    rng_seed(64'(seed) * 64'h2545_F491_4F6C_DD1D + 64'(test_name.len()));
    for (int i = 0; i < test_name.len(); i++) rng_seed(rng_state + 64'(test_name[i]));
    if (string_crc("123456789") != 32'hE306_9283) fail("CRC-32C check value wrong");
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "lists":      test_lists();
      "checks":     test_checks();
      "tags":       test_tags();
      "registers":  test_registers();
      "core_reset": test_core_reset();
      "ctl_reset":  test_ctl_reset();
      "resets_min": test_resets_min();
      "core_reset_edge": test_core_reset_edge();
      "ctl_reset_edge":  test_ctl_reset_edge();
      "timeout_unanswered":  test_timeout_unanswered();
      "timeout_visit":       test_timeout_visit();
      "timeout_all":         test_timeout_all();
      "timeout_lone_beat1":  test_timeout_lone_beat1();
      "timeout_lost_beat1":  test_timeout_lost_beat1();
      "timeout_contract":    test_timeout_contract();
      "timeout_late":        test_timeout_late();
      "timeout_backpressure": test_timeout_backpressure();
      "timeout_zero":        test_timeout_zero();
      "timeout_zero_late_beat1": test_timeout_zero_late_beat1();
      "timeout_zero_straight":   test_timeout_zero_straight();
      "timeout_divert_start":    test_timeout_divert_start();
      "timeout_reuse":       test_timeout_reuse();
      "timeout_core_reset":  test_timeout_core_reset();
      "timeout_ctl_reset":   test_timeout_ctl_reset();
      "timeout_busy_port":   test_timeout_busy_port();
      "timeout_pair_wrap":   test_timeout_pair_wrap();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
