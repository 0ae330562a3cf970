#!/usr/bin/env python3
import argparse
import json
import os
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/rc_correlation.tcl"
LEVELS = ["smb_partition", "smb_top"]
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
PATH_COUNT = 300

# a net counts towards a layer when that layer carries this share of its global route
DOMINANT_SHARE = 0.8
MINIMUM_LENGTH_UM = 5.0


def run_stage(build, level, stage, out, endpoints=None, rc_file=None):
    out.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, LEVEL=level, BUILD_DIR=str(build / level), FLOW_DIR=str(ROOT / "flow"),
                       PARTITION_VIEWS=str(build / "smb_partition"), SDC_FILE=str(ROOT / f"constraints/{level}/flow.sdc"),
                       THREADS="1", STAGE=stage, OUT_DIR=str(out), ENDPOINT_DIR=str(endpoints or ""),
                       RC_FILE=str(rc_file or ""))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    with open(out / "log.txt", "w") as log:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)],
                                env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    lines = (out / "log.txt").read_text(errors="replace").splitlines()
    if status != 0 or "end" not in lines:
        sys.exit(f"{level} {stage}: openroad stopped (status {status}), see {out / 'log.txt'}")
    missing = [line for line in lines if line.startswith("missing endpoint")]
    if missing:
        sys.exit(f"{level} {stage}: {len(missing)} endpoints not found, first: {missing[0]}")
    if stage == "final" and not any(line == "Found 0 unannotated drivers." for line in lines):
        sys.exit(f"{level} final: the extracted parasitics do not cover every driver")


def clean(name):
    return name.replace("\\", "")


def read_paths(path):
    return {check["endpoint"]: check for check in json.loads(path.read_text())["checks"]}


def write_endpoints(final):
    for check, name in (("setup_ss", "setup_endpoints"), ("hold_ff", "hold_endpoints")):
        paths = sorted(read_paths(final / f"{check}.json").values(), key=lambda check: check["slack"])
        (final / f"{name}.txt").write_text("".join(path["endpoint"] + "\n" for path in paths[:PATH_COUNT]))


def read_spef(path):
    nets = {}
    names = {}
    scale_c = scale_r = 1.0
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                scale_c = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2].upper()]
            elif key == "*R_UNIT":
                scale_r = float(fields[1]) * {"OHM": 1.0, "KOHM": 1e3}[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = clean(fields[1])
            elif key == "*D_NET":
                section = "net"
                net = clean(names.get(fields[1], fields[1]))
                nets[net] = [float(fields[2]) * scale_c, 0.0]
            elif key in ("*CONN", "*CAP"):
                section = key
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                section = None
            elif section == "res" and len(fields) == 4:
                nets[net][1] += float(fields[3]) * scale_r
    return nets


def read_lengths(path):
    lengths = {}
    for line in path.read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) < 14:
            continue
        lengths[clean(fields[1])] = {f"M{layer}": float(fields[4 + layer]) for layer in range(1, 10)}
    return lengths


def read_summary(path):
    summary = {"rc": {}}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "rc":
            summary["rc"][fields[1]] = (float(fields[2]), float(fields[3]))
        else:
            summary[fields[0]] = {fields[i]: float(fields[i + 1]) for i in range(1, len(fields), 2)}
    return summary


def path_figures(check):
    clock_launch = check.get("source_clock_path", [])
    clock_capture = check.get("target_clock_path", [])
    points = check["source_path"]
    start = clock_launch[-1]["arrival"] if clock_launch else points[0]["arrival"]
    wire = 0.0
    previous = clock_launch[-1] if clock_launch else None
    for point in points:
        if previous is not None and point.get("instance") != previous.get("instance"):
            wire += point["arrival"] - previous["arrival"]
        previous = point
    return {
        "slack": check["slack"] * 1e12,
        "data": (check["data_arrival_time"] - start) * 1e12,
        "wire": wire * 1e12,
        # a port's arrival holds its input delay on top of the reference register's clock latency
        "launch": (clock_launch[-1]["arrival"] - clock_launch[0]["arrival"] if clock_launch else start) * 1e12,
        "capture": (clock_capture[-1]["arrival"] - clock_capture[0]["arrival"]) * 1e12 if clock_capture else 0.0,
    }


