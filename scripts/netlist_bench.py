#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SEQ_MODELS = ROOT / "tests/models/asap7_seq_verilator.v"
MACRO_MODELS = [ROOT / "tb/models/fakeram_256x64.sv", ROOT / "tb/models/fakeram_256x128.sv"]

# dff.v would define the flops of SEQ_MODELS a second time
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

# figures that each run must print
FIGURES = {
    "workload": ["read_latency_cycles", "read_bytes_per_cycle_per_partition"],
    "mbist": ["mbist_cycles"],
}


# generated sources are rewritten only when they change, so that verilator skips a build whose inputs are the same
def write_if_changed(path, text):
    if not path.is_file() or path.read_text() != text:
        path.write_text(text)


# verilator reads no UDPs, so they are cut from the kit's files and its sequential cells come from SEQ_MODELS.
# LVT and SLVT cells have the RVT function and are made by renaming.
def cell_models(kit_dir, netlists, out):
    text = "".join(name.read_text() for name in netlists)
    suffixes = ["R"] + sorted(set(re.findall(r"\b\w+_ASAP7_75t_(SL|L)\b", text)))
    rvt = []
    for name in KIT_FILES:
        source = (kit_dir / name).read_text()
        rvt.append(re.sub(r"^primitive\b.*?^endprimitive\b", "", source, flags=re.MULTILINE | re.DOTALL))
    rvt.append(SEQ_MODELS.read_text())
    rvt = "".join(rvt)
    files = []
    for suffix in suffixes:
        model = out / f"asap7_cells_{suffix}.v"
        write_if_changed(model, rvt.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}"))
        files.append(model)
    return files


# verilator 5.046 ignores $dumpoff and counts SAIF high time from time zero, so neither format can be cut to a
# window inside a run. the dump is a VCD that starts at the first cycle of the window, and the run ends at the last
# one. such a run is not judged, and the judged runs use the same binary without the plusargs.
ACTIVITY_SOURCE = """\
module netlist_bench_activity;

  longint first;
  longint last;
  string dump;

  initial begin
    if ($value$plusargs("activity_from=%d", first) && $value$plusargs("activity_to=%d", last)
        && $value$plusargs("activity_file=%s", dump)) begin
      wait (smb_tb.cycle == first);
      $dumpfile(dump);
      $dumpvars(0, smb_tb.dut);
      $display("ACTIVITY FROM cycle %0d at %0.3f ns", smb_tb.cycle, $realtime);
      wait (smb_tb.cycle == last);
      $display("ACTIVITY TO cycle %0d at %0.3f ns", smb_tb.cycle, $realtime);
      $finish;
    end
  end

endmodule

bind smb_tb netlist_bench_activity activity ();
"""


def build(files, out, jobs, trace, timeout):
    objects = out / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--build-jobs", str(jobs),
               "--top-module", "smb_tb", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", "-Mdir", str(objects), "-o", "smb_tb_netlist"]
    # yosys names most cells and nets with a leading underscore, which verilator leaves out of a trace by default
    if trace:
        command += ["--trace-vcd", "--trace-underscore"]
    command += [str(name) for name in files]
    (out / "build.cmd").write_text(" ".join(command) + "\n")
    start = time.monotonic()
    binary = objects / "smb_tb_netlist"
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=out)
    except subprocess.TimeoutExpired:
        return None, f"verilator gave no result after {timeout} s"
    (out / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not binary.is_file():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("%Error")]
        for line in errors[:20]:
            print(line)
        return None, f"verilator exited with {result.returncode}, see {out / 'build.log'}"
    return binary, f"built in {time.monotonic() - start:.0f} s"


def figure_rules(args):
    return {
        "read_latency_cycles": (lambda value: value == args.latency, f"exactly {args.latency}"),
        "read_bytes_per_cycle_per_partition": (lambda value: value >= args.min_bandwidth,
                                               f"at least {args.min_bandwidth:g}"),
        "mbist_cycles": (lambda value: value <= args.max_mbist_cycles, f"at most {args.max_mbist_cycles}"),
    }


