diff -ru a/model/program.py b/model/program.py
--- a/model/program.py
+++ b/model/program.py
@@ -30,7 +30,7 @@
     Slots: alu0, alu1 = (op, a, b); mac0..mac3 = (op, a, b); read0..read3 =
     entry; write0, write1 = (source, entry); bank0, bank1 = (op, address
     source); store = source; pc = (op, operand source); push = source;
-    pop = True.
+    pop = True; sat_halt = True.
     """
 
     def __init__(self, imm=None, **slots):
@@ -99,6 +99,8 @@
                 f["push"] = 1
             elif name == "pop":
                 f["pop"] = int(bool(value[0]))
+            elif name == "sat_halt":
+                f["sat_halt"] = int(bool(value[0]))
             elif name == "fields":
                 f.update(value[0])
             else:
diff -ru a/model/ranohira_model.py b/model/ranohira_model.py
--- a/model/ranohira_model.py
+++ b/model/ranohira_model.py
@@ -35,6 +35,7 @@
 CW_FIELDS["rf_read1"] = (41, 5)
 CW_FIELDS["rf_read2"] = (46, 5)
 CW_FIELDS["pc_operand"] = (51, 3)
+CW_FIELDS["sat_halt"] = (54, 1)
 for _k in range(2):
     CW_FIELDS[f"alu{_k}_a"] = (64 + 10 * _k, 3)
     CW_FIELDS[f"alu{_k}_b"] = (67 + 10 * _k, 3)
@@ -278,6 +279,8 @@
         self.flags = set()
         self.unknown_flags = set()
         self.breakpoints = [0, 0]
+        self.halt_in_step = False
+        self.resume_in_step = False
         self.loader_open = False
         self.load_memory = 0
         self.load_index = 0
@@ -356,8 +359,15 @@
         self.loader_open = True
         self.load_remaining = 0
 
-    def command_halt(self, break0=None, break1=None):
+    def command_halt(self, break0=None, break1=None, in_step=False):
+        """Without in_step the halt is taken ahead of the next step, whose CW
+        then waits in EX. With in_step it is taken in that step's cycle, so
+        the CW's operations take place and the step's own stops add their
+        bits (ECO 3)."""
         self._payload(break0, break1)
+        if in_step and not self.halted:
+            self.halt_in_step = True
+            return
         if not self.halted:
             self.flags.add("stop_ring")
         self.halted = True
@@ -381,9 +391,14 @@
         self.halted = False
         self.flags = {"started"}
         self.unknown_flags = set()
+        self.halt_in_step = False
+        self.resume_in_step = False
         return True
 
-    def command_resume(self, break0=None, break1=None):
+    def command_resume(self, break0=None, break1=None, in_step=False):
+        """With in_step a resume of the running core is taken in the cycle of
+        the next step, which then takes no saturation halt (ECO 3). Without
+        it the resume falls in a cycle that does not advance, a freeze's."""
         self._payload(break0, break1)
         if "started" not in self.flags:
             self.flags.add("resume_ignored")
@@ -400,6 +415,7 @@
             self.unknown_flags = set()
         else:
             self.flags = {"started"} | (self.flags & SATURATION_FLAGS)
+            self.resume_in_step = in_step
         self.halted = False
         return True
 
@@ -434,11 +450,15 @@
         stores = []
         next_pc = (self.pc + 1) % self.program_words
         halt_op = False
+        sat_halt = False
+        saturated = bool(self.flags & SATURATION_FLAGS)
+        undecided = bool(self.unknown_flags)
 
         if valid:
             if cw is UNKNOWN or imm is UNKNOWN:
                 raise ModelError(f"undefined instruction executed (address {self.addresses[3]})")
             f = self.decode(cw)
+            sat_halt = bool(f["sat_halt"])
             smp = self._sample(f["pop"])
             values = {"RF0": self.rf_out[0], "RF1": self.rf_out[1],
                       "RF2": self.rf_out[2], "RF3": self.rf_out[3],
@@ -559,6 +579,21 @@
         if halt_op:
             self.flags.add("stop_halt_op")
             stop = True
+        if self.halt_in_step:
+            self.flags.add("stop_ring")
+            stop = True
+
+        # ECO 3: sat_halt halts on the flags at the start of the cycle and
+        # sets no stop cause. A resume taken in the same cycle keeps the core
+        # running, and the stops above win over both.
+        if sat_halt and not self.resume_in_step:
+            if saturated:
+                self.halted = True
+            elif undecided:
+                raise ModelError("an unknown readout decides a saturation halt "
+                                 f"(address {self.addresses[3]})")
+        self.halt_in_step = False
+        self.resume_in_step = False
         if stop:
             self.halted = True
 
