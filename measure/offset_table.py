#!/usr/bin/env python3
import argparse
import sys


def read_table(path, corner, offsets, paths, means):
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "mean" and len(fields) == 5 and fields[1] == corner:
            means[corner] = (fields[2], fields[3], fields[4])
        elif fields[0] == "offset" and len(fields) == 5 and fields[1] == corner:
            offsets.setdefault(fields[2], {})[corner] = (fields[3], fields[4])
        elif fields[0] == "path" and len(fields) == 9 and fields[1] == corner:
            paths.append(fields[1:])
        else:
            raise ValueError(f"{path}: unparsed line: {line[:80]}")


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    return lines


def literal(name):
    return "``" + name + "``"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", nargs=2, action="append", metavar=("CORNER", "FILE"), required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    offsets = {}
    paths = []
    means = {}
    corners = [corner for corner, _ in options.table]
    try:
        for corner, path in options.table:
            read_table(path, corner, offsets, paths, means)
    except (OSError, ValueError) as error:
        print(f"FAIL  offset_table  {error}")
        return 1
    missing = [corner for corner in corners if corner not in means]
    missing += [f"{pin} at {corner}" for pin in offsets for corner in corners if corner not in offsets[pin]]
    if not offsets or not paths or missing:
        print("FAIL  offset_table  incomplete: " + (", ".join(missing) or "no offset or path"))
        return 1

    counted = ", ".join(f"{means[corner][0]} ps at {corner.upper()}" for corner in corners)
    lines = [f"Each offset is the mean late clock arrival at the top's own {means[corners[0]][2]} ``clk_core`` registers "
             f"({counted}) less the pin's own.", ""]
    header = ["Clock pin"] + [f"Offset at {corner.upper()} (ps)" for corner in corners]
    rows = [[literal(pin)] + [offsets[pin][corner][1] for corner in corners] for pin in sorted(offsets)]
    lines += table(header, rows) + [""]
    header = ["Clock pin", "Check", "Side", "Path", "Slack with the offset (ps)", "Slack without (ps)"]
    rows = []
    for corner, pin, check, side, start, end, with_offset, without in sorted(paths, key=lambda row: (row[1], row[0], row[2], row[3])):
        rows.append([literal(pin), f"{check} at {corner.upper()}", side, f"{literal(start)} to {literal(end)}", with_offset, without])
    lines += table(header, rows)
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"offset table: {len(offsets)} clock pins, {len(paths)} paths in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
