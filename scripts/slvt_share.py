#!/usr/bin/env python3
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(", re.M)
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: slvt_share.py NETLIST LIMIT_PERCENT")
    path, limit = sys.argv[1], float(sys.argv[2])
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"slvt_share: cannot read {path}: {error.strerror}")

    # COUNTS
    # Taps, fillers and decaps are left out, because they carry no logic.
    vts = Counter()
    flops = 0
    macros = Counter()
    for master, _ in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        match = CELL.search(master)
        if not match:
            macros[master] += 1
            continue
        if PHYSICAL.match(master):
            continue
        vts[VT_NAMES[match.group(1)]] += 1
        if master.startswith(("DFF", "SDF")):
            flops += 1
    cells = sum(vts.values())
    if cells == 0:
        sys.exit(f"slvt_share: no standard cells found in {path}")

    share = 100.0 * vts["SLVT"] / cells
    shares = ", ".join(f"{vt} {vts[vt]} ({100.0 * vts[vt] / cells:.1f}%)" for vt in ("RVT", "LVT", "SLVT", "SRAM") if vts[vt])
    blocks = ", ".join(f"{count} {name}" for name, count in sorted(macros.items())) or "none"
    print(f"{path}: {cells} cells ({shares}), {flops} flops, macros: {blocks}")
    if share > limit:
        print(f"slvt_share: FAIL, SLVT is {share:.1f}% of cells, above {limit:g}%")
        return 1
    print(f"slvt_share: pass, SLVT is {share:.1f}% of cells, within {limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
