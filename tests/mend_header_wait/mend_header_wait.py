#!/usr/bin/env python3
"""Vectors of the run mend_header_wait: in-time bursts of user 0 whose header
comes while a commit of user 0 waits for the preload of its run, written by the
model of the revision under test.

Users 0, 1 and 2 are configured and active, and user 0 has the largest D, so
its run comes first in each period and its preload takes cycles 1792 to 1919
of the period before. In each period of the sweep a packet of user 0 that
repeats its configuration (a USER_CONFIG with restart 0, or a CHANNEL) has its
last word transferred in cycle 1832, and the commit waits for that preload.
User 0's burst for the period's window follows: without data words, with crc
0 and 1 and its header in cycle 1869, and with data words of one code and of
all four and its header in cycle 1850. Each burst is staged, so no checkpoint after it reads stat_late, and
the run of its window contributes."""

import argparse
import os
import sys

# packet kind, mask, crc
SWEEP = [
    ("config", 0x0, 0),
    ("config", 0x0, 1),
    ("channel", 0x0, 0),
    ("config", 0x1, 0),
    ("channel", 0x0, 1),
    ("config", 0xF, 1),
    ("config", 0x0, 0),
]

PACKET_LAST = 1832
HEADER = 1869
HEADER_DATA = 1850


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="model folder of the revision")
    parser.add_argument("--out", required=True, help="vector folder; the run's files go into OUT/mend_header_wait")
    args = parser.parse_args()

    sys.dont_write_bytecode = True
    sys.path.insert(0, os.path.abspath(args.model))
    import scenarios
    from edch_sic_model import PERIOD, SEGMENT

    b = scenarios.Builder("mend_header_wait", 1869)
    x = scenarios.make_user(b, 0, 320, thr=2, delays=[3, 9, 17, 24, 30])
    others = [scenarios.make_user(b, 1, 250, tau=100), scenarios.make_user(b, 2, 180, tau=60)]
    users = [x] + others
    edge = scenarios.start(b, users)
    first = 2
    periods = first + len(SWEEP) + 4
    b.samples(edge, SEGMENT * periods + 8)

    sweep = {first + i: entry for i, entry in enumerate(SWEEP)}
    for p in range(periods - 1):
        tag = b.fill_tag(p)
        # bursts of the other users early in each period, and of user 0 in the
        # periods outside the sweep
        for i, u in enumerate(others):
            b.burst(b.P(p) + 300 + 64 * i, u["user"], tag, mask=0x3)
        if p not in sweep:
            b.burst(b.P(p) + 700, 0, tag, mask=0x3)
            continue
        kind, mask, crc = sweep[p]
        if crc:
            b.hard_bits(b.P(p) + 500, 0, tag)
        if kind == "config":
            words = 5
            at = b.P(p) + PACKET_LAST - (words - 1)
            b.user_config(at, 0, thr=x["thr"], budget=x["budget"], hs_off=x["hs_off"],
                          restart=0, number=x["number"], tau=x["tau"], gains=x["gains"], slack=0)
        else:
            words = 3 + 10
            at = b.P(p) + PACKET_LAST - (words - 1)
            b.channel(at, 0, x["d"], x["delays"], x["est"], slack=0)
        if mask:
            b.burst(b.P(p) + HEADER_DATA, 0, tag, mask=mask, crc=crc, slack=0, data_slack=20)
        else:
            b.burst(b.P(p) + HEADER, 0, tag, mask=0, crc=crc, slack=0)
        b.check(b.P(p + 1) + 600)
        b.status_clear(b.P(p + 1) + 800)

    b.check(b.P(periods - 2) + 600)
    model = b.finish(b.P(periods - 1) - 30)

    # the sweep's packets must reach the ports when the test means them to
    for i, (kind, _, _) in enumerate(SWEEP):
        p = first + i
        packet = [w for w in b.stim.est if b.P(p) + 1700 <= w.taken < b.P(p + 1)]
        if not packet or packet[-1].taken - b.P(p) != PACKET_LAST:
            sys.exit(f"mend_header_wait: the packet of period {p} does not end in cycle {PACKET_LAST}")
        head = [w for w in b.stim.llr if w.first and b.P(p) + 1700 <= w.taken < b.P(p + 1)]
        if len(head) != 1 or head[0].taken - b.P(p) != (HEADER_DATA if SWEEP[i][1] else HEADER):
            sys.exit(f"mend_header_wait: the header of period {p} is not taken when the test means it to be")

    # user 0 runs first in each period, so its preload takes the end of the period before
    for p in range(first + 1, first + len(SWEEP) + 1):
        starts = sorted((start, user) for (start, user, q) in
                        ((r[0], r[2], r[1]) for r in model.runs) if q == p)
        if not starts or starts[0][1] != 0 or starts[0][0] - b.P(p) > 8:
            sys.exit(f"mend_header_wait: user 0 does not run first in period {p}: {starts[:3]}")

    outcome = {(entry[0] - b.P(0)) // PERIOD: entry[2] for entry in model.burst_log if entry[1] == 0}
    staged = [outcome.get(first + i) for i in range(len(SWEEP))]
    if staged != ["staged"] * len(SWEEP):
        sys.exit(f"mend_header_wait: the model does not stage every burst of the sweep: {staged}")
    b.write(args.out)
    print(b.summary())


if __name__ == "__main__":
    main()
