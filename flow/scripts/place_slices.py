#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# place_slices.py : bit-ordered slices of the tile's datapath registers
# -----------------------------------------------------------------------------
"""Place the multiplier output, bank queue head and bank entry registers of
galago_tile in bit-ordered slices, and write the placement as Tcl.

The input is the register dump of flow/galago_tile/place.tcl. Every placed
register is marked FIRM, so that the placer and the legalizer keep it.
"""

import argparse
import math
import re
import sys
from collections import defaultdict

KERNELS = 4
VALUES = 4
SLOTS = 8
BANK_ENTRIES = 4
SUM_BITS = 24
PRODUCT_BITS = 16
TAG_BITS = 3

# =============================================================================
# Register groups
# =============================================================================
# Each pattern is matched against the register's name with escapes and the
# synthesis suffix removed, and '/' read as '.'. The groups give the slice and
# the bit, and a packed two-dimensional register may come flattened.
INDEX = r"[\[_](\d+)\]?"

MULTIPLIER_PATTERNS = {
    "product": re.compile(r"u_mul\w*\.product_q(?:_reg)?" + INDEX + r"(?:" + INDEX + r")?$"),
    "tag":     re.compile(r"u_mul\w*\.product_tag_q(?:_reg)?" + INDEX + r"(?:" + INDEX + r")?$"),
    "bank":    re.compile(r"u_mul\w*\.product_bank_q(?:_reg)?" + INDEX + r"(?:" + INDEX + r")?$"),
    "valid":   re.compile(r"u_mul\w*\.product_valid_q(?:_reg)?" + INDEX + r"$"),
}

HEAD_PATTERNS = {
    "product": re.compile(r"head_product_q(?:_reg)?" + INDEX + r"$"),
    "tag":     re.compile(r"head_tag_q(?:_reg)?" + INDEX + r"$"),
    "hit":     re.compile(r"head_hit_q(?:_reg)?" + INDEX + r"$"),
}

ENTRY_PATTERNS = {
    "sum":   re.compile(r"g_entry[\[_](\d+)\]?\.entry_sum_q(?:_reg)?" + INDEX + r"$"),
    "tag":   re.compile(r"g_entry[\[_](\d+)\]?\.entry_tag_q(?:_reg)?" + INDEX + r"$"),
    "valid": re.compile(r"g_entry[\[_](\d+)\]?\.entry_valid_q(?:_reg)?$"),
}

# Crossbar k, queue j feeds bank 8k + j
CROSSBAR_QUEUE = re.compile(r"crossbar\w*?(?:[\[_](\d+)\]?)?\..*?g_queue[\[_](\d+)\]?\.u_queue\.")
KERNEL_INDEX = re.compile(r"(?:g_kernel|g_crossbar|u_crossbar)[\[_](\d+)\]?")
BANK_INDEX = re.compile(r"(?:g_bank|u_bank|g_acc_bank)[\[_](\d+)\]?(?:[\[_.](\d+)\]?)?")

# Logical rows of a bank slice, bit 0 at the bottom. The head column uses
# the rows of the entry fields that it meets in the read-modify-write.
ENTRY_ROWS = {"sum": 0, "tag": SUM_BITS, "valid": SUM_BITS + TAG_BITS}
HEAD_ROWS = {"product": 0, "hit": PRODUCT_BITS, "tag": SUM_BITS}
BANK_ROWS = SUM_BITS + TAG_BITS + 1

# Logical rows of a multiplier slice
MULTIPLIER_ROWS = {"product": 0, "tag": PRODUCT_BITS, "bank": PRODUCT_BITS + TAG_BITS,
                   "valid": PRODUCT_BITS + 2 * TAG_BITS}
PRODUCT_ROWS = PRODUCT_BITS + 2 * TAG_BITS + 1


def plain_name(name):
    """Name without escapes and without the synthesis suffix ($_DFF_P_)."""
    return re.sub(r"\$.*$", "", name.replace("\\", "").replace("/", "."))


def flat_index(first, second, inner):
    """Slice and bit of a packed two-dimensional register."""
    if second is None:
        return int(first) // inner, int(first) % inner
    return int(first), int(second)


# =============================================================================
# Dump of the floorplan and registers
# =============================================================================
class Floorplan:
    def __init__(self, path):
        self.rows = []
        self.blocked = defaultdict(list)
        self.registers = {}
        self.core = None
        self.site = None
        with open(path) as dump:
            for number, line in enumerate(dump, 1):
                words = line.split()
                if not words:
                    continue
                kind = words[0]
                if kind == "core":
                    self.core = [float(value) for value in words[1:5]]
                elif kind == "site":
                    self.site = (float(words[1]), float(words[2]))
                elif kind == "row":
                    self.rows.append((float(words[1]), words[2], float(words[3]), float(words[4])))
                elif kind == "fixed":
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    self.blocked[round(y0, 3)].append((x0, x1))
                elif kind == "register":
                    self.registers[words[1]] = float(words[3])
                else:
                    sys.exit(f"place_slices: {path}:{number}: unknown line '{line.strip()}'")
        if self.core is None or self.site is None or not self.rows:
            sys.exit(f"place_slices: {path} lacks the core, site or rows")
        self.rows.sort()
        self.row_height = self.site[1]

    def row_index(self, y):
        return min(range(len(self.rows)), key=lambda index: abs(self.rows[index][0] - y))

    def snap_x(self, x):
        origin = self.core[0]
        return origin + round((x - origin) / self.site[0]) * self.site[0]


