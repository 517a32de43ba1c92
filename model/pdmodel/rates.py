import sys
import time
from dataclasses import dataclass

from . import regs
from .engine import Engine, Frame, RegWrite
from .packets import new_rng, random_packet

US = 1000.0
IMIX = (64,) * 7 + (576,) * 4 + (1518,)


@dataclass
class Scenario:
    name: str
    variant: str = "A"
    copies: int = 2
    skew: float = 100 * US          # ns, delay of the last copy
    load: float = 0.5               # of line rate, per tap
    sizes: str = "mixed"            # "64" or "mixed"
    window: int = regs.W_MAX        # cycles
    repeats: int = 0                # identical frames on the copy taps, one per repeat_gap
    repeat_gap: float = 20 * US
    unique_taps: int = 0            # taps carrying unique traffic besides the copies
    identical_from: float = None    # ns, from then on every packet is one and the same frame
    split_before: bool = False      # before identical_from, each copy tap sends its own unique packets
    twice: float = 0                # ns, each packet followed this much later by an identical one
    share: float = 1.0              # of the packets given on the command line
    copy_phys: tuple = None         # taps that carry the copies, the first ones when not given


SCENARIOS = [
    Scenario("skew 0", skew=0),
    Scenario("skew 100 us"),
    Scenario("skew 500 us", skew=500 * US),
    Scenario("skew 1 ms", skew=1000 * US),
    Scenario("2 copies"),
    Scenario("3 copies", copies=3),
    Scenario("4 copies", copies=4),
    Scenario("5 copies (B)", variant="B", copies=5),
    Scenario("load 10%, 64 B", load=0.1, sizes="64"),
    Scenario("load 50%, 64 B", load=0.5, sizes="64"),
    Scenario("load 100%, 64 B", load=1.0, sizes="64"),
    Scenario("load 10%, mixed", load=0.1),
    Scenario("load 50%, mixed", load=0.5),
    Scenario("load 100%, mixed", load=1.0),
    Scenario("load 100%, 64 B (B)", variant="B", load=1.0, sizes="64"),
    Scenario("window 10 us, skew 5 us", window=938, skew=5 * US),
    Scenario("window 10 us, skew 20 us", window=938, skew=20 * US),
    Scenario("window 1 ms, skew 5 us", skew=5 * US),
    Scenario("full table (B), 4 unique taps at 100%, 64 B", variant="B", load=1.0, sizes="64",
             unique_taps=3),
    Scenario("repeats: 50 identical live frames on one tap", load=0.1, repeats=1, repeat_gap=20 * US,
             share=0.25),
    Scenario("repeats: 50 identical live, 100%, 64 B", load=1.0, sizes="64", repeats=1,
             repeat_gap=20 * US),
    Scenario("repeats: 50 identical live, 100%, 64 B (B)", variant="B", load=1.0, sizes="64",
             unique_taps=3, repeats=1, repeat_gap=20 * US),
    Scenario("identical on every tap, 100%, 64 B", copies=4, load=1.0, sizes="64", identical_from=0),
    Scenario("identical on every tap, 100%, 64 B (B)", variant="B", copies=5, load=1.0, sizes="64",
             identical_from=0),
    Scenario("identical, 1 ms window on every tap, 64 B", copies=4, skew=999 * US, load=1.0, sizes="64",
             identical_from=0),
    Scenario("identical, 1 ms window on every tap, 64 B (B)", variant="B", copies=5, skew=999 * US,
             load=1.0, sizes="64", identical_from=0),
    Scenario("unique, then identical on every tap, 64 B", copies=4, load=1.0, sizes="64",
             identical_from=2000 * US, split_before=True),
    Scenario("unique, then identical on every tap, 64 B (B)", variant="B", copies=5, load=1.0,
             sizes="64", identical_from=2000 * US, split_before=True),
    # copies 37 minimum frames apart, so the five lookups of a packet fall within a few cycles
    Scenario("unique, then identical, taps in phase, 64 B (B)", variant="B", copies=5, load=1.0,
             sizes="64", skew=4 * 37 * 672.0, identical_from=2000 * US, split_before=True),
    Scenario("chains: every packet twice, 100%, 64 B", copies=2, unique_taps=2, load=1.0, sizes="64",
             twice=50 * US),
    Scenario("chains: every packet twice, 100%, 64 B (B)", variant="B", copies=2, unique_taps=3,
             load=1.0, sizes="64", twice=50 * US),
    Scenario("chains: every packet twice, 100%, mixed (B)", variant="B", copies=2, unique_taps=3,
             load=1.0, twice=50 * US),
    Scenario("chains: full table (B), every frame twice, 64 B", variant="B", copies=1, unique_taps=4,
             load=1.0, sizes="64", twice=50 * US, share=4.0),
]

