#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from routed_design import (InputError, Netlist, clock_name, list_tables, read_json, read_periods,  # noqa: E402
                           read_text)

DATABASE = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"
TOLERANCE = 0.002  # ns, rounding of the figures in the document
SOURCES = ("assumed", "database", "pin file", "routed design", "none")


def parse_args():
    parser = argparse.ArgumentParser(description="Check the SRAM and RGMII timing budgets of the pin "
                                     "document against a routed design.")
    parser.add_argument("--routed", required=True, help="routed netlist written by nextpnr --write")
    parser.add_argument("--report", required=True, help="report written by nextpnr --report")
    parser.add_argument("--doc", default="doc/pinout.rst")
    parser.add_argument("--lpf", default="constraints/pallet_dedup.lpf")
    parser.add_argument("--database", default=DATABASE, help="cell timing of the speed grade")
    return parser.parse_args()


class Budget:
    def __init__(self):
        self.lines = []  # name, passed, value, detail

    def line(self, name, slack, detail=""):
        self.lines.append((name, slack >= -1e-9, f"{slack:8.3f} ns", detail))

    def confirmed(self, name, detail):
        self.lines.append((name, True, "", detail))

    def fail(self, name, detail):
        self.lines.append((name, False, "", detail))

    @property
    def failed(self):
        return [line for line in self.lines if not line[1]]

    def print(self):
        for name, passed, value, detail in self.lines:
            print(f"{'ok' if passed else 'FAIL':4} {value:11}  {name}" + (f"  ({detail})" if detail else ""))


# FIGURES AND CHECKS OF THE DOCUMENT
def read_section(doc, section):
    tables = list_tables(read_text(doc, "document"), section)
    figures_table = next((t for t in tables if t and t[0][:1] == ["Figure"]), None)
    checks_table = next((t for t in tables if t and t[0][:1] == ["Check"]), None)
    if figures_table is None or checks_table is None:
        raise InputError(f"section '{section}' of {doc} lacks its figure or check table")
    figures = {}
    for row in figures_table[1:]:
        if len(row) != 3:
            raise InputError(f"figure row {row} of '{section}' does not have three cells")
        text, value, source = row
        symbols = [s for s in re.findall(r"``([^`]+)``", text) if "_" not in s]
        source = source.strip().lower()
        if not symbols:
            raise InputError(f"figure '{text}' of '{section}' has no symbol")
        if source not in SOURCES:
            raise InputError(f"figure '{text}' of '{section}' is not marked as one of {', '.join(SOURCES)}")
        values = [None] * len(symbols) if value.strip() == "no figure" else [parse_value(v, text)
                                                                               for v in value.split(",")]
        if len(values) != len(symbols):
            raise InputError(f"figure '{text}' of '{section}' has {len(values)} values for {len(symbols)} symbols")
        if (source == "none") != (values[0] is None):
            raise InputError(f"figure '{text}' of '{section}' must say 'no figure' exactly when its source is none")
        for symbol, figure in zip(symbols, values):
            figures[symbol] = (figure, source, text)
    checks = {row[0]: row[2] for row in checks_table[1:] if len(row) == 3}
    if len(checks) != len(checks_table) - 1:
        raise InputError(f"a check row of '{section}' does not have three cells")
    return figures, checks


def parse_value(text, figure):
    match = re.fullmatch(r"\s*(-?[\d.]+)(?:\s+to\s+(-?[\d.]+))?(?:\s+(?:min|max))?\s*", text)
    if not match:
        raise InputError(f"figure '{figure}' has an unreadable value '{text}'")
    low = float(match.group(1))
    return (low, float(match.group(2)) if match.group(2) else low)


# CELL TIMING DATABASE
class Database:
    def __init__(self, path):
        self.cells = read_json(path, "timing database")

    def entries(self, key):
        if key not in self.cells:
            raise InputError(f"timing database has no entry {key}")
        return self.cells[key]

    def path(self, key, source, sink):
        for entry in self.entries(key):
            if entry.get("type") == "IOPath" and entry.get("from_pin") == source and entry.get("to_pin") == sink:
                values = entry["rising"] + entry["falling"]
                return min(values) / 1000.0, max(values) / 1000.0
        raise InputError(f"timing database entry {key} has no path from {source} to {sink}")

    def setup_hold(self, key, pin):
        for entry in self.entries(key):
            if entry.get("type") == "SetupHold" and entry.get("pin") == pin:
                return max(entry["setup"]) / 1000.0, max(entry["hold"]) / 1000.0
        raise InputError(f"timing database entry {key} has no setup and hold for {pin}")


