#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_handoff.py  Hand-off views against the routed die
# ----------------------------------------------------------------

import argparse
import re
import sys


# ================================================================
# Reference: the routed DEF
# ================================================================

def read_def(path):
    """Die size in microns, {port: direction} of the signal ports, and the supply ports."""
    with open(path) as file:
        text = file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and pins):
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    ports = {}
    supplies = set()
    for entry in pins.group(1).split("\n    - ")[1:]:
        name = entry.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            supplies.add(name)
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        ports[name.replace("\\", "")] = direction.group(1).lower() if direction else "?"
    return ((x1 - x0) / scale, (y1 - y0) / scale), ports, supplies


# ================================================================
# Views
# ================================================================

def lef_view(path, top):
    with open(path) as file:
        text = file.read()
    macro = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"no MACRO {top}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    ports = {}
    for pin in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.M | re.S):
        if re.search(r"^\s*USE (POWER|GROUND) ;", pin.group(2), re.M):
            continue
        direction = re.search(r"^\s*DIRECTION (\w+) ;", pin.group(2), re.M)
        ports[pin.group(1).replace("\\", "")] = direction.group(1).lower() if direction else "?"
    return (float(size.group(1)), float(size.group(2))) if size else None, ports


def verilog_view(path, top):
    with open(path) as file:
        text = file.read()
    module = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"no module {top}")
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\]\s+)?([^;]+);",
                                   module.group(2), re.M):
        direction, width, names = declaration.groups()
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if width:
                high, low = (int(bound) for bound in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return None, ports


def spef_view(path, top):
    with open(path) as file:
        text = file.read()
    if not re.search(rf'^\*DESIGN "{re.escape(top)}"', text, re.M):
        raise ValueError(f"no *DESIGN \"{top}\"")
    names = dict(re.findall(r"^\*(\d+) (\S+)", text, re.M))
    section = re.search(r"^\*PORTS\s*$(.*?)^\s*$", text, re.M | re.S)
    if not section:
        raise ValueError("no *PORTS section")
    nets = len(re.findall(r"^\*D_NET ", text, re.M))
    if nets == 0:
        raise ValueError("no *D_NET")
    ports = {}
    for line in section.group(1).strip().splitlines():
        name, direction = line.split()[:2]
        if name.startswith("*") and name[1:] in names:
            name = names[name[1:]]
        ports[name.replace("\\", "")] = {"I": "input", "O": "output", "B": "inout"}.get(direction, "?")
    annotated = set()
    for net in re.findall(r"^\*D_NET (\S+) ", text, re.M):
        if net.startswith("*") and net[1:] in names:
            net = names[net[1:]]
        annotated.add(net.replace("\\", ""))
    faults = [f"port {port} has no *D_NET" for port in sorted(set(ports) - annotated)]
    return None, ports, faults


def liberty_view(path, top):
    with open(path) as file:
        text = file.read()
    cell = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(top)}"?\s*\)', text, re.M)
    if not cell:
        raise ValueError(f"no cell ({top})")
    ports = {}
    arcs = 0
    for pin in re.finditer(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text, re.M):
        rest = text[pin.end():]
        direction = re.search(r"^\s*direction\s*:\s*(\w+)\s*;", rest, re.M)
        ports[pin.group(1).replace("\\", "")] = direction.group(1) if direction else "?"
    arcs = len(re.findall(r"^\s*timing\s*\(\s*\)", text, re.M))
    if arcs == 0:
        raise ValueError("no timing arc")
    return None, ports


def gds_view(path, top):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        raise ValueError(f"top cells {tops}, expected [{top}]")
    box = layout.top_cell().dbbox()
    return (box.width(), box.height()), None


def pinout_view(path, top):
    """Ports of the pad table, and each bond pad centre as a point to lie on the die."""
    ports = {}
    points = []
    rows = 0
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) != 7 or not fields[0].isdigit():
                continue
            number, name, cell, side, x, y, direction = fields
            rows += 1
            points.append((f"pad {number} ({name})", float(x), float(y)))
            if direction != "supply":
                ports[name] = {"in": "input", "out": "output", "inout": "inout"}.get(direction, direction)
    if rows == 0:
        raise ValueError("no pad rows")
    return None, ports, [], points


# The routed DEF's file name, which every power report must name
LAYOUT = [None]


