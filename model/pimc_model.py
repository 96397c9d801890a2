"""Bit-exact transaction-level reference model of Vieques-PIMC."""

import heapq
from collections import deque

BRANCHES = 8
ROUND = 64
RING = 16
WINDOW = 55
TIMEOUT = 64
THIRD, FIFTH, CROSS = 0, 1, 2
COUNTER_MAX = 0xFFFF

# Receive entries per branch. An estimate reaches the receive side EST_EARLY
# to EST_LATE cycles after its item's ready edge, counted like a receive
# sample's cycle (the late bound leaves room for stalls). An entry given up
# up to ENTRY_SLACK cycles before a sample may still be taken for it.
ENTRIES = 2
EST_EARLY = 10
EST_LATE = 40
ENTRY_SLACK = 1
LIVE_CYCLES = 1024

# Register map
ID = 0x0000
PARAM = 0x0004
SCRATCH = 0x0008
HOST_STATUS = 0x000C
PARTNER = 0x0100
SHIFT = 0x0104
COMMIT = 0x0108
SNAPSHOT = 0x010C
STATUS = 0x0110
RX_OVERFLOW = 0x0114
PASS_PEAK = 0x0118
STALL_COUNT = 0x0120
TX_IGNORED = 0x0124
CROSS_MISSED = 0x0128
RX_UNMATCHED = 0x012C
RX_OVERRUN = 0x0130
EST_EXPIRED = 0x0134
PASS_COUNT = 0x0138
PASS_DROPPED = 0x013C
COUNTERS = {
    STALL_COUNT: "stall",
    TX_IGNORED: "tx_ignored",
    CROSS_MISSED: "cross_missed",
    RX_UNMATCHED: "rx_unmatched",
    RX_OVERRUN: "rx_overrun",
    RX_OVERFLOW: "rx_overflow",
    EST_EXPIRED: "est_expired",
    PASS_COUNT: "pass_count",
    PASS_DROPPED: "pass_dropped",
}
COEF_BASE, COEF_END = 0x1000, 0x1800
CORR_BASE, CORR_END = 0x2000, 0x2800
HIST_BASE, HIST_END = 0x4000, 0x5000
ID_VALUE = 0x50494D43
PARTNER_RESET = sum(b << (3 * b) for b in range(BRANCHES))
OKAY, SLVERR = "OKAY", "SLVERR"
ALL = 0xFFFFFFFF


# Arithmetic

def rshift(v, s):
    if s == 0:
        return v
    return (v + (1 << (s - 1))) >> s


def sat_u(v, n):
    return min(max(v, 0), (1 << n) - 1)


def sat_s(v, n):
    return min(max(v, -(1 << (n - 1))), (1 << (n - 1)) - 1)


def power(x):
    return sat_u((x[0] * x[0] + x[1] * x[1] + (1 << 15)) >> 16, 16)


def power2(p):
    return sat_u((p * p + (1 << 15)) >> 16, 16)


def basis(x, m, s):
    """x times the unsigned m, rounded by s and narrowed to s12."""
    return (sat_s(rshift(x[0] * m, s), 12), sat_s(rshift(x[1] * m, s), 12))


def cmul(b, c):
    return (b[0] * c[0] - b[1] * c[1], b[0] * c[1] + b[1] * c[0])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def to_signed(v, n):
    v &= (1 << n) - 1
    return v - (1 << n) if v >> (n - 1) else v


def pack(v, n):
    mask = (1 << n) - 1
    return ((v[1] & mask) << n) | (v[0] & mask)


def unpack(word, n):
    return (to_signed(word, n), to_signed(word >> n, n))


def sign(v):
    return 1 if v >= 0 else -1


def split_shift(word):
    return (word & 31, (word >> 8) & 31, (word >> 16) & 31, (word >> 24) & 31)


# Lane tables: for each lane cycle (0 to 3 self, 4 and 5 cross) and lane, the
# (term, lag) it multiplies and where the value comes from. A source is
# ("s" or "c", ring offset from n, half) or ("reg",).

