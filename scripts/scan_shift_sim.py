#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH_TOP = "scan_shift_tb"
MODELS = [
    ROOT / "tb/smb_tb_fault_pkg.sv",
    ROOT / "tb/models/fakeram_256x64.sv",
    ROOT / "tb/models/fakeram_256x128.sv",
]
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
NOISE = [
    "sorry: ifnone with an edge-sensitive path is not supported",
    "sorry: constant selects in always_* processes are not fully supported",
]

# TAP instruction and clock periods in ns
SCAN_SETUP = 0b1010
SHIFT_PERIOD = 10
TCK_PERIOD = 20

CHAIN_LINE = re.compile(r"^\s*(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s+(\d+)\s+(\d+)\s")


def verdict(passed, detail):
    print(f"scan shift: {'PASS' if passed else 'FAIL'}, {detail}")
    return 0 if passed else 1


def read_chains(report):
    chains = {}
    for line in report.read_text().splitlines():
        match = CHAIN_LINE.match(line)
        if match:
            chains[int(match.group(1))] = tuple(int(match.group(column)) for column in (4, 5, 6))
    return chains


# chain 4p+j of the top runs through segment j of partition p, so the top report's partition column must
# repeat the partition report's lengths. a mismatch means that the netlists come from different scan runs.
def check_levels(chains, segments):
    problems = []
    if not segments:
        return ["partition report lists no chains"]
    for chain, (flops, level, partition) in sorted(chains.items()):
        segment = segments.get(chain % len(segments))
        if flops != level + partition:
            problems.append(f"chain {chain}: {flops} flops is not {level} + {partition}")
        if segment is None or partition != segment[0]:
            problems.append(f"chain {chain}: partition segment of {partition} against "
                            f"{segment[0] if segment else 'none'} in the partition report")
    return problems


# the kit's models hand the clock edge through zero-delay gates, and a flop behind a clock gate sees its
# edge a delta later than one on the root and would take the new value of its neighbour. flop and latch
# outputs get 20 ps here, standing in for the clock-to-output time that the tree is balanced against.
# LVT and SLVT cells share the RVT function and are made by renaming, without the shared UDPs.
def cell_models(kit_dir, netlists, out):
    text = "".join(name.read_text() for name in netlists)
    suffixes = ["R"] + sorted(set(re.findall(r"\b\w+_ASAP7_75t_(SL|L)\b", text)))
    files = []
    for suffix in suffixes:
        models = []
        for name in KIT_FILES:
            source = (kit_dir / name).read_text()
            if name.startswith("asap7sc7p5t_SEQ"):
                source = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #0.02 (\2, \3);", source,
                                flags=re.MULTILINE)
            if suffix != "R":
                source = re.sub(r"^primitive\b.*?^endprimitive\b", "", source, flags=re.MULTILINE | re.DOTALL)
                source = source.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}")
            models.append(source)
        model = out / f"asap7_cells_{suffix}.v"
        model.write_text("".join(models))
        files.append(model)
    return files


def top_ports(netlist, module):
    lines = iter(netlist.read_text().splitlines())
    for line in lines:
        if re.match(rf"\s*module\s+{module}\b", line):
            break
    else:
        raise ValueError(f"no module {module} in {netlist}")
    for line in lines:
        if line.rstrip().endswith(");"):
            break
    ports = []
    for line in lines:
        match = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", line)
        if match is None:
            break
        width = int(match.group(3)) - int(match.group(4)) + 1 if match.group(2) else 1
        ports.append((match.group(1), width, match.group(5)))
    return ports


