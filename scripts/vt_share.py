#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

CELL_NAME = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
FLAVOR = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
DECLARATION = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}
INSTANCE = re.compile(
    r"^(?P<cell>[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?"
    r"(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\((?P<pins>.*)\)$",
    re.DOTALL)


class NetlistError(Exception):
    pass


def read_modules(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", ";endmodule;", text)

    modules = {}
    current = None
    for number, statement in enumerate(text.split(";")):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "module":
            if current is not None:
                raise NetlistError(f"module inside {current}")
            current = statement.split(None, 2)[1].split("(")[0]
            modules[current] = []
        elif word == "endmodule":
            current = None
        elif current is None:
            raise NetlistError(f"statement outside a module: {statement[:60]}")
        elif word in DECLARATION or word.startswith("("):
            continue
        else:
            match = INSTANCE.match(statement)
            if not match:
                raise NetlistError(f"unparsed statement in {current}: {statement[:80]}")
            modules[current].append(match.group("cell"))
    if current is not None:
        raise NetlistError(f"module {current} has no endmodule")
    return modules


def count_cells(modules, top):
    cells = collections.Counter()
    macros = collections.Counter()
    done = {}

    def visit(module, trail):
        if module in trail:
            raise NetlistError(f"module {module} instantiates itself")
        if module in done:
            return done[module]
        own_cells = collections.Counter()
        own_macros = collections.Counter()
        for cell in modules[module]:
            if cell in modules:
                child_cells, child_macros = visit(cell, trail | {module})
                own_cells.update(child_cells)
                own_macros.update(child_macros)
            elif CELL_NAME.search(cell):
                own_cells[cell] += 1
            else:
                own_macros[cell] += 1
        done[module] = (own_cells, own_macros)
        return done[module]

    found_cells, found_macros = visit(top, frozenset())
    cells.update(found_cells)
    macros.update(found_macros)
    return cells, macros


def main():
    parser = argparse.ArgumentParser(description="Measure the SLVT share of an ASAP7 netlist and fail above the limit.")
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module (default: the one that nothing instantiates)")
    parser.add_argument("--max-share", type=float, default=35.0, help="highest SLVT share in percent")
    parser.add_argument("--json", help="write the figures here too")
    args = parser.parse_args()

    try:
        modules = read_modules(args.netlist)
        if args.top:
            top = args.top
            if top not in modules:
                raise NetlistError(f"no module {top}")
        else:
            used = {cell for cells in modules.values() for cell in cells}
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                raise NetlistError(f"give --top, the netlist has {len(tops)} candidate tops")
            top = tops[0]
        cells, macros = count_cells(modules, top)
    except (OSError, NetlistError) as error:
        sys.exit(f"vt_share: {args.netlist}: {error}")

    total = sum(cells.values())
    if total == 0:
        sys.exit(f"vt_share: {args.netlist}: no standard cell found in {top}")

    flavors = collections.Counter()
    buffers = 0
    ties = 0
    for cell, count in cells.items():
        flavors[FLAVOR[CELL_NAME.search(cell).group(1)]] += count
        if cell.startswith(("BUF", "HB")):
            buffers += count
        elif cell.startswith("TIE"):
            ties += count

    share = 100.0 * flavors["SLVT"] / total
    figures = {
        "netlist": args.netlist,
        "top": top,
        "cells": total,
        "logic_cells": total - buffers - ties,
        "buffers": buffers,
        "ties": ties,
        "macros": dict(sorted(macros.items())),
        "flavors": {name: flavors[name] for name in ("LVT", "RVT", "SLVT", "SRAM")},
        "slvt_share_pct": round(share, 2),
        "max_share_pct": args.max_share,
    }

    print(f"{top}: {total} cells, {figures['logic_cells']} logic cells (buffers and ties aside)")
    for name, count in figures["flavors"].items():
        print(f"  {name:5s} {count:7d}  {100.0 * count / total:5.1f}%")
    for name, count in figures["macros"].items():
        print(f"  macro {name} x {count}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=2)
            handle.write("\n")

    if share > args.max_share:
        print(f"FAIL: SLVT share {share:.1f}% is above {args.max_share:g}%")
        sys.exit(1)
    print(f"PASS: SLVT share {share:.1f}% (at most {args.max_share:g}%)")


if __name__ == "__main__":
    main()
