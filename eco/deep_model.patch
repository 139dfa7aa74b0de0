diff -ruN a/model/program.py b/model/program.py
--- a/model/program.py
+++ b/model/program.py
@@ -5,7 +5,7 @@
 from model.ranohira_model import (
     ALU_OPS, LINKS, LS_OPS, MAC_OPS, MASK32, MEMORY_BANK0,
     MEMORY_BANK1, MEMORY_PROGRAM, MEMORY_TABLE_A, MEMORY_TABLE_B, PC_OPS,
-    PROGRAM_WORDS, TABLE_WORDS, encode_cw, host_header)
+    INDEX_BITS, PROGRAM_WORDS, TABLE_WORDS, encode_cw, host_header)
 
 TABLE_A_MASK = (1 << 64) - 1
 
@@ -163,16 +163,17 @@
 class Image:
     """Program words by address, compressed through the two tables."""
 
-    def __init__(self):
+    def __init__(self, program_words=PROGRAM_WORDS):
+        self.program_words = program_words
         self.words = {}
 
     def place(self, address, words):
         for offset, word in enumerate(words):
-            where = (address + offset) % PROGRAM_WORDS
+            where = (address + offset) % self.program_words
             if where in self.words:
                 raise ValueError(f"program address {where} placed twice")
             self.words[where] = word
-        return (address + len(words)) % PROGRAM_WORDS
+        return (address + len(words)) % self.program_words
 
     def assemble(self):
         """Returns program {address: 64-bit word}, table A and table B lists."""
@@ -207,7 +208,7 @@
     return out
 
 
-def load(memory, index, data):
+def load(memory, index, data, index_bits=INDEX_BITS):
     """A header and its data words, split where the count field ends."""
     out = []
     data = list(data)
@@ -215,7 +216,7 @@
         chunk, data = data[:2047], data[2047:]
         out.append(host_header(memory, index, len(chunk)))
         out += [word & MASK32 for word in chunk]
-        index = (index + len(chunk)) % 1024
+        index = (index + len(chunk)) % (1 << index_bits)
         if not data:
             return out
 
diff -ruN a/model/ranohira_model.py b/model/ranohira_model.py
--- a/model/ranohira_model.py
+++ b/model/ranohira_model.py
@@ -4,9 +4,10 @@
 
 MASK32 = 0xFFFFFFFF
 ACC_BITS = 40
-PROGRAM_WORDS = 512
+PROGRAM_WORDS = 1024
 TABLE_WORDS = 256
-BANK_WORDS = 512
+BANK_WORDS = 1024
+INDEX_BITS = 11
 REGISTER_COUNT = 32
 MAC_COUNT = 4
 
@@ -123,10 +124,16 @@
 STATUS = {name: 1 << bit for bit, name in enumerate(STATUS_BITS)}
 SATURATION_FLAGS = frozenset(f"saturated{k}" for k in range(MAC_COUNT))
 
+# Depths of the deep-memory derivative, the model's own, and of release 1.0
+DEEP_DEPTHS = {"program_words": PROGRAM_WORDS, "bank_words": BANK_WORDS,
+               "index_bits": INDEX_BITS}
+RELEASED_DEPTHS = {"program_words": 512, "bank_words": 512, "index_bits": 10}
+
 
 def host_header(memory, index, count):
-    assert 0 <= memory < 8 and 0 <= index < 1024 and 0 <= count < 2048
-    return (memory << 29) | (index << 19) | (count << 8)
+    """Header word; index bit 10 goes to bit 7, which release 1.0 ignores."""
+    assert 0 <= memory < 8 and 0 <= index < 2048 and 0 <= count < 2048
+    return (memory << 29) | ((index & 0x3FF) << 19) | (count << 8) | ((index >> 10) << 7)
 
 
 # ----------------------------------------------------------------------------
@@ -228,7 +235,17 @@
 class Core:
     """One step() is one core_clk cycle in which the pipeline is not frozen."""
 
-    def __init__(self, links=None, op_remap=None):
+    def __init__(self, links=None, op_remap=None, program_words=PROGRAM_WORDS,
+                 bank_words=BANK_WORDS, index_bits=INDEX_BITS):
+        for name, value in (("program_words", program_words), ("bank_words", bank_words)):
+            if value not in (512, 1024):
+                raise ValueError(f"{name} = {value}: 512 or 1024")
+        if index_bits not in (10, 11) or 2 * program_words > 1 << index_bits:
+            raise ValueError(f"index_bits = {index_bits} does not reach the program SRAM")
+        self.program_words = program_words
+        self.bank_words = bank_words
+        self.index_bits = index_bits
+        self.pc_mask = program_words - 1
         self.links = links or LINKS
         self.op_remap = op_remap or {}
         self.coverage = set()
@@ -236,10 +253,10 @@
         self.reset()
 
     def reset(self):
-        self.program = [[UNKNOWN, UNKNOWN] for _ in range(PROGRAM_WORDS)]
+        self.program = [[UNKNOWN, UNKNOWN] for _ in range(self.program_words)]
         self.tables = [[[UNKNOWN, UNKNOWN] for _ in range(TABLE_WORDS)]
                        for _ in range(2)]
