#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# galago_model.py : reference and cycle model of galago_pea
# ----------------------------------------------------------------------------

import argparse
import csv
import os
import sys
import time
from collections import deque
from dataclasses import dataclass, field, replace
from multiprocessing import Pool

from galago_formats import KERNELS, VALUES
from galago_layers import (lane_stream, receive, reference_footprints, weight_stream,
                           workload_layer)
from galago_tile_model import COUNT_TO_TOP, OPERAND_TO_ISSUE, ModelError, Sizes, Tile

MACS_PER_TILE = KERNELS * VALUES

# A grant at cycle g is captured by the tile at g + 1, and its beat reaches
# the drain port register at g + 5.
GRANT_TO_TILE = 1
TILE_TO_PORT = 4

# Cycles without any handshake, issue, retire or drain beat before the run
# is declared stuck.
STUCK_CYCLES = 5000


@dataclass
class Result:
    cycles: int
    macs: int
    utilization: float
    ceiling: float
    beats: list
    direct: list
    latency: int
    max_skid: int
    tiles: list = field(repr=False)

    def sums(self, layer):
        """Footprint sums that a receiver adding every valid slot holds."""
        sums = receive(layer, [(tile, last, data) for _, tile, last, data in self.beats])
        for tile, (step, slot, kernel, tag, value) in self.direct:
            sums[tile, step, kernel].reshape(-1)[8 * tag + slot] += value
        return sums

    def beats_of(self, tile):
        return [(cycle, last, data) for cycle, number, last, data in self.beats if number == tile]

    def steps_of(self, tile):
        """Drain beats of one tile, split into steps at drain_last."""
        steps = [[]]
        for beat in self.beats_of(tile):
            steps[-1].append(beat)
            if beat[1]:
                steps.append([])
        if steps[-1]:
            raise ModelError("tile %d sent beats after its last drain_last" % tile)
        return steps[:-1]


def always_ready(cycle):
    return True


def simulate(layer, sizes=None, drain_ready=always_ready):
    sizes = sizes or Sizes()
    sizes.check()
    count = layer.tiles
    tiles = [Tile(index, layer, sizes) for index in range(count)]
    weights = weight_stream(layer)
    lanes = [lane_stream(layer, index) for index in range(count)]

    # top state
    act_credit = [sizes.lane_buffer] * count
    wgt_credit = [sizes.weight_buffer] * count
    lane_next = [0] * count
    weight_next = 0
    seen = [0] * count
    granted = [0] * count
    burst_tile = None
    burst_left = 0
    pointer = count - 1
    reserved = 0
    path = deque()
    beats = []
    max_skid = 0

    first_handshake = None
    first_lane0 = None
    progress = 0
    cycle = 0
    while True:

        # tiles
        for tile in tiles:
            sent = tile.step(cycle)
            if sent is not None:
                path.append((cycle + TILE_TO_PORT, tile.index) + sent)
            if tile.active:
                progress = cycle

        # drain merge
        for index, tile in enumerate(tiles):
            commits = tile.commits
            while commits and commits[0][0] + COUNT_TO_TOP <= cycle:
                seen[index] += commits.popleft()[1]
        if burst_left == 0:
            for offset in range(1, count + 1):
                candidate = (pointer + offset) % count
                if seen[candidate] > granted[candidate]:
                    burst_tile = candidate
                    burst_left = seen[candidate] - granted[candidate]
                    pointer = candidate
                    break
        if burst_left and reserved < sizes.skid:
            tiles[burst_tile].grants.append(cycle + GRANT_TO_TILE)
            granted[burst_tile] += 1
            burst_left -= 1
            reserved += 1

        # drain port
        if path and path[0][0] <= cycle and drain_ready(cycle):
            _, index, last, data = path.popleft()
            beats.append((cycle, index, last, data))
            reserved -= 1
            progress = cycle
        skid = sum(1 for entry in path if entry[0] - 1 <= cycle)
        if skid > sizes.skid:
            raise ModelError("drain skid overflow at cycle %d" % cycle)
        max_skid = max(max_skid, skid)

        # operand credits and handshakes
        for index, tile in enumerate(tiles):
            returns = tile.act_returns
            while returns and returns[0] <= cycle:
                returns.popleft()
                act_credit[index] += 1
            returns = tile.wgt_returns
            while returns and returns[0] <= cycle:
                returns.popleft()
                wgt_credit[index] += 1
        for index, tile in enumerate(tiles):
            if act_credit[index] and lane_next[index] < len(lanes[index]):
                tile.lane.append((cycle + OPERAND_TO_ISSUE, lanes[index][lane_next[index]]))
                lane_next[index] += 1
                act_credit[index] -= 1
                progress = cycle
                if first_handshake is None:
                    first_handshake = cycle
                if index == 0 and first_lane0 is None:
                    first_lane0 = cycle
        if weight_next < len(weights) and min(wgt_credit) > 0:
            beat, step_last = weights[weight_next]
            for index, tile in enumerate(tiles):
                tile.tuples.append((cycle + OPERAND_TO_ISSUE, beat, step_last))
                wgt_credit[index] -= 1
            weight_next += 1
            progress = cycle
            if first_handshake is None:
                first_handshake = cycle

        # layer done
        if (weight_next == len(weights) and not path and not burst_left
                and all(tile.steps_done == layer.steps for tile in tiles)):
            break
        if cycle - progress > STUCK_CYCLES:
            raise ModelError("no progress since cycle %d: %s" % (progress, stuck_state(tiles)))
        cycle += 1

    cycles = beats[-1][0] - first_handshake + 1
    macs = layer.nonzero_macs()
    ceiling = macs / (MACS_PER_TILE * count * max(len(lane) for lane in lanes))
    direct = [(tile.index, entry) for tile in tiles for entry in tile.direct]
    latency = tiles[0].first_update - first_lane0 if tiles[0].first_update is not None else None
    return Result(cycles, macs, macs / (MACS_PER_TILE * count * cycles), ceiling, beats,
                  direct, latency, max_skid, tiles)


