# ============================================================================
# ranohira_model.py : instruction-cycle reference model of the core
# ============================================================================

MASK32 = 0xFFFFFFFF
ACC_BITS = 40
PROGRAM_WORDS = 512
TABLE_WORDS = 256
BANK_WORDS = 512
REGISTER_COUNT = 32
MAC_COUNT = 4

# A value that the specification leaves open (reset contents, a register
# read port behind an invalid control word, SMP read without a pop). It
# propagates through arithmetic and is an error wherever it would decide a
# result, an address or a branch.
UNKNOWN = None


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Control word fields (specification Table 3)
# ----------------------------------------------------------------------------

CW_FIELDS = {}
for _k in range(MAC_COUNT):
    CW_FIELDS[f"mac{_k}_a"] = (9 * _k, 3)
    CW_FIELDS[f"mac{_k}_b"] = (9 * _k + 3, 3)
    CW_FIELDS[f"mac{_k}_op"] = (9 * _k + 6, 3)
CW_FIELDS["rf_read0"] = (36, 5)
CW_FIELDS["rf_read1"] = (41, 5)
CW_FIELDS["rf_read2"] = (46, 5)
CW_FIELDS["pc_operand"] = (51, 3)
for _k in range(2):
    CW_FIELDS[f"alu{_k}_a"] = (64 + 10 * _k, 3)
    CW_FIELDS[f"alu{_k}_b"] = (67 + 10 * _k, 3)
    CW_FIELDS[f"alu{_k}_op"] = (70 + 10 * _k, 4)
CW_FIELDS["rf_read3"] = (84, 5)
for _p, _lsb in ((0, 89), (1, 98)):
    CW_FIELDS[f"rf_write{_p}"] = (_lsb, 3)
    CW_FIELDS[f"rf_write{_p}_address"] = (_lsb + 3, 5)
    CW_FIELDS[f"rf_write{_p}_enable"] = (_lsb + 8, 1)
CW_FIELDS["bank0_address"] = (107, 3)
CW_FIELDS["bank1_address"] = (110, 3)
CW_FIELDS["store_data"] = (113, 3)
CW_FIELDS["bank0_op"] = (116, 2)
CW_FIELDS["bank1_op"] = (118, 2)
CW_FIELDS["pc_op"] = (120, 3)
CW_FIELDS["result"] = (123, 3)
CW_FIELDS["push"] = (126, 1)
CW_FIELDS["pop"] = (127, 1)


def decode_cw(cw):
    return {name: (cw >> lsb) & ((1 << width) - 1)
            for name, (lsb, width) in CW_FIELDS.items()}


def encode_cw(fields):
    cw = 0
    for name, value in fields.items():
        lsb, width = CW_FIELDS[name]
        if not 0 <= value < (1 << width):
            raise ValueError(f"{name} = {value} does not fit {width} bits")
        cw |= value << lsb
    return cw


# ----------------------------------------------------------------------------
# Link table (specification Table 9), destination -> sources by select code
# ----------------------------------------------------------------------------

LINKS = {
    "alu0_a":        ("RF0", "ALU0", "ALU1", "MAC0", "MAC1", "LS0", "IMM", "SMP"),
    "alu0_b":        ("RF1", "ALU0", "ALU1", "MAC2", "MAC3", "LS1", "IMM", "RF2"),
    "alu1_a":        ("RF2", "ALU0", "ALU1", "MAC2", "MAC3", "LS1", "IMM", "SMP"),
    "alu1_b":        ("RF3", "ALU0", "ALU1", "MAC0", "MAC1", "LS0", "IMM", "RF1"),
    "rf_write0":     ("ALU0", "ALU1", "MAC0", "MAC1", "LS0", "LS1", "SMP", "IMM"),
    "rf_write1":     ("ALU1", "ALU0", "MAC2", "MAC3", "LS1", "LS0", "SMP", "IMM"),
    "bank0_address": ("ALU0", "ALU1", "RF0", "RF1", "RF2", "RF3", "IMM", "LS0"),
    "bank1_address": ("ALU1", "ALU0", "RF0", "RF1", "RF2", "RF3", "IMM", "LS1"),
    "store_data":    ("ALU0", "ALU1", "MAC0", "MAC1", "MAC2", "MAC3", "SMP", "RF0"),
    "pc_operand":    ("ALU0", "ALU1", "RF0", "RF1", "RF2", "RF3", "LS0", "SMP"),
    "result":        ("MAC0", "MAC1", "MAC2", "MAC3", "ALU0", "ALU1", "LS0", "SMP"),
}
for _k in range(MAC_COUNT):
    LINKS[f"mac{_k}_a"] = (f"RF{_k}", f"RF{(_k + 1) % 4}", "LS0", "LS1",
                           "SMP", "ALU0", "ALU1", "IMM")
    LINKS[f"mac{_k}_b"] = ("RF0", "RF1", "RF2", "RF3", "LS0", "LS1", "ALU1", "IMM")

