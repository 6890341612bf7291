# ==========================================================================
# layout.py  Connection word fields and their encoding
# ==========================================================================

from dataclasses import dataclass

WORD_BITS   = 256
LANE_BITS   = 4
SLOT_BITS   = 6
SELECT_BITS = 5
IDLE        = 31


# ==========================================================================
# Sizes
# ==========================================================================

@dataclass(frozen=True)
class Geometry:
    lanes:   int = 16
    middles: int = 16
    slots:   int = 64

    def __post_init__(self):
        if not 1 <= self.lanes <= 1 << LANE_BITS:
            raise ValueError(f"{self.lanes} lanes do not fit a {LANE_BITS}-bit in_sel")
        if not 1 <= self.slots <= 1 << SLOT_BITS:
            raise ValueError(f"{self.slots} slots do not fit a {SLOT_BITS}-bit rd_addr")
        if not 1 <= self.middles <= IDLE:
            raise ValueError(f"{self.middles} middles leave no idle code in out_sel")
        if self.used_bits > WORD_BITS:
            raise ValueError(f"word needs {self.used_bits} bits")

    @property
    def rd_addr_base(self):
        return LANE_BITS * self.middles

    @property
    def out_sel_base(self):
        return (LANE_BITS + SLOT_BITS) * self.middles

    @property
    def used_bits(self):
        return self.out_sel_base + SELECT_BITS * self.lanes

    def in_sel_lsb(self, middle):
        return LANE_BITS * middle

    def rd_addr_lsb(self, middle):
        return self.rd_addr_base + SLOT_BITS * middle

    def out_sel_lsb(self, lane):
        return self.out_sel_base + SELECT_BITS * lane


FULL = Geometry()


# ==========================================================================
# Decoded word
# ==========================================================================

class Word:
    __slots__ = ("in_sel", "rd_addr", "out_sel", "reserved")

    def __init__(self, in_sel, rd_addr, out_sel, reserved=0):
        self.in_sel = list(in_sel)
        self.rd_addr = list(rd_addr)
        self.out_sel = list(out_sel)
        self.reserved = reserved

    @classmethod
    def empty(cls, geometry):
        return cls([0] * geometry.middles, [0] * geometry.middles, [IDLE] * geometry.lanes)

    def copy(self):
        return Word(self.in_sel, self.rd_addr, self.out_sel, self.reserved)

    def named_middles(self, middles):
        return {code for code in self.out_sel if code < middles}

    def __eq__(self, other):
        if not isinstance(other, Word):
            return NotImplemented
        return (self.in_sel == other.in_sel and self.rd_addr == other.rd_addr
                and self.out_sel == other.out_sel and self.reserved == other.reserved)

    def __repr__(self):
        return f"Word(in_sel={self.in_sel}, rd_addr={self.rd_addr}, out_sel={self.out_sel})"


# ==========================================================================
# Encode and decode
# ==========================================================================

def _field(value, lsb, bits):
    return (value >> lsb) & ((1 << bits) - 1)


def encode(geometry, word):
    value = word.reserved
    for middle in range(geometry.middles):
        value |= (word.in_sel[middle] & 0xF) << geometry.in_sel_lsb(middle)
        value |= (word.rd_addr[middle] & 0x3F) << geometry.rd_addr_lsb(middle)
    for lane in range(geometry.lanes):
        value |= (word.out_sel[lane] & 0x1F) << geometry.out_sel_lsb(lane)
    return value


def decode(geometry, value):
    if not 0 <= value < 1 << WORD_BITS:
        raise ValueError("connection word out of range")

    in_sel = [_field(value, geometry.in_sel_lsb(m), LANE_BITS) for m in range(geometry.middles)]
    rd_addr = [_field(value, geometry.rd_addr_lsb(m), SLOT_BITS) for m in range(geometry.middles)]
    out_sel = [_field(value, geometry.out_sel_lsb(j), SELECT_BITS) for j in range(geometry.lanes)]

    # Bits above the last out_sel are kept in place, so they read back as written
    reserved = value & ~((1 << geometry.used_bits) - 1)
    return Word(in_sel, rd_addr, out_sel, reserved)
