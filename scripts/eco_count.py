#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PLACEMENTS = {"PLACED", "FIXED", "COVER"}


class DefError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_components(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")

    declared = None
    statements = []
    statement = []
    inside = False
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not inside:
            match = re.match(r"^COMPONENTS\s+(\d+)\s*;$", text)
            if match:
                declared = int(match.group(1))
                inside = True
            continue
        if text == "END COMPONENTS":
            inside = False
            break
        if not text:
            continue
        if not statement and not text.startswith("-"):
            raise DefError(f"{path}:{number}: unexpected line in COMPONENTS: {text}")
        statement.extend(text.split())
        if statement[-1] == ";":
            statements.append((number, statement[:-1]))
            statement = []
        elif statement[-1].endswith(";"):
            raise DefError(f"{path}:{number}: no space before the closing semicolon")
    if declared is None:
        raise DefError(f"{path}: no COMPONENTS section")
    if inside or statement:
        raise DefError(f"{path}: COMPONENTS section does not end")
    if len(statements) != declared:
        raise DefError(f"{path}: COMPONENTS declares {declared} components and holds {len(statements)}")
    if not any(line.strip() == "END DESIGN" for line in lines[-5:]):
        raise DefError(f"{path}: no END DESIGN at the end, so the file is cut short")

    components = {}
    for number, tokens in statements:
        if len(tokens) < 3:
            raise DefError(f"{path}:{number}: component without a master")
        name, master = unescape(tokens[1]), tokens[2]
        place = None
        position = 3
        while position < len(tokens):
            if tokens[position] != "+" or position + 1 >= len(tokens):
                raise DefError(f"{path}:{number}: cannot read {' '.join(tokens[position:])}")
            keyword = tokens[position + 1]
            if keyword in PLACEMENTS:
                fields = tokens[position + 2:position + 7]
                if len(fields) != 5 or fields[0] != "(" or fields[3] != ")":
                    raise DefError(f"{path}:{number}: cannot read the placement of {name}")
                place = (keyword, int(fields[1]), int(fields[2]), fields[4])
                position += 7
            elif keyword == "UNPLACED":
                place = None
                position += 2
            elif keyword in ("SOURCE", "WEIGHT"):
                position += 3
            else:
                raise DefError(f"{path}:{number}: component attribute {keyword} is not read")
        if name in components:
            raise DefError(f"{path}:{number}: component {name} appears twice")
        components[name] = (master, place)
    return components


def count(start, change):
    logic_start = {name: value for name, value in start.items() if not PHYSICAL.match(value[0])}
    logic_change = {name: value for name, value in change.items() if not PHYSICAL.match(value[0])}
    unplaced = sorted(name for name, (master, place) in logic_change.items() if place is None)
    if unplaced:
        raise DefError(f"{len(unplaced)} instances are not placed, first {unplaced[0]}")

    added = sorted(set(logic_change) - set(logic_start))
    removed = sorted(set(logic_start) - set(logic_change))
    kept = set(logic_start) & set(logic_change)
    resized = sorted(name for name in kept if logic_start[name][0] != logic_change[name][0])
    moved = sorted(name for name in kept
                   if logic_start[name][1] is None or logic_start[name][1][1:] != logic_change[name][1][1:])
    fill_start = {name for name, value in start.items() if PHYSICAL.match(value[0])}
    fill_change = {name for name, value in change.items() if PHYSICAL.match(value[0])}
    return {
        "instances": len(logic_start),
        "instances_after": len(logic_change),
        "added": added,
        "removed": removed,
        "resized": resized,
        "moved": moved,
        "physical_removed": len(fill_start - fill_change),
        "physical_added": len(fill_change - fill_start),
    }


def main():
    parser = argparse.ArgumentParser(
        description="Count the cells that an ECO adds, removes, resizes and moves, between the start DEF and the "
        "ECO's DEF. Fill, decap and tap cells are not instances of the partition. Fails when the cells added "
        "plus those moved reach the limit, a share of the start's instances.")
    parser.add_argument("start")
    parser.add_argument("change")
    parser.add_argument("--limit-percent", type=float, default=2.0)
    parser.add_argument("--json", help="also write the counts and the names to this file")
    args = parser.parse_args()

    try:
        result = count(read_components(args.start), read_components(args.change))
    except DefError as error:
        print(f"eco count: FAIL, {error}")
        return 2

    instances = result["instances"]
    allowance = math.ceil(instances * args.limit_percent / 100) - 1
    spent = len(result["added"]) + len(result["moved"])
    verdict = "PASS" if spent <= allowance else "FAIL"
    print(f"eco count {args.change} against {args.start}")
    print(f"  instances      {instances} at the start, {result['instances_after']} after")
    print(f"  added          {len(result['added'])}")
    print(f"  removed        {len(result['removed'])}")
    print(f"  resized        {len(result['resized'])}")
    print(f"  moved          {len(result['moved'])}")
    print(f"  fill and decap {result['physical_removed']} removed, {result['physical_added']} added")
    for label in ("moved", "resized"):
        for name in result[label][:10]:
            print(f"  {label}: {name}")
    print(f"eco count: added plus moved {spent}, allowed {allowance} "
          f"(under {args.limit_percent:g}% of {instances}): {verdict}")

    if args.json:
        with open(args.json, "w") as handle:
            json.dump(dict(result, allowance=allowance, spent=spent, verdict=verdict), handle, indent=1)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
