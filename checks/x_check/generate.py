#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

CONTROL = re.compile(r"(valid|ready|ack|sop|eop|last|first|error|link_up|frame|drop)$")


def fail(message):
    sys.exit(f"x check: {message}")


def read_ports(files, top):
    for path in files:
        text = path.read_text()
        match = re.search(r"^\s*module\s+" + re.escape(top) + r"\b.*?\((.*?)\);", text, re.S | re.M)
        if match:
            body = re.sub(r"//[^\n]*", "", match.group(1))
            ports = re.findall(r"\b(input|output)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)", body)
            if not ports:
                fail(f"no ports found in {top} of {path}")
            return [(direction, width.replace(" ", ""), name) for direction, width, name in ports]
    fail(f"module {top} is in none of the design's files")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, type=Path)
    parser.add_argument("--reset-ns", required=True, type=float)
    parser.add_argument("--window-ns", required=True, type=float)
    parser.add_argument("--models", nargs="*", type=Path, default=[])
    parser.add_argument("--replace", nargs=2, metavar=("SOURCE", "COPY"), type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    if not args.design.is_file():
        fail(f"{args.design} is missing")
    design = json.loads(args.design.read_text())
    top = design["top"]
    files = [Path(name) for name in design["files"]]
    if args.replace:
        if args.replace[0] not in files:
            fail(f"{args.replace[0]} is not a source of {top}")
        files = [args.replace[1] if path == args.replace[0] else path for path in files]
    for path in files + args.models:
        if not path.is_file():
            fail(f"{path} is missing")

    clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    resets = [design["reset"]] + (design.get("more_resets") or [])
    reset_levels = {reset["port"]: 1 if reset["active"] == "low" else 0 for reset in resets}
    if not clocks or not reset_levels:
        fail(f"{args.design} names no clock or no reset")
    fastest = min(clocks, key=clocks.get)

    ports = read_ports(files, top)
    names = {name for _, _, name in ports}
    for name in list(clocks) + list(reset_levels):
        if name not in names:
            fail(f"{name} is not a port of {top}")
    controls = [name for direction, _, name in ports
                if direction == "output" and (CONTROL.search(name) or name == "scan_out")]
    if not controls:
        fail(f"{top} has no control outputs")

    lines = ["module x_check_tb;", ""]
    for direction, width, name in ports:
        declared = f"{width} {name}" if width else name
        if direction == "output":
            lines.append(f"  wire {declared};")
        elif name in clocks:
            lines.append(f"  logic {name} = 1'b0;")
        elif name in reset_levels:
            lines.append(f"  logic {name} = 1'b{1 - reset_levels[name]};")
        elif name.endswith("ready"):
            lines.append(f"  logic {declared} = '1;")
        else:
            lines.append(f"  logic {declared} = '0;")
    lines += [
        "",
        f"  int unknown [{len(controls)}];",
        "  int samples;",
        "",
        f"  {top} dut (.*);",
        "",
        "  // clocks at their functional periods",
    ]
    for name, period in clocks.items():
        lines.append(f"  always #{period / 2:.4f} {name} = ~{name};")
    lines += [
        "",
        "  // every reset for its minimum length from time 0, then every control output known",
        "  initial begin",
        "    $timeformat(-9, 3, \" ns\", 0);",
        "    samples = 0;",
        f"    for (int index = 0; index < {len(controls)}; index++)",
        "      unknown[index] = 0;",
        f"    #{args.reset_ns:.3f};",
    ]
    for name, level in reset_levels.items():
        lines.append(f"    {name} = 1'b{level};")
    lines += [
        "    $display(\"resets released at %t\", $realtime);",
        f"    while ($realtime < {args.reset_ns + args.window_ns:.3f}) begin",
        f"      @(negedge {fastest});",
        "      #0.05;",
        "      samples++;",
    ]
    for index, name in enumerate(controls):
        lines += [
            f"      if ($isunknown({name})) begin",
            f"        if (unknown[{index}] == 0)",
            f"          $display(\"{name} is %b at %t\", {name}, $realtime);",
            f"        unknown[{index}]++;",
            "      end",
        ]
    lines += ["    end"]
    failed = " || ".join(f"unknown[{index}] != 0" for index in range(len(controls)))
    for index, name in enumerate(controls):
        lines += [
            f"    if (unknown[{index}] != 0)",
            f"      $display(\"{name} unknown in %0d samples\", unknown[{index}]);",
        ]
    lines += [
        f"    $display(\"%0d control outputs sampled %0d times over {args.window_ns:g} ns\", {len(controls)}, samples);",
        f"    if ({failed} || samples == 0) begin",
        "      $display(\"X CHECK FAIL\");",
        "      $error(\"a control output is unknown after reset\");",
        "    end else begin",
        "      $display(\"X CHECK PASS\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    args.out.mkdir(parents=True, exist_ok=True)
    bench = args.out / "x_check_tb.sv"
    bench.write_text("\n".join(lines) + "\n")
    sources = [str(path.resolve()) for path in files + args.models] + [str(bench.resolve())]
    (args.out / "files.f").write_text("\n".join(sources) + "\n")
    print(f"x check: {top}, {len(controls)} control outputs: {' '.join(controls)}")


if __name__ == "__main__":
    main()
