#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

CASES = [
    ("coordinate SRAM 2 um west of the core", "macros", "macro_outside.odb", None),
    ("label SRAM on the coordinate SRAM", "macros", "macro_overlap.odb", None),
    ("scan flop placed on the label SRAM", "placement", "cell_overlap.odb", None),
    ("VDD pin of a flop cut", "supply", "supply_pin.odb", None),
    ("VDD vias removed", "supply", "supply_grid.odb", None),
    ("input delay on ports that do not exist", "constraints", None, "sdc_unmatched.sdc"),
    ("LLR output delays removed", "endpoints", None, "sdc_open_output.sdc"),
]


def run(command, database, sdc, log):
    environment = dict(os.environ, DATABASE=database, SDC_FILE=sdc)
    result = subprocess.run(command + ["flow/ci_checks.tcl"], env=environment, capture_output=True, text=True)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    rules = dict((match.group(2), match.group(1)) for match in
                 re.finditer(r"^(PASS|FAIL) ([^:]+):", result.stdout, re.M))
    return result.returncode, rules


def main():
    parser = argparse.ArgumentParser(description="Write damaged copies of the lane's placed database and SDC, and "
                                     "expect flow/ci_checks.tcl to fail the rule that each breaks.")
    parser.add_argument("--run", required=True, help="command line of the layout tool, before the script")
    parser.add_argument("--database", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True, help="folder for the damaged copies and logs")
    args = parser.parse_args()
    command = shlex.split(args.run)
    os.makedirs(args.out, exist_ok=True)

    environment = dict(os.environ, DATABASE=args.database, SDC_FILE=args.sdc, FAULTS=args.out)
    damage = subprocess.run(command + ["flow/ci_faults.tcl"], env=environment, capture_output=True, text=True)
    with open(os.path.join(args.out, "damage.log"), "w") as handle:
        handle.write(damage.stdout + damage.stderr)
    if damage.returncode != 0:
        print(f"FAIL damage: flow/ci_faults.tcl exits {damage.returncode}, see {args.out}/damage.log")
        print(f"0 passed, {len(CASES)} failed")
        sys.exit(1)

    _, clean = run(command, args.database, args.sdc, os.path.join(args.out, "clean.log"))
    shown = 0
    for number, (title, rule, database, sdc) in enumerate(CASES, 1):
        database = os.path.join(args.out, database) if database else args.database
        sdc = os.path.join(args.out, sdc) if sdc else args.sdc
        code, rules = run(command, database, sdc, os.path.join(args.out, f"fault{number}.log"))
        if clean.get(rule) != "PASS":
            verdict, text = False, f"'{rule}' is {clean.get(rule, 'missing')} on the clean copy, so nothing is shown"
        elif rules.get(rule) == "FAIL" and code != 0:
            verdict, text = True, f"'{rule}' fails and the check exits {code}"
        else:
            verdict, text = False, f"'{rule}' is {rules.get(rule, 'missing')}, exit {code}"
        print(f"{'PASS' if verdict else 'FAIL'} {title}: {text}")
        shown += verdict

    print(f"{shown} passed, {len(CASES) - shown} failed")
    sys.exit(0 if shown == len(CASES) else 1)


if __name__ == "__main__":
    main()
