#!/usr/bin/env python3
"""Transaction-level reference model of the Lira-IMC write path."""

import argparse
import sys

LINE_BYTES = 64
UNITS = (0, 1, 2, 3, 4, 5, 6, 8)
CLASS_BYTES = tuple(8 * u for u in UNITS)

# base-plus-delta codes: code -> (word bytes, delta bytes)
CODES = {
    1: (8, 1),
    2: (8, 2),
    3: (4, 1),
    4: (8, 4),
    5: (4, 2),
    6: (2, 1),
}
CODE_ORDER = (1, 3, 2, 6, 5, 4)

# encoding numbers used in the case files
ENC_ZERO = 0
ENC_REPEAT = 7
ENC_RAW = 8

OVERFLOW_ENTRIES = 4
SPILL_ROWS = 16


# Compression

def code_bytes(code):
    word, delta = CODES[code]
    return 1 + word + (LINE_BYTES // word - 1) * delta


def class_of_bytes(count):
    for cls, size in enumerate(CLASS_BYTES):
        if count <= size:
            return cls
    raise ValueError(count)


def words(line, width):
    return [int.from_bytes(line[k:k + width], "little") for k in range(0, LINE_BYTES, width)]


def deltas(line, code):
    """Deltas of words 1 to N-1 against word 0, or None when one does not fit."""
    width, dbytes = CODES[code]
    values = words(line, width)
    modulus = 1 << (8 * width)
    half = 1 << (8 * dbytes - 1)
    result = []
    for value in values[1:]:
        diff = (value - values[0]) % modulus
        if diff >= modulus // 2:
            diff -= modulus
        if diff < -half or diff >= half:
            return None
        result.append(diff)
    return result


def header_form(line, code):
    width, dbytes = CODES[code]
    found = deltas(line, code)
    if found is None:
        return None
    form = bytearray([code])
    form += line[0:width]
    for diff in found:
        form += (diff % (1 << (8 * dbytes))).to_bytes(dbytes, "little")
    return bytes(form)


def compress(line):
    """Return (class, encoding, compressed bytes) of the smallest valid encoding."""
    line = bytes(line)
    assert len(line) == LINE_BYTES
    if line == bytes(LINE_BYTES):
        return 0, ENC_ZERO, b""
    if line == line[0:8] * 8:
        return 1, ENC_REPEAT, line[0:8]
    for code in CODE_ORDER:
        form = header_form(line, code)
        if form is not None:
            assert len(form) == code_bytes(code)
            return class_of_bytes(len(form)), code, form
    return 7, ENC_RAW, line


def slot_form(line, slot):
    """Stored form of a line in a slot of class `slot`, padded to the slot, or None."""
    line = bytes(line)
    cls, enc, form = compress(line)
    if cls > slot:
        return None
    if slot == 0:
        return b""
    if slot == 1:
        return line[0:8]
    if slot == 7:
        return line
    if cls <= 1:
        form = bytes([1]) + line[0:8] + bytes(7)
    return form + bytes(CLASS_BYTES[slot] - len(form))


def decode(form, slot):
    """Rebuild the line from a stored form of slot class `slot`."""
    form = bytes(form)
    if slot == 0:
        return bytes(LINE_BYTES)
    if slot == 1:
        return form[0:8] * 8
    if slot == 7:
        return form[0:LINE_BYTES]
    code = form[0]
    width, dbytes = CODES[code]
    base = int.from_bytes(form[1:1 + width], "little")
    modulus = 1 << (8 * width)
    out = bytearray(form[1:1 + width])
    position = 1 + width
    for _ in range(LINE_BYTES // width - 1):
        diff = int.from_bytes(form[position:position + dbytes], "little", signed=True)
        position += dbytes
        out += ((base + diff) % modulus).to_bytes(width, "little")
    return bytes(out)


def to_int(data):
    return int.from_bytes(bytes(data), "little")


def from_int(value, count=LINE_BYTES):
    return value.to_bytes(count, "little")


# Metadata record

class Record:
    def __init__(self, classes=None, base=0, overflow=None, reserved=0):
        self.classes = list(classes) if classes is not None else [0] * 64
        self.base = base
        self.overflow = list(overflow) if overflow is not None else [(0, 0)] * OVERFLOW_ENTRIES
        self.reserved = reserved

    def copy(self):
        return Record(self.classes, self.base, self.overflow, self.reserved)

    def pack(self):
        value = 0
        for i, cls in enumerate(self.classes):
            value |= (cls & 7) << (3 * i)
        value |= (self.base & ((1 << 34) - 1)) << 192
        for k, (valid, line) in enumerate(self.overflow):
            value |= (((valid & 1) << 6) | (line & 63)) << (226 + 7 * k)
        value |= (self.reserved & 3) << 254
        return value

    @classmethod
    def unpack(cls, value):
        classes = [(value >> (3 * i)) & 7 for i in range(64)]
        base = (value >> 192) & ((1 << 34) - 1)
        overflow = []
        for k in range(OVERFLOW_ENTRIES):
            field = (value >> (226 + 7 * k)) & 127
            overflow.append((field >> 6, field & 63))
        return cls(classes, base, overflow, (value >> 254) & 3)

    def same(self, other):
        """Equal as seen by the layout: free entries may keep any line number."""
        if self.classes != other.classes or self.base != other.base or self.reserved != other.reserved:
            return False
        for (va, la), (vb, lb) in zip(self.overflow, other.overflow):
            if va != vb or (va and la != lb):
                return False
        return True

    def total_units(self):
        return sum(UNITS[c] for c in self.classes)

    def packed_loc(self, line):
        return self.base * 8 + sum(UNITS[c] for c in self.classes[:line])

    def overflow_loc(self, entry):
        total = self.total_units()
        return self.base * 8 + 8 * ((total + 7) // 8) + 8 * entry

    def overflow_entry(self, line):
        for k, (valid, named) in enumerate(self.overflow):
            if valid and named == line:
                return k
        return None

    def free_entry(self):
        for k, (valid, _) in enumerate(self.overflow):
            if not valid:
                return k
        return None

    def location(self, line):
        """(location, stored class) of the line as the record places it."""
        entry = self.overflow_entry(line)
        if entry is not None:
            return self.overflow_loc(entry), 7
        return self.packed_loc(line), self.classes[line]


# Spill ring and table

class SpillRing:
    def __init__(self, base=0, size=0):
        self.base = base
        self.size = size
        self.wptr = 0
        self.rptr = 0
        self.rows = {}

    def full(self):
        if self.size == 0:
            return True
        return (self.wptr - self.rptr) % (2 * self.size) == self.size

    def can_spill(self):
        return len(self.rows) < SPILL_ROWS and not self.full()

    def take(self, address):
        loc = self.base + 8 * (self.wptr % self.size)
        self.wptr = (self.wptr + 1) % (2 * self.size)
        self.rows[address] = loc
        return loc

    def resize(self, size):
        """A write of the size empties the ring."""
        self.size = size
        self.wptr = 0
        self.rptr = 0

    def drop_page(self, page):
        for address in [a for a in self.rows if a >> 6 == page]:
            del self.rows[address]


# Placement

MOVE_BACK = "move_back"
OVERFLOW = "overflow"
SPILLED = "spilled"
SLOT = "slot"
GROW = "grow"
SPILL = "spill"
SPILL_WAIT = "spill_wait"

DECISION_CODES = {MOVE_BACK: 1, OVERFLOW: 2, SPILLED: 3, SLOT: 4, GROW: 5, SPILL: 6, SPILL_WAIT: 7}


class Decision:
    def __init__(self, kind, loc, stored, record, update, entry=None):
        self.kind = kind
        self.loc = loc
        self.stored = stored
        self.record = record
        self.update = update
        self.entry = entry

    def nothing(self):
        return self.stored == 0


def place(record, address, cls, ring):
    """Decide where a written line goes. Returns a Decision; record and ring are updated."""
    line = address & 63
    slot = record.classes[line]
    entry = record.overflow_entry(line)
    if entry is not None:
        if cls <= slot:
            new = record.copy()
            new.overflow[entry] = (0, new.overflow[entry][1])
            return Decision(MOVE_BACK, record.packed_loc(line), slot, new, True, entry)
        return Decision(OVERFLOW, record.overflow_loc(entry), 7, record, False, entry)
    if address in ring.rows:
        return Decision(SPILLED, ring.rows[address], 7, record, False)
    if cls <= slot:
        return Decision(SLOT, record.packed_loc(line), slot, record, False)
    entry = record.free_entry()
    if entry is not None:
        new = record.copy()
        new.overflow[entry] = (1, line)
        return Decision(GROW, new.overflow_loc(entry), 7, new, True, entry)
    if not ring.can_spill():
        return Decision(SPILL_WAIT, 0, 7, record, False)
    return Decision(SPILL, ring.take(address), 7, record, False)


# Write path at the transaction level

class Entry:
    def __init__(self, address, data, decision, waiting):
        self.address = address
        self.data = bytes(data)
        self.decision = decision
        self.state = "waiting" if waiting else "ready"

    def form(self):
        if self.state == "waiting":
            return self.data, 7
        return slot_form(self.data, self.decision.stored), self.decision.stored


class WritePath:
    """Evictions, drains, write-throughs and probes in the order they are accepted.

    The channel controller's memory is `memory` (location -> stored form and class)
    and `records` (page -> Record). The cache is modelled only as the set of pages
    whose record the write path holds; a line of any other page waits for a fill.
    """

    def __init__(self, ring=None):
        self.records = {}
        self.cached = {}
        self.memory = {}
        self.ring = ring if ring is not None else SpillRing()
        self.entries = []
        self.pending = {}
        self.held = None

    def evict(self, address, data):
        page = address >> 6
        cls = compress(data)[0]
        if page not in self.cached or page == self.held:
            entry = Entry(address, data, None, True)
            entry.cls = cls
            self.pending.setdefault(page, []).append(entry)
            self.entries.append(entry)
            return entry
        decision = place(self.cached[page], address, cls, self.ring)
        self.cached[page] = decision.record
        entry = Entry(address, data, decision, False)
        self.entries.append(entry)
        return entry

    def fill(self, page):
        assert page != self.held, "no fill while the page is held"
        self.cached[page] = self.records[page].copy()
        for entry in self.pending.pop(page, []):
            entry.decision = place(self.cached[page], entry.address, entry.cls, self.ring)
            self.cached[page] = entry.decision.record
            entry.state = "ready"

    def drain(self, entry):
        """Data write accepted: returns the dw_ transfer (loc, class, form) or None."""
        assert entry.state == "ready"
        decision = entry.decision
        transfer = None
        if not decision.nothing():
            form = slot_form(entry.data, decision.stored)
            self.memory[decision.loc] = (form, decision.stored)
            transfer = (decision.loc, decision.stored, form)
        entry.state = "written" if decision.update else "free"
        if entry.state == "free":
            self.entries.remove(entry)
        return transfer

    def write_through(self, entry):
        assert entry.state == "written"
        self.records[entry.address >> 6] = entry.decision.record.copy()
        entry.state = "free"
        self.entries.remove(entry)

    def invalidate(self, page):
        """Holds the page: its lines wait raw until the release and a fill."""
        self.cached.pop(page, None)
        self.held = page

    def release(self):
        self.ring.drop_page(self.held)
        self.held = None

    def probe(self, address):
        """(kind, class, loc, data) as the probe port answers."""
        for entry in reversed(self.entries):
            if entry.address != address:
                continue
            if entry.state == "waiting":
                return 1, 7, 0, entry.data
            form, stored = entry.form()
            if entry.state == "ready":
                return 1, stored, entry.decision.loc, form
            return 2, stored, entry.decision.loc, b""
        if address in self.ring.rows:
            return 2, 7, self.ring.rows[address], b""
        return 0, 0, 0, b""

    def stored_line(self, address):
        """The line as memory holds it, read through the record and the spill rows."""
        page = address >> 6
        if address in self.ring.rows:
            form, _ = self.memory[self.ring.rows[address]]
            return decode(form, 7)
        loc, stored = self.records[page].location(address & 63)
        if stored == 0:
            return bytes(LINE_BYTES)
        form, _ = self.memory[loc]
        return decode(form, stored)


# Worked examples

def hexbytes(text):
    return bytes.fromhex(text.replace(" ", ""))


def selftest():
    failures = []

    def check(name, got, want):
        if got != want:
            failures.append("%s: got %r, want %r" % (name, got, want))

    # zero and repeated word
    check("zero", compress(bytes(64))[:2], (0, ENC_ZERO))
    word = hexbytes("efcdab8967452301")
    check("repeat", compress(word * 8), (1, ENC_REPEAT, word))

    # code 1: 8-byte words 0x1000 + k, deltas 0..7
    line = b"".join((0x1000 + k).to_bytes(8, "little") for k in range(8))
    check("code1", compress(line),
          (2, 1, hexbytes("01 0010000000000000 01 02 03 04 05 06 07")))

    # code 1 limits: deltas +127 and -128 fit
    line = b"".join(v.to_bytes(8, "little") for v in
                    [0x500, 0x500 + 127, 0x500 - 128, 0x500, 0x500, 0x500, 0x500, 0x501])
    check("code1 limits", compress(line)[:2], (2, 1))
    check("code1 limits form", compress(line)[2],
          hexbytes("01 0005000000000000 7f 80 00 00 00 00 01"))

    # +128 needs two delta bytes; its 4-byte view has a zero high word, so code 3 fails too
    line = b"".join(v.to_bytes(8, "little") for v in [0x500, 0x500 + 128] + [0x500] * 6)
    check("code2", compress(line),
          (3, 2, hexbytes("02 0005000000000000 8000 0000 0000 0000 0000 0000 0000")))

    # 8-byte wrap: word 0 all ones, word 1 zero gives delta +1
    line = hexbytes("ff" * 8) + bytes(8) + hexbytes("ff" * 8) * 6
    check("wrap", compress(line)[2][:11], hexbytes("01 ffffffffffffffff 01 00"))

    # code 3: 4-byte words 0x80000000 + small deltas; the 8-byte view does not fit
    values = [0x80000000, 0x80000001, 0x7fffff80, 0x8000007f] + [0x80000000] * 12
    line = b"".join(v.to_bytes(4, "little") for v in values)
    check("code3", compress(line),
          (3, 3, hexbytes("03 00000080 01 80 7f") + bytes(12)))

    # code 6: 2-byte words, deltas fit one byte but the 4-byte view does not
    values = [0x1234 + (k % 2) * 0x40 - (k % 3) * 0x30 for k in range(32)]
    line = b"".join(v.to_bytes(2, "little") for v in values)
    check("code6 class", compress(line)[:2], (5, 6))
    check("code6 bytes", len(compress(line)[2]), 34)

    # code 5 beats code 4: 4-byte words, 2-byte deltas
    values = [0x00010000 + (k * 0x0711 if k % 2 else -k * 0x222) for k in range(16)]
    line = b"".join((v % (1 << 32)).to_bytes(4, "little") for v in values)
    check("code5", compress(line)[:2], (5, 5))

    # code 4: 8-byte words, 4-byte deltas near the limit
    values = [0x0123456789abcdef, 0x0123456789abcdef + 0x7fffffff,
              0x0123456789abcdef - 0x80000000] + [0x0123456789abcdef + 0x10000] * 5
    line = b"".join(v.to_bytes(8, "little") for v in values)
    check("code4", compress(line)[:2], (5, 4))
    values[1] += 1
    line = b"".join(v.to_bytes(8, "little") for v in values)
    check("code4 overflow", compress(line)[:2], (7, ENC_RAW))

    # slot forms of a repeated line
    line = word * 8
    check("slot0", slot_form(line, 0), None)
    check("slot1", slot_form(line, 1), word)
    check("slot3", slot_form(line, 3), bytes([1]) + word + bytes(15))
    check("slot7", slot_form(line, 7), line)
    check("zero in slot1", slot_form(bytes(64), 1), bytes(8))
    check("zero in slot2", slot_form(bytes(64), 2), bytes([1]) + bytes(15))
    check("zero in slot0", slot_form(bytes(64), 0), b"")

    # record layout
    record = Record([2] * 64, base=0x100)
    check("packed line 5", record.packed_loc(5), 0x80A)
    check("overflow 0", record.overflow_loc(0), 0x880)
    check("overflow 3", record.overflow_loc(3), 0x898)
    classes = [7, 0, 1, 3] + [2] * 60
    record = Record(classes, base=0x2, overflow=[(1, 9), (0, 0), (1, 63), (0, 5)], reserved=2)
    check("packed line 4", record.packed_loc(4), 0x10 + 8 + 0 + 1 + 3)
    # total = 8 + 0 + 1 + 3 + 120 = 132 units, rounded up to 136
    check("overflow 2", record.overflow_loc(2), 0x10 + 136 + 16)
    value = record.pack()
    check("class 0 field", value & 7, 7)
    check("class 3 field", (value >> 9) & 7, 3)
    check("base field", (value >> 192) & ((1 << 34) - 1), 2)
    check("entry 0 field", (value >> 226) & 127, 0x49)
    check("entry 2 field", (value >> 240) & 127, 0x7f)
    check("reserved field", value >> 254, 2)
    check("round trip", Record.unpack(value).same(record), True)

    # placement: grow, fit in overflow, move back, exhaustion and spill
    ring = SpillRing(base=0x4000, size=2)
    record = Record([2] * 64, base=0x100)
    raw = bytes(range(64))
    d = place(record, 0x40 * 7 + 3, 7, ring)
    check("grow", (d.kind, d.loc, d.entry), (GROW, 0x880, 0))
    record = d.record
    d = place(record, 0x40 * 7 + 3, 7, ring)
    check("stay in overflow", (d.kind, d.loc, d.update), (OVERFLOW, 0x880, False))
    d = place(record, 0x40 * 7 + 3, 1, ring)
    check("move back", (d.kind, d.loc, d.stored, d.update), (MOVE_BACK, 0x806, 2, True))
    check("entry freed", d.record.overflow[0][0], 0)
    record = d.record
    for k, line in enumerate((10, 11, 12, 13)):
        d = place(record, 0x40 * 7 + line, 5, ring)
        record = d.record
    check("last grow", (d.kind, d.loc, d.entry), (GROW, 0x898, 3))
    d = place(record, 0x40 * 7 + 20, 3, ring)
    check("spill", (d.kind, d.loc), (SPILL, 0x4000))
    d = place(record, 0x40 * 7 + 21, 3, ring)
    check("spill 2", (d.kind, d.loc), (SPILL, 0x4008))
    d = place(record, 0x40 * 7 + 22, 3, ring)
    check("ring full", d.kind, SPILL_WAIT)
    d = place(record, 0x40 * 7 + 20, 0, ring)
    check("spilled line stays", (d.kind, d.loc), (SPILLED, 0x4000))
    d = place(record, 0x40 * 7 + 10, 1, ring)
    check("back beats spill", (d.kind, d.loc), (MOVE_BACK, 0x800 + 20))
    ring.rptr = ring.wptr
    ring.drop_page(7)
    d = place(record, 0x40 * 7 + 22, 3, ring)
    check("ring wraps", (d.kind, d.loc), (SPILL, 0x4000))

    # probes through a move with its write-through held back
    path = WritePath(SpillRing(base=0x9000, size=4))
    page = 0x3
    path.records[page] = Record([3] * 64, base=0x40)
    path.cached[page] = path.records[page].copy()
    address = (page << 6) | 2
    line = b"".join((0x1000 + 3 * k).to_bytes(8, "little") for k in range(8))
    first = path.evict(address, line)
    check("probe ready", path.probe(address)[:3], (1, 3, 0x206))
    path.drain(first)
    check("probe after drain", path.probe(address)[0], 0)
    check("stored", path.stored_line(address), line)
    grown = path.evict(address, raw)
    check("probe grow", path.probe(address)[:3], (1, 7, 0x200 + 192))
    path.drain(grown)
    check("probe written", path.probe(address)[:3], (2, 7, 0x2C0))
    path.write_through(grown)
    check("probe done", path.probe(address)[0], 0)
    check("stored raw", path.stored_line(address), raw)

    # a line of an uncached page waits raw, then places from the fill
    other = 0x55
    path.records[other] = Record([1] * 64, base=0x80)
    address = (other << 6) | 63
    waiting = path.evict(address, word * 8)
    check("probe waiting", path.probe(address), (1, 7, 0, word * 8))
    path.fill(other)
    check("probe filled", path.probe(address)[:3], (1, 1, 0x400 + 63))
    path.drain(waiting)
    check("stored word", path.stored_line(address), word * 8)

    # a held page: its line waits through the rebuild and places from the new record
    path.invalidate(other)
    held = path.evict(address, bytes(range(64)))
    check("probe held", path.probe(address), (1, 7, 0, bytes(range(64))))
    path.records[other] = Record([7] * 64, base=0x900)
    path.release()
    path.fill(other)
    check("placed after the release", path.probe(address)[:3], (1, 7, 0x4800 + 63 * 8))
    path.drain(held)
    check("stored after the release", path.stored_line(address), bytes(range(64)))

    # a size write empties the ring
    ring = SpillRing(base=0x100, size=16)
    for spill in range(9):
        ring.take(spill)
    ring.resize(3)
    check("slot after a resize", ring.take(0x40), 0x100)

    # round trip of every slot form over a few lines
    samples = [bytes(64), word * 8, bytes(range(64)),
               b"".join((0x77 + k).to_bytes(8, "little") for k in range(8))]
    for sample in samples:
        for slot in range(8):
            form = slot_form(sample, slot)
            if form is not None:
                check("round trip %d" % slot, decode(form, slot), sample)
                check("form length %d" % slot, len(form), CLASS_BYTES[slot])

    for failure in failures:
        print("FAIL " + failure)
    print("selftest %s" % ("failed" if failures else "passed"))
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Lira-IMC reference model")
    parser.add_argument("--selftest", action="store_true", help="check the worked examples")
    parser.add_argument("--line", help="compress one line given as 128 hex digits, byte 0 first")
    args = parser.parse_args()
    if args.selftest:
        return 0 if selftest() else 1
    if args.line:
        line = bytes.fromhex(args.line)
        cls, enc, form = compress(line)
        print("class %d encoding %d bytes %d" % (cls, enc, len(form)))
        for slot in range(8):
            stored = slot_form(line, slot)
            if stored is not None:
                print("slot %d %s" % (slot, stored.hex()))
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
