--- a/model/cgra_model.py
+++ b/model/cgra_model.py
@@ -85,6 +85,7 @@
         self.evemit = (word >> 24) & 0x1
         self.preload = (word >> 25) & 0x1
         self.raise_event = (word >> 26) & 0x1
+        self.keep = (word >> 27) & 0x1
         self.shift = (word >> 28) & 0xF
         if (self.op > LAST_OPCODE or self.asel > SELECT_ZERO
                 or self.bsel > SELECT_ZERO or self.evsel > 4):
@@ -97,7 +98,7 @@
 
 def context_word(op, asel=SELECT_ZERO, bsel=SELECT_ZERO, outset=(), fwdset=(),
                  fwdfire=0, evsel=0, evemit=0, preload=0, raise_event=0, shift=0,
-                 write_c=0):
+                 write_c=0, keep=0):
     """Encode a context. outset and fwdset list local selects (0 N, 1 S, 2 A, 3 B)."""
     word = op & 0x1F
     word |= (asel & 7) << 5
@@ -112,6 +113,7 @@
     word |= (evemit & 1) << 24
     word |= (preload & 1) << 25
     word |= (raise_event & 1) << 26
+    word |= (keep & 1) << 27
     word |= (shift & 0xF) << 28
     return word
 
@@ -248,6 +250,9 @@
 
     def core_reset(self):
         self.active = None
+        self.active_word = 0
+        self.slots_before = (None, None)
+        self.bypass = None
         self.buffer_a = deque()
         self.buffer_b = deque()
         self.buffer_event = deque()
@@ -270,7 +275,7 @@
     def context(self):
         if self.active is None:
             return None
-        return Context(self.contexts[self.active])
+        return Context(self.active_word)
 
     def directions(self, bits):
         return [to_global(self.cluster, s) for s in range(4) if bits >> s & 1]
@@ -293,6 +298,7 @@
         self.inputs = []                 # (value, cycle of the transfer)
         self.outputs = []                # (value, cycle of the transfer)
         self.test_mode = False
+        self.held_word = None            # configuration input registers
         self.core_reset()
 
     def core_reset(self):
@@ -466,13 +472,27 @@
 
         moved = edge.apply()
         due = [entry for entry in self.timed if entry[0] <= cycle]
-        for item in sorted(due, key=lambda e: (e[0], not getattr(e[1], "release", False))):
+        for item in sorted(due, key=lambda e: (e[0], self._edge_order(e[1]))):
             self.timed.remove(item)
             item[1]()
             moved = True
         self.cycle += 1
         return moved
 
+    @staticmethod
+    def _edge_order(action):
+        """Context writes, then releases, then the rest, within one edge.
+
+        A release reads a word addressed to its slot at the same edge (the
+        write bypass), while a shadow write at that edge stays pending for
+        the next release.
+        """
+        if getattr(action, "context_write", False):
+            return 0
+        if getattr(action, "release", False):
+            return 1
+        return 2
+
     def _accept_input(self, value):
         self.in_queue.popleft()
         self.in_gap = 0
@@ -815,16 +835,43 @@
                 pe.shadow = data & MASK16
                 pe.pending = True
             elif self.test_mode:
-                # test_mode holds every slot gate open
+                # test_mode holds every slot gate open, so every slot of every
+                # PE takes the word. A release at this edge reads its slot as
+                # it was before the edge, unless the word is addressed to that
+                # slot (the write bypass of the active context register).
                 word = data & 0xFFFFFFFF
-                if pe.active is not None and pe.contexts[pe.active] != word:
-                    raise ModelError(f"{pe.name()}: a write under test_mode changes the active slot")
-                pe.contexts = [word] * 8
+                for each_row in self.pes:
+                    for each in each_row:
+                        each.slots_before = (self.cycle, list(each.contexts))
+                        each.contexts = [word] * 8
+                pe.bypass = (self.cycle, slot)
+                if slot == pe.active:
+                    pe.active_word = word
             else:
                 pe.contexts[slot] = data & 0xFFFFFFFF
+                if slot == pe.active:
+                    pe.active_word = data & 0xFFFFFFFF
+
+        def hold():
+            self.held_word = data & 0xFFFFFFFF
 
+        write.context_write = not kind
+        write.configuration = True
+        hold.configuration = True
+        self.timed.append((self.cycle + CLUSTER_EDGES, hold))
         self.timed.append((self.cycle + CONFIG_EDGES, write))
 
+    def test_mode_pulse(self):
+        """test_mode high across one edge: every slot takes the held word, nothing else changes."""
+        if self.held_word is None:
+            raise ModelError("test_mode pulse before any word on the configuration bus")
+        if any(getattr(action, "configuration", False) or getattr(action, "release", False)
+               for _, action in self.timed):
+            raise ModelError("test_mode pulse with a configuration word or release in flight")
+        for row in self.pes:
+            for pe in row:
+                pe.contexts = [self.held_word] * 8
+
     def send_release(self, in_row, out_row):
         def at_clusters():
             for cluster in range(CLUSTERS):
@@ -844,12 +891,19 @@
         self.timed.append((self.cycle + CONFIG_EDGES, at_pes))
 
     def _release(self, pe):
-        pe.active = 0 if pe.active is None else (pe.active + 1) % 8
+        first = pe.active is None
+        pe.active = 0 if first else (pe.active + 1) % 8
+        pe.active_word = pe.contexts[pe.active]
+        if pe.slots_before[0] == self.cycle and pe.bypass != (self.cycle, pe.active):
+            pe.active_word = pe.slots_before[1][pe.active]
+        context = Context(pe.active_word)
         if pe.pending:
             pe.own = pe.shadow
             pe.pending = False
-        pe.accumulator = 0
-        if Context(pe.contexts[pe.active]).preload:
+        # the accumulator has no reset, so the first release clears it whatever keep says
+        if first or not context.keep:
+            pe.accumulator = 0
+        if context.preload:
             if len(pe.buffer_b) >= BUFFER_B_DEPTH:
                 raise ModelError(f"{pe.name()} preload finds buffer B full")
             pe.buffer_b.append(0)
@@ -948,7 +1002,7 @@
         array = self.array
         if self.loaded and (self.active is None or self.events >= self.active >> 16):
             settings = self.loaded[0]
-            edge.later(lambda: self._release(settings))
+            edge.later(lambda released=settings: self._release(released))
 
         if not self.loading:
             return
