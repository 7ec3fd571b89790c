"""Command-line entry"""

import argparse
import sys

from .cases import run_case


def main():
    parser = argparse.ArgumentParser(prog="python3 -m ecmp_model",
                                     description="Print the reference results for a case file.")
    parser.add_argument("case", help="case file")
    parser.add_argument("--candidates", type=int, default=4, choices=(2, 3, 4),
                        help="CANDIDATES parameter (default 4)")
    arguments = parser.parse_args()
    with open(arguments.case) as case_file:
        lines = case_file.readlines()
    try:
        run_case(lines, arguments.candidates)
    except ValueError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
