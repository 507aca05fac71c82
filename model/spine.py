# ============================================================================
# spine.py -- candidate merge and ranked list of sdd_strip
# ============================================================================

from port_group import STATUS_DONE, STATUS_ERROR, STATUS_NO_REGISTER
from rows import MASK32, saturate, unpack_candidate

PARTITIONS = 8
RANK_DEPTH = 16
SELECT_MASK = 0x1F

# Master registers on the core side
LIST_COMMAND = 0x04
LIST_SID = 0x10
LIST_TOTAL = 0x11
LIST_SOURCE = 0x12
LIST_CAPTURES = 0x13
LIST_DROPS = 0x20
LIST_UPDATES = 0x21
CAND_TOTAL = 0x22

COMMAND_CAPTURE = 0x1
COMMAND_CLEAR = 0x2


class Entry:
    __slots__ = ("sid", "total", "partition", "port")

    def __init__(self, sid, total, partition, port):
        self.sid = sid
        self.total = total
        self.partition = partition
        self.port = port

    def fields(self):
        return self.sid, self.total, self.partition, self.port


class Match:
    __slots__ = ("candidate", "partition", "sid", "unit_count", "port",
                 "index")

    def __init__(self, candidate, partition, sid, unit_count, port, index):
        self.candidate = candidate
        self.partition = partition
        self.sid = sid
        self.unit_count = unit_count
        self.port = port
        self.index = index


class Spine:

    def __init__(self, rank_depth=RANK_DEPTH):
        self.rank_depth = rank_depth
        self.edge_count = 0
        self.update_log = []
        self.drop_log = []
        self.list_select = 0
        self._reset_state()
        self.reset_sync = [True, True]

    def _reset_state(self):
        self.inputs = [None] * PARTITIONS
        self.selected = None
        self.matched = None
        self.entries = []
        self.list_upd_valid = False
        self.list_upd_sid = 0
        self.list_upd_rank = 0
        self.snapshot = []
        self.list_captures = 0
        self.list_drops = 0
        self.list_updates = 0
        self.cand_total = 0

    @property
    def in_reset(self):
        return not self.reset_sync[1]

    @property
    def cand_ready(self):
        if self.in_reset:
            return [False] * PARTITIONS
        return [slot is None for slot in self.inputs]

    # ------------------------------------------------------------------------
    # Clock edge
    # ------------------------------------------------------------------------

    def step(self, candidates=None, rst_n=True):
        """candidates[q] is the Candidate offered by partition q, or None."""
        self.edge_count += 1
        candidates = candidates or [None] * PARTITIONS
        if not rst_n:
            self.reset_sync = [False, False]
            self._reset_state()
            return
        if self.in_reset:
            self.reset_sync = [True, self.reset_sync[0]]
            return
        ready = self.cand_ready

        # List match and new sum, on the list as last written (E0+8)
        next_matched = None
        if self.selected is not None:
            next_matched = self._match(*self.selected)

        # List compare, shift and write (E0+9)
        self.list_upd_valid = False
        if self.matched is not None:
            self._write(self.matched)

        # Merge selection, oldest first, one every second edge (E0+7)
        next_selected = None
        if self.selected is None:
            waiting = [(slot[1], partition)
                       for partition, slot in enumerate(self.inputs)
                       if slot is not None]
            if waiting:
                _, partition = min(waiting)
                next_selected = (partition, self.inputs[partition][0])
                self.inputs[partition] = None

        # Merge input registers (E0+6)
        for partition, candidate in enumerate(candidates):
            if candidate is not None and ready[partition]:
                self.inputs[partition] = (candidate, self.edge_count)
                self.cand_total = (self.cand_total + 1) & MASK32

        self.selected = next_selected
        self.matched = next_matched

    def _match(self, partition, candidate):
        sid, unit_count, port, _ = unpack_candidate(candidate.data)
        index = None
        for position, entry in enumerate(self.entries):
            if entry.sid == sid:
                index = position
                break
        return Match(candidate, partition, sid, unit_count, port, index)

    def _write(self, match):
        entries = self.entries
        if match.index is not None:
            entry = entries.pop(match.index)
            position = match.index

            # A report that raises nothing is still written in place
            if match.unit_count > entry.total:
                entry.total = match.unit_count
                entry.partition = match.partition
                entry.port = match.port
                while (position > 0
                       and entries[position - 1].total < entry.total):
                    position -= 1
        else:
            if (len(entries) >= self.rank_depth
                    and match.unit_count <= entries[-1].total):
                self.list_drops = saturate(self.list_drops + 1, MASK32)
                self.drop_log.append((self.edge_count, match.candidate))
                return
            entry = Entry(match.sid, match.unit_count, match.partition,
                          match.port)
            position = sum(1 for other in entries
                           if other.total >= match.unit_count)
            if len(entries) >= self.rank_depth:
                entries.pop()
        entries.insert(position, entry)

        self.list_upd_valid = True
        self.list_upd_sid = match.sid
        self.list_upd_rank = position
        self.list_updates = (self.list_updates + 1) & MASK32
        self.update_log.append((self.edge_count, match.sid, position,
                                match.candidate))

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------

    def select(self, index):
        """LIST_SELECT, a ring-side register."""
        self.list_select = index & SELECT_MASK

    def write_register(self, address, value):
        """Core-side write, acting between two edges."""
        if self.in_reset:
            return STATUS_ERROR
        if address != LIST_COMMAND:
            return STATUS_NO_REGISTER
        if value & COMMAND_CAPTURE:
            self.snapshot = [entry.fields() for entry in self.entries]
            self.list_captures = (self.list_captures + 1) & MASK32
        if value & COMMAND_CLEAR:
            self.entries = []
        return STATUS_DONE

    def read_register(self, address):
        if self.in_reset:
            return STATUS_ERROR, 0
        fields = None
        if self.list_select < len(self.snapshot):
            fields = self.snapshot[self.list_select]
        if address == LIST_COMMAND:
            return STATUS_DONE, 0
        if address in (LIST_SID, LIST_TOTAL, LIST_SOURCE):
            if fields is None:
                return STATUS_DONE, 0
            sid, total, partition, port = fields
            return STATUS_DONE, {LIST_SID:    sid | 1 << 31,
                                 LIST_TOTAL:  total,
                                 LIST_SOURCE: partition | port << 4}[address]
        values = {
            LIST_CAPTURES: self.list_captures,
            LIST_DROPS:    self.list_drops,
            LIST_UPDATES:  self.list_updates,
            CAND_TOTAL:    self.cand_total,
        }
        if address in values:
            return STATUS_DONE, values[address]
        return STATUS_NO_REGISTER, 0

    # ------------------------------------------------------------------------
    # Idle skipping
    # ------------------------------------------------------------------------

    @property
    def quiet(self):
        return (not self.in_reset and self.selected is None
                and self.matched is None and not self.list_upd_valid
                and all(slot is None for slot in self.inputs))

    def skip(self, edges):
        self.edge_count += edges

    def ranking(self):
        return [(entry.sid, entry.total) for entry in self.entries]

    def listing(self):
        return [entry.fields() for entry in self.entries]