SOURCES = ("RF0", "RF1", "RF2", "RF3", "ALU0", "ALU1", "MAC0", "MAC1", "MAC2",
           "MAC3", "LS0", "LS1", "IMM", "SMP")

# ----------------------------------------------------------------------------
# Opcodes (specification Tables 5 to 8)
# ----------------------------------------------------------------------------

ALU_OPS = ("NOP", "ADD", "SUB", "AND", "OR", "XOR", "SLL", "SRL", "SRA",
           "SLT", "SLTU", "EQ", "MIN", "MAX", "PASS", "ABS")
MAC_OPS = ("NOP", "MUL0", "MUL1", "ACC0", "ACC1", "DUAL8", "READ0", "READ1")
LS_OPS = ("NONE", "LOAD", "STORE", "RESERVED")
PC_OPS = ("NEXT", "JUMP", "JUMPR", "BEQZ", "BNEZ", "BLTZ", "BGEZ", "HALT")

OP_FIELDS = {f"alu{k}_op": ALU_OPS for k in range(2)}
OP_FIELDS.update({f"mac{k}_op": MAC_OPS for k in range(MAC_COUNT)})
OP_FIELDS.update({"bank0_op": LS_OPS, "bank1_op": LS_OPS, "pc_op": PC_OPS})

MAC_16X16_OPS = (1, 2, 3, 4)

# ----------------------------------------------------------------------------
# Host loader and status (interface Tables 2 and 5)
# ----------------------------------------------------------------------------

MEMORY_PROGRAM, MEMORY_TABLE_A, MEMORY_TABLE_B, MEMORY_BANK0, MEMORY_BANK1 = range(5)

STATUS_BITS = ("halted", "started", "stop_halt_op", "stop_break0",
               "stop_break1", "stop_ring", "resume_ignored", "refused",
               "loader_open", "loader_busy")
STATUS = {name: 1 << bit for bit, name in enumerate(STATUS_BITS)}


def host_header(memory, index, count):
    assert 0 <= memory < 8 and 0 <= index < 1024 and 0 <= count < 2048
    return (memory << 29) | (index << 19) | (count << 8)


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def signed(value, bits=32):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def alu(op, a, b):
    if a is UNKNOWN or (b is UNKNOWN and op not in (14, 15)):
        return UNKNOWN
    name = ALU_OPS[op]
    shift = (b or 0) & 31
    if name == "ADD":
        return (a + b) & MASK32
    if name == "SUB":
        return (a - b) & MASK32
    if name == "AND":
        return a & b
    if name == "OR":
        return a | b
    if name == "XOR":
        return a ^ b
    if name == "SLL":
        return (a << shift) & MASK32
    if name == "SRL":
        return a >> shift
    if name == "SRA":
        return (signed(a) >> shift) & MASK32
    if name == "SLT":
        return int(signed(a) < signed(b))
    if name == "SLTU":
        return int(a < b)
    if name == "EQ":
        return int(a == b)
    if name == "MIN":
        return a if signed(a) <= signed(b) else b
    if name == "MAX":
        return a if signed(a) >= signed(b) else b
    if name == "PASS":
        return a
    if name == "ABS":
        return (-signed(a)) & MASK32 if signed(a) < 0 else a
    raise ValueError(f"ALU opcode {op} has no result")


