"""Pick DRC seeds that together draw every window seen."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="window lists written by scripts/drc_windows.py")
    args = parser.parse_args()

    # Read each run's windows
    draws = {}
    total = None
    for path in args.tables:
        with open(path) as table:
            for line in table:
                match = re.match(r"(\S+): (\d+) windows: (.*)", line)
                if match:
                    draws[match.group(1)] = set(int(index) for index in match.group(3).split())
                match = re.match(r"cover: \d+ of (\d+) windows", line)
                if match:
                    total = int(match.group(1))
    if not draws or total is None:
        print("FAIL drc_seed_cover no window list read")
        return 1

    # Take the seed that adds most windows until none adds any
    seen = set().union(*draws.values())
    left = set(seen)
    chosen = []
    while left:
        best = max(sorted(draws), key=lambda name: len(draws[name] & left))
        chosen.append(best)
        left -= draws[best]
    print(f"{len(draws)} runs draw {len(seen)} of {total} windows; {len(chosen)} of them cover those: {' '.join(chosen)}")
    never = sorted(set(range(total)) - seen)
    if never:
        print(f"never drawn: {' '.join(str(index) for index in never)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
