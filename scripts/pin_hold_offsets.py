#!/usr/bin/env python3
"""Hold slack at the partitions' inputs: the top's sign-off against flat timing.

Reads the pin report of flat_timing.tcl (PIN_REPORT: one line per partition
input, its full name and its hold slack in ns, or 'none' where no path ends)
and the sta.tsv of the top's sign-off for the same mode and corner (rows
'slack min hold ... PIN STARTPOINT'). Prints, for each partition and input
bus, how much better the top's sign-off reads hold than flat timing does
(view minus flat), and the worst flat slack. Exits 1 on a missing file, a
line that it does not understand, or a pin that the sign-off does not list.
"""
import argparse
import collections
import re
import sys


def fail(message):
    print(f"FAIL pin_hold_offsets: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flat", required=True, help="pin report of flat_timing.tcl")
    parser.add_argument("--signoff", required=True, help="sta.tsv of the top's sign-off")
    args = parser.parse_args()

    view = {}
    try:
        with open(args.signoff) as rows:
            for row in rows:
                fields = row.rstrip("\n").split("\t")
                if len(fields) >= 6 and fields[:3] == ["slack", "min", "hold"]:
                    view[fields[5]] = min(float(fields[4]), view.get(fields[5], float("inf")))
    except OSError as error:
        fail(str(error))

    flat = {}
    unread = 0
    try:
        with open(args.flat) as lines:
            for number, line in enumerate(lines, 1):
                match = re.fullmatch(r"(\S+/\S+) (none|-?\d+\.\d+)", line.strip())
                if not match:
                    fail(f"{args.flat}:{number}: not understood: {line.strip()!r}")
                if match.group(2) == "none":
                    unread += 1
                else:
                    flat[match.group(1)] = float(match.group(2))
    except OSError as error:
        fail(str(error))
    if not flat:
        fail(f"{args.flat} lists no timed pin")

    groups = collections.defaultdict(list)
    for pin, slack in flat.items():
        if pin not in view:
            fail(f"{pin} has a flat hold path but no hold row in {args.signoff}")
        instance, port = pin.split("/", 1)
        groups[(instance, re.sub(r"\[\d+\]$", "", port))].append((view[pin] - slack, slack, pin))

    print(f"{'partition':10s} {'input':10s} {'pins':>5s} {'view-flat':>17s} {'worst flat':>11s}  pin")
    for (instance, port), entries in sorted(groups.items()):
        offsets = [entry[0] for entry in entries]
        worst = min(entries, key=lambda entry: entry[1])
        print(f"{instance:10s} {port:10s} {len(entries):5d} {min(offsets):+8.3f} {max(offsets):+8.3f} "
              f"{worst[1]:+11.3f}  {worst[2]}")
    print(f"{len(flat)} pins timed, {unread} with no hold path")


if __name__ == "__main__":
    main()
