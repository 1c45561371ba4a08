#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# frozen_except.py : swept cells of the ECO against [frozen] except
# ----------------------------------------------------------------------------
"""Compare the cells that the functional ECO swept with the generated part
of [frozen] except in the ECO's sign-off configuration, or write them there.

    frozen_except.py check  CONFIG SWEPT_LIST
    frozen_except.py update CONFIG SWEPT_LIST
"""

import re
import sys
import tomllib

BLOCK = re.compile(r"  # swept cells: \d+, written by eco/frozen_except\.py\n(  \"[^\"]+\",\n)*")


def swept(path):
    names = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2:
                raise ValueError(f"{path}: unparsed line {line.rstrip()}")
            names.append(words[0].replace("\\", ""))
    return names


def committed(config):
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    return data.get("frozen", {}).get("except", [])


def check(config, swept_list):
    names = set(swept(swept_list))
    listed = set(committed(config))
    missing = sorted(names - listed)
    status = "PASS" if not missing else "FAIL"
    print(f"{status} frozen except: {len(names)} swept cells, {len(missing)} missing from {config}")
    for name in missing[:5]:
        print(f"     {name}")
    if missing:
        print(f"run 'make eco-frozen-except' to rewrite them in {config}")
    return 0 if not missing else 1


def update(config, swept_list):
    names = sorted(swept(swept_list))
    with open(config) as handle:
        text = handle.read()
    if len(BLOCK.findall(text)) != 1:
        print(f"{config}: expected one generated block of swept cells in [frozen] except")
        return 2
    body = "".join(f'  "{name}",\n' for name in names)
    text = BLOCK.sub(lambda _: f"  # swept cells: {len(names)}, written by eco/frozen_except.py\n{body}", text)
    with open(config, "w") as handle:
        handle.write(text)
    return check(config, swept_list)


def main(argv):
    if len(argv) != 4 or argv[1] not in ("check", "update"):
        print(__doc__.strip())
        return 2
    try:
        return (check if argv[1] == "check" else update)(argv[2], argv[3])
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL input: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
