package margam_te_tb_pkg;

  typedef bit [47:0]  addr_t;
  typedef bit [127:0] key_t;
  typedef bit [511:0] beat_t;

  // RESULT STATUS
  localparam int ST_FOUND     = 0;
  localparam int ST_NOT_FOUND = 1;
  localparam int ST_LIST      = 2;
  localparam int ST_CHECK     = 3;
  localparam int ST_WINDOW    = 4;
  localparam int ST_HOPS      = 5;
  localparam int ST_TIMEOUT   = 6;

  // READ KINDS
  localparam int RD_PRED  = 0;
  localparam int RD_STEP  = 1;
  localparam int RD_FIRST = 2;

  // REGISTER OFFSETS
  localparam bit [11:0] R_CONTROL        = 12'h000;
  localparam bit [11:0] R_STATUS         = 12'h004;
  localparam bit [11:0] R_HOP_LIMIT      = 12'h008;
  localparam bit [11:0] R_RETRY_LIMIT    = 12'h00C;
  localparam bit [11:0] R_RESET_DRAIN    = 12'h010;
  localparam bit [11:0] R_COUNTER_CLEAR  = 12'h014;
  localparam bit [11:0] R_PARAMETERS     = 12'h018;
  localparam bit [11:0] R_READ_TIMEOUT   = 12'h01C;
  localparam bit [11:0] R_LOOKUPS        = 12'h020;
  localparam bit [11:0] R_RESULTS        = 12'h024;
  localparam bit [11:0] R_READS          = 12'h028;
  localparam bit [11:0] R_CHECK_FAILS    = 12'h02C;
  localparam bit [11:0] R_DROPPED        = 12'h030;
  localparam bit [11:0] R_TIMEOUTS       = 12'h034;
  localparam bit [11:0] R_WIN            = 12'h100;
  localparam bit [11:0] R_TOWER_DATA     = 12'h200;
  localparam bit [11:0] R_TOWER_COMMIT   = 12'h260;
  localparam bit [11:0] R_TOWER_READ     = 12'h264;
  localparam bit [11:0] R_TOWER_VALID_LO = 12'h268;
  localparam bit [11:0] R_TOWER_VALID_HI = 12'h26C;

  localparam bit [1:0] OKAY   = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;

  // COUNTER INDICES
  localparam int C_LOOKUPS = 0;
  localparam int C_RESULTS = 1;
  localparam int C_READS   = 2;
  localparam int C_FAILS   = 3;
  localparam int C_DROPPED = 4;
  localparam int C_TIMEOUTS = 5;
  localparam int COUNTERS  = 6;

  typedef struct packed {
    bit [31:0]       version;
    bit [3:0]        levels;
    key_t            key;
    addr_t           value;
    addr_t           own;
    bit [11:0][47:0] fwd;
  } node_t;

  typedef struct packed {
    bit              kind;
    bit [3:0]        levels;
    addr_t           head;
    bit [3:0][127:0] key;
    bit [3:0][47:0]  ptr;
  } tower_t;

  function automatic string status_name(int s);
    case (s)
      ST_FOUND:     return "FOUND";
      ST_NOT_FOUND: return "NOT_FOUND";
      ST_LIST:      return "LIST";
      ST_CHECK:     return "CHECK";
      ST_WINDOW:    return "WINDOW";
      ST_HOPS:      return "HOPS";
      ST_TIMEOUT:   return "TIMEOUT";
      default:      return $sformatf("code %0d", s);
    endcase
  endfunction

  // RANDOM NUMBERS
  // A private generator keeps every run the same in each simulator.
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void rng_seed(longint unsigned s);
    rng_state = s ^ 64'h9E37_79B9_7F4A_7C15;
    if (rng_state == 0) rng_state = 1;
  endfunction

  function automatic longint unsigned rnd64();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  // 0 to n - 1
  function automatic int rnd(int n);
    if (n <= 1) return 0;
    return int'(rnd64() % longint'(n));
  endfunction

  function automatic bit chance(int percent);
    return rnd(100) < percent;
  endfunction

  function automatic key_t rnd_key();
    return {rnd64(), rnd64()};
  endfunction

  function automatic beat_t rnd_beat();
    beat_t b;
    for (int i = 0; i < 8; i++) b[64*i +: 64] = rnd64();
    return b;
  endfunction

  // CRC-32C
  function automatic bit [31:0] crc32c_byte(bit [31:0] c, bit [7:0] d);
    c ^= {24'd0, d};
    for (int k = 0; k < 8; k++) c = c[0] ? ((c >> 1) ^ 32'h82F6_3B78) : (c >> 1);
    return c;
  endfunction

  function automatic bit [31:0] beat_crc(beat_t b);
    bit [31:0] c = 32'hFFFF_FFFF;
    for (int i = 4; i < 64; i++) c = crc32c_byte(c, b[8*i +: 8]);
    return ~c;
  endfunction

  // no mem_rsp_err and a correct CRC: only such a transfer is placed by
  // its beat number
  function automatic bit trusted(beat_t b, bit err);
    return !err && beat_crc(b) == b[31:0];
  endfunction

  function automatic bit [31:0] string_crc(string s);
    bit [31:0] c = 32'hFFFF_FFFF;
    for (int i = 0; i < s.len(); i++) c = crc32c_byte(c, s[i]);
    return ~c;
  endfunction

  // NODE ENCODING
  // Reserved bits, and pointers at or above the level count, are whatever
  // the caller puts in the noise beats.
  function automatic void encode_node(input node_t n, input beat_t noise0, input beat_t noise1,
                                      output beat_t b0, output beat_t b1);
    b0 = noise0;
    b1 = noise1;
    b0[63:32]  = n.version;
    b0[64]     = 1'b0;
    b0[71:68]  = n.levels;
    b0[207:80] = n.key;
    b0[255:208] = n.value;
    for (int i = 0; i < 5; i++) b0[256 + 48*i +: 48] = n.fwd[i];
    b1[63:32]  = n.version;
    b1[64]     = 1'b1;
    b1[127:80] = n.own;
    for (int i = 5; i < 12; i++) b1[128 + 48*(i-5) +: 48] = n.fwd[i];
    b0[31:0] = beat_crc(b0);
    b1[31:0] = beat_crc(b1);
  endfunction

  function automatic addr_t beat_fwd(beat_t b0, beat_t b1, int i);
    if (i >= int'(b0[71:68])) return '0;
    if (i < 5) return b0[256 + 48*i +: 48];
    return b1[128 + 48*(i-5) +: 48];
  endfunction

  function automatic bit [767:0] tower_bits(tower_t t);
    bit [767:0] v = '0;
    for (int j = 0; j < 4; j++) begin
      v[176*j +: 128]       = t.key[j];
      v[176*j + 128 +: 48]  = t.ptr[j];
    end
    v[751:704] = t.head;
    v[755:752] = t.levels;
    v[756]     = t.kind;
    return v;
  endfunction

  // WINDOWS AND LIMITS AS THE BENCH HAS WRITTEN THEM
  class Config;
    bit        win_en[16];
    bit [40:0] win_base[16];
    bit [40:0] win_last[16];
    int        hop_limit;
    int        retry_limit;
    bit        uncertain;        // a control reset may be disabling the windows

    function new();
      foreach (win_en[i]) begin
        win_en[i]   = 1'b0;
        win_base[i] = '0;
        win_last[i] = '0;
      end
      hop_limit   = 256;
      retry_limit = 3;
      uncertain   = 1'b0;
    endfunction

    function bit in_window(addr_t a);
      if (a[6:0] != 0) return 1'b0;
      foreach (win_en[i])
        if (win_en[i] && a[47:7] >= win_base[i] && a[47:7] <= win_last[i]) return 1'b1;
      return 1'b0;
    endfunction
  endclass

  // REFERENCE MODEL OF ONE LOOKUP
  // The walk is fed the transfers that the engine took, so a node changed
  // by a writer, or a response spoiled on purpose, is judged as the engine
  // must judge it.
  class Walk;
    int      id;
    int      seq;
    int      tag;
    int      list;
    key_t    key;
    bit      chain;
    addr_t   x;
    int      level;
    int      hops;
    int      retries;
    int      kind;
    addr_t   want;
    bit      waiting;      // the next read is decided and not yet seen
    bit      outstanding;  // the read was taken and its response is due
    bit      done;
    int      status;
    addr_t   value;
    int      fails;
    longint  cmd_cycle;
    bit      alternative;  // a possible outcome rather than the only one
    addr_t   trace_addr [$];
    int      trace_kind [$];
    int      picked [$];   // level of each step read chosen from a node
    Config   cfg;

    function new(Config c);
      cfg = c;
      id = 0; seq = 0; tag = 0; list = 0; key = '0; chain = 0; x = '0; level = 0;
      hops = 0; retries = 0; kind = 0; want = '0; waiting = 0; outstanding = 0;
      done = 0; status = 0; value = '0; fails = 0; cmd_cycle = 0; alternative = 0;
    endfunction

    function Walk copy();
      Walk w = new(cfg);
      w.id = id; w.seq = seq; w.tag = tag; w.list = list; w.key = key; w.chain = chain;
      w.x = x; w.level = level; w.hops = hops; w.retries = retries; w.kind = kind;
      w.want = want; w.waiting = waiting; w.outstanding = outstanding; w.done = done;
      w.status = status; w.value = value; w.fails = fails; w.cmd_cycle = cmd_cycle;
      w.alternative = alternative;
      return w;
    endfunction

    function void finish(int s, addr_t v = '0);
      done    = 1'b1;
      status  = s;
      value   = v;
      waiting = 1'b0;
    endfunction

    function void read(addr_t a, int k);
      if (!cfg.in_window(a)) begin
        finish(ST_WINDOW);
      end else if (hops == cfg.hop_limit) begin
        finish(ST_HOPS);
      end else begin
        want    = a;
        kind    = k;
        waiting = 1'b1;
      end
    endfunction

    // the engine issued the read
    function void issued();
      waiting     = 1'b0;
      outstanding = 1'b1;
      hops++;
      trace_addr.push_back(want);
      trace_kind.push_back(kind);
    endfunction

    function void start(tower_t t, bit valid);
      int levels;
      int used;
      if (!valid) begin
        finish(ST_LIST);
        return;
      end
      chain = t.kind;
      if (chain) begin
        if (t.head == 0) begin
          finish(ST_NOT_FOUND);
        end else begin
          x     = t.head;
          level = 0;
          read(x, RD_FIRST);
        end
        return;
      end
      levels = int'(t.levels);
      used   = levels < 4 ? levels : 4;
      if (t.ptr[0] == 0) begin
        finish(ST_NOT_FOUND);
        return;
      end
      for (int j = 0; j < used; j++) begin
        if (t.ptr[j] != 0 && t.key[j] == key) begin
          x     = t.head;
          level = levels - 1 - j;
          read(t.ptr[j], RD_STEP);
          return;
        end
      end
      for (int j = 0; j < used; j++) begin
        if (t.ptr[j] != 0 && t.key[j] < key) begin
          x     = t.ptr[j];
          level = levels - 1 - j;
          read(x, RD_PRED);
          return;
        end
      end
      if (levels <= 4) begin
        finish(ST_NOT_FOUND);
        return;
      end
      x     = t.head;
      level = levels - 5;
      read(x, RD_PRED);
    endfunction

    function void step_from(beat_t b0, beat_t b1);
      while (level >= 0 && beat_fwd(b0, b1, level) == 0) level--;
      if (level < 0) begin
        finish(ST_NOT_FOUND);
      end else begin
        picked.push_back(level);
        read(beat_fwd(b0, b1, level), RD_STEP);
      end
    endfunction

    function bit node_passes(beat_t b0, beat_t b1, bit e0, bit e1, bit [7:0] t0, bit [7:0] t1);
      if (beat_crc(b0) != b0[31:0]) return 1'b0;
      if (beat_crc(b1) != b1[31:0]) return 1'b0;
      if (b0[64] != 1'b0 || b1[64] != 1'b1) return 1'b0;
      if (b0[63:32] != b1[63:32]) return 1'b0;
      if (e0 || e1) return 1'b0;
      if (t0 != t1) return 1'b0;
      if ((kind == RD_PRED || kind == RD_FIRST) && b1[127:80] != x) return 1'b0;
      return 1'b1;
    endfunction

    // a failed node, also one closed alone: re-read or end CHECK
    function void node_failed();
      int limit;
      outstanding = 1'b0;
      fails++;
      retries++;
      limit = cfg.retry_limit == 0 ? 1 : cfg.retry_limit;
      if (retries >= limit) finish(ST_CHECK);
      else read(x, kind == RD_FIRST ? RD_FIRST : RD_PRED);
    endfunction

    // the read was not answered in time
    function void timed_out();
      outstanding = 1'b0;
      finish(ST_TIMEOUT);
    endfunction

    // returns 1 when the node passed its checks
    function bit node(beat_t b0, beat_t b1, bit e0, bit e1, bit [7:0] t0, bit [7:0] t1);
      key_t node_key;
      outstanding = 1'b0;
      if (!node_passes(b0, b1, e0, e1, t0, t1)) begin
        node_failed();
        return 1'b0;
      end
      if (kind == RD_PRED) begin
        step_from(b0, b1);
        return 1'b1;
      end
      node_key = b0[207:80];
      if (node_key == key) begin
        finish(ST_FOUND, b0[255:208]);
      end else if (chain || node_key < key) begin
        x       = b1[127:80];
        retries = 0;
        step_from(b0, b1);
      end else if (level == 0) begin
        finish(ST_NOT_FOUND);
      end else begin
        level--;
        retries = 0;
        read(x, RD_PRED);
      end
      return 1'b1;
    endfunction

    function string describe();
      if (done)
        return $sformatf("%s value %h hops %0d", status_name(status), value, hops);
      if (waiting)
        return $sformatf("read %h (kind %0d level %0d hops %0d)", want, kind, level, hops);
      if (outstanding)
        return $sformatf("response for %h (kind %0d level %0d hops %0d)", want, kind, level, hops);
      return "nothing";
    endfunction
  endclass

  // FABRIC RESPONSE
  class Response;
    int     tag;
    int     tag1;
    addr_t  addr;
    beat_t  b0;
    beat_t  b1;
    bit     e0;
    bit     e1;
    longint ready;
    bit     stray;
    bit     old;       // read taken before the last core reset
    bit     lone;      // beat 0 alone, the other transfer lost
    bit     lost;      // neither transfer comes
    longint offer_counted;  // offered once this many counted cycles have passed
    int     gap1;      // cycles between the beats

    function new();
      tag = 0; tag1 = 0; addr = '0; b0 = '0; b1 = '0; e0 = 0; e1 = 0;
      ready = 0; stray = 0; old = 0; lone = 0; lost = 0; offer_counted = -1; gap1 = 0;
    endfunction
  endclass

  // HOST COMMAND
  class Command;
    int     id;
    int     tag;
    int     list;
    key_t   key;

    function new(int i, int t, int l, key_t k);
      id = i; tag = t; list = l; key = k;
    endfunction
  endclass

  // SKIP LIST OR CHAIN BUILT BY THE BENCH
  class ListImage;
    int    id;
    bit    chain;
    int    levels;
    addr_t head;
    addr_t nodes[$];     // skip list: in key order; chain: in link order
    key_t  keys[$];
    int    node_levels[$];
    addr_t values[$];
    tower_t entry;

    function new();
      id = 0; chain = 0; levels = 0; head = '0; entry = '0;
    endfunction
  endclass

  // NODE STORE AND LIST BUILDER
  class ListBuilder;
    node_t  node [bit [40:0]];
    beat_t  b0 [bit [40:0]];
    beat_t  b1 [bit [40:0]];
    bit     line_used [bit [40:0]];
    Config  cfg;
    int     errors;

    function new(Config c);
      cfg = c;
      errors = 0;
    endfunction

    function void error(string message);
      errors++;
      $display("ERROR: %s", message);
    endfunction

      function void put(addr_t a, node_t n);
        beat_t e0;
        beat_t e1;
        bit [40:0] line;
        line = a[47:7];
        if (node.exists(line)) n.version = node[line].version + 1;
        else n.version = 32'(rnd64());
        encode_node(n, rnd_beat(), rnd_beat(), e0, e1);
        node[line] = n;
        b0[line] = e0;
        b1[line] = e1;
      endfunction

      function node_t get(addr_t a);
        return node[a[47:7]];
      endfunction

      function void clear();
        node.delete();
        b0.delete();
        b1.delete();
      endfunction


    function addr_t alloc_line(int w);
      bit [40:0] span = cfg.win_last[w] - cfg.win_base[w] + 1;
      bit [40:0] line;
      for (int tries = 0; tries < 10000; tries++) begin
        line = cfg.win_base[w] + 41'(rnd64() % longint'(span));
        if (!line_used.exists(line) && !node.exists(line)) begin
          line_used[line] = 1'b1;
          return {line, 7'd0};
        end
      end
      error("node allocation found no free line");
      return '0;
    endfunction

    function addr_t rnd_value();
      addr_t v = 48'(rnd64());
      if (v == 0) v = 48'h1;
      return v;
    endfunction

    // distinct random keys in ascending order
    function void sorted_keys(int n, output key_t keys [$]);
      key_t seen [key_t];
      keys.delete();
      while (keys.size() < n) begin
        key_t k = rnd_key();
        if (!seen.exists(k)) begin
          seen[k] = 1'b1;
          keys.push_back(k);
        end
      end
      keys.sort();
    endfunction

    // the tower entry stays in the image until a commit writes it
    function ListImage build_skip_from(int id, key_t keys [$], int node_levels [$], int levels, int w);
      ListImage li = new();
      node_t    nodes [$];
      node_t    head;
      addr_t    last [12];
      int       n = keys.size();
      tower_t   t;
      li.id = id;
      li.chain = 1'b0;
      li.levels = levels;
      for (int i = 0; i < n; i++) begin
        node_t nd = '0;
        nd.levels = 4'(node_levels[i]);
        nd.key = keys[i];
        nd.value = rnd_value();
        nd.own = alloc_line(w);
        li.nodes.push_back(nd.own);
        li.keys.push_back(nd.key);
        li.node_levels.push_back(node_levels[i]);
        li.values.push_back(nd.value);
        nodes.push_back(nd);
      end
      head = '0;
      head.levels = 4'(levels);
      head.key = rnd_key();
      head.value = rnd_value();
      head.own = alloc_line(w);
      li.head = head.own;
      // links, level by level; pointers beyond a level count are noise
      for (int l = 0; l < 12; l++) last[l] = '1;
      for (int i = n - 1; i >= 0; i--) begin
        for (int l = 0; l < 12; l++) begin
          if (l < int'(nodes[i].levels)) begin
            nodes[i].fwd[l] = last[l] == '1 ? '0 : last[l];
            last[l] = nodes[i].own;
          end else if (n > 1 && chance(30)) begin
            nodes[i].fwd[l] = li.nodes[rnd(n)];
          end
        end
      end
      for (int l = 0; l < 12; l++) begin
        if (l < levels) head.fwd[l] = last[l] == '1 ? '0 : last[l];
        else if (n > 0 && chance(30)) head.fwd[l] = li.nodes[rnd(n)];
      end
      foreach (nodes[i]) put(nodes[i].own, nodes[i]);
      put(head.own, head);
      // slots above the level count and empty levels carry noise keys
      t = '0;
      t.kind = 1'b0;
      t.levels = 4'(levels);
      t.head = head.own;
      for (int j = 0; j < 4; j++) begin
        int l = levels - 1 - j;
        if (l >= 0) begin
          t.ptr[j] = head.fwd[l];
          t.key[j] = rnd_key();
          foreach (li.nodes[i]) if (li.nodes[i] == head.fwd[l] && head.fwd[l] != 0) t.key[j] = li.keys[i];
        end else begin
          t.ptr[j] = 48'(rnd64());
          t.key[j] = rnd_key();
        end
      end
      li.entry = t;
      return li;
    endfunction

    function ListImage build_skip(int id, int n, int levels, int w);
      key_t keys [$];
      int   node_levels [$];
      int   top = n == 0 ? -1 : rnd(n);
      sorted_keys(n, keys);
      for (int i = 0; i < n; i++) begin
        int lv = 1;
        while (lv < levels && chance(45)) lv++;
        node_levels.push_back(i == top ? levels : lv);
      end
      return build_skip_from(id, keys, node_levels, levels, w);
    endfunction

    function ListImage build_chain_from(int id, key_t keys [$], int w, addr_t at [$] = {});
      ListImage li = new();
      node_t    nodes [$];
      tower_t   t;
      int       n = keys.size();
      li.id = id;
      li.chain = 1'b1;
      for (int i = 0; i < n; i++) begin
        node_t nd = '0;
        nd.levels = chance(20) ? 4'(2 + rnd(3)) : 4'd1;
        nd.key = keys[i];
        nd.value = rnd_value();
        nd.own = at.size() == n ? at[i] : alloc_line(w);
        li.nodes.push_back(nd.own);
        li.keys.push_back(nd.key);
        li.node_levels.push_back(int'(nd.levels));
        li.values.push_back(nd.value);
        nodes.push_back(nd);
      end
      for (int i = 0; i < n; i++) begin
        nodes[i].fwd[0] = i + 1 < n ? li.nodes[i + 1] : '0;
        for (int l = 1; l < 12; l++) if (chance(40)) nodes[i].fwd[l] = li.nodes[rnd(n)];
        put(nodes[i].own, nodes[i]);
      end
      t = '0;
      t.kind = 1'b1;
      t.levels = 4'(1 + rnd(12));
      t.head = n == 0 ? '0 : li.nodes[0];
      li.head = t.head;
      for (int j = 0; j < 4; j++) begin
        t.ptr[j] = 48'(rnd64());
        t.key[j] = rnd_key();
      end
      li.entry = t;
      return li;
    endfunction

    function ListImage build_chain(int id, int n, int w);
      key_t keys [$];
      sorted_keys(n, keys);
      keys.shuffle();
      return build_chain_from(id, keys, w);
    endfunction

    // rewrite one node of a list image
    function void relink(addr_t a, int level, addr_t target);
      node_t nd = get(a);
      nd.fwd[level] = target;
      put(a, nd);
    endfunction

    function key_t pick_key(ListImage li);
      int n = li.keys.size();
      int r = rnd(100);
      if (n == 0) return rnd_key();
      if (r < 60) return li.keys[rnd(n)];
      if (r < 75) return li.keys[rnd(n)] + 1;
      if (r < 85) return li.keys[rnd(n)] - 1;
      if (r < 90) return '0;
      if (r < 95) return '1;
      return rnd_key();
    endfunction

    // the lookup run against the store alone, without faults
    function Walk walk(tower_t t, bit valid, key_t key);
      Walk w = new(cfg);
      w.key = key;
      w.start(t, valid);
      for (int n = 0; n < 5000 && !w.done; n++) begin
        bit [40:0] line = w.want[47:7];
        w.issued();
        if (b0.exists(line)) void'(w.node(b0[line], b1[line], 1'b0, 1'b0, 8'd0, 8'd0));
        else void'(w.node(rnd_beat(), rnd_beat(), 1'b1, 1'b1, 8'd0, 8'd0));
      end
      return w;
    endfunction

    // the model against what the list holds
    function void oracle(ListImage li, tower_t t, bit valid, key_t key);
      Walk w = walk(t, valid, key);
      int  want = ST_NOT_FOUND;
      addr_t value = '0;
      foreach (li.keys[i]) if (li.keys[i] == key) begin
        want = ST_FOUND;
        value = li.values[i];
      end
      if (w.status != want || w.value != value)
        error($sformatf("bench model gives %s for list %0d key %h, the list says %s",
                       status_name(w.status), li.id, key, status_name(want)));
    endfunction

    function void insert_random(ListImage li, int w);
      int    n = li.keys.size();
      int    pos;
      int    lv;
      key_t  k;
      node_t nd;
      if (n < 2) return;
      pos = 1 + rnd(n - 1);
      if (li.keys[pos] - li.keys[pos - 1] < 2) return;
      k = li.keys[pos - 1] + ((li.keys[pos] - li.keys[pos - 1]) >> 1);
      lv = 1;
      while (lv < li.levels && chance(45)) lv++;
      for (int l = 0; l < lv; l++) begin
        if (l >= li.levels - 4) begin
          int f = -1;
          for (int j = 0; j < n && f < 0; j++) if (li.node_levels[j] > l) f = j;
          if (f < 0 || f >= pos) begin
            lv = l;
            break;
          end
        end
      end
      if (lv == 0) return;
      nd = '0;
      nd.levels = 4'(lv);
      nd.key = k;
      nd.value = rnd_value();
      nd.own = alloc_line(w);
      for (int l = 0; l < lv; l++) begin
        nd.fwd[l] = '0;
        for (int j = pos; j < n; j++) if (li.node_levels[j] > l) begin
          nd.fwd[l] = li.nodes[j];
          break;
        end
      end
      put(nd.own, nd);
      for (int l = 0; l < lv; l++) begin
        addr_t pred = li.head;
        for (int j = pos - 1; j >= 0; j--) if (li.node_levels[j] > l) begin
          pred = li.nodes[j];
          break;
        end
        relink(pred, l, nd.own);
      end
      li.keys.insert(pos, k);
      li.nodes.insert(pos, nd.own);
      li.node_levels.insert(pos, lv);
      li.values.insert(pos, nd.value);
    endfunction
  endclass

endpackage
