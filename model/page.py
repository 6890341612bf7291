# ==========================================================================
# page.py  Connection page, raw access and map checks
# ==========================================================================

from collections import Counter
from typing import NamedTuple

from .layout import FULL, Word, decode, encode

SEGMENT_BITS = 32
SEGMENTS     = 8


class Connection(NamedTuple):
    in_lane:  int
    in_slot:  int
    out_lane: int
    out_slot: int
    middle:   int

    @property
    def ingress(self):
        return (self.in_lane, self.in_slot)

    @property
    def egress(self):
        return (self.out_lane, self.out_slot)


class Page:
    def __init__(self, geometry=FULL, words=None):
        self.geometry = geometry
        if words is None:
            words = [Word.empty(geometry) for _ in range(geometry.slots)]
        if len(words) != geometry.slots:
            raise ValueError("page needs one word per slot")
        self.words = [word.copy() for word in words]

    def copy(self):
        return Page(self.geometry, self.words)

    def __eq__(self, other):
        if not isinstance(other, Page):
            return NotImplemented
        return self.geometry == other.geometry and self.words == other.words

    # ======================================================================
    # Word access
    # ======================================================================

    def read(self, slot):
        return self.words[slot].copy()

    def write(self, slot, word):
        self.words[slot] = word.copy()

    def raw(self, slot):
        return encode(self.geometry, self.words[slot])

    def load_raw(self, slot, value):
        self.words[slot] = decode(self.geometry, value)

    def read_segment(self, slot, index):
        if not 0 <= index < SEGMENTS:
            raise ValueError("segment index out of range")
        return (self.raw(slot) >> (SEGMENT_BITS * index)) & 0xFFFF_FFFF

    def write_segment(self, slot, index, value):
        if not 0 <= index < SEGMENTS:
            raise ValueError("segment index out of range")
        shift = SEGMENT_BITS * index
        word = self.raw(slot) & ~(0xFFFF_FFFF << shift)
        self.load_raw(slot, word | ((value & 0xFFFF_FFFF) << shift))

    def place(self, connection):
        source = self.words[connection.in_slot]
        target = self.words[connection.out_slot]
        source.in_sel[connection.middle] = connection.in_lane
        target.rd_addr[connection.middle] = connection.in_slot
        target.out_sel[connection.out_lane] = connection.middle

    # ======================================================================
    # Connections held
    # ======================================================================

    def connections(self):
        middles = self.geometry.middles
        found = []
        for out_slot, word in enumerate(self.words):
            for out_lane, middle in enumerate(word.out_sel):
                if middle >= middles:
                    continue
                in_slot = word.rd_addr[middle]
                in_lane = self.words[in_slot].in_sel[middle]
                found.append(Connection(in_lane, in_slot, out_lane, out_slot, middle))
        return found

    def egress_map(self, connections=None):
        if connections is None:
            connections = self.connections()
        return {(c.out_lane, c.out_slot): (c.in_lane, c.in_slot) for c in connections}

    def violations(self, connections=None):
        if connections is None:
            connections = self.connections()
        problems = []

        # Middle read twice at one output slot
        for out_slot, word in enumerate(self.words):
            named = [m for m in word.out_sel if m < self.geometry.middles]
            if len(set(named)) == len(named):
                continue
            for middle, count in sorted(Counter(named).items()):
                if count > 1:
                    problems.append(f"middle {middle} feeds {count} lanes at output slot {out_slot}")

        # Middle read twice at one input slot
        counts = Counter((c.middle, c.in_slot) for c in connections)
        for (middle, in_slot), count in sorted(counts.items()):
            if count > 1:
                problems.append(f"middle {middle} carries {count} connections at input slot {in_slot}")

        # Ingress feeding two egresses
        counts = Counter((c.in_lane, c.in_slot) for c in connections)
        for ingress, count in sorted(counts.items()):
            if count > 1:
                problems.append(f"ingress {ingress} feeds {count} egresses")

        for c in connections:
            if c.in_lane >= self.geometry.lanes:
                problems.append(f"egress {c.egress} selects lane {c.in_lane}")
        return problems
