#!/usr/bin/env python3
"""Vectors of the run mend_hb_stall: a crc burst of user 2 whose newer hard-bit
set of the same tag is still being received, followed by bursts of other
users, and a newer set completed during such a burst that a replacing burst
uses, written by the model of the revision under test."""

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="model folder of the revision")
    parser.add_argument("--out", required=True, help="vector folder; the run's files go into OUT/mend_hb_stall")
    args = parser.parse_args()

    sys.dont_write_bytecode = True
    sys.path.insert(0, os.path.abspath(args.model))
    import scenarios
    from edch_sic_model import SEGMENT, Word

    b = scenarios.Builder("mend_hb_stall", 3707)
    users = [scenarios.make_user(b, 2, 300), scenarios.make_user(b, 0, 520),
             scenarios.make_user(b, 1, 90), scenarios.make_user(b, 3, 200)]
    edge = scenarios.start(b, users)
    periods = 13
    b.samples(edge, SEGMENT * periods + 8)

    # Each set for user 2 is stored in period p, and a newer set of the same tag
    # starts with its header in cycle 1000. In period 6 its data words come only
    # after every burst of the period, and in period 9 they never come, since
    # the next set's header cuts it in period 10.
    def newer_set(header_at, tag, words_at=None):
        b.hard_bits(header_at, 2, tag, cut=1)
        if words_at is not None:
            for i, data in enumerate(newer_bits):
                b.stim.hb.append(Word(words_at, 0, data, words_at + scenarios.HB_SLACK + i))
            b.hb_cursor = words_at + 3 + 8

    # the two sets differ in every bit, so the residual shows which one was used
    stored_bits = [b.rng.getrandbits(32) for _ in range(3)]
    newer_bits = [word ^ 0xFFFFFFFF for word in stored_bits]

    # In period 3 the newer set's words arrive while the crc burst of user 2
    # is being taken, after its lookup, and a replacing burst later in the
    # period must find that set.
    first_head = b.P(3) + 200
    b.hard_bits(b.P(2) + 300, 2, b.fill_tag(3), bits=stored_bits)
    newer_set(b.P(2) + 1000, b.fill_tag(3), words_at=first_head + 110)

    b.hard_bits(b.P(5) + 300, 2, b.fill_tag(6), bits=stored_bits)
    newer_set(b.P(5) + 1000, b.fill_tag(6), words_at=b.P(6) + 1500)
    b.hard_bits(b.P(8) + 300, 2, b.fill_tag(9))
    newer_set(b.P(8) + 1000, b.fill_tag(9))
    b.hard_bits(b.P(10) + 300, 0, b.fill_tag(11))

    # user 2 first in every period, with crc = 1 where its set waits
    for p in range(periods - 1):
        t = b.P(p) + 200
        for i, u in enumerate(users):
            crc = int(u["user"] == 2 and p in (3, 6, 9))
            if u["user"] == 2 and p == 3:
                first = len(b.stim.llr)
                b.burst(t, 2, b.fill_tag(p), crc=1, spacing=8, data_slack=40)
                first_words = b.stim.llr[first:]
            else:
                b.burst(t + 64 * i, u["user"], b.fill_tag(p), crc=crc)
        if p == 3:
            b.burst(b.P(p) + 1000, 2, b.fill_tag(p), crc=1)

    b.check(b.P(3) + 100)
    b.check(b.P(4) + 100)
    b.check(b.P(6) + 100)
    b.check(b.P(7) + 100)
    # stat_pkt_err may rise anywhere from the cut set's header to the cut
    b.check(b.P(9) + 100, 0x7)
    b.check(b.P(10) + 100, 0x7)
    b.check(b.P(10) + 900)
    model = b.finish(b.P(periods - 1) - 30)

    staged = [entry for entry in model.burst_log if entry[1] == 2 and entry[2:4] == ("staged", 3)]
    replacing = [entry for entry in model.burst_log if entry[1] == 2 and entry[2:4] == ("replacing", 3)]
    if len(staged) != 2 or len(replacing) != 1:
        sys.exit("mend_hb_stall: the replacing crc burst of user 2 is not staged in period 3")
    stored = [entry[0] for entry in model.hb_log
              if entry[1:] == (2, "stored", b.fill_tag(3)) and entry[0] > b.P(3)]
    if len(stored) != 1 or not first_words[3].taken < stored[0] < first_words[-1].taken:
        sys.exit("mend_hb_stall: the newer set of period 3 is not stored during the first burst")
    used = [entry for entry in model.burst_log if entry[1] == 2 and entry[2] == "staged"]
    if [entry[3] for entry in used if entry[3] in (3, 6, 9)] != [3, 3, 6, 9]:
        sys.exit("mend_hb_stall: the crc bursts of user 2 are not staged in periods 3, 6 and 9")
    runs = [run[1] for run in model.runs if run[2] == 2 and run[1] in (4, 7, 10) and run[5]]
    if runs != [4, 7, 10]:
        sys.exit("mend_hb_stall: user 2 does not contribute in the runs of periods 4, 7 and 10")
    burst_end = max(entry[0] for entry in used if entry[3] == 6)
    stored = [entry[0] for entry in model.hb_log
              if entry[1:] == (2, "stored", b.fill_tag(6)) and entry[0] > b.P(6)]
    if stored != [b.P(6) + 1502] or stored[0] <= burst_end:
        sys.exit("mend_hb_stall: the newer set is not stored after the burst of period 6")
    late = [entry for entry in model.burst_log if entry[2] in ("late", "too_late", "nohard")]
    if late:
        sys.exit(f"mend_hb_stall: bursts dropped in the model: {late}")
    b.write(args.out)
    print(b.summary())


if __name__ == "__main__":
    main()
