#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/four_state/smb_top_x_tb.sv"
BENCH_TOP = "smb_top_x_tb"
MODELS = [
    ROOT / "tb/smb_tb_fault_pkg.sv",
    ROOT / "tb/models/fakeram_256x64.sv",
    ROOT / "tb/models/fakeram_256x128.sv",
]

# dff.v is left out because it is a Verilator stand-in that redefines cells of the SEQ file
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

# icarus warnings that say nothing about the design
NOISE = [
    "sorry: constant selects in always_* processes are not fully supported",
    "sorry: ifnone with an edge-sensitive path is not supported",
]


# reset orders of the bench, each with the outputs that it cannot judge
ORDERS = {
    "tap-first": (),
    "beside": (),
    "resets-first": (),
    "tck-idle": ("tdo",),
    "ring-first": ("tdo",),
}


def verdict(label, passed, detail):
    print(f"four-state {label}: {'PASS' if passed else 'FAIL'}, {detail}")
    return 0 if passed else 1


# the kit has verilog models for its rvt cells only. lvt and slvt cells have the same function,
# so their models are made from the rvt ones by renaming, without the shared udps.
# a routed netlist clocks each flop through its own number of zero-delay buffers, so a flop deep in the tree
# would take the new value of its neighbour. flop and latch outputs get 20 ps, standing in for clock-to-output.
def netlist_cell_models(kit, netlists, out):
    text = "".join(name.read_text() for name in netlists)
    suffixes = ["R"] + sorted(set(re.findall(r"\b\w+_ASAP7_75t_(SL|L)\b", text)))
    variants = []
    for suffix in suffixes:
        models = []
        for name in kit:
            source = name.read_text()
            if name.name.startswith("asap7sc7p5t_SEQ"):
                source = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #0.02 (\2, \3);", source,
                                flags=re.MULTILINE)
            if suffix != "R":
                source = re.sub(r"^primitive\b.*?^endprimitive\b", "", source, flags=re.MULTILINE | re.DOTALL)
                source = source.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}")
            models.append(source)
        variant = out / f"asap7_cells_{suffix}.v"
        variant.write_text("".join(models))
        variants.append(variant)
    return variants


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", action="store_true", help="simulate the RTL listed in design.json")
    source.add_argument("--netlist", nargs="+", metavar="FILE", help="simulate gate-level netlists")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="use FILE in place of the design file of the same name")
    parser.add_argument("--out", default="build/xsim/rtl", help="build folder")
    parser.add_argument("--cycles", type=int, default=2000, help="clk cycles to simulate")
    parser.add_argument("--timeout", type=int, default=1800, help="wall-clock limit of each simulation in seconds")
    parser.add_argument("--jobs", type=int, default=4, help="simulations run at once")
    args = parser.parse_args()

    label = "rtl" if args.rtl else "netlist"
    if args.jobs < 1:
        return verdict(label, False, f"--jobs {args.jobs} runs nothing")
    out = Path(args.out)
    if not out.is_absolute():
        out = ROOT / out
    out.mkdir(parents=True, exist_ok=True)

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit_dir = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    kit = [kit_dir / name for name in KIT_FILES]

    if args.rtl:
        design = json.loads((ROOT / "design.json").read_text())
        design_files = [ROOT / name for name in design["files"]]
    else:
        design_files = [Path(name).resolve() for name in args.netlist]

    for replacement in args.replace:
        replacement = Path(replacement).resolve()
        matches = [index for index, name in enumerate(design_files) if name.name == replacement.name]
        if len(matches) != 1:
            return verdict(label, False, f"--replace {replacement.name} matches {len(matches)} design files")
        design_files[matches[0]] = replacement
        print(f"replacing {replacement.name} with {replacement}")

    files = MODELS + kit + design_files + [BENCH]
    missing = [str(name) for name in files if not name.is_file()]
    if missing:
        return verdict(label, False, "missing " + " ".join(missing))
    if args.netlist:
        files = MODELS + netlist_cell_models(kit, design_files, out) + design_files + [BENCH]

    # compile
    image = out / f"{BENCH_TOP}.vvp"
    image.unlink(missing_ok=True)
    compile_log = out / "compile.log"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", BENCH_TOP] + [str(name) for name in files]
    start = time.monotonic()
    result = subprocess.run(command, capture_output=True, text=True)
    compile_log.write_text(result.stdout + result.stderr)
    problems = [line for line in (result.stdout + result.stderr).splitlines()
                if line.strip() and not any(text in line for text in NOISE)]
    for line in problems[:40]:
        print(line)
    if result.returncode != 0 or not image.is_file():
        return verdict(label, False, f"iverilog exited with {result.returncode}, see {compile_log}")

    # simulate
    def simulate(order):
        run_dir = out / order
        run_dir.mkdir(exist_ok=True)
        run_log = run_dir / "run.log"
        command = ["vvp", "-n", str(image), f"+cycles={args.cycles}", f"+order={order}"]
        began = time.monotonic()
        with run_log.open("w") as log:
            try:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout,
                                        cwd=run_dir)
            except subprocess.TimeoutExpired:
                return None, run_log, time.monotonic() - began
            except OSError as error:
                log.write(f"{error}\n")
                return -1, run_log, time.monotonic() - began
        return result.returncode, run_log, time.monotonic() - began

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = dict(zip(ORDERS, pool.map(simulate, ORDERS)))

    failed = [order for order in ORDERS if judge(label, order, *runs[order], args.timeout)]
    if failed:
        return verdict(label, False, f"{len(failed)} of {len(ORDERS)} reset orders fail: " + " ".join(failed))
    return verdict(label, True, f"all {len(ORDERS)} reset orders pass ({time.monotonic() - start:.0f} s)")


