#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# top_scan_shift_check.py : shift simulation through the top's own chains
# ----------------------------------------------------------------------------
"""Simulate a scan shift through the top's own three chains of a routed
galago_pea netlist, with the tiles as stubs, and compare each scan_out with
the pattern shifted in, one chain length later. The tiles' chains are
covered by the tile's own check."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import scan_shift_check as tile_check

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan_top" / "top_scan_shift_tb.sv"
STUB = ROOT / "tests" / "scan_top" / "galago_tile_stub.sv"

CHAIN_LINE = re.compile(r"^chain\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s+(\w+)$")
TILE = re.compile(r"^\s*galago_tile\s+\S+\s*\(", re.MULTILINE)
CLOCKS = ("clk", "clk", "hclk")
SPARE_FLOP_NAME = re.compile(r"^\s*SDF\w+_ASAP7_75t_(?:L|SL|R)\s+(spare_c\d+_\S+)\s*\(", re.MULTILINE)


def read_chains(path, tiles):
    """Chain lengths in port order, after the tile chains."""
    if not path.is_file():
        raise tile_check.CheckError(f"chain record {path} missing")
    chains = {}
    for line in path.read_text().splitlines():
        if not line.startswith("chain"):
            continue
        match = CHAIN_LINE.match(line.strip())
        if not match:
            raise tile_check.CheckError(f"unparsed line in {path}: {line}")
        chain, port_in, port_out, length = (int(value) for value in match.groups()[:4])
        if not chain == port_in == port_out:
            raise tile_check.CheckError(f"{path}: chain {chain} runs from scan_in[{port_in}] "
                                        f"to scan_out[{port_out}]")
        chains[chain] = (length, match.group(5))
    expected = [2 * tiles + offset for offset in range(len(CLOCKS))]
    if sorted(chains) != expected:
        raise tile_check.CheckError(f"{path} lists chains {sorted(chains)}, expected {expected}")
    for chain, clock in zip(expected, CLOCKS):
        if chains[chain][1] != clock:
            raise tile_check.CheckError(f"chain {chain} is on {chains[chain][1]}, expected {clock}")
    return [chains[chain][0] for chain in expected]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--bits", type=int, default=128)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        if not args.netlist.is_file():
            raise tile_check.CheckError(f"netlist {args.netlist} missing")
        netlist = args.netlist.read_text()
        tiles = len(TILE.findall(netlist))
        if not 6 <= tiles <= 12:
            raise tile_check.CheckError(f"netlist holds {tiles} tiles, expected 6 to 12")
        lengths = read_chains(args.chains, tiles)
        masters = tile_check.INSTANCE.findall(netlist)

        # A spare flop that a fix has put on a chain counts with the chains
        chained = {line.strip() for line in args.chains.read_text().splitlines() if line.startswith(" ")}
        spares = SPARE_FLOP_NAME.findall(netlist)
        spare_flops = sum(1 for name in spares if name not in chained)
        scan_flops = sum(1 for master in masters if master.startswith("SDF")) - spare_flops
        if scan_flops != sum(lengths):
            raise tile_check.CheckError(f"netlist holds {scan_flops} scan flops, the chains {sum(lengths)}")
        print(f"{scan_flops} scan flops on {len(lengths)} chains, {spare_flops} spare flops apart")

        kit = os.environ.get("ASAP7_DIR") or \
            Path(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
        models = tile_check.write_models(kit, set(masters), args.work / "cells")

        file_list = args.work / "files.f"
        file_list.write_text("\n".join(str(path.resolve()) for path in
                                       models + [STUB, args.netlist, BENCH]) + "\n")
        plusargs = [f"+length{index}={length}" for index, length in enumerate(lengths)]
        plusargs += [f"+bits={args.bits}", f"+seed={args.seed}"]
        print(f"top_scan_shift_check: {args.netlist}, {tiles} tiles, chains of "
              f"{', '.join(str(length) for length in lengths)} flops, {args.bits} bits each")
        environment = dict(os.environ, SCAN_BENCH_TOP="top_scan_shift_tb",
                           SCAN_BENCH_PARAMETERS=f"N_TILES={tiles}")
        run = subprocess.run([str(tile_check.SIMULATOR), str(file_list.resolve())] + plusargs,
                             cwd=args.work, capture_output=True, text=True, env=environment)
        (args.work / "simulation.log").write_text(run.stdout + run.stderr)
    except tile_check.CheckError as error:
        print(f"FAIL top_scan_shift_check: {error}")
        return 1

    output = run.stdout + run.stderr
    for line in output.splitlines():
        if line.startswith("SCAN"):
            print(line)
    results = {int(chain): (int(length), int(compared), int(mismatches))
               for chain, length, compared, mismatches in tile_check.RESULT.findall(output)}
    faults = []
    if run.returncode != 0:
        faults.append(f"simulator exit {run.returncode}")
    for index, length in enumerate(lengths):
        chain = 2 * tiles + index
        if chain not in results:
            faults.append(f"chain {chain} not reported")
            continue
        seen_length, compared, mismatches = results[chain]
        if seen_length != length or compared != args.bits or mismatches != 0:
            faults.append(f"chain {chain}: {compared} of {args.bits} bits compared, {mismatches} wrong")
    if "SCAN PASS" not in output:
        faults.append("no SCAN PASS line")
    if faults:
        print(f"FAIL top_scan_shift_check: {'; '.join(faults)} ({args.work / 'simulation.log'})")
        return 1
    print(f"PASS top_scan_shift_check: {len(lengths)} chains shift {args.bits} bits without a mismatch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
