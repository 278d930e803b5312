#!/usr/bin/env python3

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: move_pin.py DEF OUTPUT PIN")
    source, target, pin = sys.argv[1:]
    text = open(source).read()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        sys.exit(f"no DIEAREA in {source}")
    east = int(die.group(3))
    entry = re.compile(r"(^\s*- " + re.escape(pin) + r" \+ NET .*?\+ LAYER \S+ \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)\s*"
                       r"\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \) )(\w+)( ;)", re.M | re.S)
    match = entry.search(text)
    if not match:
        sys.exit(f"pin {pin} not found in {source}")
    half = (int(match.group(3)) - int(match.group(2))) // 2
    moved = f"{match.group(1)}{east - half}{match.group(5)}{match.group(6)}{match.group(7)}"
    text = text[:match.start()] + moved + text[match.end():]
    open(target, "w").write(text)
    print(f"moved {pin} to x {east - half} on the east edge")


if __name__ == "__main__":
    main()
