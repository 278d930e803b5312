#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


class Results:
    def __init__(self):
        self.measured = 0
        self.failed = 0

    def item(self, name, value, unit, limit, detail=""):
        self.measured += 1
        met = value <= limit
        if not met:
            self.failed += 1
        verdict = "PASS" if met else "FAIL"
        print(f"{verdict:<4}  {name:<40} {value:10.2f} {unit:<3}  limit <= {limit} {unit}  {detail}".rstrip())

    def fail(self, name, message):
        self.measured += 1
        self.failed += 1
        print(f"FAIL  {name}  {message}")

    def note(self, name, message):
        print(f"N/A   {name}  {message}")

    def finish(self, title):
        if self.measured == 0:
            self.fail("empty", "nothing was measured")
        print(f"measured {title}: {self.measured} items, {self.failed} failed")
        return 1 if self.failed else 0


def read_text(path, results):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        results.fail("input", f"cannot read {path}: {error.strerror}")
        return None


def tcl_list(text, name):
    match = re.search(r"^set " + name + r" \{([^}]*)\}", text, re.MULTILINE)
    return match.group(1).split() if match else None


# master name -> (class, width, height) in microns
def read_lefs(paths, results):
    masters = {}
    for path in paths:
        text = read_text(path, results)
        if text is None:
            continue
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", text, re.MULTILINE | re.DOTALL):
            body = match.group(2)
            size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+)", body, re.MULTILINE)
            kind = re.search(r"^\s*CLASS (\S+)", body, re.MULTILINE)
            if size is None or kind is None:
                results.fail("input", f"{path}: no SIZE or CLASS for {match.group(1)}")
                continue
            masters[match.group(1)] = (kind.group(1), float(size.group(1)), float(size.group(2)))
    return masters


# (instance, master) of every component
def read_components(path, results):
    text = read_text(path, results)
    if text is None:
        return None
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if section is None:
        results.fail("input", f"{path}: no COMPONENTS section")
        return None
    components = []
    for line in section.group(2).splitlines():
        stripped = line.strip()
        if not stripped or stripped.startswith("+") or stripped == ";":
            continue
        match = re.match(r"^- (\S+) (\S+)", stripped)
        if match is None:
            results.fail("input", f"{path}: unparsed line: {stripped[:80]}")
            return None
        components.append((match.group(1), match.group(2)))
    if len(components) != int(section.group(1)):
        results.fail("input", f"{path}: {len(components)} components read, {section.group(1)} declared")
        return None
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--hold-limit", type=float, required=True)
    parser.add_argument("--slvt-limit", type=float, required=True)
    options = parser.parse_args()
    results = Results()
    title = f"cell shares of {options.level}"

    settings = read_text(options.settings, results)
    hold_cells = tcl_list(settings, "hold_cells") if settings else None
    slvt_cells = tcl_list(settings, "slvt_cells") if settings else None
    if not hold_cells or not slvt_cells:
        results.fail("input", f"{options.settings}: no hold_cells or slvt_cells list")
        return results.finish(title)
    masters = read_lefs(options.lef, results)
    components = read_components(options.def_file, results)
    if components is None or not masters:
        return results.finish(title)

    # Hold repair names the buffers that it inserts hold<N>. The delay cells are barred from every
    # other step, so one under another name is a buffer that hold repair resized, and counts too.
    cell_area = 0.0
    cells = 0
    slvt = 0
    inserted = [0, 0.0]
    resized = [0, 0.0]
    unknown = set()
    for instance, master in components:
        if master not in masters:
            unknown.add(master)
            continue
        kind, width, height = masters[master]
        if kind.startswith("BLOCK") or re.match(r"^(TAPCELL|FILLER|DECAP)", master):
            continue
        area = width * height
        cell_area += area
        cells += 1
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in slvt_cells):
            slvt += 1
        if re.fullmatch(r"hold[0-9]+", instance):
            inserted[0] += 1
            inserted[1] += area
        elif master in hold_cells:
            resized[0] += 1
            resized[1] += area
    if unknown:
        results.fail("input", "masters without a LEF: " + ", ".join(sorted(unknown)[:5]))
    if cells == 0:
        results.fail("cells", "no standard cell in the layout")
        return results.finish(title)

    hold_area = inserted[1] + resized[1]
    results.item(f"{options.level}/hold_buffer_share", 100.0 * hold_area / cell_area, "%", options.hold_limit,
                 f"{hold_area:.1f} of {cell_area:.1f} um2; {inserted[0]} inserted, {resized[0]} resized to delay cells")
    results.item(f"{options.level}/slvt_share", 100.0 * slvt / cells, "%", options.slvt_limit,
                 f"{slvt} of {cells} instances")

    # clock-path slew is measured only where a constraint file limits it
    limiting = []
    for path in options.sdc:
        text = read_text(path, results)
        if text is None:
            continue
        if re.search(r"^\s*set_max_transition\b[^\n#]*-clock_path", text, re.MULTILINE):
            limiting.append(path)
    if limiting:
        results.fail("clock_path_slew", "limited by " + ", ".join(limiting) + ", which this script does not measure")
    else:
        results.note("clock_path_slew", "does not apply: no constraint file sets set_max_transition -clock_path ("
                     + ", ".join(options.sdc) + ")")
    return results.finish(title)


if __name__ == "__main__":
    sys.exit(main())