# verilator's own report lines, printed after $finish, start with "- "
def judge(name, text, returncode, rules):
    failures = []
    lines = [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS":
        failures.append(f"last line is '{lines[-1] if lines else ''}', not BENCH PASS")
    errors = [line for line in lines if re.search(r"BENCH FAIL|%Error|%Fatal|Assertion failed", line)]
    failures += errors[:5]
    if returncode != 0:
        failures.append(f"exit code {returncode}")

    printed = dict(re.findall(r"^FIGURE (\w+) (.*)$", text, re.MULTILINE))
    shown = []
    for figure in FIGURES.get(name, []):
        if figure not in printed:
            failures.append(f"no FIGURE {figure}")
            continue
        try:
            value = float(printed[figure])
        except ValueError:
            failures.append(f"FIGURE {figure} reads '{printed[figure]}'")
            continue
        accept, rule = rules[figure]
        shown.append(f"{figure} {value:g} ({rule})")
        if not accept(value):
            failures.append(f"{figure} {value:g} is not {rule}")
    return failures, shown


def run(binary, plusargs, log, timeout):
    command = [str(binary)] + plusargs
    log.with_suffix(".cmd").write_text(f"cd {ROOT} && " + " ".join(command) + "\n")
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
        text = result.stdout + result.stderr
        returncode = result.returncode
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        text += f"\nno result after {timeout} s\n"
        returncode = -1
    log.write_text(text)
    return text, returncode, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/smb_top/6_final.v", help="top netlist")
    parser.add_argument("--partition", default="build/smb_partition/6_final.v", help="partition netlist")
    parser.add_argument("--test", action="append", metavar="NAME",
                        help="judged run +test=NAME, repeatable (default mbist and workload)")
    parser.add_argument("--out", default="build/netlist_sim/bench", help="build folder")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start state")
    parser.add_argument("--latency", type=int, default=8, help="read latency that read_latency_cycles must equal")
    parser.add_argument("--min-bandwidth", type=float, default=32.0,
                        help="lowest read_bytes_per_cycle_per_partition")
    parser.add_argument("--max-mbist-cycles", type=int, default=3000, help="highest mbist_cycles")
    parser.add_argument("--activity", nargs=3, action="append", default=[], metavar=("NAME", "FROM", "TO"),
                        help="also run +test=NAME and write a VCD from bench cycle FROM to TO, repeatable")
    parser.add_argument("--jobs", type=int, default=4, help="verilator threads and build jobs")
    parser.add_argument("--build-timeout", type=int, default=7200, help="wall-clock limit of the build in seconds")
    parser.add_argument("--timeout", type=int, default=3600, help="wall-clock limit of each run in seconds")
    args = parser.parse_args()

    out = Path(args.out)
    if not out.is_absolute():
        out = ROOT / out
    out.mkdir(parents=True, exist_ok=True)
    netlists = [Path(args.partition).resolve(), Path(args.top).resolve()]
    tests = args.test or ["mbist", "workload"]

    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    bench_files = [ROOT / name for name in bench["files"]]
    package = [name for name in bench_files if name.name.endswith("_pkg.sv")]
    kit_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    needed = bench_files + MACRO_MODELS + netlists + [SEQ_MODELS] + [kit_dir / name for name in KIT_FILES]
    needed += [ROOT / name for name in bench["data"]]
    missing = [str(name) for name in needed if not name.exists()]
    if missing:
        print("netlist bench: FAIL, missing " + " ".join(missing))
        return 1
    windows = []
    for name, first, last in args.activity:
        if not (first.isdigit() and last.isdigit() and int(first) < int(last)):
            print(f"netlist bench: FAIL, activity window {first} to {last} of {name} is not a range of cycles")
            return 1
        windows.append((name, int(first), int(last)))

    # build
    files = package + cell_models(kit_dir, netlists, out) + MACRO_MODELS + netlists
    files += [name for name in bench_files if name not in package]
    if windows:
        module = out / "netlist_bench_activity.sv"
        write_if_changed(module, ACTIVITY_SOURCE)
        files.append(module)
    binary, detail = build(files, out, args.jobs, bool(windows), args.build_timeout)
    print(f"netlist bench build: {'PASS' if binary else 'FAIL'}, {detail}")
    if binary is None:
        return 1
    # random start state, as in silicon
    common = [f"+period_ns={design['clocks'][0]['period_ns']}", "+verilator+rand+reset+2",
              f"+verilator+seed+{args.seed}"]

    # judged runs
    failed = 0
    for name in tests:
        text, returncode, seconds = run(binary, [f"+test={name}"] + common, out / f"{name}.log", args.timeout)
        failures, shown = judge(name, text, returncode, figure_rules(args))
        figures = ", ".join(shown) if shown else "no figure required"
        if failures:
            failed += 1
            print(f"netlist bench {name}: FAIL, {figures}, {seconds:.0f} s; " + "; ".join(failures))
        else:
            print(f"netlist bench {name}: PASS, {figures}, {seconds:.0f} s")

    # activity runs
    for name, first, last in windows:
        dump = out / f"activity_{name}_{first}_{last}.vcd"
        dump.unlink(missing_ok=True)
        plusargs = [f"+test={name}"] + common + [f"+activity_from={first}", f"+activity_to={last}",
                                                  f"+activity_file={dump}"]
        log = dump.with_suffix(".log")
        text, returncode, seconds = run(binary, plusargs, log, args.timeout)
        marks = dict((mark, float(value)) for mark, value in
                     re.findall(r"^ACTIVITY (FROM|TO) cycle \d+ at ([\d.]+)", text, re.MULTILINE))
        errors = [line for line in text.splitlines() if "BENCH FAIL" in line or "%Error" in line]
        if len(marks) != 2 or errors or not dump.is_file() or dump.stat().st_size == 0:
            dump.unlink(missing_ok=True)
            failed += 1
            print(f"netlist bench activity {name}: FAIL, no complete dump of cycles {first} to {last}, see {log}")
            continue
        print(f"netlist bench activity {name}: written, {dump} ({dump.stat().st_size / 1e6:.0f} MB), "
              f"cycles {first} to {last}, {marks['FROM']:.0f} to {marks['TO']:.0f} ns, scope smb_tb/dut, "
              f"{seconds:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
