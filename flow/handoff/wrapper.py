#!/usr/bin/env python3
# Netlist around a timing view, for reading it into a timing tool

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--cell", default="mud_top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.lib).read_text()
    body = text[text.index(f'cell ("{args.cell}")'):]
    ports = {}
    for name, direction in re.findall(r'\bpin\("([^"]+)"\)\s*\{[^{}]*?direction\s*:\s*(\w+)', body):
        bus = re.match(r"(\w+)\[(\d+)\]$", name)
        base, bit = (bus.group(1), int(bus.group(2))) if bus else (name, None)
        entry = ports.setdefault(base, {"direction": direction, "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    if not ports:
        sys.exit(f"wrapper: no pins of {args.cell} in {args.lib}")
    declarations = []
    for name, entry in sorted(ports.items()):
        width = f"[{max(entry['bits'])}:{min(entry['bits'])}] " if entry["bits"] else ""
        declarations.append(f"  {entry['direction']} {width}{name}")
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(ports))
    netlist = (f"module {args.cell}_wrapper (\n" + ",\n".join(declarations) + "\n);\n"
               f"  {args.cell} u_{args.cell} (\n{connections}\n  );\nendmodule\n")
    Path(args.out).write_text(netlist)
    print(f"wrapper: {len(ports)} ports of {args.cell}; wrote {args.out}")


if __name__ == "__main__":
    main()