def product16(a, b):
    if a is UNKNOWN or b is UNKNOWN:
        return UNKNOWN
    return signed(a, 16) * signed(b, 16)


def products8(a, b):
    if a is UNKNOWN or b is UNKNOWN:
        return UNKNOWN, UNKNOWN
    low = signed(a, 8) * signed(b, 8)
    high = signed(a >> 8, 8) * signed(b >> 8, 8)
    return low, high


def wrap_acc(value):
    return UNKNOWN if value is UNKNOWN else signed(value, ACC_BITS)


def readout(acc, shift):
    """MAC readout of specification Section 5.3, as a 32-bit word."""
    if acc is UNKNOWN:
        return UNKNOWN
    if shift >= 40:
        return 0
    half = (1 << (shift - 1)) if shift > 0 else 0
    value = (acc + half) >> shift
    value = max(-(1 << 31), min((1 << 31) - 1, value))
    return value & MASK32


# ----------------------------------------------------------------------------
# Core
# ----------------------------------------------------------------------------

class Core:
    """One step() is one core_clk cycle in which the pipeline is not frozen."""

    def __init__(self, links=None, op_remap=None):
        self.links = links or LINKS
        self.op_remap = op_remap or {}
        self.coverage = set()
        self._decoded = {}
        self.reset()

    def reset(self):
        self.program = [[UNKNOWN, UNKNOWN] for _ in range(PROGRAM_WORDS)]
        self.tables = [[[UNKNOWN, UNKNOWN] for _ in range(TABLE_WORDS)]
                       for _ in range(2)]
        self.banks = [[UNKNOWN] * BANK_WORDS for _ in range(2)]
        self.registers = [0] * REGISTER_COUNT
        self.rf_out = [UNKNOWN] * 4
        self.alu_out = [UNKNOWN] * 2
        self.mac_out = [UNKNOWN] * MAC_COUNT
        self.acc = [[UNKNOWN, UNKNOWN] for _ in range(MAC_COUNT)]
        self.ls_out = [UNKNOWN] * 2
        self.events = {}
        self.pipeline_steps = 0

        # front end from the PC to the CW
        self.pc = 0
        self.f2 = (False, UNKNOWN)
        self.ir = (False, UNKNOWN)
        self.f4 = (False, UNKNOWN, UNKNOWN, UNKNOWN)
        self.cw = (False, 0, 0)
        self.addresses = [None] * 4

        self.halted = True
        self.flags = set()
        self.breakpoints = [0, 0]
        self.loader_open = False
        self.load_memory = 0
        self.load_index = 0
        self.load_remaining = 0

        self.samples = []
        self.sample_index = 0
        self.results = []
        self.run_steps = 0
        self.mac16_issued = 0
        self.push_log = []

    # ------------------------------------------------------------------
    # Status word
    # ------------------------------------------------------------------

    def status(self):
        word = 0
        for name in self.flags:
            word |= STATUS[name]
        if self.halted:
            word |= STATUS["halted"]
        if self.loader_open:
            word |= STATUS["loader_open"]
        if self.loader_busy():
            word |= STATUS["loader_busy"]
        return word

    def loader_busy(self):
        return self.load_remaining > 0

    # ------------------------------------------------------------------
    # Host loader
    # ------------------------------------------------------------------

    def host_word(self, word):
        if not self.halted:
            raise ModelError("host word sent while the core runs")
        word &= MASK32
        if not self.loader_open:
            return
        if self.load_remaining == 0:
            self.load_memory = word >> 29
            self.load_index = (word >> 19) & 0x3FF
            self.load_remaining = (word >> 8) & 0x7FF
            return
        self._host_write(self.load_memory, self.load_index, word)
        self.load_index = (self.load_index + 1) % 1024
        self.load_remaining -= 1

    def _host_write(self, memory, index, word):
        if memory == MEMORY_PROGRAM:
            self.program[index >> 1][index & 1] = word
        elif memory in (MEMORY_TABLE_A, MEMORY_TABLE_B):
            self.tables[memory - 1][(index & 0x1FF) >> 1][index & 1] = word
        elif memory in (MEMORY_BANK0, MEMORY_BANK1):
            self.banks[memory - MEMORY_BANK0][index & 0x1FF] = word

    @staticmethod
    def _word64(halves):
        low, high = halves
        if low is UNKNOWN or high is UNKNOWN:
            return UNKNOWN
        return (high << 32) | low

    # ------------------------------------------------------------------
    # Commands from the ring
    # ------------------------------------------------------------------

    def command_load(self, break0=None, break1=None):
        self._payload(break0, break1)
        self.loader_open = True
        self.load_remaining = 0

    def command_halt(self, break0=None, break1=None):
        self._payload(break0, break1)
        if not self.halted:
            self.flags.add("stop_ring")
        self.halted = True

    def command_start(self, address, break0=None, break1=None):
        self._payload(break0, break1)
        if self.loader_busy():
            self.flags.add("refused")
            return False

        # The execute pipelines hold in the start cycle, so an operation
        # issued before the start completes in the new program.
        self.rf_out = [UNKNOWN] * 4
        self.pc = address & 0x1FF
        self.f2 = (False, UNKNOWN)
        self.ir = (False, UNKNOWN)
        self.f4 = (False, UNKNOWN, UNKNOWN, UNKNOWN)
        self.cw = (False, 0, 0)
        self.addresses = [None] * 4
        self.halted = False
        self.flags = {"started"}
        return True

    def command_resume(self, break0=None, break1=None):
        self._payload(break0, break1)
        if "started" not in self.flags:
            self.flags.add("resume_ignored")
            return False
        if self.loader_busy():
            self.flags.add("refused")
            return False
        self.halted = False
        self.flags = {"started"}
        return True

    def _payload(self, break0, break1):
        if break0 is not None:
            self.breakpoints[0] = break0 & 0x81FF
        if break1 is not None:
            self.breakpoints[1] = break1 & 0x81FF

    # ------------------------------------------------------------------
    # Execute
    # ------------------------------------------------------------------

    def decode(self, cw):
        fields = self._decoded.get(cw)
        if fields is None:
            fields = decode_cw(cw)
            for name, remap in self.op_remap.items():
                fields[name] = remap.get(fields[name], fields[name])
            self._decoded[cw] = fields
        return fields

    def step(self):
        if self.halted:
            raise ModelError("step while halted")
        now = self.pipeline_steps
        mac16_before = self.mac16_issued
        valid, cw, imm = self.cw

        new_rf_out = [UNKNOWN] * 4
        rf_writes = []
        stores = []
        next_pc = (self.pc + 1) % PROGRAM_WORDS
        halt_op = False

        if valid:
            if cw is UNKNOWN or imm is UNKNOWN:
                raise ModelError(f"undefined instruction executed (address {self.addresses[3]})")
            f = self.decode(cw)
            smp = self._sample(f["pop"])
            values = {"RF0": self.rf_out[0], "RF1": self.rf_out[1],
                      "RF2": self.rf_out[2], "RF3": self.rf_out[3],
                      "ALU0": self.alu_out[0], "ALU1": self.alu_out[1],
                      "MAC0": self.mac_out[0], "MAC1": self.mac_out[1],
                      "MAC2": self.mac_out[2], "MAC3": self.mac_out[3],
                      "LS0": self.ls_out[0], "LS1": self.ls_out[1],
                      "IMM": imm, "SMP": smp}

            def operand(destination):
                code = f[destination]
                self.coverage.add((destination, code))
                return values[self.links[destination][code]]

            def used(op_field):
                self.coverage.add((op_field, f[op_field]))
                return f[op_field]

            # register file
            for k in range(4):
                new_rf_out[k] = self.registers[f[f"rf_read{k}"]]
            for p in range(2):
                if f[f"rf_write{p}_enable"]:
                    rf_writes.append((f[f"rf_write{p}_address"],
                                      operand(f"rf_write{p}")))

            # ALUs
            new_alu = list(self.alu_out)
            for k in range(2):
                op = used(f"alu{k}_op")
                if op == 0:
                    continue
                a = operand(f"alu{k}_a")
                b = UNKNOWN if op in (14, 15) else operand(f"alu{k}_b")
                new_alu[k] = alu(op, a, b)

            # MACs
            for k in range(MAC_COUNT):
                op = used(f"mac{k}_op")
                if op == 0:
                    continue
                if op in (6, 7):
                    self._schedule(now + 3, ("read", k, op - 6, imm & 63))
                    continue
                a = operand(f"mac{k}_a")
                b = operand(f"mac{k}_b")
                if op == 5:
                    low, high = products8(a, b)
                    self._schedule(now + 3, ("add", k, 0, low))
                    self._schedule(now + 3, ("add", k, 1, high))
                else:
                    self.mac16_issued += 1
                    kind = "set" if op in (1, 2) else "add"
                    self._schedule(now + 3, (kind, k, (op - 1) % 2, product16(a, b)))

            # load/store
            store_value = None
            for bank in range(2):
                op = used(f"bank{bank}_op")
                if op not in (1, 2):
                    continue
                address = operand(f"bank{bank}_address")
                if address is UNKNOWN:
                    raise ModelError(f"unknown bank {bank} address (address {self.addresses[3]})")
                address &= 0x1FF
                if op == 1:
                    self._schedule(now + 1, ("ls", bank, self.banks[bank][address]))
                else:
                    if store_value is None:
                        store_value = (operand("store_data"),)
                    stores.append((bank, address, store_value[0]))

            # PC unit
            op = used("pc_op")
            if op == 1:
                next_pc = imm & 0x1FF
            elif 2 <= op <= 6:
                value = operand("pc_operand")
                if value is UNKNOWN:
                    raise ModelError(f"branch on an unknown operand (address {self.addresses[3]})")
                taken = {2: True, 3: value == 0, 4: value != 0,
                         5: value >> 31 == 1, 6: value >> 31 == 0}[op]
                self.coverage.add(("taken", op, taken))
                if taken:
                    next_pc = (value if op == 2 else imm) & 0x1FF
            elif op == 7:
                halt_op = True

            # streams
            if f["push"]:
                value = operand("result")
                if value is UNKNOWN:
                    raise ModelError(f"unknown value pushed (address {self.addresses[3]})")
                self.results.append(value)
                self.push_log.append((self.run_steps, mac16_before))
            if f["pop"]:
                self.sample_index += 1

            self.alu_out = new_alu

        # end of the cycle
        self.rf_out = new_rf_out
        for address, value in rf_writes:
            self.registers[address] = value
        for bank, address, value in stores:
            self.banks[bank][address] = value
        self._finish_cycle(now)
        self._advance_front_end(next_pc)
        self.pipeline_steps += 1
        self.run_steps += 1

        # stops
        stop = False
        for number, setting in enumerate(self.breakpoints):
            if setting & 0x8000 and (setting & 0x1FF) == next_pc:
                self.flags.add(f"stop_break{number}")
                stop = True
        if halt_op:
            self.flags.add("stop_halt_op")
            stop = True
        if stop:
            self.halted = True

    def _sample(self, pop):
        remaining = self.sample_index < len(self.samples)
        if pop:
            if not remaining:
                raise ModelError("pop with no sample left to arrive")
            return self.samples[self.sample_index]
        # The head is bench-timed while samples are still to come.
        return UNKNOWN if remaining else 0

    def _schedule(self, due, event):
        self.events.setdefault(due, []).append(event)

    def _finish_cycle(self, now):
        for event in self.events.pop(now, []):
            kind = event[0]
            if kind == "set":
                _, k, which, value = event
                self.acc[k][which] = wrap_acc(value)
            elif kind == "add":
                _, k, which, value = event
                old = self.acc[k][which]
                if old is UNKNOWN or value is UNKNOWN:
                    self.acc[k][which] = UNKNOWN
                else:
                    self.acc[k][which] = wrap_acc(old + value)
            elif kind == "read":
                _, k, which, shift = event
                self._schedule(now + 2, ("out", k, readout(self.acc[k][which], shift)))
            elif kind == "out":
                _, k, value = event
                self.mac_out[k] = value
            elif kind == "ls":
                _, bank, value = event
                self.ls_out[bank] = value

    def _advance_front_end(self, next_pc):
        valid, low, high, imm = self.f4
        if valid:
            cw = UNKNOWN if low is UNKNOWN or high is UNKNOWN else (high << 64) | low
            self.cw = (True, cw, imm)
        else:
            self.cw = (False, 0, 0)
        valid, word = self.ir
        if valid and word is not UNKNOWN:
            index_a = (word >> 32) & 0xFF
            index_b = (word >> 40) & 0xFF
            self.f4 = (True, self._word64(self.tables[0][index_a]),
                       self._word64(self.tables[1][index_b]), word & MASK32)
        else:
            self.f4 = (valid, UNKNOWN, UNKNOWN, UNKNOWN)
        self.ir = self.f2
        self.f2 = (True, self._word64(self.program[self.pc]))
        self.addresses = [self.pc] + self.addresses[:3]
        self.pc = next_pc

    # ------------------------------------------------------------------
    # Running
    # ------------------------------------------------------------------

    def run(self, limit):
        """Step until halted; returns the number of steps."""
        steps = 0
        while not self.halted:
            if steps >= limit:
                raise ModelError(f"no halt within {limit} cycles")
            self.step()
            steps += 1
        return steps


