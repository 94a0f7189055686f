# ----------------------------------------------------------------------------
# __main__.py  Command line of the reference model
# ----------------------------------------------------------------------------
"""python3 -m model.rxpcs {vectors --case NAME --out DIR | rates}"""

import argparse
import sys

from . import rates
from .vectors import CASES, write_case


def print_rates():
    figures = rates.architecture_rates()
    for name, value in figures.items():
        print("%-32s %12.4f" % (name, value))
    for am_period in (16384, 64):
        print()
        print("marker interval at AM_PERIOD %d" % am_period)
        for name, value in rates.marker_interval(am_period).items():
            print("  %-30s %12.4f" % (name, value))
    print()
    for pattern in ("spread", "bursty"):
        peaks, _ = rates.partition_schedule([0] * 20, pattern)
        tolerance = rates.lane_skew_tolerance(pattern)
        print("%-7s lane store peak at zero skew  %d blocks" % (pattern, max(peaks)))
        print("%-7s lane skew tolerance           %d bits (%.1f ns)"
              % (pattern, tolerance, rates.bits_to_ns(tolerance)))
        peaks = rates.group_store_peak([0, 0, 0, 0], pattern)
        tolerance = rates.phy_skew_tolerance(pattern)
        print("%-7s group store peak at zero skew %d blocks" % (pattern, max(peaks)))
        print("%-7s inter-PHY skew tolerance      %d bits (%.1f ns)"
              % (pattern, tolerance, rates.bits_to_ns(tolerance)))


def main(arguments=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.rxpcs")
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors", help="write a directed case as $readmemh files")
    vectors.add_argument("--case", required=True, choices=sorted(CASES))
    vectors.add_argument("--out", required=True)
    commands.add_parser("rates", help="print the sizing rates and store estimates")
    options = parser.parse_args(arguments)

    if options.command == "vectors":
        case = write_case(options.case, options.out)
        print("%s: %d cycles, %d group words, pairs %s"
              % (options.case, case["cycles"], len(case["group"].words),
                 [len(phy.delivered) // 2 for phy in case["phys"]]))
    else:
        print_rates()
    return 0


if __name__ == "__main__":
    sys.exit(main())
