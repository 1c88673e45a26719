#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# size_report.py  Cell counts and outline from a synthesis report
# ---------------------------------------------------------------------------
"""Counts the cells of a synthesised level and sizes its core.

The core must hold the synthesised cells, the growth of every flop into its
scan twin and the tap cells at the target utilization:

    core = (cell area + scan growth) / (utilization - tap share)

The tap share is the taps' area over the core, as the kit's tap rule gives it.
"""

import argparse
import re
import sys

BUFFER = re.compile(r"__(buf|bufbuf|bufinv|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$")
TIE = re.compile(r"__conb_\d+$")
FLOP = re.compile(r"__(e?df\w+)_(\d+)$")


def liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as lib:
        for line in lib:
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))
    return areas


def cell_totals(path):
    """Cell types and counts of the whole hierarchy, from Yosys's stat."""
    text = open(path).read()
    marker = text.rfind("=== design hierarchy ===")
    if marker < 0:
        sys.exit(f"size_report.py: {path} has no design hierarchy section")
    counts = {}
    for line in text[marker:].splitlines():
        found = re.match(r"\s+(\d+)\s+[\d.E+-]+\s+(\S+__\S+)\s*$", line)
        if found:
            counts[found.group(2)] = int(found.group(1))
    if not counts:
        sys.exit(f"size_report.py: no cells found in {path}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stat", help="Yosys stat report (synth_stat.txt)")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--utilization", type=float, default=0.50)
    parser.add_argument("--tap-share", type=float, required=True)
    parser.add_argument("--width", type=float, help="fixed outline width in um")
    parser.add_argument("--margin", type=float, default=5.5, help="core to die edge in um")
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    counts = cell_totals(args.stat)
    missing = sorted(cell for cell in counts if cell not in areas)
    if missing:
        sys.exit(f"size_report.py: no Liberty area for {', '.join(missing)}")

    cells = sum(counts.values())
    buffers = sum(n for cell, n in counts.items() if BUFFER.search(cell))
    ties = sum(n for cell, n in counts.items() if TIE.search(cell))
    area = sum(n * areas[cell] for cell, n in counts.items())

    flops = 0
    growth = 0.0
    for cell, n in counts.items():
        found = FLOP.search(cell)
        if not found:
            continue
        twin = cell.replace(f"__{found.group(1)}", f"__s{found.group(1)}")
        if twin not in areas:
            sys.exit(f"size_report.py: {cell} has no scan twin {twin}")
        flops += n
        growth += n * (areas[twin] - areas[cell])

    core = (area + growth) / (args.utilization - args.tap_share)
    rows = [
        ("cells", f"{cells}"),
        ("cells without buffers and ties", f"{cells - buffers - ties}"),
        ("buffers", f"{buffers}"),
        ("ties", f"{ties}"),
        ("flops", f"{flops}"),
        ("cell area (um2)", f"{area:.0f}"),
        ("scan growth (um2)", f"{growth:.0f}"),
        ("tap share of the core", f"{args.tap_share:.4f}"),
        (f"core at {args.utilization:.0%} (um2)", f"{core:.0f}"),
    ]
    if args.width:
        core_width = args.width - 2 * args.margin
        rows.append((f"outline height at {args.width:g} um wide (um)",
                     f"{core / core_width + 2 * args.margin:.0f}"))
    for name, value in rows:
        print(f"{name:<40} {value:>12}")


if __name__ == "__main__":
    main()
