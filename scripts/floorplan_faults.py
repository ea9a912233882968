#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as check

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def replace_once(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        raise check.ReadError(f"damage '{what}' found nothing to change")
    return result


def edit_component(text, name, master=None, x=None, y=None, orient=None):
    pattern = r"^(\s*- " + re.escape(def_name(name)) + r") (\S+) \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;"

    def rewrite(match):
        values = [master or match.group(2), match.group(3), x if x is not None else match.group(4),
                  y if y is not None else match.group(5), orient or match.group(6)]
        return "{} {} + {} ( {} {} ) {} ;".format(match.group(1), *values)

    return replace_once(text, pattern, rewrite, f"edit {name}")


def find_sram(design, master):
    names = [name for name, component in design.components.items() if component["master"] == master]
    if len(names) != 1:
        raise check.ReadError(f"expected one {master}, found {len(names)}")
    return names[0]


# DAMAGES
def turn_coordinate_sram(text, design, library, netlist):
    return edit_component(text, find_sram(design, check.COORD_SRAM), orient="N")


def lift_label_sram(text, design, library, netlist):
    name = find_sram(design, check.LABEL_SRAM)
    component = design.components[name]
    return edit_component(text, name, y=round((component["y"] + 5.0) * design.units))


def shift_coordinate_sram(text, design, library, netlist):
    name = find_sram(design, check.COORD_SRAM)
    component = design.components[name]
    return edit_component(text, name, x=round((component["x"] + 5.0) * design.units))


def cell_in_keep_out(text, design, library, netlist):
    sram = design.components[find_sram(design, check.COORD_SRAM)]
    box = check.placed_box(sram, library.macros[check.COORD_SRAM])
    cell = next(name for name, component in design.components.items()
                if library.macros[component["master"]].kind == "CORE" and component["status"] == "PLACED")
    return edit_component(text, cell, x=round((box[2] + 0.54) * design.units), y=round((box[1] + 10.8) * design.units))


def move_pin(text, design, library, netlist):
    name = next(name for name in sorted(design.pins) if name.startswith("llr"))
    pattern = r"(^\s*- " + re.escape(name) + r" \+ NET [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) \w+ ;)"
    return replace_once(text, pattern, lambda match: f"{match.group(1)}40{match.group(3)}", f"move pin {name}")


def plain_flop(text, design, library, netlist):
    flop = next(name for name, component in sorted(design.components.items())
                if component["master"].startswith("SDFHx1"))
    text = edit_component(text, flop, master=design.components[flop]["master"].replace("SDFHx1", "DFFHQNx1"))
    for pin in ("SI", "SE"):
        text = replace_once(text, r"\( " + re.escape(def_name(flop)) + " " + pin + r" \) ", "", f"cut {pin} of {flop}")
    return text


def chain_flops(netlist, port):
    elements, end, problem = check.trace_chain(netlist, port)
    if problem or len(elements) < 3:
        raise check.ReadError(f"chain from {port} can't be traced on the clean DEF: {problem}")
    return elements


def break_chain(text, design, library, netlist):
    flops = chain_flops(netlist, "scan_in[0]")
    flop = flops[len(flops) // 2]
    return replace_once(text, r"\( " + re.escape(def_name(flop)) + r" SI \) ", "", f"cut SI of {flop}")


def mix_clocks(text, design, library, netlist):
    flop = chain_flops(netlist, "scan_in[0]")[1]
    text = replace_once(text, r"\( " + re.escape(def_name(flop)) + r" CLK \) ", "", f"cut CLK of {flop}")
    head, nets = text.split("\nNETS ", 1)
    rst_net = design.pin_nets["rst_n"]
    nets = replace_once(nets, r"^(\s*- " + re.escape(def_name(rst_net)) + r" )", r"\g<1>( " +
                        def_name(flop).replace("\\", "\\\\") + " CLK ) ", "clock a flop from rst_n")
    return head + "\nNETS " + nets


def end_on_synchronizer(text, design, library, netlist):
    last = chain_flops(netlist, "scan_in[0]")[-1]
    renamed = "u_sync.meta$_DFF_P_"
    result, count = re.subn(r"(?<=[\s(])" + re.escape(def_name(last)) + r"(?=\s)", renamed, text)
    if count < 2:
        raise check.ReadError(f"damage 'rename {last}' found too few places")
    return result


def drop_rows(text, design, library, netlist):
    rows = re.findall(r"^ROW\s.*$", text, re.M)
    doomed = set(rows[::10])
    return "\n".join(line for line in text.split("\n") if line not in doomed)


def add_row(text, design, library, netlist):
    rows = re.findall(r"^ROW\s.*$", text, re.M)
    top = max(rows, key=lambda line: int(line.split()[4]))
    fields = top.split()
    height = round(check.ROW_UM * design.units)
    fields[1] = fields[1] + "_ADDED"
    fields[4] = str(int(fields[4]) + height)
    return text.replace(top, top + "\n" + " ".join(fields), 1)


def raise_layers(path):
    with open(path) as handle:
        text = handle.read()
    return replace_once(text, r"(set_routing_layers\s+-signal\s+\w+-)M6\b", r"\g<1>M7", "route signals on M7")


CASES = [
    ("coordinate SRAM turned R0", "macros", "placed", turn_coordinate_sram),
    ("label SRAM 5 um off the south edge", "macros", "placed", lift_label_sram),
    ("coordinate SRAM 5 um off the west edge", "macros", "placed", shift_coordinate_sram),
    ("cell in an SRAM keep-out", "keep-outs", "placed", cell_in_keep_out),
    ("LLR pin moved to the west edge", "pin sides", "placed", move_pin),
    ("flop swapped back to a plain flop", "scan flops", "placed", plain_flop),
    ("scan input of a flop cut", "scan chains", "placed", break_chain),
    ("flop of chain 0 clocked from rst_n", "chain domains", "placed", mix_clocks),
    ("chain 0 ends on a synchronizer", "chain ends", "placed", end_on_synchronizer),
    ("every tenth row dropped from the floorplan", "utilization", "start", drop_rows),
    ("signal routing up to M7", "routing layers", "settings", None),
    ("a row added above the core", "outline", "placed", add_row),
]


def run_check(level, placed, start, settings):
    command = [sys.executable, CHECK, level, placed, "--start", start, "--settings", *settings]
    result = subprocess.run(command, capture_output=True, text=True)
    rules = {}
    for line in result.stdout.splitlines():
        match = re.match(r"(PASS|FAIL) ([^:]+):", line)
        if match:
            rules[match.group(2)] = match.group(1)
    return result.returncode, rules, result.stdout


def main():
    parser = argparse.ArgumentParser(description="Write damaged copies of the lane's placed DEF, floorplan DEF and "
                                     "settings, and expect check_floorplan.py to fail the rule that each breaks.")
    parser.add_argument("placed")
    parser.add_argument("--start", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder for the damaged copies")
    parser.add_argument("--level", default="lane", choices=["lane", "lane_compact", "lane_fast"])
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    code, clean, output = run_check(args.level, args.placed, args.start, args.settings)
    library = check.read_library([])
    design = check.read_def(args.placed, library)
    start_design = check.read_def(args.start, library)
    netlist = check.Netlist(design, library)
    with open(args.placed) as handle:
        placed_text = handle.read()
    with open(args.start) as handle:
        start_text = handle.read()

    shown = 0
    missed = 0
    cases = [case for case in CASES if case[1] != "outline" or "core_rows" in check.LEVELS[args.level]]
    for number, (title, rule, target, damage) in enumerate(cases, 1):
        placed, start, settings = args.placed, args.start, list(args.settings)
        try:
            if target == "placed":
                placed = os.path.join(args.out, f"fault{number}_placed.def")
                with open(placed, "w") as handle:
                    handle.write(damage(placed_text, design, library, netlist))
            elif target == "start":
                start = os.path.join(args.out, f"fault{number}_floorplan.def")
                with open(start, "w") as handle:
                    handle.write(damage(start_text, start_design, library, None))
            else:
                source = next(path for path in settings if "set_routing_layers" in open(path).read())
                copy = os.path.join(args.out, f"fault{number}_{os.path.basename(source)}")
                with open(copy, "w") as handle:
                    handle.write(raise_layers(source))
                settings[settings.index(source)] = copy
        except (check.ReadError, StopIteration) as error:
            print(f"FAIL {title}: the damage could not be made ({error or 'nothing to damage'})")
            missed += 1
            continue

        code, rules, output = run_check(args.level, placed, start, settings)
        if clean.get(rule) != "PASS":
            verdict, text = False, f"'{rule}' is {clean.get(rule, 'missing')} on the clean copy, so nothing is shown"
        elif rules.get(rule) == "FAIL" and code != 0:
            verdict, text = True, f"'{rule}' fails and the check exits {code}"
        else:
            verdict, text = False, f"'{rule}' is {rules.get(rule, 'missing')}, exit {code}"
        print(f"{'PASS' if verdict else 'FAIL'} {title}: {text}")
        shown += verdict
        missed += not verdict

    print(f"{shown} passed, {missed} failed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
