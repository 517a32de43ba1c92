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
    repeats: int = 0                # identical frames on tap 0, one per repeat_gap
    repeat_gap: float = 20 * US
    unique_taps: int = 0            # taps carrying unique traffic besides the copies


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
    Scenario("repeats: 50 identical live frames on one tap", load=0.1, repeats=1, repeat_gap=20 * US),
]


def build(scenario, packets, rng):
    """Frames with taps and EOF timestamps; returns (frames, packet of each frame, copies per packet)."""
    byte_ns = 8.0
    frames, owner, sent, marked = [], [], [], set()
    free = {}
    lengths = (64,) if scenario.sizes == "64" else IMIX
    mean_wire = sum(length + 20 for length in lengths) / len(lengths) * byte_ns
    gap = mean_wire / scenario.load
    taps = regs.variant_taps(scenario.variant)
    copy_taps = taps[:scenario.copies]
    delays = [0.0] if scenario.copies == 1 else [
        scenario.skew * j / (scenario.copies - 1) for j in range(scenario.copies)]
    repeated = random_packet(rng, length=256).frame() if scenario.repeats else None

    def send(t, tap, data, packet):
        start = max(t, free.get(tap, 0.0))
        free[tap] = start + (len(data) + 20) * byte_ns
        eof = start + (len(data) + 8) * byte_ns
        frames.append(Frame(tap, int(eof * regs.CYCLES_PER_NS) + rng.randrange(2, 5), data))
        owner.append(packet)

    t = 10 * US
    next_repeat = t
    while len(sent) < packets:
        data = random_packet(rng, length=rng.choice(lengths)).frame()
        for tap, delay in zip(copy_taps, delays):
            send(t + delay, tap, data, len(sent))
        sent.append(len(copy_taps))
        for extra in taps[scenario.copies:scenario.copies + scenario.unique_taps]:
            send(t, extra, random_packet(rng, length=rng.choice(lengths)).frame(), len(sent))
            sent.append(1)
        if repeated and t >= next_repeat:
            marked.add(len(sent))
            for tap, delay in zip(copy_taps, delays):
                send(t + delay, tap, repeated, len(sent))
            sent.append(len(copy_taps))
            next_repeat += scenario.repeat_gap
        t += gap
    order = sorted(range(len(frames)), key=lambda i: frames[i].ts)
    return [frames[i] for i in order], [owner[i] for i in order], sent, marked


def measure(scenario, packets, seed):
    rng = new_rng(seed, scenario.name)
    frames, owner, sent, marked = build(scenario, packets, rng)
    writes = []
    if scenario.window != regs.W_MAX:
        # written long before traffic so the ramp down has ended
        writes.append(RegWrite(-8 * regs.W_MAX, regs.WINDOW, scenario.window))
    result = Engine(scenario.variant).run(frames, writes)
    outputs = [0] * len(sent)
    for port in result.ports.values():
        for out in port:
            outputs[owner[out.frame]] += 1
    chosen = sorted(marked) if scenario.repeats else range(len(sent))
    duplicates = sum(sent[p] - 1 for p in chosen)
    missed = sum(max(0, outputs[p] - 1) for p in chosen)
    counters = result.counters
    untracked = sum(counters[regs.UNTRACKED + n] for n in range(8))
    rate_drop = sum(counters[regs.RATE_DROP + n] for n in range(8))
    return {
        "frames": len(frames), "packets": len(chosen), "duplicates": duplicates, "missed": missed,
        "rate": missed / duplicates if duplicates else 0.0, "untracked": untracked, "rate_drop": rate_drop,
        "span_ms": (frames[-1].ts - frames[0].ts) * regs.NS_PER_CYCLE / 1e6,
    }


def main(args):
    out = sys.stdout
    command = "python3 -m pdmodel rates --seed %d --packets %d" % (args.seed, args.packets)
    print("command: %s" % command, file=out)
    print("seed: %d" % args.seed, file=out)
    print("Missed duplicates are copies that reached a tool port after the first of their packet.", file=out)
    print("Base scenario: variant A, 2 copies, skew 100 us, 50% of line rate per tap, mixed sizes "
          "(7:4:1 of 64, 576 and 1,518 bytes), W = 1 ms.", file=out)
    header = "%-46s %8s %8s %9s %8s %11s %9s %9s" % (
        "scenario", "frames", "packets", "copies", "missed", "missed rate", "untracked", "rate drop")
    print(header, file=out)
    print("-" * len(header), file=out)
    begin = time.time()
    selected = [s for s in SCENARIOS if not args.only or args.only.lower() in s.name.lower()]
    for scenario in selected:
        packets = args.packets if not scenario.repeats else max(1, args.packets // 4)
        row = measure(scenario, packets, args.seed)
        print("%-46s %8d %8d %9d %8d %11.2e %9d %9d" % (
            scenario.name, row["frames"], row["packets"], row["duplicates"], row["missed"], row["rate"],
            row["untracked"], row["rate_drop"]), file=out)
        out.flush()
    print("(%.0f s)" % (time.time() - begin), file=out)
    return 0
