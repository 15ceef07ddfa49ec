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
  longint    mark_ev [5];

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
    longint    snap_lo [5];
    longint    snap_hi [5];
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
    reg_expect(R_COUNTER_CLEAR, 0, "write-only");
    reg_expect(R_TOWER_COMMIT, 0, "write-only");
    reg_expect(R_TOWER_READ, 0, "write-only");
    reg_expect(R_TOWER_VALID_LO, 0, "reset value");
    reg_expect(R_TOWER_VALID_HI, 0, "reset value");
    for (int i = 0; i < 5; i++) reg_expect(R_LOOKUPS + 12'(4*i), 0, "reset value");
    for (int i = 0; i < num_windows; i++)
      for (int k = 0; k < 4; k++) reg_expect(R_WIN + 12'(16*i + 4*k), 0, "reset value");
    for (int k = 0; k < 24; k++) reg_expect(R_TOWER_DATA + 12'(4*k), 0, "reset value");

    // read-write registers and their widths
    rw_addr = '{R_CONTROL, R_HOP_LIMIT, R_RETRY_LIMIT, R_RESET_DRAIN};
    rw_mask = '{32'h1, 32'hFFF, 32'h7, 32'hFFFF};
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
    bad = '{12'h01C, 12'h034, 12'h038, 12'h0FC, 12'h270, 12'h274, 12'h2FC, 12'h300, 12'h7F0, 12'hFFC};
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

    // read-only registers ignore writes
    reg_write(R_PARAMETERS, 32'hFFFF_FFFF);
    reg_expect(R_PARAMETERS, p, "write to PARAMETERS");
    reg_write(R_LOOKUPS, 32'hFFFF_FFFF);
    reg_expect(R_LOOKUPS, 0, "write to LOOKUPS");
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
    longint    snap_lo [5];
    longint    snap_hi [5];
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
    longint exact [5];
    longint late [5];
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