# ----------------------------------------------------------------------------
# Case runner
# ----------------------------------------------------------------------------

def run_case(host_words, samples, start, break0=0, break1=0, limit=20000,
             links=None, op_remap=None, max_stops=64):
    """Reset, LOAD, host words, START, resume after every breakpoint."""
    core = Core(links, op_remap)
    core.samples = list(samples)
    core.command_load()
    for word in host_words:
        core.host_word(word)
    if not core.command_start(start, break0, break1):
        raise ModelError("start refused: the loader is busy")
    stops = []
    while True:
        core.run(limit - core.run_steps)
        if "stop_halt_op" in core.flags:
            break
        if len(stops) >= max_stops:
            raise ModelError("too many breakpoint stops")
        stops.append(len(core.results))
        core.command_resume()
    return core, stops


# ----------------------------------------------------------------------------
# Command line: run a case folder again and compare its files
# ----------------------------------------------------------------------------

def read_hex(path):
    with open(path) as source:
        return [int(line, 16) for line in source
                if line.strip() and not line.startswith("//")]


def check_case(folder):
    import os
    host = read_hex(os.path.join(folder, "host.hex"))
    samples = read_hex(os.path.join(folder, "samples.hex"))
    results = read_hex(os.path.join(folder, "results.hex"))
    stops = read_hex(os.path.join(folder, "stops.hex"))
    case = read_hex(os.path.join(folder, "case.hex"))
    core, got_stops = run_case(host, samples, case[0], case[4], case[5])
    problems = []
    if core.results != results:
        problems.append("results differ")
    if got_stops != stops:
        problems.append("stops differ")
    if case[1:4] != [len(host), len(samples), len(results)] or case[6] != len(stops):
        problems.append("word counts differ")
    if case[7] != core.status() or case[11] != core.run_steps:
        problems.append("status or cycle count differs")
    return problems


def main(folders):
    failed = False
    for folder in folders:
        try:
            problems = check_case(folder)
        except (ModelError, OSError) as error:
            problems = [str(error)]
        print(f"{folder}: {'; '.join(problems) or 'ok'}")
        failed |= bool(problems)
    return 1 if failed or not folders else 0


if __name__ == "__main__":
    import sys
    sys.exit(main(sys.argv[1:]))
