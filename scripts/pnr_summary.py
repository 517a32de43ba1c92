#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

FMAX = re.compile(r"Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
# nextpnr's routed analysis checks hold as well, and prints this line only when a path fails it
HOLD = re.compile(r"([0-9]+) Hold/min time violations")
MOVE = re.compile(r"region repair: move type=(\S+) region=(\S+) from=(\S+) to=(\S+) cell=(.+)")
MOVED = re.compile(r"region repair: ([0-9]+) held cells moved back inside their regions")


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


# Region repair writes one line per move and then their count. Returns the moves by cell type,
# or an error text.
def repairs(text):
    moves, totals, stops = {}, [], []
    for line in text.splitlines():
        if not line.startswith("region repair: "):
            continue
        move, moved = MOVE.fullmatch(line), MOVED.fullmatch(line)
        if move:
            moves[move.group(1)] = moves.get(move.group(1), 0) + 1
        elif moved:
            totals.append(int(moved.group(1)))
        elif "no free legal" in line or "cannot be moved" in line or "SHELL_REGION" in line:
            stops.append(line)
        else:
            return None, f"unparsed region repair line '{line}'"
    if stops:
        return None, stops[0]
    if not totals:
        return None, "no region repair record"
    if len(totals) > 1 or totals[0] != sum(moves.values()):
        return None, f"region repair lists {sum(moves.values())} moves but counts {', '.join(map(str, totals))}"
    return moves, None


def moves_text(moves):
    total = sum(moves.values())
    kinds = ", ".join(f"{kind} {count}" for kind, count in sorted(moves.items()))
    return f"region repair moved {total} cells" + (f" ({kinds})" if kinds else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed-seed", required=True, action="append",
                        help="SEED for every variant, or VARIANT=SEED, repeated")
    parser.add_argument("--region-repair", action="store_true",
                        help="fail a log without the moves of flow/region_repair.py")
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
        variant, _, seed = log.stem.rpartition("-")
        if not variant or not seed.isdigit():
            parser.error(f"log {name} is not named VARIANT-SEED.log")
        result = clocks(log) if log.exists() else None
        moves, error = repairs(log.read_text()) if log.exists() else (None, None)
        if error == "no region repair record" and not args.region_repair:
            error = None
        if not result:
            print(f"{variant} seed {seed}: no routed timing report" + (f", {error}" if error else ""))
            met[(variant, seed)] = False
            continue
        problems = [f"{c} {f:.2f}/{t:g}" if c != "hold" else f"hold {f:.0f} violations or an error"
                    for c, (f, v, t) in sorted(result.items()) if v != "PASS"] + ([error] if error else [])
        met[(variant, seed)] = not problems
        repair = f", {moves_text(moves)}" if moves is not None else ""
        print(f"{variant} seed {seed}: {'FAILED ' + ', '.join(problems) if problems else 'met'}{repair}")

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
