#!/usr/bin/env python3
"""Vectors of the run mend_lookup_late: crc bursts whose hard-bit set ends one
to six cycles before the header, each followed by another user's crc burst
with all codes, written by the model of the revision under test."""

import argparse
import os
import sys

# Mask of the first user's burst and the cycles from the last word of its set
# to its header, two to a period. The lookup waits for the writes of that set,
# so its hard-bit words return after the context words. A burst without data
# words then ends at once, and the other user's header one cycle behind it
# starts while those words still return. Codes 3 and 4 alone have four data
# words each, too few to cover the wait. Without the mend the staged hard
# bits go wrong only where the set ends at most four cycles before the header
# (three for code 4 alone, two for code 3 alone); at five and six cycles the
# lookup waits one cycle or none.
SWEEP = [
    (0x0, 1), (0x0, 2), (0x0, 3), (0x0, 4), (0x0, 5), (0x0, 6),
    (0x4, 1), (0x8, 1), (0x8, 3), (0x4, 2),
]

# users of the two pairs and the cycle of the first user's header
PAIRS = [(3, 5, 700), (8, 10, 1300)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="model folder of the revision")
    parser.add_argument("--out", required=True, help="vector folder; the run's files go into OUT/mend_lookup_late")
    args = parser.parse_args()

    sys.dont_write_bytecode = True
    sys.path.insert(0, os.path.abspath(args.model))
    import scenarios
    from edch_sic_model import SEGMENT, Word

    b = scenarios.Builder("mend_lookup_late", 693)
    # tau 149 puts the frame start at the window of fill period 1, and a D
    # near 640 lets that window reach the first samples
    users = [scenarios.make_user(b, u, d) for u, d in ((3, 600), (5, 630), (8, 560), (10, 520))]
    # With the bench's fixed clocks, period 0 begins exactly the model's 77
    # cycles after the capture of a sync on a clk_smp edge that is 2 modulo 4.
    edge = scenarios.start(b, users, sync_edge=110)
    if edge % 4 != 2:
        sys.exit(f"mend_lookup_late: the sync falls on clk_smp edge {edge}, not 2 modulo 4")
    first = 1
    last = first + (len(SWEEP) - 1) // len(PAIRS)
    periods = last + 9
    b.samples(edge, SEGMENT * periods + 8)

    cases = {}
    for i, (mask, gap) in enumerate(SWEEP):
        cases.setdefault(first + i // len(PAIRS), []).append((PAIRS[i % len(PAIRS)], mask, gap))
    sets = []
    for p in range(periods - 1):
        tag = b.fill_tag(p)
        if p not in cases:
            for i, u in enumerate(users):
                b.burst(b.P(p) + 700 + 64 * i, u["user"], tag)
            continue
        for (_, other, _), _, _ in cases[p]:
            b.hard_bits(b.P(p) + 100, other, tag)
        for (user, other, at), mask, gap in cases[p]:
            header = b.P(p) + at
            # The set's header, a free cycle and its three data words, and
            # the headers, are due in the cycle in which they are offered, so
            # the bench fails if the block takes one later.
            end = header - gap
            sets.append((p, user, mask, gap, header, [end - 4, end - 2, end - 1, end]))
            b.stim.hb.append(Word(end - 4, 1, user | tag << 4, end - 4))
            for k in range(3):
                b.stim.hb.append(Word(end - 2 + k, 0, b.rng.getrandbits(32), end - 2 + k))
            b.hb_cursor = end + 8
            b.burst(header, user, tag, mask=mask, crc=1, slack=0, data_slack=scenarios.LLR_SLACK)
            if mask:
                b.burst(header + 1, other, tag, crc=1)
            else:
                b.llr_cursor = header + 1
                b.burst(header + 1, other, tag, crc=1, slack=0, data_slack=scenarios.LLR_SLACK)
        b.check(b.P(p + 1) + 600)

    model = b.finish(b.P(periods - 1) - 30)

    # every word of the sweep must be transferred when the test means it to be
    for p, user, mask, gap, header, cycles in sets:
        words = [w for w in b.stim.hb if w.taken in range(cycles[0], cycles[-1] + 1)]
        if [w.taken for w in words] != cycles or words[0].data & 15 != user:
            sys.exit(f"mend_lookup_late: the set of user {user} in period {p} is not taken in cycles {cycles}")
        heads = [w for w in b.stim.llr if w.first and header <= w.taken < header + 60]
        if len(heads) != 2 or heads[0].taken != header or heads[0].data & 15 != user:
            sys.exit(f"mend_lookup_late: the header of user {user} in period {p} is not taken in cycle {header}")
        if not mask and heads[1].taken != header + 1:
            sys.exit(f"mend_lookup_late: the header after user {user}'s in period {p} is not taken in cycle "
                     f"{header + 1}")
        stored = [entry[0] for entry in model.hb_log
                  if entry[1:] == (user, "stored", b.fill_tag(p)) and b.P(p) <= entry[0] < b.P(p + 1)]
        if stored != [header - gap]:
            sys.exit(f"mend_lookup_late: the set of user {user} in period {p} is not stored {gap} cycles "
                     f"before its header")

    staged = {(entry[1], entry[3]) for entry in model.burst_log if entry[2] == "staged"}
    runs = {(run[2], run[1]) for run in model.runs if run[5]}
    streamed = {segment["segment"] for segment in model.segments}
    d = {u["user"]: u["d"] for u in users}
    for p in cases:
        for (user, other, _), mask, _ in cases[p]:
            for u in (user, other):
                if (u, p) not in staged:
                    sys.exit(f"mend_lookup_late: the model does not stage user {u}'s burst of period {p}")
            for u in (user, other) if mask else (other,):
                if (u, p + 1) not in runs:
                    sys.exit(f"mend_lookup_late: user {u} does not contribute in period {p + 1}")
                window = SEGMENT * (p + 1 - 6) + d[u]
                if not {window // SEGMENT, (window + SEGMENT - 1) // SEGMENT} <= streamed:
                    sys.exit(f"mend_lookup_late: the window of user {u} in period {p + 1} is not streamed")
    dropped = [entry for entry in model.burst_log if entry[2] in ("late", "too_late", "nohard")]
    if dropped:
        sys.exit(f"mend_lookup_late: bursts dropped in the model: {dropped}")
    b.write(args.out)
    print(b.summary())


if __name__ == "__main__":
    main()
