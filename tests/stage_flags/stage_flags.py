#!/usr/bin/env python3
"""Vectors of the run stage_flags: bursts of user 13 that are cleared and then
dropped in fill periods of staging buffer 1, each followed by a run of that
user, written by the model of the revision under test."""

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="model folder of the revision")
    parser.add_argument("--out", required=True, help="vector folder; the run's files go into OUT/stage_flags")
    args = parser.parse_args()

    sys.dont_write_bytecode = True
    sys.path.insert(0, os.path.abspath(args.model))
    import scenarios
    from edch_sic_model import SEGMENT

    b = scenarios.Builder("stage_flags", 2024)
    users = [scenarios.make_user(b, 13, 300), scenarios.make_user(b, 0, 520),
             scenarios.make_user(b, 6, 90)]
    edge = scenarios.start(b, users)
    periods = 14
    b.samples(edge, SEGMENT * periods + 8)

    # Buffer 1 fills in even periods. In period 6 the burst of user 13 is cut short
    # by the header of user 0, and in period 10 it has crc = 1 without hard bits.
    # Both clear the user's staged flag and are dropped without a done.
    for p in range(periods - 1):
        t = b.P(p) + 700
        tag = b.fill_tag(p)
        for i, u in enumerate(users):
            if (p, u["user"]) == (6, 13):
                b.burst(t, 13, tag, cut=9)
            elif (p, u["user"]) == (10, 13):
                b.burst(t, 13, tag, crc=1)
            else:
                b.burst(t + 64 * i, u["user"], tag)
    for p in (7, 11):
        b.check(b.P(p) + 1300)
        b.status_clear(b.P(p) + 1500)
    model = b.finish(b.P(periods - 1) - 30)

    tails = [run for run in model.runs if run[2] == 13 and run[1] in (7, 11)]
    if len(tails) != 2 or any(run[5] for run in tails):
        sys.exit("stage_flags: user 13 does not run without a burst in periods 7 and 11")
    b.write(args.out)
    print(b.summary())


if __name__ == "__main__":
    main()
