#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_check.py : shift simulation through every scan chain
# ----------------------------------------------------------------------------
"""Simulate a scan shift through both chains of a routed galago_tile
netlist and compare scan_out with the pattern shifted in, one chain length
later. Chain lengths come from the stitch record of the layout flow."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
SIMULATOR = ROOT / "tools" / "scan_shift.sh"

CHAIN_LINE = re.compile(r"^chain\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)$")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|SL|R))\s+\S+\s*\(", re.MULTILINE)
# Spare flops stand outside the chains until an ECO uses them
SPARE_FLOP = re.compile(r"^\s*SDF\w+_ASAP7_75t_(?:L|SL|R)\s+spare_c\d+_\S+\s*\(", re.MULTILINE)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
RESULT = re.compile(r"SCAN chain (\d+) length (\d+) compared (\d+) mismatches (\d+)")

# The kit's models are written for RVT; the other Vt share their function
MODEL_VTS = ("L", "SL")


class CheckError(Exception):
    pass


def read_chains(path):
    if not path.is_file():
        raise CheckError(f"chain record {path} missing")
    lengths = {}
    for line in path.read_text().splitlines():
        if not line.startswith("chain"):
            continue
        match = CHAIN_LINE.match(line.strip())
        if not match:
            raise CheckError(f"unparsed line in {path}: {line}")
        chain, port_in, port_out, length = (int(value) for value in match.groups())
        if not chain == port_in == port_out:
            raise CheckError(f"{path}: chain {chain} runs from scan_in[{port_in}] to scan_out[{port_out}]")
        lengths[chain] = length
    if sorted(lengths) != [0, 1]:
        raise CheckError(f"{path} lists chains {sorted(lengths)}, expected 0 and 1")
    return lengths


def write_models(kit, used, folder):
    """Copies of the kit's cell models under the netlist's Vt names."""
    model_dir = Path(kit) / "verilog" / "stdcell"
    sources = sorted(model_dir.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        raise CheckError(f"no cell models in {model_dir}")
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    defined = set()
    for source in sources:
        text = source.read_text()
        for vt in MODEL_VTS:
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)
            target = folder / f"{source.stem}_{vt}.v"
            target.write_text(renamed)
            written.append(target)
            defined.update(MODULE.findall(renamed))
    missing = sorted(used - defined)
    if missing:
        raise CheckError(f"{len(missing)} cells have no model: {', '.join(missing[:8])}")
    return written


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--bits", type=int, default=128)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        lengths = read_chains(args.chains)
        if not args.netlist.is_file():
            raise CheckError(f"netlist {args.netlist} missing")
        netlist = args.netlist.read_text()
        masters = INSTANCE.findall(netlist)
        used = set(masters)
        spare_flops = len(SPARE_FLOP.findall(netlist))
        scan_flops = sum(1 for master in masters if master.startswith("SDF")) - spare_flops
        if scan_flops != sum(lengths.values()):
            raise CheckError(f"netlist holds {scan_flops} scan flops, the chains {sum(lengths.values())}")
        print(f"{scan_flops} scan flops on {len(lengths)} chains, {spare_flops} spare flops apart")

        kit = os.environ.get("ASAP7_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
        models = write_models(kit, used, args.work / "cells")

        file_list = args.work / "files.f"
        file_list.write_text("\n".join(str(path.resolve()) for path in
                                       models + [args.netlist, BENCH]) + "\n")
        plusargs = [f"+length0={lengths[0]}", f"+length1={lengths[1]}",
                    f"+bits={args.bits}", f"+seed={args.seed}"]
        print(f"scan_shift_check: {args.netlist}, chains of {lengths[0]} and {lengths[1]} flops, "
              f"{args.bits} bits each")
        run = subprocess.run([str(SIMULATOR), str(file_list.resolve())] + plusargs,
                             cwd=args.work, capture_output=True, text=True)
        (args.work / "simulation.log").write_text(run.stdout + run.stderr)
    except CheckError as error:
        print(f"FAIL scan_shift_check: {error}")
        return 1

    output = run.stdout + run.stderr
    for line in output.splitlines():
        if line.startswith("SCAN"):
            print(line)
    results = {int(chain): (int(length), int(compared), int(mismatches))
               for chain, length, compared, mismatches in RESULT.findall(output)}
    faults = []
    if run.returncode != 0:
        faults.append(f"simulator exit {run.returncode}")
    for chain, length in lengths.items():
        if chain not in results:
            faults.append(f"chain {chain} not reported")
            continue
        seen_length, compared, mismatches = results[chain]
        if seen_length != length or compared != args.bits or mismatches != 0:
            faults.append(f"chain {chain}: {compared} of {args.bits} bits compared, {mismatches} wrong")
    if "SCAN PASS" not in output:
        faults.append("no SCAN PASS line")
    if faults:
        print(f"FAIL scan_shift_check: {'; '.join(faults)} ({args.work / 'simulation.log'})")
        return 1
    print(f"PASS scan_shift_check: {len(lengths)} chains shift {args.bits} bits without a mismatch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
