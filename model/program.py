# ============================================================================
# program.py : control words, program images and host load words
# ============================================================================

from model.ranohira_model import (
    ALU_OPS, LINKS, LS_OPS, MAC_OPS, MASK32, MEMORY_BANK0,
    MEMORY_BANK1, MEMORY_PROGRAM, MEMORY_TABLE_A, MEMORY_TABLE_B, PC_OPS,
    PROGRAM_WORDS, TABLE_WORDS, encode_cw, host_header)

TABLE_A_MASK = (1 << 64) - 1


def code(destination, source):
    """Select code of a source on a destination (specification Table 9)."""
    if isinstance(source, int):
        return source
    try:
        return LINKS[destination].index(source)
    except ValueError:
        raise ValueError(f"{source} has no link to {destination}") from None


# ----------------------------------------------------------------------------
# One instruction word
# ----------------------------------------------------------------------------

class Word:
    """A control word given by unit, plus its immediate.

    Slots: alu0, alu1 = (op, a, b); mac0..mac3 = (op, a, b); read0..read3 =
    entry; write0, write1 = (source, entry); bank0, bank1 = (op, address
    source); store = source; pc = (op, operand source); push = source;
    pop = True.
    """

    def __init__(self, imm=None, **slots):
        self.slots = {}
        self.imm = None
        self.merge(imm=imm, **slots)

    def merge(self, imm=None, **slots):
        if imm is not None:
            imm &= MASK32
            if self.imm is not None and self.imm != imm:
                raise ValueError(f"immediate {self.imm:#x} and {imm:#x} meet")
            self.imm = imm
        for name, value in slots.items():
            if name == "read":
                for port, entry in enumerate(value):
                    if entry is not None:
                        self.merge(**{f"read{port}": entry})
                continue
            if not isinstance(value, tuple):
                value = (value,)
            if name in self.slots and self.slots[name] != value:
                raise ValueError(f"slot {name}: {self.slots[name]} and {value} meet")
            self.slots[name] = value
        return self

    def copy(self):
        return Word(imm=self.imm, **self.slots)

    def fields(self):
        f = {}
        for name, value in self.slots.items():
            if name.startswith("alu"):
                k = name[3]
                f[f"alu{k}_op"] = ALU_OPS.index(value[0])
                if len(value) > 1:
                    f[f"alu{k}_a"] = code(f"alu{k}_a", value[1])
                if len(value) > 2:
                    f[f"alu{k}_b"] = code(f"alu{k}_b", value[2])
            elif name.startswith("mac"):
                k = name[3]
                f[f"mac{k}_op"] = MAC_OPS.index(value[0])
                if len(value) > 1:
                    f[f"mac{k}_a"] = code(f"mac{k}_a", value[1])
                if len(value) > 2:
                    f[f"mac{k}_b"] = code(f"mac{k}_b", value[2])
            elif name.startswith("read"):
                f[f"rf_read{name[4]}"] = value[0]
            elif name.startswith("write"):
                p = name[5]
                f[f"rf_write{p}"] = code(f"rf_write{p}", value[0])
                f[f"rf_write{p}_address"] = value[1]
                f[f"rf_write{p}_enable"] = 1
            elif name in ("bank0", "bank1"):
                f[f"{name}_op"] = LS_OPS.index(value[0])
                if len(value) > 1:
                    f[f"{name}_address"] = code(f"{name}_address", value[1])
            elif name == "store":
                f["store_data"] = code("store_data", value[0])
            elif name == "pc":
                f["pc_op"] = PC_OPS.index(value[0])
                if len(value) > 1:
                    f["pc_operand"] = code("pc_operand", value[1])
            elif name == "push":
                f["result"] = code("result", value[0])
                f["push"] = 1
            elif name == "pop":
                f["pop"] = int(bool(value[0]))
            elif name == "fields":
                f.update(value[0])
            else:
                raise ValueError(f"unknown slot {name}")
        return f

    def cw(self):
        return encode_cw(self.fields())

    def uses(self, source):
        return any(source in value for value in self.slots.values())


