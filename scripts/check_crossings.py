#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from routed_design import (CLOCK_PINS, DOMAINS, Delays, InputError, Netlist, clock_name, domain_of,  # noqa: E402
                           list_tables, read_json, read_periods, read_text)

# Synchronizer library: the source file of a launching register tells what a crossing into a
# two-flop synchronizer belongs to.
FIFO_FILES = {"pd_async_fifo.sv"}
HANDSHAKE_FILES = {"pd_handshake.sv", "pd_rx_stats.sv", "pd_stats.sv"}
RESET_FILES = {"pd_reset_sync.sv"}
HELD_REGISTERS = {("pd_handshake.sv", "hold"), ("pd_rx_stats.sv", "held")}

TOLERANCE = 0.002  # ns, rounding between nextpnr's report and its SDF


def parse_args():
    parser = argparse.ArgumentParser(description="Check every clock crossing of a routed design "
                                     "against the crossing table of the specification.")
    parser.add_argument("--routed", required=True, help="routed netlist written by nextpnr --write")
    parser.add_argument("--report", required=True, help="report written by nextpnr --report")
    parser.add_argument("--sdf", required=True, help="SDF written by nextpnr from the routed netlist")
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--lpf", default="constraints/pallet_dedup.lpf")
    parser.add_argument("--all", action="store_true", help="print every crossing, not only the failures")
    return parser.parse_args()


# CROSSING TABLE OF THE SPECIFICATION
def domain_set(text, all_domains):
    result = set()
    for token in re.split(r",\s*|\s+and\s+", text.strip()):
        token = token.strip().strip("`")
        if token == "every domain":
            result |= all_domains
        elif token in ("rx n", "rx0 to rx5"):
            result |= {f"rx{n}" for n in range(6)}
        elif token in all_domains:
            result.add(token)
        else:
            raise InputError(f"crossing table names an unknown domain '{token}'")
    return result


def synchronizer_kinds(text):
    text = text.lower()
    kinds = set()
    if "none" in text:
        kinds.add("none")
    if "async fifo" in text:
        kinds.add("async FIFO")
    if "handshake" in text:
        kinds.add("handshake")
    if "asynchronous assert" in text:
        kinds.add("reset")
    if re.search(r"two flops|two-flop synchronizer", text):
        kinds.add("two flops")
    if "loaded in reset" in text:
        kinds.add("reset load")
    if not kinds:
        raise InputError(f"crossing table has an unknown synchronizer '{text}'")
    return kinds


def bound_rule(text):
    parts = dict((part, float(value)) for value, part in
                 re.findall(r"(\d+(?:\.\d+)?)\s*ns for the (pointers|data)", text))
    if parts:
        if set(parts) != {"pointers", "data"}:
            raise InputError(f"crossing table gives a bound for only the {' and '.join(parts)}: '{text}'")
        return parts
    numbers = re.findall(r"(\d+(?:\.\d+)?)\s*ns", text)
    if len(numbers) > 1:
        raise InputError(f"crossing table has more than one bound in '{text}'")
    if numbers:
        return float(numbers[0])
    if "period of the destination" in text:
        return "destination"
    raise InputError(f"crossing table has a maximum routed delay without a figure: '{text}'")


def read_crossing_table(spec, all_domains):
    tables = list_tables(read_text(spec, "specification"), "Clock crossings")
    if not tables:
        raise InputError("specification has no crossing table")
    header, *body = tables[0]
    wanted = ["From", "To", "Signal", "Synchronizer", "Maximum routed delay"]
    if [h.strip() for h in header] != wanted:
        raise InputError(f"crossing table columns are {header}, not {wanted}")
    rows = []
    for cells in body:
        if len(cells) != len(wanted):
            raise InputError(f"crossing table row {cells} has {len(cells)} cells")
        rows.append({"from": domain_set(cells[0], all_domains), "to": domain_set(cells[1], all_domains),
                     "signal": cells[2], "kinds": synchronizer_kinds(cells[3]), "bound": bound_rule(cells[4])})
    if not rows:
        raise InputError("crossing table has no rows")
    return rows


