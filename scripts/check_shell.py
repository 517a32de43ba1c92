#!/usr/bin/env python3
"""Check that routed images share one shell: I/O sites, region rectangles and region contents."""
import argparse
import contextlib
import io
import json
import os
import re
import sys
from pathlib import Path

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"

# Pad attributes that carry no I/O setting: source references, the bit order of a vector,
# placement strength, and the synthesis hint that packs a register into the I/O logic, which
# may differ between images.
IGNORED = {"src", "hdlname", "module_not_derived", "force_downto", "force_upto", "BEL_STRENGTH",
           "syn_useioff", "NEXTPNR_BEL"}
LOGIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "CCU2C", "TRELLIS_SLICE"}
EXAMPLES = 8


class CheckError(Exception):
    pass


# NETLIST MODEL
# Just enough of nextpnr's Python context for flow/regions.py to run on a routed netlist.
class Pair(tuple):
    first = property(lambda self: self[0])
    second = property(lambda self: self[1])


class PortRef:
    def __init__(self, cell, port):
        self.cell, self.port = cell, port


class Net:
    def __init__(self, name):
        self.name, self.driver, self.users = name, PortRef(None, ""), []


class Port:
    def __init__(self, name, net, direction):
        self.name, self.net, self.type = name, net, direction


class Cell:
    def __init__(self, name, data):
        self.name, self.type = name, data["type"]
        # nextpnr gives attributes and parameters as pairs with first and second
        self.params = [Pair(item) for item in data.get("parameters", {}).items()]
        self.attrs = [Pair(item) for item in data.get("attributes", {}).items()]
        self.ports = []


class Context:
    def __init__(self, cells, nets):
        self._cells, self._nets = cells, nets
        self.rectangles, self.assignment = {}, {}

    @property
    def cells(self):
        return [Pair((name, cell)) for name, cell in self._cells.items()]

    @property
    def nets(self):
        return [Pair((net.name, net)) for net in self._nets.values()]

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        if name in self.rectangles:
            raise CheckError(f"region {name} created twice")
        self.rectangles[name] = (x0, y0, x1, y1)

    def constrainCellToRegion(self, cell, region):
        if region not in self.rectangles:
            raise CheckError(f"cell {cell} constrained to unknown region {region}")
        self.assignment[str(cell)] = region


class Image:
    def __init__(self, name, path):
        self.name, self.path = name, path
        try:
            design = json.loads(Path(path).read_text())
        except (OSError, ValueError) as error:
            raise CheckError(f"{name}: cannot read {path}: {error}")
        modules = design.get("modules", {})
        tops = [m for m in modules.values() if m.get("attributes", {}).get("top")] or list(modules.values())
        if len(tops) != 1:
            raise CheckError(f"{name}: {path} has {len(tops)} top modules, 1 expected")
        self.module = tops[0]
        self.cells = self.module.get("cells", {})
        if not self.cells:
            raise CheckError(f"{name}: {path} holds no cells")

    def location(self, cell_name):
        bel = self.cells[cell_name].get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            raise CheckError(f"{self.name}: cell {cell_name} is not placed ({bel or 'no NEXTPNR_BEL'}), "
                             "so this is not a routed image")
        return int(match.group(1)), int(match.group(2))

    def context(self):
        names = {}
        for net_name, info in self.module.get("netnames", {}).items():
            for bit in info.get("bits", []):
                if isinstance(bit, int):
                    names.setdefault(bit, net_name)
        cells = {name: Cell(name, data) for name, data in self.cells.items()}
        nets = {}
        for name, data in self.cells.items():
            directions = data.get("port_directions")
            if directions is None:
                raise CheckError(f"{self.name}: cell {name} has no port directions")
            for port, bits in data.get("connections", {}).items():
                net = None
                if bits and isinstance(bits[0], int):
                    net = nets.setdefault(bits[0], Net(names.get(bits[0], f"$bit{bits[0]}")))
                    if directions.get(port) == "output":
                        net.driver = PortRef(cells[name], port)
                    else:
                        net.users.append(PortRef(cells[name], port))
                cells[name].ports.append(Pair((port, Port(port, net, directions.get(port)))))
        return Context(cells, nets)


