#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/flat_timing.tcl"
MODES = ["func", "shift", "capture", "mbist"]
CORNERS = ["ss", "ff"]
PARTITIONS = [f"gen_partition[{p}].u_partition" for p in range(8)]
SRAM_COUNT = 48
SRAM_WINDOW_PS = (50.0, 95.0)

# liberty notes of the kit, and black boxes for the physical-only cells of a netlist written before filler removal
HARMLESS_WARNINGS = [
    re.compile(r"^Warning 1212: .*asap7sc7p5t_.*timing group from output port"),
    re.compile(r"^Warning 198: .*module (TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+ not found"),
]

NUMBER = r"(-?\d+(?:\.\d+)?(?:e[-+]?\d+)?)"
NAME = r"(\S+)"
LINES = {
    "corner": re.compile(r"^corner (ss|ff)$"),
    "sdc": re.compile(r"^sdc (\S+)$"),
    "top_spef": re.compile(r"^top_spef (\S+)$"),
    "partitions": re.compile(r"^partitions (\d+)((?: \S+)*)$"),
    "srams": re.compile(r"^srams (\d+)$"),
    "slack": re.compile(rf"^(setup|hold) wns_ps {NUMBER} tns_ps {NUMBER}$"),
    "boundary": re.compile(rf"^boundary_(setup|hold) wns_ps {NUMBER} tns_ps {NUMBER} endpoints (\d+) violating (\d+)$"),
    "insertion": re.compile(rf"^insertion {NAME} registers (\d+) mean_ps {NUMBER} min_ps {NUMBER} max_ps {NUMBER}$"),
    "skew": re.compile(rf"^skew_ps {NUMBER} registers (\d+) min_ps {NUMBER} {NAME} max_ps {NUMBER} {NAME} mean_ps {NUMBER}$"),
    "entry": re.compile(rf"^clock_entry {NAME} pins (\d+) mean_ps {NUMBER}$"),
    "sram": re.compile(rf"^sram {NAME} arrival_ps {NUMBER} advance_ps {NUMBER} block_advance_ps {NUMBER}$"),
    "end": re.compile(r"^end$"),
}
ANNOTATION = re.compile(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$")


def parse_summary(path):
    result = {"slack": {}, "boundary": {}, "insertion": {}, "entry": {}, "sram": {}, "problems": []}
    if not path.exists():
        result["problems"].append(f"{path} was not written")
        return result
    for number, line in enumerate(path.read_text().splitlines(), 1):
        for key, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                break
        else:
            result["problems"].append(f"{path}:{number}: line not understood: {line}")
            continue
        values = match.groups()
        if key == "slack":
            result["slack"][values[0]] = (float(values[1]), float(values[2]))
        elif key == "boundary":
            result["boundary"][values[0]] = (float(values[1]), float(values[2]), int(values[3]), int(values[4]))
        elif key == "insertion":
            result["insertion"][values[0]] = (int(values[1]), float(values[2]), float(values[3]), float(values[4]))
        elif key == "skew":
            result["skew"] = (float(values[0]), int(values[1]), float(values[2]), values[3], float(values[4]),
                              values[5], float(values[6]))
        elif key == "entry":
            result["entry"][values[0]] = float(values[2])
        elif key == "sram":
            result["sram"][values[0]] = (float(values[1]), float(values[2]), float(values[3]))
        elif key == "partitions":
            result["partitions"] = values[1].split()
        elif key in ("srams",):
            result[key] = int(values[0])
        else:
            result[key] = values[0] if values else True
    return result


def check_complete(summary, corner):
    problems = list(summary["problems"])
    if "corner" not in summary:
        return problems or ["summary is empty"]
    if summary.get("end") is not True:
        problems.append("summary has no end line, so the session stopped early")
    if summary.get("corner") != corner:
        problems.append(f"summary is not of corner {corner}")
    if summary.get("partitions") != PARTITIONS:
        problems.append(f"partition instances found: {summary.get('partitions')}, expected {len(PARTITIONS)}")
    if summary.get("srams") != SRAM_COUNT or len(summary["sram"]) != SRAM_COUNT:
        problems.append(f"SRAMs found: {summary.get('srams')}, advance lines {len(summary['sram'])}, "
                        f"expected {SRAM_COUNT}")
    for check in ("setup", "hold"):
        if check not in summary["slack"]:
            problems.append(f"no {check} slack line")
        if check not in summary["boundary"]:
            problems.append(f"no boundary {check} line")
    for group in ["top"] + PARTITIONS:
        if group not in summary["insertion"]:
            problems.append(f"no insertion delay line for {group}")
    for partition in PARTITIONS:
        if partition not in summary["entry"]:
            problems.append(f"no clock entry line for {partition}")
    if "skew" not in summary:
        problems.append("no skew line")
    return problems


def check_log(log):
    problems = []
    for line in log.splitlines():
        if line.startswith("Error") or re.match(r"^\[?ERROR", line):
            problems.append(line)
        elif line.startswith("Warning") and not any(pattern.match(line) for pattern in HARMLESS_WARNINGS):
            problems.append(line)
    return problems


# without a top SPEF, only nets driven from the top and the top's share of the partitions' port nets may
# lack parasitics
def check_annotation(path, with_top_spef):
    if not path.exists():
        return [f"{path} was not written"]
    counts = {}
    section = None
    driver = None
    judged = False
    missing = []
    for line in path.read_text().splitlines():
        match = ANNOTATION.match(line.strip())
        if match:
            section = match.group(2)
            counts[section] = int(match.group(1))
            continue
        name = line.strip().replace("\\", "")
        if not name:
            continue
        if section is None:
            return [f"{path}: line not understood: {line}"]
        if not line.startswith("  "):
            driver = name
            judged = with_top_spef or driver.startswith("gen_partition[")
            if section == "unannotated" and judged:
                missing.append(driver)
        elif judged and (with_top_spef or name.startswith("gen_partition[")):
            missing.append(f"{driver} to {name}")
    if set(counts) != {"unannotated", "partially unannotated"}:
        return [f"{path}: no annotation counts"]
    if missing:
        return [f"{len(missing)} drivers or loads without parasitics, first {missing[0]} (list in {path})"]
    return []


def run_session(args, mode, corner, out):
    reports = out / mode / corner
    reports.mkdir(parents=True, exist_ok=True)
    for stale in ("summary.txt", "annotation.rpt", "setup.rpt", "hold.rpt", "boundary_setup.rpt", "boundary_hold.rpt"):
        (reports / stale).unlink(missing_ok=True)
    environment = dict(os.environ,
                       FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                       FLAT_CORNER=corner,
                       FLAT_SDC=str(Path(args.sdc_dir).resolve() / f"{mode}.sdc"),
                       FLAT_REPORTS=str(reports.resolve()),
                       FLAT_TOP_NETLIST=str(Path(args.top_netlist).resolve()),
                       FLAT_TOP_SPEF=str(Path(args.top_spef).resolve()) if args.top_spef else "",
                       FLAT_PARTITION_NETLIST=str(Path(args.partition_netlist).resolve()),
                       FLAT_PARTITION_SPEF=str(Path(args.partition_spef).resolve()))
    command = [args.sta, "-no_init", "-no_splash", "-threads", "4", "-exit", str(SCRIPT)]
    start = time.time()
    try:
        run = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=args.timeout)
        log, code = run.stdout, run.returncode
    except subprocess.TimeoutExpired as expired:
        log, code = expired.stdout or "", None
        if isinstance(log, bytes):
            log = log.decode(errors="replace")
    except OSError as error:
        log, code = str(error), None
    (reports / "sta.log").write_text(log)
    elapsed = time.time() - start

    problems = []
    if code is None:
        problems.append(f"sta did not finish within {args.timeout} s")
    elif code != 0:
        problems.append(f"sta exited with {code}")
    problems += check_log(log)
    problems += check_annotation(reports / "annotation.rpt", bool(args.top_spef))
    summary = parse_summary(reports / "summary.txt")
    problems += check_complete(summary, corner)
    return summary, problems, elapsed


