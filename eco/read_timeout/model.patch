diff -ruN -x __pycache__ a/model/margam_model.py b/model/margam_model.py
--- a/model/margam_model.py
+++ b/model/margam_model.py
@@ -12,7 +12,8 @@
 CHECK = 3
 WINDOW = 4
 HOPS = 5
-STATUS_NAMES = ("FOUND", "NOT_FOUND", "LIST", "CHECK", "WINDOW", "HOPS")
+TIMEOUT = 6
+STATUS_NAMES = ("FOUND", "NOT_FOUND", "LIST", "CHECK", "WINDOW", "HOPS", "TIMEOUT")
 
 # LIST AND READ KINDS
 SKIP_LIST = 0
@@ -30,6 +31,8 @@
 BEAT_BYTES = 64
 DEFAULT_HOP_LIMIT = 256
 DEFAULT_RETRY_LIMIT = 3
+DEFAULT_READ_TIMEOUT = 4096
+CONTEXTS = 256
 DEFAULT_NUM_WINDOWS = 8
 DEFAULT_CASES = Path(__file__).resolve().parents[1] / "tests" / "cases" / "lists.txt"
 
@@ -139,11 +142,13 @@
 
 # MEMORY AND FABRIC
 
+# A beat of None was lost in the fabric, and a lost response brings neither.
 @dataclass
 class Response:
     beats: list
     errors: list = field(default_factory=lambda: [False, False])
     tags: list = field(default_factory=lambda: [0, 0])
+    lost: bool = False
 
 
 # A writer(index, address, memory) hook may change the image before read number index is
@@ -268,6 +273,9 @@
         return any(window.holds(address) for window in self.windows)
 
     def check(self, response, kind, x):
+        # a lone transfer is closed alone, as a node that fails
+        if None in response.beats:
+            return None
         if any(response.errors):
             return None
         if response.tags[1] != response.tags[0]:
@@ -328,6 +336,10 @@
             hops += 1
             reads.append((kind, address))
             response = self.memory.read(address, tag)
+
+            # never answered: the time-out ends the lookup without a re-read
+            if response.lost:
+                return Result(TIMEOUT, 0, hops, reads)
             node = self.check(response, kind, x)
 
             # failed check
@@ -372,6 +384,146 @@
             address = x
 
 
+# READ TIME-OUT
+# The sweep, each context's time-out state, the offer and the open pair's
+# age, one clk cycle at a time, as margam-te interface, Read time-outs states
+# them at the ports.
+
+IDLE = "idle"
+AWAIT_NEW = "awaited, new"
+AWAIT_OLD = "awaited, old"
+TIMED_OUT = "timed out"
+HANDOVER_CYCLES = 6    # visit to result queue with no other traffic
+
+
+def step_cycles(read_timeout):
+    if read_timeout == 0:
+        return 1
+    return ((read_timeout - 1) >> 8) + 1
+
+
+def sweep_cycles(read_timeout):
+    return CONTEXTS * step_cycles(read_timeout)
+
+
+# Counted cycles from a read that is never answered to its time-out, and to
+# the visit that hands it over, each as (low, high]: one sweep is added for
+# each visit that found the offer full.
+def timeout_bounds(read_timeout, full_visits=0):
+    period = sweep_cycles(read_timeout)
+    late = full_visits * period
+    return (period, 2 * period), (2 * period + late, 3 * period + late)
+
+
+# The tags that answer the visited read: a transfer marked beat 0 at the
+# port or in the response buffer, whatever its CRC, and the pending clear.
+def answering_tags(port=None, buffer=(), pending=None):
+    tags = {transfer.tag for transfer in (port, *buffer) if transfer is not None and bits(transfer.beat, 64, 1) == 0}
+    if pending is not None:
+        tags.add(pending)
+    return tags
+
+
+@dataclass
+class Visit:
+    context: int = None
+    wrap: bool = False
+    timed_out: list = field(default_factory=list)
+    handed_over: int = None
+    offer_full: int = None
+    taken: int = None
+    pair_closed: bool = False
+
+
+class ReadTimer:
+    def __init__(self, read_timeout=DEFAULT_READ_TIMEOUT, contexts=CONTEXTS):
+        self.read_timeout = read_timeout    # the register; the core loads it at a wrap
+        self.contexts = contexts
+        self.reset()
+
+    def reset(self):
+        self.state = [IDLE] * self.contexts
+        self.pointer = 0
+        self._load()
+        self.count = self.step - 1
+        self.offer = None
+        self.pair_open = False
+        self.pair_aged = False
+        self.pair_drain = False
+
+    def _load(self):
+        self.in_force = self.read_timeout
+        self.step = step_cycles(self.in_force)
+        self.moving = self.in_force != 0
+
+    def awaited(self, tag):
+        return self.state[tag] in (AWAIT_NEW, AWAIT_OLD)
+
+    def begin_pair(self, drain=False):
+        self.pair_open = True
+        self.pair_aged = False
+        self.pair_drain = drain
+
+    def end_pair(self):
+        self.pair_open = False
+
+    # One cycle. `answered` holds the tags that the answered compare sees
+    # (answering_tags), `clears` the tags whose pending clear lands in this
+    # cycle, which the compare sees too, `read` the tag of a read taken, and
+    # `take` whether staging may take a full offer. `buffer_busy` keeps an
+    # aged pair from closing.
+    def cycle(self, counted=True, answered=(), clears=(), read=None, take=True, buffer_busy=False):
+        result = Visit()
+        full = self.offer is not None
+        state = list(self.state)
+        loaded = None
+        if counted and self.count > 0:
+            self.count -= 1
+        elif counted:
+            loaded = self._visit(result, state, set(answered) | set(clears), full, buffer_busy)
+        for tag in clears:
+            state[tag] = IDLE
+        if read is not None:
+            state[read] = AWAIT_NEW
+        self.state = state
+        if full and take:
+            result.taken = self.offer
+            self.offer = None
+        if loaded is not None:
+            self.offer = loaded
+        return result
+
+    def _visit(self, result, state, answered, full, buffer_busy):
+        context = self.pointer
+        result.context = context
+        loaded = None
+        if state[context] == AWAIT_NEW and self.moving:
+            state[context] = AWAIT_OLD
+        elif state[context] == AWAIT_OLD and self.moving and context not in answered:
+            state[context] = TIMED_OUT
+            result.timed_out.append(context)
+        elif state[context] == TIMED_OUT and full:
+            result.offer_full = context
+        elif state[context] == TIMED_OUT:
+            state[context] = IDLE
+            result.handed_over = context
+            loaded = context
+        if context == self.contexts - 1:
+            result.wrap = True
+            if self.moving and self.pair_open and not self.pair_drain:
+                if self.pair_aged and not buffer_busy:
+                    self.pair_open = False
+                    result.pair_closed = True
+                else:
+                    self.pair_aged = True
+            self._load()
+            self.pointer = 0
+        else:
+            self.pointer = context + 1
+        self.count = self.step - 1
+        return loaded
+
+
 # CASE FILE
 
 @dataclass