def lane_table(lanes):
    table = []
    if lanes == 4:
        for j in range(4):
            i0 = -7 + 2 * j
            low = ("reg",) if j == 3 else ("s", i0 + 1, 0)
            high = ("reg",) if j == 3 else ("s", i0 + 1, 1)
            table.append([
                (THIRD, 7 - 2 * j, ("s", i0, 0)),
                (FIFTH, 7 - 2 * j, ("s", i0, 1)),
                (THIRD, 6 - 2 * j, low),
                (FIFTH, 6 - 2 * j, high),
            ])
        table.append([
            (CROSS, 6, ("c", -5, 0)),
            (CROSS, 5, ("c", -5, 1)),
            (CROSS, 4, ("c", -3, 0)),
            (CROSS, 3, ("c", -3, 1)),
        ])
        table.append([
            (CROSS, 0, ("reg",)),
            (CROSS, 7, ("c", -7, 1)),
            (CROSS, 2, ("c", -1, 0)),
            (CROSS, 1, ("c", -1, 1)),
        ])
    elif lanes == 3:
        table = [
            [(THIRD, 5, ("s", -5, 0)), (FIFTH, 5, ("s", -5, 1)), (THIRD, 4, ("s", -4, 0))],
            [(FIFTH, 4, ("s", -4, 1)), (THIRD, 3, ("s", -3, 0)), (FIFTH, 3, ("s", -3, 1))],
            [(THIRD, 2, ("s", -2, 0)), (FIFTH, 2, ("s", -2, 1)), (THIRD, 1, ("s", -1, 0))],
            [(FIFTH, 1, ("s", -1, 1)), (THIRD, 0, ("reg",)), (FIFTH, 0, ("reg",))],
            [(CROSS, 5, ("c", -4, 0)), (CROSS, 4, ("c", -4, 1)), (CROSS, 3, ("c", -2, 0))],
            [(CROSS, 2, ("c", -1, 0)), (CROSS, 1, ("c", -1, 1)), (CROSS, 0, ("reg",))],
        ]
    else:
        raise ValueError("LANES is 3 or 4")
    return table


def coef_location(lanes, branch, cset, term, lag):
    """Macro location (bank, address, half) of one coefficient."""
    for cycle, row in enumerate(lane_table(lanes)):
        for lane, (t, k, _source) in enumerate(row):
            if (t, k) == (term, lag):
                return (lane >> 1, 16 * branch + 8 * cset + cycle, lane & 1)
    raise KeyError((term, lag))


def self_word_location(branch, index):
    return (index & 1, 8 * branch + ((index & 15) >> 1))


def cross_word_location(branch, index):
    i = index & 15
    return ((i >> 1) & 1, 64 + 8 * branch + (((i >> 2) & 3) << 1) + (i & 1))


def coef_address(branch, cset, term, lag):
    return COEF_BASE | (branch << 8) | (cset << 7) | (term << 5) | (lag << 2)


def corr_address(branch, term, lag, part):
    return CORR_BASE | (branch << 8) | (term << 6) | (lag << 3) | (part << 2)


def hist_address(bank, word, half):
    return HIST_BASE | (bank << 11) | (word << 3) | (half << 2)


# Items

class Item:
    """Work for one accepted transmit sample of one branch."""

    def __init__(self, **fields):
        self.__dict__.update(fields)
        self.cross = None
        self.cross_state = "pending"
        self.ready = None
        self.estimate = None
        self.paired = False
        self.retired = None
        self.coef_done = None

    def __repr__(self):
        return f"Item(b={self.branch}, n={self.n}, E={self.accept}, T={self.ready})"


class Held:
    """One receive sample or estimate of a branch, from the cycle it takes
    an entry to the cycle the output register takes its sample, or its
    estimate ends.
    Times are (earliest, latest) bounds: the model knows neither the exact
    estimate arrival nor the output register's choice in every cycle."""

    def __init__(self, item, branch, enter, ready=None, previous=None, end=None):
        self.item = item
        self.branch = branch
        self.enter = enter
        self.ready = ready
        self.previous = previous
        self.end = end
        self.latest = None
        self.earliest = None
        # Samples of one branch leave in receive order
        self.first = None
        if ready is not None:
            self.first = ready[0] if previous is None else max(ready[0], previous.first + 1)

    def __repr__(self):
        return f"Held(b={self.branch}, enter={self.enter}, ready={self.ready}, end={self.end})"


class Sequencer:
    """Lane sequencer timing without stalls, used for hold and retire bounds."""

    def __init__(self):
        self.free = 0

    def run(self, release, cycles):
        start = max(release + 2, self.free)
        self.free = start + cycles
        return start + cycles - 1


