import argparse
import sys

from . import check, gen, rates, synth, untracked
from .engine import RULES


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m pdmodel")
    commands = parser.add_subparsers(dest="command", required=True)

    checker = commands.add_parser("check", help="compare a testbench trace with the model")
    checker.add_argument("--case", required=True)
    checker.add_argument("--trace", required=True)
    checker.add_argument("--variant", choices=("A", "B"), required=True)

    rate = commands.add_parser("rates", help="print missed-duplicate rates")
    rate.add_argument("--seed", type=int, default=1)
    rate.add_argument("--packets", type=int, default=40000, help="packets per scenario")
    rate.add_argument("--only", help="run the scenarios whose name contains this text")
    rate.add_argument("--rule", choices=RULES, default="spread",
                      help="table rule for new primaries and companions, spread as specified")

    generator = commands.add_parser("gen", help="write a top-level testbench case")
    generator.add_argument("scenario", choices=sorted(gen.SCENARIOS))
    generator.add_argument("--variant", choices=("A", "B"), required=True)
    generator.add_argument("--seed", type=int, default=1)
    generator.add_argument("-o", "--output")

    synthetic = commands.add_parser("synth", help="write the trace the model predicts for a case")
    synthetic.add_argument("--case", required=True)
    synthetic.add_argument("--variant", choices=("A", "B"), required=True)
    synthetic.add_argument("--seed", type=int, default=1)
    synthetic.add_argument("-o", "--output")

    pressure = commands.add_parser("untracked", help="compare a trace's untracked frames and copies passed "
                                   "with the model")
    pressure.add_argument("--case", required=True)
    pressure.add_argument("--trace", required=True)
    pressure.add_argument("--variant", choices=("A", "B"), required=True)

    args = parser.parse_args(argv)
    handler = {"check": check.main, "rates": rates.main, "gen": gen.main, "synth": synth.main,
               "untracked": untracked.main}[args.command]
    return handler(args)


if __name__ == "__main__":
    sys.exit(main())
