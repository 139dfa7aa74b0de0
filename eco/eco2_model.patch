diff -ruN a/model/ranohira_model.py b/model/ranohira_model.py
--- a/model/ranohira_model.py
+++ b/model/ranohira_model.py
@@ -373,8 +373,16 @@
         if self.loader_busy():
             self.flags.add("refused")
             return False
+
+        # A resume of a halted core restarts the program and clears the
+        # saturation flags as a start does (ECO 2). A readout frozen at the
+        # halt loads after the restart and sets its flag in the new run.
+        if self.halted:
+            self.flags = {"started"}
+            self.unknown_flags = set()
+        else:
+            self.flags = {"started"} | (self.flags & SATURATION_FLAGS)
         self.halted = False
-        self.flags = {"started"} | (self.flags & SATURATION_FLAGS)
         return True
 
     def _payload(self, break0, break1):
