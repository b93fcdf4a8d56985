#!/usr/bin/env python3
"""Scan flush: shifts a pattern through every chain of a netlist and checks what comes out."""
import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

PERIOD_NS = 10
EXTRA_BITS = 64
SEED = 7


def read_chains(path, expected):
    chains = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if words[0] != "chain" or len(words) < 4 or not words[1].isdigit() or not words[3].isdigit():
                raise ValueError(f"{path}:{number}: unparsed line '{line.strip()[:60]}'")
            chain, clock, count = int(words[1]), words[2], int(words[3])
            if count != len(words) - 4:
                raise ValueError(f"{path}:{number}: chain {chain} gives {count} flops and lists {len(words) - 4}")
            if chain in chains:
                raise ValueError(f"{path}:{number}: chain {chain} listed twice")
            chains[chain] = (clock, count)
    if sorted(chains) != list(range(expected)):
        raise ValueError(f"{path}: chains {sorted(chains)}, but the netlist has {expected} scan outputs")
    return chains


def pattern_bits(chain, length):
    """A lone one among zeros, a lone zero among ones, then random bits; each chain its own."""
    generator = random.Random(SEED * 1000 + chain)
    offset = chain % 8
    bits = [0] * offset + [1] + [0] * (31 - offset)
    bits += [1] * offset + [0] + [1] * (31 - offset)
    while len(bits) < length:
        bits.append(generator.getrandbits(1))
    return bits[:length]


def write_bench(args):
    design = netlist.Netlist(args.netlist)
    clocks = ("core_clk", "dp_clk")
    missing = [name for name in clocks + ("scan_en", "scan_in", "scan_out") if name not in design.ports]
    if missing:
        raise ValueError(f"{args.netlist}: no port {' '.join(missing)}")
    outputs = design.port_bits("scan_out")
    chains = read_chains(args.chains, len(outputs))
    longest = max(count for _, count in chains.values())
    cycles = 2 * longest + EXTRA_BITS + 4
    print(f"read {args.netlist}: module {design.module}, {len(design.instances)} instances, {len(outputs)} scan outputs")
    print(f"read {args.chains}: {len(chains)} chains of {min(c for _, c in chains.values())} to {longest} flops")

    width = len(outputs)
    streams = [pattern_bits(chain, cycles) for chain in range(width)]
    os.makedirs(args.out, exist_ok=True)
    pattern_path = os.path.abspath(os.path.join(args.out, "pattern.mem"))
    with open(pattern_path, "w") as mem:
        for cycle in range(cycles):
            mem.write("".join(str(streams[chain][cycle]) for chain in reversed(range(width))) + "\n")

    # Every input is held low but the clocks, scan_en and the resets, which
    # stay inactive while the chains shift
    held = {"scan_en": "1'b1", "core_rst_n": "1'b1", "dp_rst_n": "1'b1"}
    declarations = []
    connections = []
    for name, direction in design.ports.items():
        bounds = design.widths.get(name)
        vector = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        if direction == "output":
            declarations.append(f"  wire {vector}{name};")
        elif name in clocks:
            declarations.append(f"  logic {name} = 1'b0;")
        elif name == "scan_in":
            declarations.append(f"  logic {vector}{name};")
        else:
            value = held.get(name, "'0")
            declarations.append(f"  logic {vector}{name} = {value};")
        connections.append(f"    .{name}({name})")
    declared = "\n".join(declarations)
    connected = ",\n".join(connections)

    bench = f"""`timescale 1ns/1ps
module scan_flush_tb;
  localparam int CYCLES = {cycles};
  logic [{width - 1}:0] pattern [0:CYCLES-1];
{declared}

  {design.module} dut (
{connected}
  );

  initial begin
    $readmemb("{pattern_path}", pattern);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      $display("FLUSH %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
      #{PERIOD_NS / 2};
      core_clk = 1'b1;
      dp_clk = 1'b1;
      #{PERIOD_NS / 2};
      core_clk = 1'b0;
      dp_clk = 1'b0;
    end
    $display("FLUSH END %0d", CYCLES);
    $finish;
  end
endmodule
"""
    bench_path = os.path.join(args.out, "scan_flush_tb.sv")
    with open(bench_path, "w") as out:
        out.write(bench)
    with open(os.path.join(args.out, "files.f"), "w") as files:
        files.write("\n".join(os.path.abspath(path) for path in args.models + [args.netlist, bench_path]) + "\n")
    print(f"wrote {bench_path}: {cycles} shift cycles at {PERIOD_NS} ns, {cycles - longest} or more bits "
          f"out of each chain")


