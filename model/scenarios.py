import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from edch_sic_model import (  # noqa: E402
    CODE_SYMBOLS, CODE_WORDS, NUM_TAPS, PERIOD, SEGMENT, SLOT, SMP_UNITS, SYNC_TO_PERIOD, Model,
    Stimulus, Word, clk_edge_at_or_after, clk_edge_at_or_before, pack_iq, smp_time)

EST_SLACK = 120
LLR_SLACK = 260
HB_SLACK = 120


def pack_gains(gains):
    return sum((g & 31) << (5 * k) for k, g in enumerate(gains))


class Builder:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.stim = Stimulus()
        self.est_cursor = 0
        self.llr_cursor = 0
        self.hb_cursor = 0
        self.position = 0
        self.next_ant = 0
        self.fs0 = 0
        self.period0 = None
        self.figure = None

    # clocks and periods

    def cycle_of_edge(self, edge):
        return clk_edge_at_or_before(smp_time(edge, self.stim.fast))

    def edge_of_cycle(self, cycle):
        """First clk_smp edge after the clk edge of cycle."""
        edge = (16 * cycle + 8 - 3) // SMP_UNITS + 1
        while smp_time(edge - 1, self.stim.fast) > 16 * cycle + 8:
            edge -= 1
        while smp_time(edge, self.stim.fast) <= 16 * cycle + 8:
            edge += 1
        return edge

    def P(self, p):
        return self.period0 + PERIOD * p

    def fill_tag(self, p):
        return (self.fs0 + p - 5) % 8

    # resets

    def reset(self, cycle, cycles):
        """Reset from just before edge cycle; returns the first edge after its release."""
        return self.reset_units(16 * cycle + 4, 16 * cycles)

    def reset_units(self, start, length):
        self.stim.resets.append((start, length))
        return clk_edge_at_or_after(start + length)

    # samples

    def sample_value(self, big=False):
        rng = self.rng
        if big and rng.random() < 0.3:
            return pack_iq(rng.choice([32767, -32768, 32000, -32000]),
                           rng.choice([32767, -32768, 31000, -31000]))
        return pack_iq(rng.randint(-12000, 12000), rng.randint(-12000, 12000))

    def samples(self, edge, positions, sync_every=5120, big=False, step=4):
        """Positions from edge on, antenna 1 half a step after antenna 0; returns the next edge."""
        assert self.next_ant == 0
        for k in range(positions):
            sync = int(self.position % sync_every == 0)
            for ant in range(2):
                self.stim.samples.append((edge + ant * step // 2, ant, sync if ant == 0 else 0,
                                          self.sample_value(big)))
            edge += step
            self.position += 1
        return edge

    def stream(self, edges, sync_every=5120):
        """The next samples of the stream, one at each of the edges."""
        for edge in edges:
            sync = int(self.next_ant == 0 and self.position % sync_every == 0)
            self.stim.samples.append((edge, self.next_ant, sync, self.sample_value()))
            self.position += self.next_ant
            self.next_ant ^= 1

    def idle_samples(self, edge, positions):
        """Samples without a sync, ahead of the aligning one."""
        for k in range(positions):
            for ant in range(2):
                self.stim.samples.append((edge + 2 * ant, ant, 0, self.sample_value()))
            edge += 4
        return edge

    def realign(self, edge, fs0):
        """Sync edge from edge on that starts fs0 on the time base running since the last alignment."""
        cycle = self.cycle_of_edge(edge) + SYNC_TO_PERIOD
        k = -(-(cycle - self.period0) // PERIOD)
        while ((self.fs0 + k) % 600 + 20) // 40 % 15 * 40 != fs0:
            k += 1
        target = self.period0 + PERIOD * k - SYNC_TO_PERIOD
        edge = max(edge, self.edge_of_cycle(target) - 1)
        while self.cycle_of_edge(edge) < target:
            edge += 1
        self.align(edge, fs0)
        return edge

    def align(self, edge, fs0=0):
        """Sets the nominal period 0 for a sync captured at edge."""
        self.fs0 = fs0
        self.period0 = self.cycle_of_edge(edge) + SYNC_TO_PERIOD
        self.position = 0
        return self.period0

    # estimate stream

    def est(self, cycle, words, slack=EST_SLACK, spacing=0):
        t = max(cycle, self.est_cursor)
        for i, data in enumerate(words):
            e = t + i * spacing
            self.stim.est.append(Word(e, int(i == 0), data, e + slack + (0 if spacing else i)))
        self.est_cursor = t + len(words) * max(1, spacing) + 8
        return t

    def user_config(self, cycle, user, thr=0, budget=0xFFFF, hs_off=0, enable=1, restart=1,
                    number=0, tau=0, gains=(8, 8, 8, 8), reserved=0, **kw):
        words = [0x1 | user << 4,
                 thr | budget << 5 | hs_off << 21 | reserved << 26,
                 enable | restart << 1,
                 number | tau << 24,
                 pack_gains(gains)]
        return self.est(cycle, words, **kw)

    def gains_packet(self, cycle, user, gains, **kw):
        return self.est(cycle, [0x2 | user << 4, pack_gains(gains)], **kw)

    def channel(self, cycle, user, d, delays, estimates, **kw):
        words = [0x3 | user << 4, d, sum(x << (5 * t) for t, x in enumerate(delays))]
        for t in range(5):
            for a in range(2):
                hi, hq = estimates[a][t]
                words.append((hi & 0xFFF) | (hq & 0xFFF) << 16)
        return self.est(cycle, words, **kw)

    def status_clear(self, cycle, user=0, **kw):
        return self.est(cycle, [0x4 | user << 4], **kw)

    def random_estimates(self, scale=2047):
        return [[(self.rng.randint(-scale - 1, scale), self.rng.randint(-scale - 1, scale))
                 for _ in range(5)] for _ in range(2)]

    # llr and hard-bit streams

    def llr_words(self, mask, llrs):
        words = []
        for k in range(4):
            if not (mask >> k) & 1:
                continue
            for w in range(CODE_WORDS[k]):
                words.append(sum((llrs[k][4 * w + i] & 63) << (6 * i) for i in range(4)))
        return words

    def random_llrs(self, spread=32):
        return [[self.rng.randint(-min(32, spread), min(31, spread)) for _ in range(CODE_SYMBOLS[k])]
                for k in range(4)]

    def burst(self, cycle, user, tag, mask=0xF, crc=0, replay=0, llrs=None, cut=None,
              slack=LLR_SLACK, spacing=0, data_slack=None, data_at=None):
        llrs = llrs or self.random_llrs()
        words = [user | tag << 4 | crc << 7 | replay << 8 | mask << 9]
        words += self.llr_words(mask, llrs)
        if cut is not None:
            words = words[:cut]
        t = max(cycle, self.llr_cursor)
        for i, data in enumerate(words):
            e = t + i * spacing
            if data_at is not None and i > 0:
                e = data_at + i
            extra = slack if i == 0 or data_slack is None else data_slack
            self.stim.llr.append(Word(e, int(i == 0), data, e + extra + (0 if spacing else i)))
        self.llr_cursor = max(t, data_at or 0) + len(words) * max(1, spacing) + 12
        return t

    def llr_stray(self, cycle, words, slack=LLR_SLACK):
        t = max(cycle, self.llr_cursor)
        for i, data in enumerate(words):
            self.stim.llr.append(Word(t, 0, data, t + slack + i))
        self.llr_cursor = t + len(words) + 12
        return t

    def hard_bits(self, cycle, user, tag, bits=None, slack=HB_SLACK, data_slack=None, cut=None):
        bits = bits or [self.rng.getrandbits(32), self.rng.getrandbits(32),
                        self.rng.getrandbits(32)]
        words = ([user | tag << 4] + bits)[:cut]
        t = max(cycle, self.hb_cursor)
        for i, data in enumerate(words):
            extra = slack if i == 0 or data_slack is None else data_slack
            self.stim.hb.append(Word(t, int(i == 0), data, t + extra + i))
        self.hb_cursor = t + len(words) + 8
        return t

    # checks

    def check(self, cycle, mask=0xF):
        self.stim.checkpoints.append((cycle, mask))

    # model and files

    def finish(self, end_cycle, figure=None):
        self.stim.end_cycle = end_cycle
        self.figure = figure
        model = Model(self.stim).run()
        if model.problems:
            for text in model.problems[:20]:
                print(f"{self.name}: {text}", file=sys.stderr)
            raise SystemExit(f"{self.name}: {len(model.problems)} open outcomes in the stimulus")
        self.model = model
        return model

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        m = self.model
        stim = self.stim

        def dump(name, rows, digits):
            with open(os.path.join(folder, name), "w") as f:
                for row in rows:
                    f.write(f"{row:0{digits}x}\n")

        samples = sorted(stim.samples)
        rows = []
        last = 0
        for edge, ant, sync, data in samples:
            gap = edge - last
            assert 1 <= gap < 1 << 16, (self.name, edge, last)
            rows.append(gap << 34 | ant << 33 | sync << 32 | data)
            last = edge
        dump("smp.hex", rows, 13)
        for name, words in (("est", stim.est), ("llr", stim.llr), ("hb", stim.hb)):
            for w in words:
                assert w.taken >= 0, (self.name, name, w)
            dump(f"{name}.hex", [w.earliest << 60 | w.deadline << 36 | w.first << 32 | w.data
                                 for w in words], 21)
        dump("rst.hex", [start << 32 | length for start, length in stim.resets], 16)
        rows = []
        for cycle, mask, values in m.checks:
            value = sum(v << i for i, v in enumerate(values))
            rows.append(cycle << 8 | mask << 4 | value)
        dump("chk.hex", rows, 8)
        dump("res.hex", [a << 33 | s << 32 | d for a, s, d in m.residual_words()], 9)
        rows = []
        for seg in m.segments:
            lo = seg["start"] - 12
            hi = seg["start"] + PERIOD + 12
            rows.append(int(seg["cont"]) << 48 | lo << 24 | hi)
        dump("seg.hex", rows, 13)
        fig_first, fig_count, fig_users = self.figure or (0, 0, 0)
        cfg = [len(samples), len(stim.est), len(stim.llr), len(stim.hb), len(stim.resets),
               len(m.checks), len(m.residual_words()), len(m.segments), stim.end_cycle,
               stim.noisy_reset, fig_first, fig_count, fig_users]
        cfg.append(len(stim.fast))
        dump("cfg.hex", cfg, 8)
        last = 0
        for first, count, half in sorted(stim.fast):
            assert first >= last and 1 <= half < SMP_UNITS // 2, (self.name, first, count, half)
            last = first + count
        dump("fast.hex", [first << 32 | count << 16 | half for first, count, half in sorted(stim.fast)], 16)
        return folder

    def summary(self):
        m = self.model
        s = m.stats
        return (f"{self.name}: {self.stim.end_cycle} cycles, {len(m.segments)} segments, "
                f"{len(m.checks)} checks, runs {s['runs']} ({s['contributing']} contributing, "
                f"{s['late_runs']} late), symbols {s['accepted']}/{s['symbols']} accepted, "
                f"{s['saturated']} saturated, {s['gain_switches']} gain switches, "
                f"{s['budget_reloads']} reloads, {s['late_bursts']} late bursts, "
                f"{s['dropped_hard']} without hard bits")


# common set-up

def start(b, users, first_cycle=80, reset_cycles=40, sync_edge=None, pre_positions=6, at=0):
    """Reset at cycle at, users configured, samples from an aligning sync; returns the sample edge."""
    b.reset(at, cycles=reset_cycles)
    t = at + first_cycle
    for u in users:
        t = b.user_config(t, u["user"], thr=u.get("thr", 0), budget=u.get("budget", 0xFFFF),
                          hs_off=u.get("hs_off", 0), number=u["number"], tau=u["tau"],
                          gains=u["gains"], reserved=u.get("reserved", 0)) + 20
        t = b.channel(t, u["user"], u["d"], u["delays"], u["est"]) + 30
    edge = max(sync_edge or 0, b.edge_of_cycle(t + 40))
    edge = b.idle_samples(edge, pre_positions)
    b.align(edge)
    return edge


def make_user(b, user, d, tau=149, gains=None, thr=None, budget=0xFFFF, hs_off=None,
              delays=None, scale=2047, mask=0xF):
    rng = b.rng
    return {"user": user, "d": d, "tau": tau, "number": rng.getrandbits(24),
            "gains": gains or [rng.randint(4, 24) for _ in range(4)],
            "thr": rng.randint(0, 6) if thr is None else thr, "budget": budget,
            "hs_off": rng.randint(2, 29) if hs_off is None else hs_off,
            "delays": delays or [rng.randint(0, 31) for _ in range(5)],
            "est": b.random_estimates(scale), "mask": mask}


def traffic(b, users, periods, offset=200, spacing=64, skip=(), masks=None):
    """One in-time burst per user and period, in user order."""
    for p in periods:
        t = b.P(p) + offset
        for i, u in enumerate(users):
            if (p, u["user"]) in skip:
                continue
            mask = (masks or {}).get((p, u["user"]), u.get("mask", 0xF))
            b.burst(t + spacing * i, u["user"], b.fill_tag(p), mask=mask)


# scenarios

def workload(b):
    ds = sorted(b.rng.sample(range(0, 640), 15), reverse=True)
    users = []
    for i in range(15):
        budget = [0xFFFF, 40000, 12000, 3000][i % 4]
        users.append(make_user(b, i, ds[(i * 7) % 15], budget=budget,
                               gains=[b.rng.randint(3, 16) for _ in range(4)]))
        users[-1]["reserved"] = i % 2
    edge = start(b, users)
    periods = 14
    b.samples(edge, SEGMENT * periods + 8, big=True)
    traffic(b, users, range(0, periods - 1))

    # estimates and configuration sent again unchanged, so a commit meets its user's
    # preload or burst without changing what the run sees
    order = sorted(users, key=lambda u: (-u["d"], u["user"]))
    for p, slot, user in ((4, 5, 7), (6, 11, 2), (8, 1, 12)):
        u = order[slot]
        b.channel(b.P(p) + SEGMENT * (slot - 1) + 40, u["user"], u["d"], u["delays"], u["est"],
                  slack=400)
        u = users[user]
        b.user_config(b.P(p) + 200 + 64 * user - 2, user, thr=u["thr"], budget=u["budget"],
                      hs_off=u["hs_off"], restart=0, reserved=u["reserved"], slack=400)
    for k, p in enumerate(range(3, 12)):
        # commits ending a few cycles either side of a preload start and a burst header
        preload = (b.P(p) + SEGMENT * (3 + k) + 2 * k - 8, order[4 + k])
        header = (b.P(p) + 200 + 64 * (12 - k) + 2 * k - 10, users[12 - k])
        for target, u in sorted((preload, header), key=lambda x: x[0]):
            b.user_config(target - 4, u["user"], thr=u["thr"], budget=u["budget"],
                          hs_off=u["hs_off"], restart=0, reserved=u["reserved"], slack=400)
    for p in (3, 9, 12):
        b.check(b.P(p) + 1800)
    return b.finish(b.P(periods - 1) - 30, figure=(0, 5, 15))


def hardbits(b):
    users = [make_user(b, u, d, gains=[b.rng.randint(6, 20) for _ in range(4)])
             for u, d in ((0, 300), (1, 40), (2, 610), (3, 129))]
    edge = start(b, users)
    periods = 12
    b.samples(edge, SEGMENT * periods + 8)
    for p in range(0, periods - 1):
        tag = b.fill_tag(p)
        base = b.P(p) + 700
        held = p == 4
        # next period's sets go early, in time with r = 1
        if p + 1 < periods - 1 and not held:
            b.hard_bits(base, 0, b.fill_tag(p + 1))
        if p == 5:
            b.hard_bits(base + 40, 3, b.fill_tag(p - 1))
        if not held:
            b.hard_bits(base + 60, 1, tag)
        if p in (2, 8):
            b.hard_bits(base + 80, 3, tag)
        if p == 1:
            # never used, so it expires; the same tag comes round again in period 9
            b.hard_bits(base + 100, 2, tag)
        if p == 7:
            # a newer set cut short leaves the older one in place
            b.hard_bits(base + 100, 1, tag, cut=2)
            b.hard_bits(base + 140, 3, tag)
        t = b.P(p) + 900
        b.burst(t, 0, tag, crc=1, replay=p % 2)
        b.burst(t + 60, 1, tag, crc=1, replay=1)
        if p == 10:
            # the burst follows its hard bits so closely that it looks them up while they
            # are still being stored
            first = b.hard_bits(b.P(p) + 1300, 2, tag)
            b.burst(first + 5, 2, tag, crc=1)
        else:
            b.burst(t + 120, 2, tag, crc=int(p == 9), replay=int(p in (3, 4, 8)))
        if p == 5:
            # a replacement that follows its burst word for word
            b.burst(b.llr_cursor - 11, 2, tag, mask=0x6)
        b.burst(t + 180, 3, tag, crc=int(p in (2, 5, 8)), mask=[0xF, 0x3, 0xC, 0x5][p % 4])
        if p == 8:
            b.burst(t + 240, 3, tag, crc=1, mask=0xF)
        if p == 6:
            # the same window again: replaces the first burst
            b.burst(t + 240, 2, tag, mask=0x9)
        if p == 3:
            b.hard_bits(b.P(p) + 1300, 2, b.fill_tag(p + 3), data_slack=2 * PERIOD)
        if p == 6:
            b.burst(t + 300, 2, tag, crc=1, replay=1)
        if p == 6:
            # early by two periods: held until the period before its own
            b.hard_bits(b.P(p) + 1300, 3, b.fill_tag(p + 2), data_slack=PERIOD)
    b.check(b.P(5) + 1750, 0xF)
    b.status_clear(b.P(6) + 1500)
    b.check(b.P(6) + 1750, 0xF)
    b.check(b.P(7) + 1200, 0xF)
    # the replacement of period 8 is dropped and leaves its window empty
    b.status_clear(b.P(8) + 1500)
    b.check(b.P(8) + 1750, 0xF)
    b.check(b.P(9) + 500, 0xF)
    b.status_clear(b.P(9) + 600)
    b.check(b.P(9) + 800, 0xF)
    b.check(b.P(9) + 1750, 0xF)
    b.status_clear(b.P(10) + 1200)
    b.check(b.P(10) + 1500, 0xF)
    return b.finish(b.P(periods - 1) - 30)


def config(b):
    users = [make_user(b, 0, 200, hs_off=1), make_user(b, 1, 201, hs_off=2),
             make_user(b, 2, 50, hs_off=1), make_user(b, 3, 420),
             make_user(b, 4, 639, tau=0), make_user(b, 5, 30, tau=1, hs_off=29)]
    edge = start(b, users[:4] + users[5:])
    periods = 13
    b.samples(edge, SEGMENT * periods + 8)
    by_user = {u["user"]: u for u in users}
    active = [users[0], users[1], users[2], users[3], users[5]]
    for p in range(0, periods - 1):
        t = b.P(p) + 800
        for i, u in enumerate(sorted(active, key=lambda u: u["user"])):
            mask = u["mask"]
            if u["user"] == 2 and p >= 5:
                mask = 0x4
            b.burst(t + 50 * i, u["user"], b.fill_tag(p), mask=mask)
        est = b.P(p) + 1380
        if p == 1:
            b.user_config(est, 4, thr=2, number=by_user[4]["number"], tau=0,
                          gains=by_user[4]["gains"], hs_off=3)
            b.channel(est + 40, 4, 639, by_user[4]["delays"], by_user[4]["est"])
            active.append(by_user[4])
        if p == 2:
            b.gains_packet(est, 0, [31, 3, 17, 9])
            b.gains_packet(est + 20, 1, [5, 6, 7, 8])
            b.user_config(est + 40, 3, thr=9, budget=5000, hs_off=7, restart=0,
                          number=0x55AA55, tau=3, gains=[1, 1, 1, 1])
            # user 5's subframe starts at frame position 596, so the new gains serve the
            # frame start of period 9
            b.gains_packet(est + 120, 5, [2, 27, 5, 30])
        if p == 3:
            b.channel(est, 1, 330, [3, 9, 31, 0, 12], b.random_estimates())
            b.user_config(est + 40, 2, thr=12, budget=0xFFFF, hs_off=1, restart=0)
        if p == 4:
            b.user_config(est, 3, enable=0, restart=0, thr=1, hs_off=5)
            b.gains_packet(est + 40, 2, [30, 29, 28, 27])
        if p == 6:
            # restart with a tau that gives fp = 0 in the run of period 10
            b.user_config(est, 3, enable=1, restart=1, thr=0, budget=30000, number=0x0F0F0F,
                          tau=1, gains=[9, 10, 11, 12], hs_off=4)
            b.channel(est + 40, 0, 10, [0, 1, 2, 3, 4], b.random_estimates())
        if p == 7:
            b.gains_packet(est, 0, [1, 2, 3, 4])
            b.user_config(est + 30, 1, thr=3, budget=20000, hs_off=2, enable=0, restart=0)
        if p == 8:
            b.user_config(est, 1, thr=3, budget=20000, hs_off=2, enable=1, restart=0)
        if p in (2, 5, 8):
            b.check(est - 40)
    return b.finish(b.P(periods - 1) - 30)


def delays(b):
    ds = [0, 1, 127, 128, 255, 513, 638, 639, 639, 300, 301, 64, 450, 200, 575]
    taps = [[0, 31, 0, 31, 5], [31, 31, 31, 31, 31], [0, 0, 0, 0, 0], [1, 30, 2, 29, 0],
            [31, 0, 17, 4, 9], [0, 31, 16, 15, 3], [31, 1, 0, 31, 22], [0, 0, 31, 31, 1],
            [15, 16, 0, 31, 2], [2, 4, 6, 8, 10], [31, 29, 27, 25, 23], [7, 0, 31, 3, 0],
            [30, 31, 1, 0, 0], [16, 8, 4, 2, 1], [31, 0, 0, 31, 0]]
    for tap in range(NUM_TAPS):
        assert {0, 31} <= {row[tap] for row in taps}, tap
    users = []
    for u, d in enumerate(ds):
        users.append(make_user(b, u, d, delays=taps[u], gains=[b.rng.randint(4, 12) for _ in range(4)],
                               thr=0, tau=[149, 0][u % 2]))
    users[1]["gains"] = [31, 0, 31, 1]
    users[2]["number"] = 0
    users[3]["number"] = 0xFFFFFF
    users[4]["est"][0][0] = (-2048, 2047)
    users[4]["est"][1][3] = (2047, -2048)
    edge = start(b, users)
    periods = 16
    b.samples(edge, SEGMENT * periods + 8, big=True)
    traffic(b, users, range(0, periods - 1), spacing=60)

    # every D equal, then two, three and one samples lower, so the first run of a period
    # reads words that the last run of the period before is still writing
    current = {u["user"]: u["d"] for u in users}
    snapshots = {}
    for q, d in ((8, 40), (9, 38), (10, 35), (11, 34)):
        snapshots[q] = dict(current)
        snapshots.setdefault(q - 1, dict(current))
        busy = {u: [] for u in current}
        for p in (q, q + 1):
            before = snapshots.get(p - 1, current)
            order = sorted(current, key=lambda u: (-before[u], u))
            for i, u in enumerate(order):
                run = b.P(p) + SEGMENT * i
                busy[u].append((run - SEGMENT - 30, run + SEGMENT + 30))
        for u in current:
            burst = b.P(q) + 200 + 60 * u
            busy[u].append((burst - 30, burst + 284 + 30))
        t = b.P(q) + 50
        waiting = sorted(current)
        while waiting:
            free = [u for u in waiting if not any(lo < t + 46 and t < hi for lo, hi in busy[u])]
            if not free or t < b.est_cursor:
                t += 4
                continue
            assert t + 46 + 40 < b.P(q + 1), (q, waiting)
            u = free[0]
            waiting.remove(u)
            # the taps move with D, as for a path that stays put
            moved = [min(31, x + 40 - d) for x in users[u]["delays"]]
            b.channel(t, u, d, moved, users[u]["est"], slack=30)
            current[u] = d
    b.check(b.P(10) + 1800)
    return b.finish(b.P(periods - 1) - 30)


def reset_words(b):
    user = make_user(b, 5, 77, delays=[0, 3, 7, 31, 1])
    other = make_user(b, 9, 500)
    b.reset(0, cycles=40)
    t = 100
    # reset after each word of a packet; the rest of it is dropped
    for kind in ("config", "channel"):
        count = 5 if kind == "config" else 13
        for i in range(count):
            b.est_cursor = max(b.est_cursor, t)
            if kind == "config":
                b.user_config(t, 5, thr=1, number=user["number"], tau=user["tau"],
                              gains=user["gains"], spacing=40, slack=20)
            else:
                b.channel(t, 5, 700 if i == 6 else 77, user["delays"], user["est"],
                          spacing=40, slack=20)
            cut = t + 40 * i + 30
            release = b.reset(cut, cycles=20)
            b.check(release + 40 * (count - i) + 60 if i < count - 1 else release + 60, 0xF)
            t = release + 40 * (count - i) + 120
    b.status_clear(t, slack=30)
    b.check(t + 80)
    t += 100
    for u in (user, other):
        t = b.user_config(t, u["user"], thr=u["thr"], budget=u["budget"], hs_off=u["hs_off"],
                          number=u["number"], tau=u["tau"], gains=u["gains"]) + 20
        t = b.channel(t, u["user"], u["d"], u["delays"], u["est"]) + 30
    edge = b.idle_samples(b.edge_of_cycle(t + 40), 3)
    b.align(edge)
    periods = 10
    b.samples(edge, SEGMENT * periods + 8)
    traffic(b, [user, other], range(0, periods - 1), offset=700)
    return b.finish(b.P(periods - 1) - 30)


def reset_traffic(b):
    users = [make_user(b, u, d) for u, d in ((0, 12), (6, 639), (11, 333))]
    edge = start(b, users)
    traffic(b, users, range(0, 3), offset=700)
    # minimum reset in period 3, a packet offered as it is released
    cut = b.P(3) + 800
    # words that the reset leaves over are dropped after it, whenever taken
    b.burst(cut - 20, 0, b.fill_tag(3), slack=60, data_slack=4 * PERIOD, cut=15)
    start_u = 16 * cut + 8 - 4
    b.reset_units(start_u, 4 * SMP_UNITS)
    b.check(cut + 4, 0xF)
    t = clk_edge_at_or_after(start_u + 4 * SMP_UNITS)
    b.est_cursor = 0
    u0 = users[0]
    b.user_config(t, 0, thr=u0["thr"], budget=u0["budget"], hs_off=u0["hs_off"],
                  number=u0["number"], tau=u0["tau"], gains=u0["gains"], slack=12)
    t += 60
    for u in users:
        if u is not u0:
            t = b.user_config(t, u["user"], thr=u["thr"], budget=u["budget"], hs_off=u["hs_off"],
                              number=u["number"], tau=u["tau"], gains=u["gains"]) + 20
        t = b.channel(t, u["user"], u["d"], u["delays"], u["est"]) + 30
    b.check(t + 100, 0xF)
    # the stream goes on through the reset and starts a new slot afterwards
    second = b.edge_of_cycle(t + 200)
    edge = b.samples(edge, (second - edge) // 4)
    b.position = 0
    b.align(edge)
    periods = 10
    b.samples(edge, SEGMENT * periods + 8)
    traffic(b, users, range(0, periods - 1), offset=700)
    return b.finish(b.P(periods - 1) - 30)


def late(b):
    users = [make_user(b, u, d, delays=[0, 2, 4, 6, 8]) for u, d in ((0, 90), (1, 91), (2, 400))]
    # no frame start in reach, so its runs never set stat_late
    quiet = make_user(b, 3, 200, tau=100)
    edge = start(b, users + [quiet])
    # period 0 begins 77 cycles after the aligning sync is captured, and with the bench's
    # fixed clocks every period end is known to a cycle, so the completion deadline is
    # tested to within three cycles
    b.stim.deadline_tol = 3
    periods = 18
    b.samples(edge, SEGMENT * periods + 8)
    skip = {(3, 2), (4, 0), (6, 1), (7, 1), (9, 0)}
    for p in range(0, periods - 1):
        t = b.P(p) + 700
        tag = b.fill_tag(p)
        if p == 8:
            # the stream is held by the early burst of period 7
            continue
        for i, u in enumerate(users):
            if (p, u["user"]) in skip:
                continue
            if (p, u["user"]) == (5, 2):
                b.burst(t + 60 * i, 2, tag, cut=9)
            b.burst(t + 60 * i, u["user"], tag)
        if p == 5:
            # the window missed in period 4, one period late
            b.burst(b.P(p) + 400, 0, b.fill_tag(p - 1))
        if p == 3:
            b.burst(b.P(p) + 1000, 1, b.fill_tag(p - 4))
            # the last word comes after the period's end
            b.burst(b.P(p) + 1690, 2, tag, spacing=11, slack=60)
        if p == 6:
            b.burst(b.P(p) + 1450, 1, b.fill_tag(p + 1), data_slack=PERIOD)
        if p == 7:
            b.burst(b.P(p) + 1450, 0, b.fill_tag(p + 2), data_slack=2 * PERIOD)
        if p == 9:
            # cut off by the end of the period
            b.burst(b.P(p) + 1750, 2, tag, cut=10, slack=40)
        if 11 <= p <= 15:
            # the header waits for its data words, the last of which is taken 2 to 12
            # cycles before the period ends
            ahead = {11: 2, 12: 4, 13: 5, 14: 3, 15: 12}[p]
            last = b.P(p + 1) - ahead
            b.burst(b.P(p) + 1600, 3, tag, spacing=1, data_at=last - 24, data_slack=1)
    for p in (3, 5, 7, 9):
        b.check(b.P(p) + 1300)
        b.status_clear(b.P(p) + 1500)
        b.check(b.P(p) + 1700)
    b.check(b.P(4) + 1300)
    b.check(b.P(10) + 1300)
    for p in range(11, 16):
        b.status_clear(b.P(p) + 1400)
        b.check(b.P(p) + 1560)
        b.check(b.P(p + 1) + 400)
    return b.finish(b.P(periods - 1) - 30)


def ring(b):
    # each user's tau puts a frame start at the sixth window of one alignment
    users = [make_user(b, u, d, tau=tau, gains=[b.rng.randint(2, 4) for _ in range(4)],
                       budget=0xFFFF, thr=b.rng.randint(0, 3))
             for u, d, tau in ((0, 5, 149), (1, 260, 50), (2, 517, 10))]
    edge = start(b, users)

    def flags_around(error, clear_at=None, before=True):
        if before:
            b.check(error - 300)
        b.check(error + 400)
        clear_at = clear_at or error + 500
        b.status_clear(clear_at)
        b.check(clear_at + 200)

    # samples stop in the middle of segment 16, with user 0's hard bits for period 16 stored
    b.samples(edge, SEGMENT * 16 + 64)
    traffic(b, users, range(0, 16), offset=700)
    stale = b.fill_tag(16)
    b.hard_bits(b.P(16) + 700, 0, stale)
    flags_around(b.P(17))

    # a new slot, and segment 10 comes late after a pause; the fill tag of period 0 is the
    # tag of the discarded hard bits, so user 0's burst finds none
    b.position = 0
    edge = b.realign(b.edge_of_cycle(b.P(17) + 900), 40)
    assert b.fill_tag(0) == stale
    b.check(b.P(0) + 200)
    edge = b.samples(edge, SEGMENT * 10 - 16)
    edge = b.samples(edge + 200, 16 + 8)
    b.burst(b.P(0) + 700, 0, stale, crc=1)
    traffic(b, users, range(0, 10), offset=700, skip={(0, 0)})
    flags_around(b.P(10))

    # a new slot, then a sync in mid-segment
    b.position = 0
    edge = b.realign(max(edge + 8, b.edge_of_cycle(b.P(10) + 900)), 80)
    edge = b.samples(edge, SEGMENT * 2 + 77)
    wrong = b.cycle_of_edge(edge)
    b.position = 0
    edge = b.samples(edge, 10)
    traffic(b, users, range(0, 2), offset=700)
    flags_around(wrong + 100)

    # a new slot, then a sync on antenna 1 at a segment start
    b.position = 0
    edge = b.realign(max(edge + 8, b.edge_of_cycle(wrong + 900)), 120)
    edge = b.samples(edge, SEGMENT * 2)
    b.stim.samples.append((edge, 0, 0, b.sample_value()))
    b.stim.samples.append((edge + 2, 1, 1, b.sample_value()))
    wrong = b.cycle_of_edge(edge + 2)
    edge = b.samples(edge + 4, 10)
    traffic(b, users, range(0, 2), offset=700)
    flags_around(wrong + 100)

    # a new slot, then samples on a clk_smp four times too fast, which fills the FIFO
    b.position = 0
    edge = b.realign(max(edge + 8, b.edge_of_cycle(wrong + 900)), 160)
    edge = b.samples(edge, SEGMENT * 2 + 34)
    b.stim.fast.append((edge, 2 * 240, 4))
    edge = b.samples(edge, 240, step=2)
    traffic(b, users, range(0, 2), offset=500, spacing=40)
    b.check(b.P(1) + 1500)
    flags_around(b.P(3), before=False)

    # normal output again for a whole slot, until the samples stop at its end; bursts of eight
    # samples in consecutive clk_smp cycles, four beyond the average rate, from either antenna
    b.position = 0
    edge = b.realign(max(edge + 8, b.edge_of_cycle(b.P(3) + 2200)), 200)
    periods = 40
    edge = b.samples(edge, SEGMENT * 3 + 20)
    for _ in range(2):
        for _ in range(32):
            b.stream(range(edge, edge + 8))
            edge += 16
        b.stream([edge])
        edge += 2
    b.check(b.cycle_of_edge(edge) + 100)

    # then four bursts of eight samples, all written before the FIFO can read the first, so
    # they fill it exactly; 33 samples apart, they start at every read pointer phase modulo
    # four, and the edges that each burst saves are made up after it
    for _ in range(4):
        b.stream(range(edge, edge + 50, 2))
        edge += 54
        b.stim.fast.append((edge, 8, 1))
        b.stream(range(edge, edge + 8))
        edge += 20
    b.check(b.cycle_of_edge(edge) + 100)
    edge = b.samples(edge, SEGMENT * periods - b.position)
    b.check(b.P(0) + 200)
    traffic(b, users, range(0, periods - 1), offset=700)
    flags_around(b.P(periods))
    error = b.P(periods)

    # a new slot each time, and a sync in mid-segment while the runs of period 1 are on,
    # the first time with a burst that has only its header in before the error
    for slot in range(6, 10):
        b.position = 0
        edge = b.realign(max(edge + 8, b.edge_of_cycle(error + 700)), 40 * slot)
        if slot == 6:
            b.burst(b.P(1) + 40, 0, b.fill_tag(1), slack=60, data_at=b.P(1) + 500,
                    data_slack=SLOT * PERIOD + 3500)
        edge = b.samples(edge, SEGMENT + 10 + slot)
        if slot == 6:
            # the first window after the realignment follows the last one before it, whose
            # scrambling state must not carry over: period 0 has no runs
            b.check(b.P(0) + 1000)
        error = b.cycle_of_edge(edge)
        b.position = 0
        edge = b.samples(edge, 4)
        b.check(error - 300)
        b.check(error + 400)

    # a user restarted for a frame start in period 6, whose run the error cuts at a
    # different point each time
    extra = make_user(b, 3, 100, gains=[3, 2, 4, 3], thr=1)
    for slot in range(10, 14):
        b.user_config(error + 300, 3, thr=extra["thr"], budget=extra["budget"],
                      hs_off=extra["hs_off"], number=extra["number"], tau=10 * slot,
                      gains=extra["gains"])
        if slot == 10:
            b.channel(error + 340, 3, extra["d"], extra["delays"], extra["est"])
        b.position = 0
        edge = b.realign(max(edge + 8, b.edge_of_cycle(error + 700)), 40 * slot)
        b.burst(b.P(5) + 700, 3, b.fill_tag(5))
        edge = b.samples(edge, SEGMENT * 6 + 13 + 5 * (slot - 10))
        error = b.cycle_of_edge(edge)
        b.position = 0
        edge = b.samples(edge, 4)
        b.check(error - 300, 0x5)
        b.check(error + 400, 0x5)
    b.status_clear(error + 500)
    b.check(error + 700)
    b.user_config(error + 800, 3, enable=0, restart=0)

    # the last slot of the frame, with no sync after the aligning one, so the frame
    # segment wraps to 0 and the realignment after the samples stop starts at slot 0
    b.position = 0
    edge = b.realign(max(edge + 8, b.edge_of_cycle(error + 900)), 560)
    periods = 51
    edge = b.samples(edge, SEGMENT * periods + 8, sync_every=1 << 30)
    b.check(b.P(0) + 200)
    traffic(b, users, range(0, periods - 1), offset=700)
    flags_around(b.P(periods + 1))

    b.position = 0
    edge = b.realign(max(edge + 8, b.edge_of_cycle(b.P(periods + 1) + 900)), 0)
    periods = 3
    edge = b.samples(edge, SEGMENT * (periods - 1) + 20)
    traffic(b, users, range(0, periods - 1), offset=700)

    # nine samples before the FIFO can read the first: the ninth finds it full
    edge += 4
    b.stim.fast.append((edge, 9, 1))
    b.stream(range(edge, edge + 9))
    overflow = b.cycle_of_edge(edge + 9)
    b.check(overflow - 300)
    b.check(overflow + 400)
    return b.finish(overflow + 600)


def budget(b):
    users = [make_user(b, 0, 333, tau=149, gains=[12, 4, 12, 4], thr=0, budget=9000, hs_off=0),
             make_user(b, 1, 100, tau=149, gains=[3, 9, 2, 14], thr=2, budget=20000, hs_off=5)]
    edge = start(b, users)
    periods = 44
    b.samples(edge, SEGMENT * periods + 8)
    for p in range(0, periods - 1):
        t = b.P(p) + 700
        if p in (31, 32):
            # held by the burst of period 30, which is early by three
            continue
        for i, u in enumerate(users):
            if (p, i) == (33, 1):
                continue
            # small LLRs from fill period 20 on: energies of zero pass an empty budget
            llrs = b.random_llrs(spread=2 if p >= 20 else 32)
            b.burst(t + 60 * i, u["user"], b.fill_tag(p), llrs=llrs)
        if p == 30:
            b.burst(b.P(p) + 1300, 1, b.fill_tag(p + 3), data_slack=3 * PERIOD - 1000)
        if p == 10:
            # a new budget mid-slot only counts from the next slot on
            b.user_config(b.P(p) + 1400, 0, thr=0, budget=30000, hs_off=0, restart=0)
    b.check(b.P(periods - 2) + 1700)

    # the samples stop early in segment 44, after the sync of slot 1, so the time base
    # aligns again at slot 2, where user 2's frame start falls in the run of period 2
    extra = make_user(b, 2, 60, tau=19)
    t = b.user_config(b.P(periods - 1) + 200, 2, thr=extra["thr"], budget=extra["budget"],
                      hs_off=extra["hs_off"], number=extra["number"], tau=extra["tau"],
                      gains=extra["gains"]) + 20
    b.channel(t, 2, extra["d"], extra["delays"], extra["est"])
    b.position = 0
    edge = b.realign(b.edge_of_cycle(b.P(periods + 1) + 900), 80)
    periods = 9
    b.samples(edge, SEGMENT * periods + 8)
    traffic(b, [extra], range(0, periods - 1), offset=700)
    b.check(b.P(periods - 1) - 200)

    # then the end of a frame, from a reset after the samples of the part before have stopped
    end = b.P(periods - 1) - 30
    end = frame_ends(b, end + 2 * PERIOD + 600)
    return b.finish(end)


def reset_phases(b):
    # random traffic on every input while the first reset is held
    b.stim.noisy_reset = 1
    users = [make_user(b, 3, 64), make_user(b, 8, 600)]
    first = b.reset(0, cycles=1500)
    edge = b.edge_of_cycle(first + 60)
    # resets at eight phases against clk_smp, a sync in flight at each
    cursor = edge
    for i in range(8):
        cursor = b.idle_samples(cursor, 3)
        b.stim.samples.append((cursor, 0, 1, b.sample_value()))
        b.stim.samples.append((cursor + 2, 1, 0, b.sample_value()))
        assert_u = smp_time(cursor, b.stim.fast) + 7 * i + 1
        length = 4 * SMP_UNITS + 11 * i
        release = b.reset_units(assert_u, length)
        b.check(release + 2, 0xF)
        cursor = b.idle_samples(cursor + 4, 8)
        b.align(cursor)
        sync_edge = cursor
        cursor = b.samples(cursor, 40)
        b.check(b.P(0) - 40, 0xF)
        b.check(b.P(0) + 60, 0xF)
        cursor += 8
    t = b.cycle_of_edge(cursor) + 20
    for u in users:
        t = b.user_config(t, u["user"], thr=u["thr"], budget=u["budget"], hs_off=u["hs_off"],
                          number=u["number"], tau=u["tau"], gains=u["gains"]) + 20
        t = b.channel(t, u["user"], u["d"], u["delays"], u["est"]) + 30
    last = b.reset(t + 40, cycles=20)
    t = last + 10
    for u in users:
        t = b.user_config(t, u["user"], thr=u["thr"], budget=u["budget"], hs_off=u["hs_off"],
                          number=u["number"], tau=u["tau"], gains=u["gains"]) + 20
        t = b.channel(t, u["user"], u["d"], u["delays"], u["est"]) + 30
    cursor = b.idle_samples(max(cursor, b.edge_of_cycle(t + 40)), 4)
    b.align(cursor)
    periods = 10
    b.samples(cursor, SEGMENT * periods + 8)
    traffic(b, users, range(0, periods - 1), offset=700)
    return b.finish(b.P(periods - 1) - 30)


def packets(b):
    users = [make_user(b, 0, 250), make_user(b, 1, 20, hs_off=1)]
    edge = start(b, users)
    periods = 11
    # five samples one clk period apart on clk_smp cycles cut short, so they meet in the
    # sample FIFO: a sync on antenna 1, which an unaligned time base ignores, then the
    # aligning sync and its antenna 1 sample, which must wait while the sync is written
    b.stim.fast.append((edge, 5, 8))
    for k, (ant, sync) in enumerate(((1, 1), (0, 0), (1, 0), (0, 1), (1, 0))):
        b.stim.samples.append((edge + k, ant, sync, b.sample_value()))
    b.align(edge + 3)
    b.position = 1
    b.samples(edge + 7, SEGMENT * periods + 7)
    u1 = users[1]

    # a burst for a user never configured is dropped without a flag, one for user 15
    # sets stat_pkt_err
    traffic(b, users, range(0, 2), offset=700)
    b.burst(b.P(1) + 900, 9, b.fill_tag(1))
    b.check(b.P(1) + 1200)
    b.burst(b.P(1) + 1300, 15, b.fill_tag(1), slack=100)
    b.check(b.P(1) + 1700)

    # stray words after a complete burst, shaped like a header for user 0
    traffic(b, users, range(2, 5), offset=700)
    b.llr_stray(b.P(4) + 900, [0x1E00 | b.fill_tag(5) << 4, 0x3F])
    b.check(b.P(4) + 1250)
    traffic(b, users, range(5, 9), offset=700)
    b.burst(b.P(8) + 1000, 0, b.fill_tag(4))
    traffic(b, users, range(9, periods - 1), offset=700)

    def cut_channel(t):
        b.channel(t, 1, 20, u1["delays"], b.random_estimates())
        del b.stim.est[-8:]
        b.gains_packet(t + 20, 1, [31, 31, 31, 31])

    def stray(t):
        b.gains_packet(t, 0, [4, 4, 4, 4])
        for i, data in enumerate((0x00000013, 0x23)):
            b.stim.est.append(Word(t + 40 + i, 0, data, t + 40 + i + EST_SLACK))

    faults = {
        2: lambda t: b.est(t, [0x7 | 1 << 4, 0x1234, 0x5678]),
        3: cut_channel,
        4: lambda t: b.user_config(t, 15, thr=3, number=1, tau=5, gains=[1, 2, 3, 4]),
        5: lambda t: b.channel(t, 1, 700, [1, 2, 3, 4, 5], b.random_estimates()),
        6: stray,
        7: lambda t: b.est(t, [0x0]),
    }
    for p, fault in faults.items():
        fault(b.P(p) + 1360)
        b.check(b.P(p) + 1700)
        b.status_clear(b.P(p + 1) + 300, user=15 if p % 2 else 0, slack=40)
        b.check(b.P(p + 1) + 600)

    # a STATUS_CLEAR that cuts a packet short, whose cut sets stat_pkt_err again
    b.check(b.P(8) + 1300)
    t = b.est(b.P(8) + 1360, [0x1 | 1 << 4, 0, 1])
    b.status_clear(t + 3)
    b.check(b.P(8) + 1700)
    b.status_clear(b.P(9) + 300)
    b.check(b.P(9) + 600)
    return b.finish(b.P(periods - 1) - 30)


def last_first(b, at):
    # user 0 runs last in one period and first in the next, whose preload falls in its
    # own run; the second time its last run has no burst
    users = [make_user(b, u, 299 if u == 0 else 300, tau=149) for u in range(15)]
    users[0]["delays"] = [3, 10, 27, 5, 9]
    edge = start(b, users, at=at)
    periods = 17
    b.samples(edge, SEGMENT * periods + 8, big=True)
    traffic(b, users, range(0, periods - 1), spacing=60, skip={(11, 0)})
    u0 = users[0]
    for p, d in ((5, 301), (8, 299), (11, 301)):
        b.channel(b.P(p) + 1200, 0, d, u0["delays"], u0["est"])
    for p in (7, 13):
        b.check(b.P(p) + 1000, 0x1)
    return b.P(periods - 1) - 30


def gain_drop(b, at):
    # each user's window of fill period 9 is the first of a subframe (sp = 0), with a new
    # gain set pending; user 1's burst for it is late, user 2's has no hard bits, user 3's
    # is cut short, user 4's is staged, and user 5's set comes a window after that
    users = [make_user(b, u, d, tau=149, hs_off=2) for u, d in ((1, 500), (2, 380), (3, 260),
                                                                  (4, 140), (5, 20))]
    edge = start(b, users, at=at)
    periods = 18
    b.samples(edge, SEGMENT * periods + 8)
    for p in range(0, periods - 1):
        t = b.P(p) + 700
        for i, u in enumerate(users):
            user = u["user"]
            if p == 9 and user == 1:
                continue
            if p == 9 and user == 3:
                b.burst(t + 64 * i, 3, b.fill_tag(p), cut=12)
            b.burst(t + 64 * i, user, b.fill_tag(p), crc=int(p == 9 and user == 2))
        if p == 4:
            for i, user in enumerate((1, 2, 3, 4)):
                b.gains_packet(b.P(p) + 1400 + 40 * i, user, [31 - 3 * user, 2 + user, 20, 9])
        if p == 9:
            b.gains_packet(b.P(p) + 1400, 5, [30, 1, 2, 29])
        if p == 10:
            b.burst(b.P(p) + 1100, 1, b.fill_tag(p - 1))
    b.check(b.P(11) + 600)
    return b.P(periods - 1) - 30


def replace(b, at):
    # user 2's burst for the first window of a subframe takes its pending set, a newer set
    # then comes, and a replacement for the same window keeps the set of the first burst;
    # user 1's replacement is charged from the budget that the first burst left
    users = [make_user(b, 1, 430, tau=149, hs_off=2, budget=6000, thr=0),
             make_user(b, 2, 77, tau=149, hs_off=2)]
    edge = start(b, users, at=at)
    periods = 14
    b.samples(edge, SEGMENT * periods + 8)
    for p in range(0, periods - 1):
        traffic(b, users, [p], offset=700)
        if p == 4:
            b.gains_packet(b.P(p) + 1400, 2, [25, 3, 11, 17])
        if p == 9:
            b.gains_packet(b.P(p) + 1100, 2, [2, 30, 4, 28])
            b.burst(b.P(p) + 1300, 2, b.fill_tag(p))
            b.burst(b.P(p) + 1380, 1, b.fill_tag(p))
    return b.P(periods - 1) - 30


def realign(b, at):
    # the sync of slot 1 is missing and the samples stop in that slot; they come back in
    # real time at the start of slot 2, and after a second stop at the start of slot 4,
    # where users 0 and 1 have their frame starts
    users = [make_user(b, 0, 100, tau=20), make_user(b, 1, 300, tau=40),
             make_user(b, 2, 500, tau=149)]
    edge = start(b, users, at=at)
    edge = b.samples(edge, 5 * SEGMENT * 8)
    edge = b.samples(edge, SEGMENT * 41 + 64 - b.position, sync_every=1 << 30)
    traffic(b, users, range(0, 41), offset=700)
    for fs0, count in ((80, 14), (160, 17)):
        b.position = 0
        edge = b.realign(edge + 8, fs0)
        b.check(b.P(2), 0x1)
        edge = b.samples(edge, SEGMENT * count + 64)
        traffic(b, users, range(0, count), offset=700)
    return b.P(count) - 30


def d_change(b, at):
    # CHANNEL packets that move D and the taps together, committed after D was sampled
    # for the next period; user 5's taps would leave 0 to 31 on the old D
    users = [make_user(b, 3, 100, delays=[20, 22, 25, 0, 0]),
             make_user(b, 4, 300, delays=[0, 3, 6, 0, 0]),
             make_user(b, 5, 200, delays=[2, 5, 8, 0, 0])]
    edge = start(b, users, at=at)
    periods = 16
    b.samples(edge, SEGMENT * periods + 8)
    moves = {5: [(3, 116, [4, 6, 9]), (4, 296, [4, 7, 10])], 7: [(5, 150, [31, 31, 31])],
             9: [(3, 100, [20, 22, 25]), (5, 200, [2, 5, 8])]}
    for p in range(0, periods - 1):
        traffic(b, users, [p], offset=700)
        for i, (user, d, delays) in enumerate(moves.get(p, [])):
            est = next(u for u in users if u["user"] == user)["est"]
            b.channel(b.P(p) + 1200 + 150 * i, user, d, delays + [0, 0], est)
    return b.P(periods - 1) - 30


def frame_ends(b, at):
    # The last subframe starts at fp - 4 hs_off = 480, so its sp = 0 comes 480 windows after
    # the frame start. User 1 has had no staged burst since its restart, so no subframe is
    # known to compare with and only that sp = 0 can take its pending set.
    users = [make_user(b, 1, 420, tau=149, hs_off=0, thr=0, gains=[4, 4, 4, 4])]
    edge = start(b, users, at=at)
    periods = 488
    b.samples(edge, SEGMENT * periods + 8)
    b.gains_packet(b.P(2) + 1400, 1, [20, 9, 27, 13])
    b.burst(b.P(481) + 800, 1, b.fill_tag(481))
    return b.P(periods - 1) - 30


def review(b):
    # the cases one after another, each from a reset after the samples of the one before
    # have stopped and its last segment has been streamed
    end = 0
    for case in (last_first, d_change, realign, gain_drop, replace):
        end = case(b, end + 2 * PERIOD + 600 if end else 0)
    return b.finish(end)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tb/vectors")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    tests = [workload, hardbits, config, delays, reset_words, reset_traffic, late, ring,
             budget, reset_phases, packets, review]
    names = args.names or [t.__name__ for t in tests]
    for i, test in enumerate(tests):
        if test.__name__ not in names:
            continue
        b = Builder(test.__name__, 1000 + i)
        test(b)
        b.write(args.out)
        print(b.summary())


if __name__ == "__main__":
    main()