-        self.banks = [[UNKNOWN] * BANK_WORDS for _ in range(2)]
+        self.banks = [[UNKNOWN] * self.bank_words for _ in range(2)]
         self.registers = [0] * REGISTER_COUNT
         self.rf_out = [UNKNOWN] * 4
         self.alu_out = [UNKNOWN] * 2
@@ -307,20 +324,21 @@
             return
         if self.load_remaining == 0:
             self.load_memory = word >> 29
-            self.load_index = (word >> 19) & 0x3FF
+            index = ((word >> 19) & 0x3FF) | ((word >> 7) & 1) << 10
+            self.load_index = index & ((1 << self.index_bits) - 1)
             self.load_remaining = (word >> 8) & 0x7FF
             return
         self._host_write(self.load_memory, self.load_index, word)
-        self.load_index = (self.load_index + 1) % 1024
+        self.load_index = (self.load_index + 1) % (1 << self.index_bits)
         self.load_remaining -= 1
 
     def _host_write(self, memory, index, word):
         if memory == MEMORY_PROGRAM:
-            self.program[index >> 1][index & 1] = word
+            self.program[(index >> 1) & self.pc_mask][index & 1] = word
         elif memory in (MEMORY_TABLE_A, MEMORY_TABLE_B):
             self.tables[memory - 1][(index & 0x1FF) >> 1][index & 1] = word
         elif memory in (MEMORY_BANK0, MEMORY_BANK1):
-            self.banks[memory - MEMORY_BANK0][index & 0x1FF] = word
+            self.banks[memory - MEMORY_BANK0][index & (self.bank_words - 1)] = word
 
     @staticmethod
     def _word64(halves):
@@ -354,7 +372,7 @@
         # issued before the start completes in the new program and a
         # saturated readout sets its flag there.
         self.rf_out = [UNKNOWN] * 4
-        self.pc = address & 0x1FF
+        self.pc = address & self.pc_mask
         self.f2 = (False, UNKNOWN)
         self.ir = (False, UNKNOWN)
         self.f4 = (False, UNKNOWN, UNKNOWN, UNKNOWN)
@@ -387,9 +405,9 @@
 
     def _payload(self, break0, break1):
         if break0 is not None:
-            self.breakpoints[0] = break0 & 0x81FF
+            self.breakpoints[0] = break0 & (0x8000 | self.pc_mask)
         if break1 is not None:
-            self.breakpoints[1] = break1 & 0x81FF
+            self.breakpoints[1] = break1 & (0x8000 | self.pc_mask)
 
     # ------------------------------------------------------------------
     # Execute
@@ -414,7 +432,7 @@
         new_rf_out = [UNKNOWN] * 4
         rf_writes = []
         stores = []
-        next_pc = (self.pc + 1) % PROGRAM_WORDS
+        next_pc = (self.pc + 1) % self.program_words
         halt_op = False
 
         if valid:
@@ -485,7 +503,7 @@
                 address = operand(f"bank{bank}_address")
                 if address is UNKNOWN:
                     raise ModelError(f"unknown bank {bank} address (address {self.addresses[3]})")
-                address &= 0x1FF
+                address &= self.bank_words - 1
                 if op == 1:
                     self._schedule(now + 1, ("ls", bank, self.banks[bank][address]))
                 else:
@@ -496,7 +514,7 @@
             # PC unit
             op = used("pc_op")
             if op == 1:
-                next_pc = imm & 0x1FF
+                next_pc = imm & self.pc_mask
             elif 2 <= op <= 6:
                 value = operand("pc_operand")
                 if value is UNKNOWN:
@@ -505,7 +523,7 @@
                          5: value >> 31 == 1, 6: value >> 31 == 0}[op]
                 self.coverage.add(("taken", op, taken))
                 if taken:
-                    next_pc = (value if op == 2 else imm) & 0x1FF
+                    next_pc = (value if op == 2 else imm) & self.pc_mask
             elif op == 7:
                 halt_op = True
 
@@ -535,7 +553,7 @@
         # stops
         stop = False
         for number, setting in enumerate(self.breakpoints):
-            if setting & 0x8000 and (setting & 0x1FF) == next_pc:
+            if setting & 0x8000 and (setting & self.pc_mask) == next_pc:
                 self.flags.add(f"stop_break{number}")
                 stop = True
         if halt_op:
@@ -624,9 +642,9 @@
 # ----------------------------------------------------------------------------
 
 def run_case(host_words, samples, start, break0=0, break1=0, limit=20000,
-             links=None, op_remap=None, max_stops=64):
+             links=None, op_remap=None, max_stops=64, **depths):
     """Reset, LOAD, host words, START, resume after every breakpoint."""
-    core = Core(links, op_remap)
+    core = Core(links, op_remap, **depths)
     core.samples = list(samples)
     core.command_load()
     for word in host_words:
