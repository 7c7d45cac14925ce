from dataclasses import dataclass, field

SEGMENT = 128
PERIOD = 1920
FRAME = 600
SLOT = 40
SUBFRAME = 120
USERS = 15
NUM_TAPS = 3

CLK_UNITS = 16
SMP_UNITS = 60
CLK_PHASE = 8
SMP_PHASE = 3

# nominal delays, with the tolerance that a stimulus must leave around them
SYNC_TO_PERIOD = 77
SYNC_TO_PERIOD_TOL = 9
# From this cycle of a period to the deadline an LLR header is taken only while
# the symbol unit is idle, which it is at the latest UNIT_BUSY_MAX cycles and at
# the earliest UNIT_BUSY_MIN cycles after the last word before the header.
NEAR_END_CYCLE = 1896
UNIT_BUSY_MIN = 8
UNIT_BUSY_MAX = 24
SMP_TO_WRITE = 13
RESET_RELEASE_CLK = 3
RESET_RELEASE_SMP = 3
RETIRE_CYCLES = 64              # from a burst's last word to its write-back
LOOKUP_WORD = 3                 # data word that cannot be taken before the hard-bit lookup

# the sample FIFO holds eight samples; its reader is taken to need one to four cycles a
# sample, and a read reaches the write side two to four cycles and two clk_smp edges later
SMP_FIFO = 8
SMP_DRAIN = 4

SOFT = [0, 8, 15, 23, 29, 35, 40, 44, 48, 51, 53, 55, 57, 58, 59, 60, 61]
SOFT += [61] + [62] * 5 + [63] * 10

CODE_SYMBOLS = [32, 32, 16, 16]
CODE_WORDS = [8, 8, 4, 4]

EST_PAYLOAD = {1: 4, 2: 1, 3: 12, 4: 0}