# I/O SITES
def pads(image, sites):
    bit_port = {}
    for port, info in image.module.get("ports", {}).items():
        bits = info.get("bits", [])
        for index, bit in enumerate(bits):
            bit_port[bit] = f"{port}[{index}]" if len(bits) > 1 else port
    if not bit_port:
        raise CheckError(f"{image.name}: no top-level ports")
    found, errors = {}, []
    for name, cell in image.cells.items():
        if cell["type"] != "TRELLIS_IO":
            continue
        for bit in cell.get("connections", {}).get("B", []):
            if bit not in bit_port:
                continue
            port = bit_port[bit]
            attributes = cell.get("attributes", {})
            record = {key: value for key, value in attributes.items() if key not in IGNORED}
            record["BEL"] = attributes.get("NEXTPNR_BEL")
            record["DIR"] = cell.get("parameters", {}).get("DIR")
            if port in found:
                errors.append(f"{image.name}: {port} has two pads")
            found[port] = record
            site = sites.get(record.get("LOC"))
            if site is None:
                errors.append(f"{image.name}: {port} on {record.get('LOC')}, not a pin of {PACKAGE}")
            elif record["BEL"] != site:
                errors.append(f"{image.name}: {port} on pin {record['LOC']} but placed at {record['BEL']}, "
                              f"which is not that pin's site {site}")
    for port in sorted(set(bit_port.values()) - set(found)):
        errors.append(f"{image.name}: {port} has no pad")
    return found, errors


def compare_pads(images, pad_sets):
    errors = []
    first = images[0].name
    reference = pad_sets[0]
    for image, found in zip(images[1:], pad_sets[1:]):
        for port in sorted(set(reference) ^ set(found)):
            owner = first if port in reference else image.name
            errors.append(f"{port}: a port of {owner} only")
        for port in sorted(set(reference) & set(found)):
            a, b = reference[port], found[port]
            for key in sorted(set(a) | set(b)):
                if a.get(key) != b.get(key):
                    errors.append(f"{port}: {key} is {a.get(key)} in {first} and {b.get(key)} in {image.name}")
    return errors


# SHELL REGIONS
def run_regions(image, script):
    context = image.context()
    text = Path(script).read_text()
    output = io.StringIO()
    try:
        with contextlib.redirect_stdout(output):
            exec(compile(text, script, "exec"), {"ctx": context, "__name__": "__pre_place__"})
    except SystemExit as stop:
        raise CheckError(f"{image.name}: {script} stopped: {stop}")
    except CheckError as error:
        raise CheckError(f"{image.name}: {error}")
    if not context.rectangles:
        raise CheckError(f"{image.name}: {script} created no region")
    return context.rectangles, context.assignment


def unit_prefixes(script):
    """Region of each unit prefix, from the script's own PREFIXES table, free prefixes skipped."""
    text = Path(script).read_text()
    head = text.split("for name, (x0, y0, x1, y1) in REGIONS.items()")[0]
    scope = {}
    exec(compile(head, script, "exec"), scope)
    if "PREFIXES" not in scope:
        raise CheckError(f"{script}: no PREFIXES table")
    return [(prefix, region) for prefix, region in scope["PREFIXES"] if region is not None]


def owner(cell_name, prefixes):
    for prefix, region in prefixes:
        if cell_name.startswith(prefix):
            return region
    return "core" if cell_name.startswith("u_core.") else None


def inside(rectangle, location):
    x0, y0, x1, y1 = rectangle
    return x0 <= location[0] <= x1 and y0 <= location[1] <= y1