def wire_hops(check):
    hops = {}
    previous = (check.get("source_clock_path") or [None])[-1]
    for point in check["source_path"]:
        if previous is not None and point.get("instance") != previous.get("instance"):
            hops[point["pin"]] = point["arrival"] - previous["arrival"]
        previous = point
    return hops


def compare_paths(final, estimate, check):
    extracted_paths = read_paths(final / f"{check}.json")
    estimated_paths = read_paths(estimate / f"{check}.json")
    extracted = {name: path_figures(path) for name, path in extracted_paths.items()}
    estimated = {name: path_figures(path) for name, path in estimated_paths.items()}
    chosen = sorted(extracted, key=lambda name: extracted[name]["slack"])[:PATH_COUNT]
    common = [name for name in chosen if name in estimated]
    if len(common) < len(chosen):
        sys.exit(f"{estimate}: {check} lacks {len(chosen) - len(common)} of the chosen endpoints")
    rows = {}
    for figure in ("slack", "data", "wire", "launch", "capture"):
        rows[figure] = [estimated[name][figure] - extracted[name][figure] for name in common]
    wire_est = wire_ext = 0.0
    for name in common:
        extracted_hops = wire_hops(extracted_paths[name])
        estimated_hops = wire_hops(estimated_paths[name])
        for pin, delay in extracted_hops.items():
            if pin in estimated_hops:
                wire_ext += delay
                wire_est += estimated_hops[pin]
    rows["wire_ratio"] = wire_ext / wire_est if wire_est > 0 else 0.0
    rows["wire_share_est"] = [estimated[name]["wire"] / estimated[name]["data"] for name in common if estimated[name]["data"] > 0]
    rows["wire_share_ext"] = [extracted[name]["wire"] / extracted[name]["data"] for name in common if extracted[name]["data"] > 0]
    return len(common), rows


def compare_sinks(final, estimate):
    def read(path):
        return {fields[0]: (float(fields[1]), float(fields[2]))
                for fields in (line.split() for line in path.read_text().splitlines()) if fields}
    extracted = read(final / "clock_sinks.txt")
    estimated = read(estimate / "clock_sinks.txt")
    names = [name for name in extracted if name in estimated]
    return len(names), [estimated[n][0] - extracted[n][0] for n in names], [estimated[n][1] - extracted[n][1] for n in names]


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        if abs(rows[column][column]) < 1e-30:
            return None
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def fit_layers(samples, layers):
    # least squares of extracted = sum over layers of factor times the estimate's share on that layer
    active = [layer for layer in layers if any(parts.get(layer, 0.0) > 0 for parts, _ in samples)]
    matrix = [[sum(parts.get(a, 0.0) * parts.get(b, 0.0) for parts, _ in samples) for b in active] for a in active]
    vector = [sum(parts.get(a, 0.0) * target for parts, target in samples) for a in active]
    factors = solve(matrix, vector)
    return dict(zip(active, factors)) if factors else {}


