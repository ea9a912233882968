#!/usr/bin/env python3
import argparse
import re
import sys


class ReadError(Exception):
    pass


# DEF PINS
# Each pin becomes its layer shapes and its placement, in database units, so that two layouts compare exactly.
def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise ReadError(f"{path}: no UNITS, DIEAREA or PINS section")
    pins = {}
    for statement in section.group(2).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise ReadError(f"{path}: cannot read the pin statement '{' '.join(tokens[:6])}'")
        name = tokens[1]
        shapes = []
        place = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "LAYER":
                numbers = [token for token in tokens[index + 2:index + 10] if token not in "()"]
                shapes.append((tokens[index + 1], tuple(int(number) for number in numbers[:4])))
                index += 10
            elif token in ("PLACED", "FIXED", "COVER"):
                place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                index += 6
            else:
                index += 1
        if not shapes or place is None:
            raise ReadError(f"{path}: pin {name} has no shape or no placement")
        pins.setdefault(name, []).append((place, tuple(sorted(shapes))))
    if len(pins) == 0 or sum(len(ports) for ports in pins.values()) != int(section.group(1)):
        raise ReadError(f"{path}: read {len(pins)} pins against the {section.group(1)} that PINS declares")
    return int(units.group(1)), die.group(1).split(), pins


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of a layout with those of a reference layout, "
                                     "and fail on any pin that is missing, added or placed differently.")
    parser.add_argument("reference", help="DEF whose pins are kept")
    parser.add_argument("layout", help="DEF that must keep them")
    args = parser.parse_args()

    try:
        reference_units, reference_die, reference = read_pins(args.reference)
        units, die, pins = read_pins(args.layout)
    except (ReadError, OSError, ValueError, IndexError) as error:
        print(f"FAIL read: {error}")
        sys.exit(2)

    problems = []
    if units != reference_units:
        problems.append(f"units {units} against {reference_units}")
    if die != reference_die:
        problems.append(f"die {' '.join(die)} against {' '.join(reference_die)}")
    missing = sorted(set(reference) - set(pins))
    added = sorted(set(pins) - set(reference))
    moved = sorted(name for name in set(reference) & set(pins) if sorted(pins[name]) != sorted(reference[name]))
    for label, names in (("missing", missing), ("added", added), ("moved", moved)):
        if names:
            problems.append(f"{len(names)} {label}: {', '.join(names[:8])}" + (" ..." if len(names) > 8 else ""))
    for name in moved[:8]:
        print(f"  {name}: {sorted(reference[name])} -> {sorted(pins[name])}")

    verdict = "FAIL" if problems else "PASS"
    detail = "; ".join(problems) if problems else f"{len(reference)} pins and the die as in the reference"
    print(f"{verdict} pins: {detail}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
