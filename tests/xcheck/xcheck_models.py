#!/usr/bin/env python3
# ============================================================
# xcheck_models.py  Cell models and file list for netlists
# ============================================================

import argparse
import pathlib
import re
import sys

THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PRIMITIVE = re.compile(r"^`ifdef _udp_def_.*?^`endif\n", re.S | re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\((\s*\)\s*;)?", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


# The kit models only the RVT cells, so LVT and SLVT models are renamed copies
def write_models(kit, folder):
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v"))
    if len(sources) != 5:
        sys.exit(f"{kit}: expected five RVT model files, found {len(sources)}")
    written = []
    for source in sources:
        text = source.read_text()
        for suffix, threshold in THRESHOLDS.items():
            variant = text if suffix == "R" else PRIMITIVE.sub("", text).replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}")
            target = folder / source.name.replace("RVT", threshold)
            target.write_text(variant)
            written.append(target)
    return written


# Fill, decap and tap cells have no model; any other missing cell is an error
def write_physical(netlist, models, path):
    defined = set()
    for model in models:
        defined.update(MODULE.findall(model.read_text()))
    portless = set()
    connected = set()
    for cell, _, empty in INSTANCE.findall(netlist.read_text()):
        if cell in KEYWORDS:
            continue
        (portless if empty else connected).add(cell)
    unknown = sorted(connected - defined)
    if unknown:
        sys.exit(f"{netlist}: no model for {unknown}")
    missing = sorted(portless - defined)
    path.write_text("".join(f"module {name};\nendmodule\n" for name in missing))
    return missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit-models", type=pathlib.Path, required=True)
    parser.add_argument("--macro-models", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--bench", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    for path in [*arguments.macro_models, arguments.netlist, arguments.bench]:
        if not path.is_file():
            sys.exit(f"missing {path}")
    arguments.out.mkdir(parents=True, exist_ok=True)
    models = write_models(arguments.kit_models, arguments.out)
    physical = arguments.out / "physical_cells.v"
    empty = write_physical(arguments.netlist, [*models, *arguments.macro_models], physical)
    files = [*models, physical, *arguments.macro_models, arguments.netlist, arguments.bench]
    (arguments.out / "files.f").write_text("".join(f"{path.resolve()}\n" for path in files))
    print(f"xcheck models: {len(models)} model files, empty models for {empty}")


if __name__ == "__main__":
    main()
