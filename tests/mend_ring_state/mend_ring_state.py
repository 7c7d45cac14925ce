#!/usr/bin/env python3
"""Vectors of the run mend_ring_state, written by the model of the revision under test.

Users 2 and 7 have tau = 5, so their frames start at frame segment 20, and burst
in every period from reset with fs0 = 0. The samples stop in period 46, after the
runs of window 40 have stored their scrambling states and tails, and come back so
that the new period 0 falls on period 52 of the running count and the time base
aligns again on fs0 = 40. The runs of the new alignment, window 41's in period 7
among them, subtract nothing until the users' next frame start."""

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="model folder of the revision")
    parser.add_argument("--out", required=True, help="vector folder; the run's files go into OUT/mend_ring_state")
    args = parser.parse_args()

    sys.dont_write_bytecode = True
    sys.path.insert(0, os.path.abspath(args.model))
    import scenarios
    from edch_sic_model import SEGMENT

    b = scenarios.Builder("mend_ring_state", 3738)
    users = [scenarios.make_user(b, 2, 200, tau=5, gains=[2, 3, 2, 3], thr=0),
             scenarios.make_user(b, 7, 330, tau=5, gains=[3, 2, 3, 2], thr=0)]
    edge = scenarios.start(b, users)

    # samples stop in the middle of segment 46, so period 47 starts with a ring error
    edge = b.samples(edge, SEGMENT * 46 + 64)
    scenarios.traffic(b, users, range(0, 46), offset=700)
    b.check(b.P(46) + 1000)
    last_window = (b.P(46), b.P(47))

    b.position = 0
    edge = b.realign(b.edge_of_cycle(b.P(51) + 900), 40)
    realigned = b.P(0)
    edge = b.samples(edge, SEGMENT * 11 + 8)
    scenarios.traffic(b, users, range(0, 10), offset=700)
    b.check(b.P(9) + 1000)
    model = b.finish(b.P(10) - 30)

    stored = [run for run in model.runs if last_window[0] <= run[0] < last_window[1]]
    if len(stored) != 2 or not all(run[5] for run in stored):
        sys.exit("mend_ring_state: the runs of window 40 do not both subtract before the error")
    after = [run for run in model.runs if run[0] >= realigned]
    if not any(run[1] == 7 for run in after):
        sys.exit("mend_ring_state: no run of window 41 after the realignment")
    if any(run[5] for run in after):
        sys.exit("mend_ring_state: a run after the realignment subtracts")
    b.write(args.out)
    print(b.summary())


if __name__ == "__main__":
    main()