# TIMING GRAPH
class Graph:
    def __init__(self, netlist, delays):
        self.succ, self.pred = defaultdict(list), defaultdict(list)
        self.launch = {}   # output pin: (clock, edge, clock to output or None)
        self.capture = {}  # input pin: (clock, edge, setup)
        for cell in delays.celltype:
            if cell and cell not in netlist.cells:
                raise InputError(f"delay file cell {cell} is not in the routed netlist")

        for (source, sink), delay in delays.interconnect.items():
            self.add(source, sink, delay)

        for cell, arcs in delays.iopath.items():
            cell_type = netlist.cells[cell]["type"]
            clocks = CLOCK_PINS.get(cell_type, set())
            for (from_pin, to_pin), delay in arcs.items():
                if cell_type == "DCCA":
                    continue
                if from_pin in clocks:
                    clock = netlist.clock_of(cell, from_pin)
                    if clock is not None:
                        self.launch[(cell, to_pin)] = (*clock, delay)
                else:
                    self.add((cell, from_pin), (cell, to_pin), delay)

        for cell, checks in delays.setup.items():
            for pin, (clock_pin, setup) in checks.items():
                clock = netlist.clock_of(cell, clock_pin)
                if clock is not None and netlist.net(cell, pin) is not None:
                    self.capture[(cell, pin)] = (*clock, setup)

        # A distributed RAM is written on WCK and read through F without a clock. nextpnr has no
        # arc from WCK to F, so its data is launched at F with no clock-to-output figure.
        for name, cell in netlist.cells.items():
            if cell["type"] == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE") == "DPRAM":
                clock = netlist.clock_of(name, "WCK")
                if clock is not None and netlist.net(name, "F") is not None:
                    self.launch[(name, "F")] = (*clock, None)

        self.check_routed(netlist, delays)
        self.check_launched(netlist)
        self.order = self.topological()

    def add(self, source, sink, delay):
        self.succ[source].append((sink, delay))
        self.pred[sink].append((source, delay))

    # Every data connection of the netlist must have a routed delay
    def check_routed(self, netlist, delays):
        missing = []
        for bit, (driver, port) in netlist.driver.items():
            if netlist.cells[driver]["type"] in ("DCCA", "EHXPLLL", "GND", "VCC"):
                continue
            for user, user_port in netlist.users[bit]:
                user_type = netlist.cells[user]["type"]
                if user_port in CLOCK_PINS.get(user_type, set()) or user_type == "DCCA":
                    continue
                if ((driver, port), (user, user_port)) not in delays.interconnect:
                    missing.append(f"{driver}/{port} -> {user}/{user_port}")
        if missing:
            raise InputError(f"{len(missing)} connections have no routed delay, first {missing[0]}")

    # A clocked cell whose output feeds timed logic must have a clock-to-output delay, or its
    # crossings would go unseen.
    def check_launched(self, netlist):
        for name, cell in netlist.cells.items():
            clocks = CLOCK_PINS.get(cell["type"], set()) - {"CLKI", "CLKFB"}
            if cell["type"] in ("DCCA", "EHXPLLL") or not any(netlist.net(name, pin) for pin in clocks):
                continue
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output" and port not in ("IOLDO", "IOLTO") and self.succ.get((name, port)) \
                        and (name, port) not in self.launch and not self.pred.get((name, port)):
                    raise InputError(f"clocked output {name}/{port} has no clock-to-output delay")

    def topological(self):
        nodes = set(self.succ) | set(self.pred)
        count = {node: len(self.pred[node]) for node in nodes}
        queue = deque(node for node in nodes if count[node] == 0)
        order = []
        while queue:
            node = queue.popleft()
            order.append(node)
            for sink, _ in self.succ[node]:
                count[sink] -= 1
                if count[sink] == 0:
                    queue.append(sink)
        if len(order) != len(nodes):
            stuck = next(node for node in nodes if count[node] > 0)
            raise InputError(f"combinational loop through {stuck[0]}/{stuck[1]}")
        return order


