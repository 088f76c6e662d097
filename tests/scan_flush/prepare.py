#!/usr/bin/env python3
# ============================================================
# prepare.py  Chain table and cell models for the flush
# ============================================================

import argparse
import pathlib
import re
import sys

HEADER = re.compile(
    r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] flops (\d+) lockups (\d+) inversion ([01]) domains (\S+)$"
)
FLOP = re.compile(r"  flop (\d+) (\S+) (\S+)$")
LOCKUP = re.compile(r"  lockup (\S+) (\S+) (\S+)$")

# Kit models carry zero path delays. Register and latch outputs get 50 ps
# after their clock edge, because at zero delay a flop behind a deeper clock
# path (clock tree buffers, a clock gate, a transmit mux) can sample its
# neighbour's new value.
OUTPUT_DELAY = "0.05"
EDGE_PATH = re.compile(r"(\((?:pos|neg)edge CLK => \(QN?\+:.*\)\) = )0;")
PRIMITIVE = re.compile(r"^`ifdef _udp_def_.*?^`endif\n", re.S | re.M)
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
PORTLESS = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|\w+)\s*\(\s*\)\s*;", re.M)


def read_chains(path):
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        header = HEADER.match(line)
        if header:
            chain, port_in, port_out, flops, lockups, inversion, _ = header.groups()
            if not chain == port_in == port_out:
                sys.exit(f"{path}:{number}: chain {chain} is not on scan_in/scan_out[{chain}]")
            chains.append({"chain": int(chain), "flops": int(flops), "lockups": int(lockups),
                           "inversion": int(inversion), "seen_flops": 0, "seen_lockups": 0})
            continue
        flop = FLOP.match(line)
        if flop and chains and int(flop.group(1)) == chains[-1]["seen_flops"]:
            chains[-1]["seen_flops"] += 1
            continue
        if LOCKUP.match(line) and chains:
            chains[-1]["seen_lockups"] += 1
            continue
        sys.exit(f"{path}:{number}: unexpected line: {line!r}")
    if [entry["chain"] for entry in chains] != list(range(16)):
        sys.exit(f"{path}: chains {[entry['chain'] for entry in chains]}, expected 0 to 15")
    for entry in chains:
        if entry["seen_flops"] != entry["flops"] or entry["seen_lockups"] != entry["lockups"]:
            sys.exit(f"{path}: chain {entry['chain']} lists {entry['seen_flops']} flops and "
                     f"{entry['seen_lockups']} lockups against {entry['flops']} and {entry['lockups']}")
        # Every SDFH stage inverts
        if entry["inversion"] != entry["flops"] % 2:
            sys.exit(f"{path}: chain {entry['chain']} inversion {entry['inversion']} "
                     f"does not follow from {entry['flops']} flops")
    return chains


def write_table(chains, path):
    lengths = ", ".join(str(entry["flops"]) for entry in chains)
    inversions = ", ".join(str(entry["inversion"]) for entry in chains)
    path.write_text(
        "// Chain lengths and inversions from the stitched layout\n"
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int LENGTH [{len(chains)}] = '{{{lengths}}};\n"
        f"localparam bit INVERSION [{len(chains)}] = '{{{inversions}}};\n"
    )


def write_models(kit, folder):
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v"))
    if len(sources) != 5:
        sys.exit(f"{kit}: expected five RVT model files, found {len(sources)}")
    written = []
    for source in sources:
        text = EDGE_PATH.sub(rf"\g<1>{OUTPUT_DELAY};", source.read_text())
        for suffix, threshold in THRESHOLDS.items():
            variant = text if suffix == "R" else PRIMITIVE.sub("", text).replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}")
            target = folder / source.name.replace("RVT", threshold)
            target.write_text(variant)
            written.append(target)
    return written


# Tap and other physical cells that the kit does not model have no ports
def write_physical(netlist, models, path):
    defined = set()
    for model in models:
        defined.update(MODULE.findall(model.read_text()))
    missing = sorted(set(PORTLESS.findall(netlist.read_text())) - defined)
    path.write_text("".join(f"module {name};\nendmodule\n" for name in missing))
    return missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", type=pathlib.Path, required=True)
    parser.add_argument("--kit-models", type=pathlib.Path, required=True)
    parser.add_argument("--macro-models", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--bench", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    chains = read_chains(arguments.chains)
    write_table(chains, arguments.out / "scan_chains.svh")
    models = write_models(arguments.kit_models, arguments.out)
    for path in [*arguments.macro_models, arguments.netlist, arguments.bench]:
        if not path.is_file():
            sys.exit(f"missing {path}")
    physical = arguments.out / "physical_cells.v"
    empty = write_physical(arguments.netlist, [*models, *arguments.macro_models], physical)
    files = [*models, physical, *arguments.macro_models, arguments.netlist, arguments.bench]
    (arguments.out / "files.f").write_text(
        f"+incdir+{arguments.out.resolve()}\n" + "".join(f"{path.resolve()}\n" for path in files)
    )
    print(f"scan flush: {len(chains)} chains, lengths {[entry['flops'] for entry in chains]}, "
          f"{sum(entry['lockups'] for entry in chains)} lockup latches, empty models for {empty}")


if __name__ == "__main__":
    main()
