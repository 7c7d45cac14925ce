#!/usr/bin/env python3
"""Vectors of the run mend_deadline: in-time bursts of user 0 whose last word is
offered in cycle 1911 or 1912 of their period, with several code masks, with
no data words and with crc 0 and 1, some of the latter close behind a burst of
user 1 with or without data words, and late bursts of user 0 each followed by a
period without one, written by the model of the revision under test."""

import argparse
import os
import sys

# Mask, crc and cycle of the last word, whether the burst is staged, and for
# a burst without data words the bursts of user 1 ahead of it, each as its
# mask and the cycles from its last word to the header. A header that comes
# from cycle 1896 on soon after the last word of another burst is held to
# cycle 1912 and is late. One in cycle 1895 still follows two bursts that are
# in process. A burst without data words that is staged follows a staged
# burst with data, so that its run has tail chips to subtract.
SWEEP = [
    (0x4, 1, 1911, True, None), (0x4, 1, 1912, False, None),
    (0x2, 0, 1911, True, None), (0x2, 0, 1912, False, None),
    (0x1, 0, 1911, True, None),
    (0x0, 1, 1911, True, None), (0x0, 1, 1912, False, None),
    (0x6, 0, 1911, True, None),
    (0x0, 0, 1911, True, None), (0x0, 0, 1912, False, None),
    (0x1, 0, 1912, False, None),
    (0x9, 1, 1911, True, None), (0x9, 1, 1912, False, None),
    (0x8, 0, 1911, True, None),
    (0x0, 1, 1911, False, ((0x4, 1),)), (0x0, 1, 1912, False, ((0x4, 1),)),
    (0xF, 0, 1911, True, None),
    (0x0, 0, 1911, False, ((0x1, 1),)), (0x8, 0, 1912, False, None),
    (0x4, 1, 1911, True, None),
    (0x0, 1, 1911, False, ((0x0, 5),)),
    (0x2, 0, 1911, True, None),
    (0x0, 0, 1911, False, ((0x0, 5),)),
    (0x8, 1, 1911, True, None),
    (0x0, 1, 1911, True, ((0x0, 30),)),
    (0x1, 0, 1911, True, None),
    (0x0, 0, 1911, True, ((0x4, 30),)),
    (0x4, 1, 1911, True, None),
    (0x0, 1, 1895, True, ((0x4, 2), (0x0, 1))),
    (0x2, 0, 1911, True, None),
    (0x0, 0, 1895, True, ((0x4, 2), (0x0, 1))),
]

# Late bursts of user 0 as mask, crc, cycle of the last word offered and the
# words sent after the header, None for all of them. Each is followed by a
# period without a burst of user 0, whose window must stay without a staged
# burst, so that its run sets stat_late and contributes nothing. A burst whose
# last word comes in cycle 1913 or 1914 has its side word near the end of the
# pipeline at the period start, and none of it may reach the next fill buffer.
LATE = [
    (0xF, 0, 1912, None),
    (0x1, 1, 1913, None),
    (0x6, 0, 1913, None),
    (0x2, 1, 1914, None),
    (0x8, 0, 1914, None),
    (0x8, 0, 1915, None),
    (0x4, 0, 1919, None),
    (0xF, 0, 1919, 19),
]


def words_of(mask):
    return sum((8, 8, 4, 4)[k] for k in range(4) if (mask >> k) & 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="model folder of the revision")
    parser.add_argument("--out", required=True, help="vector folder; the run's files go into OUT/mend_deadline")
    args = parser.parse_args()

    sys.dont_write_bytecode = True
    sys.path.insert(0, os.path.abspath(args.model))
    import scenarios
    from edch_sic_model import PERIOD, SEGMENT

    b = scenarios.Builder("mend_deadline", 1911)
    # tau 149 puts the frame start at the window of fill period 1
    user = scenarios.make_user(b, 0, 300, delays=[3, 9, 17, 24, 30], thr=0)
    # user 1 has no frame start in reach
    lead = scenarios.make_user(b, 1, 200, tau=100)
    # With the bench's fixed clocks, period 0 begins exactly the model's 77 cycles
    # after the capture of a sync on a clk_smp edge that is 2 modulo 4, and one
    # cycle later on the other edges.
    edge = scenarios.start(b, [user, lead], sync_edge=110)
    if edge % 4 != 2:
        sys.exit(f"mend_deadline: the sync falls on clk_smp edge {edge}, not 2 modulo 4")
    b.stim.deadline_tol = 0
    first = 2
    late_first = first + len(SWEEP)
    periods = late_first + 2 * len(LATE) + 7
    b.samples(edge, SEGMENT * periods + 8)

    for p in (0, 1):
        b.burst(b.P(p) + 700, 0, b.fill_tag(p))

    for i, (mask, crc, last, staged, ahead) in enumerate(SWEEP):
        p = first + i
        tag = b.fill_tag(p)
        if crc:
            b.hard_bits(b.P(p) + 300, 0, tag)
        words = words_of(mask)
        end = b.P(p) + last
        # each word is taken in the cycle in which it is offered, but for a
        # held header
        for ahead_mask, gap in ahead or ():
            count = words_of(ahead_mask)
            if count:
                b.burst(end - count - 60 - gap, 1, tag, mask=ahead_mask, slack=4, spacing=1,
                        data_at=end - count - gap, data_slack=0)
            else:
                b.burst(end - gap, 1, tag, mask=0, slack=0)
            b.llr_cursor = end - gap + 1
        if words:
            b.burst(end - words - 60, 0, tag, mask=mask, crc=crc, slack=4, spacing=1,
                    data_at=end - words, data_slack=0)
        else:
            b.burst(end, 0, tag, mask=mask, crc=crc, slack=0 if staged or not ahead else 2)
        b.check(b.P(p + 1) + 600)
        b.status_clear(b.P(p + 1) + 800)

    for i, (mask, crc, last, sent) in enumerate(LATE):
        p = late_first + 2 * i
        tag = b.fill_tag(p)
        if crc:
            b.hard_bits(b.P(p) + 300, 0, tag)
        words = words_of(mask) if sent is None else sent
        end = b.P(p) + last
        b.burst(end - words - 60, 0, tag, mask=mask, crc=crc, slack=4, spacing=1,
                data_at=end - words, data_slack=0, cut=None if sent is None else sent + 1)
        for q in (p + 1, p + 2):
            b.check(b.P(q) + 600)
            b.status_clear(b.P(q) + 800)

    for p in range(late_first + 2 * len(LATE), periods - 1):
        b.burst(b.P(p) + 700, 0, b.fill_tag(p))
    b.check(b.P(periods - 2) + 600)
    model = b.finish(b.P(periods - 1) - 30)

    outcome = {(entry[0] - b.P(0)) // PERIOD: entry[2] for entry in model.burst_log if entry[1] == 0}
    staged = [outcome.get(first + i) == "staged" for i in range(len(SWEEP))]
    if staged != [entry[3] for entry in SWEEP]:
        sys.exit(f"mend_deadline: the model does not stage exactly the bursts it should: {staged}")
    dropped = [outcome.get(late_first + 2 * i) for i in range(len(LATE))]
    if dropped != ["too_late"] * (len(LATE) - 1) + ["incomplete"]:
        sys.exit(f"mend_deadline: the model does not drop the late bursts as it should: {dropped}")
    b.write(args.out)
    print(b.summary())


if __name__ == "__main__":
    main()
