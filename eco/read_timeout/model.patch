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
@@ -372,6 +384,89 @@
             address = x
 
 
+# READ TIME-OUT
+# The interval counter, each context's time-out state and the open pair's
+# age, one clk cycle at a time, as margam-te interface, Read time-outs states
+# them at the ports.
+
+IDLE = "idle"
+AWAIT_NEW = "awaited, new"
+AWAIT_OLD = "awaited, old"
+TIMED_OUT = "timed out"
+
+
+@dataclass
+class Boundary:
+    timing: bool = False
+    timed_out: list = field(default_factory=list)
+    ended: list = field(default_factory=list)    # ascending, the order of the TIMEOUT results
+    pair_closed: bool = False
+
+
+class ReadTimer:
+    def __init__(self, read_timeout=DEFAULT_READ_TIMEOUT, contexts=CONTEXTS):
+        self.read_timeout = read_timeout    # the register; the core loads it at a boundary
+        self.state = [IDLE] * contexts
+        self.reset()
+
+    def reset(self):
+        self.count = 0
+        self.interval = self.read_timeout
+        self.state = [IDLE] * len(self.state)
+        self.pair_open = False
+        self.pair_age = 0
+        self.pair_drain = False
+
+    def awaited(self, tag):
+        return self.state[tag] in (AWAIT_NEW, AWAIT_OLD)
+
+    def begin_pair(self, drain=False):
+        self.pair_open = True
+        self.pair_age = 0
+        self.pair_drain = drain
+
+    def end_pair(self):
+        self.pair_open = False
+
+    # One cycle. `answered` holds the tags that count as answered at a
+    # boundary in this cycle: the first transfer of a kept pair taken at the
+    # port, and transfers that wait in the response buffer. A pair-beginning
+    # transfer among them ends its read's wait. `buffer_busy` keeps an old
+    # open pair from closing, and `read` is the tag of a read taken.
+    def cycle(self, counted=True, answered=(), begins=(), read=None, buffer_busy=False):
+        result = Boundary()
+        for tag in begins:
+            if self.awaited(tag):
+                self.state[tag] = IDLE
+        if counted and (self.interval == 0 or self.count == self.interval - 1):
+            result.timing = self.interval != 0
+            self.count = 0
+            self.interval = self.read_timeout
+            self._boundary(result, set(answered) | set(begins), buffer_busy)
+        elif counted:
+            self.count += 1
+        if read is not None:
+            self.state[read] = AWAIT_NEW
+        return result
+
+    def _boundary(self, result, answered, buffer_busy):
+        if result.timing and self.pair_open and not self.pair_drain and not buffer_busy:
+            if self.pair_age >= 1:
+                self.pair_open = False
+                result.pair_closed = True
+            else:
+                self.pair_age += 1
+        for tag, state in enumerate(self.state):
+            if state == TIMED_OUT:
+                self.state[tag] = IDLE
+                result.ended.append(tag)
+            elif result.timing and state == AWAIT_OLD and tag not in answered:
+                self.state[tag] = TIMED_OUT
+                result.timed_out.append(tag)
+            elif result.timing and state == AWAIT_NEW:
+                self.state[tag] = AWAIT_OLD
+
+
 # CASE FILE
 
 @dataclass