def judge(summary, mode, corner, skew_limit):
    failures = []
    if corner == "ss":
        wns, tns = summary["slack"]["setup"]
        if wns < 0:
            failures.append(f"setup WNS {wns:.1f} ps, TNS {tns:.1f} ps")
    wns, tns = summary["slack"]["hold"]
    if wns < 0:
        failures.append(f"hold WNS {wns:.1f} ps, TNS {tns:.1f} ps")
    for check in ("setup", "hold") if corner == "ss" else ("hold",):
        wns, tns, endpoints, violating = summary["boundary"][check]
        if wns < 0:
            failures.append(f"boundary {check} WNS {wns:.1f} ps over {violating} endpoints")
    skew = summary["skew"]
    if skew[0] > skew_limit:
        failures.append(f"skew {skew[0]:.1f} ps over {skew_limit:g} ps ({skew[3]} at {skew[2]:.1f}, "
                        f"{skew[5]} at {skew[4]:.1f})")
    if corner == "ss":
        low, high = SRAM_WINDOW_PS
        outside = {name: values for name, values in summary["sram"].items() if not low <= values[1] <= high}
        for name, values in sorted(outside.items())[:8]:
            failures.append(f"SRAM {name} advance {values[1]:.1f} ps outside {low:g} to {high:g} ps")
        if len(outside) > 8:
            failures.append(f"{len(outside) - 8} more SRAMs outside their window")
    return failures