class Placer:
    """Puts cells on free sites of a row, near a wanted x."""

    def __init__(self, floorplan):
        self.floorplan = floorplan
        self.used = defaultdict(list)
        for y, spans in floorplan.blocked.items():
            self.used[y].extend(spans)
        self.placements = []

    def free(self, y, x0, x1):
        return all(x1 <= a + 1e-6 or x0 >= b - 1e-6 for a, b in self.used[y])

    def place(self, name, width, row, x, low, high):
        y, orient, row_x0, row_x1 = self.floorplan.rows[row]
        key = round(y, 3)
        step = self.floorplan.site[0]
        start = self.floorplan.snap_x(x)
        for shift in range(0, int((high - low) / step) + 1):
            for candidate in (start + shift * step, start - shift * step):
                left = max(low, row_x0)
                right = min(high, row_x1)
                if candidate < left - 1e-6 or candidate + width > right + 1e-6:
                    continue
                if self.free(key, candidate, candidate + width):
                    self.used[key].append((candidate, candidate + width))
                    self.placements.append((name, candidate, y, orient))
                    return
        sys.exit(f"place_slices: no free site for {name} near x {x:.3f} in row {row}")


# =============================================================================
# Groups
# =============================================================================
def collect(floorplan):
    multiplier = defaultdict(dict)
    heads = defaultdict(dict)
    entries = defaultdict(dict)
    for name in floorplan.registers:
        plain = plain_name(name)

        for field, pattern in MULTIPLIER_PATTERNS.items():
            match = pattern.search(plain)
            if match:
                if field == "valid":
                    product, bit = int(match.group(1)), 0
                else:
                    inner = PRODUCT_BITS if field == "product" else TAG_BITS
                    product, bit = flat_index(match.group(1), match.group(2), inner)
                multiplier[product][MULTIPLIER_ROWS[field] + bit] = name
                break

        queue = CROSSBAR_QUEUE.search(plain)
        if queue:
            kernel = queue.group(1)
            if kernel is None:
                kernel_match = KERNEL_INDEX.search(plain)
                kernel = kernel_match.group(1) if kernel_match else None
            if kernel is None:
                sys.exit(f"place_slices: no kernel index in {plain}")
            bank = SLOTS * int(kernel) + int(queue.group(2))
            for field, pattern in HEAD_PATTERNS.items():
                match = pattern.search(plain)
                if match:
                    heads[bank][HEAD_ROWS[field] + int(match.group(1))] = name
                    break

        for field, pattern in ENTRY_PATTERNS.items():
            match = pattern.search(plain)
            if match:
                bank_match = BANK_INDEX.search(plain)
                if not bank_match:
                    sys.exit(f"place_slices: no bank index in {plain}")
                bank = int(bank_match.group(1))
                if bank_match.group(2) is not None:
                    bank = SLOTS * bank + int(bank_match.group(2))
                entry = int(match.group(1))
                bit = int(match.group(2)) if field != "valid" else 0
                entries[(bank, entry)][ENTRY_ROWS[field] + bit] = name
                break

    return multiplier, heads, entries


def check_group(label, groups, slices, bits):
    """Every slice of a group must be present and full."""
    if not groups:
        sys.exit(f"place_slices: group '{label}' matches no register")
    missing = [key for key in slices if key not in groups]
    if missing:
        sys.exit(f"place_slices: group '{label}' lacks slices {missing[:8]}")
    short = [key for key in slices if len(groups[key]) < bits]
    if short:
        key = short[0]
        sys.exit(f"place_slices: group '{label}' slice {key} has {len(groups[key])} of {bits} bits")


# =============================================================================
# Slices
# =============================================================================
def place_column(placer, floorplan, column, x, low, high, row_first, row_count, logical_rows):
    """Spread one slice over row_count rows, bit order upwards. A slice with
    more bits than rows folds into a second column to its east."""
    folds = math.ceil(logical_rows / row_count)
    per_fold = math.ceil(logical_rows / folds)
    width = max(floorplan.registers[name] for name in column.values())
    for logical, name in sorted(column.items()):
        fold, position = divmod(logical, per_fold)
        row = row_first + (position * row_count) // per_fold
        placer.place(name, floorplan.registers[name], row,
                     x + fold * (width + floorplan.site[0]), low, high)


