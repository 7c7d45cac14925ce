#!/usr/bin/env python3
"""Mean clock arrival of edch_sic at each corner, from a sign-off report,
against the first revision's, to which the top balances its port registers."""

import argparse
import json
import re
import sys
from decimal import Decimal, InvalidOperation

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MEAN = re.compile(r"\bmean (-?\d+(?:\.\d+)?)(?:[;,\s]|$)")


class Failure(Exception):
    pass


def number(text, what):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise SystemExit(f"mean arrival: {what} {text!r} is not a number")


def load(path):
    try:
        report = json.loads(open(path).read())
    except (OSError, ValueError) as error:
        raise Failure(f"{path} cannot be read: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("verdict"), str) or not report["verdict"]:
        raise Failure(f"{path} has no verdict")
    try:
        items = report["checks"]["clocks"]["items"]
    except (KeyError, TypeError):
        raise Failure(f"{path} has no clocks check with items")
    if not isinstance(items, list):
        raise Failure(f"{path}: the clocks check's items are no list")
    by_name = {}
    for item in items:
        if not isinstance(item, dict) or not isinstance(item.get("name"), str):
            raise Failure(f"{path}: a clocks item has no name")
        if item["name"] in by_name:
            raise Failure(f"{path}: item {item['name']} comes twice")
        by_name[item["name"]] = item
    return report, by_name


def mean_of(items, mode, corner, clock):
    name = f"port_skew/{mode}/{CORNERS[corner]}/{clock}"
    if name not in items:
        raise Failure(f"no item {name}")
    text = items[name].get("text")
    found = MEAN.findall(text) if isinstance(text, str) else []
    if len(found) != 1:
        raise Failure(f"item {name} gives no single mean: {text!r}")
    return Decimal(found[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--reference", nargs="+", required=True, metavar="CORNER=NS",
                        help="the first revision's mean arrival of clk at each corner")
    parser.add_argument("--limit", required=True, help="largest difference that passes, ns")
    parser.add_argument("--recentre", required=True, help="difference above which the tree is re-centred, ns")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--info-clocks", nargs="*", default=["clk_smp"], help="clocks whose mean is printed only")
    args = parser.parse_args()
    limit = number(args.limit, "limit")
    recentre = number(args.recentre, "re-centring bound")
    reference = {}
    for item in args.reference:
        corner, _, value = item.partition("=")
        if corner not in CORNERS:
            raise SystemExit(f"mean arrival: no corner {corner!r} (one of {' '.join(CORNERS)})")
        reference[corner] = number(value, f"reference of {corner}")
    if set(reference) != set(CORNERS):
        raise SystemExit(f"mean arrival: give a reference at each of {' '.join(CORNERS)}")

    try:
        report, items = load(args.report)
    except Failure as failure:
        print(f"FAIL {failure}")
        print("mean arrival FAIL")
        return 1
    print(f"{args.report}: {report.get('name', '?')}, sign-off verdict {report['verdict']}")

    failed = False
    for mode in args.modes:
        for corner, expected in reference.items():
            where = f"{mode} {corner} {args.clock}"
            try:
                mean = mean_of(items, mode, corner, args.clock)
            except Failure as failure:
                print(f"FAIL {where}: {failure}")
                failed = True
                continue
            difference = mean - expected
            if abs(difference) > min(limit, recentre):
                verdict = "FAIL"
                failed = True
            else:
                verdict = "PASS"
            print(f"{verdict} {where}: mean {mean} ns, first revision {expected} ns, difference {difference:+} ns "
                  f"(at most {min(limit, recentre)})")
            if abs(difference) > recentre:
                print(f"  {where}: {abs(difference)} ns from the first revision, over the re-centre bound of "
                      f"{recentre} ns: the tree must be re-centred before sign-off")
        for clock in args.info_clocks:
            for corner in reference:
                try:
                    mean = mean_of(items, mode, corner, clock)
                    print(f"INFO {mode} {corner} {clock}: mean {mean} ns")
                except Failure as failure:
                    print(f"INFO {mode} {corner} {clock}: {failure}")

    print("mean arrival FAIL" if failed else "mean arrival PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
