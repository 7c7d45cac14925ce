#!/usr/bin/env python3
"""Runs with a tail and no staged burst, and the residual samples that they
change, from the models of two revisions.

The scenarios of the later revision are built again and run through both
models. The later model must give the residual words of the later vectors,
and its runs say which runs subtract their tail alone. A residual word that
differs between the two models must lie in the first 31 samples of such a
run's window, because a tail chip reaches only the samples before a tap's
delay.
"""

import argparse
import copy
import importlib
import importlib.util
import os
import sys

# in the order of scenarios.py, which seeds each run by its place
TESTS = ["workload", "hardbits", "config", "delays", "reset_words", "reset_traffic", "late", "ring",
         "budget", "reset_phases", "packets", "review"]
TAIL_SAMPLES = 31


def read_words(path):
    with open(path) as f:
        return [int(line, 16) for line in f if line.strip()]


def load_model(folder, name):
    spec = importlib.util.spec_from_file_location(name, os.path.join(folder, "edch_sic_model.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def residual_words(model):
    return [a << 33 | s << 32 | d for a, s, d in model.residual_words()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="model folder of the earlier revision")
    parser.add_argument("--after", required=True, help="model folder of the later revision")
    parser.add_argument("--vectors", required=True, help="vector folder of the later revision")
    parser.add_argument("tests", nargs="*", default=TESTS)
    args = parser.parse_args()

    sys.dont_write_bytecode = True
    sys.path.insert(0, os.path.abspath(args.after))
    scenarios = importlib.import_module("scenarios")
    from edch_sic_model import SEGMENT
    earlier = load_model(os.path.abspath(args.before), "earlier_model")

    errors = []
    rows = []
    for name in args.tests:
        if name not in TESTS:
            sys.exit(f"tail_runs: unknown test {name}")
        builder = scenarios.Builder(name, 1000 + TESTS.index(name))
        getattr(scenarios, name)(builder)
        model = builder.model
        after = residual_words(model)
        if after != read_words(os.path.join(args.vectors, name, "res.hex")):
            errors.append(f"{name}: the model does not give the residual words of {args.vectors}")
            continue
        reference = earlier.Model(copy.deepcopy(builder.stim)).run()
        if reference.problems:
            errors.append(f"{name}: the earlier model leaves {len(reference.problems)} open "
                          f"outcomes, the first: {reference.problems[0]}")
            continue
        before = residual_words(reference)
        if len(before) != len(after) or len(after) != 2 * SEGMENT * len(model.segments):
            errors.append(f"{name}: {len(before)} and {len(after)} residual words for "
                          f"{len(model.segments)} segments")
            continue

        # runs that subtract their tail alone, by epoch and window start
        windows = {}
        last_start = {}
        tail_runs = 0
        continuing = 0
        for start, p, user, d, fp, contributes, tail in model.runs:
            epoch = model.epoch_at(start)
            if tail:
                tail_runs += 1
                if last_start.get(user) == start - SEGMENT:
                    continuing += 1
                base = SEGMENT * (p - 6) + d
                windows.setdefault(id(epoch), []).append((base, start))
            last_start[user] = start

        changed_runs = set()
        samples = set()
        differing = 0
        outside = []
        for index, (old, new) in enumerate(zip(before, after)):
            if old == new:
                continue
            differing += 1
            seg = model.segments[index // (2 * SEGMENT)]
            position = SEGMENT * seg["segment"] + index % (2 * SEGMENT) // 2
            samples.add((id(seg["epoch"]), position))
            runs = [start for base, start in windows.get(id(seg["epoch"]), [])
                    if base <= position < base + TAIL_SAMPLES]
            if runs:
                changed_runs.update(runs)
            else:
                outside.append(index)
        if outside:
            errors.append(f"{name}: {len(outside)} residual words differ outside the tail of a "
                          f"run without a burst, the first is word {outside[0]}")
        rows.append((name, model.stats["runs"], tail_runs, continuing, len(changed_runs),
                     len(samples), differing, len(outside)))

    header = ("test", "runs", "tail_only", "continuing", "changing", "samples", "words", "outside")
    print(f"{header[0]:<14}" + "".join(f"{h:>11}" for h in header[1:]))
    for row in rows:
        print(f"{row[0]:<14}" + "".join(f"{v:>11}" for v in row[1:]))
    total = [sum(row[i] for row in rows) for i in range(1, len(header))]
    print(f"{'total':<14}" + "".join(f"{v:>11}" for v in total))
    for text in errors:
        print(f"tail_runs: {text}", file=sys.stderr)
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