class Model:
    """Core and host state, stepped by the edge at which each event acts."""

    def __init__(self, lanes):
        self.lanes = lanes
        self.taps = 2 * lanes
        self.coef_mem = {}
        self.hist_mem = {}
        self.acc_mem = {}
        self.scratch = 0
        self.outputs = {b: [] for b in range(BRANCHES)}
        self.notes = []
        self.passes = []
        self.items = []
        self.core_reset(-ROUND, 0)
        self.active_from = self.reset_edge = -ROUND

    def note(self, text):
        self.notes.append(text)

    # Resets

    def core_reset(self, cycle, cycles):
        """core_rst_n low from just after edge cycle - 1 for the given cycles."""
        self.active_from = cycle + cycles + 2
        self.reset_edge = cycle
        self.partner = list(range(BRANCHES))
        self.shift = 0
        self.active = [0] * BRANCHES
        self.committed = [False] * BRANCHES
        self.corr_active = 0
        # The visited flags of both correlation sets clear with the core, so
        # the frozen set reads zero until a pass lands in it after a flip.
        self.visited = set()
        self.count = {name: 0 for name in COUNTERS.values()}
        self.n = [0] * BRANCHES
        self.wait_branch0 = True
        self.round = 0
        self.last_tx = [None] * BRANCHES
        self.pending = {}
        self.current = [None] * BRANCHES
        self.previous = [None] * BRANCHES
        self.prev_cross = [(0, 0)] * BRANCHES
        self.rotation = [0] * BRANCHES
        self.terms = [[] for _ in range(BRANCHES)]
        self.inflight = []
        self.sequencer = Sequencer()
        self.held = [[] for _ in range(BRANCHES)]
        self.estimate_checks = []
        # The previous-cross register clears with the core, so w_c[0] of each
        # branch holds zero in its low half.
        for item in self.items:
            if item.retired is None:
                item.retired = cycle
        self.items = []

    def host_reset(self):
        self.scratch = 0

    def in_reset(self, cycle):
        return self.reset_edge <= cycle < self.active_from

    def bump(self, name, amount=1):
        self.count[name] = min(COUNTER_MAX, self.count[name] + amount)

    # Register writes, at the core edge that registers them

    def write(self, cycle, addr, data, certain=True):
        """Apply a write; returns (response, hold_end or None)."""
        data &= ALL
        if addr == SCRATCH:
            self.scratch = data
            return OKAY, None
        if addr in (ID, PARAM, HOST_STATUS, STATUS, PASS_PEAK) or addr in COUNTERS:
            return OKAY, None
        if addr == PARTNER:
            self.partner = [(data >> (3 * b)) & 7 for b in range(BRANCHES)]
            return OKAY, None
        # Only the fields are kept. The cases write clean words, so a design
        # that keeps all 32 bits reads back the same.
        if addr == SHIFT:
            self.shift = data & 0x1F1F1F1F
            return OKAY, None
        if addr == COMMIT:
            for b in range(BRANCHES):
                if data >> b & 1:
                    self.active[b] ^= 1
                    self.committed[b] = True
            return OKAY, None
        if addr == SNAPSHOT:
            if data & 1:
                if self.snap_busy(cycle):
                    self.note(f"snapshot at {cycle} while snap_busy is high")
                self.corr_active ^= 1
                self.visited = {key for key in self.visited if key[0] != self.corr_active}
            return OKAY, None
        if COEF_BASE <= addr < COEF_END:
            field = self.decode_coef(addr)
            if field is None:
                return SLVERR, None
            b, cset, term, lag = field
            # Set 0 is the active set after reset even before any commit, so
            # a write into it is refused too.
            if cset == self.active[b]:
                return SLVERR, None
            hold = None
            for item in self.inflight_items(cycle, b, cset):
                bound = item.coef_done if item.coef_done is not None else item.accept + TIMEOUT + 16
                hold = bound if hold is None else max(hold, bound)
            location = coef_location(self.lanes, b, cset, term, lag)
            old = self.coef_mem.get(location)
            if certain or old is None:
                self.coef_mem[location] = (data, ALL if certain else 0)
            else:
                value, known = old
                self.coef_mem[location] = (data, known & ~(value ^ data) & ALL)
            return OKAY, hold
        return SLVERR, None

    # Every item that latched the set holds a write, committed or not; this
    # only moves the response, never a value, since items keep the
    # coefficients they latched.
    def inflight_items(self, cycle, branch, cset):
        for item in self.items:
            if item.branch == branch and item.coef_set == cset:
                if item.coef_done is None or item.coef_done >= cycle:
                    yield item

    def decode_coef(self, addr):
        b, cset = (addr >> 8) & 7, (addr >> 7) & 1
        term, lag = (addr >> 5) & 3, (addr >> 2) & 7
        if term == 3 or lag >= self.taps:
            return None
        return b, cset, term, lag

    # Transmit side

    def tx(self, cycle, b, i, q):
        """Accept a transmit sample; returns the items that became ready
        and the items that wait for a partner."""
        if cycle < self.active_from:
            return [], []
        if self.wait_branch0:
            if b != 0:
                self.bump("tx_ignored")
                return [], []
            self.wait_branch0 = False
        ready = []

        # Closing pending cross parts
        if b == 0:
            for c in sorted(self.pending):
                ready.append(self.close(cycle, self.pending.pop(c)))
            self.round += 1
        elif b in self.pending:
            ready.append(self.close(cycle, self.pending.pop(b)))

        # Latching
        n = self.n[b]
        s3, s5, sc, so = split_shift(self.shift)
        x = (to_signed(i, 16), to_signed(q, 16))
        p = power(x)
        q5 = power2(p)
        cset = self.active[b]
        committed = self.committed[b]
        coef = None
        if committed:
            coef = self.coef_set(b, cset)
        item = Item(
            branch=b, n=n, fill=min(n, RING - 1), partner=self.partner[b],
            shifts=(s3, s5, sc, so), coef_set=cset, committed=committed, coef=coef,
            corr_set=self.corr_active, round=self.round, accept=cycle, x=x, p=p,
            third=basis(x, p, s3), fifth=basis(x, q5, s5))
        self.n[b] += 1
        self.terms[b].append(item)
        self.items.append(item)
        self.last_tx[b] = (self.round, p)
        word = pack(item.third, 12) | (pack(item.fifth, 12) << 24)
        self.hist_mem[self_word_location(b, n)] = word

        # Pairing
        self_end = None
        formed = []
        partner = self.last_tx[item.partner]
        if partner is not None and partner[0] == self.round:
            formed.append((item, partner[1]))
        else:
            self.pending[b] = item
        for c in sorted(self.pending):
            other = self.pending[c]
            if c != b and other.partner == b:
                formed.append((other, p))
                del self.pending[c]
        formed.sort(key=lambda entry: entry[0].branch)
        # The cross value uses the waiting item's own latched sc and the
        # power of the partner's sample of the same round (its latest one if
        # a branch breaks the arrival rule and comes twice in a round).
        for other, partner_power in formed:
            other.cross = basis(other.x, partner_power, other.shifts[2])
            other.cross_state = "formed"
            self.push_cross(other)
            other.cross_end = self.sequencer.run(cycle, 2)
        self_end = self.sequencer.run(cycle, 4)
        item.self_end = self_end
        for other, _power in formed:
            ready.append(self.finish(cycle, other))
        waiting = [item] if item.cross_state == "pending" else []
        return ready, waiting

    def coef_set(self, b, cset):
        coef = {}
        for term in (THIRD, FIFTH, CROSS):
            for lag in range(self.taps):
                location = coef_location(self.lanes, b, cset, term, lag)
                word = self.coef_mem.get(location)
                if word is None or word[1] != ALL:
                    self.note(f"branch {b} set {cset} latched with coefficient "
                              f"term {term} lag {lag} not known")
                    word = (0, ALL)
                coef[term, lag] = unpack(word[0], 16)
        return coef

    def push_cross(self, item):
        b = item.branch
        word = pack(self.prev_cross[b], 12) | (pack(item.cross, 12) << 24)
        self.hist_mem[cross_word_location(b, item.n)] = word
        self.prev_cross[b] = item.cross

    def close(self, cycle, item):
        item.cross = (0, 0)
        item.cross_state = "closed"
        self.push_cross(item)
        self.bump("cross_missed")
        item.cross_end = max(self.sequencer.free, cycle + 2)
        return self.finish(cycle, item)

    def timeout(self, cycle, item):
        """Time-out 64 cycles after the item's own acceptance edge.

        The caller steps time-outs before the transmit sample of the same
        edge, so a partner sample that lands exactly 64 cycles after the
        item's own is too late. The spec says only "whichever comes first";
        the cases never put a partner on that edge."""
        if self.pending.get(item.branch) is not item:
            return []
        del self.pending[item.branch]
        return [self.close(cycle, item)]

    def finish(self, cycle, item):
        """Form the estimate once both parts are done; the item is ready."""
        item.ready = cycle
        item.coef_done = max(item.self_end, item.cross_end) + 2
        item.estimate = self.estimate(item)
        self.make_ready(cycle, item)
        return item

    def history(self, b, n, lag):
        if lag > min(n, RING - 1):
            return None
        return self.terms[b][n - lag]

    def estimate(self, item):
        so = item.shifts[3]
        # An uncommitted branch multiplies by zero, so its estimate is zero,
        # its receive sample leaves as a corrected sample equal to r, and it
        # still queues a pass.
        if not item.committed:
            return (sat_s(rshift(0, so), 16),) * 2
        total = (0, 0)
        for lag in range(self.taps):
            older = self.history(item.branch, item.n, lag)
            if older is None:
                continue
            total = cadd(total, cmul(older.third, item.coef[THIRD, lag]))
            total = cadd(total, cmul(older.fifth, item.coef[FIFTH, lag]))
            if item.cross_state == "formed":
                total = cadd(total, cmul(older.cross, item.coef[CROSS, lag]))
        return (sat_s(rshift(total[0], so), 16), sat_s(rshift(total[1], so), 16))

    # Receive side

    def make_ready(self, cycle, item):
        # A branch keeps its two newest ready items. A new one ends the item
        # two before it, which counts in EST_EXPIRED if it is still unpaired
        # inside its window.
        b = item.branch
        oldest = self.previous[b]
        if oldest is not None and not oldest.paired and oldest.retired is None:
            self.bump("est_expired")
            oldest.retired = min(cycle, oldest.ready + WINDOW + 1)
            self.hold_estimate(oldest, oldest.retired, alone=True)
        self.previous[b] = self.current[b]
        self.current[b] = item

    def expire(self, cycle):
        """Count estimates whose window passed without a receive sample."""
        for item in self.previous + self.current:
            if item is not None and not item.paired and item.retired is None:
                if cycle - item.ready > WINDOW:
                    item.retired = item.ready + WINDOW + 1
                    self.bump("est_expired")
                    self.hold_estimate(item, item.retired, alone=True)
        self.check_estimates(cycle)

    def in_window(self, item, cycle):
        return item is not None and 0 <= cycle - item.ready <= WINDOW

    def rx(self, cycle, b, i, q):
        if cycle < self.active_from:
            return None
        self.expire(cycle)
        r = (to_signed(i, 16), to_signed(q, 16))
        # The older of the branch's two items takes the sample while it is
        # unpaired inside its window, and the newer one otherwise.
        older, newer = self.previous[b], self.current[b]
        if self.in_window(older, cycle) and not older.paired:
            item = older
        elif self.in_window(newer, cycle):
            item = newer
        else:
            item = older if self.in_window(older, cycle) else None
        matched = item is not None
        own = item if matched and not item.paired else None
        if own is not None:
            self.hold_estimate(own, cycle, alone=False)
        if not self.entry_free(cycle, b, own):
            # Both entries taken: the sample is dropped, and its item keeps
            # waiting for another sample in its window.
            self.bump("rx_overflow")
            return None
        if matched:
            if not item.paired:
                item.paired = True
                y = (sat_s(r[0] - item.estimate[0], 16), sat_s(r[1] - item.estimate[1], 16))
                out = (b, y[0], y[1], "C", item.ready, cycle)
                self.correlate(item, y)
                item.retired = max(cycle, item.ready + 24) + 40
                ready = (max(cycle, item.ready + EST_EARLY), max(cycle, item.ready + EST_LATE))
                enter = (min(cycle, item.ready + EST_EARLY), min(cycle, item.ready + EST_LATE))
            else:
                # A sample in the windows of paired items only leaves
                # uncorrected, counts once and queues no pass.
                self.bump("rx_overrun")
                out = (b, r[0], r[1], "U", -1, cycle)
                ready = enter = (cycle, cycle)
        else:
            self.bump("rx_unmatched")
            out = (b, r[0], r[1], "U", -1, cycle)
            ready = enter = (cycle, cycle)
        self.keep(Held(own, b, enter, ready, self.last_output(b)), cycle)
        self.outputs[b].append(out)
        return out

    # Receive entries

    def keep(self, held, now):
        entries = self.held[held.branch]
        while len(entries) > ENTRIES and self.leave_latest(entries[0], now, now) < now - LIVE_CYCLES:
            entries.pop(0)
        entries.append(held)

    def last_output(self, b):
        outputs = [held for held in self.held[b] if held.ready is not None]
        return outputs[-1] if outputs else None

    def hold_estimate(self, item, end, alone):
        """The item's estimate waits in an entry from its arrival until its
        sample comes or its item ends at end; alone when no sample comes.
        Whether it found an entry is checked once the model is past that."""
        first = item.ready + EST_EARLY
        if end <= first:
            return
        last = min(end, item.ready + EST_LATE)
        self.estimate_checks.append((last, item, first))
        if alone:
            self.keep(Held(item, item.branch, (first, item.ready + EST_LATE), end=(end, end)), end)

    def check_estimates(self, now):
        pending = []
        for last, item, first in self.estimate_checks:
            if last >= now:
                pending.append((last, item, first))
                continue
            taken = [held for held in self.held[item.branch] if held.item is not item
                     and held.enter[0] <= last and self.release_latest(held, now, now) >= first - ENTRY_SLACK]
            if len(taken) >= ENTRIES:
                self.note(f"branch {item.branch}: estimate of the item ready at {item.ready} "
                          f"may find both entries taken; cases keep clear of this")
        self.estimate_checks = pending

    def entry_free(self, cycle, b, item):
        """Whether a receive sample of branch b at cycle finds an entry. One
        that pairs with its item's estimate, already waiting, takes that
        estimate's entry."""
        if item is not None and cycle >= item.ready + EST_LATE:
            return True
        maybe, surely = 0, 0
        for held in self.held[b]:
            if held.enter[0] > cycle or self.release_latest(held, cycle + ENTRY_SLACK, cycle) < cycle - ENTRY_SLACK:
                continue
            maybe += 1
            if held.enter[1] < cycle and self.release_earliest(held, cycle) > cycle:
                surely += 1
        if maybe < ENTRIES:
            return True
        if surely >= ENTRIES and (item is None or cycle < item.ready + EST_EARLY):
            return False
        self.note(f"branch {b}: receive sample at {cycle} may find both entries taken; cases keep clear of this")
        return True

    def release_latest(self, held, horizon, now):
        """Latest cycle at which the entry is given up. A finished sample
        leaves its entry for the output register or for its branch's final
        register once the branch's previous finished sample leaves the final
        register, whatever the lower branches hold."""
        if held.end is not None:
            return held.end[1]
        start = held.ready[1]
        if held.previous is not None:
            start = max(start, self.leave_latest(held.previous, horizon, now) + 1)
        return min(start, horizon)

    def release_earliest(self, held, now):
        """Earliest cycle at which the entry can be given up."""
        if held.end is not None:
            return held.end[0]
        cycle = held.first
        if held.previous is not None:
            cycle = max(cycle, self.leave_earliest(held.previous, now))
        return cycle

    def leave_latest(self, held, horizon, now):
        """Latest cycle at which the entry is given up, or horizon if that
        is not known to come earlier. In each cycle that a ready sample
        waits, a sample of a lower branch leaves instead. Bounds below now
        are final, since every sample before now is known."""
        if held.end is not None:
            return held.end[1]
        if held.latest is not None:
            return held.latest
        start = held.ready[1]
        if held.previous is not None:
            start = max(start, self.leave_latest(held.previous, horizon, now) + 1)
        end = start
        while end < horizon:
            ahead = 0
            for lower in range(held.branch):
                for other in self.held[lower]:
                    if other.ready is not None and other.first <= end \
                            and self.leave_latest(other, horizon, now) >= start:
                        ahead += 1
            if start + ahead == end:
                if end < now:
                    held.latest = end
                return end
            end = start + ahead
        return horizon

    def leave_earliest(self, held, now):
        """Earliest cycle at which the entry can be given up. Its sample is
        not ready before, and in a cycle where a sample of a lower branch is
        certainly ready the output register takes one of those."""
        if held.end is not None:
            return held.end[0]
        cycle = held.first
        if held.previous is not None:
            cycle = max(cycle, self.leave_earliest(held.previous, now) + 1)
        certain = set()
        for lower in range(held.branch):
            for other in self.held[lower]:
                if other.ready is not None and other.ready[0] == other.ready[1] == other.first:
                    if other.previous is None or self.leave_latest(other.previous, other.first, now) < other.first:
                        certain.add(other.first)
        while cycle in certain:
            cycle += 1
        return cycle

    # Correlator

    def correlate(self, item, y):
        # A pass reads one history word. Step r < 2L of the branch's rotation
        # takes the self word at lag r (third and fifth order), and step
        # 2L + j takes the cross word w_c[n - 2j], whose halves are the cross
        # values at lags 2j (high) and 2j + 1 (low).
        b = item.branch
        step = self.rotation[b]
        self.rotation[b] = (step + 1) % (3 * self.lanes)
        cset = item.corr_set
        key = (cset, b, step)
        fresh = key not in self.visited
        self.visited.add(key)
        if step < self.taps:
            word = self.hist_mem[self_word_location(b, item.n - step)]
            taps = [((0, step), unpack(word, 12)), ((1, step), unpack(word >> 24, 12))]
        else:
            lag = 2 * (step - self.taps)
            word = self.hist_mem[cross_word_location(b, item.n - lag)]
            taps = [((2, lag), unpack(word >> 24, 12)), ((2, lag + 1), unpack(word, 12))]
        s_i, s_q = sign(y[0]), sign(y[1])
        for (term, lag), value in taps:
            d_i = s_i * value[0] + s_q * value[1]
            d_q = s_q * value[0] - s_i * value[1]
            acc = self.acc_mem.get((cset, b, term, lag), (0, 0))
            if fresh:
                acc = (d_i, d_q)
            else:
                acc = (sat_s(acc[0] + d_i, 32), sat_s(acc[1] + d_q, 32))
            self.acc_mem[cset, b, term, lag] = acc
        self.bump("pass_count")
        self.passes.append((b, step, cset, item.n))

    def snap_busy(self, cycle):
        """Upper-bound view of STATUS.snap_busy: high while an item of the
        frozen set has not retired."""
        self.expire(cycle)
        frozen = self.corr_active ^ 1
        for item in self.items:
            if item.corr_set == frozen:
                if item.retired is None or item.retired > cycle:
                    return True
        return False

    def snap_fall(self):
        """Latest retire bound of the frozen set's items, or None if open."""
        frozen = self.corr_active ^ 1
        last = 0
        for item in self.items:
            if item.corr_set == frozen:
                if item.retired is None:
                    if item.ready is None:
                        return None
                    last = max(last, item.ready + WINDOW + 1)
                else:
                    last = max(last, item.retired)
        return last

    # Reads

    def read(self, cycle, addr, settled=True):
        """Returns (data, known mask, response)."""
        self.expire(cycle)
        if addr == ID:
            return ID_VALUE, ALL, OKAY
        if addr == PARAM:
            return self.lanes | (self.taps << 8), ALL, OKAY
        if addr == SCRATCH:
            return self.scratch, ALL, OKAY
        if addr == HOST_STATUS:
            # The flag crosses from the core domain, so it is left unchecked
            # from the reset edge until a few cycles after the release.
            if self.reset_edge <= cycle < self.active_from + 8:
                return 0, 0, OKAY
            return 1, ALL, OKAY
        if addr == PARTNER:
            return sum(p << (3 * b) for b, p in enumerate(self.partner)), ALL, OKAY
        if addr == SHIFT:
            return self.shift, ALL, OKAY
        if addr in (COMMIT, SNAPSHOT):
            return 0, ALL, OKAY
        if addr == STATUS:
            value = sum(s << b for b, s in enumerate(self.active))
            value |= sum(int(c) << (8 + b) for b, c in enumerate(self.committed))
            value |= self.corr_active << 16
            busy = self.snap_busy(cycle)
            value |= int(busy) << 17
            mask = ALL if settled else ALL & ~(1 << 17)
            return value, mask, OKAY
        if addr == PASS_PEAK:
            # the queue's timing is not modelled
            return 0, 0, OKAY
        if addr in COUNTERS:
            name = COUNTERS[addr]
            mask = 0 if name == "stall" else ALL
            return self.count[name], mask, OKAY
        if COEF_BASE <= addr < COEF_END:
            field = self.decode_coef(addr)
            if field is None:
                return 0, ALL, SLVERR
            word = self.coef_mem.get(coef_location(self.lanes, *field))
            if word is None:
                return 0, 0, OKAY
            return word[0], word[1], OKAY
        if CORR_BASE <= addr < CORR_END:
            b, term = (addr >> 8) & 7, (addr >> 6) & 3
            lag, part = (addr >> 3) & 7, (addr >> 2) & 1
            if term == 3 or lag >= self.taps:
                return 0, ALL, SLVERR
            frozen = self.corr_active ^ 1
            step = lag if term < 2 else self.taps + lag // 2
            if (frozen, b, step) not in self.visited:
                return 0, ALL, OKAY
            return self.acc_mem[frozen, b, term, lag][part] & ALL, ALL, OKAY
        if HIST_BASE <= addr < HIST_END:
            bank, word, half = (addr >> 11) & 1, (addr >> 3) & 255, (addr >> 2) & 1
            value = self.hist_mem.get((bank, word))
            if value is None:
                return 0, 0, OKAY
            return (value >> (32 * half)) & ALL, ALL, OKAY
        return 0, ALL, SLVERR

    def corrected(self):
        """Corrected samples of every branch in receive order."""
        return self.outputs