# I/O CELLS OF THE ROUTED NETLIST
class Pins:
    def __init__(self, netlist, budget):
        self.netlist, self.budget = netlist, budget

    def bits(self, port):
        if port not in self.netlist.ports:
            raise InputError(f"routed netlist has no top-level port {port}")
        return self.netlist.ports[port]["bits"]

    def pad(self, bit):
        pads = [cell for cell, pin in self.netlist.users.get(bit, [])
                if pin == "B" and self.netlist.cells[cell]["type"] == "TRELLIS_IO"]
        return pads[0] if len(pads) == 1 else None

    def iologic(self, pad):
        netlist = self.netlist
        for port in ("IOLDO", "IOLTO"):
            bit = netlist.net(pad, port)
            driver = netlist.driver.get(bit) if bit is not None else None
            if driver and netlist.cells[driver[0]]["type"] == "IOLOGIC":
                return driver[0]
        bit = netlist.net(pad, "O")
        users = [c for c, p in netlist.users.get(bit, []) if p == "PADDI"] if bit is not None else []
        return users[0] if users and netlist.cells[users[0]]["type"] == "IOLOGIC" else None

    def constant(self, cell, port):
        bit = self.netlist.net(cell, port)
        return {"$PACKER_GND_NET": 0, "$PACKER_VCC_NET": 1}.get(self.netlist.net_name(bit)) if bit is not None else None

    # Every bit of a port must be an I/O register or DDR cell on the named clock edge
    def check(self, name, port, io_type, mode, clock, data=None, label=None):
        problems = []
        for index, bit in enumerate(self.bits(port)):
            pin = f"{port}[{index}]"
            pad = self.pad(bit)
            if pad is None:
                problems.append(f"{pin} has no pad")
                continue
            found = self.netlist.cells[pad].get("attributes", {}).get("IO_TYPE")
            if found != io_type:
                problems.append(f"{pin} is {found}, not {io_type}")
            cell = self.iologic(pad)
            if cell is None:
                problems.append(f"{pin} has no register in its I/O cell")
                continue
            params = self.netlist.cells[cell].get("parameters", {})
            modes = set()
            if params.get("MODE") == "IREG_OREG":
                modes |= {m for m, key in (("OREG", "OUTREG.OUTREGMODE"), ("IREG", "FF.INREGMODE"),
                                           ("TSREG", "TSREG.OUTREGMODE")) if params.get(key) == "FF"}
            elif params.get("MODE") == "IDDRX1_ODDRX1":
                connected = {p for p, bits in self.netlist.cells[cell].get("connections", {}).items() if bits}
                if "IOLDO" in connected:
                    modes.add("ODDRX1F")
                if {"RXDATA0", "RXDATA1"} & connected:
                    modes.add("IDDRX1F")
            if not set(mode) <= modes:
                problems.append(f"{pin} has {', '.join(sorted(modes)) or 'no register'} in its I/O cell, "
                                f"not {', '.join(mode)}")
            found_clock = self.netlist.clock_of(cell, "CLK")
            wanted = clock(index) if callable(clock) else clock
            if found_clock != (wanted, "posedge"):
                problems.append(f"{pin} is clocked by {found_clock}, not the rising edge of {wanted}")
            if data is not None:
                levels = (self.constant(cell, "TXDATA0"), self.constant(cell, "TXDATA1"))
                if levels != data:
                    problems.append(f"{pin} drives {levels} in the two halves of its clock, not {data}")
        if problems:
            self.budget.fail(name, f"{len(problems)} problems, first: {problems[0]}")
        else:
            count = len(self.bits(port))
            self.budget.confirmed(name, f"{count} pin{'s' if count > 1 else ''}, {io_type}, {' and '.join(mode)} "
                                  f"on {label or clock}")


