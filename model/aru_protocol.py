"""Behavioural model of the Rethel-ARU slot protocol, without cycle timing."""

import os
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import aru_model

SLOTS = 8
WINDOW = 8
AHEAD_LIMIT = 128
BEATS = 4
BEAT_ELEMENTS = 32
COUNTER_MAX = 0xFFFF


class ReducerModel:
    """Ingress framing, window, scoreboard and retire order of the block.

    Complete oldest slots retire at once unless hold_retire is set, in which
    case they retire only on drain(). That stands in for the merge time, which
    decides whether a copy of a complete head counts as a duplicate or as late.
    """

    def __init__(self, hold_retire=False):
        self.hold_retire = hold_retire
        self.base_tag = 0
        self.pending = deque()
        self.heads = []
        self.core_reset()

    # CONTROL

    def core_reset(self):
        """Core reset: slots, ingress and counters cleared, enable low."""
        self.enable = False
        self.retire_tag = 0
        self.arrived = [[False] * aru_model.DEVICES for _ in range(SLOTS)]
        self.stored = [[None] * aru_model.DEVICES for _ in range(SLOTS)]
        self.dup_count = 0
        self.range_count = 0
        self.frame_count = 0
        self.due = 0
        self.discarding = True
        self.current = None
        self.held = None

    def fab_reset(self):
        """Fab reset: enable and BASE_TAG return to reset, core state kept."""
        self.base_tag = 0
        self.enable = False
        self._advance()

    def set_base_tag(self, tag):
        self.base_tag = tag & 0xFF

    def set_enable(self, value):
        """Core enable; a rising edge on an empty buffer loads BASE_TAG."""
        if value and not self.enable and self.buffer_empty:
            self.retire_tag = self.base_tag
        self.enable = bool(value)
        self._advance()

    def clear_counters(self):
        self.dup_count = 0
        self.range_count = 0
        self.frame_count = 0

    def drain(self, count=None):
        """Retire up to count complete oldest slots (all when None)."""
        retired = 0
        while self._oldest_complete() and (count is None or retired < count):
            self._merge_oldest()
            retired += 1
        self._advance()
        return retired

    # STREAM

    def send_beat(self, first, tag=0, device=0, max_bits=0, sum_bits=0, elements=None):
        """One ingress transfer; sideband matters on beat 0 only."""
        elements = list(elements) if elements is not None else [0] * BEAT_ELEMENTS
        self.pending.append((bool(first), tag & 0xFF, device & 7, max_bits, sum_bits, elements))
        self._advance()

    def send_packet(self, tag, device, max_bits, sum_bits, elements):
        """Four beats of one packet, 128 elements."""
        for beat in range(BEATS):
            part = elements[BEAT_ELEMENTS * beat:BEAT_ELEMENTS * (beat + 1)]
            self.send_beat(beat == 0, tag, device, max_bits, sum_bits, part)

    def pop_heads(self):
        """Heads completed so far as (tag, M, L, results), in order."""
        heads = self.heads
        self.heads = []
        return heads

    # STATUS

    @property
    def occupied(self):
        return sum(1 << slot for slot in range(SLOTS) if any(self.arrived[slot]))

    @property
    def waiting(self):
        return self.held is not None

    @property
    def buffer_empty(self):
        return self.occupied == 0

    @property
    def stalled(self):
        """Input is left that the block will not take without a drain or reset."""
        return bool(self.pending) or self.held is not None

    # INGRESS

    def _advance(self):
        while True:
            if self.held is not None:
                if not self._admit(self.held):
                    return
                self.held = None
                continue
            if not self.pending:
                return
            if self.due == 0 and not self.enable:
                return
            self._take(self.pending.popleft())

    def _take(self, beat):
        first = beat[0]
        if first:
            if self.due != 0:
                self._count("frame_count")
            self.discarding = False
            self.current = None
            self.due = 0
            if not self._admit(beat):
                self.held = beat
        elif self.due == 0:
            if not self.discarding:
                self.discarding = True
                self._count("frame_count")
        else:
            self._continue(beat[5])

    def _admit(self, beat):
        _, tag, device, max_bits, sum_bits, elements = beat
        distance = (tag - self.retire_tag) & 0xFF
        if WINDOW <= distance < AHEAD_LIMIT:
            return False

        self.due = 1
        self.current = None
        if distance >= AHEAD_LIMIT:
            self._count("range_count")
        elif self.arrived[tag % SLOTS][device]:
            self._count("dup_count")
        else:
            self.current = [tag % SLOTS, device, max_bits, sum_bits, list(elements)]
        return True

    def _continue(self, elements):
        if self.current is not None:
            self.current[4].extend(elements)
        self.due += 1
        if self.due < BEATS:
            return

        self.due = 0
        if self.current is not None:
            slot, device, max_bits, sum_bits, data = self.current
            self.stored[slot][device] = (device, max_bits, sum_bits, data)
            self.arrived[slot][device] = True
            self.current = None
        if not self.hold_retire:
            while self._oldest_complete():
                self._merge_oldest()

    def _count(self, name):
        setattr(self, name, min(COUNTER_MAX, getattr(self, name) + 1))

    # RETIRE

    def _oldest_complete(self):
        return all(self.arrived[self.retire_tag % SLOTS])

    def _merge_oldest(self):
        slot = self.retire_tag % SLOTS
        m_out, l_out, results = aru_model.merge_head(self.stored[slot])
        self.heads.append((self.retire_tag, m_out, l_out, results))
        self.arrived[slot] = [False] * aru_model.DEVICES
        self.stored[slot] = [None] * aru_model.DEVICES
        self.retire_tag = (self.retire_tag + 1) & 0xFF
