#!/usr/bin/env python3
"""Check that routed images share one shell: I/O sites, region rectangles and region contents."""
import argparse
import json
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
TAG = "SHELL_REGION"

# Synthesis names a net that has no RTL name after the cells around it, and those names change
# between images, so a cell is compared across images only by nets with RTL names.
DERIVED = re.compile(r"\$|_(LUT4|TRELLIS_FF|TRELLIS_COMB|CCU2C|DP16KD|PFUMX|L6MUX21|TRELLIS_RAMW|TRELLIS_DPR16X4)_")


class CheckError(Exception):
    pass


# NETLIST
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
        self.design, self.module = design, tops[0]
        self.cells = self.module.get("cells", {})
        if not self.cells:
            raise CheckError(f"{name}: {path} holds no cells")
        self.net_names = {}
        for net_name, info in self.module.get("netnames", {}).items():
            for bit in info.get("bits", []):
                if isinstance(bit, int):
                    self.net_names.setdefault(bit, net_name)

    def location(self, cell_name):
        bel = self.cells[cell_name].get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            raise CheckError(f"{self.name}: cell {cell_name} is not placed ({bel or 'no NEXTPNR_BEL'}), "
                             "so this is not a routed image")
        return int(match.group(1)), int(match.group(2))

    def driven_nets(self, cell_name):
        cell = self.cells[cell_name]
        names = []
        for port, direction in cell.get("port_directions", {}).items():
            bits = cell.get("connections", {}).get(port, [])
            if direction == "output" and bits and isinstance(bits[0], int):
                names.append(self.net_names.get(bits[0], ""))
        return sorted(names)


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
def script_tables(script):
    """The REGIONS and PREFIXES tables of the region script, read without running its netlist part."""
    text = Path(script).read_text()
    head = text.split("for name, (x0, y0, x1, y1) in REGIONS.items()")[0]
    scope = {}
    exec(compile(head, script, "exec"), scope)
    for table in ("REGIONS", "PREFIXES"):
        if table not in scope:
            raise CheckError(f"{script}: no {table} table")
    prefixes = [(prefix, region) for prefix, region in scope["PREFIXES"] if region is not None]
    return scope["REGIONS"], prefixes, [prefix for prefix, _ in scope["PREFIXES"]]


def tagged_regions(image):
    """The region and rectangle that the placement run gave each held cell, from its SHELL_REGION attribute."""
    rectangles, assignment = {}, {}
    for cell_name, cell in image.cells.items():
        tag = cell.get("attributes", {}).get(TAG)
        if tag is None:
            continue
        fields = str(tag).split()
        if len(fields) != 5 or not all(field.isdigit() for field in fields[1:]):
            raise CheckError(f"{image.name}: {cell_name} has {TAG} '{tag}', expected a name and four tile numbers")
        region, rectangle = fields[0], tuple(int(field) for field in fields[1:])
        if rectangles.setdefault(region, rectangle) != rectangle:
            raise CheckError(f"{image.name}: region {region} is tagged as both {rectangles[region]} and {rectangle}")
        assignment[cell_name] = region
    if not assignment:
        raise CheckError(f"{image.name}: no cell carries {TAG}, so the image was not placed with this flow's "
                         "region script")
    return rectangles, assignment


def owner(cell_name, prefixes):
    for prefix, region in prefixes:
        if cell_name.startswith(prefix):
            return region
    return "core" if cell_name.startswith("u_core.") else None


def inside(rectangle, location):
    x0, y0, x1, y1 = rectangle
    return x0 <= location[0] <= x1 and y0 <= location[1] <= y1


def check_regions(images, results, regions, prefixes):
    errors = []
    for image, (rectangles, assignment) in zip(images, results):
        for name, rectangle in sorted(rectangles.items()):
            if regions.get(name) != rectangle:
                errors.append(f"{image.name}: region {name} is {rectangle}, the region script has "
                              f"{regions.get(name)}")
        for cell_name, region in sorted(assignment.items()):
            location = image.location(cell_name)
            if not inside(rectangles[region], location):
                errors.append(f"{image.name}: {cell_name} placed at X{location[0]}/Y{location[1]}, "
                              f"outside region {region} {rectangles[region]}")
            unit = owner(cell_name, prefixes)
            if unit is not None and unit != region:
                errors.append(f"{image.name}: region {region} holds {cell_name}, a cell of the {unit} unit")
    return errors


def identities(image, unit_prefixes):
    """Each logic cell named by the RTL nets it drives, where every one lies in a shell unit."""
    found, repeated = {}, set()
    for cell_name, cell in image.cells.items():
        if cell["type"] not in LOGIC:
            continue
        nets = image.driven_nets(cell_name)
        if not nets or not all(net.startswith(unit_prefixes) and not DERIVED.search(net) for net in nets):
            continue
        key = (cell["type"], tuple(nets))
        if key in found:
            repeated.add(key)
        found[key] = cell_name
    for key in repeated:
        del found[key]
    return found


def compare_assignment(images, results, unit_prefixes):
    errors, compared = [], 0
    named = [identities(image, unit_prefixes) for image in images]
    for i in range(len(images)):
        for j in range(i + 1, len(images)):
            a, b = results[i][1], results[j][1]
            for key in sorted(set(named[i]) & set(named[j])):
                region_a, region_b = a.get(named[i][key]), b.get(named[j][key])
                if region_a is None and region_b is None:
                    continue
                compared += 1
                if region_a != region_b:
                    errors.append(f"{key[0]} driving {', '.join(key[1])}: region {region_a} in {images[i].name} "
                                  f"and {region_b} in {images[j].name}")
    return errors, compared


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
        regions, prefixes, unit_prefixes = script_tables(args.regions)
        if not prefixes:
            raise CheckError(f"{args.regions}: no unit prefixes")

        images, pad_sets, results, failures = [], [], [], 0
        for name, path in named:
            image = Image(name, path)
            found, errors = pads(image, sites)
            report(f"{name} pads", errors)
            failures += len(errors)
            rectangles, assignment = tagged_regions(image)
            counts = {region: 0 for region in regions}
            for region in assignment.values():
                counts[region] = counts.get(region, 0) + 1
            print(f"check_shell: {name}: {len(found)} pads, " +
                  ", ".join(f"{region} {count}" for region, count in counts.items()))
            images.append(image)
            pad_sets.append(found)
            results.append((rectangles, assignment))

        common, compared = compare_assignment(images, results, tuple(unit_prefixes))
        if compared == 0:
            raise CheckError("no held cell could be matched between two images")
        checks = [("I/O sites", compare_pads(images, pad_sets)),
                  ("region rectangles, placement and units", check_regions(images, results, regions, prefixes)),
                  (f"region of cells common to two images ({compared} pairs compared)", common)]
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"check_shell: cannot check: {error}")
        return 1

    for rule, errors in checks:
        report(rule, errors)
        failures += len(errors)
    print(f"check_shell: {len(images)} images, {len(pad_sets[0])} port bits, {len(regions)} regions, "
          f"{failures} differences")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