# PLL PHASES
def output_phase(netlist, periods, clock):
    # Phase offset of a PLL output in ns in the PLL's own convention, so only differences count
    bit = next((b for b, names in netlist.names.items() if clock in names), None)
    driver = netlist.driver.get(bit) if bit is not None else None
    if driver is None or netlist.cells[driver[0]]["type"] != "EHXPLLL":
        raise InputError(f"clock {clock} is not driven by a PLL in the routed netlist")
    pll, port = driver
    params = netlist.cells[pll]["parameters"]

    def number(key):
        value = params.get(key)
        if value is None:
            raise InputError(f"PLL {pll} has no {key}")
        return int(value, 2) if set(str(value)) <= {"0", "1"} and len(str(value)) > 8 else int(value)

    reference, _ = netlist.clock_root(netlist.net(pll, "CLKI"))
    if reference not in periods:
        raise InputError(f"PLL {pll} reference {reference} has no frequency in the pin file")
    feedback = params.get("FEEDBK_PATH", "CLKOP")
    vco = periods[reference] * number("CLKI_DIV") / (number("CLKFB_DIV") * number(f"{feedback}_DIV"))
    period = vco * number(f"{port}_DIV")
    if clock in periods and abs(period - periods[clock]) > 0.001:
        raise InputError(f"PLL {pll} makes {clock} with a period of {period:.3f} ns, the pin file {periods[clock]:.3f} ns")
    return (number(f"{port}_CPHASE") + number(f"{port}_FPHASE") / 8.0) * vco, period, pll


def relative_phase(netlist, periods, clock, reference):
    late, period, pll = output_phase(netlist, periods, clock)
    early, _, other = output_phase(netlist, periods, reference)
    if pll != other:
        raise InputError(f"{clock} and {reference} come from different PLLs, so their phase is unknown")
    return (late - early) % period


def report_paths(path):
    report = read_json(path, "timing report")
    if not isinstance(report, dict) or "critical_paths" not in report:
        raise InputError(f"timing report {path} has no 'critical_paths' section")
    worst = {}
    for entry in report["critical_paths"]:
        try:
            delay = sum(float(step["delay"]) for step in entry["path"])
            ends = []
            for end in (entry["from"], entry["to"]):
                edge, _, net = end.partition(" ")
                ends.append((clock_name(net), edge))
        except (KeyError, TypeError, ValueError):
            raise InputError(f"timing report {path} has an unreadable critical path")
        worst[tuple(ends)] = max(delay, worst.get(tuple(ends), 0.0))
    return worst


# BUDGETS
def period_of(periods, clock):
    if clock not in periods:
        raise InputError(f"pin file has no frequency for {clock}")
    return periods[clock]


def figure(figures, symbol, section):
    if symbol not in figures:
        raise InputError(f"section '{section}' has no figure ``{symbol}``")
    return figures[symbol]


def confirm(budget, figures, symbol, low, high, section, source):
    value, marked, text = figure(figures, symbol, section)
    if marked != source:
        budget.fail(f"figure {symbol}", f"'{text}' is marked {marked}, but comes from the {source}")
    elif value is None or abs(value[0] - low) > TOLERANCE or abs(value[1] - high) > TOLERANCE:
        budget.fail(f"figure {symbol}", f"the document gives {value}, the {source} {low:.3f} to {high:.3f}")
    else:
        budget.confirmed(f"figure {symbol}", f"{low:.3f} to {high:.3f} from the {source}")
    return low, high


def assumed_figure(budget, figures, symbol, section):
    value, source, text = figure(figures, symbol, section)
    if source != "assumed" or value is None:
        raise InputError(f"figure ``{symbol}`` of '{section}' must be an assumed figure with a value")
    budget.confirmed(f"figure {symbol}", f"{value[0]:.3f} to {value[1]:.3f}, assumed")
    return value


def compare(budget, checks, name, slack, section, detail=""):
    if name not in checks:
        budget.fail(name, f"section '{section}' has no check row '{name}'")
        return
    stated = checks.pop(name)
    numbers = re.findall(r"-?\d+\.\d+", stated)
    if stated.strip() == "routed design":
        pass
    elif not numbers or abs(float(numbers[0]) - slack) > TOLERANCE:
        budget.fail(name, f"computed {slack:.3f} ns, the document states '{stated}'")
        return
    budget.line(name, slack, detail)


