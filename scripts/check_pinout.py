#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_pinout.py  Pad table against the plan's pad ring
# ----------------------------------------------------------------

import argparse
import re
import subprocess
import sys

SIDES = ["north", "east", "south", "west"]
SUPPLY_CELLS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
                "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}


# ================================================================
# Plan: the pad ring table
# ================================================================

def simple_table(lines, start):
    """Rows of the reStructuredText simple table that follows line start, as lists of cells."""
    rules = [i for i in range(start, len(lines)) if re.match(r"^\s*=+(\s+=+)+\s*$", lines[i])]
    if len(rules) < 3:
        raise ValueError("table without three rules")
    columns = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[rules[0]])]
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        cells = []
        for index, (begin, end) in enumerate(columns):
            stop = columns[index + 1][0] if index + 1 < len(columns) else len(line)
            cells.append(line[begin:stop].strip())
        if not any(cells):
            continue
        if cells[0] or not rows:
            rows.append(cells)
        else:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
    return rows


def expand(name):
    bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not bus:
        return [name]
    stem, msb, lsb = bus.group(1), int(bus.group(2)), int(bus.group(3))
    step = -1 if msb >= lsb else 1
    return [f"{stem}[{bit}]" for bit in range(msb, lsb + step, step)]


def read_plan(path):
    """{side: (first end, signals in the plan's order, {supply: count})}"""
    with open(path) as file:
        lines = file.read().splitlines()
    start = next((i for i, line in enumerate(lines) if line.strip() == ".. table:: Pad ring"), None)
    if start is None:
        raise ValueError(f"{path}: no table 'Pad ring'")
    plan = {}
    for side_cell, signal_cell, supply_cell in simple_table(lines, start):
        side = re.fullmatch(r"(\w+) \((\w+) to (\w+)\)", side_cell)
        if not side or side.group(1).lower() not in SIDES:
            raise ValueError(f"{path}: side '{side_cell}' not understood")
        signals = [bit for name in signal_cell.split(",") for bit in expand(name.strip())]
        supplies = {kind: 0 for kind in SUPPLY_CELLS.values()}
        if supply_cell != "none":
            for item in supply_cell.split(","):
                count, kind = item.split()
                supplies[kind] = int(count)
        plan[side.group(1).lower()] = (side.group(2).lower(), signals, supplies)
    if sorted(plan) != sorted(SIDES):
        raise ValueError(f"{path}: sides {sorted(plan)}")
    return plan


# ================================================================
# Floorplan check: its own copy of the pin plan
# ================================================================

