#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from pdmodel import regs

# Word FIFO occupancy at line rate, specification section Word FIFO occupancy. The bound counts
# two idle cycles per burst with no write granted in them; the plain figure is printed beside it.
WORD_BOUND = {"A": 157, "B": 68}
WORD_FIGURE = {"A": 135, "B": 60}
WORD_SOF_LIMIT = 320
WORD_ENTRIES = 512

# Records per tap, specification section Records per tap: SOF to timestamp, drain of a maximum
# frame, and the free's way back to the packer, in core cycles.
RECORD_TERMS = 52 + 4_128 + 35
RECORD_LIMIT = 2_047


def record_bound(window, tick):
    return 1 + math.ceil((window + tick + RECORD_TERMS) / 63)


def read_depths(path, taps, tools):
    """The monitor's figures as {kind: {phy: fields}}, and a list of errors."""
    figures, errors, ended = {}, [], False
    shapes = {"WORDS": 1, "RECORDS": 1, "CUT": 1, "STARVED": 1, "FILL": 4}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] == "END" and len(fields) == 2:
                    ended = True
                    continue
                if fields[0] not in shapes or len(fields) != 2 + shapes[fields[0]]:
                    raise ValueError("unknown line")
                values = [int(x) for x in fields[1:]]
            except ValueError:
                errors.append("%s:%d: cannot read %r" % (path, number, line.strip()[:80]))
                continue
            figures.setdefault(fields[0], {})[values[0]] = values[1:]
    if not ended:
        errors.append("%s has no END line" % path)
    for kind, phys in (("WORDS", taps), ("RECORDS", taps), ("CUT", taps), ("FILL", tools), ("STARVED", tools)):
        missing = [phy for phy in phys if phy not in figures.get(kind, {})]
        if missing:
            errors.append("%s gives no %s figure for PHY %s" % (path, kind, ", ".join(map(str, missing))))
    return figures, errors


def read_trace(path):
    """DONE, the counters and the largest T of a trace."""
    done, counters, tick, errors = False, {}, None, []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "DONE":
                done = True
            elif fields[0] == "CNT" and len(fields) == 3:
                counters[int(fields[1])] = int(fields[2])
            elif fields[0] == "CFG" and len(fields) == 4 and fields[2] == "T":
                tick = max(tick or 0, int(fields[3]))
    if not done:
        errors.append("%s has no DONE line" % path)
    if tick is None:
        errors.append("%s gives no T" % path)
    return counters, tick, errors


def main():
    parser = argparse.ArgumentParser(description="FIFO depths and records of a full-rate run against their bounds.")
    parser.add_argument("depths", help="the monitor's .depth file")
    parser.add_argument("trace")
    parser.add_argument("--variant", choices=("A", "B"), required=True)
    parser.add_argument("--no-sof-drop", action="store_true", help="fail on any RX_SOF_DROP count")
    args = parser.parse_args()

    taps, tools = regs.variant_taps(args.variant), regs.variant_tools(args.variant)
    try:
        figures, errors = read_depths(args.depths, taps, tools)
        counters, tick, trace_errors = read_trace(args.trace)
    except OSError as error:
        print("FAIL %s" % error)
        print("buffer_depths: FAIL")
        return 1
    errors += trace_errors
    if errors:
        for error in errors:
            print("FAIL " + error)
        print("buffer_depths: FAIL")
        return 1

    # WORD FIFOS AND RECORDS
    words_bound = WORD_BOUND[args.variant]
    records_bound = record_bound(regs.W_MAX, tick)
    sof_base = 8 * regs.GROUPS.index("RX_SOF_DROP")
    print("word FIFO bound %d (%d without idle cycles), SOF limit %d, %d entries; records bound %d at T = %d"
          % (words_bound, WORD_FIGURE[args.variant], WORD_SOF_LIMIT, WORD_ENTRIES, records_bound, tick))
    print("tap  deepest words  most records  cut  RX_SOF_DROP")
    for tap in taps:
        words = figures["WORDS"][tap][0]
        records = figures["RECORDS"][tap][0]
        cut = figures["CUT"][tap][0]
        drops = counters.get(sof_base + tap)
        print("%3d  %13d  %12d  %3d  %11s" % (tap, words, records, cut, "-" if drops is None else drops))
        if words > words_bound:
            errors.append("tap %d: word FIFO %d deep, over the bound of %d" % (tap, words, words_bound))
        if records > records_bound:
            errors.append("tap %d: %d records in use, over the bound of %d" % (tap, records, records_bound))
        if cut:
            errors.append("tap %d: %d frames cut at a full word FIFO" % (tap, cut))
        if args.no_sof_drop:
            if drops is None:
                errors.append("tap %d: the trace has no RX_SOF_DROP count" % tap)
            elif drops:
                errors.append("tap %d: RX_SOF_DROP %d" % (tap, drops))

    # FRAME FIFOS
    print("PHY  lowest fill  takes  lowest fill while read  takes  underruns")
    for phy in tools:
        lowest, takes, reading, reading_takes = figures["FILL"][phy]
        starved = figures["STARVED"][phy][0]
        print("%3d  %11s  %5d  %22s  %5d  %9d" % (phy, lowest if takes else "-", takes,
                                                 reading if reading_takes else "-", reading_takes, starved))
        if not takes or not reading_takes:
            errors.append("PHY %d: no word taken %s" % (phy, "inside a frame" if not takes
                                                        else "while its frame was still read"))
        elif min(lowest, reading) < 1:
            errors.append("PHY %d: frame FIFO empty inside a frame" % phy)
        if starved:
            errors.append("PHY %d: %d underruns" % (phy, starved))

    for error in errors:
        print("FAIL " + error)
    print("buffer_depths: %s" % ("FAIL" if errors else "PASS"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
