import argparse
import hashlib
import re
import shutil
import sys
import tomllib
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
LEVELS = {
    "smb_partition": ("partition-final", "partition-abstract"),
    "smb_top": ("top-final", "top-abstract"),
}


class Handoff:
    def __init__(self, out):
        self.out = out
        self.rows = []
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        print(f"ERROR {message}")

    def add(self, source, name, level, view, condition, target, script):
        source = Path(source)
        if not source.is_file() or source.stat().st_size == 0:
            self.fail(f"{source} is missing or empty ({view}, written by make {target})")
            return None
        copy = self.out / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, copy)
        self.rows.append([name, level, view, condition, str(source), target, script])
        return copy

    def write_manifest(self):
        lines = ["file\tlevel\tview\tcorner_or_mode\tsource\ttarget\tscript\tbytes\tsha256"]
        for row in sorted(self.rows):
            path = self.out / row[0]
            digest = hashlib.sha256()
            with open(path, "rb") as stream:
                for block in iter(lambda: stream.read(1 << 20), b""):
                    digest.update(block)
            lines.append("\t".join(row + [str(path.stat().st_size), digest.hexdigest()]))
        (self.out / "MANIFEST.tsv").write_text("\n".join(lines) + "\n")


# pin order files
def expand(token, index):
    match = re.fullmatch(r"(\w+)\[([^:\]]+)(?::([^\]]+))?\]", token)
    if not match:
        return [token]
    name, first, last = match.groups()
    bounds = []
    for bound in (first, last or first):
        expression = re.sub(r"(\d)p", r"\1*p", bound)
        if not re.fullmatch(r"[\dp+*\- ]+", expression):
            raise SystemExit(f"cannot read the bit range {token}")
        bounds.append(eval(expression, {"__builtins__": {}}, {"p": index}))
    step = 1 if bounds[1] >= bounds[0] else -1
    return [f"{name}[{bit}]" for bit in range(bounds[0], bounds[1] + step, step)]


def pin_groups(path, rows):
    groups = {}
    for line in path.read_text().splitlines():
        if re.match(r"^\s*(#|$)", line):
            continue
        edge, layer, span, *tokens = line.split()
        groups.setdefault((span, edge, layer), []).extend(tokens)
    for (span, edge, layer), tokens in groups.items():
        for index in range(rows if span == "row" else 1):
            ports = [port for token in tokens for port in expand(token, index)]
            yield span, edge, layer, index, ports


