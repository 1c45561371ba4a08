#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_lef_compare.py : LEF comparison on equal and altered abstracts
# -----------------------------------------------------------------------------

import re
import subprocess
import sys
import tempfile
from decimal import Decimal
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "lef_compare.py"
CASE_LEF = ROOT / "tests" / "cases" / "lef" / "galago_tile.lef"
TILE_LEF = ROOT / "build" / "galago_tile" / "views" / "galago_tile.lef"

# Routing pitch and the axis along which pins on each layer step
TRACKS = {"M3": (0, "0.036"), "M4": (1, "0.048"), "M5": (0, "0.048"), "M6": (1, "0.064")}


# =============================================================================
# Edits
# =============================================================================

def replace_once(text, pattern, replacement, flags=re.M):
    text, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        raise ValueError(f"'{pattern}' not found")
    return text


def pin_block(text, pin):
    match = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
    if match is None:
        raise ValueError(f"pin {pin} not found")
    return match


def edit_pin(text, pin, change):
    match = pin_block(text, pin)
    return text[:match.start()] + change(match.group()) + text[match.end():]


RECT = re.compile(r"LAYER (\w+) ;\s*RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;")


def move_one_track(block):
    match = RECT.search(block)
    if match is None or match.group(1) not in TRACKS:
        raise ValueError("no RECT on a known routing layer")
    axis, pitch = TRACKS[match.group(1)]
    values = [Decimal(value) for value in match.group(2, 3, 4, 5)]
    values[axis] += Decimal(pitch)
    values[axis + 2] += Decimal(pitch)
    return block[:match.start(2)] + " ".join(str(value) for value in values) + block[match.end(5):]


def reformat_numbers(block):
    """Trailing zeros, and a last figure below the 1 nm grid: the same shape."""
    match = RECT.search(block)
    if match is None:
        raise ValueError("no RECT")
    values = [f"{Decimal(value):.4f}" for value in match.group(2, 3, 4, 5)]
    values[3] += "4"
    return block[:match.start(2)] + " ".join(values) + block[match.end(5):]


def wider(text):
    return replace_once(text, r"^  SIZE ([\d.]+) BY",
                        lambda match: f"  SIZE {Decimal(match.group(1)) + Decimal('0.054')} BY")


def without_obs_layer(text, layer):
    return replace_once(text, rf"(^  OBS\n(?:.*\n)*?)    LAYER {layer} ;\n\s+RECT[^;]*;\n", r"\1")


def with_density(text):
    return replace_once(text, r"^  OBS$", "  DENSITY\n    LAYER M1 ;\n      RECT 0 0 10 10 50 ;\n  END\n  OBS")


# name, edit of the reference text (None: no file), exit code, text in the output
CASES = [
    ("same abstract",
     lambda text: text, 0, "PASS lef-compare"),
    ("act_credit with trailing zeros and a sub-grid figure",
     lambda text: edit_pin(text, "act_credit", reformat_numbers), 0, "PASS lef-compare"),
    ("act_credit one track over",
     lambda text: edit_pin(text, "act_credit", move_one_track), 1, "pin act_credit PORT: "),
    ("act_credit renamed",
     lambda text: edit_pin(text, "act_credit", lambda block: block.replace("act_credit", "act_credit_q")),
     1, "pin act_credit: only in reference"),
    ("act_credit as an input",
     lambda text: edit_pin(text, "act_credit", lambda block: block.replace("OUTPUT", "INPUT")),
     1, "pin act_credit DIRECTION: OUTPUT -> INPUT"),
    ("one site wider",
     wider, 1, "SIZE: 97.2 BY 145.8 -> 97.254 BY 145.8"),
    ("rst_n removed",
     lambda text: edit_pin(text, "rst_n", lambda block: ""), 1, "pin rst_n: only in reference"),
    ("OBS without M6",
     lambda text: without_obs_layer(text, "M6"), 1, "OBS layer M6: only in reference"),
    ("DENSITY in the macro",
     with_density, 2, "cannot parse 'DENSITY' in macro galago_tile"),
    ("empty file",
     lambda text: "", 2, "no MACRO found"),
    ("cut off inside the macro",
     lambda text: text[:len(text) // 2], 2, "unexpected end of file"),
    ("not a LEF",
     lambda text: "<html><body>404</body></html>\n", 2, "cannot parse '<html><body>404</body></html>'"),
    ("missing file",
     None, 2, "cannot read"),
]


# =============================================================================
# Runs
# =============================================================================

def run_case(reference, folder, number, case):
    name, edit, code, expected = case
    candidate = folder / f"case{number:02d}.lef"
    if edit is not None:
        try:
            candidate.write_text(edit(reference.read_text()))
        except ValueError as error:
            print(f"FAIL  {name}: cannot make the copy: {error}")
            return False

    result = subprocess.run([sys.executable, str(CHECK), str(reference), str(candidate)],
                            capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    last = lines[-1] if lines else ""
    verdict = "PASS" if code == 0 else "FAIL"
    good = (result.returncode == code and last.startswith(f"{verdict} lef-compare ")
            and expected in result.stdout)
    print(f"{'PASS' if good else 'FAIL'}  {name}: exit {result.returncode}")
    for line in dict.fromkeys([lines[0], last] if lines else []):
        print(f"      {line}")
    if not good:
        print(f"      expected exit {code} and '{expected}'")
        for line in (result.stdout + result.stderr).splitlines()[-12:]:
            print(f"      | {line}")
    return good


def main():
    references = [CASE_LEF]
    if TILE_LEF.is_file():
        references.append(TILE_LEF)
    else:
        print(f"{TILE_LEF.relative_to(ROOT)} not built, cases run on {CASE_LEF.relative_to(ROOT)} only")

    results = []
    with tempfile.TemporaryDirectory(prefix="lef_compare_") as folder:
        for reference in references:
            print(f"# {reference.relative_to(ROOT)}")
            for number, case in enumerate(CASES):
                results.append(run_case(reference, Path(folder), number, case))

    passed = sum(results)
    print(f"test_lef_compare: {passed} of {len(results)} cases as expected")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
