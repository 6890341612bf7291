# ==========================================================================
# engine.py  CONNECT, DISCONNECT and LOOKUP on a page
# ==========================================================================

from dataclasses import dataclass, field
from enum import Enum

from .layout import IDLE

MOVES_LIMIT = 127


class Status(Enum):
    OK          = "ok"
    INPUT_USED  = "input_used"
    OUTPUT_USED = "output_used"


class PageError(RuntimeError):
    pass


class ChainError(PageError):
    def __init__(self, chain):
        super().__init__(f"chain still running after {len(chain) // 2} input steps")
        self.chain = chain


@dataclass
class Result:
    status:    Status = Status.OK
    valid:     bool = False
    in_lane:   int = 0
    in_slot:   int = 0
    middle:    int = 0
    exchanges: int = 0
    chain:     list = field(default_factory=list)
    reads:     int = 0
    writes:    int = 0

    @property
    def moves(self):
        return min(self.exchanges, MOVES_LIMIT)

    @property
    def input_steps(self):
        return sum(1 for side, _ in self.chain if side == "input")

    def register(self):
        if not self.valid:
            return 0
        return (self.in_lane | self.in_slot << 4 | self.middle << 16
                | self.moves << 24 | 1 << 31)


# ==========================================================================
# Word exchanges
# ==========================================================================

def exchange_output(word, x, y):
    word.out_sel = [y if code == x else x if code == y else code for code in word.out_sel]
    word.rd_addr[x], word.rd_addr[y] = word.rd_addr[y], word.rd_addr[x]


def exchange_input(word, x, y):
    word.in_sel[x], word.in_sel[y] = word.in_sel[y], word.in_sel[x]


# ==========================================================================
# Engine
# ==========================================================================

class Engine:
    """Edits one page as the rearrangement engine does.

    search_after_exchange moves each chain search behind the write of its
    output word. That order is faulty and is kept only to reproduce the hazard.
    """

    def __init__(self, page, search_after_exchange=False):
        geometry = page.geometry
        if geometry.middles < geometry.lanes:
            raise ValueError("the engine needs at least as many middles as lanes")
        self.page = page
        self.search_after_exchange = search_after_exchange
        self.reads = 0
        self.writes = 0

    def _read(self, slot):
        if not 0 <= slot < self.page.geometry.slots:
            raise PageError(f"rd_addr {slot} names no slot")
        self.reads += 1
        return self.page.read(slot)

    def _write(self, slot, word):
        self.writes += 1
        self.page.write(slot, word)

    def _scan(self):
        # Searches only look, so the stored words are read without a copy
        self.reads += self.page.geometry.slots
        return self.page.words

    def _finish(self, result):
        result.reads, result.writes = self.reads, self.writes
        return result

    # ======================================================================
    # Searches
    # ======================================================================

    def busy_at_input(self, in_slot):
        middles = self.page.geometry.middles
        busy = set()
        for word in self._scan():
            for middle in word.named_middles(middles):
                if word.rd_addr[middle] == in_slot:
                    busy.add(middle)
        return busy

    def find_busy(self, middle, in_slot):
        for slot, word in enumerate(self._scan()):
            if word.rd_addr[middle] == in_slot and middle in word.out_sel:
                return slot
        return None

    # ======================================================================
    # CONNECT
    # ======================================================================

    def connect(self, in_lane, in_slot, out_lane, out_slot):
        geometry = self.page.geometry
        self.reads = self.writes = 0
        self._check_lane(in_lane)
        self._check_lane(out_lane)
        self._check_slot(in_slot)
        self._check_slot(out_slot)

        # Output side
        target = self._read(out_slot)
        if target.out_sel[out_lane] < geometry.middles:
            return self._finish(Result(Status.OUTPUT_USED))
        named = target.named_middles(geometry.middles)
        free_output = [m for m in range(geometry.middles) if m not in named]

        # Input side, checked against the busy set because idle middles keep stale in_sel
        busy = self.busy_at_input(in_slot)
        source = self.page.read(in_slot)
        if any(source.in_sel[m] == in_lane for m in busy):
            return self._finish(Result(Status.INPUT_USED))
        free_input = [m for m in range(geometry.middles) if m not in busy]

        result = Result(valid=True, in_lane=in_lane, in_slot=in_slot)
        both = [m for m in free_input if m not in named]
        if both:
            result.middle = both[0]
        elif not free_input or not free_output:
            raise PageError(f"no middle free at input slot {in_slot} or output slot {out_slot}")
        else:
            x, y = free_input[0], free_output[0]
            self._chain(x, y, out_slot, result)
            result.middle = x

        self._place(in_lane, in_slot, out_lane, out_slot, result.middle)
        return self._finish(result)

    def _chain(self, x, y, out_slot, result):
        limit = self.page.geometry.slots
        u = out_slot
        while True:
            word = self._read(u)
            if x not in word.out_sel:
                exchange_output(word, x, y)
                self._write(u, word)
                result.chain.append(("output", u))
                break

            v = word.rd_addr[x]
            exchange_output(word, x, y)
            if self.search_after_exchange:
                self._write(u, word)
                w = self.find_busy(y, v)
            else:
                w = self.find_busy(y, v)
                self._write(u, word)
            result.chain.append(("output", u))

            word = self._read(v)
            exchange_input(word, x, y)
            self._write(v, word)
            result.chain.append(("input", v))

            if w is None:
                break
            if result.input_steps >= limit:
                raise ChainError(result.chain)
            u = w

        result.exchanges = len(result.chain)

    def _place(self, in_lane, in_slot, out_lane, out_slot, middle):
        source = self._read(in_slot)
        source.in_sel[middle] = in_lane
        self._write(in_slot, source)

        target = self._read(out_slot)
        target.rd_addr[middle] = in_slot
        target.out_sel[out_lane] = middle
        self._write(out_slot, target)

    # ======================================================================
    # DISCONNECT
    # ======================================================================

    def disconnect(self, out_lane, out_slot):
        self.reads = self.writes = 0
        self._check_lane(out_lane)
        self._check_slot(out_slot)

        word = self._read(out_slot)
        removed = word.out_sel[out_lane] < self.page.geometry.middles
        if removed:
            word.out_sel[out_lane] = IDLE
            self._write(out_slot, word)
        return removed

    def _check_lane(self, lane):
        if not 0 <= lane < self.page.geometry.lanes:
            raise ValueError(f"lane {lane} out of range")

    def _check_slot(self, slot):
        if not 0 <= slot < self.page.geometry.slots:
            raise ValueError(f"slot {slot} out of range")


# ==========================================================================
# LOOKUP
# ==========================================================================

def lookup(page, out_lane, out_slot):
    target = page.read(out_slot)
    middle = target.out_sel[out_lane]
    if middle >= page.geometry.middles:
        return Result(valid=False)

    in_slot = target.rd_addr[middle]
    in_lane = page.read(in_slot).in_sel[middle]
    return Result(valid=True, in_lane=in_lane, in_slot=in_slot, middle=middle)