def stuck_state(tiles):
    parts = []
    for tile in tiles:
        parts.append("tile %d flush %d queued %d slots %s lane %d tuples %d"
                     % (tile.index, tile.flush_state, tile.queued,
                        [len(queue) for queue in tile.slots], len(tile.lane), len(tile.tuples)))
    return "; ".join(parts)


# ============================================================================
# Workload and sweep
# ============================================================================

BASELINE = Sizes()

SWEEP = [
    ("baseline", BASELINE),
    ("bank hold 2", replace(BASELINE, credits=False, bank_queue=2)),
] + [
    ("bank credits %d" % depth, replace(BASELINE, bank_queue=depth))
    for depth in (3, 4, 5, 7, 8)
] + [
    ("slot queue %d" % depth, replace(BASELINE, slot_queue=depth)) for depth in (4, 16)
] + [
    ("weight buffer 8", replace(BASELINE, weight_buffer=8)),
    ("weight buffer 8, slot queue 4", replace(BASELINE, weight_buffer=8, slot_queue=4)),
    ("no eviction term", replace(BASELINE, evictions=False)),
    ("no chunk-flush term", replace(BASELINE, chunk_flushes=False)),
    ("neither term", replace(BASELINE, evictions=False, chunk_flushes=False)),
]


def run_case(arguments):
    label, sizes, seed = arguments
    layer = workload_layer(seed)
    start = time.process_time()
    result = simulate(layer, sizes)
    seconds = time.process_time() - start
    mismatches = int((result.sums(layer) != reference_footprints(layer)).sum())
    tiles = result.tiles
    return {
        "case": label,
        "scheme": "credits" if sizes.credits else "hold",
        "bank_queue": sizes.bank_queue,
        "slot_queue": sizes.slot_queue,
        "weight_buffer": sizes.weight_buffer,
        "lane_buffer": sizes.lane_buffer,
        "evictions": int(sizes.evictions),
        "chunk_flushes": int(sizes.chunk_flushes),
        "seed": seed,
        "cycles": result.cycles,
        "utilization_pct": round(100 * result.utilization, 2),
        "ceiling_pct": round(100 * result.ceiling, 2),
        "drain_beats": len(result.beats),
        "evicted_entries": sum(tile.evictions for tile in tiles),
        "max_slot_queue": max(tile.max_slot for tile in tiles),
        "max_bank_queue": max(tile.max_queue for tile in tiles),
        "max_skid": result.max_skid,
        "overflows": sum(tile.overflows for tile in tiles),
        "sum_mismatches": mismatches,
        "cpu_s": round(seconds, 1),
    }


def print_row(row):
    print("%-32s %6d cycles  %6.2f %%  ceiling %6.2f %%  beats %4d  evicted %5d  sums %s  (%.1f s)"
          % (row["case"], row["cycles"], row["utilization_pct"], row["ceiling_pct"],
             row["drain_beats"],
             row["evicted_entries"], "ok" if row["sum_mismatches"] == 0 else
             "%d wrong" % row["sum_mismatches"], row["cpu_s"]))


def main():
    parser = argparse.ArgumentParser(description="Galago-PEA reference and cycle model")
    parser.add_argument("--workload", action="store_true", help="run the sustained workload")
    parser.add_argument("--sweep", action="store_true", help="sweep the queue and buffer sizes")
    parser.add_argument("--seed", type=int, nargs="+", default=[1],
                        help="workload seeds; the sweep takes the first")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--csv", default=os.path.join(os.path.dirname(__file__), "..", "runs",
                                                      "model_sweep.csv"))
    arguments = parser.parse_args()
    if not (arguments.workload or arguments.sweep):
        parser.error("give --workload or --sweep")

    failed = False
    if arguments.workload:
        cases = [("workload, seed %d" % seed, BASELINE, seed) for seed in arguments.seed]
        with Pool(arguments.jobs) as pool:
            rows = pool.map(run_case, cases)
        for row in rows:
            print_row(row)
            failed |= row["sum_mismatches"] != 0 or row["overflows"] != 0
        print("FIGURE mac_utilization_pct %.2f" % rows[0]["utilization_pct"])
        if len(rows) > 1:
            figures = [row["utilization_pct"] for row in rows]
            print("seeds %d, utilization min %.2f %%, max %.2f %%"
                  % (len(rows), min(figures), max(figures)))

    if arguments.sweep:
        seed = arguments.seed[0]
        cases = [(label, sizes, seed) for label, sizes in SWEEP]
        with Pool(arguments.jobs) as pool:
            rows = pool.map(run_case, cases)
        for row in rows:
            print_row(row)
            failed |= row["sum_mismatches"] != 0
        with open(arguments.csv, "w", newline="") as handle:
            handle.write("# generated by python3 model/galago_model.py --sweep --seed %d\n"
                         % seed)
            fields = [name for name in rows[0] if name != "cpu_s"]
            writer = csv.DictWriter(handle, fieldnames=fields, extrasaction="ignore")
            writer.writeheader()
            writer.writerows(rows)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
