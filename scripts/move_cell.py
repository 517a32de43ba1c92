#!/usr/bin/env python3
"""Write a copy of a routed netlist with one held cell of a region tagged for another region."""
import argparse
import json
import re
import sys
from pathlib import Path

TAG = "SHELL_REGION"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed")
    parser.add_argument("output")
    parser.add_argument("--source", default="host")
    parser.add_argument("--target", default="clocks")
    args = parser.parse_args()

    design = json.loads(Path(args.routed).read_text())
    top = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
    tags = {str(cell["attributes"][TAG]).split()[0]: str(cell["attributes"][TAG])
            for cell in top["cells"].values() if TAG in cell.get("attributes", {})}
    if args.source not in tags or args.target not in tags:
        sys.exit(f"move_cell: no held cell in region {args.source} or {args.target}")

    # A flip-flop whose output net has an RTL name, so that the check can match it across images
    names = {}
    for net_name, info in top["netnames"].items():
        for bit in info["bits"]:
            names.setdefault(bit, net_name)
    for cell_name in sorted(top["cells"]):
        cell = top["cells"][cell_name]
        if cell["type"] != "TRELLIS_FF" or not str(cell["attributes"].get(TAG, "")).startswith(args.source + " "):
            continue
        net = names.get(cell["connections"]["Q"][0], "$")
        if "$" in net or re.search(r"_(LUT4|TRELLIS_FF|CCU2C)_", net):
            continue
        cell["attributes"][TAG] = tags[args.target]
        print(f"move_cell: {cell_name} (driving {net}) from {args.source} to {args.target}")
        Path(args.output).write_text(json.dumps(design))
        return
    sys.exit(f"move_cell: no flip-flop in {args.source} drives a net with an RTL name")


if __name__ == "__main__":
    main()
