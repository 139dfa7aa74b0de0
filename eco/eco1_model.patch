diff -ru a/model/ranohira_model.py b/model/ranohira_model.py
--- a/model/ranohira_model.py
+++ b/model/ranohira_model.py
@@ -118,8 +118,10 @@
 
 STATUS_BITS = ("halted", "started", "stop_halt_op", "stop_break0",
                "stop_break1", "stop_ring", "resume_ignored", "refused",
-               "loader_open", "loader_busy")
+               "loader_open", "loader_busy",
+               "saturated0", "saturated1", "saturated2", "saturated3")
 STATUS = {name: 1 << bit for bit, name in enumerate(STATUS_BITS)}
+SATURATION_FLAGS = frozenset(f"saturated{k}" for k in range(MAC_COUNT))
 
 
 def host_header(memory, index, count):
@@ -192,18 +194,33 @@
     return UNKNOWN if value is UNKNOWN else signed(value, ACC_BITS)
 
 
-def readout(acc, shift):
-    """MAC readout of specification Section 5.3, as a 32-bit word."""
+def rounded(acc, shift):
+    """Readout of specification Section 5.3 before saturate32."""
     if acc is UNKNOWN:
         return UNKNOWN
     if shift >= 40:
         return 0
     half = (1 << (shift - 1)) if shift > 0 else 0
-    value = (acc + half) >> shift
+    return (acc + half) >> shift
+
+
+def readout(acc, shift):
+    """MAC readout of specification Section 5.3, as a 32-bit word."""
+    value = rounded(acc, shift)
+    if value is UNKNOWN:
+        return UNKNOWN
     value = max(-(1 << 31), min((1 << 31) - 1, value))
     return value & MASK32
 
 
+def saturates(acc, shift):
+    """Whether a readout sets its MAC's saturation flag (ECO 1)."""
+    value = rounded(acc, shift)
+    if value is UNKNOWN:
+        return UNKNOWN
+    return not -(1 << 31) <= value < (1 << 31)
+
+
 # ----------------------------------------------------------------------------
 # Core
 # ----------------------------------------------------------------------------
@@ -242,6 +259,7 @@
 
         self.halted = True
         self.flags = set()
+        self.unknown_flags = set()
         self.breakpoints = [0, 0]
         self.loader_open = False
         self.load_memory = 0
@@ -260,6 +278,9 @@
     # ------------------------------------------------------------------
 
     def status(self):
+        if self.unknown_flags:
+            raise ModelError("an unknown readout decides "
+                             + ", ".join(sorted(self.unknown_flags)))
         word = 0
         for name in self.flags:
             word |= STATUS[name]
@@ -330,7 +351,8 @@
             return False
 
         # The execute pipelines hold in the start cycle, so an operation
-        # issued before the start completes in the new program.
+        # issued before the start completes in the new program and a
+        # saturated readout sets its flag there.
         self.rf_out = [UNKNOWN] * 4
         self.pc = address & 0x1FF
         self.f2 = (False, UNKNOWN)
@@ -340,6 +362,7 @@
         self.addresses = [None] * 4
         self.halted = False
         self.flags = {"started"}
+        self.unknown_flags = set()
         return True
 
     def command_resume(self, break0=None, break1=None):
@@ -351,7 +374,7 @@
             self.flags.add("refused")
             return False
         self.halted = False
-        self.flags = {"started"}
+        self.flags = {"started"} | (self.flags & SATURATION_FLAGS)
         return True
 
     def _payload(self, break0, break1):
@@ -540,10 +563,15 @@
                     self.acc[k][which] = wrap_acc(old + value)
             elif kind == "read":
                 _, k, which, shift = event
-                self._schedule(now + 2, ("out", k, readout(self.acc[k][which], shift)))
+                acc = self.acc[k][which]
+                self._schedule(now + 2, ("out", k, readout(acc, shift), saturates(acc, shift)))
             elif kind == "out":
-                _, k, value = event
+                _, k, value, saturated = event
                 self.mac_out[k] = value
+                if saturated is UNKNOWN:
+                    self.unknown_flags.add(f"saturated{k}")
+                elif saturated:
+                    self.flags.add(f"saturated{k}")
             elif kind == "ls":
                 _, bank, value = event
                 self.ls_out[bank] = value