def find_crossings(graph, netlist):
    domains = sorted({domain_of(c[0]) for c in list(graph.launch.values()) + list(graph.capture.values())})
    bit = {domain: 1 << n for n, domain in enumerate(domains)}
    mask = defaultdict(int)
    for node in graph.order:
        if node in graph.launch:
            mask[node] |= bit[domain_of(graph.launch[node][0])]
        for sink, _ in graph.succ[node]:
            mask[sink] |= mask[node]
    for node, launch in graph.launch.items():
        if node not in mask:
            mask[node] = bit[domain_of(launch[0])]

    position = {node: n for n, node in enumerate(graph.order)}
    crossings = []
    for end, (clock, edge, setup) in graph.capture.items():
        own = bit[domain_of(clock)]
        if not mask[end] & ~own:
            continue
        cone, queue = {end}, [end]
        while queue:
            node = queue.pop()
            for source, _ in graph.pred[node]:
                if source not in cone and mask[source] & ~own:
                    cone.add(source)
                    queue.append(source)
        distance = {end: setup}
        for node in sorted(cone, key=lambda n: position.get(n, -1), reverse=True):
            if node == end:
                continue
            reach = [delay + distance[sink] for sink, delay in graph.succ[node] if sink in distance]
            if reach:
                distance[node] = max(reach)
        for node in cone:
            launch = graph.launch.get(node)
            if launch is None or domain_of(launch[0]) == domain_of(clock) or node not in distance:
                continue
            total = distance[node] + (launch[2] or 0.0)
            crossings.append({"source": node, "sink": end, "from_clock": launch[:2], "to_clock": (clock, edge),
                              "delay": total, "partial": launch[2] is None})
    return crossings


# CLASSIFICATION
# Synthesis names many registers after the logic around them, so reports cut a name at the
# first generated part.
def base_name(register):
    register = re.split(r"_(?:TRELLIS_|LUT4_|CCU2C_|PFUMX|L6MUX)|\$", register, maxsplit=1)[0]
    register = re.sub(r"(\.\d+)+(_[A-Z]+\d*)?$", "", register)
    return re.sub(r"\[\d+\]", "[*]", register)


def instance(register):
    return register.rsplit(".", 1)[0] if "." in register else ""


def fifo_instances(netlist):
    result = set()
    for name, cell in netlist.cells.items():
        if netlist.source_file(name) in FIFO_FILES:
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output" and netlist.net(name, port) is not None:
                    result.add(instance(netlist.register(name, port)))
    return result


def classify(crossing, netlist, fifos, graph):
    source_cell, source_pin = crossing["source"]
    sink_cell, sink_pin = crossing["sink"]
    source_file, sink_file = netlist.source_file(source_cell), netlist.source_file(sink_cell)
    source_register = netlist.register(source_cell, source_pin)
    sink_register = netlist.register(sink_cell, "Q") if netlist.cells[sink_cell]["type"] == "TRELLIS_FF" else sink_cell
    crossing["source_register"], crossing["sink_register"] = source_register, sink_register

    if sink_pin == "LSR" and sink_file in RESET_FILES:
        return "reset"
    if (netlist.cells[sink_cell]["type"] == "TRELLIS_FF" and sink_pin in ("DI", "M")
            and netlist.async_reg(sink_cell, "Q")):
        if source_file in FIFO_FILES:
            return "async FIFO"
        if source_file in HANDSHAKE_FILES:
            return "handshake"
        return "two flops"
    if crossing["partial"]:
        ram = source_cell.split(".mem", 1)[0] if ".mem" in source_cell else None
        return "async FIFO" if ram in fifos else "none"
    # Synthesis renames the capture register of a handshake, so it is known by its source file only
    leaves = {name.rsplit(".", 1)[-1] for name in netlist.aliases(source_cell, source_pin)}
    if ({(source_file, leaf) for leaf in leaves} & HELD_REGISTERS
            and (source_file != "pd_handshake.sv" or sink_file == source_file)):
        return "handshake"
    if loaded_in_reset(crossing, netlist, graph):
        return "reset load"
    return "none"


# LOADS IN RESET
# A quasi-static value may skip the synchronizer when its destination takes it only in reset.
# That is shown from the netlist, not from names: every path from the launching register must
# pass a LUT that ignores it while the output of a reset synchronizer on the destination's
# clock is low.
def lut_function(cell):
    parameters = cell.get("parameters", {})
    if cell["type"] != "TRELLIS_COMB" or parameters.get("MODE", "LOGIC") != "LOGIC":
        return None
    value = parameters.get("INITVAL")
    if isinstance(value, int):
        return value & 0xFFFF
    if isinstance(value, str) and re.fullmatch(r"[01]{1,32}", value.strip()):
        return int(value.strip(), 2) & 0xFFFF
    return None


