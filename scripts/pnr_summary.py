#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

FMAX = re.compile(r"Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
# nextpnr's routed analysis checks hold as well, and prints this line only when a path fails it
HOLD = re.compile(r"([0-9]+) Hold/min time violations")


def clocks(log):
    # the last report in the log is the routed one
    text = log.read_text()
    end = max(text.rfind("Routing complete"), text.rfind("Router2 time"))
    if end < 0:
        return None
    routed = text[end:]
    found = {}
    for name, fmax, verdict, target in FMAX.findall(routed):
        found[name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")] = (float(fmax), verdict, float(target))
    holds = sum(int(count) for count in HOLD.findall(routed))
    found["hold"] = (float(holds), "PASS" if holds == 0 and "ERROR:" not in routed else "FAIL", 0.0)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed-seed", required=True, action="append",
                        help="SEED for every variant, or VARIANT=SEED, repeated")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    seeds = {}
    for item in args.committed_seed:
        variant, _, seed = item.rpartition("=")
        if not seed.isdigit():
            parser.error(f"committed seed {item!r} is not SEED or VARIANT=SEED")
        seeds[variant] = seed

    met = {}
    for name in args.logs:
        log = Path(name)
        variant, seed = log.stem.split("-")
        result = clocks(log) if log.exists() else None
        if not result:
            print(f"{variant} seed {seed}: no routed timing report")
            met[(variant, seed)] = False
            continue
        failing = [c for c, (_, verdict, _) in result.items() if verdict != "PASS"]
        met[(variant, seed)] = not failing
        worst = ", ".join(f"{c} {f:.2f}/{t:g}" if c != "hold" else f"hold {f:.0f} violations or an error"
                          for c, (f, v, t) in sorted(result.items()) if v != "PASS")
        print(f"{variant} seed {seed}: {'met' if not failing else 'FAILED ' + worst}")

    passed = failed = 0
    for variant in sorted({v for v, _ in met}):
        seed = seeds.get(variant, seeds.get(""))
        if seed is None:
            print(f"{variant}: no committed seed given")
            failed += 1
            continue
        committed = met.get((variant, seed), False)
        others = any(ok for (v, s), ok in met.items() if v == variant and s != seed)
        if committed and others:
            passed += 1
        else:
            failed += 1
            print(f"{variant}: the committed seed and at least one other must meet every clock")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