def raw(fields, imm=0):
    """A word from CW field codes (the names of CW_FIELDS)."""
    return Word(imm=imm, fields=(dict(fields),))


# ----------------------------------------------------------------------------
# Straight-line block scheduled by cycle offset
# ----------------------------------------------------------------------------

class Block:
    """Words placed by cycle offset, so that latencies read directly."""

    def __init__(self):
        self.slots = {}

    def at(self, offset, imm=None, **slots):
        self.slots.setdefault(offset, Word()).merge(imm=imm, **slots)
        return offset

    def fit(self, earliest, imm=None, **slots):
        """Place at the first offset from earliest where nothing meets."""
        offset = earliest
        while True:
            trial = self.slots.get(offset, Word()).copy()
            try:
                trial.merge(imm=imm, **slots)
            except ValueError:
                offset += 1
                continue
            self.slots[offset] = trial
            return offset

    def fill(self, first, last, **slots):
        """Merge the same slots into every word from first to last."""
        for offset in range(first, last + 1):
            self.at(offset, **slots)

    def __len__(self):
        return max(self.slots) + 1 if self.slots else 0

    def words(self):
        return [self.slots.get(t, Word()) for t in range(len(self))]


# ----------------------------------------------------------------------------
# Program image with table deduplication
# ----------------------------------------------------------------------------

class Image:
    """Program words by address, compressed through the two tables."""

    def __init__(self):
        self.words = {}

    def place(self, address, words):
        for offset, word in enumerate(words):
            where = (address + offset) % PROGRAM_WORDS
            if where in self.words:
                raise ValueError(f"program address {where} placed twice")
            self.words[where] = word
        return (address + len(words)) % PROGRAM_WORDS

    def assemble(self):
        """Returns program {address: 64-bit word}, table A and table B lists."""
        tables = ([0], [0])
        index = ({0: 0}, {0: 0})
        program = {}
        for address in sorted(self.words):
            word = self.words[address]
            cw = word.cw()
            halves = (cw & TABLE_A_MASK, cw >> 64)
            entry = []
            for t in (0, 1):
                if halves[t] not in index[t]:
                    index[t][halves[t]] = len(tables[t])
                    tables[t].append(halves[t])
                entry.append(index[t][halves[t]])
            program[address] = (word.imm or 0) | (entry[0] << 32) | (entry[1] << 40)
        for t, name in ((0, "A"), (1, "B")):
            if len(tables[t]) > TABLE_WORDS:
                raise ValueError(f"table {name} needs {len(tables[t])} entries")
        return program, tables[0], tables[1]


# ----------------------------------------------------------------------------
# Host load words (interface Table 2)
# ----------------------------------------------------------------------------

def halves(words64):
    out = []
    for word in words64:
        out += [word & MASK32, word >> 32]
    return out


def load(memory, index, data):
    """A header and its data words, split where the count field ends."""
    out = []
    data = list(data)
    while True:
        chunk, data = data[:2047], data[2047:]
        out.append(host_header(memory, index, len(chunk)))
        out += [word & MASK32 for word in chunk]
        index = (index + len(chunk)) % 1024
        if not data:
            return out


def runs(words):
    """Contiguous (first, [values]) runs of a {address: value} map."""
    out = []
    for address in sorted(words):
        if out and out[-1][0] + len(out[-1][1]) == address:
            out[-1][1].append(words[address])
        else:
            out.append((address, [words[address]]))
    return out


def host_image(image, bank0=None, bank1=None):
    """Host words loading an image and two bank maps, one header a run."""
    program, table_a, table_b = image.assemble()
    out = []
    for first, values in runs(program):
        out += load(MEMORY_PROGRAM, 2 * first, halves(values))
    out += load(MEMORY_TABLE_A, 0, halves(table_a))
    out += load(MEMORY_TABLE_B, 0, halves(table_b))
    for memory, bank in ((MEMORY_BANK0, bank0), (MEMORY_BANK1, bank1)):
        for first, values in runs(bank or {}):
            out += load(memory, first, values)
    return out
