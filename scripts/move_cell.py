#!/usr/bin/env python3
"""Write a copy of a routed netlist with one held cell of a region tagged for another region."""
import argparse
import json
import sys
from pathlib import Path

from check_shell import DERIVED, TAG, CheckError, Image


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed")
    parser.add_argument("output")
    parser.add_argument("--source", default="host")
    parser.add_argument("--target", default="clocks")
    args = parser.parse_args()

    try:
        image = Image("routed", args.routed)
    except CheckError as error:
        sys.exit(f"move_cell: {error}")
    tags = {str(cell["attributes"][TAG]).split()[0]: str(cell["attributes"][TAG])
            for cell in image.cells.values() if TAG in cell.get("attributes", {})}
    if args.source not in tags or args.target not in tags:
        sys.exit(f"move_cell: no held cell in region {args.source} or {args.target}")

    # A flip-flop whose output net has an RTL name, so that the check can match it across images
    for cell_name in sorted(image.cells):
        cell = image.cells[cell_name]
        if cell["type"] != "TRELLIS_FF" or not str(cell["attributes"].get(TAG, "")).startswith(args.source + " "):
            continue
        nets = image.driven_nets(cell_name)
        if not nets or DERIVED.search(nets[0]):
            continue
        cell["attributes"][TAG] = tags[args.target]
        print(f"move_cell: {cell_name} (driving {nets[0]}) from {args.source} to {args.target}")
        Path(args.output).write_text(json.dumps(image.design))
        return
    sys.exit(f"move_cell: no flip-flop in {args.source} drives a net with an RTL name")


if __name__ == "__main__":
    main()
