#!/usr/bin/env python3
"""Fails unless every level's global route ended with no gcell edge over the router's reserve."""
import argparse
import sys

KEYS = ("overflow_tracks", "overflow_edges")


def read_report(path):
    values = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or fields[0] not in KEYS or not fields[1].isdigit():
                raise ValueError(f"line {number} not understood: {line.strip()}")
            values[fields[0]] = int(fields[1])
    missing = [key for key in KEYS if key not in values]
    if missing:
        raise ValueError(f"no {', '.join(missing)}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", nargs=2, action="append", required=True, metavar=("LEVEL", "FILE"))
    args = parser.parse_args()

    failed = 0
    for level, path in args.report:
        try:
            values = read_report(path)
        except (OSError, ValueError) as error:
            print(f"FAIL  overflow  {level}: {path}: {error}")
            failed += 1
            continue
        tracks = values["overflow_tracks"]
        edges = values["overflow_edges"]
        if tracks or edges:
            print(f"FAIL  overflow  {level}: {tracks} tracks over the reserve on {edges} edges")
            failed += 1
        else:
            print(f"pass  overflow  {level}: no edge over the reserve")
    print(f"overflow checks: {len(args.report)} levels, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
