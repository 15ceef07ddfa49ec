  // CASE FILE
  function automatic void split_words(string line, output string words [$]);
    int start = -1;
    words.delete();
    for (int i = 0; i <= line.len(); i++) begin
      bit space = i == line.len() || line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r";
      if (space && start >= 0) begin
        words.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (!space && start < 0) begin
        start = i;
      end
    end
  endfunction

  function automatic bit [127:0] hex_word(string s, inout bit ok);
    bit [127:0] v = '0;
    if (s.len() == 0 || s.len() > 32) ok = 1'b0;
    for (int i = 0; i < s.len(); i++) begin
      int d;
      if (s[i] >= "0" && s[i] <= "9") d = s[i] - "0";
      else if (s[i] >= "a" && s[i] <= "f") d = s[i] - "a" + 10;
      else if (s[i] >= "A" && s[i] <= "F") d = s[i] - "A" + 10;
      else begin
        d = 0;
        ok = 1'b0;
      end
      v = (v << 4) | 128'(d);
    end
    return v;
  endfunction

  function automatic int decimal_word(string s, inout bit ok);
    if (s.len() == 0) ok = 1'b0;
    for (int i = 0; i < s.len(); i++) if (s[i] < "0" || s[i] > "9") ok = 1'b0;
    return s.atoi();
  endfunction

  task automatic run_case_file();
    string  path = "tests/cases/lists.txt";
    int     fd;
    int     line_number = 0;
    string  line;
    string  w [$];
    bit     ok;
    int     hop_limit = 256;
    int     retry_limit = 3;
    int     win_index [$];
    addr_t  win_base [$];
    addr_t  win_last [$];
    int     list_id [$];
    tower_t list_entry [$];
    addr_t  node_addr [$];
    node_t  node_value [$];
    int     lk_tag [$];
    int     lk_list [$];
    key_t   lk_key [$];
    int     lk_status [$];
    addr_t  lk_value [$];
    int     lk_hops [$];
    int     lk_id [$];
    int     disagree = 0;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({path, " cannot be opened"});
      return;
    end
    while ($fgets(line, fd) > 0) begin
      line_number++;
      split_words(line, w);
      if (w.size() == 0 || w[0][0] == "#") continue;
      ok = 1'b1;
      case (w[0])
        "window": begin
          if (w.size() != 4) ok = 1'b0;
          else begin
            win_index.push_back(int'(hex_word(w[1], ok)));
            win_base.push_back(48'(hex_word(w[2], ok)));
            win_last.push_back(48'(hex_word(w[3], ok)));
          end
        end
        "limits": begin
          if (w.size() != 3) ok = 1'b0;
          else begin
            hop_limit = decimal_word(w[1], ok);
            retry_limit = decimal_word(w[2], ok);
          end
        end
        "list": begin
          if (w.size() != 13) ok = 1'b0;
          else begin
            tower_t t = '0;
            list_id.push_back(int'(hex_word(w[1], ok)));
            t.kind   = 1'(hex_word(w[2], ok));
            t.levels = 4'(hex_word(w[3], ok));
            t.head   = 48'(hex_word(w[4], ok));
            for (int j = 0; j < 4; j++) begin
              t.key[j] = hex_word(w[5 + 2*j], ok);
              t.ptr[j] = 48'(hex_word(w[6 + 2*j], ok));
            end
            list_entry.push_back(t);
          end
        end
        "node": begin
          if (w.size() != 17) ok = 1'b0;
          else begin
            node_t n = '0;
            addr_t a = 48'(hex_word(w[1], ok));
            n.key    = hex_word(w[2], ok);
            n.value  = 48'(hex_word(w[3], ok));
            n.levels = 4'(hex_word(w[4], ok));
            n.own    = a;
            for (int i = 0; i < 12; i++) n.fwd[i] = 48'(hex_word(w[5 + i], ok));
            node_addr.push_back(a);
            node_value.push_back(n);
          end
        end
        "lookup": begin
          if (w.size() != 7) ok = 1'b0;
          else begin
            lk_tag.push_back(int'(hex_word(w[1], ok)));
            lk_list.push_back(int'(hex_word(w[2], ok)));
            lk_key.push_back(hex_word(w[3], ok));
            lk_status.push_back(decimal_word(w[4], ok));
            lk_value.push_back(48'(hex_word(w[5], ok)));
            lk_hops.push_back(decimal_word(w[6], ok));
          end
        end
        default: ok = 1'b0;
      endcase
      if (!ok) fail($sformatf("%s line %0d not understood: %s", path, line_number, line));
    end
    $fclose(fd);
    if (lk_tag.size() == 0) fail({path, " holds no lookup"});

    // set-up from the file
    foreach (win_index[i]) begin
      if (win_index[i] >= num_windows) fail($sformatf("%s names window %0d of %0d", path, win_index[i], num_windows));
      else set_window(win_index[i], win_base[i], win_last[i], 1'b1);
    end
    set_limits(hop_limit, retry_limit);
    foreach (node_addr[i]) store_put(node_addr[i], node_value[i]);
    foreach (list_id[i]) tower_commit(list_id[i], list_entry[i]);

    // the file against the bench's model
    foreach (lk_tag[i]) begin
      Walk m;
      m = static_walk(lk_list[i], lk_key[i]);
      if (m.status != lk_status[i] || m.value != lk_value[i] || m.hops != lk_hops[i]) begin
        disagree++;
        fail($sformatf("%s lookup %0d (list %0d key %h): the file says %s value %h hops %0d, the bench model %s",
                       path, i, lk_list[i], lk_key[i], status_name(lk_status[i]), lk_value[i], lk_hops[i],
                       m.describe()));
      end
    end

    set_enable(1'b1);
    wait_command_port("case file");
    foreach (lk_tag[i]) lk_id.push_back(send(lk_tag[i], lk_list[i], lk_key[i]));
    wait_quiet("case file");

    // the file against the engine
    foreach (lk_id[i]) begin
      int id;
      id = lk_id[i];
      if (!res_status.exists(id)) fail($sformatf("%s lookup %0d has no result", path, i));
      else if (res_status[id] != lk_status[i] || res_value[id] != lk_value[i] || res_hops[id] != lk_hops[i])
        fail($sformatf("%s lookup %0d: the engine gives %s value %h hops %0d, the file %s value %h hops %0d",
                       path, i, status_name(res_status[id]), res_value[id], res_hops[id],
                       status_name(lk_status[i]), lk_value[i], lk_hops[i]));
    end
    $display("case file: %0d windows, %0d lists, %0d nodes, %0d lookups, %0d disagreements with the bench model",
             win_index.size(), list_id.size(), node_addr.size(), lk_tag.size(), disagree);

    // clear for the bench's own lists
    foreach (win_index[i]) if (win_index[i] < num_windows) set_window(win_index[i], '0, '0, 1'b0);
    foreach (list_id[i]) tower_commit(list_id[i], list_entry[i], 1'b0);
    set_limits(256, 3);
    store_clear();
    lib.line_used.delete();
  endtask

  // review cases: an advance that must keep the new node's address, and a
  // chain that is out of key order
  function automatic ListImage review_skip(int id);
    key_t keys [$];
    int   levels [$];
    keys = '{128'd10, 128'd20, 128'd25, 128'd30};
    levels = '{2, 2, 1, 2};
    return build_skip_from(id, keys, levels, 2, std_index[0]);
  endfunction

  function automatic ListImage review_chain(int id);
    key_t keys [$];
    keys = '{128'd50, 128'd20, 128'd70};
    return build_chain_from(id, keys, std_index[2]);
  endfunction

  function automatic ListImage invalid_list(int id);
    ListImage li = new();
    li.id = id;
    return li;
  endfunction

  // LISTS
  task automatic test_lists();
    ListImage lists [$];
    ListImage lost;
    ListImage dense [$];
    int       dense_picks [12];
    int       id;
    run_limit = 150000;
    power_up(1'b0);
    read_parameters();
    run_case_file();

    standard_windows();
    for (int l = 1; l <= 12; l++)
      lists.push_back(build_skip(l - 1, l < 5 ? 3 + rnd(12) : 10 + rnd(30), l, std_index[rnd(2)]));
    lists.push_back(build_skip(12, 0, 3, std_index[0]));
    lists.push_back(build_skip(13, 0, 9, std_index[1]));
    lists.push_back(build_chain(14, 1, std_index[2]));
    lists.push_back(build_chain(15, 7, std_index[2]));
    lists.push_back(build_chain(16, 20, std_index[0]));
    lists.push_back(build_chain(17, 0, std_index[2]));
    lists.push_back(review_skip(18));
    lists.push_back(review_chain(19));
    commit_lists(lists);
    lost = build_chain(21, 4, std_index[2]);
    tower_commit(21, lost.entry);
    tower_commit(21, lost.entry, 1'b0);
    lists.push_back(invalid_list(20));
    lists.push_back(invalid_list(21));
    foreach (lists[i]) if (i < 20) for (int k = 0; k < 30; k++) oracle(lists[i], pick_key(lists[i]));

    fab_rt_min = 20;
    fab_rt_max = 80;
    fab_gap_pct = 10;
    fab_beat_gap_pct = 5;
    fab_req_ready_pct = 80;
    res_ready_pct = 80;
    host_valid_pct = 80;
    set_enable(1'b1);
    wait_command_port("lists");

    id = send(free_tag(), 18, 128'd25);
    expect_status[id] = ST_FOUND;
    id = send(free_tag(), 19, 128'd20);
    expect_status[id] = ST_FOUND;
    traffic(lists, 500, 96);
    wait_quiet("lists");

    // dense skip lists, node level counts spread evenly up to the list's,
    // so that the pointer pick meets several nonzero pointers at and below
    // the level, and above it, on every level
    for (int d = 0; d < 3; d++) begin
      key_t keys [$];
      int   node_levels [$];
      int   levels;
      levels = d < 2 ? 12 : 11;
      lib.sorted_keys(50, keys);
      for (int i = 0; i < 50; i++) node_levels.push_back(1 + rnd(levels));
      dense.push_back(build_skip_from(22 + d, keys, node_levels, levels, std_index[d % 2]));
    end
    commit_lists(dense);
    foreach (dense_picks[l]) dense_picks[l] = 0;
    for (int i = 0; i < 150; i++) begin
      ListImage li;
      key_t     key;
      Walk      m;
      li = dense[i % 3];
      key = pick_key(li);
      m = static_walk(li.id, key);
      foreach (m.picked[k]) dense_picks[m.picked[k]]++;
      id = send(free_tag(), li.id, key);
      expect_status[id] = m.status;
      if (i % 32 == 31) wait_quiet("dense lists");
    end
    wait_quiet("dense lists");
    $display("dense lists: pointer picks by level %p", dense_picks);
    foreach (dense_picks[l]) if (dense_picks[l] < 4) fail($sformatf("dense lists: %0d pointer picks on level %0d", dense_picks[l], l));
    check_counters("lists");
  endtask

  // CHECK_FAILS and DROPPED added by one case, against counts made by hand
  bit [31:0] mark_fails = '0;
  bit [31:0] mark_dropped = '0;
  longint    mark_ev [COUNTERS];

  task automatic count_mark();
    reg_read(R_CHECK_FAILS, mark_fails);
    reg_read(R_DROPPED, mark_dropped);
    snap_counts(mark_ev);
  endtask

  task automatic count_expect(string what, int fails, int dropped);
    bit [31:0] f;
    bit [31:0] d;
    reg_read(R_CHECK_FAILS, f);
    reg_read(R_DROPPED, d);
    if (f - mark_fails != 32'(fails) || d - mark_dropped != 32'(dropped))
      fail($sformatf("%s: CHECK_FAILS rose by %0d and DROPPED by %0d, expected %0d and %0d", what,
                     f - mark_fails, d - mark_dropped, fails, dropped));
    if (ev[C_FAILS] - mark_ev[C_FAILS] != fails || ev[C_DROPPED] - mark_ev[C_DROPPED] != dropped)
      fail($sformatf("%s: the bench's pairing counted %0d failed nodes and %0d dropped transfers, expected %0d and %0d",
                     what, ev[C_FAILS] - mark_ev[C_FAILS], ev[C_DROPPED] - mark_ev[C_DROPPED], fails, dropped));
  endtask

  // directed spoiling of one read of a walk; a step read costs two extra
  // reads (predecessor, then the step again), any other read one
  int spoiled = 0;

  // keys are drawn until the walk has a read of the kind wanted
  task automatic spoil_one(ListImage li, int read_kind, int spoil_kind);
    Walk   m;
    key_t  key;
    int    pick = -1;
    int    extra;
    int    id;
    for (int tries = 0; tries < 50 && pick < 0; tries++) begin
      key = li.keys[rnd(li.keys.size())];
      m = static_walk(li.id, key);
      for (int i = 0; i < m.trace_addr.size() && pick < 0; i++) begin
        bit first;
        first = 1'b1;
        for (int j = 0; j < i; j++) if (m.trace_addr[j] == m.trace_addr[i]) first = 1'b0;
        if (first && m.trace_kind[i] == read_kind) pick = i;
      end
    end
    if (pick < 0) return;
    spoiled++;
    extra = read_kind == RD_STEP ? 2 : 1;
    inject_once[m.trace_addr[pick][47:7]] = spoil_kind;
    count_mark();
    id = send(free_tag(), li.id, key);
    expect_status[id] = m.status;
    wait_quiet("spoiled read");
    if (inject_once.exists(m.trace_addr[pick][47:7])) fail("spoiled read never issued");
    if (res_hops.exists(id) && res_hops[id] != m.hops + extra)
      fail($sformatf("spoil %0d on read kind %0d: %0d hops, expected %0d", spoil_kind, read_kind,
                     res_hops[id], m.hops + extra));
    // Swapped beats and a second beat 0 leave a beat 0 whose read is no
    // longer outstanding. It begins a dropped pair, which the re-read's beat
    // 0 closes alone.
    count_expect($sformatf("spoil %0d on read kind %0d", spoil_kind, read_kind), 1,
                 spoil_kind == 4 || spoil_kind == 8 ? 1 : 0);
  endtask

  // Two lookups wait on their reads, and the fabric returns the response of
  // the first, spoiled, right ahead of the second's. A wrong tag on beat 1
  // is the second lookup's.
  task automatic spoil_ahead(ListImage li, int spoil_kind, int dropped);
    int     tag [2];
    int     id [2];
    key_t   key [2];
    Walk    m [2];
    int     first;
    longint ready_by;
    fab_hold = 1'b1;
    fab_reorder = 1'b0;
    count_mark();
    for (int i = 0; i < 2; i++) begin
      key[i] = li.keys[2 + rnd(li.keys.size() - 2)];
      m[i] = static_walk(li.id, key[i]);
      tag[i] = free_tag();
      id[i] = send(tag[i], li.id, key[i]);
      expect_status[id[i]] = m[i].status;
    end
    while (fab_queue.size() < 2) @(posedge clk);
    first = fab_queue[0].tag == tag[0] ? 0 : 1;
    fab_queue.push_front(fab_queue[first]);
    fab_queue.delete(first + 1);
    spoil(fab_queue[0], spoil_kind);
    if (spoil_kind == 7) fab_queue[0].tag1 = tag[1];
    ready_by = fab_queue[0].ready > fab_queue[1].ready ? fab_queue[0].ready : fab_queue[1].ready;
    while (cyc < ready_by) @(posedge clk);
    fab_hold = 1'b0;
    wait_quiet("spoiled response ahead of another");
    for (int i = 0; i < 2; i++)
      if (res_hops.exists(id[i]) && res_hops[id[i]] != m[i].hops + (i == 0 ? 1 : 0))
        fail($sformatf("spoil %0d ahead of another response: lookup %0d took %0d hops, expected %0d", spoil_kind,
                       i, res_hops[id[i]], m[i].hops + (i == 0 ? 1 : 0)));
    count_expect($sformatf("spoil %0d ahead of another response", spoil_kind), 1, dropped);
    fab_reorder = 1'b1;
  endtask

  task automatic expect_lookup(int list, key_t key, int status, int hops);
    int id = send(free_tag(), list, key);
    expect_status[id] = status;
    wait_quiet("directed lookup");
    if (res_hops.exists(id) && hops >= 0 && res_hops[id] != hops)
      fail($sformatf("list %0d key %h: %0d hops, expected %0d", list, key, res_hops[id], hops));
  endtask

  // a new node in a skip list, linked bottom-up after the node itself is
  // written; levels in the tower are only used where the first node stays
  bit writer_on = 1'b0;
  bit background_on = 1'b0;

  function automatic void insert_random(ListImage li);
    lib.insert_random(li, std_index[0]);
  endfunction

  // CHECKS
  task automatic test_checks();
    ListImage s, c, u, m, b, h, e, wr, ins;
    ListImage group [$];
    key_t     keys [$];
    key_t     original [$];
    int       levels [$];
    addr_t    at [$];
    Walk      mw;
    int       id;
    int       rl_values [4] = '{3, 1, 0, 7};
    run_limit = 200000;
    fab_rt_min = 16;
    fab_rt_max = 40;
    standard_start();
    s = build_skip(0, 40, 6, std_index[0]);
    c = build_chain(1, 12, std_index[2]);
    group = '{s, c};
    commit_lists(group);

    // each kind of spoiled response on each kind of read
    for (int kind = 1; kind < SPOIL_KINDS; kind++) begin
      spoil_one(s, RD_PRED, kind);
      spoil_one(s, RD_STEP, kind);
      spoil_one(c, RD_FIRST, kind);
      spoil_one(c, RD_STEP, kind);
    end
    if (spoiled != 4 * (SPOIL_KINDS - 1))
      fail($sformatf("only %0d of %0d directed spoiled reads found a read to spoil", spoiled, 4 * (SPOIL_KINDS - 1)));

    // misplaced beats with another context's response right behind: a lost
    // beat 1 is closed alone by the next beat 0, and a beat 0 left without
    // its read is closed alone by it too
    spoil_ahead(c, 12, 0);
    spoil_ahead(c, 4, 1);
    spoil_ahead(c, 8, 1);
    spoil_ahead(c, 9, 0);
    spoil_ahead(c, 7, 0);
    spoil_ahead(c, 11, 0);

    // unaligned pointer inside a window, pointer outside every window
    u = build_chain(2, 3, std_index[0]);
    relink(u.nodes[2], 0, std_base[0] + 48'h1040);
    m = build_chain(3, 2, std_index[0]);
    relink(m.nodes[1], 0, 48'h0000_0080_0000);
    // first and last line of a window are inside, the next line is not
    keys = '{rnd_key(), rnd_key()};
    at = '{std_last[1], std_base[1]};
    lib.line_used[std_last[1][47:7]] = 1'b1;
    lib.line_used[std_base[1][47:7]] = 1'b1;
    b = build_chain_from(4, keys, std_index[1], at);
    relink(b.nodes[1], 0, std_last[1] + 48'h80);
    keys = '{rnd_key()};
    at = '{std_last[1] + 48'h80};
    h = build_chain_from(5, keys, std_index[1], at);
    at = '{std_base[1] - 48'h80};
    e = build_chain_from(8, keys, std_index[1], at);
    group = '{u, m, b, h, e};
    commit_lists(group);
    expect_lookup(2, ~u.keys[0], ST_WINDOW, 3);
    expect_lookup(3, ~m.keys[0], ST_WINDOW, 2);
    expect_lookup(4, b.keys[1], ST_FOUND, 2);
    expect_lookup(4, ~b.keys[0], ST_WINDOW, 2);
    expect_lookup(5, h.keys[0], ST_WINDOW, 0);
    expect_lookup(8, e.keys[0], ST_WINDOW, 0);

    // hop limit, below, at and zero
    set_limits(5, 3);
    expect_lookup(1, c.keys[8], ST_HOPS, 5);
    expect_lookup(1, c.keys[4], ST_FOUND, 5);
    set_limits(0, 3);
    expect_lookup(1, c.keys[0], ST_HOPS, 0);
    expect_lookup(30, c.keys[0], ST_LIST, 0);
    set_limits(256, 3);

    // retry limit: a node whose every read carries mem_rsp_err
    err_lines[c.nodes[3][47:7]] = 1'b1;
    foreach (rl_values[i]) begin
      int limit;
      limit = rl_values[i] == 0 ? 1 : rl_values[i];
      set_limits(256, rl_values[i]);
      expect_lookup(1, c.keys[6], ST_CHECK, 4 + 2 * (limit - 1));
    end
    err_lines.delete();
    err_lines[c.nodes[0][47:7]] = 1'b1;
    set_limits(256, 3);
    expect_lookup(1, c.keys[6], ST_CHECK, 3);
    err_lines.delete();
    mw = static_walk(0, s.keys[0]);
    if (mw.trace_kind[0] == RD_PRED) begin
      err_lines[mw.trace_addr[0][47:7]] = 1'b1;
      expect_lookup(0, s.keys[0], ST_CHECK, 3);
      err_lines.delete();
    end

    // a writer inserts 20 on both levels between the refusal of 50 and the
    // re-read of 10
    keys = '{128'd10, 128'd30, 128'd50};
    levels = '{2, 1, 2};
    ins = build_skip_from(6, keys, levels, 2, std_index[0]);
    tower_commit(6, ins.entry);
    begin
      node_t nb = '0;
      node_t na = store_get(ins.nodes[0]);
      nb.levels = 4'd2;
      nb.key = 128'd20;
      nb.value = rnd_value();
      nb.own = alloc_line(std_index[0]);
      nb.fwd[1] = ins.nodes[2];
      nb.fwd[0] = ins.nodes[1];
      na.fwd[1] = nb.own;
      na.fwd[0] = nb.own;
      trig_nodes = '{nb, na};
      trig_lines = '{nb.own[47:7], ins.nodes[0][47:7]};
      trig_addr = ins.nodes[2];
      trig_armed = 1'b1;
      id = send(free_tag(), 6, 128'd30);
      expect_status[id] = ST_FOUND;
      wait_quiet("insert");
      if (trig_armed) fail("the writer was never triggered");
      if (res_hops.exists(id) && (res_hops[id] != 5 || res_value[id] != ins.values[1]))
        fail($sformatf("insert case: %0d hops value %h, expected 5 hops value %h", res_hops[id], res_value[id],
                       ins.values[1]));
    end

    // random spoiling, with a writer inserting into one list
    wr = build_skip(7, 30, 6, std_index[1]);
    tower_commit(7, wr.entry);
    original = wr.keys;
    fab_inject_pct = 12;
    fab_reorder = 1'b1;
    writer_on = 1'b1;
    fork
      begin
        while (writer_on) begin
          repeat (40) @(posedge clk);
          insert_random(wr);
        end
      end
    join_none
    for (int i = 0; i < 300; i++) begin
      int t;
      do @(posedge clk); while (in_flight + host_queue.size() >= 48 || free_tag() < 0);
      t = free_tag();
      case (rnd(3))
        0: void'(send(t, 0, pick_key(s)));
        1: void'(send(t, 1, pick_key(c)));
        default: begin
          id = send(t, 7, original[rnd(original.size())]);
          must_not_miss[id] = 1'b1;
        end
      endcase
    end
    writer_on = 1'b0;
    wait_quiet("random spoiling");
    fab_inject_pct = 0;
    $display("writer inserted %0d nodes during the spoiled traffic", wr.keys.size() - original.size());
    if (wr.keys.size() == original.size()) fail("the writer inserted no node");

    // a pair for a context that awaits nothing
    fabric_stray(200, cyc);
    fabric_stray(201, cyc);
    wait_quiet("stray");

    // a copy of each response right behind it, before the context's next
    // read, on every tag; then a stray pair for every tag while idle
    fab_dup_pct = 100;
    for (int t = 0; t < 256; t++) void'(send(t, t % 2, pick_key(t % 2 ? c : s)));
    wait_quiet("duplicate responses");
    fab_dup_pct = 0;
    $display("duplicate responses: %0d", fab_dup_count);
    for (int t = 0; t < 256; t++) fabric_stray(t, cyc + t / 4);
    wait_quiet("stray on idle tags");
    check_counters("duplicates and idle strays");

    // a stray pair for a tag that is about to issue its first read, with
    // beat 0 in each cycle from the command transfer to past that read
    fab_reorder = 1'b0;
    for (int d = 0; d <= 10; d++) begin
      fab_hold = 1'b1;
      fabric_stray(202, cyc);
      cmd_cycle_of[202] = -1;
      id = send(202, 1, c.keys[3]);
      while (cmd_cycle_of[202] < 0) @(posedge clk);
      while (cyc < cmd_cycle_of[202] + d - 1) @(posedge clk);
      fab_hold = 1'b0;
      wait_quiet("stray across a first read");
    end
    check_counters("checks");
  endtask

  // TAGS
  task automatic test_tags();
    ListImage s, c;
    ListImage both [$];
    int       a, b, x, y;
    int       held_first [$];
    int       held_second [$];
    run_limit = 200000;
    fab_rt_min = 30;
    fab_rt_max = 60;
    standard_start();
    s = build_skip(0, 60, 7, std_index[0]);
    c = build_chain(1, 16, std_index[2]);
    both = '{s, c};
    commit_lists(both);

    // a command on a tag in flight waits with those behind it
    res_hold = 1'b1;
    a = send(5, 0, s.keys[rnd(s.keys.size())]);
    b = send(5, 1, c.keys[rnd(c.keys.size())]);
    x = send(6, 0, s.keys[rnd(s.keys.size())]);
    y = send(7, 1, c.keys[rnd(c.keys.size())]);
    repeat (800) @(posedge clk);
    if (res_status.size() != 0) fail("a result was taken while the result port was held");
    res_hold = 1'b0;
    wait_quiet("tag reuse");
    if (res_cycle.exists(a) && res_cycle.exists(b) && res_cycle[a] >= res_cycle[b])
      fail("results of one tag out of command order");
    if (res_cycle.exists(x) && res_cycle.exists(y) && res_cycle.exists(a) &&
        (res_cycle[x] <= res_cycle[a] || res_cycle[y] <= res_cycle[a]))
      fail("a command behind a held one ended first");

    // every tag in turn: a second command with the tag follows the first at
    // once and must wait for its result to be taken, with the next tag's
    // command queued behind it
    res_ready_pct = 40;
    for (int t = 0; t < 256; t++) begin
      a = send(t, 1, c.keys[rnd(3)]);
      b = send(t, 0, pick_key(s));
      held_first.push_back(a);
      held_second.push_back(b);
    end
    wait_quiet("every tag held");
    foreach (held_first[i]) begin
      a = held_first[i];
      b = held_second[i];
      if (!res_cycle.exists(a) || !res_cycle.exists(b)) fail($sformatf("tag %0d: a held pair lost a result", i));
      else if (res_cycle[b] <= res_cycle[a]) fail($sformatf("tag %0d: the held command ended first", i));
    end
    res_ready_pct = 100;

    // reuse of a few tags under load
    host_valid_pct = 70;
    res_ready_pct = 60;
    for (int i = 0; i < 150; i++) begin
      ListImage li;
      li = both[rnd(2)];
      void'(send(rnd(12), li.id, pick_key(li)));
      repeat (rnd(12)) @(posedge clk);
    end
    wait_quiet("tag reuse under load");

    // back-pressure on every port, and register reads beside the traffic
    host_valid_pct = 50;
    res_ready_pct = 30;
    fab_req_ready_pct = 40;
    fab_gap_pct = 30;
    fab_beat_gap_pct = 20;
    fab_junk_idle = 1'b1;
    axi_delay_max = 3;
    axi_ready_pct = 50;
    background_on = 1'b1;
    fork
      begin
        bit [31:0] d;
        while (background_on) begin
          reg_read(R_READS, d);
          reg_read(R_STATUS, d);
          if (d != 0) fail($sformatf("STATUS reads %h during traffic", d));
        end
      end
    join_none
    traffic(both, 400, 256);
    wait_quiet("back-pressure");

    // the result port held with every context busy: staging fills and the
    // response port must push back
    host_valid_pct = 100;
    res_ready_pct = 100;
    fab_req_ready_pct = 100;
    fab_gap_pct = 0;
    fab_beat_gap_pct = 0;
    fab_rt_min = 300;
    fab_rt_max = 400;
    fork
      traffic(both, 600, 256);
    join_none
    while (in_flight < 200) @(posedge clk);
    res_hold = 1'b1;
    repeat (3000) @(posedge clk);
    if (cov_rsp_wait == 0)
      fail($sformatf("mem_rsp_ready never fell with the result port held (%0d lookups in flight)", in_flight));
    res_hold = 1'b0;
    wait_quiet("result port held");
    fab_rt_min = 30;
    fab_rt_max = 60;
    background_on = 1'b0;
    repeat (60) @(posedge clk);
    axi_delay_max = 0;
    axi_ready_pct = 100;

    // a fabric with 128 read buffers under 256 lookups
    host_valid_pct = 100;
    res_ready_pct = 90;
    fab_req_ready_pct = 100;
    fab_gap_pct = 0;
    fab_beat_gap_pct = 0;
    fab_buffers = 128;
    fab_rt_min = 150;
    fab_rt_max = 250;
    traffic(both, 700, 256);
    wait_quiet("128 buffers");
    check_counters("tags");

    $display("stalls: cmd %0d/%0d res %0d/%0d req %0d/%0d rsp %0d/%0d beat gaps %0d axi %0d/%0d held commands %0d",
             cov_cmd_wait, cov_cmd_gap, cov_res_wait, cov_res_gap, cov_req_wait, cov_req_gap,
             cov_rsp_wait, cov_rsp_gap, cov_beat_gap, cov_axi_wait, cov_axi_gap, cov_blocked);
    if (cov_cmd_wait == 0 || cov_cmd_gap == 0 || cov_res_wait == 0 || cov_res_gap == 0 || cov_req_wait == 0 ||
        cov_req_gap == 0 || cov_rsp_wait == 0 || cov_rsp_gap == 0 || cov_beat_gap == 0 || cov_axi_gap == 0 ||
        cov_blocked == 0)
      fail("back-pressure was not seen on every port");
  endtask

  // REGISTERS
  task automatic rw_check(bit [11:0] a, bit [31:0] mask);
    bit [31:0] v [4];
    v = '{32'hFFFF_FFFF, 32'h0, 32'(rnd64()), 32'(rnd64())};
    foreach (v[i]) begin
      reg_write(a, v[i]);
      reg_expect(a, v[i] & mask, "read-write");
    end
  endtask

  // Every read-write register is written, then the others are written with
  // one channel ahead of the other, and every register must hold its value.
  // A write that PARAMETERS ignores comes last.
  task automatic rw_hold(bit [11:0] rw_addr [$], bit [31:0] rw_mask [$], int direction, bit backwards);
    bit [31:0] value [$];
    int        order [$];
    foreach (rw_addr[i]) begin
      value.push_back(32'(rnd64()));
      if (backwards) order.push_front(i);
      else order.push_back(i);
    end
    foreach (order[k]) reg_write_lead(rw_addr[order[k]], value[order[k]], direction * (1 + k % 4));
    reg_write_lead(R_PARAMETERS, 32'(rnd64()), direction * 3);
    foreach (rw_addr[i])
      reg_expect(rw_addr[i], value[i] & rw_mask[i], $sformatf("after writes with lead %0d", direction));
  endtask

  task automatic test_registers();
    bit [31:0] d;
    bit [31:0] p;
    bit [11:0] rw_addr [$];
    bit [31:0] rw_mask [$];
    bit [31:0] saved [$];
    bit [11:0] bad [$];
    tower_t    t3;
    tower_t    t40;
    ListImage  s, c, sa, sb;
    ListImage  group [$];
    longint    snap_lo [COUNTERS];
    longint    snap_hi [COUNTERS];
    longint    t0;
    run_limit = 200000;
    power_up(1'b0);

    // PARAMETERS first, then the reset values
    reg_read(R_PARAMETERS, p);
    num_windows = int'(p[4:0]);
    if (p[31:5] != 0 || num_windows < 4 || num_windows > 16) fail($sformatf("PARAMETERS reads %h", p));
    reg_read(R_STATUS, d);
    if (d != 32'h2) fail($sformatf("STATUS reads %h during the power-up drain, expected 2", d));
    reg_expect(R_CONTROL, 0, "reset value");
    reg_expect(R_HOP_LIMIT, 256, "reset value");
    reg_expect(R_RETRY_LIMIT, 3, "reset value");
    reg_expect(R_RESET_DRAIN, 1024, "reset value");
    reg_expect(R_READ_TIMEOUT, 4096, "reset value");
    reg_expect(R_COUNTER_CLEAR, 0, "write-only");
    reg_expect(R_TOWER_COMMIT, 0, "write-only");
    reg_expect(R_TOWER_READ, 0, "write-only");
    reg_expect(R_TOWER_VALID_LO, 0, "reset value");
    reg_expect(R_TOWER_VALID_HI, 0, "reset value");
    for (int i = 0; i < COUNTERS; i++) reg_expect(R_LOOKUPS + 12'(4*i), 0, "reset value");
    for (int i = 0; i < num_windows; i++)
      for (int k = 0; k < 4; k++) reg_expect(R_WIN + 12'(16*i + 4*k), 0, "reset value");
    for (int k = 0; k < 24; k++) reg_expect(R_TOWER_DATA + 12'(4*k), 0, "reset value");

    // read-write registers and their widths
    rw_addr = '{R_CONTROL, R_HOP_LIMIT, R_RETRY_LIMIT, R_RESET_DRAIN, R_READ_TIMEOUT};
    rw_mask = '{32'h1, 32'hFFF, 32'h7, 32'hFFFF, 32'hFFFF};
    for (int i = 0; i < num_windows; i++) begin
      rw_addr.push_back(R_WIN + 12'(16*i));
      rw_mask.push_back(32'hFFFF_FF80);
      rw_addr.push_back(R_WIN + 12'(16*i + 4));
      rw_mask.push_back(32'h0000_FFFF);
      rw_addr.push_back(R_WIN + 12'(16*i + 8));
      rw_mask.push_back(32'hFFFF_FF80);
      rw_addr.push_back(R_WIN + 12'(16*i + 12));
      rw_mask.push_back(32'h8000_FFFF);
    end
    for (int k = 0; k < 24; k++) begin
      rw_addr.push_back(R_TOWER_DATA + 12'(4*k));
      rw_mask.push_back(32'hFFFF_FFFF);
    end
    foreach (rw_addr[i]) rw_check(rw_addr[i], rw_mask[i]);
    rw_hold(rw_addr, rw_mask, 1, 1'b0);
    rw_hold(rw_addr, rw_mask, -1, 1'b1);
    rw_hold(rw_addr, rw_mask, 1, 1'b1);

    // undecoded addresses and windows at and above NUM_WINDOWS
    bad = '{12'h038, 12'h0FC, 12'h270, 12'h274, 12'h2FC, 12'h300, 12'h7F0, 12'hFFC};
    for (int i = num_windows; i < 16; i++)
      for (int k = 0; k < 4; k++) bad.push_back(R_WIN + 12'(16*i + 4*k));
    foreach (rw_addr[i]) begin
      reg_read(rw_addr[i], d);
      saved.push_back(d);
    end
    foreach (bad[i]) begin
      reg_read(bad[i], d, SLVERR);
      if (d != 0) fail($sformatf("undecoded read of %h returns %h", bad[i], d));
      reg_write(bad[i], 32'hFFFF_FFFF, SLVERR);
    end
    foreach (rw_addr[i]) reg_expect(rw_addr[i], saved[i], "after undecoded writes");
    // address bits 1 and 0 are not decoded
    reg_write(R_HOP_LIMIT, 32'd300);
    reg_expect(R_HOP_LIMIT | 12'h3, 32'd300, "byte address");

    // write strobes
    reg_write(R_TOWER_DATA + 12'd28, 32'h0);
    reg_write(R_TOWER_DATA + 12'd28, 32'hFFFF_FFFF, OKAY, 4'b0001);
    reg_expect(R_TOWER_DATA + 12'd28, 32'h0000_00FF, "strobe 0001");
    reg_write(R_TOWER_DATA + 12'd28, 32'hFFFF_FFFF, OKAY, 4'b0100);
    reg_expect(R_TOWER_DATA + 12'd28, 32'h00FF_00FF, "strobe 0100");
    reg_write(R_TOWER_DATA + 12'd28, 32'h1234_5678, OKAY, 4'b1010);
    reg_expect(R_TOWER_DATA + 12'd28, 32'h12FF_56FF, "strobe 1010");
    reg_write(R_TOWER_DATA + 12'd28, 32'h0, OKAY, 4'b0000);
    reg_expect(R_TOWER_DATA + 12'd28, 32'h12FF_56FF, "strobe 0000");
    reg_write(R_HOP_LIMIT, 32'h0);
    reg_write(R_HOP_LIMIT, 32'h0000_0ABC, OKAY, 4'b0010);
    reg_expect(R_HOP_LIMIT, 32'h0000_0A00, "strobe 0010");
    reg_write(R_WIN + 12'hC, 32'h0);
    reg_write(R_WIN + 12'hC, 32'h8000_1234, OKAY, 4'b1000);
    reg_expect(R_WIN + 12'hC, 32'h8000_0000, "strobe 1000");
    reg_write(R_WIN + 12'hC, 32'h0, OKAY, 4'b1000);
    reg_write(R_READ_TIMEOUT, 32'h0);
    reg_write(R_READ_TIMEOUT, 32'hFEDC_BA98, OKAY, 4'b0110);
    reg_expect(R_READ_TIMEOUT, 32'h0000_BA00, "strobe 0110");
    reg_write(R_READ_TIMEOUT, 32'h0000_0076, OKAY, 4'b0001);
    reg_expect(R_READ_TIMEOUT, 32'h0000_BA76, "strobe 0001");

    // read-only registers ignore writes
    reg_write(R_PARAMETERS, 32'hFFFF_FFFF);
    reg_expect(R_PARAMETERS, p, "write to PARAMETERS");
    reg_write(R_LOOKUPS, 32'hFFFF_FFFF);
    reg_expect(R_LOOKUPS, 0, "write to LOOKUPS");
    reg_write(R_TIMEOUTS, 32'hFFFF_FFFF);
    reg_expect(R_TIMEOUTS, 0, "write to TIMEOUTS");
    reg_write(R_TOWER_VALID_LO, 32'hFFFF_FFFF);
    reg_write(R_TOWER_VALID_HI, 32'hFFFF_FFFF);
    check_tower_valid("write to TOWER_VALID");
    reg_write(R_STATUS, 32'hFFFF_FFFF);

    // a write and a read of one register in the same cycle
    begin
      bit [31:0] seen [3];
      bit [11:0] same [3] = '{R_HOP_LIMIT, R_TOWER_DATA + 12'd12, R_WIN + 12'h10};
      bit [31:0] value [3] = '{32'h0000_0123, 32'hA5A5_5A5A, 32'h1357_9B80};
      for (int i = 0; i < 3; i++) begin
        reg_write_read(same[i], value[i], seen[i]);
        if (seen[i] != value[i])
          fail($sformatf("read beside a write of %h returns %h, expected the new value %h", same[i], seen[i], value[i]));
      end
    end
    reg_write(R_HOP_LIMIT, 32'd256);
    reg_write(R_RETRY_LIMIT, 32'd3);
    reg_write(R_RESET_DRAIN, 32'd1024);
    reg_write(R_READ_TIMEOUT, 32'd4096);
    reg_write(R_WIN + 12'h10, 32'h0);

    // tower commit, read-back and valid bits
    t3 = '0;
    t40 = '0;
    for (int j = 0; j < 4; j++) begin
      t3.key[j] = rnd_key();
      t3.ptr[j] = 48'(rnd64());
      t40.key[j] = rnd_key();
      t40.ptr[j] = 48'(rnd64());
    end
    t3.head = 48'(rnd64());
    t3.levels = 4'd7;
    t40.head = 48'(rnd64());
    t40.levels = 4'd3;
    t40.kind = 1'b1;
    tower_commit(3, t3);
    tower_commit(40, t40);
    check_tower_valid("after commits");
    tower_readback(3, t3, "tower read-back");
    tower_readback(40, t40, "tower read-back");
    tower_commit(40, t40, 1'b0);
    check_tower_valid("after clearing list 40");
    tower_commit(3, t3, 1'b0);

    // The writes above may have reached the interval counter in any cycle.
    // A core reset loads it from READ_TIMEOUT again, so that the bench knows
    // its boundaries for the traffic below.
    core_reset_pulse(32);

    // STATUS once the drain is over
    while (cyc < core_rise + 1100) @(posedge clk);
    reg_expect(R_STATUS, 0, "STATUS after the drain");

    // counters against the bench's counts
    standard_windows();
    set_enable(1'b1);
    wait_command_port("registers");
    s = build_skip(0, 50, 6, std_index[0]);
    c = build_chain(1, 12, std_index[2]);
    group = '{s, c};
    commit_lists(group);
    check_counters("before traffic");
    fab_rt_min = 10;
    fab_rt_max = 40;
    fab_inject_pct = 10;
    inject_once[c.nodes[0][47:7]] = SPOIL_LOST;
    traffic_running++;
    fork
      begin
        for (int i = 0; i < 24; i++) begin
          repeat (20 + rnd(40)) @(posedge clk);
          fabric_stray(240 + rnd(16), cyc);
        end
        traffic_running--;
      end
    join_none
    traffic(group, 250, 64, 0, 239);
    wait_quiet("counters");
    check_counters("after traffic");
    reg_read(R_TIMEOUTS, d);
    if (d == 0) fail("TIMEOUTS reads 0 after traffic with a lost read");
    for (int i = 0; i < 5; i++)
      if (ev_phase[i][0] == 0 || ev_phase[i][1] == 0)
        fail($sformatf("counter %0d saw events in one clk phase only (%0d, %0d)", i, ev_phase[i][0], ev_phase[i][1]));
    counter_clear();
    check_counters("after COUNTER_CLEAR");
    traffic(group, 40, 64, 0, 239);
    wait_quiet("counters");
    check_counters("after a clear and traffic");
    reg_write(R_COUNTER_CLEAR, 32'd0);
    check_counters("COUNTER_CLEAR with bit 0 clear");
    reg_write(R_COUNTER_CLEAR, 32'd1, OKAY, 4'b0000);
    foreach (ev[i]) ev[i] = 0;
    check_counters("COUNTER_CLEAR without strobes");

    // a clear in mid-traffic: events before it are gone, events after it count
    fork
      traffic(group, 200, 64, 0, 239);
    join_none
    repeat (500) @(posedge clk);
    snap_counts(snap_lo);
    reg_write(R_COUNTER_CLEAR, 32'd1);
    repeat (8) @(posedge clk);
    snap_counts(snap_hi);
    repeat (10) @(posedge clk);
    wait_quiet("clear in traffic", 100000);
    check_counters_between("clear in traffic", snap_lo, snap_hi);
    counter_clear();
    fab_inject_pct = 0;

    // a commit during lookups of that list gives the old or the new answer
    sa = build_skip(10, 60, 6, std_index[0]);
    sb = build_skip_from(10, sa.keys, sa.node_levels, 6, std_index[1]);
    tower_commit(10, sa.entry);
    group = '{sa};
    fork
      traffic(group, 300, 64);
    join_none
    repeat (400) @(posedge clk);
    tower_commit(10, sb.entry);
    repeat (600) @(posedge clk);
    tower_commit(10, sb.entry, 1'b0);
    wait_quiet("commit during lookups", 100000);
    tower_readback(10, sb.entry, "read-back after commit during lookups");
    check_tower_valid("after commit during lookups");

    // ENABLE cleared in mid-traffic: lookups already taken finish, and no
    // command is taken until it is set again
    group = '{s, c};
    fork
      traffic(group, 200, 64);
    join_none
    repeat (300) @(posedge clk);
    set_enable(1'b0);
    t0 = cyc;
    while (in_flight != 0 && cyc - t0 < 20000) @(posedge clk);
    if (in_flight != 0) fail("lookups taken before ENABLE fell did not finish");
    repeat (50) @(posedge clk);
    if (host_cmd_ready !== 1'b0) fail("host_cmd_ready is 1 with ENABLE 0");
    if (host_queue.size() == 0) fail("no command was waiting while ENABLE was 0");
    set_enable(1'b1);
    wait_quiet("ENABLE cleared in traffic");
    check_counters("registers");
  endtask

  // CORE RESET
  task automatic test_core_reset();
    ListImage s, c;
    ListImage group [$];
    bit [31:0] d;
    longint    old_left;
    run_limit = 200000;
    fab_rt_min = 200;
    fab_rt_max = 300;
    standard_start();
    s = build_skip(0, 200, 8, std_index[0]);
    c = build_chain(1, 20, std_index[2]);
    group = '{s, c};
    commit_lists(group);
    fork
      traffic(group, 1200, 256);
    join_none
    repeat (1500) @(posedge clk);

    // responses stop, then the reset with reads outstanding
    fab_hold = 1'b1;
    repeat (20) @(posedge clk);
    fork
      core_reset_pulse(100);
      begin
        repeat (30) @(posedge clk);
        reg_read(R_STATUS, d);
        if (d[0] != 1'b1) fail($sformatf("STATUS reads %h during a core reset", d));
      end
    join
    // the old responses come back late, inside the drain, with strays
    repeat (40) @(posedge clk);
    old_left = fab_queue.size();
    $display("core reset: %0d old responses returned in the drain", old_left);
    if (old_left == 0) fail("no read was outstanding at the core reset");
    fab_hold = 1'b0;
    fabric_stray(3, cyc + 100);
    fabric_stray(200, cyc + 300);
    reg_read(R_STATUS, d);
    if (d != 32'h2) fail($sformatf("STATUS reads %h during the drain, expected 2", d));
    while (cyc < core_rise + drain_cycles - 100) @(posedge clk);
    if (fab_queue.size() != 0) fail("old responses still due near the end of the drain");
    fab_hold = 1'b1;
    if (host_queue.size() == 0) begin
      if (host_cur == null) fail("no command waiting at the end of the drain");
    end
    wait (!core_quiet);
    if (!drain_offer) fail("no command offered when the drain ended");
    fab_hold = 1'b0;
    wait_quiet("core reset", 150000);
    reg_read(R_STATUS, d);
    if (d != 0) fail($sformatf("STATUS reads %h after the drain", d));
    check_counters("core reset");

    reset_between_beats("reset between beats", s, c, 8, 1'b0);

    // pairing through shorter drains
    reg_write(R_RESET_DRAIN, 32'd400);
    drain_cycles = 400;
    reset_between_beats("drain begun by beat 1 with mem_rsp_err", s, c, 8, 1'b1);
    reset_between_beats("drain of one beat 1 with mem_rsp_err", s, c, 1, 1'b1);
    fab_rt_min = 40;
    fab_rt_max = 60;
    stale_drain("last stale beat 1 with beat number 0", group, 12, 11, -1, 1'b0);
    stale_drain("beat numbers flipped in mid-drain", group, 12, 4, 7, 1'b0);
    stale_drain("last stale beat 1 lost", group, 12, -1, -1, 1'b1);
    check_counters("pairing through the drain");
  endtask

  // The core reset lands between the beats of the first of several
  // responses, so the drain begins with that beat 1, trusted or with
  // mem_rsp_err, and the others follow it. The tags restart in the first
  // cycle after the drain. The first live response then carries mem_rsp_err
  // on beat 0, which a drain pair still open would take as its second.
  task automatic reset_between_beats(string what, ListImage s, ListImage c, int lookups, bit beat1_err);
    fab_rt_min = 20;
    fab_rt_max = 20;
    fab_beat1_hold = 1'b1;
    for (int t = 0; t < lookups; t++) void'(send(t, 0, s.keys[rnd(s.keys.size())]));
    while (fab_beat != 1 || fab_queue.size() < lookups - 1) @(posedge clk);
    count_mark();
    core_reset_pulse(32);
    fab_cur.e1 = beat1_err;
    fab_spoil_next = 5;
    for (int t = 0; t < 8; t++) void'(send(t, 1, c.keys[rnd(c.keys.size())]));
    // the pair in progress keeps the other responses behind it
    while (cyc < core_rise + drain_cycles - 40) @(posedge clk);
    fab_beat1_hold = 1'b0;
    repeat (4) @(posedge clk);
    if (fab_beat != 0) fail("beat 1 was not taken in the drain");
    wait (!core_quiet);
    if (!drain_offer) fail("no command offered when the drain ended");
    wait_quiet(what);
    $display("%s: %0d transfers dropped in the drain", what, 2 * lookups - 1);
    count_expect(what, 1, 2 * lookups - 1);
    check_counters(what);
  endtask

  // Chain lookups wait on their first reads while the fabric holds every
  // response. The core reset comes, and the stale responses return in order
  // in the drain, with the beat number of one beat 1 cleared and of one beat
  // 0 set (index -1 for none), or with the last beat 1 lost. The first live
  // response after the drain carries mem_rsp_err on beat 0.
  task automatic stale_drain(string what, ListImage group [$], int lookups, int clear_at, int set_at, bit lose_last);
    ListImage c = group[1];
    int       dropped = 2 * lookups;
    longint   ready_by = 0;
    fab_hold = 1'b1;
    fab_reorder = 1'b0;
    for (int t = 0; t < lookups; t++) void'(send(t, c.id, c.keys[rnd(c.keys.size())]));
    while (fab_queue.size() < lookups) @(posedge clk);
    count_mark();
    core_reset_pulse(32);
    foreach (fab_queue[i]) if (fab_queue[i].ready > ready_by) ready_by = fab_queue[i].ready;
    if (clear_at >= 0) fab_queue[clear_at].b1[64] = 1'b0;
    if (set_at >= 0) fab_queue[set_at].b0[64] = 1'b1;
    if (lose_last) begin
      fab_queue[$].lone = 1'b1;
      dropped--;
    end
    fab_spoil_next = 5;
    while (cyc < ready_by) @(posedge clk);
    fab_hold = 1'b0;
    wait (!core_quiet);
    fab_reorder = 1'b1;
    traffic(group, 30, 32);
    wait_quiet(what);
    $display("%s: %0d transfers dropped in the drain", what, dropped);
    count_expect(what, 1, dropped);
  endtask

  // COMMAND AT THE CORE RESET EDGE
  // With ENABLE 1 and the engine idle, a command is first offered at edge 4
  // of a core reset. It stays offered through the reset and the drain, and
  // must be taken only after them, as a new lookup.
  task automatic command_at_core_reset_edge(ListImage c, int phase);
    bit [31:0] count_before;
    bit [31:0] count_during;
    bit [31:0] count_after;
    longint    low_at;
    longint    offer_at;
    key_t      key;
    Walk       m;
    int        tag;
    int        id;
    string     what;
    string     edge_name;
    if (phase == 1) edge_name = "from a ctl_clk edge";
    else edge_name = "between ctl_clk edges";
    what = $sformatf("command at edge 4 of a core reset, rst_n low %s", edge_name);
    wait_quiet(what);
    reg_read(R_LOOKUPS, count_before);
    key = c.keys[rnd(c.keys.size())];
    m = static_walk(c.id, key);
    tag = free_tag();
    settle();
    low_at = cyc + 12;
    if (low_at % 2 != phase) low_at++;
    offer_at = low_at + 4;
    fork
      core_reset_at(low_at, 32);
      begin
        until_edge(offer_at - 2);
        id = send(tag, c.id, key);
        expect_status[id] = m.status;
        until_edge(low_at + 20);
        reg_read(R_LOOKUPS, count_during);
      end
    join
    if (cmd_offered_at[tag] != offer_at - 1)
      fail($sformatf("bench set-up: %s: command first offered at edge %0d of the reset", what, cmd_offered_at[tag] + 1 - low_at));
    if (count_during != count_before)
      fail($sformatf("%s: LOOKUPS went from %0d to %0d during the reset", what, count_before, count_during));
    wait_command_port(what, drain_cycles + 200);
    wait_quiet(what);
    if (cmd_cycle_of[tag] >= 0 && cmd_cycle_of[tag] < core_rise + drain_cycles)
      fail($sformatf("%s: command taken at edge %0d of the reset, before the drain was over", what, cmd_cycle_of[tag] - low_at));
    if (!res_status.exists(id)) fail($sformatf("%s: the command gave no result after the reset", what));
    else if (res_hops[id] != m.hops) fail($sformatf("%s: %0d hops, expected %0d", what, res_hops[id], m.hops));
    reg_read(R_LOOKUPS, count_after);
    if (count_after != count_before + 1)
      fail($sformatf("%s: LOOKUPS went from %0d to %0d, expected one lookup", what, count_before, count_after));
  endtask

  task automatic test_core_reset_edge();
    ListImage s, c;
    ListImage group [$];
    run_limit = 30000;
    fab_rt_min = 10;
    fab_rt_max = 30;
    standard_start();
    reg_write(R_RESET_DRAIN, 32'd100);
    drain_cycles = 100;
    s = build_skip(0, 40, 6, std_index[0]);
    c = build_chain(1, 10, std_index[2]);
    group = '{s, c};
    commit_lists(group);
    traffic(group, 20, 16);
    command_at_core_reset_edge(c, 0);
    command_at_core_reset_edge(s, 1);
    traffic(group, 60, 32);
    wait_quiet("after the core resets");
    check_counters("core_reset_edge");
  endtask

  // CONTROL RESET
  task automatic control_reset_in_traffic(int ctl_cycles);
    begin_uncertain();
    fork
      begin
        bit [31:0] rd;
        reg_read(R_LOOKUPS, rd);
      end
    join_none
    repeat (2) @(posedge ctl_clk);
    ctl_reset_pulse(ctl_cycles);
    ctl_reset_model();
  endtask

  task automatic test_ctl_reset();
    ListImage s, c, n;
    ListImage group [$];
    longint    t0;
    longint    snap_lo [COUNTERS];
    longint    snap_hi [COUNTERS];
    longint    b_cycle;
    run_limit = 200000;
    fab_rt_min = 40;
    fab_rt_max = 120;
    standard_start();
    s = build_skip(0, 100, 8, std_index[0]);
    c = build_chain(1, 20, std_index[2]);
    group = '{s, c};
    commit_lists(group);
    fork
      traffic(group, 500, 128);
    join_none
    repeat (800) @(posedge clk);

    // control reset in mid-traffic; lookups in flight end WINDOW or finish
    begin_uncertain();
    snap_counts(snap_lo);
    fork
      begin
        bit [31:0] rd;
        reg_read(R_LOOKUPS, rd);
      end
    join_none
    repeat (2) @(posedge ctl_clk);
    // an access waits through the reset and starts in its first cycle after
    fork
      ctl_reset_pulse(20);
      begin
        int n;
        repeat (6) @(posedge ctl_clk);
        reg_access(0, R_CONTROL, '0, '0, n);
        if (acc_resp[n] != OKAY || acc_rdata[n] != 0)
          fail($sformatf("first read after the control reset: %h, response %0d", acc_rdata[n], acc_resp[n]));
        if (acc_start[n] != ctl_rise)
          fail($sformatf("first read after the control reset started %0d cycles after it", acc_start[n] - ctl_rise));
        if (cyc - acc_start[n] > 40)
          fail($sformatf("first read after the control reset took %0d cycles", cyc - acc_start[n]));
      end
    join
    ctl_reset_model();
    snap_counts(snap_hi);

    // registers back to their reset values
    reg_expect(R_HOP_LIMIT, 256, "after control reset");
    reg_expect(R_RETRY_LIMIT, 3, "after control reset");
    reg_expect(R_RESET_DRAIN, 1024, "after control reset");
    for (int i = 0; i < num_windows; i++)
      for (int k = 0; k < 4; k++) reg_expect(R_WIN + 12'(16*i + 4*k), 0, "after control reset");
    for (int k = 0; k < 24; k++) reg_expect(R_TOWER_DATA + 12'(4*k), 0, "after control reset");
    check_tower_valid("after control reset");
    // lookups in flight end; no command is taken while ENABLE is 0
    t0 = cyc;
    while (in_flight != 0 && cyc - t0 < 20000) @(posedge clk);
    if (in_flight != 0) fail("lookups still in flight long after the control reset");
    if (status_count[ST_WINDOW] == 0) fail("no lookup in flight ended WINDOW after the control reset");
    if (host_cmd_ready !== 1'b0) fail("host_cmd_ready is 1 after a control reset");
    check_counters_between("after control reset", snap_lo, snap_hi);

    // back to work
    standard_windows();
    commit_lists(group);
    set_enable(1'b1);
    wait_quiet("after control reset");
    counter_clear();

    // a tower commit while the core is in reset is answered after it
    n = build_chain(2, 6, std_index[2]);
    fork
      core_reset_pulse(400);
      begin
        repeat (60) @(posedge clk);
        tower_commit(2, n.entry);
        b_cycle = cyc;
      end
    join
    if (b_cycle < core_rise + 2) fail($sformatf("tower commit answered %0d cycles before the core reset ended",
                                                core_rise - b_cycle));
    wait_command_port("after core reset", drain_cycles + 200);
    group.push_back(n);
    traffic(group, 100, 64);
    wait_quiet("after the commit in core reset");
    tower_readback(2, n.entry, "commit during core reset");
    check_counters("ctl reset");
  endtask

  // AXI ACCESS AT THE CONTROL RESET EDGE
  // The access is first seen at ctl_clk edge 3 of a control reset and the
  // master holds it until the reset ends, when it gives the access up. It
  // must not be taken at edge 4 or later, and is offered again after the
  // reset.
  function automatic int access_post(int kind, bit [11:0] a, bit [31:0] d);
    acc_kind.push_back(kind);
    acc_lead.push_back(0);
    acc_addr.push_back(a);
    acc_data.push_back(d);
    acc_strb.push_back(4'hF);
    return acc_issued++;
  endfunction

  task automatic access_at_ctl_reset_edge(int kind, bit [11:0] a, bit [31:0] d, bit [31:0] reset_value);
    string     what;
    int        n;
    longint    edge0;
    longint    t0;
    bit        held;
    bit [31:0] rd;
    if (kind == 0) what = "AXI read first seen at ctl_clk edge 3 of a control reset";
    else what = "AXI write first seen at ctl_clk edge 3 of a control reset";

    // the request changes between edges, so ctl_rst_n is sampled low from
    // the second ctl_clk edge on
    @(posedge ctl_clk);
    settle();
    edge0 = cyc + 4;
    ctl_rst_req = 1'b1;
    ctl_fall = cyc;
    ctl_edge0 = -1;
    ctl_quiet = 1'b1;
    rt_change_begin(4096);
    rt_change_end(ctl_fall + 16);
    until_edge(edge0);
    if (ctl_edge0 != edge0) fail($sformatf("bench set-up: %s: ctl_rst_n first sampled low at %0d, not at %0d", what, ctl_edge0, edge0));

    // the master starts the access at edge 2 and drives it at edge 3
    until_edge(edge0 + 3);
    if (s_axil_arvalid !== 1'b0 || s_axil_awvalid !== 1'b0 || s_axil_wvalid !== 1'b0)
      fail($sformatf("bench set-up: %s: a valid is driven for edge 2", what));
    n = access_post(kind, a, d);
    until_edge(edge0 + 4);
    held = kind == 0 ? s_axil_arvalid === 1'b1 : s_axil_awvalid === 1'b1 && s_axil_wvalid === 1'b1;
    if (!held) fail($sformatf("bench set-up: %s: valid not driven for edge 3", what));

    // The access is given up at edge 18 and ctl_rst_n rises after edge 19,
    // so 20 edges sample the reset.
    until_edge(edge0 + 35);
    held = kind == 0 ? ar_on : aw_on && w_on;
    if (!held) fail($sformatf("%s: taken while the control reset is held", what));
    axi_abort = 1'b1;
    until_edge(edge0 + 37);
    ctl_rst_req = 1'b0;
    @(posedge ctl_clk);
    ctl_rise = cyc;
    axi_abort = 1'b0;
    @(posedge ctl_clk);
    ctl_quiet = 1'b0;
    ctl_reset_model();
    wait (acc_done > n);
    if (!acc_aborted[n]) fail($sformatf("bench set-up: %s: the access was not given up", what));

    // offered again after the reset
    t0 = cyc;
    if (kind == 0) begin
      reg_read(a, rd);
      if (rd != reset_value)
        fail($sformatf("%s: read again after the reset, register %h gives %h, expected %h", what, a, rd, reset_value));
    end else begin
      reg_expect(a, reset_value, {what, ", register after the reset"});
      reg_write(a, d);
      reg_expect(a, d, {what, ", written again after the reset"});
    end
    if (cyc - t0 > 120) fail($sformatf("%s: offered again after the reset, answered after %0d cycles", what, cyc - t0));
  endtask

  task automatic test_ctl_reset_edge();
    ListImage s, c;
    ListImage group [$];
    run_limit = 30000;
    fab_rt_min = 10;
    fab_rt_max = 30;
    standard_start();
    s = build_skip(0, 40, 6, std_index[0]);
    c = build_chain(1, 10, std_index[2]);
    group = '{s, c};
    commit_lists(group);
    traffic(group, 20, 16);
    wait_quiet("before the control resets");

    set_limits(200, 3);
    access_at_ctl_reset_edge(0, R_HOP_LIMIT, '0, 32'd256);
    access_at_ctl_reset_edge(1, R_HOP_LIMIT, 32'd100, 32'd256);
    cfg.hop_limit = 100;

    // back to work
    standard_windows();
    commit_lists(group);
    set_enable(1'b1);
    wait_command_port("after the control resets");
    counter_clear();
    traffic(group, 60, 32);
    wait_quiet("after the control resets");
    check_counters("ctl_reset_edge");
  endtask

  // MINIMUM RESETS
  // One counted transfer lands in a chosen cycle around a core reset, that
  // is, offset cycles after the first edge at which rst_n is low. The phase
  // puts that edge on a rising edge of ctl_clk (1) or between two (0).
  task automatic event_around_core_reset(int kind, string name, int offset, int phase, ListImage li,
                                         inout string taken);
    int     tag;
    longint transfer_at;
    longint low_at;
    longint seen;
    longint late_from;
    longint late_drops;
    longint exact [COUNTERS];
    longint late [COUNTERS];
    counter_clear();
    tag = free_tag();
    case (kind)
      C_RESULTS: begin
        res_hold = 1'b1;
        void'(send(tag, li.id, li.keys[0]));
        while (host_res_valid !== 1'b1) @(posedge clk);
      end
      C_READS: begin
        fab_req_ready_pct = 0;
        void'(send(tag, li.id, li.keys[0]));
        while (mem_req_valid !== 1'b1) @(posedge clk);
      end
      default: ;
    endcase
    transfer_at = cyc + 12;
    low_at = transfer_at - offset;
    if (low_at % 2 != phase) begin
      transfer_at++;
      low_at++;
    end

    // Node responses wait until the reset has ended. One that came while the
    // reset takes hold could be paired or dropped, and only the stray pair
    // below is counted in DROPPED either way.
    fab_hold = kind != C_DROPPED;
    foreach (ev_first[i]) ev_first[i] = -1;
    fork
      core_reset_at(low_at, 32);
      begin
        while (cyc < transfer_at - 2) @(posedge clk);
        @(negedge clk);
        case (kind)
          C_LOOKUPS: void'(send(tag, li.id, li.keys[0]));
          C_RESULTS: res_hold = 1'b0;
          C_READS:   fab_req_ready_pct = 100;
          default: fabric_stray(tag, transfer_at - 1);
        endcase
      end

      // The response port closes at offset 4. A transfer taken in the two
      // cycles before that can still be in the response skid when the reset
      // takes hold, and is then discarded without being counted.
      begin
        while (cyc < low_at + 1) @(posedge clk);
        @(negedge clk);
        late_from = ev[C_DROPPED];
        while (cyc < low_at + 3) @(posedge clk);
        @(negedge clk);
        late_drops = ev[C_DROPPED] - late_from;
      end
    join
    fab_hold = 1'b0;
    wait_command_port("after a core reset", drain_cycles + 200);
    wait_quiet("after a core reset");

    // The reset takes effect two cycles after rst_n is low, so the ports
    // are open up to offset 1.
    seen = ev_first[kind];
    if (seen == transfer_at) taken = {taken, $sformatf(" %0d", offset)};
    else if (seen >= 0 && seen < core_rise)
      fail($sformatf("%s planned %0d cycles from a core reset came %0d cycles from it", name, offset,
                     seen - low_at));
    else if (offset <= 1) fail($sformatf("%s planned %0d cycles from a core reset was not taken", name, offset));
    foreach (exact[i]) begin
      exact[i] = 0;
      late[i] = 0;
    end
    late[C_DROPPED] = late_drops;
    check_counters_between($sformatf("%s %0d cycles from a core reset", name, offset), exact, late);
  endtask

  // a counted event, the transfer of one result, lands in each cycle
  // around a control reset
  task automatic result_around_ctl_reset(int offset, ListImage li);
    int     id;
    longint v;
    longint release_at;
    longint reset_at;
    res_hold = 1'b1;
    id = send(free_tag(), li.id, li.keys[0]);
    while (host_res_valid !== 1'b1) @(posedge clk);
    v = cyc;
    release_at = v + 4;
    reset_at = v + 6 + offset;
    fork
      begin
        while (cyc < release_at) @(posedge clk);
        res_hold = 1'b0;
      end
      begin
        while (cyc < reset_at) @(posedge clk);
        begin_uncertain();
        ctl_reset_pulse(16);
        ctl_reset_model();
      end
    join
    $display("result transfer %s, reset %0d cycles after the result was offered",
             res_cycle.exists(id) ? $sformatf("at cycle %0d", res_cycle[id] - v) : "lost to the reset",
             ctl_fall - v);
    repeat (20) @(posedge clk);
    foreach (ev[i]) ev[i] = 0;
    check_counters($sformatf("result %0d cycles from a control reset", offset));
  endtask

  // a tower commit with a reset landing in each cycle after its write
  task automatic commit_around_reset(bit core, int offset, ListImage li);
    longint w_cycle = -1;
    tower_change_begin(li.id, li.entry, 1'b1);
    tower_write_holding(li.entry);
    fork
      begin
        int n;
        reg_access(1, R_TOWER_COMMIT, {23'd0, 1'b1, 2'd0, 6'(li.id)}, 4'hF, n);
        if (!acc_aborted[n] && acc_wresp[n] != OKAY) fail("tower commit answered with an error");
      end
      begin
        while (!(s_axil_wvalid && s_axil_wready === 1'b1)) @(posedge ctl_clk);
        w_cycle = cyc;
        while (cyc < w_cycle + offset) @(posedge clk);
        if (core) core_reset_pulse(32);
        else begin
          ctl_reset_pulse(16);
          ctl_reset_model();
        end
      end
    join
    $display("tower commit: %s reset %0d cycles after its write transfer", core ? "core" : "control",
             (core ? core_fall : ctl_fall) - w_cycle);
    tower_changing[li.id] = 1'b0;
    if (core) begin
      wait_command_port("after a core reset", drain_cycles + 200);
      check_tower_valid($sformatf("commit %0d cycles before a core reset", offset));
      tower_readback(li.id, li.entry, $sformatf("commit %0d cycles before a core reset", offset));
    end else begin
      reg_expect(R_STATUS, 0, "STATUS after a control reset");
      check_tower_valid($sformatf("commit %0d cycles before a control reset", offset));
    end
  endtask

  task automatic restore_after_ctl(ListImage group [$]);
    reg_write(R_RESET_DRAIN, 32'd400);
    drain_cycles = 400;
    standard_windows();
    commit_lists(group);
    set_enable(1'b1);
    wait_command_port("after a control reset");
    wait_quiet("after a control reset");
    counter_clear();
  endtask

  // Both resets land just after the engine took beat 0 of a response, and the
  // fabric, reset with the engine, drops all it owes. The engine must then
  // pair as at power-up: a later core reset alone, whose drain takes only
  // transfers with mem_rsp_err, must end when its time runs out.
  task automatic both_resets_between_beats(ListImage group [$]);
    fab_rt_min = 20;
    fab_rt_max = 20;
    fab_beat1_hold = 1'b1;
    for (int t = 0; t < 8; t++) void'(send(t, 0, group[0].keys[rnd(group[0].keys.size())]));
    while (fab_beat != 1) @(posedge clk);
    begin_uncertain();
    fab_hold = 1'b1;
    fab_cur = null;
    fab_beat = 0;
    fab_beat1_hold = 1'b0;
    fork
      core_reset_pulse(32);
      ctl_reset_pulse(16);
    join
    ctl_reset_model();
    fab_queue.delete();
    fab_used = 0;
    fab_hold = 1'b0;
    standard_windows();
    commit_lists(group);
    set_enable(1'b1);
    wait_command_port("after both resets between beats", drain_cycles + 200);
    reg_write(R_RESET_DRAIN, 32'd400);
    drain_cycles = 400;
    counter_clear();
    traffic(group, 60, 64);
    wait_quiet("after both resets between beats");

    // the core alone, between pairs, with reads owed; they come back in
    // the drain with mem_rsp_err on both beats
    fab_rt_min = 60;
    fab_rt_max = 80;
    fork
      traffic(group, 40, 64);
    join_none
    repeat (200) @(posedge clk);
    // No transfer lands while this reset takes hold, so that the counters
    // checked below judge the pairing alone.
    fab_hold = 1'b1;
    fab_req_ready_pct = 0;
    res_hold = 1'b1;
    while (fab_cur != null || host_cur != null || host_queue.size() != 0) @(posedge clk);
    repeat (4) @(posedge clk);
    core_reset_pulse(32);
    fab_req_ready_pct = 100;
    res_hold = 1'b0;
    if (fab_queue.size() == 0) fail("no read was owed at the core reset after both resets");
    foreach (fab_queue[i]) begin
      fab_queue[i].e0 = 1'b1;
      fab_queue[i].e1 = 1'b1;
    end
    fab_hold = 1'b0;
    wait_command_port("drain of error transfers", drain_cycles + 200);
    wait_quiet("after the drain of error transfers");
    check_counters("both resets between beats");
  endtask

  task automatic test_resets_min();
    ListImage s, c, k;
    ListImage group [$];
    int       sweep_kinds [4] = '{C_LOOKUPS, C_RESULTS, C_READS, C_DROPPED};
    string    sweep_names [4] = '{"command", "result", "read", "dropped response"};
    run_limit = 200000;
    fab_rt_min = 8;
    fab_rt_max = 30;
    // both resets at their minimum, from a random state of the inputs
    power_up(1'b1, 16);
    reg_write(R_RESET_DRAIN, 32'd400);
    standard_windows();
    set_enable(1'b1);
    wait_command_port("power-up");
    drain_cycles = 400;
    s = build_skip(0, 40, 6, std_index[0]);
    c = build_chain(1, 10, std_index[2]);
    group = '{s, c};
    commit_lists(group);
    traffic(group, 60, 64);
    wait_quiet("after minimum power-up");

    // core alone, in mid-traffic
    fork
      traffic(group, 120, 64);
    join_none
    repeat (300) @(posedge clk);
    core_reset_pulse(32);
    wait_command_port("after a minimum core reset", drain_cycles + 200);
    wait_quiet("after a minimum core reset");

    // control alone, in mid-traffic
    fork
      traffic(group, 120, 64);
    join_none
    repeat (300) @(posedge clk);
    control_reset_in_traffic(16);
    while (in_flight != 0) @(posedge clk);
    restore_after_ctl(group);
    wait_quiet("after a minimum control reset");

    // both together, in mid-traffic, with random inputs during the reset
    fork
      traffic(group, 120, 64);
    join_none
    repeat (300) @(posedge clk);
    begin_uncertain();
    fork
      core_reset_pulse(32);
      ctl_reset_pulse(16);
    join
    ctl_reset_model();
    // the drain that follows may use either value of RESET_DRAIN
    drain_cycles = 400;
    restore_after_ctl(group);
    wait_quiet("after both minimum resets");

    // each counted transfer in each cycle around a core reset, with a short
    // drain to keep the run short
    reg_write(R_RESET_DRAIN, 32'd100);
    drain_cycles = 100;
    foreach (sweep_kinds[i]) begin
      for (int phase = 0; phase < 2; phase++) begin
        string taken;
        string edge_name;
        taken = "";
        if (phase == 1) edge_name = "from a ctl_clk edge";
        else edge_name = "between ctl_clk edges";
        for (int offset = -6; offset <= 8; offset++)
          event_around_core_reset(sweep_kinds[i], sweep_names[i], offset, phase, c, taken);
        $display("%s transfers around a core reset, rst_n low %s: taken at offsets%s", sweep_names[i],
                 edge_name, taken);
      end
    end
    reg_write(R_RESET_DRAIN, 32'd400);
    drain_cycles = 400;

    // a counted result in each cycle around a control reset
    for (int offset = -3; offset <= 4; offset++) begin
      result_around_ctl_reset(offset, c);
      restore_after_ctl(group);
    end

    // a tower commit with either reset in each cycle after its write
    k = build_chain(5, 4, std_index[2]);
    for (int offset = 0; offset <= 8; offset++) begin
      commit_around_reset(1'b1, offset, k);
      expect_lookup(5, k.keys[2], ST_FOUND, 3);
      tower_commit(5, k.entry, 1'b0);
    end
    for (int offset = 0; offset <= 8; offset++) begin
      commit_around_reset(1'b0, offset, k);
      restore_after_ctl(group);
      expect_lookup(5, k.keys[2], ST_LIST, 0);
    end

    both_resets_between_beats(group);

    traffic(group, 100, 64);
    wait_quiet("after the minimum resets");
  endtask

  // WORKLOAD
  task automatic test_workload();
    ListImage lists [$];
    longint   reads0;
    longint   reads1;
    longint   t0;
    longint   t1;
    run_limit = 100000;
    fab_rt_min = 396;
    fab_rt_max = 404;
    standard_start();
    for (int i = 0; i < 4; i++) lists.push_back(build_skip(i, 400, 10, std_index[i % 2]));
    for (int i = 0; i < 4; i++) lists.push_back(build_chain(4 + i, 24, std_index[2]));
    commit_lists(lists);
    refill_lists = lists;
    refill = 1'b1;
    for (int t = 0; t < 256; t++) refill_tags.push_back(t);
    repeat (3000) @(posedge clk);
    reads0 = ev_total[C_READS];
    t0 = cyc;
    repeat (10000) @(posedge clk);
    reads1 = ev_total[C_READS];
    t1 = cyc;
    refill = 1'b0;
    wait_quiet("workload");
    $display("FIGURE hops_per_kcycle %0d", (reads1 - reads0) * 1000 / (t1 - t0));
    check_counters("workload");
  endtask

  // LATENCY
  task automatic test_latency();
    ListImage lists [$];
    run_limit = 100000;
    fab_rt_min = 12;
    fab_rt_max = 12;
    fab_reorder = 1'b0;
    standard_start();
    for (int l = 1; l <= 12; l++) lists.push_back(build_skip(l - 1, 24, l, std_index[0]));
    lists.push_back(build_chain(12, 10, std_index[2]));
    lists.push_back(build_chain(13, 3, std_index[2]));
    commit_lists(lists);
    for (int i = 0; i < 70; i++) begin
      ListImage li;
      li = lists[i % lists.size()];
      void'(send(rnd(256), li.id, pick_key(li)));
      wait_quiet("latency");
    end
    $display("FIGURE hop_latency_cycles %0d", hop_lat_max);
    $display("FIGURE start_latency_cycles %0d", start_lat_max);
    if (hop_lat_count == 0 || start_lat_count == 0) fail("the latency run measured nothing");
  endtask

  // READ TIME-OUT
  // Directed cases place their transfers against the bench's model of the
  // sweep. They act at a falling edge of clk, when the model has taken the
  // rising edge before it.
  task automatic settle();
    @(negedge clk);
  endtask

  task automatic until_edge(longint e);
    while (cyc < e) @(negedge clk);
  endtask

  function automatic int sweep_of(int value);
    return 256 * step_of(value);
  endfunction

  // the n-th visit to context t after this edge, with every cycle counted
  // from now; a wrap to come loads READ_TIMEOUT as written
  function automatic longint visit_next(int t, int n = 1);
    longint at = cyc + sweep_left + 1;
    int     later = step_of(rt_reg);
    if (t >= sweep_pointer) at += longint'(t - sweep_pointer) * sweep_step;
    else at += longint'(255 - sweep_pointer) * sweep_step + longint'(t + 1) * later;
    for (int i = 1; i < n; i++) begin
      if (i == 1 && t >= sweep_pointer) at += longint'(255 - t) * sweep_step + longint'(t + 1) * later;
      else at += 256 * later;
    end
    return at;
  endfunction

  function automatic longint wrap_next(int n = 1);
    return visit_next(255, n);
  endfunction

  // the visit that times the read of context t out, the second after it
  function automatic longint timing_visit(int t);
    if (visit_at[t] > tmo_read_at[t]) return visit_next(t, 1);
    return visit_next(t, 2);
  endfunction

  // the n-th aging wrap after edge e, past or to come
  function automatic longint aging_wrap_after(longint e, int n = 1);
    int k = 0;
    foreach (aging_wraps[i]) begin
      if (aging_wraps[i] > e) begin
        k++;
        if (k == n) return aging_wraps[i];
      end
    end
    for (int i = 1; i < 1000; i++) begin
      longint w;
      w = wrap_next(i);
      if (w > e) begin
        k++;
        if (k == n) return w;
      end
    end
    return -1;
  endfunction

  // an edge at least `margin` cycles from every wrap, at or after e
  function automatic longint clear_of_wraps(longint e, int margin = 8);
    longint w;
    for (int tries = 0; tries < 4; tries++) begin
      w = aging_wrap_after(e - margin - 1, 1);
      if (w < 0 || w > e + margin) return e;
      e = w + margin + 1;
    end
    return e;
  endfunction

  // Written, and loaded by the core at a wrap. The write lands well clear
  // of a wrap, so the bench knows the value that each wrap loads.
  task automatic set_read_timeout(int value);
    longint t0;
    settle();
    while (wrap_next(1) - cyc < 60) @(negedge clk);
    reg_write(R_READ_TIMEOUT, 32'(value));
    settle();
    t0 = cyc;
    while (!(sweep_value == value && rt_to >= 0 && sweep_wrap_at > rt_to)) begin
      @(negedge clk);
      if (cyc - t0 > 300000) begin
        fail($sformatf("READ_TIMEOUT %0d not in force %0d cycles after its write", value, cyc - t0));
        finish_run();
      end
    end
  endtask

  task automatic timeout_start(int value, int drain = 200);
    standard_start();
    reg_write(R_RESET_DRAIN, 32'(drain));
    drain_cycles = drain;
    set_read_timeout(value);
  endtask

  // the newest response owed for the tag
  task automatic await_response(int tag, output Response r);
    longint t0 = cyc;
    r = null;
    while (r == null) begin
      foreach (fab_queue[i])
        if (fab_queue[i].tag == tag && !fab_queue[i].stray && !fab_queue[i].old) r = fab_queue[i];
      if (r == null) begin
        @(negedge clk);
        if (cyc - t0 > 20000) begin
          fail($sformatf("bench set-up: no response owed for tag %0d", tag));
          finish_run();
        end
      end
    end
  endtask

  task automatic await_read(int tag, longint after);
    longint t0 = cyc;
    while (!(tmo_read_at[tag] > after)) begin
      @(negedge clk);
      if (cyc - t0 > 20000) begin
        fail($sformatf("bench set-up: no read for tag %0d after cycle %0d", tag, after));
        finish_run();
      end
    end
  endtask

  // CHECK_FAILS, DROPPED and TIMEOUTS added by one case
  bit [31:0] mark_reg [COUNTERS];

  task automatic counters_mark();
    for (int i = 0; i < COUNTERS; i++) reg_read(R_LOOKUPS + 12'(4*i), mark_reg[i]);
    snap_counts(mark_ev);
  endtask

  task automatic counters_expect(string what, int fails, int dropped, int timeouts);
    int        which [3] = '{C_FAILS, C_DROPPED, C_TIMEOUTS};
    int        want [3];
    string     names [3] = '{"CHECK_FAILS", "DROPPED", "TIMEOUTS"};
    bit [31:0] d;
    want = '{fails, dropped, timeouts};
    for (int k = 0; k < 3; k++) begin
      // -1: as many as the bench's model counted
      if (want[k] < 0) want[k] = int'(ev[which[k]] - mark_ev[which[k]]);
      reg_read(R_LOOKUPS + 12'(4*which[k]), d);
      if (d - mark_reg[which[k]] != 32'(want[k]))
        fail($sformatf("%s: %s rose by %0d, expected %0d", what, names[k], d - mark_reg[which[k]], want[k]));
      if (ev[which[k]] - mark_ev[which[k]] != want[k])
        fail($sformatf("%s: the bench counted %0d for %s, expected %0d", what, ev[which[k]] - mark_ev[which[k]],
                       names[k], want[k]));
    end
  endtask

  task automatic tmo_check_exact(string what);
    if (tmo_loose_count != 0 || pair_loose_count != 0)
      fail($sformatf("bench set-up: %s placed %0d reads and %0d open pairs too near a visit or wrap", what,
                     tmo_loose_count, pair_loose_count));
    if (!sweep_exact) fail($sformatf("bench set-up: %s left the model's sweep uncertain", what));
  endtask

  // a key whose static walk has a read of the kind at or after position
  // `from`, the first read of its address; -1 when none is found
  function automatic int pick_read(ListImage li, int read_kind, int from, output key_t key, output Walk m,
                                   input bit repeated = 1'b0);
    for (int tries = 0; tries < 400; tries++) begin
      key = li.keys[rnd(li.keys.size())];
      m = static_walk(li.id, key);
      for (int i = from; i < m.trace_addr.size(); i++) begin
        bit first;
        first = 1'b1;
        for (int j = 0; j < i; j++) if (m.trace_addr[j] == m.trace_addr[i]) first = 1'b0;
        if (first != repeated && m.trace_kind[i] == read_kind) return i;
      end
    end
    return -1;
  endfunction

  // UNANSWERED READS
  // The lost read is the walk's read number `pick`, so the result reports
  // pick + 1 hops. It is timed out more than P and at most 2P counted
  // cycles after the read, and its result follows the next visit.
  // A repeated read of a node is lost once the read before it is issued.
  task automatic lost_read_case(string name, ListImage li, int read_kind, int from, int value, bit repeated);
    key_t   key;
    Walk    m;
    int     pick;
    int     id;
    int     tag;
    int     period;
    longint gap;
    period = sweep_of(value);
    pick = pick_read(li, read_kind, from, key, m, repeated);
    if (pick < 0) begin
      fail($sformatf("bench set-up: %s: no walk of list %0d has such a read", name, li.id));
      return;
    end
    counters_mark();
    tag = free_tag();
    if (!repeated) inject_once[m.trace_addr[pick][47:7]] = SPOIL_LOST;
    id = send(tag, li.id, key);
    expect_status[id] = ST_TIMEOUT;
    if (repeated) begin
      while (!(cand[tag].size() != 0 && cand[tag][0].hops == pick)) @(negedge clk);
      inject_once[m.trace_addr[pick][47:7]] = SPOIL_LOST;
    end
    wait_quiet(name);
    if (!res_status.exists(id)) return;
    if (res_hops[id] != pick + 1 || res_value[id] != 0)
      fail($sformatf("%s: TIMEOUT with value %h and %0d hops, expected 0 and %0d", name, res_value[id],
                     res_hops[id], pick + 1));
    gap = res_cycle[id] - tmo_read_at[tag];
    if (gap <= 2 * period + HANDOVER_QUIET || gap > 3 * period + HANDOVER_QUIET + RES_PORT_CYCLES)
      fail($sformatf("%s: TIMEOUT result %0d cycles after the lost read, sweep of %0d cycles", name, gap, period));
    $display("%s: read %0d of %0d lost, timed out %0d and TIMEOUT taken %0d cycles after it, sweep %0d", name,
             pick + 1, m.hops, tmo_out_at[tag] - tmo_read_at[tag], gap, period);
    counters_expect(name, 0, 0, 1);
  endtask

  task automatic test_timeout_unanswered();
    ListImage s, c;
    ListImage group [$];
    int       value = 300;
    int       edges [2] = '{256, 257};
    int       ids [3];
    int       tags [3];
    int       kinds [3] = '{RD_FIRST, RD_PRED, RD_STEP};
    string    case_names [5] = '{"first read", "step read of a chain", "predecessor read",
                                 "predecessor read after a descent", "step read"};
    bit       case_lists [5] = '{0, 0, 1, 1, 1};
    int       case_kinds [5] = '{RD_FIRST, RD_STEP, RD_PRED, RD_PRED, RD_STEP};
    int       case_from [5] = '{0, 2, 0, 2, 0};
    longint   timeouts;
    ListImage where [3];
    run_limit = 100000;
    fab_rt_min = 20;
    fab_rt_max = 40;
    timeout_start(value);
    s = build_skip(0, 60, 7, std_index[0]);
    c = build_chain(1, 12, std_index[2]);
    group = '{s, c};
    commit_lists(group);

    tmo_bound_on = 1'b1;
    foreach (case_names[i])
      lost_read_case(case_names[i], case_lists[i] ? s : c, case_kinds[i], case_from[i], value,
                     case_names[i] == "predecessor read after a descent");
    // the step at its edge: 256 gives steps of one counted cycle, 257 of two
    foreach (edges[i]) begin
      set_read_timeout(edges[i]);
      lost_read_case($sformatf("first read, READ_TIMEOUT %0d", edges[i]), c, RD_FIRST, 0, edges[i], 1'b0);
    end
    tmo_check_exact("single lost reads");

    // one read of each kind lost, in three different sweeps
    set_read_timeout(value);
    tmo_bound_on = 1'b0;
    counters_mark();
    where = '{c, s, s};
    for (int k = 0; k < 3; k++) begin
      key_t key;
      Walk  m;
      int   pick;
      pick = pick_read(where[k], kinds[k], 0, key, m);
      if (pick < 0) begin
        fail("bench set-up: no read to lose");
        continue;
      end
      inject_once[m.trace_addr[pick][47:7]] = SPOIL_LOST;
      tags[k] = free_tag();
      ids[k] = send(tags[k], where[k].id, key);
      expect_status[ids[k]] = ST_TIMEOUT;
      repeat (sweep_of(value) + 20) @(posedge clk);
    end
    // The fabric answers the others in order of arrival, well within the contract.
    fab_reorder = 1'b0;
    traffic(group, 100, 16);
    wait_quiet("lost reads beside traffic");
    fab_reorder = 1'b1;
    counters_expect("lost reads beside traffic", 0, 0, 3);

    // random lost transfers under traffic
    timeouts = status_count[ST_TIMEOUT];
    set_read_timeout(400);
    fab_rt_min = 20;
    fab_rt_max = 80;
    fab_inject_pct = 15;
    traffic(group, 300, 64);
    wait_quiet("random lost transfers");
    fab_inject_pct = 0;
    $display("random lost transfers: %0d TIMEOUT results", status_count[ST_TIMEOUT] - timeouts);
    if (status_count[ST_TIMEOUT] - timeouts < 3) fail("random lost transfers gave fewer than 3 TIMEOUT results");
    check_counters("timeout_unanswered");
  endtask

  // VISITS AROUND AN ANSWER
  // A read in its second sweep gets its beat 0 at `offset` cycles from the
  // visit that would time it out. Taken at the port by that visit, waiting
  // in the response buffer or as the pending clear, it answers the read.
  task automatic visit_case(ListImage c, int offset, int gap);
    Response r;
    int      tag;
    int      id;
    longint  v2;
    bit      answered;
    string   name;
    name = $sformatf("beat 0 at %0d from the visit%s", offset, gap != 0 ? $sformatf(", beat 1 %0d cycles behind", gap) : "");
    fab_rt_min = 100000;
    fab_rt_max = 100000;
    counters_mark();
    tag = free_tag();
    id = send(tag, c.id, c.keys[0]);
    await_response(tag, r);
    settle();
    v2 = timing_visit(tag);
    answered = offset <= 0;
    expect_status[id] = answered ? ST_FOUND : ST_TIMEOUT;
    r.ready = v2 + offset - 1;
    r.gap1 = gap;
    fab_rt_min = 20;
    fab_rt_max = 40;
    until_edge(v2 + offset + 1);
    if (pair_begin_at[tag] != v2 + offset)
      fail($sformatf("bench set-up: %s: beat 0 taken at %0d, planned %0d", name, pair_begin_at[tag], v2 + offset));
    until_edge(v2 + 1);
    if (visit_at[tag] != v2) fail($sformatf("bench set-up: %s: no visit to tag %0d at %0d", name, tag, v2));
    wait_quiet(name);
    if (res_hops.exists(id) && res_hops[id] != 1) fail($sformatf("%s: %0d hops, expected 1", name, res_hops[id]));
    counters_expect(name, 0, answered ? 0 : 2, answered ? 0 : 1);
  endtask

  // A lost read's visit sees the second transfer of another context's pair,
  // spoiled to carry the lost read's tag. Marked beat 1 it does not answer
  // the read. Marked beat 0, without trust, it begins no pair but answers
  // the read while it is seen, so the time-out comes one sweep later.
  task automatic stray_tag_case(ListImage c, ListImage lost, int offset, bit beat0, int value);
    Response r;
    int      a;
    int      b;
    int      id_a;
    int      id_b;
    longint  v2;
    longint  t0;
    longint  loose;
    bit      either;
    string   name;
    name = $sformatf("second transfer marked beat %0d with the visited tag at %0d from the visit", beat0 ? 0 : 1, offset);
    counters_mark();
    t0 = cyc;
    a = free_tag();
    id_a = send(a, lost.id, lost.keys[0]);
    expect_status[id_a] = ST_TIMEOUT;
    await_read(a, t0);
    settle();
    v2 = timing_visit(a);
    // the other read comes late enough for its answer to keep the contract
    until_edge(v2 - value / 2);
    fab_rt_min = 100000;
    fab_rt_max = 100000;
    b = free_tag();
    id_b = send(b, c.id, c.keys[0]);
    expect_status[id_b] = ST_FOUND;
    await_response(b, r);
    settle();
    r.tag1 = a;
    if (beat0) r.b1[64] = 1'b0;
    r.ready = v2 + offset - 2;
    fab_rt_min = 20;
    fab_rt_max = 40;
    loose = tmo_loose_count;
    until_edge(v2 + 1);
    if (pair_begin_at[b] != v2 + offset - 1)
      fail($sformatf("bench set-up: %s: beat 0 taken at %0d, planned %0d", name, pair_begin_at[b], v2 + offset - 1));
    wait_quiet(name);
    // seen at the port it surely answers the read; a cycle earlier it may
    // still stand in the buffer
    either = beat0 && offset < 0;
    if (either) begin
      if (tmo_out_at[a] != v2 && tmo_out_at[a] != v2 + sweep_of(value))
        fail($sformatf("%s: tag %0d timed out at %0d, expected %0d or one sweep later", name, a, tmo_out_at[a], v2));
      tmo_loose_count = loose;
    end else if (tmo_out_at[a] != v2 + (beat0 ? sweep_of(value) : 0)) begin
      fail($sformatf("%s: tag %0d timed out at %0d, expected %0d", name, a, tmo_out_at[a], v2 + (beat0 ? sweep_of(value) : 0)));
    end
    if (res_cycle.exists(id_a))
      $display("%s: the visit at %0d, TIMEOUT taken %0d cycles after it", name, v2, res_cycle[id_a] - v2);
    if (res_hops.exists(id_b) && res_hops[id_b] != 2)
      fail($sformatf("%s: the spoiled lookup took %0d hops, expected 2", name, res_hops[id_b]));
    counters_expect(name, 1, 0, 1);
  endtask

  // A lost read taken `offset` cycles before its context's visit. A read
  // taken in the visit's cycle is not moved on by it, one taken in the
  // cycle before is.
  task automatic read_at_visit_case(ListImage lost, int offset);
    int      tag;
    int      id;
    longint  v;
    string   name;
    name = $sformatf("lost read taken %0d cycles before its context's visit", offset);
    counters_mark();
    fab_req_ready_pct = 0;
    tag = free_tag();
    id = send(tag, lost.id, lost.keys[0]);
    expect_status[id] = ST_TIMEOUT;
    while (!(mem_req_valid === 1'b1 && mem_req_tag == tag)) @(negedge clk);
    settle();
    v = visit_next(tag, 1);
    if (v - offset < cyc + 4) v = visit_next(tag, 2);
    fab_req_open_at = v - offset;
    until_edge(v - offset);
    fab_req_ready_pct = 100;
    if (tmo_read_at[tag] != v - offset)
      fail($sformatf("bench set-up: %s: read taken at %0d, planned %0d", name, tmo_read_at[tag], v - offset));
    wait_quiet(name);
    if (tmo_out_at[tag] != v + (offset > 0 ? 1 : 2) * sweep_of(sweep_value))
      fail($sformatf("bench set-up: %s: the bench timed it out at %0d", name, tmo_out_at[tag]));
    counters_expect(name, 0, 0, 1);
  endtask

  // Staging is full of ended lookups whose results the host holds, so the
  // beat 0 taken just before the visit waits in the response buffer across
  // it, and beat 1 comes later still.
  task automatic visit_in_buffer_case(ListImage c, int capacity);
    Response r;
    Response others [$];
    int      tag;
    int      id;
    longint  v2;
    longint  t0;
    string   name = "beat 0 waiting in the response buffer across the visit";
    counters_mark();
    fab_rt_min = 100000;
    fab_rt_max = 100000;
    tag = free_tag();
    id = send(tag, c.id, c.keys[1]);
    expect_status[id] = ST_FOUND;
    for (int i = 0; i < capacity; i++) begin
      int filler;
      filler = send(free_tag(), c.id, c.keys[0]);
      expect_status[filler] = ST_FOUND;
    end
    while (fab_queue.size() < capacity + 1) @(negedge clk);
    await_response(tag, r);
    settle();
    v2 = timing_visit(tag);
    if (v2 - cyc < 2 * capacity + 60) fail($sformatf("bench set-up: %s: the visit at %0d comes too soon", name, v2));
    res_hold = 1'b1;
    for (int i = 0; i < fab_queue.size(); i++) if (fab_queue[i] == r) begin
      fab_queue.delete(i);
      break;
    end
    foreach (fab_queue[i]) fab_queue[i].ready = cyc;
    r.ready = v2 - 4;
    r.gap1 = 30;
    fab_queue.push_back(r);
    fab_rt_min = 20;
    fab_rt_max = 40;
    until_edge(v2 + 1);
    if (pair_begin_at[tag] != v2 - 3)
      fail($sformatf("bench set-up: %s: beat 0 taken at %0d, planned %0d", name, pair_begin_at[tag], v2 - 3));
    if (visit_at[tag] != v2) fail($sformatf("bench set-up: %s: no visit at %0d", name, v2));
    until_edge(v2 + 60);
    res_hold = 1'b0;
    wait_quiet(name);
    counters_expect(name, 0, 0, 0);
  endtask

  task automatic test_timeout_visit();
    ListImage c;
    ListImage lost;
    ListImage group [$];
    int       value = 200;
    int       capacity;
    run_limit = 100000;
    fab_reorder = 1'b0;
    // the capacity is found with the reset value, which nothing reaches
    standard_start();
    reg_write(R_RESET_DRAIN, 32'd200);
    drain_cycles = 200;
    c = build_chain(1, 12, std_index[2]);
    lost = build_chain(2, 4, std_index[2]);
    group = '{c, lost};
    commit_lists(group);
    lost_lines[lost.nodes[0][47:7]] = 1'b1;
    staging_capacity(c, capacity);
    set_read_timeout(1000);
    visit_in_buffer_case(c, capacity);

    set_read_timeout(value);
    tmo_bound_on = 1'b1;
    // offsets -6 to 3 with beat 1 right behind, then -3 to 1 with it 3 cycles behind
    for (int k = 0; k < 15; k++) visit_case(c, k < 10 ? k - 6 : k - 13, k < 10 ? 0 : 3);
    for (int offset = -2; offset <= 0; offset++) stray_tag_case(c, lost, offset, 1'b0, value);
    for (int offset = -1; offset <= 0; offset++) stray_tag_case(c, lost, offset, 1'b1, value);
    for (int offset = 2; offset >= 0; offset--) read_at_visit_case(lost, offset);
    tmo_check_exact("timeout_visit");
    check_counters("timeout_visit");
  endtask

  // TIME-OUTS IN ONE SWEEP
  // Commands in ascending tag order right after a wrap give reads that each
  // come after their context's visit in that sweep, so every read is timed
  // out in the next sweep and handed over in the one after.
  task automatic all_in_one_sweep(ListImage c, int first, int count, int value, output longint out0);
    longint w;
    int     period = sweep_of(value);
    settle();
    w = wrap_next(1);
    until_edge(w + 2);
    for (int t = first; t < first + count; t++) begin
      int id;
      id = send(t, c.id, c.keys[0]);
      expect_status[id] = ST_TIMEOUT;
    end
    for (int t = first; t < first + count; t++) await_read(t, w);
    until_edge(w + 3 * period);
    out0 = tmo_out_at[first];
    for (int t = first; t < first + count; t++) begin
      if (tmo_out_at[t] != out0 + longint'(t - first) * step_of(value)) begin
        fail($sformatf("bench set-up: tag %0d timed out at %0d, not in the sweep of tag %0d at %0d", t, tmo_out_at[t],
                       first, out0));
        break;
      end
    end
  endtask

  task automatic test_timeout_all();
    ListImage c;
    int       value = 300;
    int       period;
    int       later;
    int       order [$];
    longint   out0;
    longint   hold_from;
    longint   last;
    run_limit = 100000;
    fab_rt_min = 20;
    fab_rt_max = 40;
    timeout_start(value);
    c = build_chain(1, 6, std_index[2]);
    tower_commit(1, c.entry);
    lost_lines[c.nodes[0][47:7]] = 1'b1;
    tmo_bound_on = 1'b1;

    // All 256 contexts time out in one sweep, with steps of two cycles. The
    // host holds the result port for a while as they are handed over, so
    // the offer stays full at some visits and those come a sweep later.
    period = sweep_of(value);
    counters_mark();
    all_in_one_sweep(c, 0, 256, value, out0);
    hold_from = out0 + period + 64 * step_of(value);
    until_edge(hold_from - 1);
    tmo_bound_on = 1'b0;
    res_hold = 1'b1;
    until_edge(hold_from + 200);
    res_hold = 1'b0;
    until_edge(hold_from + 260);
    tmo_bound_on = 1'b1;
    wait_quiet("256 time-outs in one sweep");
    if (tmo_results.size() != 256) fail($sformatf("%0d TIMEOUT results, expected 256", tmo_results.size()));
    later = 0;
    last = 0;
    for (int t = 0; t < 256; t++) begin
      if (tmo_result_visit[t] > tmo_out_at[t] + period) later++;
      if (tmo_result_at[t] > last) last = tmo_result_at[t];
    end
    $display("256 time-outs: timed out from cycle %0d, %0d handed over a sweep later, last result %0d cycles after the first time-out",
             out0, later, last - out0);
    if (later == 0) fail("256 time-outs: no visit found the offer full while the host held the results");
    if (ev_phase[C_TIMEOUTS][0] == 0 || ev_phase[C_TIMEOUTS][1] == 0)
      fail($sformatf("TIMEOUT results taken in one clk phase only (%0d, %0d)", ev_phase[C_TIMEOUTS][0],
                     ev_phase[C_TIMEOUTS][1]));
    counters_expect("256 time-outs in one sweep", 0, 0, 256);

    // With steps of one cycle and no other traffic, a visit in the cycle
    // after a hand-over finds the offer full: of 64 consecutive time-outs
    // every other one is handed over a sweep later.
    set_read_timeout(200);
    period = sweep_of(200);
    counters_mark();
    tmo_results.delete();
    all_in_one_sweep(c, 100, 64, 200, out0);
    wait_quiet("64 consecutive time-outs");
    for (int i = 0; i < 64; i += 2) order.push_back(100 + i);
    for (int i = 1; i < 64; i += 2) order.push_back(100 + i);
    if (tmo_results.size() != 64) fail($sformatf("%0d TIMEOUT results, expected 64", tmo_results.size()));
    foreach (order[i]) begin
      int t;
      t = order[i];
      if (i < tmo_results.size() && tmo_results[i] != t) begin
        fail($sformatf("TIMEOUT result %0d has tag %0d, expected %0d", i, tmo_results[i], t));
        break;
      end
      if (tmo_result_visit[t] != tmo_out_at[t] + period * ((t - 100) % 2 + 1)) begin
        fail($sformatf("tag %0d handed over at %0d, timed out at %0d", t, tmo_result_visit[t], tmo_out_at[t]));
        break;
      end
    end
    counters_expect("64 consecutive time-outs", 0, 0, 64);
    tmo_check_exact("timeout_all");
    check_counters("timeout_all");
  endtask

  // BUSY RESPONSE PORT
  // The workload's lists with a round trip well below 500 cycles keep the
  // response port busy in every cycle. One lookup's read is lost; its
  // TIMEOUT result must come within the hand-over bound, which counts only
  // cycles with mem_req_ready 1 from the offer's 17th cycle on.
  task automatic busy_port_lost(ListImage lost, int tag, string name, bit busy);
    int     id;
    longint t0;
    longint v;
    longint idle = 0;
    longint span = 0;
    t0 = cyc;
    id = send(tag, lost.id, lost.keys[0]);
    expect_status[id] = ST_TIMEOUT;
    while (!res_status.exists(id)) begin
      @(posedge clk);
      if (tmo_end_at[tag] >= 0 && tmo_read_at[tag] > t0) begin
        span++;
        if (!(mem_rsp_valid && mem_rsp_ready === 1'b1)) idle++;
      end
      if (cyc - t0 > 40000) begin
        fail($sformatf("%s: no result %0d cycles after the command", name, cyc - t0));
        return;
      end
    end
    v = tmo_result_visit[tag];
    $display("%s: handed over at %0d, TIMEOUT taken %0d cycles later (latest take %0d), response port idle in %0d of those cycles",
             name, v, res_cycle[id] - v, handover_deadline(v) - v, idle);
    if (busy && idle * 10 > span)
      fail($sformatf("bench set-up: %s: the response port was idle in %0d of %0d cycles", name, idle, span));
  endtask

  task automatic test_timeout_busy_port();
    ListImage lists [$];
    ListImage lost;
    longint   reads0;
    longint   t0;
    run_limit = 100000;
    fab_rt_min = 100;
    fab_rt_max = 140;
    timeout_start(2048);
    for (int i = 0; i < 4; i++) lists.push_back(build_skip(i, 400, 10, std_index[i % 2]));
    for (int i = 0; i < 4; i++) lists.push_back(build_chain(4 + i, 24, std_index[2]));
    lost = build_chain(8, 4, std_index[2]);
    commit_lists(lists);
    tower_commit(8, lost.entry);
    lost_lines[lost.nodes[0][47:7]] = 1'b1;
    refill_lists = lists;
    refill = 1'b1;
    for (int t = 0; t < 255; t++) refill_tags.push_back(t);
    repeat (3000) @(posedge clk);
    tmo_bound_load = 1'b1;
    counters_mark();
    reads0 = ev_total[C_READS];
    t0 = cyc;
    busy_port_lost(lost, 255, "request port always ready", 1'b1);
    $display("request port always ready: %0d hops per 1,000 cycles", (ev_total[C_READS] - reads0) * 1000 / (cyc - t0));
    fab_req_ready_pct = 70;
    reads0 = ev_total[C_READS];
    t0 = cyc;
    busy_port_lost(lost, 255, "request port ready in 70% of cycles", 1'b0);
    $display("request port ready in 70%% of cycles: %0d hops per 1,000 cycles", (ev_total[C_READS] - reads0) * 1000 / (cyc - t0));
    fab_req_ready_pct = 100;
    refill = 1'b0;
    tmo_bound_load = 1'b0;
    wait_quiet("busy response port");
    counters_expect("busy response port", 0, 0, 2);
    check_counters("timeout_busy_port");
  endtask

  // OPEN PAIR AND A TIME-OUT ENDING
  // Tag 40's beat 1 is lost as the last transfer while its pair is open on
  // the straight route. Meanwhile the time-outs of tags 17 and 60 end, and
  // tag 250 times out and ends too. The step takes each offer from the
  // waiting node, which moves to staging, so every TIMEOUT result comes 8
  // cycles after the visit that ends its time-out. The pair is then closed
  // alone at its second aging wrap and the node is read again.
  task automatic test_timeout_pair_wrap();
    ListImage c;
    ListImage lost;
    ListImage group [$];
    Response  r;
    Walk      m;
    int       value = 100;
    int       period;
    int       id_a;
    int       id_b;
    int       id_c;
    int       id_d;
    longint   t0;
    longint   end_a;
    longint   begin_b;
    longint   close_at;
    longint   after;
    int       tags_out [3] = '{17, 60, 250};
    int       ids_out [3];
    run_limit = 60000;
    fab_rt_min = 20;
    fab_rt_max = 40;
    fab_reorder = 1'b0;
    timeout_start(value);
    period = sweep_of(value);
    c = build_chain(1, 12, std_index[2]);
    lost = build_chain(2, 4, std_index[2]);
    group = '{c, lost};
    commit_lists(group);
    lost_lines[lost.nodes[0][47:7]] = 1'b1;
    m = static_walk(1, c.keys[0]);
    counters_mark();
    t0 = cyc;
    id_a = send(17, 2, lost.keys[0]);
    expect_status[id_a] = ST_TIMEOUT;
    id_c = send(60, 2, lost.keys[0]);
    expect_status[id_c] = ST_TIMEOUT;
    await_read(17, t0);
    await_read(60, t0);
    settle();
    end_a = timing_visit(17) + period;
    begin_b = clear_of_wraps(end_a - 30);
    if (begin_b >= end_a) fail("bench set-up: no room for the open pair before the time-out ends");
    // tag 250 is visited 23 steps ahead of tag 17, so read in the sweep
    // before 17's time-out it times out 23 cycles before 17's ends
    until_edge(end_a - period - 100);
    t0 = cyc;
    id_d = send(250, 2, lost.keys[0]);
    expect_status[id_d] = ST_TIMEOUT;
    await_read(250, t0);
    // tag 40's read comes late enough for its beat 0 to keep the contract
    until_edge(begin_b - value / 2);
    fab_rt_min = 100000;
    fab_rt_max = 100000;
    id_b = send(40, 1, c.keys[0]);
    expect_status[id_b] = ST_FOUND;
    await_response(40, r);
    spoil(r, 12);
    settle();
    r.ready = begin_b - 1;
    fab_rt_min = 20;
    fab_rt_max = 40;
    until_edge(begin_b + 1);
    if (pair_begin_at[40] != begin_b) fail($sformatf("bench set-up: beat 0 of tag 40 taken at %0d, planned %0d", pair_begin_at[40], begin_b));
    close_at = aging_wrap_after(begin_b, 2);
    until_edge(end_a + 1);
    if (tmo_end_at[17] != end_a) fail($sformatf("bench set-up: tag 17 handed over at %0d, planned %0d", tmo_end_at[17], end_a));
    until_edge(close_at + 11);
    if (pair_age_close_at != close_at) fail($sformatf("the bench closed the pair at %0d, not at the second aging wrap %0d", pair_age_close_at, close_at));
    if (tmo_read_at[40] <= close_at || tmo_read_at[40] > close_at + 10)
      fail($sformatf("tag 40 read again at %0d, its pair closes at %0d", tmo_read_at[40], close_at));
    wait_quiet("open pair while a time-out ends");
    if (tmo_out_at[60] + period <= begin_b || tmo_out_at[60] + period >= close_at)
      fail("bench set-up: tag 60's time-out does not end while the pair is open");
    if (tmo_out_at[250] <= begin_b || tmo_out_at[250] + period >= close_at)
      fail("bench set-up: tag 250 does not time out and end while the pair is open");
    ids_out = '{id_a, id_c, id_d};
    foreach (tags_out[k]) begin
      int t;
      t = tags_out[k];
      after = tmo_out_at[t] + period;
      if (tmo_result_visit[t] != after)
        fail($sformatf("tag %0d handed over at %0d, expected the visit at %0d that ends its time-out", t,
                       tmo_result_visit[t], after));
      if (res_cycle.exists(ids_out[k]) && res_cycle[ids_out[k]] - after != HANDOVER_QUIET + RES_PORT_CYCLES)
        fail($sformatf("tag %0d's TIMEOUT taken %0d cycles after the visit at %0d, expected %0d", t,
                       res_cycle[ids_out[k]] - after, after, HANDOVER_QUIET + RES_PORT_CYCLES));
    end
    if (res_hops.exists(id_b) && res_hops[id_b] != m.hops + 1)
      fail($sformatf("tag 40: %0d hops, expected %0d", res_hops[id_b], m.hops + 1));
    $display("pair begun at %0d, tag 17 handed over at %0d, its TIMEOUT %0d cycles later, pair closed at %0d",
             begin_b, end_a, res_cycle[id_a] - end_a, close_at);
    $display("tag 60 timed out at %0d and handed over at %0d, tag 250 timed out at %0d and handed over at %0d",
             tmo_out_at[60], tmo_result_visit[60], tmo_out_at[250], tmo_result_visit[250]);
    counters_expect("open pair while a time-out ends", 1, 0, 3);
    check_counters("timeout_pair_wrap");
  endtask

  // LONE BEAT 1
  // A lone beat 1 placed `offset` cycles from the visit that times its
  // read out: taken at the port before it, it begins the read's pair, and
  // taken with it or later the pair is dropped.
  task automatic lone_at_visit_case(ListImage c, int offset, Walk m);
    Response r;
    int      tag;
    int      id;
    longint  v2;
    bit      kept;
    string   name;
    name = $sformatf("lone beat 1 at %0d from the visit", offset);
    counters_mark();
    fab_rt_min = 100000;
    fab_rt_max = 100000;
    tag = free_tag();
    id = send(tag, 1, c.keys[0]);
    await_response(tag, r);
    spoil(r, 9);
    settle();
    v2 = timing_visit(tag);
    kept = offset < 0;
    expect_status[id] = kept ? ST_FOUND : ST_TIMEOUT;
    r.ready = v2 + offset - 1;
    fab_rt_min = 20;
    fab_rt_max = 40;
    until_edge(v2 + offset + 1);
    if (pair_begin_at[tag] != v2 + offset)
      fail($sformatf("bench set-up: %s: taken at %0d, planned %0d", name, pair_begin_at[tag], v2 + offset));
    wait_quiet(name);
    if (res_hops.exists(id) && res_hops[id] != (kept ? m.hops + 1 : 1))
      fail($sformatf("%s: %0d hops, expected %0d", name, res_hops[id], kept ? m.hops + 1 : 1));
    counters_expect(name, kept ? 1 : 0, kept ? 0 : 1, kept ? 0 : 1);
  endtask

  task automatic test_timeout_lone_beat1();
    ListImage c;
    Response  r;
    Response  stray;
    Walk      m;
    int       value = 120;
    int       period;
    int       tag;
    int       id;
    longint   at;
    longint   close_at;
    longint   closes;
    run_limit = 60000;
    fab_rt_min = 20;
    fab_rt_max = 40;
    fab_reorder = 1'b0;
    timeout_start(value);
    period = sweep_of(value);
    c = build_chain(1, 12, std_index[2]);
    tower_commit(1, c.entry);
    tmo_bound_on = 1'b1;
    m = static_walk(1, c.keys[0]);

    // trusted: closed alone at once and read again
    counters_mark();
    inject_once[c.nodes[0][47:7]] = 9;
    id = send(free_tag(), 1, c.keys[0]);
    expect_status[id] = ST_FOUND;
    wait_quiet("trusted lone beat 1");
    if (res_hops.exists(id) && res_hops[id] != m.hops + 1)
      fail($sformatf("trusted lone beat 1: %0d hops, expected %0d", res_hops[id], m.hops + 1));
    counters_expect("trusted lone beat 1", 1, 0, 0);

    // with mem_rsp_err it begins a pair, which its age closes
    counters_mark();
    fab_rt_min = 100000;
    fab_rt_max = 100000;
    tag = free_tag();
    id = send(tag, 1, c.keys[0]);
    expect_status[id] = ST_FOUND;
    await_response(tag, r);
    spoil(r, 9);
    r.e0 = 1'b1;
    settle();
    at = clear_of_wraps(tmo_read_at[tag] + period / 2);
    close_at = aging_wrap_after(at, 2);
    r.ready = at - 1;
    closes = pair_age_closes;
    fab_rt_min = 20;
    fab_rt_max = 40;
    until_edge(at + 1);
    if (pair_begin_at[tag] != at) fail($sformatf("bench set-up: lone beat 1 taken at %0d, planned %0d", pair_begin_at[tag], at));
    until_edge(close_at + 11);
    if (tmo_read_at[tag] <= close_at || tmo_read_at[tag] > close_at + 10)
      fail($sformatf("lone beat 1 with mem_rsp_err: last read at cycle %0d, the pair closes at its second aging wrap %0d",
                     tmo_read_at[tag], close_at));
    wait_quiet("lone beat 1 with mem_rsp_err");
    if (pair_age_closes != closes + 1) fail("lone beat 1 with mem_rsp_err: the bench closed no pair by its age");
    else if (pair_age_close_at != close_at)
      fail($sformatf("bench set-up: pair closed at %0d, not at the second aging wrap after %0d", pair_age_close_at, at));
    if (res_hops.exists(id) && res_hops[id] != m.hops + 1)
      fail($sformatf("lone beat 1 with mem_rsp_err: %0d hops, expected %0d", res_hops[id], m.hops + 1));
    counters_expect("lone beat 1 with mem_rsp_err", 1, 0, 0);

    // behind a stray beat 0 it ends that dropped pair, and its own read
    // is never answered
    counters_mark();
    fab_rt_min = 100000;
    fab_rt_max = 100000;
    tag = free_tag();
    id = send(tag, 1, c.keys[0]);
    expect_status[id] = ST_TIMEOUT;
    await_response(tag, r);
    spoil(r, 9);
    fabric_stray(tag ^ 8'h80, 0);
    stray = fab_queue[$];
    fab_queue.delete(fab_queue.size() - 1);
    stray.lone = 1'b1;
    fab_queue.push_front(stray);
    settle();
    at = tmo_read_at[tag] + period / 2;
    stray.ready = at - 1;
    r.ready = at - 1;
    fab_rt_min = 20;
    fab_rt_max = 40;
    wait_quiet("lone beat 1 behind a stray beat 0");
    if (res_hops.exists(id) && res_hops[id] != 1)
      fail($sformatf("lone beat 1 behind a stray beat 0: %0d hops, expected 1", res_hops[id]));
    counters_expect("lone beat 1 behind a stray beat 0", 0, 2, 1);

    // at the visit that times its read out
    for (int offset = -2; offset <= 2; offset++) lone_at_visit_case(c, offset, m);
    tmo_check_exact("timeout_lone_beat1");
    check_counters("timeout_lone_beat1");
  endtask

  // LOST BEAT 1
  // The pair is closed alone at the second aging wrap after it began, and
  // the node is read again.
  task automatic lost_beat1_straight(string name, ListImage c, int read_kind, int value);
    key_t   key;
    Walk    m;
    Response r;
    int     pick;
    int     tag;
    int     id;
    int     extra;
    int     other;
    longint at;
    longint close_at;
    longint closes;
    longint t0;
    pick = pick_read(c, read_kind, 0, key, m);
    if (pick < 0) begin
      fail($sformatf("bench set-up: %s: no such read", name));
      return;
    end
    extra = read_kind == RD_STEP ? 2 : 1;
    counters_mark();
    fab_rt_min = 20;
    fab_rt_max = 40;
    inject_once[m.trace_addr[pick][47:7]] = 12;
    tag = free_tag();
    id = send(tag, c.id, key);
    expect_status[id] = m.status;
    r = null;
    t0 = cyc;
    while (r == null && cyc - t0 < 5000) begin
      foreach (fab_queue[i]) if (fab_queue[i].tag == tag && fab_queue[i].lone) r = fab_queue[i];
      if (r == null) @(negedge clk);
    end
    if (r == null) begin
      fail($sformatf("bench set-up: %s: the read was never issued", name));
      return;
    end
    settle();
    at = clear_of_wraps(tmo_read_at[tag] + sweep_of(value) / 2);
    close_at = aging_wrap_after(at, 2);
    r.ready = at - 1;
    closes = pair_age_closes;
    until_edge(at + 1);
    if (pair_begin_at[tag] != at) fail($sformatf("bench set-up: %s: beat 0 taken at %0d, planned %0d", name, pair_begin_at[tag], at));
    // nothing comes behind the beat 0 until the pair is closed, and the
    // node is read again within the hop latency
    until_edge(close_at + 11);
    if (tmo_read_at[tag] <= close_at || tmo_read_at[tag] > close_at + 10)
      fail($sformatf("%s: last read at cycle %0d, the pair closes at its second aging wrap %0d", name, tmo_read_at[tag],
                     close_at));
    other = send(tag ^ 8'h40, c.id, c.keys[0]);
    expect_status[other] = ST_FOUND;
    wait_quiet(name);
    if (pair_age_closes != closes + 1) fail($sformatf("%s: the bench closed no pair by its age", name));
    else if (pair_age_close_at != close_at)
      fail($sformatf("bench set-up: %s: pair closed at %0d, not at the second aging wrap after %0d", name,
                     pair_age_close_at, at));
    if (res_hops.exists(id) && res_hops[id] != m.hops + extra)
      fail($sformatf("%s: %0d hops, expected %0d", name, res_hops[id], m.hops + extra));
    $display("%s: pair begun at %0d and closed %0d cycles later", name, at, close_at - at);
    counters_expect(name, 1, 0, 0);
  endtask

  task automatic test_timeout_lost_beat1();
    ListImage c;
    Response  r;
    int       value = 120;
    int       tag;
    int       id;
    int       fillers = 16;
    int       ended;
    longint   at;
    longint   close_at;
    longint   closes;
    Walk      m;
    run_limit = 60000;
    fab_reorder = 1'b0;
    timeout_start(value);
    c = build_chain(1, 12, std_index[2]);
    tower_commit(1, c.entry);
    tmo_bound_on = 1'b1;
    for (int k = 0; k < 2; k++)
      lost_beat1_straight(k == 0 ? "first read, straight route" : "step read, straight route", c,
                          k == 0 ? RD_FIRST : RD_STEP, value);

    // Staged route: the results of the other lookups are held, so their
    // nodes stand in staging when the lost beat 1's pair is closed.
    tmo_bound_on = 1'b0;
    counters_mark();
    m = static_walk(1, c.keys[0]);
    fab_hold = 1'b1;
    fab_rt_min = 20;
    fab_rt_max = 20;
    res_hold = 1'b1;
    settle();
    for (int i = 0; i < fillers; i++) begin
      id = send(free_tag(), 1, c.keys[0]);
      expect_status[id] = ST_FOUND;
    end
    tag = free_tag();
    id = send(tag, 1, c.keys[0]);
    expect_status[id] = ST_FOUND;
    while (fab_queue.size() < fillers + 1) @(negedge clk);
    await_response(tag, r);
    spoil(r, 12);
    settle();
    at = clear_of_wraps(cyc + 2 * fillers + 40);
    close_at = aging_wrap_after(at, 2);
    foreach (fab_queue[i]) if (fab_queue[i] != r) fab_queue[i].ready = at - 2 * fillers - 10;
    r.ready = at - 1;
    for (int i = 0; i < fab_queue.size(); i++) if (fab_queue[i] == r) begin
      fab_queue.delete(i);
      break;
    end
    fab_queue.push_back(r);
    closes = pair_age_closes;
    fab_hold = 1'b0;
    until_edge(at + 1);
    if (pair_begin_at[tag] != at) fail($sformatf("bench set-up: staged route: beat 0 taken at %0d, planned %0d", pair_begin_at[tag], at));
    ended = 0;
    for (int t = 0; t < 256; t++) if (t != tag && cand[t].size() != 0 && cand[t][0].done) ended++;
    if (ended < fillers) fail($sformatf("bench set-up: only %0d lookups ended before the lost beat 1", ended));
    until_edge(close_at + 40);
    res_hold = 1'b0;
    wait_quiet("staged route");
    if (pair_age_closes != closes + 1) fail("staged route: the bench closed no pair by its age");
    else if (pair_age_close_at != close_at)
      fail($sformatf("staged route: pair closed at %0d, not at the second aging wrap %0d", pair_age_close_at, close_at));
    if (res_hops.exists(id) && res_hops[id] != m.hops + 1)
      fail($sformatf("staged route: %0d hops, expected %0d", res_hops[id], m.hops + 1));
    counters_expect("staged route", 1, 0, 0);
    tmo_check_exact("timeout_lost_beat1");
    check_counters("timeout_lost_beat1");
  endtask

  // FABRIC CONTRACT
  // READ_TIMEOUT is a whole number of steps, so P equals it. A step read is
  // taken `ahead` counted cycles before its context's visit, and its beat 0
  // is offered exactly READ_TIMEOUT counted cycles after it, which is
  // `ahead` before the visit that could time it out. The results of other
  // lookups are held, so their nodes stand in staging meanwhile.
  task automatic contract_case(string name, ListImage c, int ahead, int fillers, int gap, int value);
    Response r;
    int      tag;
    int      id;
    int      ended;
    longint  read_at;
    longint  read_counted;
    longint  v1;
    counters_mark();
    fab_rt_min = 100000;
    fab_rt_max = 100000;
    tag = free_tag();
    id = send(tag, c.id, c.keys[1]);
    expect_status[id] = ST_FOUND;

    // the target's first node passes; its step read waits at the port,
    // and the others' reads follow it there
    await_response(tag, r);
    fab_req_ready_pct = 0;
    r.ready = cyc;
    while (!(mem_req_valid === 1'b1 && mem_req_tag == tag)) @(negedge clk);
    settle();
    v1 = visit_next(tag, 1);
    if (v1 - ahead < cyc + 40) v1 = visit_next(tag, 2);
    read_at = v1 - ahead;
    for (int i = 0; i < fillers; i++) begin
      int filler;
      filler = send(free_tag(), c.id, c.keys[0]);
      expect_status[filler] = ST_FOUND;
    end
    fab_req_open_at = read_at;
    until_edge(read_at);
    fab_req_ready_pct = 100;
    if (tmo_read_at[tag] != read_at)
      fail($sformatf("bench set-up: %s: step read taken at %0d, planned %0d", name, tmo_read_at[tag], read_at));
    read_counted = tmo_counted;
    while (fab_queue.size() < fillers + 1) @(negedge clk);

    // the others' nodes arrive and stay, then the target's beat 0
    res_hold = 1'b1;
    await_response(tag, r);
    r.ready = 0;
    r.offer_counted = read_counted + value - 1;
    r.gap1 = gap;
    for (int i = 0; i < fab_queue.size(); i++) if (fab_queue[i] == r) begin
      fab_queue.delete(i);
      break;
    end
    foreach (fab_queue[i]) fab_queue[i].ready = cyc;
    fab_queue.push_back(r);
    fab_rt_min = 20;
    fab_rt_max = 40;
    until_edge(v1 + sweep_of(value) - 2);
    ended = 0;
    for (int t = 0; t < 256; t++) if (t != tag && cand[t].size() != 0 && cand[t][0].done) ended++;
    if (ended < fillers)
      fail($sformatf("bench set-up: %s: %0d of %0d other lookups ended before the visit", name, ended, fillers));
    until_edge(v1 + sweep_of(value) + 40);
    res_hold = 1'b0;
    wait_quiet(name);
    if (pair_begin_counted[tag] != read_counted + value)
      fail($sformatf("bench set-up: %s: beat 0 taken %0d counted cycles after its read, planned %0d", name,
                     pair_begin_counted[tag] - read_counted, value));
    if (visit_at[tag] < v1 + sweep_of(value))
      fail($sformatf("bench set-up: %s: no visit to tag %0d after %0d", name, tag, v1 + sweep_of(value)));
    $display("%s: read at %0d, beat 0 taken at cycle %0d, the visit at %0d", name, read_at, pair_begin_at[tag],
             v1 + sweep_of(value));
    counters_expect(name, 0, 0, 0);
  endtask

  // Lookups of one read each, whose results are held, are answered one at
  // a time until a node finds no room: its two transfers then stay in the
  // response buffer and mem_rsp_ready falls.
  task automatic staging_capacity(ListImage c, output int capacity);
    int      ids [$];
    int      delivered;
    longint  t0;
    capacity = -1;
    fab_hold = 1'b1;
    fab_rt_min = 100000;
    fab_rt_max = 100000;
    res_hold = 1'b1;
    for (int i = 0; i < 120; i++) begin
      ids.push_back(send(i, c.id, c.keys[0]));
      expect_status[ids[$]] = ST_FOUND;
    end
    while (fab_queue.size() < 120) @(negedge clk);
    fab_hold = 1'b0;
    for (delivered = 0; delivered < 120 && capacity < 0; delivered++) begin
      fab_queue[0].ready = cyc;
      t0 = cyc;
      while (fab_queue.size() + delivered >= 120 || fab_cur != null) @(negedge clk);
      repeat (8) @(negedge clk);
      if (mem_rsp_ready !== 1'b1) capacity = delivered;
    end
    foreach (fab_queue[i]) fab_queue[i].ready = cyc;
    fab_rt_min = 20;
    fab_rt_max = 40;
    res_hold = 1'b0;
    wait_quiet("staging capacity");
    $display("staging and the result path hold %0d nodes of ended lookups", capacity);
    if (capacity < 64) fail($sformatf("bench set-up: staging took only %0d nodes", capacity));
  endtask

  task automatic test_timeout_contract();
    ListImage c;
    int       value = 1024;
    int       capacity;
    string    name;
    run_limit = 60000;
    fab_reorder = 1'b0;
    // the capacity is found with the reset value, which nothing reaches
    standard_start();
    c = build_chain(1, 12, std_index[2]);
    tower_commit(1, c.entry);
    staging_capacity(c, capacity);
    set_read_timeout(value);
    // staging empty, then busy, then full with beat 1 held back so that
    // beat 0 waits in the response buffer across the visit
    for (int k = 0; k < 6; k++) begin
      if (k == 0) name = "staging empty, read 1 before a visit";
      else if (k < 4) name = $sformatf("staging busy, read %0d before a visit", k);
      else name = $sformatf("staging full, read %0d before a visit", k - 3);
      contract_case(name, c, k == 0 ? 1 : k < 4 ? k : k - 3, k == 0 ? 0 : k < 4 ? 16 : capacity, k < 4 ? 0 : k + 17,
                    value);
    end
    tmo_check_exact("timeout_contract");
    check_counters("timeout_contract");
  endtask

  // LATE RESPONSES
  // The read is held until after its time-out; `place` says where its
  // response comes: 0 while the time-out is under way, 1 after it ended
  // with the result held, 2 after the result was taken, 3 after the tag
  // was reused for a first read, 4 after it was reused for a step read.
  task automatic late_case(string name, ListImage c, ListImage other, int place, int value,
                           int fails, int dropped);
    Response r;
    Response again;
    int      tag;
    int      id;
    int      next_id;
    longint  v2;
    longint  v3;
    key_t    next_key;
    counters_mark();
    fab_rt_min = 100000;
    fab_rt_max = 100000;
    tag = free_tag();
    id = send(tag, c.id, c.keys[0]);
    expect_status[id] = ST_TIMEOUT;
    await_response(tag, r);
    settle();
    v2 = timing_visit(tag);
    v3 = v2 + sweep_of(value);
    case (place)
      0: r.ready = v2 + sweep_of(value) / 2 - 1;
      1: begin
        until_edge(v3 - 10);
        res_hold = 1'b1;
        tmo_bound_on = 1'b0;
        r.ready = v3 + 30;
        until_edge(v3 + 60);
        res_hold = 1'b0;
      end
      2: r.ready = v3 + 60;
      default: begin
        longint first_at;
        next_key = place == 3 ? other.keys[0] : other.keys[2];
        next_id = next_cmd_id++;
        reuse_next[tag] = new(next_id, tag, other.id, next_key);
        until_edge(v3);
        await_read(tag, v3);
        first_at = tmo_read_at[tag];
        await_response(tag, again);
        fab_rt_min = 30;
        fab_rt_max = 50;
        if (place == 4) begin
          again.ready = cyc + 1;
          await_read(tag, first_at);
          await_response(tag, again);
        end
        r.ready = cyc + 1;
        again.ready = cyc + 40;
      end
    endcase
    fab_rt_min = 20;
    fab_rt_max = 40;
    wait_quiet(name);
    tmo_bound_on = 1'b1;
    if (place <= 2 && pair_begin_at[tag] <= v2)
      fail($sformatf("bench set-up: %s: late beat 0 taken at %0d, not after %0d", name, pair_begin_at[tag], v2));
    if (place == 2 && tmo_result_at[tag] >= r.ready)
      fail($sformatf("bench set-up: %s: result taken at %0d, after the late beat 0", name, tmo_result_at[tag]));
    if (place >= 3 && res_status.exists(next_id))
      $display("%s: the new lookup ended %s after %0d hops", name, status_name(res_status[next_id]), res_hops[next_id]);
    counters_expect(name, fails, dropped, 1);
  endtask

  task automatic test_timeout_late();
    ListImage c;
    ListImage other;
    ListImage group [$];
    int       value = 100;
    string    names [5] = '{"late during the time-out", "late after the time-out, result held",
                            "late after the result was taken", "late after reuse for a first read",
                            "late after reuse for a step read"};
    int       fails [5] = '{0, 0, 0, 1, -1};
    int       dropped [5] = '{2, 2, 2, 2, -1};
    run_limit = 60000;
    fab_reorder = 1'b0;
    timeout_start(value);
    c = build_chain(1, 12, std_index[2]);
    other = build_chain(2, 12, std_index[0]);
    group = '{c, other};
    commit_lists(group);
    tmo_bound_on = 1'b1;
    // After reuse for a first read, the late node fails the own-address
    // check, the first read's own response answers the re-read, and the
    // re-read's response comes to an idle tag. A step read has no such
    // check, and the lookup follows the late node as its model does.
    for (int place = 0; place < 5; place++)
      late_case(names[place], c, other, place, value, fails[place], dropped[place]);
    check_counters("timeout_late");
  endtask

  // BACK-PRESSURE
  // The host holds the result port for more than three sweeps. Staging
  // fills, mem_rsp_ready falls and the sweep stops, so reads that wait
  // behind it all that time are not timed out.
  task automatic test_timeout_backpressure();
    ListImage s, c;
    ListImage group [$];
    int       value = 1000;
    int       period;
    int       old_reads;
    longint   held = 0;
    longint   closed = 0;
    bit [31:0] d;
    run_limit = 60000;
    fab_rt_min = 40;
    fab_rt_max = 80;
    timeout_start(value);
    period = sweep_of(value);
    s = build_skip(0, 200, 8, std_index[0]);
    c = build_chain(1, 24, std_index[2]);
    group = '{s, c};
    commit_lists(group);
    fork
      traffic(group, 700, 160);
    join_none
    while (in_flight < 150) @(posedge clk);
    res_hold = 1'b1;
    while (closed < 3 * period + 500 && held < 20000) begin
      @(posedge clk);
      held++;
      if (mem_rsp_ready !== 1'b1) closed++;
    end
    old_reads = 0;
    foreach (outstanding[t]) if (outstanding[t] && cyc - tmo_read_at[t] > 3 * period) old_reads++;
    $display("back-pressure: results held %0d cycles, mem_rsp_ready low in %0d, %0d reads outstanding for more than %0d cycles",
             held, closed, old_reads, 3 * period);
    if (closed <= 3 * period) fail($sformatf("mem_rsp_ready low in only %0d of %0d held cycles", closed, held));
    if (old_reads == 0) fail("bench set-up: no read waited through the back-pressure");
    res_hold = 1'b0;
    wait_quiet("back-pressure");
    if (status_count[ST_TIMEOUT] != 0) fail($sformatf("%0d lookups timed out under back-pressure", status_count[ST_TIMEOUT]));
    reg_read(R_TIMEOUTS, d);
    if (d != 0) fail($sformatf("TIMEOUTS reads %0d after back-pressure", d));
    check_counters("timeout_backpressure");
  endtask

  // READ_TIMEOUT 0
  task automatic test_timeout_zero();
    ListImage s, c;
    ListImage group [$];
    int       value = 64;
    int       period;
    int       kinds [3] = '{RD_FIRST, RD_PRED, RD_STEP};
    int       ids [$];
    int       tags [$];
    int       open_tag;
    int       open_id;
    int       id;
    int       tag;
    Walk      open_walk;
    longint   in_force;
    longint   v2;
    longint   w;
    longint   t0;
    longint   closes;
    longint   results;
    run_limit = 100000;
    fab_rt_min = 20;
    fab_rt_max = 40;
    fab_reorder = 1'b0;
    timeout_start(0, 100);
    period = sweep_of(value);
    s = build_skip(0, 60, 7, std_index[0]);
    c = build_chain(1, 12, std_index[2]);
    group = '{s, c};
    commit_lists(group);
    counters_mark();

    // nothing times out, and an open pair stays open
    for (int k = 0; k < 3; k++) begin
      key_t     key;
      Walk      m;
      int       pick;
      ListImage li;
      li = k == 0 ? c : s;
      pick = pick_read(li, kinds[k], 0, key, m);
      if (pick < 0) begin
        fail("bench set-up: no read to lose");
        continue;
      end
      inject_once[m.trace_addr[pick][47:7]] = SPOIL_LOST;
      tags.push_back(free_tag());
      ids.push_back(send(tags[$], li.id, key));
      expect_status[ids[$]] = ST_TIMEOUT;
      repeat (100) @(posedge clk);
    end
    open_walk = static_walk(1, c.keys[0]);
    inject_once[c.nodes[0][47:7]] = 12;
    open_tag = free_tag();
    open_id = send(open_tag, 1, c.keys[0]);
    expect_status[open_id] = ST_FOUND;
    closes = pair_age_closes;
    results = ev_total[C_RESULTS];
    repeat (3000) @(posedge clk);
    if (ev_total[C_RESULTS] != results) fail("a result came with READ_TIMEOUT 0 in force");
    if (!pair_half || pair_t0 != open_tag) fail("bench set-up: the pair with the lost beat 1 is not open");
    counters_expect("READ_TIMEOUT 0", 0, 0, 0);

    // A value written now comes into force at the next wrap. The reads
    // count from there, and the open pair is aged at the wrap after it.
    tmo_bound_on = 1'b1;
    set_read_timeout(value);
    in_force = sweep_wrap_at;
    wait_quiet("READ_TIMEOUT written after 0");
    foreach (ids[k]) begin
      if (res_cycle.exists(ids[k]) && (res_cycle[ids[k]] - in_force <= 2 * period + HANDOVER_QUIET ||
                                       res_cycle[ids[k]] - in_force > 3 * period + HANDOVER_QUIET + RES_PORT_CYCLES))
        fail($sformatf("READ_TIMEOUT written after 0: TIMEOUT %0d cycles after the wrap that put it in force", res_cycle[ids[k]] - in_force));
    end
    if (pair_age_closes != closes + 1) fail("READ_TIMEOUT written after 0: the bench closed no pair by its age");
    else if (pair_age_close_at != in_force + 2 * period)
      fail($sformatf("READ_TIMEOUT written after 0: pair closed %0d cycles after the wrap that put the value in force, expected %0d",
                     pair_age_close_at - in_force, 2 * period));
    if (res_hops.exists(open_id) && res_hops[open_id] != open_walk.hops + 1)
      fail($sformatf("READ_TIMEOUT written after 0: the lost beat 1 gave %0d hops, expected %0d", res_hops[open_id],
                     open_walk.hops + 1));
    counters_expect("READ_TIMEOUT written after 0", 1, 0, 3);

    // 0 written just before a read times out: the visit still runs on the
    // old value and times the read out, and the time-out ends at the next
    // visit, in the sweep that runs on 0
    core_reset_pulse(32);
    wait_command_port("after a core reset", drain_cycles + 200);
    counters_mark();
    inject_once[c.nodes[0][47:7]] = SPOIL_LOST;
    tag = free_tag(200, 250);
    id = send(tag, 1, c.keys[0]);
    expect_status[id] = ST_TIMEOUT;
    await_read(tag, core_rise);
    settle();
    v2 = timing_visit(tag);
    w = v2 - (tag + 1) * step_of(value);
    until_edge(w + 8 > v2 - 60 ? w + 8 : v2 - 60);
    reg_write(R_READ_TIMEOUT, 32'd0);
    if (rt_to < 0 || rt_to >= v2) fail($sformatf("bench set-up: the write of 0 may land at %0d, after the visit at %0d", rt_to, v2));
    wait_quiet("0 written before a time-out");
    if (tmo_out_at[tag] != v2) fail($sformatf("0 written before a time-out: timed out at %0d, not at %0d", tmo_out_at[tag], v2));
    if (tmo_result_visit[tag] != w + period + tag + 1)
      fail($sformatf("0 written before a time-out: handed over at %0d, expected %0d in the sweep on 0", tmo_result_visit[tag],
                     w + period + tag + 1));
    counters_expect("0 written before a time-out", 0, 0, 1);

    // with 0 in force a lost read waits; 4,096 written back comes into
    // force at the next wrap, and the read times out 1 to 2 sweeps later
    counters_mark();
    inject_once[c.nodes[0][47:7]] = SPOIL_LOST;
    tag = free_tag();
    id = send(tag, 1, c.keys[0]);
    expect_status[id] = ST_TIMEOUT;
    repeat (2000) @(posedge clk);
    if (res_status.exists(id)) fail("a lost read timed out with READ_TIMEOUT 0 in force");
    set_read_timeout(4096);
    in_force = sweep_wrap_at;
    wait_quiet("4,096 written back", 20000);
    if (res_cycle.exists(id) && (res_cycle[id] - in_force <= 2 * 4096 + HANDOVER_QUIET ||
                                 res_cycle[id] - in_force > 3 * 4096 + HANDOVER_QUIET + RES_PORT_CYCLES))
      fail($sformatf("4,096 written back: TIMEOUT %0d cycles after the wrap that put it in force", res_cycle[id] - in_force));
    counters_expect("4,096 written back", 0, 0, 1);

    // a read seen by one visit when 0 comes into force waits, and the first
    // visit after a value comes into force again times it out
    set_read_timeout(value);
    counters_mark();
    inject_once[c.nodes[0][47:7]] = SPOIL_LOST;
    tag = free_tag(150, 200);
    t0 = cyc;
    id = send(tag, 1, c.keys[0]);
    expect_status[id] = ST_TIMEOUT;
    await_read(tag, t0);
    while (!(visit_at[tag] > tmo_read_at[tag])) @(negedge clk);
    w = wrap_next(1);
    reg_write(R_READ_TIMEOUT, 32'd0);
    if (rt_to < 0 || rt_to >= w) fail($sformatf("bench set-up: the write of 0 may land at %0d, after the wrap at %0d", rt_to, w));
    repeat (2000) @(posedge clk);
    if (res_status.exists(id) || tmo_state[tag] != TMO_OLD) fail("a read seen by one visit timed out with READ_TIMEOUT 0 in force");
    set_read_timeout(4096);
    in_force = sweep_wrap_at;
    wait_quiet("read seen once, then 4,096", 20000);
    if (tmo_out_at[tag] != in_force + 16 * (tag + 1))
      fail($sformatf("read seen once, then 4,096: timed out at %0d, expected the first visit after the wrap at %0d",
                     tmo_out_at[tag], in_force + 16 * (tag + 1)));
    counters_expect("read seen once, then 4,096", 0, 0, 1);
    check_counters("timeout_zero");
  endtask

  // READ_TIMEOUT 0 AND A LATE BEAT 1
  // With 0 in force no wrap ages the open pair, so a beat 1 that follows
  // its beat 0 several sweeps later still completes the node.
  task automatic late_beat1_case(string name, ListImage c, int gap, output longint begun);
    Response r;
    Walk     m;
    int      tag;
    int      id;
    longint  wraps;
    longint  closes;
    m = static_walk(1, c.keys[1]);
    counters_mark();
    fab_rt_min = 100000;
    fab_rt_max = 100000;
    tag = free_tag();
    id = send(tag, 1, c.keys[1]);
    expect_status[id] = ST_FOUND;
    await_response(tag, r);
    settle();
    r.ready = cyc;
    r.gap1 = gap;
    fab_rt_min = 20;
    fab_rt_max = 40;
    wraps = sweep_wraps;
    closes = pair_age_closes;
    until_edge(cyc + 3);
    begun = pair_begin_at[tag];
    wait_quiet(name);
    $display("%s: beat 1 %0d cycles behind its beat 0, %0d wraps between them", name, gap, sweep_wraps - wraps);
    if (pair_age_closes != closes) fail($sformatf("%s: the bench closed the pair by its age", name));
    if (res_hops.exists(id) && res_hops[id] != m.hops) fail($sformatf("%s: %0d hops, expected %0d", name, res_hops[id], m.hops));
    counters_expect(name, 0, 0, 0);
  endtask

  task automatic test_timeout_zero_late_beat1();
    ListImage c;
    Response  r;
    int       tag;
    int       id;
    longint   begun;
    longint   in_force;
    run_limit = 60000;
    fab_reorder = 1'b0;
    timeout_start(0);
    c = build_chain(1, 12, std_index[2]);
    tower_commit(1, c.entry);
    tmo_bound_on = 1'b1;
    late_beat1_case("READ_TIMEOUT 0, beat 1 after 600 cycles", c, 600, begun);
    late_beat1_case("READ_TIMEOUT 0, beat 1 after 1,500 cycles", c, 1500, begun);

    // A value written while the pair is open comes into force at a wrap
    // that ends a sweep on 0 and ages nothing; the two wraps after it age
    // and close the pair. Its beat 1 then breaks the contract and is taken
    // as a late response.
    counters_mark();
    tmo_bound_on = 1'b0;
    fab_rt_min = 100000;
    fab_rt_max = 100000;
    tag = free_tag();
    id = send(tag, 1, c.keys[1]);
    await_response(tag, r);
    settle();
    r.ready = cyc;
    r.gap1 = 1500;
    fab_rt_min = 20;
    fab_rt_max = 40;
    until_edge(cyc + 3);
    begun = pair_begin_at[tag];
    set_read_timeout(100);
    in_force = sweep_wrap_at;
    wait_quiet("value written while the pair is open");
    if (pair_age_close_at != in_force + 2 * sweep_of(100))
      fail($sformatf("value written while the pair is open: the bench closed it at %0d, expected %0d", pair_age_close_at,
                     in_force + 2 * sweep_of(100)));
    $display("value written while the pair is open: pair begun at %0d, value in force at %0d, closed at %0d",
             begun, in_force, pair_age_close_at);
    if (res_status.exists(id)) $display("value written while the pair is open: the lookup ended %s after %0d hops",
                                        status_name(res_status[id]), res_hops[id]);
    counters_expect("value written while the pair is open", -1, -1, -1);
    tmo_check_exact("timeout_zero_late_beat1");
    check_counters("timeout_zero_late_beat1");
  endtask

  // READ_TIMEOUT 0 AND A STRAIGHT NODE
  // Tag 125's read is lost and times out under a value above 0, and 0 is
  // written before the visit that ends the time-out. In the sweep on 0, tag
  // 142's beat 0 goes straight to the step and its beat 1 is held back, so
  // that pair is open at the visit. The TIMEOUT result must still come 8
  // cycles after the visit. Tag 142 then ends as its beat 1 decides: one
  // that never comes leaves the pair open until a value above 0 closes it by
  // its age, and one that comes later completes the node.
  task automatic timeout_past_open_pair(string name, ListImage c, int beat1_after);
    int      lost_tag = 125;
    int      open_tag = 142;
    int      lost_id;
    int      open_id;
    Walk     open_walk;
    longint  t0;
    longint  out_at;
    longint  wrap_at;
    longint  visit;
    longint  begun;
    longint  closes;
    counters_mark();
    open_walk = static_walk(c.id, c.keys[1]);

    // the lost read, timed out under the value in force
    inject_once[c.nodes[0][47:7]] = SPOIL_LOST;
    t0 = cyc;
    lost_id = send(lost_tag, c.id, c.keys[0]);
    expect_status[lost_id] = ST_TIMEOUT;
    await_read(lost_tag, t0);
    settle();
    out_at = timing_visit(lost_tag);
    until_edge(out_at);
    if (tmo_out_at[lost_tag] != out_at)
      fail($sformatf("bench set-up: %s: tag %0d not timed out at the visit at %0d", name, lost_tag, out_at));

    // 0 comes into force at the next wrap
    wrap_at = wrap_next(1);
    reg_write(R_READ_TIMEOUT, 32'd0);
    if (rt_to < 0 || rt_to >= wrap_at)
      fail($sformatf("bench set-up: %s: the write of 0 may land at %0d, after the wrap at %0d", name, rt_to, wrap_at));
    until_edge(wrap_at + 1);
    if (sweep_value != 0) fail($sformatf("bench set-up: %s: READ_TIMEOUT 0 not in force after the wrap at %0d", name, wrap_at));
    visit = visit_next(lost_tag);

    // a straight node waits for its beat 1
    if (beat1_after < 0) inject_once[c.nodes[0][47:7]] = 12;
    else fab_beat1_hold = 1'b1;
    open_id = send(open_tag, c.id, c.keys[1]);
    expect_status[open_id] = ST_FOUND;
    until_edge(visit);
    begun = pair_begin_at[open_tag];
    if (!pair_half || pair_t0 != open_tag || begun <= wrap_at)
      fail($sformatf("bench set-up: %s: no pair of tag %0d open at the visit at %0d", name, open_tag, visit));
    if (tmo_end_at[lost_tag] != visit)
      fail($sformatf("bench set-up: %s: the visit at %0d does not end the time-out of tag %0d", name, visit, lost_tag));

    // the TIMEOUT result, whatever the open pair does
    until_edge(visit + 20);
    if (!res_cycle.exists(lost_id))
      fail($sformatf("%s: no TIMEOUT result for tag %0d 20 cycles after the visit at %0d", name, lost_tag, visit));
    else if (res_cycle[lost_id] - visit != HANDOVER_QUIET + RES_PORT_CYCLES)
      fail($sformatf("%s: TIMEOUT result for tag %0d %0d cycles after the visit, expected %0d", name, lost_tag,
                     res_cycle[lost_id] - visit, HANDOVER_QUIET + RES_PORT_CYCLES));
    if (res_hops.exists(lost_id) && res_hops[lost_id] != 1)
      fail($sformatf("%s: TIMEOUT result with %0d hops, expected 1", name, res_hops[lost_id]));

    closes = pair_age_closes;
    if (beat1_after < 0) begin
      until_edge(visit + 400);
      if (res_status.exists(open_id)) fail($sformatf("%s: tag %0d ended with its beat 1 lost and 0 in force", name, open_tag));
      if (!pair_half || pair_t0 != open_tag) fail($sformatf("%s: the pair of tag %0d closed with 0 in force", name, open_tag));
      set_read_timeout(64);
      wait_quiet(name);
      if (pair_age_closes != closes + 1) fail($sformatf("%s: the bench closed no pair by its age", name));
      if (res_hops.exists(open_id) && res_hops[open_id] != open_walk.hops + 1)
        fail($sformatf("%s: tag %0d took %0d hops, expected %0d", name, open_tag, res_hops[open_id], open_walk.hops + 1));
      counters_expect(name, 1, 0, 1);
    end else begin
      until_edge(visit + beat1_after - 2);
      fab_beat1_hold = 1'b0;
      wait_quiet(name);
      if (pair_age_closes != closes) fail($sformatf("%s: the bench closed the pair by its age", name));
      if (res_hops.exists(open_id) && res_hops[open_id] != open_walk.hops)
        fail($sformatf("%s: tag %0d took %0d hops, expected %0d", name, open_tag, res_hops[open_id], open_walk.hops));
      counters_expect(name, 0, 0, 1);
    end
    if (!res_status.exists(open_id)) fail($sformatf("%s: no result for tag %0d", name, open_tag));
    $display("%s: time-out of tag %0d ended at %0d with the pair of tag %0d open since %0d, result %0d cycles later",
             name, lost_tag, visit, open_tag, begun, res_cycle.exists(lost_id) ? res_cycle[lost_id] - visit : -1);
  endtask

  task automatic test_timeout_zero_straight();
    ListImage c;
    run_limit = 40000;
    fab_rt_min = 10;
    fab_rt_max = 10;
    fab_reorder = 1'b0;
    timeout_start(511, 100);
    c = build_chain(1, 12, std_index[2]);
    tower_commit(1, c.entry);
    tmo_bound_on = 1'b1;
    timeout_past_open_pair("READ_TIMEOUT 0, beat 1 lost", c, -1);
    set_read_timeout(511);
    timeout_past_open_pair("READ_TIMEOUT 0, beat 1 40 cycles after the visit", c, 40);
    tmo_check_exact("timeout_zero_straight");
    check_counters("timeout_zero_straight");
  endtask

  // A START BESIDE A DIVERTED STRAIGHT NODE
  // Tag 60's read is lost and times out under READ_TIMEOUT 64, and 0 comes
  // into force before the visit that ends the time-out. Tag 7's first node
  // goes straight to the step and its beat 1 is lost, so the offer takes
  // the node's place and the node waits in staging. Its entry must not hold
  // tag 9's start back: no wrap ages the pair under 0, so tag 9's beat 0 is
  // the only transfer that can close it. Tag 7's node then fails and is
  // read again.
  task automatic test_timeout_divert_start();
    string   name = "start beside a diverted straight node";
    ListImage c;
    int      lost_tag = 60;
    int      open_tag = 7;
    int      start_tag = 9;
    int      lost_id;
    int      open_id;
    int      start_id;
    Walk     open_walk;
    Walk     start_walk;
    longint  t0;
    longint  out_at;
    longint  wrap_at;
    longint  visit;
    longint  taken_at;
    longint  closes;
    run_limit = 20000;
    fab_rt_min = 10;
    fab_rt_max = 10;
    fab_reorder = 1'b0;
    timeout_start(64, 100);
    c = build_chain(1, 12, std_index[2]);
    tower_commit(1, c.entry);
    tmo_bound_on = 1'b1;
    counters_mark();
    open_walk = static_walk(c.id, c.keys[1]);
    start_walk = static_walk(c.id, c.keys[0]);

    // tag 60 times out under 64
    inject_once[c.nodes[0][47:7]] = SPOIL_LOST;
    t0 = cyc;
    lost_id = send(lost_tag, c.id, c.keys[0]);
    expect_status[lost_id] = ST_TIMEOUT;
    await_read(lost_tag, t0);
    settle();
    out_at = timing_visit(lost_tag);
    until_edge(out_at);
    if (tmo_out_at[lost_tag] != out_at)
      fail($sformatf("bench set-up: %s: tag %0d not timed out at the visit at %0d", name, lost_tag, out_at));

    // 0 in force from the next wrap
    wrap_at = wrap_next(1);
    reg_write(R_READ_TIMEOUT, 32'd0);
    if (rt_to < 0 || rt_to >= wrap_at)
      fail($sformatf("bench set-up: %s: the write of 0 may land at %0d, after the wrap at %0d", name, rt_to, wrap_at));
    until_edge(wrap_at + 1);
    if (sweep_value != 0) fail($sformatf("bench set-up: %s: READ_TIMEOUT 0 not in force after the wrap at %0d", name, wrap_at));
    visit = visit_next(lost_tag);

    // tag 7 waits for a beat 1 that never comes
    inject_once[c.nodes[0][47:7]] = 12;
    open_id = send(open_tag, c.id, c.keys[1]);
    expect_status[open_id] = ST_FOUND;
    until_edge(visit);
    if (!pair_half || pair_t0 != open_tag || pair_begin_at[open_tag] <= wrap_at)
      fail($sformatf("bench set-up: %s: no pair of tag %0d open at the visit at %0d", name, open_tag, visit));
    if (tmo_end_at[lost_tag] != visit)
      fail($sformatf("bench set-up: %s: the visit at %0d does not end the time-out of tag %0d", name, visit, lost_tag));

    // the offer takes the straight node's place
    until_edge(visit + HANDOVER_QUIET + RES_PORT_CYCLES + 2);
    if (!res_cycle.exists(lost_id))
      fail($sformatf("%s: no TIMEOUT result for tag %0d %0d cycles after the visit at %0d", name, lost_tag,
                     cyc - visit, visit));
    if (!pair_half || pair_t0 != open_tag)
      fail($sformatf("bench set-up: %s: the pair of tag %0d closed before tag %0d was sent", name, open_tag, start_tag));

    // tag 9 starts as on an idle engine
    closes = pair_age_closes;
    start_lat_of[start_tag] = -1;
    t0 = cyc;
    start_id = send(start_tag, c.id, c.keys[0]);
    expect_status[start_id] = start_walk.status;
    while (!(cmd_cycle_of[start_tag] > t0) && cyc - t0 < 100) @(negedge clk);
    taken_at = cmd_cycle_of[start_tag];
    if (!(taken_at > t0)) begin
      fail($sformatf("%s: command of tag %0d not taken in 100 cycles", name, start_tag));
    end else begin
      until_edge(taken_at + START_LATENCY_MAX + 1);
      if (start_lat_of[start_tag] < 0)
        fail($sformatf("%s: tag %0d issued no read in the %0d cycles after its command, the start latency is at most %0d",
                       name, start_tag, cyc - taken_at, START_LATENCY_MAX));
      else if (start_lat_of[start_tag] > START_LATENCY_MAX)
        fail($sformatf("%s: start latency of tag %0d is %0d cycles, at most %0d", name, start_tag,
                       start_lat_of[start_tag], START_LATENCY_MAX));
    end

    // tag 9's beat 0 closes the open pair, and tag 7 reads its node again
    wait_quiet(name, 3000);
    if (!res_status.exists(start_id)) fail($sformatf("%s: no result for tag %0d", name, start_tag));
    else if (res_hops[start_id] != start_walk.hops)
      fail($sformatf("%s: tag %0d took %0d hops, expected %0d", name, start_tag, res_hops[start_id], start_walk.hops));
    if (!res_status.exists(open_id)) fail($sformatf("%s: no result for tag %0d", name, open_tag));
    else if (res_hops[open_id] != open_walk.hops + 1)
      fail($sformatf("%s: tag %0d took %0d hops, expected %0d", name, open_tag, res_hops[open_id], open_walk.hops + 1));
    if (pair_age_closes != closes) fail($sformatf("%s: the bench closed the pair of tag %0d by its age", name, open_tag));
    if (sweep_value != 0) fail($sformatf("bench set-up: %s: READ_TIMEOUT 0 no longer in force", name));
    counters_expect(name, 1, 0, 1);
    $display("%s: time-out of tag %0d ended at %0d, tag %0d taken at %0d with a start latency of %0d, results at %0d, %0d and %0d",
             name, lost_tag, visit, start_tag, taken_at, start_lat_of[start_tag],
             res_cycle.exists(lost_id) ? res_cycle[lost_id] : -1, res_cycle.exists(open_id) ? res_cycle[open_id] : -1,
             res_cycle.exists(start_id) ? res_cycle[start_id] : -1);
    tmo_check_exact("timeout_divert_start");
    check_counters("timeout_divert_start");
  endtask

  // TAG REUSE
  // The host sends the tag again as soon as it takes the TIMEOUT result.
  // Its command must be taken and started as after any other result.
  task automatic test_timeout_reuse();
    ListImage c;
    ListImage lost;
    ListImage group [$];
    int       value = 100;
    int       tag = 17;
    int       id;
    int       next_id;
    int       ref_accept;
    int       ref_start;
    int       tags [$];
    int       next_ids [$];
    run_limit = 60000;
    fab_rt_min = 20;
    fab_rt_max = 30;
    timeout_start(value);
    c = build_chain(1, 12, std_index[2]);
    lost = build_chain(2, 4, std_index[2]);
    group = '{c, lost};
    commit_lists(group);
    lost_lines[lost.nodes[0][47:7]] = 1'b1;
    tmo_bound_on = 1'b1;

    // reference: the tag reused after an ordinary result
    next_id = next_cmd_id++;
    reuse_next[tag] = new(next_id, tag, 1, c.keys[2]);
    id = send(tag, 1, c.keys[0]);
    expect_status[id] = ST_FOUND;
    expect_status[next_id] = ST_FOUND;
    wait_quiet("reuse after FOUND");
    ref_accept = int'(cmd_cycle_of[tag] - cmd_offered_at[tag]);
    ref_start = start_lat_of[tag];
    $display("reuse after FOUND: command taken %0d cycles after it was offered, first read %0d cycles after that",
             ref_accept, ref_start);

    // after a TIMEOUT result, with another tag's command right behind
    counters_mark();
    next_id = next_cmd_id++;
    reuse_next[tag] = new(next_id, tag, 1, c.keys[3]);
    expect_status[next_id] = ST_FOUND;
    id = send(tag, 2, lost.keys[0]);
    expect_status[id] = ST_TIMEOUT;
    while (reuse_offered[tag] < 0 || res_cycle.exists(id) == 0) @(posedge clk);
    id = send(tag + 1, 1, c.keys[4]);
    expect_status[id] = ST_FOUND;
    wait_quiet("reuse after TIMEOUT");
    reuse_check("reuse after TIMEOUT", tag, ref_accept, ref_start);
    if (start_lat_of[tag + 1] > (ref_start > 8 ? ref_start : 8))
      fail($sformatf("reuse after TIMEOUT: the command behind the reused tag started %0d cycles after it was taken",
                     start_lat_of[tag + 1]));
    counters_expect("reuse after TIMEOUT", 0, 0, 1);

    // eight tags time out in one sweep and each is reused at once
    counters_mark();
    for (int i = 0; i < 8; i++) begin
      int t;
      t = 40 + 3 * i;
      tags.push_back(t);
      next_ids.push_back(next_cmd_id++);
      reuse_next[t] = new(next_ids[i], t, 1, c.keys[i % 12]);
      expect_status[next_ids[i]] = ST_FOUND;
      id = send(t, 2, lost.keys[0]);
      expect_status[id] = ST_TIMEOUT;
    end
    wait_quiet("eight tags reused");
    foreach (tags[i]) reuse_check($sformatf("tag %0d reused", tags[i]), tags[i], ref_accept, ref_start);
    counters_expect("eight tags reused", 0, 0, 8);
    tmo_check_exact("timeout_reuse");
    check_counters("timeout_reuse");
  endtask

  task automatic reuse_check(string what, int tag, int ref_accept, int ref_start);
    int accept;
    accept = int'(cmd_cycle_of[tag] - cmd_offered_at[tag]);
    $display("%s: command offered %0d cycles after the TIMEOUT result and taken %0d after that, first read %0d cycles later",
             what, cmd_offered_at[tag] - reuse_offered[tag], accept, start_lat_of[tag]);
    if (accept > (ref_accept > 1 ? ref_accept : 1))
      fail($sformatf("%s: command taken %0d cycles after it was offered, %0d after an ordinary result", what, accept,
                     ref_accept));
    if (start_lat_of[tag] > (ref_start > 8 ? ref_start : 8))
      fail($sformatf("%s: first read %0d cycles after the command, %0d after an ordinary result", what,
                     start_lat_of[tag], ref_start));
  endtask

  // CORE RESET
  // Time-outs in every phase when the core reset comes: read new, read old,
  // timed out, handed over with its result held, and an open pair with a
  // lost beat 1. None of them gives a result after the reset, the sweep
  // starts again at context 0, and a command in the first cycle after the
  // drain times out on that sweep.
  task automatic test_timeout_core_reset();
    ListImage c;
    ListImage lost;
    ListImage group [$];
    Response  r;
    int       value = 100;
    int       period;
    int       ids [$];
    int       id;
    int       first_tag;
    longint   w;
    longint   low [COUNTERS];
    longint   high [COUNTERS];
    longint   taken_before;
    bit [31:0] d;
    run_limit = 60000;
    fab_rt_min = 20;
    fab_rt_max = 30;
    fab_reorder = 1'b0;
    timeout_start(value, 300);
    period = sweep_of(value);
    c = build_chain(1, 12, std_index[2]);
    lost = build_chain(2, 4, std_index[2]);
    group = '{c, lost};
    commit_lists(group);
    lost_lines[lost.nodes[0][47:7]] = 1'b1;
    counters_clear_all();

    res_hold = 1'b1;
    settle();
    w = wrap_next(1);
    until_edge(w + 40);
    void'(send(10, 2, lost.keys[0]));
    until_edge(w + period + 40);
    void'(send(11, 2, lost.keys[0]));
    until_edge(w + 2 * period + 40);
    void'(send(12, 2, lost.keys[0]));
    until_edge(w + 3 * period + 40);
    fab_rt_min = 100000;
    fab_rt_max = 100000;
    void'(send(13, 2, lost.keys[0]));
    void'(send(14, 1, c.keys[1]));
    void'(send(15, 1, c.keys[0]));
    await_response(15, r);
    spoil(r, 12);
    r.ready = w + 3 * period + 60;
    until_edge(w + 3 * period + 80);
    if (tmo_end_at[10] < 0 || !tmo_waiting[10] || tmo_state[11] != TMO_TIMED_OUT || tmo_state[12] != TMO_OLD ||
        tmo_state[13] != TMO_NEW || !pair_half || pair_t0 != 15)
      fail("bench set-up: the time-outs are not in the planned phases at the core reset");
    core_reset_pulse(32);
    res_hold = 1'b0;
    // the response owed for tag 14 comes in the drain
    if (fab_queue.size() != 1) fail($sformatf("bench set-up: %0d responses owed at the core reset", fab_queue.size()));
    foreach (fab_queue[i]) fab_queue[i].ready = core_rise + 50;

    // a command waiting when the drain ends, on a timed-out tag
    first_tag = 11;
    id = send(first_tag, 2, lost.keys[0]);
    expect_status[id] = ST_TIMEOUT;
    for (int t = 10; t <= 15; t++) if (t != first_tag) begin
      ids.push_back(send(t, 1, c.keys[t - 10]));
      expect_status[ids[$]] = ST_FOUND;
    end
    fab_rt_min = 20;
    fab_rt_max = 30;
    wait (!core_quiet);
    if (!drain_offer) fail("no command offered when the drain ended");
    tmo_bound_on = 1'b1;
    wait_quiet("after a core reset with time-outs under way");
    tmo_bound_on = 1'b0;
    if (res_cycle.exists(id) && (res_cycle[id] - tmo_read_at[first_tag] <= 2 * period + HANDOVER_QUIET ||
                                 res_cycle[id] - tmo_read_at[first_tag] > 3 * period + HANDOVER_QUIET + RES_PORT_CYCLES))
      fail($sformatf("after the core reset: TIMEOUT %0d cycles after its read", res_cycle[id] - tmo_read_at[first_tag]));
    // tag 10's result entered the result queue before the reset and was
    // counted then
    reg_read(R_TIMEOUTS, d);
    if (longint'(d) != ev[C_TIMEOUTS] + 1)
      fail($sformatf("after the core reset: TIMEOUTS reads %0d, %0d taken and one held at the reset", d, ev[C_TIMEOUTS]));
    ev[C_TIMEOUTS]++;
    check_counters("core reset with time-outs in every phase");

    // a core reset while the results of 16 time-outs of one sweep leave,
    // one of them in the offer
    counters_clear_all();
    settle();
    w = wrap_next(1);
    until_edge(w + 2);
    for (int t = 100; t < 116; t++) void'(send(t, 2, lost.keys[0]));
    while (tmo_end_at[100] < 0) @(negedge clk);
    until_edge(tmo_end_at[100] + 15);
    taken_before = ev_total[C_TIMEOUTS];
    core_reset_pulse(32);
    foreach (low[i]) begin
      low[i] = 0;
      high[i] = 0;
    end
    // the results still to come at the reset may have entered the queue
    low[C_TIMEOUTS] = -(16 - (ev_total[C_TIMEOUTS] - taken_before));
    $display("core reset 15 cycles after the first of 16 time-outs was handed over: %0d results taken",
             ev_total[C_TIMEOUTS] - taken_before);
    for (int t = 100; t < 116; t++) begin
      id = send(t, 1, c.keys[t % 12]);
      expect_status[id] = ST_FOUND;
    end
    wait_command_port("after the second core reset", drain_cycles + 200);
    wait_quiet("after the second core reset");
    check_counters_between("core reset after 16 time-outs", low, high);
    tmo_check_exact("timeout_core_reset");
  endtask

  task automatic counters_clear_all();
    counter_clear();
    settle();
  endtask

  // CONTROL RESET
  // The control reset falls with reads new, old and timed out. READ_TIMEOUT
  // returns to 4,096 at the next wrap, and each time-out goes on from there.
  task automatic test_timeout_ctl_reset();
    ListImage c;
    ListImage lost;
    ListImage group [$];
    int       value = 100;
    int       period;
    int       ids [3];
    longint   w;
    longint   in_force;
    longint   snap_lo [COUNTERS];
    longint   snap_hi [COUNTERS];
    bit [31:0] d;
    run_limit = 60000;
    fab_rt_min = 20;
    fab_rt_max = 30;
    timeout_start(value);
    period = sweep_of(value);
    c = build_chain(1, 12, std_index[2]);
    lost = build_chain(2, 4, std_index[2]);
    group = '{c, lost};
    commit_lists(group);
    lost_lines[lost.nodes[0][47:7]] = 1'b1;
    counters_clear_all();

    settle();
    w = wrap_next(1);
    for (int i = 0; i < 3; i++) begin
      until_edge(w + i * period + 40);
      ids[i] = send(20 + i, 2, lost.keys[0]);
      expect_status[ids[i]] = ST_TIMEOUT;
    end
    until_edge(w + 2 * period + 60);
    if (tmo_state[20] != TMO_TIMED_OUT || tmo_state[21] != TMO_OLD || tmo_state[22] != TMO_NEW)
      fail("bench set-up: the time-outs are not in the planned phases at the control reset");
    snap_counts(snap_lo);
    begin_uncertain();
    ctl_reset_pulse(16);
    ctl_reset_model();
    snap_counts(snap_hi);
    tmo_bound_on = 1'b1;
    reg_expect(R_READ_TIMEOUT, 4096, "after the control reset");
    reg_read(R_TIMEOUTS, d);
    if (d != 0) fail($sformatf("TIMEOUTS reads %0d after the control reset", d));
    wait_quiet("control reset with time-outs under way", 20000);
    in_force = w + 3 * period;
    if (sweep_value != 4096) fail("bench set-up: 4,096 not in force after the control reset");
    // each visit after the wrap comes with steps of 16 cycles
    if (res_cycle.exists(ids[0]) && tmo_result_visit[20] != in_force + 16 * 21)
      fail($sformatf("control reset: tag 20 handed over at %0d, expected %0d", tmo_result_visit[20], in_force + 16 * 21));
    if (res_cycle.exists(ids[1]) && tmo_result_visit[21] != in_force + 16 * 22 + 4096)
      fail($sformatf("control reset: tag 21 handed over at %0d, expected %0d", tmo_result_visit[21], in_force + 16 * 22 + 4096));
    if (res_cycle.exists(ids[2]) && tmo_result_visit[22] != in_force + 16 * 23 + 2 * 4096)
      fail($sformatf("control reset: tag 22 handed over at %0d, expected %0d", tmo_result_visit[22], in_force + 16 * 23 + 2 * 4096));
    check_counters_between("control reset with time-outs under way", snap_lo, snap_hi);
    tmo_bound_on = 1'b0;

    // back to work, with the reset value
    standard_windows();
    commit_lists(group);
    set_enable(1'b1);
    wait_command_port("after the control reset");
    traffic(group, 60, 32);
    wait_quiet("after the control reset");
    tmo_check_exact("timeout_ctl_reset");
  endtask
