#!/usr/bin/env python3
# ============================================================
# def_hold_bad.py  Bad case of the held-wire DEF check
# ============================================================
# Writes a copy of a change's spliced DEF with two faults that the check
# of scripts/def_hold.py must find: one M7 wire of a touched net is taken
# out (a held layer changed, and the net is left open), and one M3 wire of
# the first untouched net with M3 wire is moved by 10 database units (a
# held net changed).

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    touched = {line.strip() for line in open(options.touched) if line.strip()}
    lines = open(options.final).read().split("\n")
    in_nets = False
    net = None
    cut = moved = None
    output = []
    for line in lines:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        if in_nets:
            start = re.match(r"^\s*- (\S+)", line)
            if start:
                net = start.group(1).replace("\\", "")
            wire = re.match(r"^(\s+NEW )(M7|M3)( .*)$", line)
            if wire and net is not None:
                if cut is None and wire.group(2) == "M7" and net in touched:
                    cut = net
                    continue
                if moved is None and wire.group(2) == "M3" and net not in touched:
                    numbers = re.sub(r"\( (\d+) ", lambda m: f"( {int(m.group(1)) + 10} ", wire.group(3), count=1)
                    if numbers != wire.group(3):
                        moved = net
                        line = wire.group(1) + wire.group(2) + numbers
        output.append(line)
    if cut is None or moved is None:
        sys.exit(f"def_hold_bad: no touched net with an M7 wire ({cut}) or untouched net with M3 ({moved})")
    open(options.out, "w").write("\n".join(output))
    print(f"def_hold_bad: M7 wire of touched net {cut} taken out, M3 wire of untouched net {moved} moved")


if __name__ == "__main__":
    main()