def judge(label, order, returncode, run_log, seconds, timeout):
    label = f"{label} {order}"
    if returncode is None:
        return verdict(label, False, f"no result after {timeout} s, see {run_log}")
    text = run_log.read_text()

    for line in text.splitlines():
        if line.startswith("XSIM") and "TRAFFIC DONE" not in line:
            print(f"{order}: {line}")
    ran = re.search(r"^XSIM ORDER (\S+)$", text, re.MULTILINE)
    unknown = sorted(set(re.findall(r"^XSIM UNKNOWN (\S+)", text, re.MULTILINE)))
    unchecked = re.findall(r"^XSIM NOT CHECKED (\S+)", text, re.MULTILINE)
    unjudged = dict(re.findall(r"^XSIM NOT JUDGED (\S+) \((.*)\)$", text, re.MULTILINE))
    traffic = re.findall(r"^XSIM TRAFFIC FAIL [^:]*: (.*)$", text, re.MULTILINE)
    order_errors = re.findall(r"^XSIM ORDER FAIL (.*)$", text, re.MULTILINE)
    cycles = re.search(r"^XSIM CYCLES (\d+)", text, re.MULTILINE)
    passed = re.search(r"^XSIM RESULT PASS", text, re.MULTILINE) is not None

    if order_errors:
        return verdict(label, False, order_errors[0])
    if ran is None or ran.group(1) != order:
        return verdict(label, False, f"the bench did not run this order, see {run_log}")
    if unknown:
        return verdict(label, False, "unknown after reset: " + " ".join(unknown))
    if traffic:
        return verdict(label, False, f"{len(traffic)} traffic failures, first: {traffic[0]}")
    if unchecked:
        return verdict(label, False, "never checked: " + " ".join(unchecked))
    if sorted(unjudged) != sorted(ORDERS[order]):
        return verdict(label, False, "not judged: " + (" ".join(sorted(unjudged)) or "none") +
                       ", expected: " + (" ".join(ORDERS[order]) or "none"))
    if returncode != 0 or not passed or cycles is None:
        return verdict(label, False, f"vvp exited with {returncode} and no pass line, see {run_log}")
    detail = f"every control output known over {cycles.group(1)} clk cycles, test_mode known at the rst_n release"
    for name, reason in unjudged.items():
        detail += f", {name} not judged ({reason})"
    return verdict(label, True, f"{detail} ({seconds:.0f} s)")


if __name__ == "__main__":
    sys.exit(main())
