#!/usr/bin/env python3
"""Check in nextpnr's packed netlist that every SRAM pin is driven and captured by I/O-cell registers."""
import json
import sys
from collections import Counter


def main(path):
    design = json.load(open(path))
    cells = next(iter(design["modules"].values()))["cells"]

    # I/O logic cells by the nets on their pad-side pins
    iologic = {}
    for name, cell in cells.items():
        if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            for pin in ("IOLDO", "IOLTO", "PADDI"):
                for bit in cell["connections"].get(pin, []):
                    iologic[(pin, bit)] = (name, cell)

    errors, modes = [], Counter()
    # pads by the top-level port bit on their pin
    module = next(iter(design["modules"].values()))
    bit_port = {}
    for port, info in module["ports"].items():
        if port.startswith("sram_"):
            for index, bit in enumerate(info["bits"]):
                bit_port[bit] = f"{port}[{index}]"
    pads = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO":
            for bit in cell["connections"].get("B", []):
                if bit in bit_port:
                    pads[bit_port[bit]] = cell
    for port, pad in sorted(pads.items()):
        conn = pad["connections"]
        if conn.get("I") or conn.get("T"):
            errors.append(f"{port}: driven from the fabric, not from an I/O register")
            continue
        if not conn.get("IOLDO"):
            errors.append(f"{port}: output is not driven by I/O logic")
            continue
        _, logic = iologic.get(("IOLDO", conn["IOLDO"][0]), (None, None))
        if logic is None:
            errors.append(f"{port}: no I/O logic cell on its output")
            continue
        params = logic["parameters"]
        mode = params.get("MODE", "")
        modes[mode] += 1
        if port.startswith("sram_clk"):
            if "ODDRX1" not in mode:
                errors.append(f"{port}: forwarded clock not from an ODDRX1F ({mode})")
            continue
        if params.get("OUTREG.OUTREGMODE") != "FF":
            errors.append(f"{port}: no output register ({mode})")
        if port.startswith("sram_dq"):
            if not conn.get("IOLTO") or params.get("TSREG.OUTREGMODE") != "FF":
                errors.append(f"{port}: output enable not from a tristate register")
            if params.get("FF.INREGMODE") != "FF" or not logic["connections"].get("INFF"):
                errors.append(f"{port}: read data not captured in the input register")

    expected = 2 * (1 + 1 + 1 + 1 + 1 + 4 + 19 + 36)
    if len(pads) != expected:
        errors.append(f"{len(pads)} SRAM pads found, {expected} expected")
    for error in errors:
        print(f"check_ioregs: {error}")
    print(f"check_ioregs: {len(pads)} SRAM pads, I/O logic modes {dict(modes)}, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_ioregs.py PACKED_JSON")
    sys.exit(main(sys.argv[1]))