def region_box(floorplan, fractions):
    x0, y0, x1, y1 = floorplan.core
    fx0, fy0, fx1, fy1 = fractions
    return (x0 + fx0 * (x1 - x0), y0 + fy0 * (y1 - y0),
            x0 + fx1 * (x1 - x0), y0 + fy1 * (y1 - y0))


def rows_within(floorplan, y0, y1):
    first = next(index for index, row in enumerate(floorplan.rows) if row[0] >= y0 - 1e-6)
    last = max(index for index, row in enumerate(floorplan.rows)
               if row[0] + floorplan.row_height <= y1 + 1e-6)
    return first, last - first + 1


def place_multipliers(placer, floorplan, multiplier, box):
    # Four kernel bands from south to north, the four values of a kernel side
    # by side, so that each kernel's products leave towards its bank column.
    x0, y0, x1, y1 = box
    band_height = (y1 - y0) / KERNELS
    column_width = (x1 - x0) / VALUES
    for kernel in range(KERNELS):
        first, count = rows_within(floorplan, y0 + kernel * band_height,
                                   y0 + (kernel + 1) * band_height)
        for value in range(VALUES):
            low = x0 + value * column_width
            place_column(placer, floorplan, multiplier[VALUES * kernel + value],
                         low + 0.2 * column_width, low, low + column_width,
                         first, count, PRODUCT_ROWS)


def place_banks(placer, floorplan, heads, entries, box):
    # Kernel columns from west to east, banks 0 to 7 of a kernel from south to
    # north. Inside a bank the head slice is on the west, facing the crossbar,
    # and the four entry slices follow.
    x0, y0, x1, y1 = box
    column_width = (x1 - x0) / KERNELS
    bank_height = (y1 - y0) / SLOTS
    pitch = column_width / (BANK_ENTRIES + 1)
    for kernel in range(KERNELS):
        for slot in range(SLOTS):
            bank = SLOTS * kernel + slot
            first, count = rows_within(floorplan, y0 + slot * bank_height,
                                       y0 + (slot + 1) * bank_height)
            left = x0 + kernel * column_width
            place_column(placer, floorplan, heads[bank], left + 0.1 * pitch,
                         left, left + pitch, first, count, BANK_ROWS)
            for entry in range(BANK_ENTRIES):
                low = left + (entry + 1) * pitch
                place_column(placer, floorplan, entries[(bank, entry)], low + 0.1 * pitch,
                             low, low + pitch, first, count, BANK_ROWS)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("dump", help="register and floorplan dump of place.tcl")
    parser.add_argument("output", help="Tcl file of place_inst commands")
    parser.add_argument("--multiplier-region", nargs=4, type=float, required=True,
                        metavar=("X0", "Y0", "X1", "Y1"), help="fractions of the core")
    parser.add_argument("--bank-region", nargs=4, type=float, required=True,
                        metavar=("X0", "Y0", "X1", "Y1"), help="fractions of the core")
    arguments = parser.parse_args()

    floorplan = Floorplan(arguments.dump)
    multiplier, heads, entries = collect(floorplan)

    products = range(KERNELS * VALUES)
    banks = range(KERNELS * SLOTS)
    check_group("multiplier output", multiplier, products, PRODUCT_ROWS)
    check_group("bank queue head", heads, banks, PRODUCT_BITS + BANK_ENTRIES + TAG_BITS)
    check_group("bank entry", entries,
                [(bank, entry) for bank in banks for entry in range(BANK_ENTRIES)], BANK_ROWS)

    placer = Placer(floorplan)
    place_multipliers(placer, floorplan, multiplier,
                      region_box(floorplan, arguments.multiplier_region))
    place_banks(placer, floorplan, heads, entries,
                region_box(floorplan, arguments.bank_region))

    bank_registers = [name for column in list(heads.values()) + list(entries.values())
                      for name in column.values()]
    with open(arguments.output, "w") as tcl:
        tcl.write("# Generated by flow/scripts/place_slices.py from the register dump\n")
        for name, x, y, orient in placer.placements:
            tcl.write(f"place_inst -name {{{name}}} -location {{{x:.3f} {y:.3f}}} "
                      f"-orientation {orient} -status FIRM\n")
        tcl.write("set slice_bank_registers {\n")
        for name in bank_registers:
            tcl.write(f"  {{{name}}}\n")
        tcl.write("}\n")

    counts = (len(multiplier) * PRODUCT_ROWS, sum(len(column) for column in heads.values()),
              sum(len(column) for column in entries.values()))
    print(f"place_slices: {len(placer.placements)} registers placed "
          f"(multiplier {counts[0]}, head {counts[1]}, entry {counts[2]})")


if __name__ == "__main__":
    main()
