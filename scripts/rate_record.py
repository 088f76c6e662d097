#!/usr/bin/env python3
# ============================================================
# rate_record.py  Rate-change table from the bench logs
# ============================================================

import argparse
import pathlib
import re
import sys

PHASE_FLOOR_PS = 588.0
PORTS = ["A", "B"]
CHANGES = [
    ("64to32", "64GFC to 32GFC"),
    ("32to64", "32GFC to 64GFC"),
    ("core_reset_32", "core reset at 32GFC"),
    ("tx_reset_32to64", "transmit reset at 32GFC"),
]
FIELDS = ["port", "dir", "min_high_ps", "min_low_ps", "gap_ps", "frames_before", "frames_after",
          "rrdy_before", "rrdy_after", "bbscs_before", "bbscs_after", "bbscr_before",
          "bbscr_after", "credit", "registers", "result"]
PAIR = re.compile(r"^\d+/\d+$")
RUN_FAILED = re.compile(r"BENCH FAIL|BENCH ERROR|%Error|Assertion failed|\$error")


# Logs of the rate run, alone or with a test chained behind it: one of the
# bench group, one per start of the final netlist
RATE_LOG = re.compile(r"^run\.test=rate(,then=[A-Za-z0-9_]+)?(\.(?P<start>[A-Za-z0-9_]+))?\.log$")


def rate_logs(folder, with_start):
    found = []
    for path in sorted(pathlib.Path(folder).glob("run.test=rate*.log")):
        match = RATE_LOG.match(path.name)
        if match and (match.group("start") is not None) == with_start:
            found.append(path)
    return found


def bench_logs(folder):
    return rate_logs(pathlib.Path(folder) / "bench", False)


def netlist_logs(folder):
    return rate_logs(pathlib.Path(folder) / "gatesim" / "final", True)


def parse_line(text):
    fields = {}
    for item in text.split()[1:]:
        if "=" not in item:
            return None
        key, value = item.split("=", 1)
        fields[key] = value
    if list(fields) != FIELDS:
        return None
    try:
        for key in ("min_high_ps", "min_low_ps", "gap_ps"):
            fields[key] = float(fields[key])
    except ValueError:
        return None
    for key in FIELDS[5:13] + ["credit"]:
        if not PAIR.match(fields[key]):
            return None
    return fields


# Problems go to the list; the RATE lines found are returned by (port, change)
def read_log(path, problems):
    lines = path.read_text(errors="replace").splitlines()
    found = {}
    if not any(line.strip() == "BENCH PASS" for line in lines):
        problems.append(f"{path}: no BENCH PASS")
    for line in lines:
        if RUN_FAILED.search(line):
            problems.append(f"{path}: {line.strip()}")
            break
    for line in lines:
        if not line.startswith("RATE "):
            continue
        fields = parse_line(line)
        if fields is None:
            problems.append(f"{path}: unparsed line: {line.strip()}")
            continue
        key = (fields["port"], fields["dir"])
        found[key] = fields
        for phase in ("min_high_ps", "min_low_ps"):
            if fields[phase] < PHASE_FLOOR_PS:
                problems.append(f"{path}: port {key[0]} {key[1]} {phase} {fields[phase]:.1f} "
                                f"under {PHASE_FLOOR_PS:.0f}")
        if fields["result"] != "pass":
            problems.append(f"{path}: port {key[0]} {key[1]} result {fields['result']}")
    for port in PORTS:
        for change, _ in CHANGES:
            if (port, change) not in found:
                problems.append(f"{path}: no RATE line for port {port} {change}")
    return found


def table(rows):
    header = ["Port", "Change", "Source", "High ps", "Low ps", "Gap ps", "Frames", "R_RDY", "BB_SCs",
              "BB_SCr", "Credit", "Registers", "Result"]
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    double = rule.replace("-", "=")

    def format_row(cells):
        return "| " + " | ".join(cell.ljust(width) for cell, width in zip(cells, widths)) + " |"

    out = [rule, format_row(header), double]
    for row in rows:
        out += [format_row(row), rule]
    return "\n".join(out)


def rows_for(source, fields):
    return [
        fields["port"], "", source,
        f"{fields['min_high_ps']:.1f}", f"{fields['min_low_ps']:.1f}", f"{fields['gap_ps']:.1f}",
        f"{fields['frames_before']}, {fields['frames_after']}",
        f"{fields['rrdy_before']}, {fields['rrdy_after']}",
        f"{fields['bbscs_before']}, {fields['bbscs_after']}",
        f"{fields['bbscr_before']}, {fields['bbscr_after']}",
        fields["credit"], fields["registers"], fields["result"],
    ]


def main():
    parser = argparse.ArgumentParser(description="Writes the rate-change table from sign-off bench logs.")
    parser.add_argument("--rtl", required=True, help="output folder of the bench group")
    parser.add_argument("--netlist", required=True, help="output folder of the gate-level group")
    parser.add_argument("--output", help="file for the table, default standard output")
    args = parser.parse_args()

    problems = []
    sources = []
    rtl_logs = bench_logs(args.rtl)
    if not rtl_logs:
        problems.append(f"{args.rtl}/bench: no log of the rate run")
    for path in rtl_logs:
        sources.append(("RTL", read_log(path, problems)))

    # Every start of the final netlist must pass, and each gets its rows
    final_logs = netlist_logs(args.netlist)
    if not final_logs:
        problems.append(f"{args.netlist}/gatesim/final: no log of the rate run")
    for path in final_logs:
        start = RATE_LOG.match(path.name).group("start")
        sources.append((f"netlist {start}", read_log(path, problems)))

    rows = []
    for change, title in CHANGES:
        for port in PORTS:
            first = True
            for label, found in sources:
                fields = found.get((port, change))
                if fields is None:
                    continue
                row = rows_for(label, fields)
                row[1] = title if first else ""
                row[0] = port if first else ""
                first = False
                rows.append(row)

    text = table(rows) + "\n" if rows else ""
    if args.output:
        pathlib.Path(args.output).write_text(text)
    else:
        sys.stdout.write(text)

    for problem in problems:
        print(f"rate_record: {problem}", file=sys.stderr)
    if problems:
        print(f"rate_record: FAIL, {len(problems)} problems", file=sys.stderr)
        return 1
    print(f"rate_record: PASS, {len(rows)} rows from {len(sources)} logs", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
