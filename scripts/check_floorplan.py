#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets.

Run as: openroad -python -exit scripts/check_floorplan.py LEVEL PLACED.odb SETTINGS.tcl
"""

import os
import re
import sys
import tomllib

import odb

TARGETS = {
    "rwc_channel": {"utilization_pct": 60, "scan_chains": 8},
    "rwc_top": {"utilization_pct": 52, "scan_chains": 8},
}
UTILIZATION_SLACK_PCT = 4
CHAIN_MAX = 1000
MIN_HALO_UM = 1.0
MIN_PIN_CHANNEL_UM = 5.0
CORNER_UM = 50.0

level, database, settings_file = sys.argv[-3:]
pending_file = os.environ.get("PENDING", "signoff/pending")
failures = []
listed = []


def read_pending(path):
    rows = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split(None, 1)
        if fields:
            rows.setdefault(fields[0], (number, fields[1].strip() if len(fields) > 1 else ""))
    return rows


def states(row, figure):
    return re.search(rf"(?<![\d,.]){re.escape(figure)}(?![\d,]|\.\d)", row) is not None


# A miss passes as listed only where signoff/pending has a row under its key
# that gives the figure measured here, so a miss that grows or moves fails
# until its row is brought up to date.
def check(ok, what, key=None, figure=None):
    if ok:
        print("pass " + what)
        return
    if key in pending and figure is not None:
        number, row = pending[key]
        if states(row, figure):
            print(f"listed {what} ({pending_file} line {number}, {key})")
            listed.append(what)
            return
        what += f" ({pending_file} line {number} lists {key} without {figure})"
    print("FAIL " + what)
    failures.append(what)


if not os.path.isfile(pending_file):
    print(f"FAIL no {pending_file}")
    sys.exit(1)
pending = read_pending(pending_file)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match[2].strip("{}")
            try:
                settings[match[1]] = float(value)
            except ValueError:
                settings[match[1]] = value
    return settings


settings = read_settings(settings_file)
missing = [name for name in ("utilization_pct", "max_routing_layer", "supply_pin_layer", "scan_chains", "macro_halo",
                             "die_width", "die_height") if name not in settings]
if missing:
    print(f"FAIL settings: {settings_file} sets no {', '.join(missing)}")
    sys.exit(1)
limits = tomllib.load(open(f"signoff/{level}.limits.toml", "rb"))
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
unit = db.getDbuPerMicron()


def um(value):
    return value / unit


# Settings against the targets
target = TARGETS[level]
check(abs(settings["utilization_pct"] - target["utilization_pct"]) <= UTILIZATION_SLACK_PCT,
      f"settings: utilization {settings['utilization_pct']:g}% against {target['utilization_pct']}%")
check(settings["max_routing_layer"] == limits["routing"]["top_layer"],
      f"settings: routing up to {settings['max_routing_layer']}, specification {limits['routing']['top_layer']}")
check(settings["supply_pin_layer"] == limits["routing"]["top_supply_layer"],
      f"settings: supply pins on {settings['supply_pin_layer']}, specification {limits['routing']['top_supply_layer']}")
check(int(settings["scan_chains"]) == target["scan_chains"], f"settings: {int(settings['scan_chains'])} scan chains, plan {target['scan_chains']}")
check(settings["macro_halo"] >= MIN_HALO_UM, f"settings: macro keep-out {settings['macro_halo']:g} um, at least {MIN_HALO_UM:g}")

# Outline and utilization: cells, taps and macros over the core
die, core = block.getDieArea(), block.getCoreArea()
check(abs(um(die.dx()) - settings["die_width"]) < 0.01 and abs(um(die.dy()) - settings["die_height"]) < 0.01,
      f"die {um(die.dx()):.2f} x {um(die.dy()):.2f} um as set")
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(("FILLER", "DECAP"))]
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells + macros)
utilization = 100.0 * area / (core.dx() * core.dy())
check(abs(utilization - target["utilization_pct"]) <= UTILIZATION_SLACK_PCT,
      f"utilization {utilization:.1f}% against {target['utilization_pct']}%", "utilization", f"{utilization:.1f}%")
check(all(inst.isPlaced() for inst in insts), "every instance placed")

# Keep-outs: no standard cell within the halo of a macro
halo = int(settings["macro_halo"] * unit) - 1
zones = []
for macro in macros:
    box = macro.getBBox()
    zones.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo, macro.getName()))
intruders = []
for inst in cells:
    box = inst.getBBox()
    for x0, y0, x1, y1, name in zones:
        if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
            intruders.append(f"{inst.getName()} near {name}")
            break
check(not intruders, f"keep-outs around {len(macros)} macros: {len(intruders)} cells inside" + (f", e.g. {intruders[0]}" if intruders else ""))

# Macro orientation: SRAM pins (west edge in R0) face a channel, never an abutting macro
for macro in macros:
    master = macro.getMaster().getName()
    if master == "rwc_channel":
        check(macro.getOrient() == "R0", f"{macro.getName()} placed R0")
        continue
    box = macro.getBBox()
    west = macro.getOrient() in ("R0", "MX")
    edge = box.xMin() if west else box.xMax()
    limit = core.xMin() if west else core.xMax()
    gap = abs(edge - limit)
    for other in macros:
        if other is macro:
            continue
        obox = other.getBBox()
        if obox.yMin() >= box.yMax() or obox.yMax() <= box.yMin():
            continue
        if west and obox.xMax() <= edge:
            gap = min(gap, edge - obox.xMax())
        if not west and obox.xMin() >= edge:
            gap = min(gap, obox.xMin() - edge)
    check(um(gap) >= MIN_PIN_CHANNEL_UM, f"{macro.getName()} ({macro.getOrient()}) pins face {um(gap):.1f} um of channel")


# Pin sides
def pin_box(term):
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    return boxes[0] if boxes else None


def edge_of(box):
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    if box.xMin() <= die.xMin():
        return "west"
    return "east"


wrong = []
terms = list(block.getBTerms())
for term in terms:
    name, box = term.getName(), pin_box(term)
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    if box is None:
        wrong.append(f"{name} has no pin")
        continue
    side = edge_of(box)
    if box.getTechLayer().getRoutingLevel() > db.getTech().findLayer(settings["max_routing_layer"]).getRoutingLevel():
        wrong.append(f"{name} on {box.getTechLayer().getName()}")
    if level == "rwc_channel":
        north = re.match(r"(rx_|tx_|rate_|lnk_full|lnk_half|lnk_rst_n|ready)", name)
        if side != ("north" if north else "south"):
            wrong.append(f"{name} on the {side} edge")
    else:
        x, y = um((box.xMin() + box.xMax()) / 2), um((box.yMin() + box.yMax()) / 2)
        channel = re.match(r"ch(\d)_|lnk_(?:full|half|rst_n)\[(\d)\]", name)
        if channel:
            index = channel[1] or channel[2]
            partition = block.findInst(f"u_channel{index}").getBBox()
            if side != "north" or not partition.xMin() <= (box.xMin() + box.xMax()) / 2 <= partition.xMax():
                wrong.append(f"{name} not on the north edge over u_channel{index}")
        elif name.startswith("rtr_"):
            if side != "south" or not um(die.dx()) / 3 <= x <= 2 * um(die.dx()) / 3:
                wrong.append(f"{name} not at the south centre")
        elif not (side == "west" and y <= CORNER_UM or side == "south" and x <= CORNER_UM):
            wrong.append(f"{name} not at the SW corner")
check(not wrong, f"pin sides and layers of {len(terms)} ports" + (f": {len(wrong)} wrong, e.g. {wrong[0]}" if wrong else ""))

# Supply pins of the level on its supply layer
supply = [box.getTechLayer().getName() for term in terms if term.getSigType() in ("POWER", "GROUND")
          for pin in term.getBPins() for box in pin.getBoxes()]
check(supply and set(supply) == {settings["supply_pin_layer"]}, f"supply pins on {sorted(set(supply))}")


# Scan chains: from each scan_in port through SI and QN to its scan_out port
def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] if net else []


def clock_root(inst):
    iterm = inst.findITerm("CLK")
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return ""
        for term in net.getBTerms():
            if term.getIoType() == "INPUT":
                return term.getName()
        drivers = [candidate for candidate in net.getITerms() if candidate.isOutputSignal()]
        if not drivers:
            return ""
        cell = drivers[0].getInst()
        master = cell.getMaster().getName()
        if master.startswith("ICG"):
            iterm = cell.findITerm("CLK")
        elif re.match(r"(BUF|INV|HB)", master):
            iterm = cell.findITerm("A")
        else:
            return cell.getName()
    return ""


def next_hop(net):
    """What this net reaches through buffers and inverters: the next scan flop's SI,
    else a scan_out port, else a partition's scan input."""
    waiting, seen, found = [net], set(), {}
    while waiting:
        net = waiting.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for port in net.getBTerms():
            if port.getIoType() == "OUTPUT" and port.getName().startswith("scan_out"):
                found.setdefault("port", port.getName())
        for iterm in loads(net):
            inst = iterm.getInst()
            if inst.getMaster().isBlock():
                found.setdefault("partition", inst.getName())
            elif iterm.getMTerm().getName() == "SI":
                found.setdefault("flop", inst)
            elif re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
                waiting += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
    if len(found) > 1:
        return "fork", sorted(found)
    for kind in ("flop", "port", "partition"):
        if kind in found:
            return kind, found[kind]
    return "none", None