def report_view(path, top):
    """A power report: it names the top and the routed DEF, and each of its points lies on the die."""
    with open(path) as file:
        lines = file.read().splitlines()
    title = next((line for line in lines if line.strip()), "")
    if not title.startswith(f"{top} "):
        raise ValueError(f"title \"{title}\" does not name {top}")
    layout = next((line.split()[1] for line in lines if line.startswith("layout ") and len(line.split()) > 1), None)
    if layout != LAYOUT[0]:
        raise ValueError(f"made from layout {layout}, not from {LAYOUT[0]}")
    points = []
    columns = None
    for line in lines:
        fields = line.split()
        if "x_um" in fields and "y_um" in fields:
            columns = (fields.index("x_um"), fields.index("y_um"), len(fields))
            continue
        if columns and not fields:
            columns = None
            continue
        if columns:
            x, y, count = columns
            try:
                label = " ".join(field for field in fields if not re.fullmatch(r"[-+\d.]+", field))
                points.append((label, float(fields[x]), float(fields[y])))
            except (IndexError, ValueError):
                raise ValueError(f"unparsed line under x_um and y_um: {line.strip()}")
    return None, None, [], points


VIEWS = {".lef": lef_view, ".v": verilog_view, ".spef": spef_view, ".lib": liberty_view, ".gds": gds_view,
         "_pinout.rst": pinout_view, "_ir.rpt": report_view, "_em.rpt": report_view,
         "_trunks.rpt": report_view}


# ================================================================
# Comparison
# ================================================================

def compare(die, ports, supplies, view_size, view_ports, seal):
    faults = []
    if view_size is not None:
        width, height = view_size
        if abs(width - die[0]) > seal or abs(height - die[1]) > seal:
            faults.append(f"size {width:.3f} x {height:.3f} um, die {die[0]:.3f} x {die[1]:.3f} um")
    if view_ports is not None:
        view_ports = {name: kind for name, kind in view_ports.items() if name not in supplies}
        for port in sorted(set(ports) - set(view_ports)):
            faults.append(f"port {port} missing")
        for port in sorted(set(view_ports) - set(ports)):
            faults.append(f"port {port} not on the die")
        for port in sorted(set(ports) & set(view_ports)):
            if view_ports[port] != ports[port]:
                faults.append(f"port {port} is {view_ports[port]}, the die's is {ports[port]}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--view", action="append", default=[])
    parser.add_argument("--gds")
    parser.add_argument("--seal", type=float, default=50.0,
                        help="microns that the seal ring may add to each side of the GDS")
    args = parser.parse_args()

    die, ports, supplies = read_def(args.def_file)
    LAYOUT[0] = args.def_file.rsplit("/", 1)[-1]
    failed = 0
    views = list(args.view) + ([args.gds] if args.gds else [])
    if not views:
        print("FAIL no view given")
        return 1

    for path in views:
        suffix = next((s for s in VIEWS if path.endswith(s)), None)
        try:
            if suffix is None:
                raise ValueError("unknown kind of view")
            size, view_ports, *extra = VIEWS[suffix](path, args.top)
            own_faults = extra[0] if extra else []
            points = extra[1] if len(extra) > 1 else []
            tolerance = 2 * args.seal if suffix == ".gds" else 0.001
            faults = compare(die, ports, supplies, size, view_ports, tolerance) + list(own_faults)
            for what, x, y in points:
                if not (0 <= x <= die[0] and 0 <= y <= die[1]):
                    faults.append(f"{what} at ({x:.1f}, {y:.1f}) um lies off the {die[0]:.0f} um die")
        except (OSError, ValueError, AttributeError) as error:
            faults = [f"not read: {error}"]
        if faults:
            failed += 1
            for fault in faults:
                print(f"FAIL {path}: {fault}")
        else:
            if view_ports is not None:
                counted = f"{len(set(view_ports) - supplies)} signal ports"
            elif points:
                counted = f"{len(points)} points on the die"
            elif suffix.endswith(".rpt"):
                counted = f"made from {LAYOUT[0]}"
            else:
                counted = "top cell"
            print(f"PASS {path}: {counted}, die {die[0]:.0f} x {die[1]:.0f} um")

    print(f"{len(views) - failed} of {len(views)} views agree with the die of {len(ports)} signal ports")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