# Variant B at line rate with 64-byte frames, every packet sent again on its own tap after the
# gap, so that the repeat needs a companion in its primary's bucket. One set has four unique taps
# and tap 0's frames copied on tap 4 100 us late, the other five unique taps.
REPEAT_GAPS_US = (7, 20, 50, 100, 200, 300, 538, 700, 900, 1000)
REPEAT_SWEEP = [
    Scenario("repeat gap %d us, copies on tap 4 (B)" % gap, variant="B", copies=2, copy_phys=(0, 4),
             unique_taps=3, load=1.0, sizes="64", twice=gap * US, share=3.2)
    for gap in REPEAT_GAPS_US] + [
    Scenario("repeat gap %d us, 5 unique taps (B)" % gap, variant="B", copies=1, unique_taps=4,
             load=1.0, sizes="64", twice=gap * US, share=4.0)
    for gap in REPEAT_GAPS_US]


def build(scenario, packets, rng):
    """Frames with taps and EOF timestamps; returns (frames, packet of each frame, copies per packet, marked)."""
    byte_ns = 8.0
    events, sent, marked = [], [], set()
    lengths = (64,) if scenario.sizes == "64" else IMIX
    mean_wire = sum(length + 20 for length in lengths) / len(lengths) * byte_ns
    gap = mean_wire * (2 if scenario.twice else 1) / scenario.load
    taps = regs.variant_taps(scenario.variant)
    copy_taps = list(scenario.copy_phys or taps[:scenario.copies])
    unique_taps = [tap for tap in taps if tap not in copy_taps][:scenario.unique_taps]
    delays = [0.0] if scenario.copies == 1 else [
        scenario.skew * j / (scenario.copies - 1) for j in range(scenario.copies)]
    if scenario.repeats:
        repeated = random_packet(rng, length=256).frame()
    elif scenario.identical_from is not None:
        repeated = random_packet(rng, length=rng.choice(lengths)).frame()

    def packet(t, places, data, repeat=False):
        for k, (tap, delay) in enumerate(places):
            events.append((t + delay, tap, data, len(sent), repeat and k == 0))
        sent.append(len(places))
        return len(sent) - 1

    t = 10 * US
    next_repeat = t
    while len(sent) < packets:
        places = list(zip(copy_taps, delays))
        if scenario.identical_from is not None and t >= 10 * US + scenario.identical_from:
            sends = [(places, repeated)]
        elif scenario.split_before:
            sends = [([place], random_packet(rng, length=rng.choice(lengths)).frame()) for place in places]
        else:
            sends = [(places, random_packet(rng, length=rng.choice(lengths)).frame())]
        for extra in unique_taps:
            sends.append(([(extra, 0.0)], random_packet(rng, length=rng.choice(lengths)).frame()))
        for where, data in sends:
            packet(t, where, data)
            if scenario.twice:
                packet(t + scenario.twice, where, data, repeat=True)
        if scenario.repeats and t >= next_repeat:
            marked.add(packet(t, places, repeated))
            next_repeat += scenario.repeat_gap
        t += gap

    # each tap sends its frames in time order, one after the other at line rate
    frames, owner, repeats, free = [], [], [], {}
    for start, tap, data, owned, repeat in sorted(events, key=lambda event: (event[0], event[1], event[3])):
        start = max(start, free.get(tap, 0.0))
        free[tap] = start + (len(data) + 20) * byte_ns
        eof = start + (len(data) + 8) * byte_ns
        frames.append(Frame(tap, int(eof * regs.CYCLES_PER_NS) + rng.randrange(2, 5), data))
        owner.append(owned)
        repeats.append(repeat)
    order = sorted(range(len(frames)), key=lambda i: frames[i].ts)
    return ([frames[i] for i in order], [owner[i] for i in order], sent, marked,
            [repeats[i] for i in order])


def measure(scenario, packets, seed, rule="spread"):
    rng = new_rng(seed, scenario.name)
    frames, owner, sent, marked, repeats = build(scenario, packets, rng)
    writes = []
    if scenario.window != regs.W_MAX:
        # written long before traffic so the ramp down has ended
        writes.append(RegWrite(-8 * regs.W_MAX, regs.WINDOW, scenario.window))
    result = Engine(scenario.variant, rule=rule).run(frames, writes)
    # a copy that took a slot of its own was not caught, whatever admission then did with it
    survivors = [0] * len(sent)
    for frame, due in enumerate(result.dues):
        if due is not None:
            survivors[owner[frame]] += 1
    chosen = sorted(marked) if scenario.repeats else range(len(sent))
    duplicates = sum(sent[p] - 1 for p in chosen)
    missed = sum(max(0, survivors[p] - 1) for p in chosen)
    counters = result.counters
    untracked = sum(counters[regs.UNTRACKED + n] for n in range(8))
    rate_drop = sum(counters[regs.RATE_DROP + n] for n in range(8))
    table = result.table
    # the busiest millisecond of keys, judged by the cycles that an interlock would need
    busiest = max(table["bins"].values(), key=lambda figures: 4 * figures[0] + 3 * figures[2])
    steps = table["untracked_step"]
    return {
        "repeats": sum(repeats),
        "step2": sum(1 for step in steps.values() if step == 2),
        "step4": sum(1 for step in steps.values() if step == 4),
        "repeats_step2": sum(1 for frame, step in steps.items() if step == 2 and repeats[frame]),
        "repeats_step4": sum(1 for frame, step in steps.items() if step == 4 and repeats[frame]),
        "frames": len(frames), "packets": len(chosen), "duplicates": duplicates, "missed": missed,
        "rate": missed / duplicates if duplicates else 0.0, "untracked": untracked, "rate_drop": rate_drop,
        "span_ms": (frames[-1].ts - frames[0].ts) * regs.NS_PER_CYCLE / 1e6,
        "operations": busiest[0] / 1000, "late": busiest[1] / 1000, "pairs": busiest[2] / 1000,
        "peak_entries": table["peak_entries"], "peak_chain": table["peak_chain"],
    }


