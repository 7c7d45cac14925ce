#!/usr/bin/env python3
"""Vectors of the run mend_ring_hold: an early LLR burst and an early hard-bit
set held at a ring error, then a realignment whose period 0 has the same fill
tag as the period of the error, and a second ring error while a hard-bit set
is written with the next set's header queued behind its last word, written by
the model of the revision under test."""

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="model folder of the revision")
    parser.add_argument("--out", required=True, help="vector folder; the run's files go into OUT/mend_ring_hold")
    args = parser.parse_args()

    sys.dont_write_bytecode = True
    sys.path.insert(0, os.path.abspath(args.model))
    import scenarios
    from edch_sic_model import PERIOD, SEGMENT, Word

    b = scenarios.Builder("mend_ring_hold", 37)
    # User 0's frame starts at segment 36, the window that the new period 1 fills
    # after the realignment on fs0 = 40, and its D reaches into segment 40. A
    # realignment on fs0 = 0 would give the same fill tags after a frame's outage.
    # Users 1 and 2 have no frame start in reach.
    held = scenarios.make_user(b, 0, 450, tau=9)
    other = scenarios.make_user(b, 1, 200, tau=100)
    hard = scenarios.make_user(b, 2, 120, tau=100)
    edge = scenarios.start(b, [held, other, hard])

    # the samples stop in segment 8, so the ring error comes at the start of period 9
    b.samples(edge, SEGMENT * 8 + 64)
    for p in range(0, 8):
        b.burst(b.P(p) + 700, 1, b.fill_tag(p))
    error = b.P(9)
    b.check(b.P(8) + 1500)

    # In period 8 user 0's burst for the fill of period 9 (r = 1) and user 2's set
    # for that of period 10 (r = 2) are held. Their other words wait for the
    # realignment, about a dozen periods later.
    b.burst(b.P(8) + 700, 0, b.fill_tag(9), data_slack=14 * PERIOD)
    stale = b.fill_tag(10)
    b.hard_bits(b.P(8) + 700, 2, stale, data_slack=14 * PERIOD)

    # Every realignment starts at fill tag 3, so the held tags read r = 1 and r = 2
    # again in the new period 0.
    b.position = 0
    edge = b.realign(b.edge_of_cycle(error + 900), 40)
    assert b.fill_tag(1) == (stale - 1) % 8 and b.fill_tag(2) == stale
    periods = 9
    b.samples(edge, SEGMENT * periods + 8)

    # the streams go on at once, and user 2 finds no set for its crc burst
    for p in range(0, periods - 1):
        b.burst(b.P(p) + 300, 1, b.fill_tag(p))
        b.hard_bits(b.P(p) + 300, 1, b.fill_tag(p))
        if p >= 2:
            b.burst(b.P(p) + 400, 0, b.fill_tag(p))
        if p == 2:
            b.burst(b.P(p) + 900, 2, stale, crc=1)

    b.check(b.P(0) + 700)
    b.status_clear(b.P(0) + 800)
    b.check(b.P(1) + 1000)
    b.check(b.P(2) + 500)
    b.status_clear(b.P(2) + 600)
    b.check(b.P(2) + 800)
    b.check(b.P(2) + 1700)
    b.status_clear(b.P(3) + 600)
    b.check(b.P(4) + 600)

    # The samples stop again in segment 9, so the second ring error comes at the
    # start of period 10. User 2's set (r = 1) ends 5 cycles before it and is
    # still being written, with user 1's header (r = 0) behind its last word.
    # That header's data words follow the next realignment, whose period 0 has
    # the fill tag 3 again, where it would read r = 1 and be stored for user 1's
    # crc burst of period 1.
    second = b.P(10)
    written = b.fill_tag(10)
    queued = b.fill_tag(9)
    for i, data in enumerate([2 | written << 4] + [b.rng.getrandbits(32) for _ in range(3)]):
        offer = second - 100 if i == 0 else second - 8 + i
        b.stim.hb.append(Word(offer, int(i == 0), data, offer))
    b.stim.hb.append(Word(second - 4, 1, 1 | queued << 4, second - 4))

    b.position = 0
    edge = b.realign(b.edge_of_cycle(second + 900), 40)
    assert b.fill_tag(1) == queued
    b.samples(edge, SEGMENT * 2 + 8)
    for i in range(3):
        offer = b.P(0) + 100 + i
        b.stim.hb.append(Word(offer, 0, b.rng.getrandbits(32), offer + 200))
    for p in range(0, 2):
        b.burst(b.P(p) + 300, 1, b.fill_tag(p), crc=int(p == 1))
        b.burst(b.P(p) + 400, 0, b.fill_tag(p))
    b.check(b.P(0) + 700)
    b.status_clear(b.P(0) + 800)
    b.check(b.P(1) + 1000)
    model = b.finish(b.P(2) - 30)

    kinds = [entry[2] for entry in model.burst_log if entry[1] in (0, 2)]
    if "killed" not in kinds or "nohard" not in kinds:
        sys.exit(f"mend_ring_hold: the held burst is not discarded or the set is found: {kinds}")
    b.write(args.out)
    print(b.summary())


if __name__ == "__main__":
    main()
