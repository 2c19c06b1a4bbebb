#!/usr/bin/env python3
"""Writes the power breakdown's test tables into this folder: python3 make_cases.py"""

import json
from pathlib import Path

HERE = Path(__file__).resolve().parent
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def row(instance, cell, internal, switching, leakage, total=None):
    if total is None:
        total = internal + switching + leakage
    return [instance, cell, repr(internal), repr(switching), repr(leakage), repr(total)]


# A small level in the flow's naming: a flop, a clock gate, tree and balance buffers, repair,
# hold and port buffers, an SRAM, fill and plain logic
GOOD = [
    row("u_fetch.slot_q[0]$_DFF_PN0_", "sg13g2_sdfrbpq_1", 1.2e-6, 0.1e-6, 1.0e-10),
    row("u_fetch.u_slot_gate.u_cell", "sg13g2_slgcp_1", 2.0e-6, 0.3e-6, 2.0e-10),
    row("clkbuf_leaf_3_clk", "sg13g2_buf_4", 2.5e-6, 3.0e-6, 3.0e-10),
    row("clock_tap_engine0", "sg13g2_buf_8", 1.0e-5, 1.2e-5, 6.9e-10),
    row("clock_delay12", "sg13g2_buf_4", 5.0e-6, 1.0e-6, 3.0e-10),
    row("rebuffer7", "sg13g2_buf_1", 1.0e-7, 0.5e-7, 5.0e-11),
    row("hold3", "sg13g2_dlygate4sd3_1", 1.0e-8, 0.5e-8, 5.0e-11),
    row("input1", "sg13g2_buf_1", 1.0e-8, 0.5e-8, 5.0e-11),
    row("u_lookup.u_table.u_macro", "RM_IHPSG13_1P_256x64_c2_bm_bist", 8.4e-4, 1.0e-6, 2.0e-7),
    row("FILLER_0_12", "sg13g2_fill_8", 0.0, 0.0, 0.0),
    row("_1042_", "sg13g2_nand2_1", 1.0e-8, 2.0e-8, 4.0e-11),
]


def total_mw(rows):
    return sum(float(fields[5]) for fields in rows) * 1e3


# Cells of each group in the good table, one a group but the hardened blocks
GOOD_GROUPS = {
    "flip-flops": 1, "clock tree": 2, "clock balance chains": 1, "SRAMs": 1, "hardened blocks": 0,
    "repair buffers": 1, "port buffers": 1, "hold buffers": 1, "clock gates": 1,
    "fill and antenna": 1, "other logic": 1,
}


def write(name, rows, header=HEADER, total=None, groups=None):
    lines = ["\t".join(header)] + ["\t".join(fields) for fields in rows]
    (HERE / f"{name}.tsv").write_text("\n".join(lines) + "\n")
    if total is not None:
        record = {"generated_by": "make_cases.py", "power_mw": total}
        if groups:
            record["groups"] = groups
        (HERE / f"{name}.json").write_text(json.dumps(record, indent=2) + "\n")


def main():
    write("good", GOOD, total=total_mw(GOOD), groups=GOOD_GROUPS)

    write("bad_missing_column", [fields[:4] + fields[5:] for fields in GOOD],
          header=HEADER[:4] + HEADER[5:])
    write("bad_empty", [])
    write("bad_unparsed_number", GOOD[:5] + [GOOD[5][:3] + ["n/a"] + GOOD[5][4:]] + GOOD[6:])
    write("bad_short_line", GOOD[:6] + [GOOD[6][:5]] + GOOD[7:])
    write("bad_not_finite", GOOD[:2] + [GOOD[2][:2] + ["nan"] + GOOD[2][3:]] + GOOD[3:])
    write("bad_row_total", GOOD[:3] + [GOOD[3][:5] + ["2.5e-05"]] + GOOD[4:])
    write("bad_sum", GOOD, total=total_mw(GOOD) * 1.01)
    write("bad_unknown_macro", GOOD + [row("u_ring.u_fifo.u_macro", "RF_2P_64x32", 1.0e-5, 1.0e-7, 1.0e-8)])
    write("bad_unknown_cell", GOOD + [row("_2000_", "sg13g2_maj3_1", 1.0e-8, 1.0e-8, 1.0e-11)])


if __name__ == "__main__":
    main()
