#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# route_gate.py : routed level's slack and router violations
# ----------------------------------------------------------------------------
import re
import sys
from pathlib import Path

STAGES = {
    "galago_tile": ("build/galago_tile", "6_route", "7_final"),
    "galago_pea":  ("build/galago_pea",  "6_eco",   "7_final"),
}


def flow_lines(log):
    if not log.is_file():
        raise SystemExit(f"FAIL  input  {log} is missing")
    return [line[len("FLOW: "):].split() for line in log.read_text().splitlines()
            if line.startswith("FLOW: ")]


def figure(lines, stage, key, log):
    for words in lines:
        if words and words[0] == stage and key in words:
            position = words.index(key)
            if position + 1 < len(words):
                try:
                    return float(words[position + 1])
                except ValueError:
                    break
    raise SystemExit(f"FAIL  input  {log} gives no '{stage} {key}' figure")


def main():
    arguments = sys.argv[1:]
    grade = None
    if len(arguments) == 3 and arguments[1] == "--grade":
        grade = arguments[2]
        arguments = arguments[:1]
    if len(arguments) != 1 or arguments[0] not in STAGES:
        raise SystemExit(f"usage: route_gate.py {{{'|'.join(STAGES)}}} [--grade GRADE]")
    level = arguments[0]
    folder, route_stage, final_stage = STAGES[level]
    if grade:
        folder = str(Path("build") / grade / Path(folder).name)
    route_log = Path(folder) / f"{route_stage}.log"
    final_log = Path(folder) / f"{final_stage}.log"
    route = flow_lines(route_log)
    final = flow_lines(final_log)

    # Limits: no negative slack and no router marker
    items = [
        ("router violations", figure(route, route_stage, "drc_markers", route_log), "== 0"),
        ("setup WNS (ps)", figure(final, final_stage, "wns_ps", final_log), ">= 0"),
        ("setup TNS (ps)", figure(final, final_stage, "tns_ps", final_log), ">= 0"),
        ("hold WNS (ps)", figure(final, final_stage, "hold_ps", final_log), ">= 0"),
        ("unrouted nets", figure(final, final_stage, "unrouted_nets", final_log), "== 0"),
        ("unconnected supply pins", figure(final, final_stage, "unconnected_supply_pins", final_log), "== 0"),
    ]
    failed = 0
    for name, value, rule in items:
        good = value == 0 if rule == "== 0" else value >= 0
        failed += not good
        print(f"{'PASS' if good else 'FAIL'}  {level} {name:<24} {value:>10.1f}  {rule}")
    print(f"route_gate {level}: {len(items) - failed} PASS, {failed} FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