# Schedule of the lanes and the history write buffer

class Schedule:
    """Cycle-level schedule of the lane sequencer, the history banks and the
    cross-word write buffer, for permutation maps and the arrival rule.

    Bank cycles are counted so that the parts released at edge E can present
    their first address in cycle E + 2, and a cross word formed at edge E is
    in the buffer in cycle E + 1 and can be written from cycle E + 2."""

    def __init__(self, lanes, stall_at=None):
        self.lanes = lanes
        self.stall_at = stall_at

    def run(self, partner, offsets, rounds):
        arrivals = {}
        for r in range(rounds):
            pattern = offsets[r % len(offsets)]
            for s in range(BRANCHES):
                arrivals[ROUND * r + 8 * s + pattern[s]] = s
        last_arrival = max(arrivals)
        queue = deque()
        buffer = deque()
        have = [-1] * BRANCHES
        pending = set()
        running = None
        left = 0
        step = 0
        peak_buffer = 0
        peak_queue = 0
        peak_backlog = 0
        peak_latency = 0
        stalls = 0
        stall_next = False
        finish = {}
        t = 0
        while t <= last_arrival + 2 or queue or running or buffer:
            if t in arrivals:
                b = arrivals[t]
                r = t // ROUND
                n = r
                released = []
                if partner[b] == b or have[partner[b]] == r:
                    released.append(b)
                else:
                    pending.add(b)
                have[b] = r
                for c in sorted(pending):
                    if c != b and partner[c] == b:
                        released.append(c)
                        pending.discard(c)
                released.sort()
                for c in released:
                    queue.append((2, c, n, "cross", t, c == released[0]))
                    buffer.append((t + 2, (n >> 1) & 1))
                queue.append((4, b, n, "self", t, not released))
                for c in released:
                    finish[c, n] = [t, None]
                if b not in pending:
                    finish.setdefault((b, n), [t, None])
            # Sequencer
            stalled = stall_next
            stall_next = False
            busy = [False, False]
            if not stalled:
                if running is None and queue and queue[0][4] + 2 <= t:
                    running = queue.popleft()
                    left = running[0]
                    step = 0
                    if running[5]:
                        peak_backlog = max(peak_backlog, t - (running[4] + 2))
                if running is not None:
                    length, c, n, kind, _release, _first = running
                    if kind == "self":
                        busy = [True, True]
                    elif self.lanes == 4 or step == 0:
                        busy = [True, True]
                    else:
                        busy[((n - 1) >> 1) & 1] = True
                    step += 1
                    left -= 1
                    if left == 0:
                        key = (c, n)
                        if key in finish:
                            finish[key][1] = t
                        running = None
            else:
                stalls += 1
            peak_queue = max(peak_queue, len(queue))
            if buffer and buffer[0][0] <= t + 1:
                peak_buffer = max(peak_buffer, sum(1 for entry in buffer if entry[0] <= t + 1))
            if buffer and buffer[0][0] <= t and not busy[buffer[0][1]]:
                buffer.popleft()
            if self.stall_at is not None:
                waiting = sum(1 for entry in buffer if entry[0] <= t + 1)
                stall_next = waiting >= self.stall_at
            t += 1
        for key, (ready, end) in finish.items():
            if end is not None:
                # lane cycles from the slot's first address to the end of
                # the item, plus the ten fixed steps of the budget
                peak_latency = max(peak_latency, end - (ready + 2) + 1 + 10)
        return {
            "buffer": peak_buffer,
            "queue": peak_queue,
            "backlog": peak_backlog,
            "latency": peak_latency,
            "stalls": stalls,
        }