# abstract views
def read_lef(path):
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE)
    if not size:
        raise SystemExit(f"{path} has no SIZE")
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.MULTILINE | re.DOTALL):
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = []
        layer = None
        for line in body.splitlines():
            layer_match = re.match(r"\s*LAYER (\S+)", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if rect:
                shapes.append((layer, *map(float, rect.groups())))
        pins[name] = shapes
    return float(size.group(1)), float(size.group(2)), pins


def pin_edge(shapes, width, height):
    edges = set()
    for _, x1, y1, x2, y2 in shapes:
        touching = [edge for edge, on in (("west", x1 <= 1e-6), ("east", abs(x2 - width) <= 1e-6),
                                          ("south", y1 <= 1e-6), ("north", abs(y2 - height) <= 1e-6)) if on]
        edges.add(touching[0] if len(touching) == 1 else None)
    return edges.pop() if len(edges) == 1 else None


def check_pins(handoff, lef_path, order_path, rows, row_height, report):
    width, height, pins = read_lef(lef_path)
    placed = {}
    count = 0
    for span, edge, layer, index, ports in pin_groups(order_path, rows):
        along = []
        for port in ports:
            count += 1
            if port in placed:
                handoff.fail(f"{order_path}: {port} is named twice")
                continue
            placed[port] = edge
            shapes = pins.get(port)
            if not shapes:
                handoff.fail(f"{lef_path}: {port} of {order_path} has no pin")
                continue
            found = pin_edge(shapes, width, height)
            layers = {shape[0] for shape in shapes}
            if found != edge:
                handoff.fail(f"{lef_path}: {port} lies on the {found} edge, {order_path} names {edge}")
            if layers != {layer}:
                handoff.fail(f"{lef_path}: {port} is on {' '.join(sorted(layers))}, {order_path} names {layer}")
            _, x1, y1, x2, y2 = shapes[0]
            position = (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2
            if span == "row" and not height - (index + 1) * row_height <= position <= height - index * row_height:
                handoff.fail(f"{lef_path}: {port} at {position:.3f} um lies outside the row of partition {index}")
            along.append((port, position))
        # north to south on the west and east edges, west to east on the others
        for (first, first_at), (second, second_at) in zip(along, along[1:]):
            ordered = first_at > second_at if edge in ("west", "east") else first_at < second_at
            if not ordered:
                handoff.fail(f"{lef_path}: {second} at {second_at:.3f} um breaks the {edge} order after {first} "
                             f"at {first_at:.3f} um")
    for port in sorted(set(pins) - set(placed)):
        handoff.fail(f"{lef_path}: pin {port} is not named in {order_path}")
    report.append(f"{lef_path}: {count} pins checked against {order_path}")
    return width, height, pins


def lane_table(path, pins, height, rows, row_height):
    lines = ["port\tpartition\tlane\tlane_bit\tedge_order\ty_um"]
    for partition in range(rows):
        ports = [f"dense_valid[{partition}]"] + [f"dense_data[{256 * partition + bit}]" for bit in range(256)]
        located = sorted(((pins[port][0][2] + pins[port][0][4]) / 2, port) for port in ports if port in pins)
        for order, (y, port) in enumerate(reversed(located), 1):
            bit = int(re.search(r"\[(\d+)\]", port).group(1))
            lane, lane_bit = ("", "") if port.startswith("dense_valid") else ((bit % 256) // 8, bit % 8)
            lines.append(f"{port}\t{partition}\t{lane}\t{lane_bit}\t{order}\t{y:.3f}")
    path.write_text("\n".join(lines) + "\n")


# layout
def cell_shapes(layout, cell):
    counts = {}
    for layer in layout.layer_indexes():
        number = cell.shapes(layer).size()
        if number:
            info = layout.get_info(layer)
            counts[(info.layer, info.datatype)] = number
    return counts


def instances(cell, name):
    return sum(1 for instance in cell.each_inst() if instance.cell.name == name)


def check_gds(handoff, top_gds, partition_gds, black_boxes, report):
    import klayout.db as db

    partition_layout = db.Layout()
    partition_layout.read(str(partition_gds))
    top_layout = db.Layout()
    top_layout.read(str(top_gds))

    for path, layout, top in ((partition_gds, partition_layout, "smb_partition"), (top_gds, top_layout, "smb_top")):
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [top]:
            handoff.fail(f"{path}: top cells {tops}, expected {top} alone")
        for cell in layout.each_cell():
            if cell.is_empty() and cell.name not in black_boxes:
                handoff.fail(f"{path}: cell {cell.name} has no layout")
        for name in ["smb_partition"] + black_boxes:
            cell = layout.cell(name)
            if cell is None:
                handoff.fail(f"{path}: no cell {name}")
                continue
            state = "empty, black box" if cell.is_empty() else f"{sum(cell_shapes(layout, cell).values())} shapes"
            report.append(f"{path}: {name} {state}, bounding box {cell.dbbox()}")
        report.append(f"{path}: {layout.cells()} cells")

    partition = top_layout.cell("smb_partition")
    own = partition_layout.cell("smb_partition")
    top = top_layout.cell("smb_top")
    if partition is None or own is None or top is None:
        return
    if cell_shapes(top_layout, partition) != cell_shapes(partition_layout, own) or partition.dbbox() != own.dbbox():
        handoff.fail(f"{top_gds}: smb_partition differs from the partition's own layout in {partition_gds}")
    placed = instances(top, "smb_partition")
    macros = {name: instances(partition, name) for name in black_boxes}
    report.append(f"{top_gds}: {placed} smb_partition instances, each with "
                  + ", ".join(f"{count} {name}" for name, count in macros.items()))
    if placed == 0:
        handoff.fail(f"{top_gds}: smb_top places no smb_partition")
    for name, count in macros.items():
        if count == 0:
            handoff.fail(f"{top_gds}: smb_partition places no {name}")


# constraints of every sign-off mode, with the files they source from the repository
def sdc_files(mode_file):
    files = [mode_file]
    external = []
    for match in re.finditer(r"^\s*source\s+(.+)$", mode_file.read_text(), re.MULTILINE):
        argument = match.group(1).strip()
        relative = re.fullmatch(r"\[file join \[file dirname \[info script\]\] (\S+)\]", argument)
        if relative:
            nested, outside = sdc_files(mode_file.parent / relative.group(1))
            files += nested
            external += outside
        else:
            external.append(argument)
    return files, external


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, type=Path, help="the partition's build folder")
    parser.add_argument("--top", required=True, type=Path, help="the top's build folder")
    parser.add_argument("--pins", required=True, type=Path, help="folder of the pin order files")
    parser.add_argument("--black-box", action="append", default=[], help="a macro cell that may have no layout")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    partial = args.out.with_name(args.out.name + ".partial")
    shutil.rmtree(partial, ignore_errors=True)
    shutil.rmtree(args.out, ignore_errors=True)
    partial.mkdir(parents=True)
    handoff = Handoff(partial)
    report = []

    for level, (final, abstract) in LEVELS.items():
        build = args.partition if level == "smb_partition" else args.top
        handoff.add(build / "6_final.gds", f"{level}/{level}.gds", level, "layout", "", final,
                    "flow/finish.tcl, flow/stream_gds.py")
        for suffix, view in ((".v", "netlist"), (".spef", "parasitics"), (".def", "placed and routed design")):
            handoff.add(build / f"6_final{suffix}", f"{level}/{level}{suffix}", level, view, "", final,
                        "flow/finish.tcl")
        handoff.add(build / f"{level}.lef", f"{level}/{level}.lef", level, "abstract", "", abstract, "flow/abstract.tcl")
        model = "flow/abstract.tcl, flow/timing_model.tcl" if level == "smb_partition" else \
            "flow/top_model.tcl, flow/timing_model.tcl"
        for corner in CORNERS:
            handoff.add(build / f"{level}_{corner}.lib", f"{level}/{level}_{corner}.lib", level, "timing model",
                        corner, abstract, model)
            handoff.add(build / f"{level}_{corner}_clock.rpt", f"{level}/{level}_{corner}_clock.rpt", level,
                        "clock insertion", corner, abstract, model)

        modes = tomllib.loads(Path(f"signoff/{level}.toml").read_text()).get("mode", [])
        if not modes:
            handoff.fail(f"signoff/{level}.toml names no mode")
        copied = set()
        for mode in modes:
            for sdc in mode["sdc"]:
                files, external = sdc_files(Path(sdc))
                for path in files:
                    if path not in copied:
                        copied.add(path)
                        condition = mode["name"] if path == Path(sdc) else "sourced"
                        handoff.add(path, f"constraints/{level}/{path.name}", level, "constraints", condition, "-", "-")
                for outside in external:
                    report.append(f"{sdc}: sources {outside}, which is not part of the hand-off")

        handoff.add(args.pins / f"{level}.pins", f"pins/{level}.pins", level, "pin order", "", "-", "-")

    # pins against their order, and the east lanes
    partition_lef = args.partition / "smb_partition.lef"
    top_lef = args.top / "smb_top.lef"
    if partition_lef.is_file() and top_lef.is_file():
        _, row_height, _ = read_lef(partition_lef)
        check_pins(handoff, partition_lef, args.pins / "smb_partition.pins", 1, row_height, report)
        _, height, pins = read_lef(top_lef)
        rows = round(height / row_height)
        if abs(rows * row_height - height) > 1e-3:
            handoff.fail(f"{top_lef}: height {height} is no whole number of partitions of {row_height}")
        check_pins(handoff, top_lef, args.pins / "smb_top.pins", rows, row_height, report)
        lane_table(partial / "pins/east_lanes.tsv", pins, height, rows, row_height)
        handoff.rows.append(["pins/east_lanes.tsv", "smb_top", "east lane order", "", str(top_lef), "handoff",
                             "flow/handoff.py"])

    # merged layout
    top_gds = args.top / "6_final.gds"
    partition_gds = args.partition / "6_final.gds"
    if top_gds.is_file() and partition_gds.is_file():
        try:
            check_gds(handoff, top_gds, partition_gds, args.black_box, report)
        except ImportError as error:
            handoff.fail(f"the layout check needs the klayout module ({error})")

    (partial / "reports").mkdir(exist_ok=True)
    (partial / "reports/checks.rpt").write_text("\n".join(report + handoff.failures) + "\n")
    handoff.rows.append(["reports/checks.rpt", "", "hand-off checks", "", "", "handoff", "flow/handoff.py"])
    if handoff.failures:
        print(f"handoff: FAIL, {len(handoff.failures)} problems, the partial folder is {partial}")
        return 1
    handoff.write_manifest()
    partial.rename(args.out)
    print(f"handoff: {len(handoff.rows)} files in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