def reset_output(netlist, cell, pin, clock):
    driver = netlist.driver.get(netlist.net(cell, pin))
    if driver is None or driver[1] != "Q":
        return False
    flop = driver[0]
    return (netlist.cells[flop]["type"] == "TRELLIS_FF" and netlist.source_file(flop) in RESET_FILES
            and not netlist.async_reg(flop, "Q") and netlist.clock_of(flop, "CLK") == clock)


def ignores_while_low(function, reset_pin, inputs):
    pins = "ABCD"
    reset_bit = 1 << pins.index(reset_pin)
    input_mask = sum(1 << pins.index(pin) for pin in inputs)
    for index in range(16):
        if index & reset_bit or index & input_mask:
            continue
        outputs = {(function >> (index | other)) & 1 for other in range(16) if other & ~input_mask == 0}
        if len(outputs) > 1:
            return False
    return True


def reach(start, edges):
    seen, queue = {start}, [start]
    while queue:
        for node, _ in edges[queue.pop()]:
            if node not in seen:
                seen.add(node)
                queue.append(node)
    return seen


def loaded_in_reset(crossing, netlist, graph):
    source, sink = crossing["source"], crossing["sink"]
    if netlist.cells[sink[0]]["type"] != "TRELLIS_FF" or crossing["partial"]:
        return False
    clock = netlist.clock_of(sink[0], "CLK")
    cone = reach(source, graph.succ) & reach(sink, graph.pred)
    gates = set()
    for cell in {node[0] for node in cone if node[1] == "F"}:
        function = lut_function(netlist.cells[cell])
        inputs = {pin for pin in "ABCD" if (cell, pin) in cone}
        if function is None or not inputs:
            continue
        if any(pin not in inputs and reset_output(netlist, cell, pin, clock)
               and ignores_while_low(function, pin, inputs) for pin in "ABCD"):
            gates.add(cell)
    if not gates:
        return False
    seen, queue = {source}, [source]
    while queue:
        node = queue.pop()
        for following, _ in graph.succ[node]:
            if following[0] in gates and following[0] == node[0]:
                continue
            if following == sink:
                return False
            if following not in seen:
                seen.add(following)
                queue.append(following)
    return True


def match_rows(crossing, rows, periods_by_domain):
    source, sink, kind = crossing["from"], crossing["to"], crossing["kind"]
    matches = []
    for row in rows:
        forward = source in row["from"] and sink in row["to"]
        backward = source in row["to"] and sink in row["from"]
        if kind in row["kinds"] and (forward or (kind in ("handshake", "async FIFO") and backward)):
            bound = row["bound"]
            if bound == "destination":
                if sink not in periods_by_domain:
                    raise InputError(f"pin file has no frequency for the {sink} clock")
                bound = periods_by_domain[sink]
            elif isinstance(bound, dict):
                bound = bound["data" if crossing["partial"] else "pointers"]
            matches.append((not forward, bound, row["signal"]))
    return [(bound, signal) for _, bound, signal in sorted(matches, key=lambda m: m[0])]


# NEXTPNR'S OWN CROSS-DOMAIN PATHS
# nextpnr names a clock after the net at its loads, which is a buffer's output where the RTL
# instantiates the buffer (usb_clock for usb_clk), so such a name is followed back to its root.
def report_clock(netlist, net):
    name = clock_name(net)
    if name in DOMAINS:
        return name
    bit = netlist.bit_of(net)
    return netlist.clock_root(bit)[0] if bit is not None else name


def report_pairs(report_path, netlist):
    report = read_json(report_path, "timing report")
    if not isinstance(report, dict):
        raise InputError(f"timing report {report_path} is not a JSON object")
    for section in ("critical_paths", "fmax"):
        if section not in report:
            raise InputError(f"timing report {report_path} has no '{section}' section")
    pairs = {}
    for path in report["critical_paths"]:
        try:
            ends = [path["from"], path["to"]]
            delay = sum(float(step["delay"]) for step in path["path"])
        except (KeyError, TypeError, ValueError):
            raise InputError(f"timing report {report_path} has an unreadable critical path")
        if "<async>" in ends:
            continue
        (from_edge, from_net), (to_edge, to_net) = (end.split(" ", 1) for end in ends)
        from_clock, to_clock = (report_clock(netlist, from_net), from_edge), (report_clock(netlist, to_net), to_edge)
        if from_clock[0] != to_clock[0]:
            pairs[(from_clock, to_clock)] = delay
    return pairs