chains = 0
lengths = []
for term in sorted(terms, key=lambda term: term.getName()):
    match = re.fullmatch(r"scan_in\[(\d+)\]", term.getName())
    if not match or not loads(term.getNet()):
        continue
    net, flops, ending, partition, fork = term.getNet(), [], None, False, None
    while len(flops) < 100000:
        kind, found = next_hop(net)
        if kind == "fork":
            fork = found
            break
        if kind == "flop":
            flops.append(found)
            net = found.findITerm("QN").getNet()
            continue
        partition = kind == "partition"
        ending = found if kind == "port" else None
        break
    if partition:
        continue
    chains += 1
    roots = {clock_root(flop) for flop in flops}
    index = match[1]
    name = f"chain {index}"
    check(fork is None, f"{name}: " + (f"forks into {fork} after {len(flops)} flops" if fork else "no fork"))
    check(ending == f"scan_out[{index}]", f"{name}: ends on its own scan_out, {ending}")
    check(ending is not None and re.fullmatch(r"scan_out\[\d+\]", ending), f"{name}: from scan_in[{index}] to {ending}, {len(flops)} flops")
    lengths.append(len(flops))
    check(len(roots) == 1, f"{name}: clock trees {sorted(roots)}")
    check(bool(flops) and "/meta" not in flops[-1].getName(), f"{name}: ends on {flops[-1].getName() if flops else 'nothing'}")
check(chains == target["scan_chains"], f"{chains} scan chains stitched, plan {target['scan_chains']}")
if lengths:
    check(max(lengths) <= CHAIN_MAX, f"scan chains of {min(lengths):,} to {max(lengths):,} flops, at most {CHAIN_MAX:,}",
          "scan_chain_length", f"{max(lengths):,}")

print(f"check_floorplan {level}: {len(failures)} failed, {len(listed)} listed in {pending_file}")
sys.exit(1 if failures else 0)
