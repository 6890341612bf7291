# ==========================================================================
# switch.py  Slot-accurate data path with page swap
# ==========================================================================

from .layout import FULL, SLOT_BITS
from .page import Page

PERIODS = 256
STATIONS = 5


class PendingError(RuntimeError):
    pass


def egress_cycle(geometry, frame, out_slot):
    return geometry.slots * (frame + 1) + out_slot + STATIONS


def ingress_cycle(geometry, frame, in_slot):
    return geometry.slots * frame + in_slot


class CrossConnect:
    """Two connection macros and the middle memories, one period per step.

    Frames are lists of lanes, each a list of slot words. Period p writes
    frame p into bank p mod 2 of every middle memory and reads frame p - 1
    from the other bank.
    """

    def __init__(self, geometry=FULL, periods=PERIODS):
        self.geometry = geometry
        self.periods = periods
        self.pages = [Page(geometry), Page(geometry)]
        self.active = 0
        self.period = 0
        self.swap_period = None
        self.copy_period = None
        self.last_swap = 0
        self.previous_input_page = 0

        depth = 1 << SLOT_BITS
        self.banks = [[[None] * depth for _ in range(2)] for _ in range(geometry.middles)]
        self.bank_frame = [None, None]

    # ======================================================================
    # Pages and swap
    # ======================================================================

    @property
    def pending(self):
        return self.swap_period is not None or self.copy_period is not None

    @property
    def active_page(self):
        return self.pages[self.active]

    @property
    def standby_page(self):
        if self.pending:
            raise PendingError("standby page is closed while a swap is pending")
        return self.pages[1 - self.active]

    def commit(self, multiframe=None):
        if self.pending:
            raise PendingError("a swap is already pending")
        if multiframe is None:
            multiframe = -(-self.period // self.periods)
        period = multiframe * self.periods
        if period < self.period:
            raise ValueError(f"decision point of multiframe {multiframe} has passed")
        self.swap_period = period

    def advance(self, period):
        # The banks are dropped because the skipped frames were never written
        if period < self.period:
            raise ValueError("the timebase only runs forward")
        if self.copy_period is not None:
            raise PendingError("advance would cut the copy short")
        if self.swap_period is not None and self.swap_period < period:
            raise PendingError("advance would skip a pending swap")
        self.period = period
        self.bank_frame = [None, None]

    # ======================================================================
    # Data path
    # ======================================================================

    def run(self, frames):
        egress = {}
        for frame in frames:
            done = self._period(frame)
            if done is not None:
                egress[self.period - 2] = done
        return egress

    def _period(self, frame):
        geometry = self.geometry
        period = self.period

        # Swap decision
        if period == self.swap_period:
            self.active = 1 - self.active
            self.swap_period = None
            self.copy_period = period + 1
            self.last_swap = period // self.periods

        # The output side follows the page that wrote the frame now being read
        input_page = self.pages[self.active]
        output_page = self.pages[self.previous_input_page]
        self.previous_input_page = self.active

        write_bank = period % 2
        read_bank = 1 - write_bank
        readable = self.bank_frame[read_bank] == period - 1
        lanes = [[0] * geometry.slots for _ in range(geometry.lanes)]

        for slot in range(geometry.slots):
            input_word = input_page.words[slot]
            output_word = output_page.words[slot]

            # Write side
            for middle in range(geometry.middles):
                lane = input_word.in_sel[middle]
                data = frame[lane][slot] if lane < geometry.lanes else 0
                self.banks[middle][write_bank][slot] = data

            # Read side
            for lane, middle in enumerate(output_word.out_sel):
                if middle < geometry.middles:
                    data = self.banks[middle][read_bank][output_word.rd_addr[middle]]
                    lanes[lane][slot] = 0 if data is None else data

            # Copy into the old macro as the new one is read
            if period == self.copy_period:
                self.pages[1 - self.active].write(slot, output_word)

        if period == self.copy_period:
            self.copy_period = None
        self.bank_frame[write_bank] = period
        self.period += 1
        return lanes if readable else None
