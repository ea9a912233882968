#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copy a structural netlist with some outputs of its top turned into inner wires, "
        "for an equivalence check against a reference that lacks them (scan outputs).")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to drop (whole bus)")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    header = re.compile(r"(\bmodule\s+" + re.escape(args.top) + r"\s*\()(.*?)(\)\s*;)", re.DOTALL)
    match = header.search(text)
    if not match:
        sys.exit(f"drop_outputs: no module {args.top} in {args.netlist}")
    end = text.find("endmodule", match.end())
    if end < 0:
        sys.exit(f"drop_outputs: module {args.top} has no endmodule")

    ports = [port.strip() for port in match.group(2).split(",")]
    body = text[match.end():end]
    for name in args.port:
        if name not in ports:
            sys.exit(f"drop_outputs: {name} is no port of {args.top}")
        ports.remove(name)
        declaration = re.compile(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;")
        body, count = declaration.subn(lambda found: "wire" + found.group(1) + name + ";", body)
        if count != 1:
            sys.exit(f"drop_outputs: {name} of {args.top} is not declared once as an output")

    port_list = ",\n    ".join(ports)
    result = text[:match.start()] + match.group(1) + port_list + match.group(3) + body + text[end:]
    with open(args.output, "w") as handle:
        handle.write(result)


if __name__ == "__main__":
    main()
