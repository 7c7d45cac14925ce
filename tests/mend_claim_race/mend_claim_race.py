#!/usr/bin/env python3
"""Vectors of the run mend_claim_race: in-time bursts of user 1 whose header is
transferred near the deadline just before a commit of user 1 claims the context
RAM, written by the model of the revision under test.

Users 0 to 3 are configured and active, and user 0 has the largest D, so user
1's run is not the first of a period and no preload of user 1 holds its commit.
Users 0, 2 and 3 send an in-time burst early in each period. In each period of
the sweep nothing more is sent after cycle 1000 but a CHANNEL packet of user 1
that repeats its fields, whose 13th and last word is transferred one or two
cycles before user 1's header, and user 1's burst for the period's window:
without data words, with crc 0 and 1 and its header transferred in cycle 1911.
The commit claims after the header's transfer. Each burst is
staged, so no checkpoint after it reads stat_late, and the run of its window
contributes. Two periods after the sweep, GAINS packets of users 3, 1 and 3
that repeat their gains are offered from cycles 1896, 1906 and 1916, with no
header of their users in the input stage, so each commit goes ahead at once;
were the first held to the period start, the decoder's buffer would fill and
the last packet's words would not be taken within two cycles."""

import argparse
import os
import sys

# Mask, crc, cycle of the header and cycles from the packet's last word to
# the header. Only a burst without data words can have its last word
# transferred before its header is taken: a burst with data words has more
# words than the input stage holds, so its last word comes after its header
# is taken, and no commit of its user claims after that.
SWEEP = [
    (0x0, 0, 1911, 2),
    (0x0, 0, 1911, 1),
    (0x0, 1, 1911, 2),
    (0x0, 1, 1911, 1),
]

CHANNEL_WORDS = 3 + 10
GAINS_FIRST = 1896


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="model folder of the revision")
    parser.add_argument("--out", required=True, help="vector folder; the run's files go into OUT/mend_claim_race")
    args = parser.parse_args()

    sys.dont_write_bytecode = True
    sys.path.insert(0, os.path.abspath(args.model))
    import scenarios
    from edch_sic_model import PERIOD, SEGMENT

    b = scenarios.Builder("mend_claim_race", 1911)
    lead = scenarios.make_user(b, 0, 639, tau=100)
    x = scenarios.make_user(b, 1, 102, thr=2, delays=[3, 9, 17, 24, 30])
    others = [scenarios.make_user(b, 2, 250, tau=60), scenarios.make_user(b, 3, 180, tau=40)]
    users = [lead, x] + others
    # With the bench's fixed clocks, period 0 begins exactly the model's 77
    # cycles after the capture of a sync on a clk_smp edge that is 2 modulo 4.
    edge = scenarios.start(b, users, sync_edge=130)
    if edge % 4 != 2:
        sys.exit(f"mend_claim_race: the sync falls on clk_smp edge {edge}, not 2 modulo 4")
    b.stim.deadline_tol = 0
    first = 2
    # the period in which user 3 is switched off near its end
    off = first + len(SWEEP) + 1
    periods = first + len(SWEEP) + 5
    b.samples(edge, SEGMENT * periods + 8)

    sweep = {first + i: entry for i, entry in enumerate(SWEEP)}
    for p in range(periods - 1):
        tag = b.fill_tag(p)
        for i, u in enumerate([lead] + others):
            b.burst(b.P(p) + 300 + 64 * i, u["user"], tag, mask=0x3)
        if p not in sweep:
            b.burst(b.P(p) + 700, 1, tag, mask=0x3)
            if p == off:
                # GAINS packets of users 3, 1 and 3 that repeat their gains,
                # the first ending in cycle 1897, with no header of their users
                # in the input stage: no commit may wait for the period start,
                # or the decoder's buffer fills and the third packet's last
                # word is not taken in time
                for i, u in enumerate([others[1], x, others[1]]):
                    b.gains_packet(b.P(p) + GAINS_FIRST + 10 * i, u["user"], u["gains"], slack=2)
            if p + 1 not in sweep and p + 1 < periods - 2:
                b.check(b.P(p + 1) + 600)
            continue
        mask, crc, header, gap = sweep[p]
        if crc:
            b.hard_bits(b.P(p) + 100, 1, tag)
        at = b.P(p) + header - gap - (CHANNEL_WORDS - 1)
        b.channel(at, 1, x["d"], x["delays"], x["est"], slack=0)
        b.burst(b.P(p) + header, 1, tag, mask=mask, crc=crc, slack=0)
        b.check(b.P(p + 1) + 600)
        b.status_clear(b.P(p + 1) + 800)

    b.check(b.P(periods - 2) + 600)
    model = b.finish(b.P(periods - 1) - 30)

    # the sweep's packets and headers must reach the ports when the test means them to
    for i, (mask, _, header, gap) in enumerate(SWEEP):
        p = first + i
        packet = [w for w in b.stim.est if b.P(p) + 1000 <= w.taken < b.P(p + 1)]
        if len(packet) != CHANNEL_WORDS or packet[-1].taken - b.P(p) != header - gap:
            sys.exit(f"mend_claim_race: the packet of period {p} does not end in cycle {header - gap}")
        head = [w for w in b.stim.llr if w.first and b.P(p) + 1000 <= w.taken < b.P(p + 1)]
        if len(head) != 1 or head[0].taken - b.P(p) != header:
            sys.exit(f"mend_claim_race: the header of period {p} is not taken in cycle {header}")
        words = [w for w in b.stim.llr if b.P(p) + 1000 <= w.taken < b.P(p + 1)]
        if words[-1].taken - b.P(p) > 1911:
            sys.exit(f"mend_claim_race: the last word of period {p} is not taken by cycle 1911")

    # the three GAINS packets are offered in the last cycles of period off
    packets = [w.earliest - b.P(off) for w in b.stim.est if w.first and b.P(off) + 1000 <= w.earliest < b.P(off + 1)]
    if packets != [GAINS_FIRST + 10 * i for i in range(3)]:
        sys.exit(f"mend_claim_race: the GAINS packets of period {off} are not offered as meant: {packets}")

    # user 1 never runs first, so no preload of user 1 holds its commit
    for p in range(first + 1, first + len(SWEEP) + 1):
        starts = sorted((start, user) for (start, user, q) in
                        ((r[0], r[2], r[1]) for r in model.runs) if q == p)
        if not starts or starts[0][1] == 1:
            sys.exit(f"mend_claim_race: user 1 runs first in period {p}: {starts[:3]}")

    outcome = {(entry[0] - b.P(0)) // PERIOD: entry[2] for entry in model.burst_log if entry[1] == 1}
    staged = [outcome.get(first + i) for i in range(len(SWEEP))]
    if staged != ["staged"] * len(SWEEP):
        sys.exit(f"mend_claim_race: the model does not stage every burst of the sweep: {staged}")
    b.write(args.out)
    print(b.summary())


if __name__ == "__main__":
    main()
