#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# saif_window.py : SAIF of a window from two dumps of one run
# -----------------------------------------------------------------------------
# saif_window.py BEFORE AFTER OUT, where BEFORE and AFTER are dumped from time
# 0 to the start and to the end of the window.
# Verilator counts DURATION from time 0 even when $dumpvars starts later, and
# counts a toggle at the first dump of every net that is high then. Both dumps
# start at 0, so their difference is exactly the activity of the window.
import re
import sys

NET      = re.compile(r"^(\s*\((\S+)) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
DURATION = re.compile(r"^\(DURATION (\d+)\)\s*$")


def main(before_path, after_path, out_path):
    nets = 0
    with open(before_path) as before, open(after_path) as after, open(out_path, "w") as out:
        for number, (first, second) in enumerate(zip(before, after), 1):
            net_first, net_second = NET.match(first), NET.match(second)
            if net_first and net_second and net_first.group(2) == net_second.group(2):
                times = [int(b) - int(a) for a, b in zip(net_first.groups()[2:], net_second.groups()[2:])]
                if min(times) < 0:
                    sys.exit(f"SAIF FAIL: line {number}: {net_first.group(2)} counts down")
                out.write(net_first.group(1) + " (T0 %d) (T1 %d) (TZ %d) (TX %d) (TB %d) (TC %d))\n" % tuple(times))
                nets += 1
                continue
            duration_first, duration_second = DURATION.match(first), DURATION.match(second)
            if duration_first and duration_second:
                window = int(duration_second.group(1)) - int(duration_first.group(1))
                if window <= 0:
                    sys.exit(f"SAIF FAIL: {after_path} ends before {before_path}")
                out.write(f"(DURATION {window})\n")
                continue
            if first != second:
                sys.exit(f"SAIF FAIL: line {number} differs between {before_path} and {after_path}")
            out.write(first)
        if before.readline() or after.readline():
            sys.exit(f"SAIF FAIL: {before_path} and {after_path} differ in length")
    if not nets:
        sys.exit(f"SAIF FAIL: {after_path} holds no nets")
    print(f"{out_path}: {nets} nets")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: saif_window.py BEFORE AFTER OUT")
    main(*sys.argv[1:])