def check_regions(images, results, prefixes):
    errors = []
    first_rectangles = results[0][0]
    for image, (rectangles, assignment) in zip(images, results):
        if rectangles != first_rectangles:
            for name in sorted(set(rectangles) | set(first_rectangles)):
                if rectangles.get(name) != first_rectangles.get(name):
                    errors.append(f"region {name} is {first_rectangles.get(name)} in {images[0].name} "
                                  f"and {rectangles.get(name)} in {image.name}")
        for cell_name, region in sorted(assignment.items()):
            if cell_name not in image.cells:
                errors.append(f"{image.name}: {cell_name} constrained to {region} but not in the netlist")
                continue
            location = image.location(cell_name)
            if not inside(rectangles[region], location):
                errors.append(f"{image.name}: {cell_name} placed at X{location[0]}/Y{location[1]}, "
                              f"outside region {region} {rectangles[region]}")
            unit = owner(cell_name, prefixes)
            if unit is not None and unit != region:
                errors.append(f"{image.name}: region {region} holds {cell_name}, a cell of the {unit} unit")
    return errors


def compare_assignment(images, results, prefixes):
    errors = []
    for i in range(len(images)):
        for j in range(i + 1, len(images)):
            a, b = results[i][1], results[j][1]
            common = (set(images[i].cells) & set(images[j].cells))
            for cell_name in sorted(common):
                if images[i].cells[cell_name]["type"] not in LOGIC or owner(cell_name, prefixes) in (None, "core"):
                    continue
                if a.get(cell_name) != b.get(cell_name):
                    errors.append(f"{cell_name}: region {a.get(cell_name)} in {images[i].name} and "
                                  f"{b.get(cell_name)} in {images[j].name}")
    return errors


def report(rule, errors):
    print(f"check_shell: {rule}: {len(errors)} differences")
    for line in errors[:EXAMPLES]:
        print(f"check_shell:   {line}")
    if len(errors) > EXAMPLES:
        print(f"check_shell:   and {len(errors) - EXAMPLES} more")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("images", nargs="+", metavar="NAME=ROUTED_JSON")
    parser.add_argument("--regions", default="flow/regions.py")
    parser.add_argument("--iodb", default=IODB)
    args = parser.parse_args()

    try:
        named = []
        for item in args.images:
            name, _, path = item.partition("=")
            if not name or not path:
                raise CheckError(f"{item}: expected NAME=ROUTED_JSON")
            named.append((name, path))
        if len(named) < 2:
            raise CheckError("at least two images are needed")

        iodb = json.loads(Path(args.iodb).read_text())
        sites = {pin: f"X{loc['col']}/Y{loc['row']}/PIO{loc['pio']}"
                 for pin, loc in iodb["packages"][PACKAGE].items()}
        prefixes = unit_prefixes(args.regions)
        if not prefixes:
            raise CheckError(f"{args.regions}: no unit prefixes")

        images, pad_sets, results, failures = [], [], [], 0
        for name, path in named:
            # The regions are recovered by running the script again, so it must be the one the
            # image was placed with.
            if os.path.getmtime(path) < os.path.getmtime(args.regions):
                raise CheckError(f"{name}: {path} is older than {args.regions}, so it was not placed "
                                 "with the regions checked here")
            image = Image(name, path)
            found, errors = pads(image, sites)
            report(f"{name} pads", errors)
            failures += len(errors)
            rectangles, assignment = run_regions(image, args.regions)
            counts = {region: 0 for region in rectangles}
            for region in assignment.values():
                counts[region] += 1
            print(f"check_shell: {name}: {len(found)} pads, " +
                  ", ".join(f"{region} {count}" for region, count in counts.items()))
            images.append(image)
            pad_sets.append(found)
            results.append((rectangles, assignment))

        checks = [("I/O sites", compare_pads(images, pad_sets)),
                  ("region rectangles, placement and units", check_regions(images, results, prefixes)),
                  ("region of cells common to two images", compare_assignment(images, results, prefixes))]
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"check_shell: cannot check: {error}")
        return 1

    for rule, errors in checks:
        report(rule, errors)
        failures += len(errors)
    print(f"check_shell: {len(images)} images, {len(pad_sets[0])} port bits, {len(results[0][0])} regions, "
          f"{failures} differences")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