def sram_budget(budget, netlist, database, periods, paths, doc):
    section = "SRAM timing budget"
    figures, checks = read_section(doc, section)
    pins = Pins(netlist, budget)

    # I/O structure the figures assume
    for port in sorted(p for p in netlist.ports if p.startswith("sram_") and p not in ("sram_clk", "sram_dq")):
        pins.check(f"{port} pins", port, "LVCMOS33", ["OREG"], "clk_sram")
    pins.check("sram_dq pins", "sram_dq", "LVCMOS33", ["IREG", "OREG", "TSREG"], "clk_sram_cap")
    pins.check("sram_clk pins", "sram_clk", "LVCMOS33", ["ODDRX1F"], "clk_sram", data=(0, 1))

    period = confirm(budget, figures, "T", *[period_of(periods, "clk_sram")] * 2, section, "pin file")[0]
    phase = relative_phase(netlist, periods, "clk_sram_cap", "clk_sram")
    confirm(budget, figures, "phase", phase, phase, section, "routed design")
    io_type = "PIO:IOTYPE=LVCMOS33"
    oreg = confirm(budget, figures, "tOREG", *database.path("IOLOGIC:MODE=OREG", "CLK", "IOLDO"), section, "database")
    oddr = confirm(budget, figures, "tODDR", *database.path("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO"), section, "database")
    tsreg = confirm(budget, figures, "tTSREG", *database.path("IOLOGIC:MODE=TSREG", "CLK", "IOLTO"), section, "database")
    obuf = confirm(budget, figures, "tOBUF", *database.path(io_type, "PADDO", "PAD"), section, "database")
    oe = confirm(budget, figures, "tOE", *database.path(io_type, "PADDT", "PAD"), section, "database")
    ibuf = confirm(budget, figures, "tIBUF", *database.path(io_type, "PAD", "PADDI"), section, "database")
    setup, hold = database.setup_hold("IOLOGIC:MODE=IREG", "DI")
    confirm(budget, figures, "tIS", setup, setup, section, "database")
    confirm(budget, figures, "tIH", hold, hold, section, "database")

    assumed = {}
    for symbol in ("tCO", "tOH", "tS", "tH", "tCHZ", "tPCB"):
        assumed[symbol] = assumed_figure(budget, figures, symbol, section)[1]
    a = assumed

    # A skew figure, where there is one, comes off every slack
    skew = figure(figures, "tSKEW", section)[0]
    if skew is not None:
        skew = assumed_figure(budget, figures, "tSKEW", section)[1]
    margin = skew or 0.0

    edge_early = period / 2 + oddr[0] + obuf[0] + a["tPCB"]
    edge_late = period / 2 + oddr[1] + obuf[1] + a["tPCB"]
    early, late = oreg[0] + obuf[0] + a["tPCB"], oreg[1] + obuf[1] + a["tPCB"]
    valid = period + edge_late + a["tCO"] + a["tPCB"] + ibuf[1]
    held = 2 * period + edge_early + a["tOH"] + a["tPCB"] + ibuf[0]

    compare(budget, checks, "Address setup", edge_early - late - a["tS"] - margin, section)
    compare(budget, checks, "Address hold", period + early - edge_late - a["tH"] - margin, section)
    compare(budget, checks, "Write data setup, launched at ``2T + phase``",
            edge_early - phase - late - a["tS"] - margin, section)
    compare(budget, checks, "Write data hold", period + phase + early - edge_late - a["tH"] - margin, section)
    compare(budget, checks, "Read data valid at the input register", valid, section, "time, not a slack")
    compare(budget, checks, "Read data held at the input register", held, section, "time, not a slack")
    compare(budget, checks, "Read capture setup, at ``3T + phase``", 3 * period + phase - valid - setup - margin,
            section)
    compare(budget, checks, "Read capture hold", held - 3 * period - phase - hold - margin, section)
    # a write follows a read after an idle cycle, so our drivers come on at 4T + phase
    compare(budget, checks, "Bus handover after a read",
            4 * period + phase + tsreg[0] + oe[0] - (edge_late + 2 * period + a["tCHZ"]) - margin, section)

    # Routed crossings between the two clocks, timed from launch edge to capture edge
    for name, source, sink, offset in (("Write data into ``clk_sram_cap``", "clk_sram", "clk_sram_cap", phase),
                                       ("Read data into ``clk_sram``", "clk_sram_cap", "clk_sram", -phase)):
        found = {key: delay for key, delay in paths.items() if key[0][0] == source and key[1][0] == sink}
        if not found:
            checks.pop(name, None)
            budget.fail(name, f"nextpnr's report has no path from {source} to {sink}")
        for ((_, launch), (_, capture)), delay in sorted(found.items()):
            window = (offset + (period / 2 if capture == "negedge" else 0)
                      - (period / 2 if launch == "negedge" else 0)) % period
            compare(budget, dict(checks), name, window - delay - margin, section,
                    f"{launch} {source} to {capture} {sink}: {window:.3f} ns less {delay:.3f} ns routed")
        checks.pop(name, None)

    checks.pop("Clock skew", None)
    if skew is None:
        budget.fail("Clock skew", "no figure for the clock skew at the SRAM I/O cells")
    else:
        budget.confirmed("Clock skew", f"{skew:.3f} ns taken off every slack above")
    for name in checks:
        budget.fail(name, "the check cannot compute this line")


