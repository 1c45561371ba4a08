#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# lef_compare.py : drop-in equality of two LEF abstracts
# -----------------------------------------------------------------------------
"""Compare a candidate LEF abstract with a reference one.

    lef_compare.py REFERENCE.lef CANDIDATE.lef

Exit 0 when equal, 1 on differences, 2 when either file cannot be read.
"""

import re
import sys
from decimal import Decimal, InvalidOperation, ROUND_HALF_EVEN

GRID = Decimal("0.001")
SHOWN = 20

TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')

# Library statements that end at ';', and those that run to END <keyword>
LIBRARY_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                      "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK", "NOWIREEXTENSIONATPIN"}
LIBRARY_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS"}
NAMED_BLOCKS = {"SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"}

# Macro and pin statements read but not compared. Antenna figures follow the
# routing near each pin, so they differ between grades without breaking the
# drop-in.
MACRO_IGNORED = {"PROPERTY", "SOURCE", "EEQ", "LEQ", "FIXEDMASK"}
PIN_IGNORED = {"SHAPE", "PROPERTY", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
               "GROUNDSENSITIVITY"}


class LefError(Exception):
    pass


# =============================================================================
# Reading
# =============================================================================

class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        try:
            with open(path, encoding="utf-8", errors="replace") as handle:
                for number, line in enumerate(handle, 1):
                    for match in TOKEN.finditer(line):
                        if match.group().startswith("#"):
                            break
                        self.items.append((match.group(), number))
        except OSError as error:
            raise LefError(f"cannot read {path}: {error.strerror}")
        self.position = 0

    def more(self):
        return self.position < len(self.items)

    def line(self):
        return self.items[min(self.position, len(self.items) - 1)][1] if self.items else 0

    def fail(self, message):
        raise LefError(f"{self.path} line {self.line()}: {message}")

    def peek(self):
        return self.items[self.position][0] if self.more() else None

    def take(self):
        if not self.more():
            raise LefError(f"{self.path}: unexpected end of file")
        self.position += 1
        return self.items[self.position - 1][0]

    def statement(self):
        """The tokens up to the next ';', which is consumed."""
        words = []
        while (word := self.take()) != ";":
            words.append(word)
        return words

    def skip_to_end(self, name):
        while True:
            if self.take() == "END" and self.peek() == name:
                self.take()
                return


def grid(text, tokens):
    try:
        return int((Decimal(text) / GRID).quantize(Decimal(1), rounding=ROUND_HALF_EVEN))
    except InvalidOperation:
        tokens.fail(f"expected a number, found '{text}'")


def microns(value):
    text = f"{Decimal(value) * GRID:f}"
    return text.rstrip("0").rstrip(".") if "." in text else text


def numbers(words, tokens, count=None):
    if count is not None and len(words) != count:
        tokens.fail(f"expected {count} numbers, found '{' '.join(words)}'")
    return tuple(grid(word, tokens) for word in words)


def shape(kind, words, tokens):
    mask = ()
    if words[:1] == ["MASK"]:
        mask, words = ("MASK", words[1]), words[2:]
    if kind == "RECT":
        x1, y1, x2, y2 = numbers(words, tokens, 4)
        points = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    else:
        if len(words) < 6 or len(words) % 2:
            tokens.fail(f"POLYGON with {len(words)} coordinates")
        points = numbers(words, tokens)
    return (kind,) + mask + points


def geometry(tokens, section):
    """Shapes of a PORT or OBS, as a set of (layer, shape), up to its END."""
    shapes = set()
    layer = None
    while True:
        keyword = tokens.take()
        if keyword == "END":
            return shapes
        words = tokens.statement()
        if keyword == "LAYER":
            if not words:
                tokens.fail(f"LAYER without a name in {section}")
            layer = words[0]
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                tokens.fail(f"{keyword} before any LAYER in {section}")
            shapes.add((layer, shape(keyword, words, tokens)))
        elif keyword in ("WIDTH", "CLASS"):
            continue
        else:
            tokens.fail(f"cannot parse '{keyword}' in {section}")


def read_pin(tokens, name):
    pin = {"DIRECTION": None, "USE": None, "ports": 0, "shapes": set()}
    while True:
        keyword = tokens.take()
        if keyword == "END":
            if tokens.take() != name:
                tokens.fail(f"END of pin {name} names another pin")
            return pin
        if keyword == "PORT":
            pin["ports"] += 1
            pin["shapes"] |= geometry(tokens, f"pin {name}")
        elif keyword in ("DIRECTION", "USE"):
            pin[keyword] = " ".join(tokens.statement())
        elif keyword in PIN_IGNORED or keyword.startswith("ANTENNA"):
            tokens.statement()
        else:
            tokens.fail(f"cannot parse '{keyword}' in pin {name}")


def read_macro(tokens, name):
    macro = {"name": name, "CLASS": None, "FOREIGN": None, "ORIGIN": "0 0", "SIZE": None,
             "SYMMETRY": None, "SITE": None, "pins": {}, "obs": set()}
    while True:
        keyword = tokens.take()
        if keyword == "END":
            if tokens.take() != name:
                tokens.fail(f"END of macro {name} names another macro")
            return macro
        if keyword == "PIN":
            pin = tokens.take()
            if pin in macro["pins"]:
                tokens.fail(f"pin {pin} defined twice")
            macro["pins"][pin] = read_pin(tokens, pin)
        elif keyword == "OBS":
            macro["obs"] |= geometry(tokens, "OBS")
        elif keyword == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                tokens.fail(f"cannot parse SIZE {' '.join(words)}")
            macro["SIZE"] = " BY ".join(microns(value) for value in numbers(words[::2], tokens))
        elif keyword == "ORIGIN":
            macro["ORIGIN"] = " ".join(microns(value) for value in numbers(tokens.statement(), tokens, 2))
        elif keyword == "SYMMETRY":
            macro["SYMMETRY"] = " ".join(sorted(tokens.statement()))
        elif keyword in ("CLASS", "FOREIGN", "SITE"):
            words = tokens.statement()
            if keyword == "FOREIGN" and len(words) >= 3:
                words[1:3] = [microns(value) for value in numbers(words[1:3], tokens)]
            macro[keyword] = " ".join(words)
        elif keyword in MACRO_IGNORED:
            tokens.statement()
        else:
            tokens.fail(f"cannot parse '{keyword}' in macro {name}")