def session_line(mode, corner, summary):
    hold = summary["slack"]["hold"]
    advances = [values[1] for values in summary["sram"].values()]
    partition_means = [summary["insertion"][partition][1] for partition in PARTITIONS]
    parts = [f"{mode} {corner}:"]
    if corner == "ss":
        setup = summary["slack"]["setup"]
        parts.append(f"setup {setup[0]:.1f} ps (TNS {setup[1]:.1f}, across the boundary "
                     f"{summary['boundary']['setup'][0]:.1f}),")
    parts.append(f"hold {hold[0]:.1f} ps (TNS {hold[1]:.1f}, across the boundary {summary['boundary']['hold'][0]:.1f}),")
    parts.append(f"skew {summary['skew'][0]:.1f} ps, mean insertion top {summary['insertion']['top'][1]:.1f} ps and "
                 f"partitions {min(partition_means):.1f} to {max(partition_means):.1f} ps,")
    parts.append(f"SRAM advance {min(advances):.1f} to {max(advances):.1f} ps")
    return " ".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True, help="the top's netlist, partitions as instances")
    parser.add_argument("--top-spef", help="the top's SPEF; left out before the top is routed")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-spef", required=True)
    parser.add_argument("--sdc-dir", default=str(ROOT / "constraints/smb_top"), help="folder of the mode SDC files")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--skew-limit", type=float, default=100.0, help="core skew limit in ps")
    parser.add_argument("--out", default="build/flat_timing", help="report folder")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--timeout", type=int, default=1800, help="limit of one session in seconds")
    args = parser.parse_args()
    if args.skew_limit > 100.0:
        parser.error("the skew limit can only be tightened")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in (args.top_netlist, args.top_spef, args.partition_netlist, args.partition_spef):
        if path and not Path(path).is_file():
            print(f"flat timing: FAIL, {path} not found")
            return 1

    lines = ["note: slack on paths through the SRAMs rests on their typical-only view and is an estimate"]
    if not args.top_spef:
        lines.append("note: no top SPEF, so the top's wires carry no parasitics")
    failures = []
    for mode in args.modes:
        for corner in args.corners:
            summary, problems, elapsed = run_session(args, mode, corner, out)
            print(f"{mode} {corner}: {elapsed:.0f} s", flush=True)
            if problems:
                failures += [f"{mode} {corner}: {problem}" for problem in problems[:20]]
                lines.append(f"{mode} {corner}: could not be judged")
                continue
            failures += [f"{mode} {corner}: {failure}" for failure in judge(summary, mode, corner, args.skew_limit)]
            lines.append(session_line(mode, corner, summary))

    # a run of only some modes or corners is reported as partial, so that it cannot pass for the whole check
    verdict = "FAIL" if failures else "PASS"
    if not failures and (args.modes != MODES or args.corners != CORNERS):
        verdict = f"PARTIAL, only {' '.join(args.modes)} at {' '.join(args.corners)}"
    report = "\n".join(lines + [""] + failures + [f"flat timing: {verdict}"]) + "\n"
    (out / "summary.txt").write_text(report)
    print(report, end="")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
