#!/usr/bin/env python3

import argparse
import random
import re
import sys
from pathlib import Path

PARTITION = "tqe_port"
NO_FUNCTION = ("TAPCELL", "FILLER", "DECAP")
MARGIN = 64


def fail(message):
    sys.exit(f"scan shift: {message}")


def read_chains(path):
    """Chains of one chain report: scan_in port -> (clock, length, inverter, flops)."""
    if not path.is_file():
        fail(f"chain report {path} is missing")
    chains = {}
    members = {}
    section = None
    for line in path.read_text().splitlines():
        if line.startswith("chain clock"):
            section = "header"
            continue
        if line.startswith("chain position"):
            section = "members"
            continue
        if not line.strip():
            continue
        fields = line.split()
        if section == "header" and len(fields) == 6:
            index, clock, scan_in, scan_out, count, inverter = fields
            chains[index] = {"clock": clock, "in": scan_in, "out": scan_out,
                             "length": int(count), "inverter": int(inverter)}
        elif section == "members" and len(fields) == 4:
            members.setdefault(fields[0], []).append((int(fields[1]), fields[2], int(fields[3])))
        else:
            fail(f"{path}: line '{line}' does not parse")
    if not chains:
        fail(f"{path} lists no chain")
    for index, chain in chains.items():
        flops = sorted(members.get(index, []))
        if len(flops) != chain["length"] or [entry[0] for entry in flops] != list(range(chain["length"])):
            fail(f"{path}: chain {index} lists {len(flops)} flops for {chain['length']}")
        # every flop's QN inverts, and the flop's own column must agree with its position
        for position, name, inverted in flops:
            if inverted != position % 2:
                fail(f"{path}: flop {name} at {position} has inversion {inverted}")
        chain["flops"] = [entry[1] for entry in flops]
        # a bit leaves the last flop inverted once per flop, and once more through the chain's inverter
        chain["inverted"] = (chain["length"] + chain["inverter"]) % 2
    return {chain["in"]: chain for chain in chains.values()}


