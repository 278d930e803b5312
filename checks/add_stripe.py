#!/usr/bin/env python3
"""Copy a DEF with one supply stripe added, as a bad input for the floorplan check's selftest.

usage: add_stripe.py IN.def OUT.def NET LAYER X0 Y0 X1 Y1   (centre line in um, width 0.12 um)
"""

import re
import sys


def main():
    if len(sys.argv) != 9:
        sys.exit(__doc__)
    source, target, net, layer = sys.argv[1:5]
    x0, y0, x1, y1 = (float(value) for value in sys.argv[5:9])
    lines = open(source).read().split("\n")
    units = None
    in_special = False
    in_net = False
    for index, line in enumerate(lines):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        if line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif in_special and re.match(r"\s*- (\S+)", line):
            in_net = re.match(r"\s*- (\S+)", line).group(1) == net
        if in_net and "+ ROUTED" in line:
            if units is None:
                sys.exit("add_stripe: no UNITS before SPECIALNETS")
            points = " ".join(f"( {round(x * units)} {round(y * units)} )" for x, y in ((x0, y0), (x1, y1)))
            lines.insert(index + 1, f"      NEW {layer} {round(0.12 * units)} + SHAPE STRIPE {points}")
            open(target, "w").write("\n".join(lines))
            print(f"add_stripe: {net} stripe on {layer} from ({x0} {y0}) to ({x1} {y1}) um in {target}")
            return
    sys.exit(f"add_stripe: no routed special net {net} in {source}")


if __name__ == "__main__":
    main()