def compare_nets(final, estimate):
    extracted = read_spef(final_spef(final))
    estimated = read_spef(estimate / "estimate_ss.spef")
    global_lengths = read_lengths(estimate / "wire_length.txt")
    routed_lengths = read_lengths(final / "wire_length.txt")
    clock_kinds = dict(line.split() for line in (estimate / "clock_nets.txt").read_text().splitlines() if line.strip())
    clock_nets = {clean(name) for name in clock_kinds}
    trunk_nets = {clean(name) for name, kind in clock_kinds.items() if kind == "trunk"}
    rc = read_summary(estimate / "summary.txt")["rc"]
    table = {}
    c_samples = []
    r_samples = []
    for net, (c_est, r_est) in estimated.items():
        if net not in extracted or net not in global_lengths or net not in routed_lengths:
            continue
        c_ext, r_ext = extracted[net]
        lengths = global_lengths[net]
        total = sum(lengths.values())
        if total < MINIMUM_LENGTH_UM or c_est <= 0:
            continue
        kind = "clock" if net in clock_nets else "signal"
        dominant = max(LAYERS, key=lambda layer: lengths.get(layer, 0.0))
        groups = [kind]
        if lengths[dominant] >= DOMINANT_SHARE * total:
            groups.append(f"{kind} {dominant}")
        for group in groups:
            entry = table.setdefault(group, {"nets": 0, "c_est": 0.0, "c_ext": 0.0, "r_est": 0.0, "r_ext": 0.0,
                                             "global_um": 0.0, "routed_um": 0.0, "ratios": []})
            entry["nets"] += 1
            entry["c_est"] += c_est
            entry["c_ext"] += c_ext
            entry["r_est"] += r_est
            entry["r_ext"] += r_ext
            entry["global_um"] += total
            entry["routed_um"] += sum(routed_lengths[net].values())
            entry["ratios"].append(c_ext / c_est)
        # the estimate's wire C and R split by layer at the unit values in effect, scaled to its own total
        c_parts = {layer: lengths[layer] * rc[layer][1] for layer in LAYERS if layer in rc}
        r_parts = {layer: lengths[layer] * rc[layer][0] * 1e3 for layer in LAYERS if layer in rc}
        c_sum = sum(c_parts.values())
        r_sum = sum(r_parts.values())
        if kind == "signal" and c_sum > 0 and r_sum > 0 and r_est > 0:
            c_samples.append(({layer: value * c_est / c_sum for layer, value in c_parts.items()}, c_ext))
            r_samples.append(({layer: value * r_est / r_sum for layer, value in r_parts.items()}, r_ext))
    placement = read_spef(estimate / "placement_ss.spef")
    wire = {}
    for net, (c_place, r_place) in placement.items():
        if net not in extracted or net not in global_lengths or sum(global_lengths[net].values()) < MINIMUM_LENGTH_UM:
            continue
        if net in trunk_nets:
            kind = "clock"
        elif net in clock_nets:
            kind = "leaf"
        else:
            kind = "signal"
        entry = wire.setdefault(kind, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += c_place
        entry[2] += extracted[net][0]
        entry[3] += r_place
        entry[4] += extracted[net][1]
    return table, fit_layers(c_samples, LAYERS), fit_layers(r_samples, LAYERS), rc, wire


def final_spef(final):
    return Path((final / "spef_path.txt").read_text().strip())


def statistics_line(values):
    if not values:
        return "      -"
    return f"{statistics.mean(values):7.1f} {statistics.median(values):7.1f} {max(values):7.1f} {min(values):7.1f}"


def report_level(level, final, estimate):
    ext = read_summary(final / "summary.txt")
    est = read_summary(estimate / "summary.txt")
    print(f"\n{level}: estimate {estimate.name} against extraction")
    print(f"  setup WNS at SS  estimate {est['ss']['setup_wns_ps']:7.1f} ps  extracted {ext['ss']['setup_wns_ps']:7.1f} ps"
          f"  estimate hopeful by {est['ss']['setup_wns_ps'] - ext['ss']['setup_wns_ps']:6.1f} ps")
    print(f"  hold WNS at FF   estimate {est['ff']['hold_wns_ps']:7.1f} ps  extracted {ext['ff']['hold_wns_ps']:7.1f} ps"
          f"  estimate hopeful by {est['ff']['hold_wns_ps'] - ext['ff']['hold_wns_ps']:6.1f} ps")

    print("  per endpoint, estimate minus extracted (ps)      mean  median     max     min")
    for check, label in (("setup_ss", "setup SS"), ("hold_ff", "hold FF")):
        count, rows = compare_paths(final, estimate, check)
        for figure in ("slack", "data", "wire", "launch", "capture"):
            print(f"    {label} {figure:8s} ({count} endpoints)      {statistics_line(rows[figure])}")
        print(f"    {label} wire share of data path  estimate {statistics.mean(rows['wire_share_est']):.3f}"
              f"  extracted {statistics.mean(rows['wire_share_ext']):.3f}"
              f", wire delay extracted over estimate {rows['wire_ratio']:.3f}")
    count, late, early = compare_sinks(final, estimate)
    print(f"    clock latency SS ({count} sinks)            {statistics_line(late)}")
    print(f"    clock latency FF ({count} sinks)            {statistics_line(early)}")

    table, c_fit, r_fit, rc, wire = compare_nets(final, estimate)
    print("  nets over 5 um of global route, extracted over estimate")
    print("    group           nets   C ratio  C median  R ratio  routed/global length")
    for group in sorted(table, key=lambda name: (name.split()[0], name)):
        entry = table[group]
        print(f"    {group:14s} {entry['nets']:6d}   {entry['c_ext'] / entry['c_est']:6.3f}   "
              f"{statistics.median(entry['ratios']):6.3f}   {entry['r_ext'] / entry['r_est'] if entry['r_est'] else 0:6.3f}"
              f"   {entry['routed_um'] / entry['global_um']:6.3f}")
    print("  placement estimate (set_wire_rc), extracted over estimate")
    print("    kind      nets   C ratio  R ratio   C fF/um     R kohm/um at that ratio")
    for kind, (count, c_place, c_ext, r_place, r_ext) in sorted(wire.items()):
        if kind == "leaf":
            print(f"    {kind:8s} {count:5d}   {c_ext / c_place:6.3f}   {r_ext / r_place:6.3f}   (signal wire RC)")
            continue
        print(f"    {kind:8s} {count:5d}   {c_ext / c_place:6.3f}   {r_ext / r_place:6.3f}   "
              f"{c_ext / c_place * rc[kind][1]:.5e}  {r_ext / r_place * rc[kind][0]:.5e}")
    return table, c_fit, r_fit, rc


def main():
    parser = argparse.ArgumentParser(description="Wire RC of the global route estimate against extraction")
    parser.add_argument("--build", type=Path, required=True, help="build folder holding smb_partition/ and smb_top/")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--levels", nargs="+", default=LEVELS, choices=LEVELS)
    parser.add_argument("--rc-file", type=Path, help="Tcl file sourced in place of set_flow_rc for the estimate")
    parser.add_argument("--tag", default="estimate", help="name of the estimate's folder under each level")
    parser.add_argument("--reuse-final", action="store_true", help="keep the extracted run of an earlier call")
    parser.add_argument("--report-only", action="store_true", help="print the tables of earlier runs")
    parser.add_argument("--jobs", type=int, default=3, help="openroad runs at once, one thread each")
    arguments = parser.parse_args()

    folders = {level: (arguments.work / level / "final", arguments.work / level / arguments.tag)
               for level in arguments.levels}
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        folders_run = {} if arguments.report_only else folders
        jobs = []
        for level, (final, _) in folders_run.items():
            if not (arguments.reuse_final and (final / "summary.txt").exists()):
                jobs.append(pool.submit(run_stage, arguments.build, level, "final", final))
        for job in jobs:
            job.result()
        for level, (final, _) in folders_run.items():
            (final / "spef_path.txt").write_text(str(arguments.build / level / "6_final.spef") + "\n")
            write_endpoints(final)
        jobs = [pool.submit(run_stage, arguments.build, level, "grt", estimate, final, arguments.rc_file)
                for level, (final, estimate) in folders_run.items()]
        for job in jobs:
            job.result()

    fits = {}
    for level, (final, estimate) in folders.items():
        fits[level] = report_level(level, final, estimate)

    print("\nlayer factors fitted on signal nets (extracted over estimate) and the unit values they give")
    print("  level          layer  C factor  R factor   C fF/um     R kohm/um")
    for level, (_, c_fit, r_fit, rc) in fits.items():
        for layer in LAYERS:
            if layer in c_fit and layer in r_fit:
                print(f"  {level:14s} {layer:5s}  {c_fit[layer]:7.3f}   {r_fit[layer]:7.3f}   "
                      f"{c_fit[layer] * rc[layer][1]:.5e}  {r_fit[layer] * rc[layer][0]:.5e}")


if __name__ == "__main__":
    main()