def compare_with_report(crossings, pairs):
    worst = defaultdict(float)
    for crossing in crossings:
        if not crossing["partial"]:
            key = (crossing["from_clock"], crossing["to_clock"])
            worst[key] = max(worst[key], crossing["delay"])
    problems = []
    for key, delay in sorted(pairs.items()):
        if key not in worst:
            problems.append(f"nextpnr reports {pair_name(key)} at {delay:.3f} ns, which the analysis did not find")
        elif abs(worst[key] - delay) > TOLERANCE:
            problems.append(f"{pair_name(key)}: analysis {worst[key]:.3f} ns, nextpnr {delay:.3f} ns")
    for key in sorted(set(worst) - set(pairs)):
        problems.append(f"analysis finds {pair_name(key)} at {worst[key]:.3f} ns, which nextpnr does not report")
    return problems


def pair_name(key):
    (from_clock, from_edge), (to_clock, to_edge) = key
    return f"{from_edge} {from_clock} -> {to_edge} {to_clock}"


# SYNCHRONIZER STAGES
# The first flop of a synchronizer is the capturing flop of a crossing whose output carries
# async_reg. Its second flops are the flops on the same clock and edge whose data pin its output
# reaches with no logic in between. The delay is measured as for a crossing, from the clock pin of
# the first flop to the setup point of the second. The specification gives no bound for it, so it
# is reported and only a first flop without a second fails. The output route is the longest
# routed net from a second flop to a cell that takes its output. A crossing class is a kind of
# synchronizer between two domains, with the receive domains taken as one.
RX_DOMAIN = re.compile(r"^rx\d+$")


def synchronizer_stages(crossings, netlist, graph, rows, periods_by_domain):
    firsts = {}
    for crossing in crossings:
        cell = crossing["sink"][0]
        if netlist.cells[cell]["type"] == "TRELLIS_FF" and netlist.async_reg(cell, "Q"):
            firsts.setdefault(cell, crossing)

    stages, stage_failures = {}, []
    for cell, crossing in sorted(firsts.items()):
        launch = graph.launch.get((cell, "Q"))
        matches = match_rows(crossing, rows, periods_by_domain)
        signal = matches[0][1] if matches else "not listed"
        first_register = netlist.register(cell, "Q")
        seconds = []
        for sink, delay in graph.succ.get((cell, "Q"), []):
            capture = graph.capture.get(sink)
            if (launch is not None and capture is not None and capture[:2] == launch[:2]
                    and netlist.cells[sink[0]]["type"] == "TRELLIS_FF" and sink[1] in ("DI", "M")):
                seconds.append((launch[2] + delay + capture[2], sink))
        if not seconds:
            stage_failures.append(f"FAIL stage {crossing['from']} -> {crossing['to']} {crossing['kind']}: "
                                  f"first flop {first_register} ({cell}) has no second flop on its own clock "
                                  f"[{signal}]")
            continue
        delay, (second, pin) = max(seconds)
        key = (crossing["kind"], crossing["from"], crossing["to"], base_name(first_register))
        stage = stages.setdefault(key, {"delay": -1.0, "bits": 0, "signal": signal, "output": 0.0})
        stage["bits"] += 1
        for _, (flop, _) in seconds:
            stage["output"] = max([stage["output"]] + [route for _, route in graph.succ.get((flop, "Q"), [])])
        if delay > stage["delay"]:
            stage.update(delay=delay, first=first_register, second=f"{netlist.register(second, 'Q')}/{pin}")
    return stages, stage_failures


def print_stages(args, stages, stage_failures):
    print(f"{sum(stage['bits'] for stage in stages.values())} synchronizer flops in {len(stages)} synchronizers, "
          f"{len(stage_failures)} without a second flop. Stage delays are in ns from the clock pin of the "
          f"first flop to the setup point of the second.")
    longest = {}
    for (kind, source, sink, _), stage in sorted(stages.items()):
        if args.all:
            print(f"stage {source:>12} -> {sink:<12} {kind:10} {stage['delay']:7.3f} ns  "
                  f"output route {stage['output']:6.3f} ns  {stage['bits']:3} x "
                  f"{stage['first']} -> {stage['second']}  [{stage['signal']}]")
        crossing_class = (kind, RX_DOMAIN.sub("rx n", source), RX_DOMAIN.sub("rx n", sink))
        if stage["delay"] > longest.get(crossing_class, (-1.0,))[0]:
            longest[crossing_class] = (stage["delay"], source, sink, stage["first"])
    for (kind, source_class, sink_class), (delay, source, sink, first) in sorted(longest.items()):
        print(f"longest stage {source_class:>6} -> {sink_class:<6} {kind:10} {delay:7.3f} ns  "
              f"{source} -> {sink}  {first}")
    for failure in stage_failures:
        print(failure)