FLAGS = ("aligned", "late", "ring_err", "pkt_err")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def pack_iq(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack_iq(word):
    return signed(word, 16), signed(word >> 16, 16)


def soft_mean(llr):
    mag = SOFT[abs(llr)]
    return -mag if llr < 0 else mag


def gains_of(word):
    return [(word >> (5 * k)) & 31 for k in range(4)]


# long scrambling code


class LongCode:
    """Uplink long code generator, x and y held as 25-bit windows."""

    def __init__(self, number):
        self.x = (number & 0xFFFFFF) | (1 << 24)
        self.y = (1 << 25) - 1

    def bit(self, reg, i):
        return (reg >> i) & 1

    def c1(self):
        return self.bit(self.x, 0) ^ self.bit(self.y, 0)

    def c2(self):
        x, y = self.x, self.y
        return (self.bit(x, 4) ^ self.bit(x, 7) ^ self.bit(x, 18)
                ^ self.bit(y, 4) ^ self.bit(y, 6) ^ self.bit(y, 17))

    def step(self):
        x, y = self.x, self.y
        nx = self.bit(x, 3) ^ self.bit(x, 0)
        ny = self.bit(y, 3) ^ self.bit(y, 2) ^ self.bit(y, 1) ^ self.bit(y, 0)
        self.x = (x >> 1) | (nx << 24)
        self.y = (y >> 1) | (ny << 24)

    def chips(self, count):
        """(s1, s2) for the next count chips; the first chip must be even."""
        out = []
        c2_even = 0
        for j in range(count):
            c1 = self.c1()
            if j % 2 == 0:
                c2_even = self.c2()
            s1 = -1 if c1 else 1
            s2 = (-1 if j % 2 else 1) * (-1 if c2_even else 1)
            out.append((s1, s2))
            self.step()
        return out


def long_code_reference(number, count):
    """c1 and c2 straight from the recurrences, for the self-checks."""
    total = count + 25
    x = [(number >> i) & 1 for i in range(24)] + [1]
    y = [1] * 25
    while len(x) < total:
        i = len(x) - 25
        x.append(x[i + 3] ^ x[i])
        y.append(y[i + 3] ^ y[i + 2] ^ y[i + 1] ^ y[i])
    c1 = [x[i] ^ y[i] for i in range(count)]
    c2 = [x[i + 4] ^ x[i + 7] ^ x[i + 18] ^ y[i + 4] ^ y[i + 6] ^ y[i + 17]
          for i in range(count)]
    return c1, c2


# symbol unit

def gate_burst(llrs, mask, gains, thr, remaining):
    """Gated soft means of one burst in arrival order and the final budget.

    llrs[k] holds code k+1's LLRs (ignored when the mask disables it).
    """
    q = [[0] * CODE_SYMBOLS[k] for k in range(4)]
    for k in range(4):
        if not (mask >> k) & 1:
            continue
        for i in range(CODE_SYMBOLS[k]):
            llr = llrs[k][i]
            mean = soft_mean(llr)
            energy = (gains[k] * abs(mean)) ** 2 >> 12
            if abs(llr) >= thr and energy <= remaining:
                remaining -= energy
                q[k][i] = mean
    return q, remaining


def staged_values(q, hard, crc, replay, mask):
    v = [[0] * CODE_SYMBOLS[k] for k in range(4)]
    for k in range(4):
        if not (mask >> k) & 1:
            continue
        for i in range(CODE_SYMBOLS[k]):
            h = 0
            if crc:
                h = -63 if (hard[k] >> i) & 1 else 63
            if crc and replay:
                v[k][i] = h - q[k][i]
            elif crc:
                v[k][i] = h
            elif replay:
                v[k][i] = 0
            else:
                v[k][i] = q[k][i]
    return v


def spread(v, gains, code):
    """Scrambled chips x(j), j = 0..63, of one window."""
    chips = []
    codes = code.chips(64)
    for j in range(64):
        c2 = 1 if j % 2 == 0 else -1
        c4 = 1 if j % 4 < 2 else -1
        i_part = gains[0] * v[0][j >> 1] * c2 + gains[2] * v[2][j >> 2] * c4
        q_part = gains[1] * v[1][j >> 1] * c2 + gains[3] * v[3][j >> 2] * c4
        s1, s2 = codes[j]
        chips.append((s1 * (i_part - s2 * q_part), s1 * (q_part + s2 * i_part)))
    return chips


def combine(chips, tail, delays, estimates, num_taps):
    """Contribution c[a][n] of one window; estimates[a][t] = (hI, hQ)."""
    out = []
    for a in range(2):
        row = []
        for n in range(SEGMENT):
            yi = 0
            yq = 0
            for t in range(num_taps):
                u = (n - delays[t]) >> 1
                xi, xq = chips[u] if u >= 0 else tail[u + 16]
                hi, hq = estimates[a][t]
                yi += hi * xi - hq * xq
                yq += hi * xq + hq * xi
            row.append(((yi + 8192) >> 14, (yq + 8192) >> 14))
        out.append(row)
    return out


def window_skip(covered, d):
    """Samples at the start of a window with offset d that the user's runs have already
    covered, and the end of the covered samples after its run, counted from the start of
    the next window's segment. covered counts from the start of this window's segment, and
    is None when the user's window before had no run with a valid scrambling state."""
    if covered is None:
        return 0, d
    return min(max(covered - d, 0), SEGMENT), max(covered - SEGMENT, d)


# stimulus

@dataclass
class Word:
    earliest: int
    first: int
    data: int
    deadline: int = 0
    taken: int = -1


@dataclass
class Stimulus:
    resets: list = field(default_factory=list)       # (assert unit, length units)
    samples: list = field(default_factory=list)      # (capture edge, ant, sync, data)
    est: list = field(default_factory=list)
    llr: list = field(default_factory=list)
    hb: list = field(default_factory=list)
    checkpoints: list = field(default_factory=list)  # (cycle, flag mask)
    end_cycle: int = 0
    noisy_reset: int = 0          # random input while the first reset is held
    fast: list = field(default_factory=list)   # faster clk_smp: (first edge, edges, half period)
    deadline_tol: int = None      # margin around the burst completion deadline, 0 for exact


def smp_time(edge, fast=()):
    """Rising edge of clk_smp; fast lists stretches (first edge, edges, half period)."""
    t = SMP_UNITS * edge + SMP_PHASE
    for first, count, half in fast:
        if edge > first:
            t -= (min(edge, first + count) - first) * (SMP_UNITS - 2 * half)
    return t


def smp_edge_after(units, fast=(), inclusive=False):
    """First clk_smp edge after units (at or after with inclusive)."""
    lo, hi = 0, max(1, units)
    while lo < hi:
        mid = (lo + hi) // 2
        t = smp_time(mid, fast)
        if t > units or (inclusive and t == units):
            hi = mid
        else:
            lo = mid + 1
    return lo


def clk_edge_at_or_before(units):
    return (units - CLK_PHASE) // CLK_UNITS


def clk_edge_at_or_after(units):
    return -((CLK_PHASE - units) // CLK_UNITS)


class SampleFifo:
    """Bounds on what the FIFO's write side sees: a sample is stored, dropped or open."""

    def __init__(self, fast):
        self.fast = fast
        self.clear()

    def clear(self):
        self.sure = []        # clk_smp times from which stored samples are seen read, earliest
        self.maybe = []       # the same for every sample that may be stored, latest
        self.pop_early = -1 << 40
        self.pop_late = -1 << 40

    def seen(self, pop, inclusive):
        edge = smp_edge_after(pop, self.fast, inclusive)
        return smp_time(edge + 1, self.fast)

    def push(self, edge):
        push = smp_time(edge + 1, self.fast)
        self.sure = [t for t in self.sure if t > push]
        self.maybe = [t for t in self.maybe if t >= push]
        if len(self.maybe) < SMP_FIFO:
            outcome = "stored"
        elif len(self.sure) >= SMP_FIFO:
            return "dropped"
        else:
            outcome = "open"
        # the write pointer reaches the reader after two or three clk edges
        clk_early = CLK_UNITS * clk_edge_at_or_after(push) + CLK_PHASE
        clk_late = CLK_UNITS * clk_edge_at_or_after(push + 1) + CLK_PHASE
        self.pop_late = max(clk_late + 4 * CLK_UNITS, self.pop_late + SMP_DRAIN * CLK_UNITS)
        self.maybe.append(self.seen(self.pop_late, False))
        if outcome == "stored":
            self.pop_early = max(clk_early + 2 * CLK_UNITS, self.pop_early + CLK_UNITS)
            self.sure.append(self.seen(self.pop_early, True))
        return outcome


@dataclass
class Epoch:
    fs0: int
    start: int            # cycle of period 0
    end: int = 1 << 40    # cycle at which the time base stops (error or reset)
    end_kind: str = ""
    end_lo: int = None    # earliest end when samples come faster than real time
    samples: dict = field(default_factory=dict)       # position -> [ant 0, ant 1]
    first_write: dict = field(default_factory=dict)   # segment -> first write cycle

    def period_start(self, p):
        return self.start + PERIOD * p

    def period_of(self, cycle):
        if cycle < self.start or cycle >= self.end:
            return None
        return (cycle - self.start) // PERIOD

    def periods(self):
        """Periods that begin before the epoch ends."""
        p = 0
        while self.period_start(p) < self.end:
            yield p
            p += 1

    def fs(self, p):
        return (self.fs0 + p) % FRAME

    def fill_tag(self, p):
        return (self.fs(p) - 5) % 8


@dataclass
class UserState:
    thr: int = 0
    budget: int = 0
    hs_off: int = 0
    configured: bool = False
    enabled: bool = False
    channel: bool = False
    number: int = None
    tau: int = None
    gains: list = None
    pending: list = None
    budget_valid: bool = False
    budget_left: int = 0
    budget_slot: int = 0
    gains_subframe: int = None     # subframe of the last staged burst, None after a restart
    d: int = 0
    delays: list = None
    estimates: list = None
    code: LongCode = None          # state at the next window's chip 0, or None
    code_fs: int = None            # frame segment of the window that left it
    tail: list = None              # 16 chips, or None when invalid
    tail_fs: int = None
    tail_unknown: bool = False     # a ring error cut the run that was storing it
    covered: int = None            # end of the samples its runs covered (see window_skip)
    covered_fs: int = None         # frame segment of the window that left it
    hard: list = field(default_factory=lambda: [None, None])   # per tag parity

    @property
    def active(self):
        return self.enabled and self.channel


class Model:
    def __init__(self, stimulus, num_taps=NUM_TAPS, margin=150):
        self.stim = stimulus
        self.num_taps = num_taps
        self.margin = margin
        self.problems = []
        self.flag_events = {name: [] for name in FLAGS}
        self.segments = []
        self.checks = []
        self.runs = []
        self.burst_log = []
        self.hb_log = []
        self.stats = dict.fromkeys(
            ("symbols", "accepted", "saturated", "runs", "contributing", "late_runs",
             "late_bursts", "dropped_hard", "gain_switches", "budget_reloads", "replaced",
             "unconfigured", "deadline_drops", "expired_hard", "lost_codes", "stray_words",
             "repeated_commits", "killed", "cut_runs"), 0)

    def ambiguous(self, text):
        self.problems.append(text)

    def flag(self, name, value, lo, hi=None, anchor=None):
        """A change of a flag somewhere in lo..hi; value "x" where the manual leaves it open.

        Changes with one anchor come from one transfer, in the order given.
        """
        self.flag_events[name].append((lo, lo if hi is None else hi, value, anchor))

    # resets

    def reset_windows(self):
        """Per reset: first clk cycle in reset, last one, and the clk_smp window."""
        out = []
        for start, length in self.stim.resets:
            first = clk_edge_at_or_after(start)
            rise = start + length
            last = clk_edge_at_or_after(rise) + RESET_RELEASE_CLK
            smp_end = rise + SMP_UNITS * RESET_RELEASE_SMP
            out.append((first, last, start, smp_end))
        return out

    def in_reset(self, cycle):
        for first, last, _, _ in self.resets:
            if first <= cycle <= last:
                return (first, last)
        return None

    def reset_between(self, a, b):
        return any(a < first <= b for first, _, _, _ in self.resets)

    # time base

    def build_time_base(self):
        events = []
        for first, last, start, smp_end in self.resets:
            events.append((first, 0, "reset", None))
        for edge, ant, sync, data in self.stim.samples:
            t = smp_time(edge, self.stim.fast)
            if any(start <= t < smp_end for _, _, start, smp_end in self.resets):
                continue
            # a reset soon after the capture finds the sample still in the FIFO
            flight = [start - t for _, _, start, _ in self.resets if 0 < start - t <= 24 * CLK_UNITS]
            if flight and min(flight) <= 6 * CLK_UNITS:
                continue
            if flight and sync:
                self.ambiguous(f"sync at smp edge {edge} may be in the FIFO at a reset")
            if sync and any(abs(t - start) < SMP_UNITS or abs(t - smp_end) < 3 * SMP_UNITS
                            for _, _, start, smp_end in self.resets):
                self.ambiguous(f"sync at smp edge {edge} near a reset edge")
            events.append((clk_edge_at_or_before(t), 1, "sample", (edge, t, ant, sync, data)))
        events.sort(key=lambda e: (e[0], e[1], e[3][0] if e[3] else 0))

        self.epochs = []
        self.ring_holds = []
        state = {"epoch": None, "fresh": True, "slot": 0, "index": 0, "next": 0, "ring_lo": None}
        tol = SYNC_TO_PERIOD_TOL + 8

        def alive(cycle):
            e = state["epoch"]
            return e is not None and e.end > cycle

        def close(cycle, kind):
            e = state["epoch"]
            e.end = cycle
            e.end_kind = kind
            if e.end_lo is not None and kind != "ring":
                self.ambiguous(f"samples faster than real time end in a {kind} at {cycle}")
            lo = cycle if e.end_lo is None else min(cycle, e.end_lo)
            if kind == "ring":
                self.flag("ring_err", 1, lo - tol, cycle + 60)
                self.flag("aligned", 0, lo - tol, cycle + 60)
                state["ring_lo"] = lo - tol

        def period_checks(upto):
            e = state["epoch"]
            while alive(e.period_start(state["next"])) and e.period_start(state["next"]) <= upto:
                p = state["next"]
                start = e.period_start(p)
                state["next"] += 1
                if p == 0:
                    continue
                first_p = e.first_write.get(p)
                first_next = e.first_write.get(p + 1)
                for w in (first_p, first_next):
                    if w is not None and abs(w - start) < tol:
                        self.ambiguous(f"segment start written near period start {start}")
                ok = first_p is not None and first_p < start
                ok = ok and not (first_next is not None and first_next < start)
                if not ok:
                    close(start, "ring")
                    return

        fifo = SampleFifo(self.stim.fast)
        for cycle, _, kind, payload in events:
            if alive(cycle):
                period_checks(cycle)
            if kind == "reset":
                e = state["epoch"]
                if alive(cycle) and abs(cycle - e.start) < tol:
                    self.ambiguous(f"reset at {cycle} close to period 0 at {e.start}")
                if alive(cycle) and cycle < e.start:
                    # the aligning sync was still on its way: no period 0
                    self.epochs.remove(e)
                    self.flag_events["aligned"].pop()
                elif alive(cycle):
                    close(cycle, "reset")
                state.update(epoch=None, fresh=True, slot=0, ring_lo=None)
                fifo.clear()
                continue
            edge, units, ant, sync, data = payload
            # a full sample FIFO drops the sample and is a ring error; where the FIFO may
            # be full, the error's time is left open
            outcome = fifo.push(edge)
            if outcome != "stored" and not alive(cycle):
                if sync and ant == 0:
                    self.ambiguous(f"sync at smp edge {edge} may meet a full FIFO while unaligned")
                if outcome == "open" and state["ring_lo"] is None:
                    self.ambiguous(f"samples faster than real time at {units} while unaligned")
                self.flag("ring_err", 1, cycle - tol, cycle + 60)
                if state["ring_lo"] is not None:
                    self.ring_holds.append((state["ring_lo"], cycle + 60))
                continue
            if outcome == "open" and state["epoch"].end_lo is None:
                state["epoch"].end_lo = cycle
            if outcome == "dropped":
                close(cycle, "ring")
                continue
            if not alive(cycle):
                if not (sync and ant == 0):
                    continue
                start = cycle + SYNC_TO_PERIOD
                slot = 0
                last = state["epoch"]
                if not state["fresh"] and last is not None:
                    # the time base runs on after a ring error: the frame segment of the
                    # period that the sync starts, rounded to the nearest slot start
                    ahead = start - last.start + PERIOD // 2
                    if min(ahead % PERIOD, PERIOD - ahead % PERIOD) < 2 * tol:
                        self.ambiguous(f"sync at smp edge {edge} halfway between two periods")
                    fs = (last.fs0 + ahead // PERIOD) % FRAME
                    slot = (fs + SLOT // 2) // SLOT % 15
                e = Epoch(fs0=SLOT * slot, start=start)
                self.epochs.append(e)
                self.flag("aligned", 1, e.start - SYNC_TO_PERIOD_TOL, e.start + SYNC_TO_PERIOD_TOL + 4)
                state.update(epoch=e, fresh=False, index=0, next=0)
            e = state["epoch"]
            index = state["index"]
            position = index >> 1
            if (index & 1) != ant:
                self.ambiguous(f"sample at smp edge {edge} out of antenna order")
            if sync and index > 0:
                fs = e.fs0 + (position >> 7)
                if position % SEGMENT or ant or fs % SLOT:
                    close(cycle, "ring")
                    continue
            write = cycle + SMP_TO_WRITE
            e.first_write.setdefault(position >> 7, write)
            e.samples.setdefault(position, [None, None])[ant] = data
            state["index"] = index + 1
        if state["epoch"] is not None:
            period_checks(self.stim.end_cycle + PERIOD)
        for e in self.epochs:
            if e.end > self.stim.end_cycle:
                e.end = self.stim.end_cycle + 1
                e.end_kind = e.end_kind or "end"

    def check_ring_holds(self):
        """A FIFO that may fill while unaligned is harmless only while stat_ring_err stays set."""
        for lo, hi in self.ring_holds:
            for elo, ehi, value, _ in self.flag_events["ring_err"]:
                if value == 0 and ehi >= lo and elo <= hi + 20:
                    self.ambiguous(f"stat_ring_err cleared at {elo}..{ehi} while the sample FIFO "
                                   f"may still overflow ({lo}..{hi})")

    def epoch_at(self, cycle):
        for e in self.epochs:
            if e.start <= cycle < e.end:
                return e
        return None

    def boundary_near(self, lo, hi, pad):
        tol = SYNC_TO_PERIOD_TOL
        for e in self.epochs:
            first = max(0, (lo - pad - tol - e.start) // PERIOD)
            for p in range(first, first + 3):
                s = e.period_start(p)
                if s >= e.end:
                    break
                if lo - pad - tol <= s <= hi + pad + tol:
                    return s
        return None

    # stream transfer cycles

    def settle(self, words, needs_alignment, hold_rule, free_words=0, header_rule=None):
        """Transfer cycles; a held header lets free_words more words pass before the hold."""
        t = -1
        hold_until = None
        free = 0
        for index, w in enumerate(words):
            previous = t
            t = max(t + 1, w.earliest)
            if header_rule and w.first and previous >= 0:
                t = header_rule(t, previous)
            while True:
                window = self.in_reset(t)
                if window:
                    t = window[1] + 1
                    hold_until = None
                    continue
                if hold_until is not None and t < hold_until and not (free and not w.first):
                    t = hold_until
                    continue
                if needs_alignment and self.epoch_at(t) is None:
                    later = [e.start for e in self.epochs if e.start > t]
                    if not later:
                        t = None
                        break
                    t = min(later) + SYNC_TO_PERIOD_TOL + 2
                    continue
                break
            if t is None or t > self.stim.end_cycle:
                w.taken = -1
                t = 1 << 40
                continue
            w.taken = t
            e = self.epoch_at(t) if needs_alignment else None
            if e is not None and e.end_lo is not None and e.end_lo - 20 <= t:
                self.ambiguous(f"word taken at {t} while the sample FIFO may be full")
            if hold_until is not None and t < hold_until:
                # the block may also hold this word, so it must wait for the hold's end
                free -= 1
                if w.deadline and w.deadline < hold_until + 4:
                    self.ambiguous(f"word offered at {w.earliest} may be held past its "
                                   f"deadline {w.deadline}")
            else:
                hold_until = None
                free = 0
            if w.first and hold_rule:
                hold_until = hold_rule(w, t)
                free = free_words if hold_until is not None else 0
                if free and any(x.first for x in words[index + 1:index + 1 + free_words]):
                    self.ambiguous(f"held header at {t} followed by a short burst")
            if w.deadline and w.taken > w.deadline:
                self.ambiguous(f"word offered at {w.earliest} taken at {w.taken}, "
                               f"after its deadline {w.deadline}")

    def llr_hold(self, w, t):
        e = self.epoch_at(t)
        p = e.period_of(t)
        r = (((w.data >> 4) & 7) - e.fill_tag(p)) % 8
        if 1 <= r <= 3:
            return e.period_start(p + r) + SYNC_TO_PERIOD_TOL + 4
        return None

    def llr_near_end(self, t, previous):
        """Transfer cycle of an LLR header offered in cycle t of an exact run.

        From NEAR_END_CYCLE to the deadline a header is taken only while the symbol
        unit is idle, so one that comes soon after the last word before it waits to
        the deadline's cycle, where the block takes it again.
        """
        e = self.epoch_at(t)
        if self.stim.deadline_tol != 0 or e is None:
            return t
        start = e.period_start(e.period_of(t))
        if not NEAR_END_CYCLE <= t - start < PERIOD - 8:
            return t
        if t - previous >= UNIT_BUSY_MAX:
            return t
        if t - previous < UNIT_BUSY_MIN:
            return start + PERIOD - 8
        self.ambiguous(f"llr header at {t} may find the symbol unit busy")
        return t

    def hb_hold(self, w, t):
        e = self.epoch_at(t)
        p = e.period_of(t)
        r = (((w.data >> 4) & 7) - e.fill_tag(p)) % 8
        if 2 <= r <= 3:
            return e.period_start(p + r - 1) + SYNC_TO_PERIOD_TOL + 4
        return None

    # packets and bursts

    def split(self, words):
        """Word groups from one first word to the next, or to a reset.

        Words without a first word ahead of them since a reset come as groups
        of their own, marked as dropped.
        """
        groups = []
        current = None
        after_reset = True
        last = None
        for w in words:
            if w.taken < 0:
                continue
            if last is not None and self.reset_between(last.taken, w.taken):
                if current is not None:
                    groups.append(current)
                current = None
                after_reset = True
            last = w
            if w.first:
                if current is not None:
                    groups.append(current)
                current = [w]
                after_reset = False
            elif current is not None:
                current.append(w)
            elif after_reset:
                w.dropped = True
                groups.append([w])
            else:
                groups.append([w])
        if current is not None:
            groups.append(current)
        return groups

    def next_word_after(self, words, word):
        i = words.index(word)
        for w in words[i + 1:]:
            if w.taken >= 0:
                return w
        return None

    def cut_by_first(self, words, last):
        nxt = self.next_word_after(words, last)
        if nxt is None or not nxt.first or self.reset_between(last.taken, nxt.taken):
            return None
        return nxt

    def est_events(self):
        events = []
        for group in self.split(self.stim.est):
            head = group[0]
            if not head.first:
                if not getattr(head, "dropped", False):
                    events += [(w.taken, "est_stray", w) for w in group]
                continue
            kind = head.data & 15
            user = (head.data >> 4) & 15
            length = EST_PAYLOAD.get(kind)
            if head.data >> 8:
                self.ambiguous(f"packet header {head.data:08x} with bits [31:8] set")
                continue
            if length is None:
                events.append((head.taken, "est_bad", group))
                continue
            packet = group[:length + 1]
            if len(packet) < length + 1:
                nxt = self.cut_by_first(self.stim.est, packet[-1])
                if nxt is not None:
                    events.append((nxt.taken, "est_cut", (packet, nxt)))
                continue
            if user == 15 and kind != 4:
                events.append((packet[-1].taken, "est_bad", packet))
            elif kind == 3 and (packet[1].data & 0x3FF) > 639:
                events.append((packet[-1].taken, "est_bad", packet))
            else:
                events.append((packet[-1].taken, "commit", packet))
            events += [(w.taken, "est_stray", w) for w in group[length + 1:]]
        return events

    def llr_events(self):
        events = []
        for group in self.split(self.stim.llr):
            head = group[0]
            if not head.first:
                if not getattr(head, "dropped", False):
                    events.append((head.taken, "llr_stray", group))
                continue
            mask = (head.data >> 9) & 15
            count = sum(CODE_WORDS[k] for k in range(4) if (mask >> k) & 1)
            burst = group[:count + 1]
            events.append((head.taken, "burst_head", burst))
            if len(group) > count + 1:
                events.append((group[count + 1].taken, "llr_stray", group[count + 1:]))
            events.append((burst[-1].taken, "burst_end", (burst, count)))
        return events

    def hb_events(self):
        events = []
        for group in self.split(self.stim.hb):
            head = group[0]
            if getattr(head, "dropped", False):
                continue
            if not head.first or len(group) > 4:
                self.ambiguous(f"hard-bit words beyond a set at {group[-1].taken}")
                continue
            events.append((head.taken, "hb_head", group))
            if len(group) == 4:
                events.append((group[-1].taken, "hb_end", group))
                continue
            nxt = self.cut_by_first(self.stim.hb, group[-1])
            if nxt is not None:
                events.append((nxt.taken, "hb_cut", (group, nxt)))
        return events

    # the whole stimulus

    def run(self):
        import heapq
        self.resets = self.reset_windows()
        self.build_time_base()
        self.settle(self.stim.est, False, None)
        self.settle(self.stim.llr, True, self.llr_hold, free_words=3, header_rule=self.llr_near_end)
        self.settle(self.stim.hb, True, self.hb_hold)

        self.queue = []
        self.sequence = 0
        for first, _, _, _ in self.resets:
            self.push(first, 0, "reset", None)
        for t, kind, payload in self.est_events() + self.llr_events() + self.hb_events():
            self.push(t, 3 if kind == "commit" else 4, kind, payload)
        for e in self.epochs:
            for p in e.periods():
                self.push(e.period_start(p), 1, "period", (e, p))

        self.users = [UserState() for _ in range(USERS + 1)]   # user 15 is never configured
        self.snapshots = {}
        self.staged = {}
        self.burst_windows = {u: [] for u in range(USERS + 1)}
        self.commit_windows = {u: [] for u in range(USERS + 1)}
        self.run_windows = {u: [] for u in range(USERS + 1)}
        self.retiring = {}

        while self.queue:
            t, _, _, kind, payload = heapq.heappop(self.queue)
            getattr(self, "on_" + kind)(t, payload)

        self.check_commits()
        self.check_ring_holds()
        self.evaluate_checkpoints()
        return self

    def push(self, t, priority, kind, payload):
        import heapq
        self.sequence += 1
        heapq.heappush(self.queue, (t, priority, self.sequence, kind, payload))

    # handlers

    def on_reset(self, t, _):
        self.users = [UserState() for _ in range(USERS + 1)]   # user 15 is never configured
        self.staged = {}
        for name in FLAGS:
            self.flag(name, 0, t, t)

    def window_of(self, words):
        hi = max(max(w.deadline, w.taken) for w in words)
        return words[0].earliest, hi

    def on_est_stray(self, t, w):
        self.flag("pkt_err", 1, w.earliest, max(w.deadline, w.taken) + 8)

    def on_est_bad(self, t, group):
        lo, hi = self.window_of(group)
        self.flag("pkt_err", 1, lo, hi + 8)

    def on_est_cut(self, t, payload):
        packet, nxt = payload
        lo, hi = self.window_of(packet + [nxt])
        self.flag("pkt_err", 1, lo, hi + 8, anchor=nxt)

    def on_commit(self, t, packet):
        head = packet[0].data
        kind = head & 15
        user = (head >> 4) & 15
        lo, hi = self.window_of(packet)
        payload = [w.data for w in packet[1:]]
        if kind == 4:
            for name in ("late", "ring_err", "pkt_err"):
                self.flag(name, 0, lo, hi + 4, anchor=packet[-1])
            return
        u = self.users[user]
        before = self.user_fields(u)
        if kind == 1:
            w0, w1, w2, w3 = payload
            restart = (w1 >> 1) & 1
            if not u.configured and not restart:
                self.ambiguous(f"first USER_CONFIG of user {user} at {t} without restart")
            u.configured = True
            u.thr = w0 & 31
            u.budget = (w0 >> 5) & 0xFFFF
            u.hs_off = (w0 >> 21) & 31
            u.enabled = bool(w1 & 1)
            if restart:
                u.number = w2 & 0xFFFFFF
                u.tau = (w2 >> 24) & 0xFF
                u.gains = gains_of(w3)
                u.pending = None
                u.budget_valid = False
                u.gains_subframe = None
                u.code = None
                u.tail = None
                u.covered = None
            if not u.enabled:
                u.code = None
                u.tail = None
                u.covered = None
        elif kind == 2:
            u.pending = gains_of(payload[0])
        elif kind == 3:
            u.d = payload[0] & 0x3FF
            u.delays = [(payload[1] >> (5 * k)) & 31 if k < self.num_taps else 0
                        for k in range(5)]
            u.estimates = [[(signed(payload[2 + 2 * tap + a], 12),
                             signed(payload[2 + 2 * tap + a] >> 16, 12))
                            for tap in range(5)] for a in range(2)]
            u.channel = True
        # a commit that changes nothing may meet its user's burst or run
        if self.user_fields(u) != before or (kind == 1 and (payload[1] >> 1) & 1):
            self.commit_windows[user].append((lo, hi + 4, kind))
        else:
            self.stats["repeated_commits"] += 1

    @staticmethod
    def user_fields(u):
        return (u.configured, u.thr, u.budget, u.hs_off, u.enabled, u.pending, u.d, u.delays,
                u.estimates, u.channel)

    def on_llr_stray(self, t, group):
        lo, hi = self.window_of(group)
        self.flag("pkt_err", 1, lo, hi + 8)
        self.stats["stray_words"] += len(group)
        self.burst_log.append((t, None, "stray", len(group)))

    def burst_period(self, head):
        e = self.epoch_at(head.taken)
        p = e.period_of(head.taken)
        r = (((head.data >> 4) & 7) - e.fill_tag(p)) % 8
        return e, (p + r if 1 <= r <= 3 else p), r

    def on_burst_head(self, t, burst):
        head = burst[0]
        e, p, r = self.burst_period(head)
        user = head.data & 15
        late_hi = max(head.deadline, head.taken)
        # With exact period starts a header in time for the period of its transfer is
        # judged in that period, or late in the next when it comes in the last cycle,
        # and its burst is dropped with stat_late either way when it ends after the
        # deadline. The stimulus keeps the symbol unit free for such a header.
        exact = self.stim.deadline_tol == 0 and r == 0
        if self.boundary_near(head.taken, late_hi, 30) and not exact:
            self.ambiguous(f"llr header at {head.taken} near a period start")
        self.burst_windows[user].append(self.window_of(burst))
        head.late = r >= 4
        head.replacing = False
        if user == 15:
            # the status table counts user 15 among the faults of a dropped burst
            self.flag("pkt_err", 1, head.earliest, self.window_of(burst)[1] + 8)
            self.burst_log.append((t, user, "user 15"))
        if not self.users[user].configured:
            if head.late:
                self.ambiguous(f"late burst of unconfigured user {user} at {head.taken}")
            return
        if head.late:
            self.stats["late_bursts"] += 1
            self.flag("late", 1, head.earliest, late_hi + 8)
            self.burst_log.append((t, user, "late"))
            return
        # a burst for a window already staged takes its place from the header on
        if r == 0 and self.staged.get((id(e), p), {}).pop(user, None) is not None:
            head.replacing = True
            self.stats["replaced"] += 1
            self.burst_log.append((t, user, "replacing", p))

    def forget_hard(self, user, tag):
        stored = self.users[user].hard[tag & 1]
        if stored is not None and stored[0] == tag:
            # whether a dropped burst has used the set is left open
            self.users[user].hard[tag & 1] = (tag, None, stored[2], stored[3])

    def without_set(self, entry, used):
        """The stored sets from entry back, ending ahead of the set a burst has used."""
        if entry is None or entry is used:
            return None
        return entry[:3] + (self.without_set(entry[3], used),)

    def on_burst_end(self, t, payload):
        burst, count = payload
        head = burst[0]
        if head.late:
            return
        e, p, r = self.burst_period(head)
        user = head.data & 15
        tag = (head.data >> 4) & 7
        crc = (head.data >> 7) & 1
        replay = (head.data >> 8) & 1
        mask = (head.data >> 9) & 15
        u = self.users[user]
        period_end = e.period_start(p + 1)
        deadline = period_end - 8
        tol = SYNC_TO_PERIOD_TOL + 6 if self.stim.deadline_tol is None else self.stim.deadline_tol
        lo, hi = self.window_of(burst)
        last = burst[-1]
        last_hi = max(last.deadline, last.taken)
        complete = len(burst) == count + 1

        if self.epoch_at(last.taken) is not e:
            # the held words of a burst cut by a ring error come after the realignment
            if self.reset_between(head.taken, last.taken + 60):
                return
            for w in burst:
                if abs(w.taken - e.end) < 40 or abs(max(w.deadline, w.taken) - e.end) < 40:
                    self.ambiguous(f"burst word at {w.taken} near the ring error at {e.end}")
            if crc:
                self.forget_hard(user, tag)
            self.stats["killed"] += 1
            self.burst_log.append((t, user, "killed"))
            return

        if not u.configured:
            if crc or not complete or last_hi > deadline - tol:
                self.ambiguous(f"burst of unconfigured user {user} at {head.taken} is not plain")
            self.stats["unconfigured"] += 1
            self.burst_log.append((t, user, "unconfigured"))
            return

        if not complete:
            if crc:
                self.forget_hard(user, tag)
            nxt = self.cut_by_first(self.stim.llr, last)
            if self.reset_between(last.taken, period_end + 60):
                return
            if nxt is not None and nxt.taken < period_end:
                if max(nxt.deadline, nxt.taken) > deadline - tol:
                    self.ambiguous(f"burst cut near the end of its period at {nxt.taken}")
                self.flag("pkt_err", 1, lo, max(nxt.deadline, nxt.taken) + 8)
                self.burst_log.append((t, user, "cut"))
                return
            self.flag("late", 1, deadline - tol, period_end + 60)
            self.burst_log.append((t, user, "incomplete"))
            return

        # completion deadline, 8 cycles before the period ends
        if last.taken >= deadline + tol:
            if crc:
                self.forget_hard(user, tag)
            # dropped whole: words after the period's end are no stray words
            self.flag("late", 1, deadline - tol, last_hi + 8)
            self.stats["deadline_drops"] += 1
            self.burst_log.append((t, user, "too_late"))
            return
        if last_hi > deadline - tol:
            self.ambiguous(f"burst of user {user} may end after its deadline ({last_hi})")
            return

        hard = None
        if crc:
            # The lookup comes before the burst's third data word can be taken, since
            # the input buffer holds two words. A shorter burst may look up after its
            # last word, once the burst ahead of it has retired.
            if len(burst) > LOOKUP_WORD:
                word = burst[LOOKUP_WORD]
                lookup_hi = max(word.deadline, word.taken)
            else:
                lookup_hi = last_hi + RETIRE_CYCLES
            self.retiring[(user, tag)] = (head.taken, lookup_hi)

            # a set is used by a burst whose header comes after the set's last word,
            # and a set stored after the lookup is kept for the next burst of its tag
            newest = u.hard[tag & 1]
            stored = newest
            while stored is not None and stored[2] > lookup_hi:
                stored = stored[3]
            if stored is not None and stored[2] >= head.taken:
                self.ambiguous(f"hard bits of user {user} stored during the lookup of its burst")
            if stored is None or stored[0] != tag:
                self.flag("late", 1, lo, hi + 40)
                self.stats["dropped_hard"] += 1
                self.burst_log.append((t, user, "nohard"))
                return
            if stored[1] is None:
                self.ambiguous(f"burst of user {user} at {head.taken} needs a set of open state")
                return
            hard = stored[1]
            u.hard[tag & 1] = self.without_set(newest, stored)
        fp = (e.fs(p) - 5 - 4 * u.tau) % FRAME
        slot = fp // SLOT
        sp = (fp - 4 * u.hs_off) % SUBFRAME
        subframe = ((fp - 4 * u.hs_off) % FRAME) // SUBFRAME
        # a pending set is taken in a later subframe than the last staged burst, never by
        # a replacement, which keeps the set of the burst it replaces
        later = sp == 0 or (u.gains_subframe is not None and subframe != u.gains_subframe)
        if later and u.pending is not None and not head.replacing:
            u.gains = u.pending
            u.pending = None
            self.stats["gain_switches"] += 1
        gains = list(u.gains)
        if u.budget_valid and u.budget_slot == slot:
            remaining = u.budget_left
        else:
            remaining = u.budget
            if u.budget_valid:
                self.stats["budget_reloads"] += 1
        llrs = [[0] * CODE_SYMBOLS[k] for k in range(4)]
        index = 1
        for k in range(4):
            if not (mask >> k) & 1:
                continue
            for w in range(CODE_WORDS[k]):
                word = burst[index].data
                index += 1
                for i in range(4):
                    llrs[k][4 * w + i] = signed(word >> (6 * i), 6)
        q, left = gate_burst(llrs, mask, gains, u.thr, remaining)
        self.stats["symbols"] += sum(CODE_SYMBOLS[k] for k in range(4) if (mask >> k) & 1)
        self.stats["accepted"] += sum(1 for k in range(4) for x in q[k] if x)
        u.budget_valid = True
        u.budget_left = left
        u.budget_slot = slot
        u.gains_subframe = subframe
        v = staged_values(q, hard, crc, replay, mask)
        self.staged.setdefault((id(e), p), {})[user] = (v, gains, mask)
        self.burst_log.append((t, user, "staged", p, fp, gains, remaining, left))

    def hb_period(self, head, word):
        e = self.epoch_at(word.taken)
        p = e.period_of(word.taken)
        return e, p, (((head.data >> 4) & 7) - e.fill_tag(p)) % 8

    def on_hb_head(self, t, group):
        head = group[0]
        e, p, r = self.hb_period(head, head)
        if head.data & 15 == 15:
            self.ambiguous(f"hard-bit set for user 15 at {head.taken}")
        # A header that comes shortly before a ring error at a period start, whose
        # set ends after the error, is judged in its own period or flushed with
        # the input buffer, and its set is discarded either way.
        last_period = e.period_of(head.taken) is not None and e.end <= e.period_start(e.period_of(head.taken) + 1)
        cut_by_error = last_period and r <= 3 and self.epoch_at(group[-1].taken) is not e
        if self.boundary_near(head.taken, max(head.deadline, head.taken), 30) and not cut_by_error:
            self.ambiguous(f"hard-bit header at {head.taken} near a period start")
        self.burst_windows[head.data & 15].append(self.window_of(group))
        head.late = r >= 4
        if head.late:
            self.flag("late", 1, head.earliest, max(head.deadline, head.taken) + 8)
            self.hb_log.append((t, head.data & 15, "late"))

    def on_hb_end(self, t, group):
        head = group[0]
        if head.late:
            return
        last = group[-1]
        if self.epoch_at(last.taken) is not self.epoch_at(head.taken):
            # a set whose header came before a ring error is discarded with it
            self.hb_log.append((t, head.data & 15, "killed"))
            return
        e, p, r = self.hb_period(head, last)
        held = self.hb_period(head, head)[2] in (2, 3)
        boundary = None if held else self.boundary_near(last.taken, max(last.deadline, last.taken), 30)
        if boundary is not None and boundary > last.taken and (r - 1) % 8 > 1:
            self.ambiguous(f"hard-bit set ending at {last.taken} may expire at {boundary}")
        if boundary is not None and boundary <= last.taken and (r + 1) % 8 > 1:
            self.ambiguous(f"hard-bit set ending at {last.taken} may expire at {boundary}")
        if r > 1:
            self.ambiguous(f"hard-bit set stored at {last.taken} with r = {r}")
        user = head.data & 15
        tag = (head.data >> 4) & 7
        # a burst of the tag may or may not see a set stored before its lookup
        lo, hi = self.retiring.get((user, tag), (None, None))
        if lo is not None and lo <= last.taken <= hi:
            self.ambiguous(f"hard bits of user {user} stored at {last.taken} during a lookup")
        # each set keeps the one it replaces for a burst whose lookup came first
        w0, w1, w2 = (w.data for w in group[1:])
        previous = self.users[user].hard[tag & 1]
        self.users[user].hard[tag & 1] = (tag, [w0, w1, w2 & 0xFFFF, w2 >> 16], t, previous)
        self.hb_log.append((t, user, "stored", tag))

    def on_hb_cut(self, t, payload):
        group, nxt = payload
        if group[0].late:
            self.ambiguous(f"late hard-bit set cut at {nxt.taken}")
        lo, hi = self.window_of(group + [nxt])
        self.flag("pkt_err", 1, lo, hi + 8)
        self.hb_log.append((t, group[0].data & 15, "cut"))

    def on_period(self, t, payload):
        e, p = payload
        if p == 0:
            # a ring error before leaves no scrambling state or tail valid
            for u in self.users:
                u.hard = [None, None]
                u.code = None
                u.tail = None
                u.tail_unknown = False
                u.covered = None
        # hard-bit sets expire once their window has passed
        for user, u in enumerate(self.users):
            for parity in range(2):
                stored = u.hard[parity]
                if stored is not None and (stored[0] - e.fill_tag(p)) % 8 > 1:
                    u.hard[parity] = None
                    self.stats["expired_hard"] += 1
                    self.hb_log.append((t, user, "expired", stored[0]))
        if p >= 7:
            self.stream_segment(e, p - 7, t)
        self.snapshots[(id(e), p)] = [(u.active, u.d) for u in self.users[:USERS]]
        snap = self.snapshots.get((id(e), p - 1))
        if snap is None:
            return
        order = sorted((i for i in range(USERS) if snap[i][0]), key=lambda i: (-snap[i][1], i))
        for index, user in enumerate(order):
            start = t + SEGMENT * index
            if start < e.end:
                self.push(start, 2, "run", (e, p, user, snap[user][1]))

    def on_run(self, start, payload):
        e, p, user, d = payload
        u = self.users[user]
        window_fs = e.fs(p - 6)
        previous_fs = (window_fs - 1) % FRAME
        fp = None
        if u.tau is not None:
            fp = (window_fs - 4 * u.tau) % FRAME
        if min(e.end, e.end_lo or e.end) < start + SEGMENT + 16:
            # a ring error may cut the run; its segments are never streamed, so only a
            # valid scrambling state would make the cut visible
            if e.end_kind == "ring":
                if fp == 0 or (u.code is not None and u.code_fs == previous_fs):
                    staged = self.staged.get((id(e), p - 1), {}).get(user)
                    if staged is None and u.active:
                        self.flag("late", "x", start - SEGMENT - 20, start + SEGMENT + 60)
                    u.tail_unknown = True
                    self.stats["cut_runs"] += 1
                else:
                    u.tail_unknown = False
                u.code = None
                u.tail = [(0, 0)] * 16
                u.tail_fs = window_fs
            return
        staged = self.staged.get((id(e), p - 1), {}).get(user)
        self.run_windows[user].append((start - SEGMENT, start + SEGMENT))
        self.stats["runs"] += 1
        if fp == 0:
            u.code = LongCode(u.number)
        elif u.code is not None and u.code_fs != previous_fs:
            # a stored state serves only the window that follows it
            u.code = None
            self.stats["lost_codes"] += 1
        valid = u.code is not None
        # a window that overlaps the user's window before after D was lowered skips the
        # samples that its run has covered
        covered = u.covered if u.covered_fs == previous_fs else None
        skip, covered = window_skip(covered, d)
        if valid:
            u.covered = covered
            u.covered_fs = window_fs
        # the delays keep to the D of their own packet, which may not be the run's yet
        delays = None
        if u.delays is not None:
            delays = [x + u.d - d if t < self.num_taps else 0 for t, x in enumerate(u.delays)]
        aligned = delays is not None and all(0 <= x <= 31 for x in delays)
        contributes = valid and staged is not None and u.active and aligned
        if valid and staged is None:
            self.stats["late_runs"] += 1
            self.flag("late", 1, start - SEGMENT - 20, start + SEGMENT + 60)
        self.runs.append((start, p, user, d, fp, contributes))
        if not contributes:
            if valid:
                u.code.chips(64)
                u.code_fs = window_fs
            u.tail = [(0, 0)] * 16
            u.tail_fs = window_fs
            u.tail_unknown = False
            return
        self.stats["contributing"] += 1
        v, gains, mask = staged
        chips = spread(v, gains, u.code)
        u.code_fs = window_fs
        tail = u.tail if u.tail is not None else [(0, 0)] * 16
        if u.tail_unknown and u.tail is not None:
            self.ambiguous(f"run of user {user} at {start} meets a tail cut by a ring error")
        if u.tail_fs != previous_fs and any(x != (0, 0) for x in tail):
            self.ambiguous(f"run of user {user} at {start} meets the tail of another window")
        c = combine(chips, tail, delays, u.estimates, self.num_taps)
        base = SEGMENT * (p - 6) + d
        for n in range(skip, SEGMENT):
            cell = e.samples.get(base + n) if base + n >= 0 else None
            if cell is None:
                continue
            for a in range(2):
                if cell[a] is None:
                    continue
                ri, rq = unpack_iq(cell[a])
                ci, cq = c[a][n]
                i_new, q_new = sat16(ri - ci), sat16(rq - cq)
                if (i_new, q_new) != (ri - ci, rq - cq):
                    self.stats["saturated"] += 1
                cell[a] = pack_iq(i_new, q_new)
        u.tail = chips[48:]
        u.tail_fs = window_fs
        u.tail_unknown = False

    def stream_segment(self, e, s, t):
        if e.end_kind == "end":
            if e.end + 60 < t + PERIOD:
                return
        elif min(e.end, e.end_lo or e.end) < t + PERIOD:
            if not (e.end_kind == "ring" and e.end == t + PERIOD and e.end_lo is None):
                self.ambiguous(f"segment {s} streamed from {t} is cut at {e.end}")
                return
        words = []
        for n in range(SEGMENT):
            cell = e.samples.get(SEGMENT * s + n)
            for a in range(2):
                if cell is None or cell[a] is None:
                    self.ambiguous(f"segment {s} streamed at {t} lacks a sample")
                    value = 0
                else:
                    value = cell[a]
                words.append((a, int(n == 0 and a == 0), value))
        cont = bool(self.segments) and self.segments[-1]["epoch"] is e
        self.segments.append({"epoch": e, "segment": s, "start": t, "words": words,
                              "cont": cont})

    # checks of the stimulus

    def check_commits(self):
        m = 30
        for user in range(USERS):
            for lo, hi, kind in self.commit_windows[user]:
                for rlo, rhi in self.run_windows[user]:
                    if self.reset_between(min(lo, rlo), max(hi, rhi)):
                        continue
                    if lo - m < rhi and rlo < hi + m:
                        self.ambiguous(f"commit of user {user} ({lo}..{hi}) meets its run "
                                       f"{rlo}..{rhi}")
                for blo, bhi in self.burst_windows[user]:
                    if self.reset_between(min(lo, blo), max(hi, bhi)):
                        continue
                    if lo - m < bhi and blo < hi + m:
                        self.ambiguous(f"commit of user {user} ({lo}..{hi}) meets its burst "
                                       f"{blo}..{bhi}")
                if kind in (1, 3) and self.boundary_near(lo, hi, m):
                    self.ambiguous(f"commit of user {user} ({lo}..{hi}) near a period start")

    def evaluate_checkpoints(self):
        for cycle, mask in sorted(self.stim.checkpoints):
            values = []
            for bit, name in enumerate(FLAGS):
                events = self.flag_events[name]
                group_hi = {}
                for lo, hi, v, anchor in events:
                    if anchor is not None:
                        group_hi[id(anchor)] = max(hi, group_hi.get(id(anchor), hi))
                before = [(group_hi.get(id(ev[3]), ev[1]) if ev[3] is not None else ev[1], i, ev)
                          for i, ev in enumerate(events) if ev[1] < cycle]
                last = max(before, default=(-1, -1, (-1, -1, 0, None)))[2]
                value = last[2]
                if not mask >> bit & 1:
                    values.append(0 if value == "x" else value)
                    continue
                if value == "x":
                    self.ambiguous(f"checkpoint {cycle} checks {name}, which is left open there")
                values.append(0 if value == "x" else value)
                for lo, hi, v, anchor in events:
                    pad = 2 if lo == hi else 20
                    if lo - pad <= cycle <= hi + pad:
                        self.ambiguous(f"checkpoint {cycle} close to a change of {name} "
                                       f"({lo}..{hi})")
                    elif anchor is not None and anchor is last[3]:
                        continue
                    elif hi < cycle and v != value and hi >= last[0] - 4:
                        self.ambiguous(f"checkpoint {cycle}: order of {name} changes "
                                       f"{lo}..{hi} and {last[0]}..{last[1]} is open")
            self.checks.append((cycle, mask, values))

    def residual_words(self):
        return [w for seg in self.segments for w in seg["words"]]


def self_check():
    # long code of n = 0 against the recurrence
    for number in (0, 0x123456, 0xFFFFFF):
        c1, c2 = long_code_reference(number, 400)
        code = LongCode(number)
        for i in range(400):
            assert code.c1() == c1[i], ("c1", number, i)
            assert code.c2() == c2[i], ("c2", number, i)
            code.step()
    c1, c2 = long_code_reference(0, 8)
    assert c1[:8] == [1] * 8 and c2[:8] == [1, 1, 1, 1, 1, 1, 0, 1], (c1, c2)

    # soft-mean table
    import math
    for a in range(33):
        assert SOFT[a] == min(63, math.floor(63 * math.tanh(a / 8) + 0.5)), a
    assert soft_mean(-32) == -63 and soft_mean(31) == 63 and soft_mean(-1) == -8

    # gate on hand-worked words: g = 31, |l| = 23 gives e = 931
    llrs = [[23, -23, 5, 2] + [0] * 28, [0] * 32, [0] * 16, [0] * 16]
    q, left = gate_burst(llrs, 1, [31, 0, 0, 0], 3, 1900)
    assert q[0][:4] == [63, -63, 0, 0] and left == 1900 - 2 * 931, (q[0][:4], left)
    q, left = gate_burst(llrs, 1, [31, 0, 0, 0], 3, 1000)
    assert q[0][:4] == [63, 0, 0, 0] and left == 69, (q[0][:4], left)
    q, left = gate_burst(llrs, 1, [31, 0, 0, 0], 6, 65535)
    assert q[0][:4] == [63, -63, 0, 0]
    # the threshold is inclusive
    q, left = gate_burst([[3, -3, 2] + [0] * 29, [0] * 32, [0] * 16, [0] * 16],
                         1, [8, 0, 0, 0], 3, 100)
    assert q[0][:3] == [23, -23, 0] and left == 100 - 2 * ((8 * 23) ** 2 >> 12), (q[0][:3], left)
    # the budget is checked against each symbol in turn
    q, left = gate_burst([[23, 4, 1, 23] + [0] * 28, [0] * 32, [0] * 16, [0] * 16],
                         1, [31, 0, 0, 0], 0, 931 + 55)
    assert q[0][:4] == [63, 0, 8, 0] and left == 40, (q[0][:4], left)

    # staged values
    q = [[10, -10] + [0] * 30, [0] * 32, [0] * 16, [0] * 16]
    hard = [0b10, 0, 0, 0]
    assert staged_values(q, hard, 1, 1, 1)[0][:2] == [53, -53]
    assert staged_values(q, hard, 1, 0, 1)[0][:2] == [63, -63]
    assert staged_values(q, hard, 0, 1, 1)[0][:2] == [0, 0]
    assert staged_values(q, hard, 0, 0, 3)[1] == [0] * 32

    # spreader and scrambling of the second window against the recurrence
    import random
    rng = random.Random(5)
    v = [[rng.randint(-126, 126) for _ in range(CODE_SYMBOLS[k])] for k in range(4)]
    gains = [31, 7, 19, 2]
    code = LongCode(0xABCDEF)
    spread(v, gains, code)
    chips = spread(v, gains, code)
    c1, c2 = long_code_reference(0xABCDEF, 128)
    for j in range(64):
        i = 64 + j
        vi = gains[0] * v[0][j // 2] * (-1) ** j + gains[2] * v[2][j // 4] * (1 if j % 4 < 2 else -1)
        vq = gains[1] * v[1][j // 2] * (-1) ** j + gains[3] * v[3][j // 4] * (1 if j % 4 < 2 else -1)
        s1 = (-1) ** c1[i]
        s2 = (-1) ** i * (-1) ** c2[2 * (i // 2)]
        assert chips[j] == (s1 * (vi - s2 * vq), s1 * (vq + s2 * vi)), j

    # combiner rounding
    chips = [(1 << 13, 0)] + [(0, 0)] * 63
    c = combine(chips, [(0, 0)] * 16, [0] * 5, [[(1, 0)] * 5, [(-1, 0)] * 5], 1)
    assert c[0][0] == (1, 0) and c[1][0] == (0, 0) and c[0][2] == (0, 0), c[0][:3]

    # windows at a change of D: lowered by 3, raised by 3, lowered by 300 over three windows
    assert window_skip(None, 257) == (0, 257)
    assert window_skip(260, 260) == (0, 260)
    assert window_skip(260, 257) == (3, 257)
    assert window_skip(257, 260) == (0, 260)
    assert window_skip(400, 100) == (128, 272)
    assert window_skip(272, 100) == (128, 144)
    assert window_skip(144, 100) == (44, 100)
    assert window_skip(100, 100) == (0, 100)
    return True


if __name__ == "__main__":
    self_check()
    print("model self-checks passed")