def read_lef(path):
    tokens = Tokens(path)
    macros = {}
    while tokens.more():
        keyword = tokens.take()
        if keyword == "MACRO":
            name = tokens.take()
            if name in macros:
                tokens.fail(f"macro {name} defined twice")
            macros[name] = read_macro(tokens, name)
        elif keyword == "END" and tokens.peek() == "LIBRARY":
            break
        elif keyword in LIBRARY_STATEMENTS:
            tokens.statement()
        elif keyword in LIBRARY_BLOCKS:
            tokens.skip_to_end(keyword)
        elif keyword in NAMED_BLOCKS:
            tokens.skip_to_end(tokens.take())
        else:
            tokens.fail(f"cannot parse '{keyword}'")
    if not macros:
        raise LefError(f"{path}: no MACRO found")
    return macros


# =============================================================================
# Comparison
# =============================================================================

def shape_text(item):
    layer, (kind, *rest) = item
    return f"{layer} {kind} " + " ".join(value if isinstance(value, str) else microns(value) for value in rest)


def shape_differences(where, reference, candidate):
    missing = sorted(reference - candidate)
    extra = sorted(candidate - reference)
    if not missing and not extra:
        return []
    if len(missing) == 1 and len(extra) == 1:
        return [f"{where}: {shape_text(missing[0])} -> {shape_text(extra[0])}"]
    parts = []
    if missing:
        parts.append(f"{len(missing)} shapes only in reference (first {shape_text(missing[0])})")
    if extra:
        parts.append(f"{len(extra)} shapes only in candidate (first {shape_text(extra[0])})")
    return [f"{where}: " + ", ".join(parts)]


def compare_macro(reference, candidate):
    differences = []
    if reference["name"] != candidate["name"]:
        differences.append(f"macro name: {reference['name']} -> {candidate['name']}")
    where = f"macro {reference['name']}"

    for field in ("CLASS", "FOREIGN", "SIZE", "ORIGIN", "SYMMETRY", "SITE"):
        if reference[field] != candidate[field]:
            differences.append(f"{where} {field}: {reference[field] or 'none'} -> {candidate[field] or 'none'}")

    # Pins
    for pin in sorted(reference["pins"].keys() - candidate["pins"].keys()):
        differences.append(f"pin {pin}: only in reference")
    for pin in sorted(candidate["pins"].keys() - reference["pins"].keys()):
        differences.append(f"pin {pin}: only in candidate")
    for pin in sorted(reference["pins"].keys() & candidate["pins"].keys()):
        old, new = reference["pins"][pin], candidate["pins"][pin]
        for field in ("DIRECTION", "USE", "ports"):
            if old[field] != new[field]:
                differences.append(f"pin {pin} {field}: {old[field] or 'none'} -> {new[field] or 'none'}")
        differences += shape_differences(f"pin {pin} PORT", old["shapes"], new["shapes"])

    # Obstructions
    old_layers = {layer for layer, _ in reference["obs"]}
    new_layers = {layer for layer, _ in candidate["obs"]}
    for layer in sorted(old_layers - new_layers):
        differences.append(f"OBS layer {layer}: only in reference")
    for layer in sorted(new_layers - old_layers):
        differences.append(f"OBS layer {layer}: only in candidate")
    for layer in sorted(old_layers & new_layers):
        differences += shape_differences(f"OBS {layer}",
                                         {item for item in reference["obs"] if item[0] == layer},
                                         {item for item in candidate["obs"] if item[0] == layer})
    return differences


def compare(reference, candidate):
    if len(reference) == 1 and len(candidate) == 1:
        return compare_macro(next(iter(reference.values())), next(iter(candidate.values())))
    differences = [f"macro {name}: only in reference" for name in sorted(reference.keys() - candidate.keys())]
    differences += [f"macro {name}: only in candidate" for name in sorted(candidate.keys() - reference.keys())]
    for name in sorted(reference.keys() & candidate.keys()):
        differences += compare_macro(reference[name], candidate[name])
    return differences


def main(arguments):
    if len(arguments) != 2:
        print("usage: lef_compare.py REFERENCE.lef CANDIDATE.lef", file=sys.stderr)
        return 2
    label = " ".join(arguments)

    try:
        reference, candidate = (read_lef(path) for path in arguments)
    except LefError as error:
        print(f"ERROR {error}")
        print(f"FAIL lef-compare {label}: unreadable input")
        return 2

    differences = compare(reference, candidate)
    for line in differences[:SHOWN]:
        print(line)
    if len(differences) > SHOWN:
        print(f"... {len(differences) - SHOWN} more")
    if differences:
        print(f"FAIL lef-compare {label}: {len(differences)} difference{'s' if len(differences) > 1 else ''}")
        return 1
    print(f"PASS lef-compare {label}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
