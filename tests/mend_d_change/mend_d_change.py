#!/usr/bin/env python3
"""Vectors of the run mend_d_change, written by the model of the revision under test.

User 4 (D = 260, paths at 8 to 19 samples) bursts with crc = 1 and its true hard
bits, and the received samples are the users' chips through their paths plus
noise. CHANNEL packets lower its D by 3 and raise it by 3 again, with the delays
moved so that each path stays where it was. User 9 has its frame start at
window 4, and its D goes from 300 to 200 with user 4's first change and to 197
for the run of its frame start, whose window before had no run with a valid
scrambling state. Thirteen more users without bursts or a frame start fill the
other slots, and their D goes from 270 to 250 with user 4's first change, so
that user 4 runs in the last slot of period 5 and goes on into the first of
period 6. Every residual word is then the noise, except the 3 samples of each
antenna that fall between user 4's windows after the raise."""

import argparse
import os
import random
import sys

USER = 4
OTHER = 9
PERIODS = 16
NOISE = 400


def true_bits(llrs):
    words = [sum(1 << i for i, x in enumerate(llrs[k]) if x < 0) for k in range(4)]
    return [words[0], words[1], words[2] | words[3] << 16]


def build(scenarios, model, signal):
    b = scenarios.Builder("mend_d_change", 3737)
    noise = random.Random(37)
    user = scenarios.make_user(b, USER, 260, tau=149, delays=[8, 19, 13, 11, 16],
                               gains=[9, 6, 11, 7], scale=1000)
    other = scenarios.make_user(b, OTHER, 300, tau=1, delays=[1, 9, 14, 4, 22],
                                gains=[5, 10, 8, 12], scale=1000)
    fillers = [scenarios.make_user(b, u, 270, tau=75) for u in range(15) if u not in (USER, OTHER)]
    edge = scenarios.start(b, [user, other] + fillers)

    # received samples from position 0 on, antenna 1 half a step after antenna 0
    noise_words = {}
    for position in range(model.SEGMENT * PERIODS + 8):
        for ant in range(2):
            ni, nq = noise.randint(-NOISE, NOISE), noise.randint(-NOISE, NOISE)
            noise_words[(position, ant)] = model.pack_iq(ni, nq)
            si, sq = signal.get((position, ant), (0, 0))
            sync = int(ant == 0 and position % 5120 == 0)
            b.stim.samples.append((edge + 2 * ant, ant, sync, model.pack_iq(ni + si, nq + sq)))
        edge += 4
    b.position = model.SEGMENT * PERIODS + 8

    # hard bits ahead of each burst
    for p in range(PERIODS - 1):
        tag = b.fill_tag(p)
        for i, u in enumerate((user, other)):
            llrs = b.random_llrs()
            b.hard_bits(b.P(p) + 400 + 60 * i, u["user"], tag, bits=true_bits(llrs))
            b.burst(b.P(p) + 700 + 64 * i, u["user"], tag, crc=1, llrs=llrs)

    # D sampled at the start of period p + 1 places the windows of period p + 2. In
    # period 4 user 9 runs in slot 0, the fillers in slots 1 to 13 and user 4 in
    # slot 14, and each packet keeps clear of its user's run: after it up to slot 6,
    # before it from slot 7 on.
    packets = [(200, other, 200, other["delays"])]
    for slot, u in enumerate(fillers, 1):
        at = 128 * slot + 170 if slot <= 6 else 128 * slot - 320
        packets.append((at, u, 250, u["delays"]))
    packets.append((1400, user, 257, [x + 3 for x in user["delays"]]))
    for at, u, d, delays in sorted(packets, key=lambda packet: packet[0]):
        b.channel(b.P(4) + at, u["user"], d, delays, u["est"])
    b.channel(b.P(7) + 1300, USER, 260, user["delays"], user["est"])
    b.channel(b.P(8) + 1300, OTHER, 197, other["delays"], other["est"])
    return b, noise_words


def received(records, num_taps):
    """Samples of the users' chips through their paths, each user's sum rounded as the
    combiner rounds it."""
    sums = {}
    for user, p, d, chips, delays, estimates in records:
        start = 128 * (p - 6) + d
        for t in range(num_taps):
            for j, (xi, xq) in enumerate(chips):
                for half in range(2):
                    for a in range(2):
                        hi, hq = estimates[a][t]
                        y = sums.setdefault((user, start + delays[t] + 2 * j + half, a), [0, 0])
                        y[0] += hi * xi - hq * xq
                        y[1] += hi * xq + hq * xi
    signal = {}
    for (user, position, a), (yi, yq) in sums.items():
        si, sq = signal.get((position, a), (0, 0))
        signal[(position, a)] = (si + ((yi + 8192) >> 14), sq + ((yq + 8192) >> 14))
    return signal


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="model folder of the revision")
    parser.add_argument("--out", required=True, help="vector folder; the run's files go into OUT/mend_d_change")
    args = parser.parse_args()

    sys.dont_write_bytecode = True
    sys.path.insert(0, os.path.abspath(args.model))
    import edch_sic_model as model
    import scenarios

    # first pass on noise alone: the chips of every run that subtracts
    records = []
    combine = model.combine

    def recording_combine(chips, tail, delays, estimates, num_taps):
        run = sys._getframe(1).f_locals
        records.append((run["user"], run["p"], run["d"], list(chips), list(delays), estimates))
        return combine(chips, tail, delays, estimates, num_taps)

    model.combine = recording_combine
    b, _ = build(scenarios, model, {})
    first = b.finish(b.P(PERIODS - 1) - 30)
    model.combine = combine
    if not any(r[0] == USER and r[2] == 257 for r in records):
        sys.exit("mend_d_change: no run of user 4 with D = 257")
    order = {(run[1], run[2]): run[0] for run in first.runs}
    if not order[(6, USER)] - order[(5, USER)] == 128:
        sys.exit("mend_d_change: user 4 does not go on from period 5 into period 6")

    # second pass on the received samples
    b, noise_words = build(scenarios, model, received(records, first.num_taps))
    m = b.finish(b.P(PERIODS - 1) - 30)

    differ = set()
    for segment in m.segments:
        for index, (a, _, value) in enumerate(segment["words"]):
            position = 128 * segment["segment"] + index // 2
            if value != noise_words[(position, a)]:
                differ.add((position, a))
    gap = {(position, a) for position in (641, 642, 643) for a in range(2)}
    if differ != gap:
        sys.exit(f"mend_d_change: residual words other than the noise at {sorted(differ)}")
    if max(segment["segment"] for segment in m.segments) < 7:
        sys.exit("mend_d_change: user 9's first window with D = 197 is not streamed")
    b.write(args.out)
    print(b.summary())


if __name__ == "__main__":
    main()
