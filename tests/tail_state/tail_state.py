#!/usr/bin/env python3
"""Vectors of the run tail_state: runs that have a tail but no valid scrambling
state, written by the model of the revision under test. User 0 has no frame
start in the run and goes on from the last slot of one period into the first of
the next. After the realignment that follows a ring error no stored tail is
valid."""

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="model folder of the revision")
    parser.add_argument("--out", required=True, help="vector folder; the run's files go into OUT/tail_state")
    args = parser.parse_args()

    sys.dont_write_bytecode = True
    sys.path.insert(0, os.path.abspath(args.model))
    import scenarios
    from edch_sic_model import SEGMENT

    b = scenarios.Builder("tail_state", 2025)
    users = [scenarios.make_user(b, u, 300, tau=149) for u in range(15)]
    users[0].update(d=299, tau=20, delays=[3, 10, 27, 5, 9])
    edge = scenarios.start(b, users)

    # User 0's D takes 301 and 299 in turn, so it runs last in every odd period
    # and first in the even one after. Its frame start is at window 80, after the run.
    periods = 12
    b.samples(edge, SEGMENT * periods + 64)
    scenarios.traffic(b, users, range(periods), spacing=60)
    u0 = users[0]
    for p in range(periods - 2):
        b.channel(b.P(p) + 1200, 0, 301 if p % 2 == 0 else 299, u0["delays"], u0["est"])
    b.check(b.P(periods - 2) + 1000)

    # samples stop in segment 12, and the new slot starts at frame segment 40
    b.position = 0
    edge = b.realign(b.edge_of_cycle(b.P(periods) + 900), 40)
    b.check(b.P(0) + 200)
    count = 14
    b.samples(edge, SEGMENT * count + 64)
    scenarios.traffic(b, users, range(count), spacing=60)
    model = b.finish(b.P(count) - 30)

    runs = model.runs
    continued = [run for last, run in zip(runs, runs[1:])
                 if last[2] == run[2] == 0 and run[0] - last[0] == SEGMENT]
    if len(continued) < 2 or any(run[4] == 0 or run[5] or run[6] for run in runs if run[2] == 0):
        sys.exit("tail_state: user 0 does not go on into the next period twice without a frame start")
    b.write(args.out)
    print(b.summary())


if __name__ == "__main__":
    main()