def scenarios(selected, args, out):
    print("Missed duplicates are copies that the table did not catch, so that each took a wheel slot of its own.",
          file=out)
    print("Base scenario: variant A, 2 copies, skew 100 us, 50% of line rate per tap, mixed sizes "
          "(7:4:1 of 64, 576 and 1,518 bytes), W = 1 ms.", file=out)
    header = "%-50s %8s %8s %9s %8s %11s %9s %9s" % (
        "scenario", "frames", "packets", "copies", "missed", "missed rate", "untracked", "rate drop")
    print(header, file=out)
    print("-" * len(header), file=out)
    rows = []
    for scenario in selected:
        packets = max(1, int(args.packets * scenario.share))
        row = measure(scenario, packets, args.seed, args.rule)
        rows.append((scenario, row))
        print("%-50s %8d %8d %9d %8d %11.2e %9d %9d" % (
            scenario.name, row["frames"], row["packets"], row["duplicates"], row["missed"], row["rate"],
            row["untracked"], row["rate_drop"]), file=out)
        out.flush()

    print("", file=out)
    print("Table operations in the busiest millisecond of keys, in M/s. A late write is a match of a frame "
          "older than its digest's newest.", file=out)
    print("Back to back is an operation on the bucket that the one before writes late. Cycles in M/s, of "
          "93.75, are 4 per operation with", file=out)
    print("forwarding and 3 more per back-to-back pair with an interlock.", file=out)
    header = "%-50s %6s %6s %6s %10s %10s %7s %6s" % (
        "scenario", "ops", "late", "b2b", "forwarded", "interlock", "entries", "chain")
    print(header, file=out)
    print("-" * len(header), file=out)
    for scenario, row in rows:
        print("%-50s %6.2f %6.2f %6.2f %10.2f %10.2f %7d %6d" % (
            scenario.name, row["operations"], row["late"], row["pairs"], 4 * row["operations"],
            4 * row["operations"] + 3 * row["pairs"], row["peak_entries"], row["peak_chain"]), file=out)


def sweep_repeat_gap(sweep, args, out):
    print("Repeat gap sweep: variant B, 64-byte frames at line rate, W = 1 ms, every packet sent again on its "
          "own tap after the gap.", file=out)
    print("Repeats are the frames sent again. Untracked frames are counted by the lookup step that left them "
          "untracked: step 2 with", file=out)
    print("all four candidate buckets full, step 4 with no free way for the companion. New at 2 are step-2 frames "
          "that are not repeats,", file=out)
    print("and repeats at 2+4 is the fraction of repeats untracked at either step.", file=out)
    header = "%-42s %8s %8s %7s %9s %7s %13s %11s %7s" % (
        "scenario", "frames", "repeats", "step 2", "new at 2", "step 4", "repeats 2+4", "missed rate", "entries")
    print(header, file=out)
    print("-" * len(header), file=out)
    for scenario in sweep:
        packets = max(1, int(args.packets * scenario.share))
        row = measure(scenario, packets, args.seed, args.rule)
        print("%-42s %8d %8d %7d %9d %7d %13.2e %11.2e %7d" % (
            scenario.name, row["frames"], row["repeats"], row["step2"], row["step2"] - row["repeats_step2"],
            row["step4"], (row["repeats_step2"] + row["repeats_step4"]) / row["repeats"], row["rate"],
            row["peak_entries"]), file=out)
        out.flush()


def main(args):
    out = sys.stdout
    selected = [s for s in SCENARIOS if not args.only or args.only.lower() in s.name.lower()]
    sweep = [s for s in REPEAT_SWEEP if not args.only or args.only.lower() in s.name.lower()]
    if not selected and not sweep:
        print("no scenario matches %r" % args.only, file=sys.stderr)
        return 1
    command = "python3 -m pdmodel rates --seed %d --packets %d" % (args.seed, args.packets)
    if args.only:
        command += " --only '%s'" % args.only
    if args.rule != "spread":
        command += " --rule %s" % args.rule
    print("command: %s" % command, file=out)
    print("seed: %d" % args.seed, file=out)
    begin = time.time()
    if selected:
        scenarios(selected, args, out)
    if sweep:
        if selected:
            print("", file=out)
        sweep_repeat_gap(sweep, args, out)
    print("(%.0f s)" % (time.time() - begin), file=out)
    return 0
