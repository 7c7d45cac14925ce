#!/usr/bin/env python3
"""Writes the bad inputs tests/cases/hold_share_* of scripts/hold_share.py, each
from the good input of tests/power/good with one defect, with the message that
its failure must print (expect) and a README.rst naming the defect."""

import argparse
import os

HERE = os.path.dirname(os.path.abspath(__file__))


def cut_inside(text, marker, keep):
    """The text up to `keep` characters into the line that starts with marker."""
    start = text.index(marker)
    return text[:start + keep]


def buffered_clock(netlist):
    """The gated flop's clock taken through a buffer after the gate."""
    netlist = netlist.replace("  wire _00001_;\n", "  wire _00001_;\n  wire _00002_;\n"
                              "  sg13g2_buf_1 clkbuf_1 (\n    .A(_00001_),\n    .X(_00002_)\n  );\n")
    return netlist.replace("    .CLK(_00001_),\n    .D(d[2])", "    .CLK(_00002_),\n    .D(d[2])")


def cases(netlist, results):
    return {
        "truncated": (
            "The results of the good case cut short inside the clk_smp domain line, with no newline at the "
            "end: that line and the last group's line are lost.",
            "cannot be parsed", netlist, cut_inside(results, "HOLD_SHARE_DOMAIN clk_smp", 22)),
        "missing_group": (
            "The results of the good case without the line of the gated group u_b.word.",
            "group u_b.word (1 flops) is missing from the results", netlist,
            "".join(line for line in results.splitlines(True) if "u_b.word" not in line)),
        "zero_edges": (
            "The results of a run whose clk_smp domain never left reset: no counted edges for "
            "u_s.g_w[0].stored.",
            "no counted edges", netlist,
            results.replace("HOLD_SHARE_DOMAIN clk_smp 267 263", "HOLD_SHARE_DOMAIN clk_smp 267 0")
                   .replace("u_s.g_w[0].stored 1 263 0 0", "u_s.g_w[0].stored 1 0 0 0")),
        "run_failed": (
            "The results of the good case from a run that failed: a BENCH FAIL line and no BENCH PASS.",
            "the run failed", netlist,
            results.replace("BENCH PASS\n", "BENCH FAIL cycle 812: residual word 3 (segment 0 word 3) expected "
                            "ant 0 sync 0 data 00000000, got ant 0 sync 0 data 00000001\n")),
        "flops_differ": (
            "The results of a probe made from another netlist: u_a.count sampled with 3 bits, the netlist "
            "has 2 flops.",
            "3 bits sampled, 2 flops in the netlist", netlist,
            results.replace("HOLD_SHARE clk u_a.count 2 ", "HOLD_SHARE clk u_a.count 3 ")),
        "garbled": (
            "The results of the good case with a count that is not a number, as when two lines of the "
            "run are written over each other.",
            "cannot be parsed", netlist,
            results.replace("HOLD_SHARE clk u_b.word 1 990 10 10", "HOLD_SHARE clk u_b.word 1 990 1-BENCH 10")),
        "gate_count_missing": (
            "The results of the good case without the count of the edges that pass the gate u_b.u_gate.",
            "no count of the edges that pass its gate u_b.u_gate", netlist,
            "".join(line for line in results.splitlines(True) if not line.startswith("HOLD_SHARE_GATE"))),
        "clock_untraced": (
            "A netlist whose gated flop takes its clock through a buffer, which the tracing from the clock "
            "pin does not cross: its clock cannot be named.",
            "reaches no clock port", buffered_clock(netlist), results),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--good", default=os.path.join(HERE, "good"))
    parser.add_argument("--out", default=os.path.join(HERE, "..", "cases"))
    args = parser.parse_args()
    netlist = open(os.path.join(args.good, "netlist.v")).read()
    results = open(os.path.join(args.good, "results.txt")).read()
    for name, (readme, expect, case_netlist, case_results) in cases(netlist, results).items():
        if case_netlist == netlist and case_results == results:
            raise SystemExit(f"make_cases: case {name} is the same as the good input")
        folder = os.path.join(args.out, f"hold_share_{name}")
        os.makedirs(folder, exist_ok=True)
        for file, text in (("README.rst", readme + "\n"), ("expect", expect + "\n"),
                           ("netlist.v", case_netlist), ("results.txt", case_results)):
            with open(os.path.join(folder, file), "w") as out:
                out.write(text)
        print(folder)


if __name__ == "__main__":
    main()