def write_bench(path, ports, chain_count, cycles):
    driven = {"clk": "shift_clock", "ring_clk": "shift_clock", "tck": "tck", "tms": "tms", "tdi": "tdi",
              "scan_enable": "scan_enable", "scan_in": "scan_in", "scan_out": "scan_out", "tdo": "tdo",
              "rst_n": "reset_n", "ring_rst_n": "1'b1"}
    lines = [
        "`timescale 1ns/10ps",
        f"module {BENCH_TOP};",
        "",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int CHAINS = {chain_count};",
        "",
        "  reg shift_clock = 1'b0;",
        "  reg tck = 1'b0;",
        "  reg tms = 1'b1;",
        "  reg reset_n = 1'b0;",
        "  reg tdi = 1'b0;",
        "  reg scan_enable = 1'b0;",
        "  reg [CHAINS-1:0] scan_in = '0;",
        "  wire [CHAINS-1:0] scan_out;",
        "  wire tdo;",
        "  reg [CHAINS-1:0] pattern [0:CYCLES-1];",
        "  reg captured;",
        "  integer cycle;",
        "  integer results;",
        "",
    ]
    connections = []
    for direction, width, name in ports:
        if name in driven:
            connections.append(f"    .{name}({driven[name]})")
        elif direction == "input":
            connections.append(f"    .{name}({width}'d0)")
        else:
            connections.append(f"    .{name}()")
    lines += ["  smb_top dut (", ",\n".join(connections), "  );", ""]
    lines += [
        "  task automatic tap_step(input bit mode_select, input bit data_in);",
        "    tms = mode_select;",
        "    tdi = data_in;",
        f"    #{TCK_PERIOD // 2};",
        "    captured = tdo;",
        "    tck = 1'b1;",
        f"    #{TCK_PERIOD // 2};",
        "    tck = 1'b0;",
        "  endtask",
        "",
        "  initial begin",
        '    $readmemb("pattern.txt", pattern);',
        '    results = $fopen("scan_out.txt", "w");',
        "",
        "    // rst_n low once clears the TAP registers that act on the core, and only a TMS reset after its",
        "    // release gives the TAP core access, so that SCAN_SETUP reaches test_mode",
        f"    #{TCK_PERIOD};",
        "    reset_n = 1'b1;",
        f"    #{TCK_PERIOD};",
        "",
        "    // test-logic reset, then SCAN_SETUP into the instruction register",
        "    repeat (6) tap_step(1, 0);",
        "    tap_step(0, 0);",
        "    tap_step(1, 0);",
        "    tap_step(1, 0);",
        "    tap_step(0, 0);",
        "    tap_step(0, 0);",
    ]
    for bit in range(4):
        lines.append(f"    tap_step({1 if bit == 3 else 0}, {(SCAN_SETUP >> bit) & 1});")
    lines += [
        "    tap_step(1, 0);",
        "",
        "    // test_mode set through the data register, then read back",
        "    tap_step(1, 0);",
        "    tap_step(0, 0);",
        "    tap_step(0, 0);",
        "    tap_step(1, 1);",
        "    tap_step(1, 0);",
        "    tap_step(0, 0);",
        "    tap_step(1, 0);",
        "    tap_step(0, 0);",
        "    tap_step(0, 0);",
        "    tap_step(1, 1);",
        '    $display("SCAN TEST_MODE %b", captured);',
        "    tap_step(1, 0);",
        "    tap_step(0, 0);",
        "",
        "    // shift, sampling each output just ahead of the rising edge",
        "    scan_enable = 1'b1;",
        f"    #{SHIFT_PERIOD};",
        "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        f"      #{SHIFT_PERIOD // 2 - 1};",
        '      $fdisplay(results, "%b", scan_out);',
        "      #1;",
        "      shift_clock = 1'b1;",
        f"      #{SHIFT_PERIOD // 2};",
        "      shift_clock = 1'b0;",
        "    end",
        "    $fclose(results);",
        '    $display("SCAN DONE %0d", CYCLES);',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


# chain k shows its input bit of cycle t at its output in cycle t + length, inverted when the length is odd,
# because SDFHx1 passes its scan data on QN
def measure(pattern, outputs, chain, longest):
    sent = [int(row[-1 - chain]) for row in pattern]
    seen = [row[-1 - chain] for row in outputs]
    for delay in range(1, longest + 1):
        if all(seen[t] == str(sent[t - delay] ^ delay % 2) for t in range(delay, len(seen))):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/smb_top/3_scan.v", help="stitched top netlist")
    parser.add_argument("--partition", default="build/smb_partition/3_scan.v", help="stitched partition netlist")
    parser.add_argument("--report", default="build/smb_top/reports/scan_chains.rpt", help="top chain report")
    parser.add_argument("--partition-report", default="build/smb_partition/reports/scan_chains.rpt",
                        help="partition chain report")
    parser.add_argument("--out", default="build/scan_sim", help="build folder")
    parser.add_argument("--margin", type=int, default=200, help="shift cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="wall-clock limit of the run in seconds")
    args = parser.parse_args()

    out = Path(args.out)
    if not out.is_absolute():
        out = ROOT / out
    out.mkdir(parents=True, exist_ok=True)
    netlists = [Path(args.top).resolve(), Path(args.partition).resolve()]
    report = Path(args.report).resolve()
    partition_report = Path(args.partition_report).resolve()
    kit_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    missing = [str(name) for name in MODELS + netlists + [report, partition_report]
               + [kit_dir / kit_file for kit_file in KIT_FILES] if not name.is_file()]
    if missing:
        return verdict(False, "missing " + " ".join(missing))

    # chain lengths from both reports
    chains = read_chains(report)
    problems = check_levels(chains, read_chains(partition_report))
    for line in problems:
        print(line)
    if problems:
        return verdict(False, f"{len(problems)} disagreements between {report} and {partition_report}")
    chains = {chain: columns[0] for chain, columns in chains.items()}
    ports = top_ports(netlists[0], "smb_top")
    scan_width = {name: width for _, width, name in ports}.get("scan_in", 0)
    if not chains or sorted(chains) != list(range(scan_width)):
        return verdict(False, f"report lists chains {sorted(chains)} for {scan_width} scan inputs")
    longest = max(chains.values())
    cycles = longest + args.margin

    generator = random.Random(args.seed)
    pattern = ["".join(generator.choice("01") for _ in range(scan_width)) for _ in range(cycles)]
    (out / "pattern.txt").write_text("\n".join(pattern) + "\n")
    bench = out / f"{BENCH_TOP}.sv"
    write_bench(bench, ports, scan_width, cycles)

    # compile
    files = MODELS + cell_models(kit_dir, netlists, out) + netlists + [bench]
    image = out / f"{BENCH_TOP}.vvp"
    image.unlink(missing_ok=True)
    (out / "scan_out.txt").unlink(missing_ok=True)
    start = time.monotonic()
    command = ["iverilog", "-g2012", "-o", str(image), "-s", BENCH_TOP] + [str(name) for name in files]
    result = subprocess.run(command, capture_output=True, text=True)
    (out / "compile.log").write_text(result.stdout + result.stderr)
    problems = [line for line in (result.stdout + result.stderr).splitlines()
                if line.strip() and not any(text in line for text in NOISE)]
    for line in problems[:40]:
        print(line)
    if result.returncode != 0 or not image.is_file():
        return verdict(False, f"iverilog exited with {result.returncode}, see {out / 'compile.log'}")
    compile_seconds = time.monotonic() - start

    # simulate
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=args.timeout,
                                cwd=out)
    except subprocess.TimeoutExpired:
        return verdict(False, f"no result after {args.timeout} s")
    text = result.stdout + result.stderr
    (out / "run.log").write_text(text)
    seconds = time.monotonic() - start
    if result.returncode != 0 or f"SCAN DONE {cycles}" not in text or not (out / "scan_out.txt").is_file():
        return verdict(False, f"vvp exited with {result.returncode} and no end line, see {out / 'run.log'}")

    # verdict
    failures = []
    mode = re.search(r"^SCAN TEST_MODE (\S)", text, re.MULTILINE)
    mode = mode.group(1) if mode else "nothing"
    print(f"test_mode through SCAN_SETUP: {mode}")
    if mode != "1":
        failures.append(f"SCAN_SETUP reads back {mode}, not 1")
    outputs = (out / "scan_out.txt").read_text().split()
    if len(outputs) != cycles or any(len(row) != scan_width for row in outputs):
        return verdict(False, f"{len(outputs)} output samples of {cycles}")
    for chain, length in sorted(chains.items()):
        found = measure(pattern, outputs, chain, longest + args.margin // 2)
        state = "ok" if found == length else "FAIL"
        print(f"chain {chain:2d}: length {length}, measured {found if found is not None else 'none'}, "
              f"{'inverted' if length % 2 else 'true'}, {state}")
        if found != length:
            failures.append(f"chain {chain} measured {found} against {length}")
    for line in failures:
        print(line)
    detail = (f"{len(chains)} chains of {min(chains.values())} to {longest} flops, {cycles} shift cycles, "
              f"compile {compile_seconds:.0f} s, total {seconds:.0f} s")
    if failures:
        return verdict(False, f"{len(failures)} failures, {detail}")
    return verdict(True, detail)


if __name__ == "__main__":
    sys.exit(main())