def read_floorplan_check(path):
    """{side: (signals west to east or south to north, {supply: count})} of the Tcl check"""
    with open(path) as file:
        text = file.read()
    block = re.search(r"^proc bits .*?(?=^set supply_masters)", text, re.M | re.S)
    if not block:
        raise ValueError(f"{path}: no pin plan")
    script = block.group(0) + (
        "dict for {side entry} $plan {\n"
        "    lassign $entry ports supplies\n"
        "    puts \"$side [join $ports ,] [join $supplies ,]\"\n"
        "}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise ValueError(f"{path}: pin plan not evaluated: {result.stderr.strip()}")
    sides = {}
    for line in result.stdout.splitlines():
        side, ports, supplies = line.split()
        counts = supplies.split(",")
        sides[side] = (ports.split(","), {kind: int(count) for kind, count in zip(counts[::2], counts[1::2])})
    return sides


def compare_floorplan(plan, floorplan):
    faults = []
    for side in SIDES:
        first, signals, supplies = plan[side]
        if side not in floorplan:
            faults.append(("floorplan", f"{side} missing from the floorplan check"))
            continue
        ports, counts = floorplan[side]
        if first in ("east", "north"):
            ports = list(reversed(ports))
        if ports != signals:
            faults.append(("floorplan", f"{side} order of the floorplan check differs from the plan"))
        if {kind: counts.get(kind, 0) for kind in supplies} != supplies:
            faults.append(("floorplan", f"{side} supply counts of the floorplan check differ from the plan"))
    return faults


# ================================================================
# Pad table
# ================================================================

def read_table(path):
    """Table lines, and the pads as (number, name, cell, side, x, y, direction)."""
    with open(path) as file:
        lines = file.read().splitlines()
    start = next((i for i, line in enumerate(lines) if line.startswith(".. table::")), None)
    if start is None:
        raise ValueError(f"{path}: no table")
    pads = []
    for cells in simple_table(lines, start):
        number, name, cell, side, x, y, direction = cells
        pads.append((int(number), name, cell, side.lower(), float(x), float(y), direction))
    return [line for line in lines if line.strip() and not line.startswith("..")], pads


# Position along the ring, clockwise from the west end of the north side
def ring_position(pad):
    _, _, _, side, x, y, _ = pad
    along = {"north": x, "east": -y, "south": -x, "west": y}[side]
    return SIDES.index(side), along


def check(plan, pads):
    faults = []
    if [pad[0] for pad in pads] != list(range(1, len(pads) + 1)):
        faults.append(("numbers", "pads are not numbered 1 to N in table order"))
    if len(pads) != 84:
        faults.append(("count", f"{len(pads)} pads, not 84"))
    clockwise = sorted(pads, key=ring_position)
    if [pad[0] for pad in clockwise] != [pad[0] for pad in pads]:
        faults.append(("numbers", "numbers do not run clockwise from the west end of the north side"))

    for pad in pads:
        number, name, cell, side, _, _, direction = pad
        if cell in SUPPLY_CELLS:
            expected = ("supply", SUPPLY_CELLS[cell])
            if (direction, name) != expected:
                faults.append(("cells", f"pad {number} {name} on {cell} is {direction}"))
        else:
            kind = "in" if cell == "sg13g2_IOPadIn" else "inout" if "InOut" in cell else "out"
            if direction != kind:
                faults.append(("cells", f"pad {number} {name} on {cell} is {direction}, not {kind}"))

    for side in SIDES:
        first, signals, supplies = plan[side]
        along = [pad for pad in pads if pad[3] == side]
        coordinate = 4 if side in ("north", "south") else 5
        along.sort(key=lambda pad: pad[coordinate], reverse=first in ("east", "north"))
        if len(along) != 21:
            faults.append((side, f"{len(along)} pads, not 21"))
        found = [pad[1] for pad in along if pad[2] not in SUPPLY_CELLS]
        if found != signals:
            moved = [f"{a} where the plan has {b}" for a, b in zip(found, signals) if a != b]
            detail = "; ".join(moved[:4]) if moved else f"{len(found)} signals, plan {len(signals)}"
            faults.append((side, f"order from the {first}: {detail}"))
        for kind, count in supplies.items():
            placed = sum(1 for pad in along if pad[1] == kind)
            if placed != count:
                faults.append((side, f"{placed} {kind} pads, plan {count}"))
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True, help="document with the 'Pad ring' table")
    parser.add_argument("--table", required=True, help="pad table written from the layout")
    parser.add_argument("--floorplan", help="floorplan check script whose pin plan must match")
    parser.add_argument("--copy", help="committed copy of the table, to be the same")
    args = parser.parse_args()

    try:
        plan = read_plan(args.plan)
        lines, pads = read_table(args.table)
        faults = check(plan, pads)
        if args.floorplan:
            faults += compare_floorplan(plan, read_floorplan_check(args.floorplan))
        if args.copy:
            copy_lines, _ = read_table(args.copy)
            if copy_lines != lines:
                faults.append(("copy", f"{args.copy} differs from {args.table} (make pinout-doc)"))
    except (OSError, ValueError) as error:
        print(f"FAIL pinout not read: {error}")
        return 1

    for side in SIDES:
        if not any(fault[0] == side for fault in faults):
            first, signals, _ = plan[side]
            print(f"PASS {side} {len(signals)} signals in plan order from the {first}")
    if args.floorplan and not any(fault[0] == "floorplan" for fault in faults):
        print(f"PASS floorplan {args.floorplan} holds the same order and supplies")
    for target, detail in faults:
        print(f"FAIL {target} {detail}")
    signals = sum(1 for pad in pads if pad[6] != "supply")
    if faults:
        print(f"FAIL pinout {len(faults)} faults in {len(pads)} pads")
        return 1
    print(f"PASS pinout {len(pads)} pads, {signals} signals, numbered clockwise, as the plan orders them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