def rgmii_budget(budget, netlist, database, periods, doc):
    section = "RGMII timing budget"
    figures, checks = read_section(doc, section)
    pins = Pins(netlist, budget)
    phys = len(pins.bits("phy_rxc"))

    pins.check("phy_rxd pins", "phy_rxd", "LVCMOS25", ["IDDRX1F"], lambda n: f"phy_rxc[{n // 4}]",
               label="the RXC of its PHY")
    pins.check("phy_rx_ctl pins", "phy_rx_ctl", "LVCMOS25", ["IDDRX1F"], lambda n: f"phy_rxc[{n}]",
               label="the RXC of its PHY")
    pins.check("phy_txd pins", "phy_txd", "LVCMOS25", ["ODDRX1F"], "clk_tx")
    pins.check("phy_tx_ctl pins", "phy_tx_ctl", "LVCMOS25", ["ODDRX1F"], "clk_tx")
    pins.check("phy_txc pins", "phy_txc", "LVCMOS25", ["ODDRX1F"], "clk_tx90", data=(1, 0))

    io_type = "PIO:IOTYPE=LVCMOS25"
    ibuf = confirm(budget, figures, "tIBUF", *database.path(io_type, "PAD", "PADDI"), section, "database")
    setup, hold = database.setup_hold("IOLOGIC:MODE=IDDRX1F", "DI")
    confirm(budget, figures, "tDS", setup, setup, section, "database")
    confirm(budget, figures, "tDH", hold, hold, section, "database")
    valid = assumed_figure(budget, figures, "tRXV", section)
    rx_trace = assumed_figure(budget, figures, "tRXPCB", section)[1]
    clock_delay = figure(figures, "D", section)[0]
    for name, compute in (("Receive setup", lambda d: d - (-valid[0] + ibuf[1] + setup) - rx_trace),
                          ("Receive hold", lambda d: valid[0] + ibuf[0] - hold - d - rx_trace)):
        if clock_delay is None:
            checks.pop(name, None)
            for phy in range(phys):
                budget.fail(f"{name}, PHY {phy}", "no figure for the delay from RXC to the IDDRX1F clock pins")
        else:
            compare(budget, checks, name, min(compute(clock_delay[0]), compute(clock_delay[1])), section)

    period = confirm(budget, figures, "Ttx", *[period_of(periods, "clk_tx")] * 2, section, "pin file")[0]
    phase = relative_phase(netlist, periods, "clk_tx90", "clk_tx")
    confirm(budget, figures, "tTXC", phase, phase, section, "routed design")
    oddr = confirm(budget, figures, "tODDR", *database.path("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO"), section, "database")
    obuf = confirm(budget, figures, "tOBUF", *database.path(io_type, "PADDO", "PAD"), section, "database")
    spread = (oddr[1] + obuf[1]) - (oddr[0] + obuf[0])
    skew = figure(figures, "tSKEW", section)[0]
    phy_setup = assumed_figure(budget, figures, "tTXS", section)
    phy_hold = assumed_figure(budget, figures, "tTXH", section)
    tx_trace = assumed_figure(budget, figures, "tTXPCB", section)[1]
    if skew is None:
        budget.fail("Transmit setup", "no figure for the skew between clk_tx and clk_tx90")
        budget.fail("Transmit hold", "no figure for the skew between clk_tx and clk_tx90")
        checks.pop("Transmit setup", None)
        checks.pop("Transmit hold", None)
    else:
        skew = assumed_figure(budget, figures, "tSKEW", section)
        compare(budget, checks, "Transmit setup", phase - spread - skew[1] - tx_trace - phy_setup[1], section)
        compare(budget, checks, "Transmit hold", period / 2 - phase - spread - skew[1] - tx_trace - phy_hold[1],
                section)
    for name in checks:
        budget.fail(name, "the check cannot compute this line")


def main():
    args = parse_args()
    budget = Budget()
    try:
        periods = read_periods(args.lpf)
        database = Database(args.database)
        paths = report_paths(args.report)
        netlist = Netlist(args.routed)
        sram_budget(budget, netlist, database, periods, paths, args.doc)
        rgmii_budget(budget, netlist, database, periods, args.doc)
    except InputError as error:
        budget.print()
        print(f"check_budgets: FAIL: {error}")
        return 1

    budget.print()
    if budget.failed:
        print(f"check_budgets: FAIL ({len(budget.failed)} of {len(budget.lines)} lines)")
        return 1
    print(f"check_budgets: PASS ({len(budget.lines)} lines)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
