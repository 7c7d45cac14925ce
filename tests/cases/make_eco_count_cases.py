#!/usr/bin/env python3
"""Writes the gate-count checker's bad inputs: a change one gate over the
ceiling, and one under it with a flop too many."""

import pathlib

BEFORE = """module edch_sic (input a, output y);
  sg13g2_inv_1 u_keep (.A(a), .Y(n0));
  sg13g2_buf_1 u_out (.A(n0), .X(y));
endmodule
"""

CASES = {
    "eco_count_gates_over": (200, 2, "A change of 200 gates and 2 flops: the gate ceiling is under 200."),
    "eco_count_flops_over": (199, 3, "A change of 199 gates and 3 flops: the flop limit is 2."),
}

for name, (gates, flops, note) in CASES.items():
    folder = pathlib.Path(__file__).parent / name
    folder.mkdir(exist_ok=True)
    (folder / "before.v").write_text(BEFORE)
    lines = BEFORE.splitlines()[:-1]
    lines += [f"  sg13g2_nand2_1 eco_gate_{i} (.A(a), .B(n0), .Y(g{i}));" for i in range(gates)]
    lines += [f"  sg13g2_sdfrbpq_1 eco_flop_{i} (.D(a), .CLK(a), .RESET_B(a), .SCD(a), .SCE(a), .Q(f{i}));"
              for i in range(flops)]
    lines += ["  sg13g2_fill_2 FILLER_0 ();", "endmodule"]
    (folder / "after.v").write_text("\n".join(lines) + "\n")
    (folder / "README.rst").write_text(note + " Written by ``make_eco_count_cases.py``.\n")