def main():
    args = parse_args()
    try:
        periods = read_periods(args.lpf)
        periods_by_domain = {domain_of(clock): period for clock, period in periods.items()}
        rows = read_crossing_table(args.spec, set(periods_by_domain))
        netlist = Netlist(args.routed)
        pairs = report_pairs(args.report, netlist)
        delays = Delays(args.sdf)
        graph = Graph(netlist, delays)
        crossings = find_crossings(graph, netlist)
        return print_result(args, netlist, graph, crossings, rows, pairs, periods_by_domain)
    except InputError as error:
        print(f"check_crossings: FAIL: {error}")
        return 1


def print_result(args, netlist, graph, crossings, rows, pairs, periods_by_domain):
    fifos = fifo_instances(netlist)
    groups = {}
    for crossing in crossings:
        crossing["from"], crossing["to"] = domain_of(crossing["from_clock"][0]), domain_of(crossing["to_clock"][0])
        crossing["kind"] = classify(crossing, netlist, fifos, graph)
        key = (crossing["from"], crossing["to"], crossing["kind"], base_name(crossing["source_register"]),
               base_name(crossing["sink_register"]), crossing["sink"][1])
        group = groups.setdefault(key, {"delay": 0.0, "bits": 0, "partial": False, "crossing": crossing})
        group["bits"] += 1
        group["partial"] |= crossing["partial"]
        if crossing["delay"] >= group["delay"]:
            group["delay"], group["crossing"] = crossing["delay"], crossing

    failures, lines = [], []
    for key, group in sorted(groups.items()):
        source, sink, kind, source_register, sink_register, pin = key
        matches = match_rows(group["crossing"], rows, periods_by_domain)
        reasons = []
        if kind == "none" and not any("none" in r["kinds"] for r in rows
                                      if source in r["from"] and sink in r["to"]):
            reasons.append("destination is not the first flop of a synchronizer, nor loaded only in reset")
        if not matches:
            reasons.append(f"not listed: no row for {source} to {sink} with kind '{kind}'")
        bound = min((b for b, _ in matches), default=None)
        if bound is not None and group["delay"] > bound + 1e-9:
            reasons.append(f"{group['delay']:.3f} ns over the bound of {bound:.3f} ns")
        delay = f"{group['delay']:.3f}" + ("+" if group["partial"] else "")
        signal = matches[0][1] if matches else "-"
        status = "FAIL" if reasons else "ok"
        line = (f"{status:4} {source:>12} -> {sink:<12} {kind:10} {delay:>7} / "
                f"{'-' if bound is None else f'{bound:.3f}':>6} ns  {group['bits']:3} x "
                f"{source_register} -> {sink_register}/{pin}  [{signal}]")
        if reasons:
            line += "\n     " + "; ".join(reasons)
            failures.append(line)
        lines.append(line)

    problems = compare_with_report(crossings, pairs)
    stages, stage_failures = synchronizer_stages(crossings, netlist, graph, rows, periods_by_domain)
    print(f"{len(crossings)} crossing paths in {len(groups)} groups, {len(failures)} groups failing")
    print("Delays are in ns from the launching clock edge to the setup point. A '+' marks data read "
          "from a distributed RAM, which excludes the RAM's write-clock-to-output time.")
    for line in lines:
        if args.all or line.startswith("FAIL"):
            print(line)
    print_stages(args, stages, stage_failures)
    for problem in problems:
        print(f"REPORT MISMATCH {problem}")
    if failures or problems or stage_failures:
        print(f"check_crossings: FAIL ({len(failures)} crossing groups, {len(problems)} report mismatches, "
              f"{len(stage_failures)} synchronizers without a second flop)")
        return 1
    print("check_crossings: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