def read_ports(netlist, module):
    text = netlist.read_text()
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        fail(f"module {module} not found in {netlist}")
    ports = []
    for direction, width, name in re.findall(
            r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([A-Za-z_][\w$]*)\s*;", match.group(2), re.M):
        ports.append((direction, width.replace(" ", ""), name))
    if not ports:
        fail(f"no ports found in {module} of {netlist}")
    return ports


def used_cells(netlists):
    cells = set()
    for netlist in netlists:
        cells.update(re.findall(r"^\s*([A-Za-z]\w*_ASAP7_75t_[A-Z]+)\s", netlist.read_text(), re.M))
    return cells


def modelled(files):
    names = set()
    for path in files:
        names.update(re.findall(r"^\s*module\s+([A-Za-z_]\w*)", path.read_text(), re.M))
    return names


def break_chain(netlist, chain, target):
    """A copy of the netlist with the scan input of the chain's middle flop tied low."""
    flop = chain["flops"][len(chain["flops"]) // 2]
    text = netlist.read_text()
    escaped = flop.replace("\\", "")
    instance = re.compile(r"(\\" + re.escape(escaped) + r"\s+\(.*?\.SI\()([^)]*)(\))", re.S)
    if "\\" in flop or "[" in flop:
        pattern = instance
    else:
        pattern = re.compile(r"(\b" + re.escape(flop) + r"\s+\(.*?\.SI\()([^)]*)(\))", re.S)
    text, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        fail(f"flop {flop} not found in {netlist}")
    target.write_text(text)
    return flop


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--partition-netlist", type=Path)
    parser.add_argument("--partition-chains", type=Path)
    parser.add_argument("--models", nargs="+", type=Path, required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--break-chain", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in [args.netlist] + args.models:
        if not path.is_file():
            fail(f"{path} is missing")
    args.out.mkdir(parents=True, exist_ok=True)

    ports = read_ports(args.netlist, args.level)
    scan_in = [port for port in ports if port[2] == "scan_in"]
    if not scan_in or not scan_in[0][1]:
        fail("the netlist has no scan_in bus")
    high, low = (int(value) for value in scan_in[0][1].strip("[]").split(":"))
    count = high - low + 1

    # chain table by scan_in index; a partition's chains pass through the top unchanged
    own = read_chains(args.chains)
    netlists = [args.netlist]
    chains = []
    for index in range(count):
        name = f"scan_in[{index}]"
        if name in own:
            chains.append(own[name])
        elif args.level != PARTITION and index < 8:
            if not args.partition_chains or not args.partition_netlist:
                fail(f"chain {index} runs through a partition: give its netlist and chain report")
            inner = read_chains(args.partition_chains).get(f"scan_in[{index % 2}]")
            if inner is None:
                fail(f"the partition has no chain on scan_in[{index % 2}]")
            chains.append(inner)
        else:
            fail(f"no chain is reported on {name}")
    if args.level != PARTITION and args.partition_netlist:
        netlists.append(args.partition_netlist)

    # the broken copy replaces the netlist of the first chain's owner
    if args.break_chain:
        copy = args.out / "broken.v"
        flop = break_chain(args.netlist, chains[-1] if args.level != PARTITION else chains[0], copy)
        print(f"scan shift: broken copy with the SI pin of {flop} tied low")
        netlists[0] = copy

    # cells without a model: only those without function get an empty one
    missing = sorted(used_cells(netlists) - modelled(args.models))
    stubs = args.out / "stubs.v"
    with stubs.open("w") as handle:
        for cell in missing:
            if not cell.startswith(NO_FUNCTION):
                fail(f"cell {cell} has no model")
            handle.write(f"module {cell};\nendmodule\n\n")

    longest = max(chain["length"] for chain in chains)
    stream = longest + MARGIN
    generator = random.Random(args.seed)
    with (args.out / "patterns.mem").open("w") as handle:
        for chain in chains:
            # a walking one, then random bits, each as long as the longest chain and a margin
            bits = [0] * stream
            bits[generator.randrange(MARGIN)] = 1
            bits += [generator.randrange(2) for _ in range(stream)]
            for bit in bits:
                handle.write(f"{bit}\n")

    lines = ["module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int STREAM = {2 * stream};")
    lines.append(f"  localparam int LONGEST = {longest};")
    lines.append("  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};")
    lines.append("  localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(c["inverted"]) for c in chains) + "};")
    lines.append("")
    clocks = []
    for direction, width, name in ports:
        if direction == "output":
            lines.append(f"  wire {width} {name};" if width else f"  wire {name};")
        elif name.startswith("clk_"):
            clocks.append(name)
            lines.append(f"  logic {name} = 1'b0;")
        elif name.startswith("rst_"):
            lines.append(f"  logic {width} {name} = '1;" if width else f"  logic {name} = 1'b1;")
        elif name == "scan_en":
            lines.append(f"  logic {name} = 1'b1;")
        else:
            lines.append(f"  logic {width} {name} = '0;" if width else f"  logic {name} = 1'b0;")
    if not clocks:
        fail("the netlist has no clock ports")
    lines += [
        "",
        "  logic pattern [CHAINS * STREAM];",
        "  int mismatches [CHAINS];",
        "  int compared [CHAINS];",
        "  bit failed;",
        "",
        f"  {args.level} dut (.*);",
        "",
        "  // every clock shifts at 10 ns, in phase",
        "  always #5 begin",
    ]
    lines += [f"    {clock} = ~{clock};" for clock in clocks]
    lines += [
        "  end",
        "",
        "  initial begin",
        "    failed = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      mismatches[chain] = 0;",
        "      compared[chain] = 0;",
        "    end",
        f"    $readmemb(\"{(args.out / 'patterns.mem').resolve()}\", pattern);",
        "    for (int cycle = 0; cycle < STREAM + LONGEST + 1; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        int position;",
        "        logic expected;",
        "        position = cycle - LENGTH[chain];",
        "        if (position >= 0 && position < STREAM) begin",
        "          expected = pattern[chain * STREAM + position] ^ INVERTED[chain];",
        "          compared[chain]++;",
        "          if (scan_out[chain] !== expected) begin",
        "            if (mismatches[chain] < 4)",
        "              $display(\"chain %0d: bit %0d out as %b, expected %b\", chain, position, scan_out[chain], expected);",
        "            mismatches[chain]++;",
        "          end",
        "        end",
        "        scan_in[chain] = cycle < STREAM ? pattern[chain * STREAM + cycle] : 1'b0;",
        "      end",
        f"      @(posedge {clocks[0]});",
        f"      @(negedge {clocks[0]});",
        "    end",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      $display(\"chain %0d: %0d flops, %0d bits compared, %0d wrong, %s\", chain, LENGTH[chain],",
        "               compared[chain], mismatches[chain], INVERTED[chain] ? \"inverting\" : \"not inverting\");",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      if (mismatches[chain] != 0 || compared[chain] != STREAM)",
        "        failed = 1;",
        "    if (!failed)",
        "      $display(\"SCAN SHIFT PASS\");",
        "    else",
        "      $display(\"SCAN SHIFT FAIL\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    (args.out / "scan_shift_tb.sv").write_text("\n".join(lines) + "\n")

    files = [str(path.resolve()) for path in args.models] + [str(stubs.resolve())]
    files += [str(path.resolve()) for path in netlists]
    files.append(str((args.out / "scan_shift_tb.sv").resolve()))
    (args.out / "files.f").write_text("\n".join(files) + "\n")
    print(f"scan shift: {count} chains, longest {longest} flops, {2 * stream} bits a chain")


if __name__ == "__main__":
    main()