def fit(sent, seen, delay_limit):
    """The delay and polarity that explain the most known output bits."""
    best = (0, 0, 0)
    for delay in range(delay_limit):
        for polarity in (0, 1):
            score = sum(1 for t in range(delay, len(seen)) if seen[t] == str(sent[t - delay] ^ polarity))
            if score > best[0]:
                best = (score, delay, polarity)
    return best


def judge(args):
    samples = {}
    ended = None
    with open(args.log) as log:
        for line in log:
            if not line.startswith("FLUSH"):
                continue
            match = re.fullmatch(r"FLUSH (\d+) ([01xzXZ]+)\s*", line)
            end = re.fullmatch(r"FLUSH END (\d+)\s*", line)
            if end:
                ended = int(end.group(1))
            elif match:
                samples[int(match.group(1))] = match.group(2).lower()
            else:
                raise ValueError(f"{args.log}: unparsed line '{line.strip()[:60]}'")
    if ended is None:
        raise ValueError(f"{args.log}: the run did not reach its end")
    if sorted(samples) != list(range(ended)):
        raise ValueError(f"{args.log}: {len(samples)} samples for {ended} cycles")
    widths = {len(value) for value in samples.values()}
    if len(widths) != 1:
        raise ValueError(f"{args.log}: scan_out samples of {sorted(widths)} bits")
    width = widths.pop()
    chains = read_chains(args.chains, width)
    print(f"read {args.log}: {ended} shift cycles of {width} scan outputs")

    failed = 0
    for chain, (clock, length) in sorted(chains.items()):
        sent = pattern_bits(chain, ended)
        seen = [samples[cycle][width - 1 - chain] for cycle in range(ended)]
        # Every SDFH flop has only QN, so each stage inverts
        polarity = length % 2
        window = range(length, ended)
        unknown = sum(1 for t in window if seen[t] not in "01")
        wrong = sum(1 for t in window if seen[t] in "01" and seen[t] != str(sent[t - length] ^ polarity))
        if unknown == 0 and wrong == 0:
            print(f"chain {chain:2d} {clock}: {length} flops, {len(window)} bits out intact, "
                  f"{'inverted' if polarity else 'not inverted'}")
            continue
        failed += 1
        score, delay, inverted = fit(sent, seen, 2 * length + 2)
        if unknown == len(window):
            found = "the output never becomes known"
        elif score == ended - delay:
            found = f"the pattern comes out after {delay} cycles, {'inverted' if inverted else 'not inverted'}"
        else:
            found = f"no delay up to {2 * length + 1} cycles explains the output"
        print(f"FAIL chain {chain} {clock}: {found}; {length} flops listed, so {length} cycles, "
              f"{'inverted' if polarity else 'not inverted'} ({wrong} wrong and {unknown} unknown of {len(window)} bits)")
    return failed, len(chains)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench", help="write the testbench, pattern and file list")
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--chains", required=True)
    bench.add_argument("--models", nargs="+", required=True, help="models of the cells and macros")
    bench.add_argument("--out", required=True)
    verdict = commands.add_parser("judge", help="compare the simulator's log with the pattern")
    verdict.add_argument("--chains", required=True)
    verdict.add_argument("--log", required=True)
    args = parser.parse_args()
    try:
        if args.command == "bench":
            write_bench(args)
            return
        failed, chains = judge(args)
    except (OSError, ValueError, netlist.NetlistError) as error:
        print(f"FAIL {error}")
        print("RESULT scan_flush FAIL cannot read the inputs")
        sys.exit(2)
    print(f"RESULT scan_flush {'FAIL' if failed else 'PASS'} {chains - failed} of {chains} chains flush intact")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
