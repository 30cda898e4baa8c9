#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_check.py : placed block against its floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict, namedtuple
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION_SLACK  = 0.5
ASPECT             = 1.5
ASPECT_SLACK       = 0.02
HALO               = 2.0
CHANNEL            = 15.0
CHANNEL_SLACK      = 1.0
CHAINS             = 8
SIGNAL_TOP_LAYER   = "M7"
SUPPLY_PIN_LAYER   = "M9"
EDGE_LAYERS        = {"left": {"M4", "M6"}, "right": {"M4", "M6"}, "top": {"M5", "M7"}, "bottom": {"M5", "M7"}}
INTERFACE_EDGES    = [
    (r"^axi_", "top"),
    (r"^tile_cmd_", "left"),
    (r"^tri_", "right"),
    (r"^(reg_|clk$|clk_reg$|rst_n$|rst_reg_n$|scan_)", "bottom"),
]
ORIENTATIONS       = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
LAYER_ORDER        = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
EDGES              = ["bottom", "right", "top", "left"]

# ----------------------------------------------------------------------------
# Targets by layout
# ----------------------------------------------------------------------------
# With CORE_SIZE set, CORE_UTILIZATION only names the figure that the outline
# was sized for: the frozen block's start figure, or for the derivative release
# 1.1's start figure in its die, rounded. The mended RTL adds about 2% of the
# core in the same outlines, so its layouts hold start figures of their own.
Layout = namedtuple("Layout", "utilization setting final_utilization die_area pin_order macro_places routed")

LAYOUTS = {
    #                 start  sized  final  die um2  pin order  macro places  routed DEF
    "frozen":  Layout(53.0,  53.0,  None,  None,    False,     False,        False),
    "grade":   Layout(55.3,  53.0,  70.0,  None,    True,      True,         True),
    "compact": Layout(64.3,  63.0,  70.0,  23500.0, True,      False,        True),
    "lp":      Layout(54.5,  53.0,  70.0,  None,    True,      True,         True),
}


class Faults:
    def __init__(self):
        self.items = []

    def check(self, passed, text):
        print(f"{'pass' if passed else 'FAIL'}  {text}")
        if not passed:
            self.items.append(text)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_settings(paths):
    settings = {}
    lines = [line for path in paths for line in Path(path).read_text().splitlines()]
    for line in lines:
        found = re.match(r"^\s*(?:export\s+)?(\w+)\s*([:?+]?)=\s*(.*?)\s*$", line)
        if not found:
            continue
        name, operator, value = found.groups()
        if operator == "?" and name in settings:
            continue
        if operator == "+" and name in settings:
            value = f"{settings[name]} {value}".strip()
        settings[name] = value
    return settings


def read_lef(paths):
    cells = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                cells[name] = {"size": (0.0, 0.0), "class": "", "outputs": set()}
            elif name and words[0] == "CLASS" and pin is None:
                cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                cells[name]["outputs"].add(pin)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


Def = namedtuple("Def", "path text units die sections rows core")


def read_def(path, wanted):
    """A DEF cut short, or without a wanted section, ends the check."""
    text = Path(path).read_text()
    if not text.rstrip().endswith("END DESIGN"):
        sys.exit(f"FAIL  {path} ends before END DESIGN")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        sys.exit(f"FAIL  {path} has no UNITS or DIEAREA line")
    units = int(units.group(1))

    sections = {}
    for name in wanted:
        found = re.search(rf"^{name} (\d+) ;(.*?)^END {name}$", text, re.S | re.M)
        if not found:
            sys.exit(f"FAIL  {path} has no {name} section")
        items = [item.strip() for item in found.group(2).split(";")]
        items = [item for item in items if item]
        heads = sum(item.startswith("- ") for item in items)
        if heads != int(found.group(1)):
            sys.exit(f"FAIL  {path}: {name} holds {heads} items, its header {found.group(1)}")
        sections[name] = items

    site_height = round(0.27 * units)
    rows = [(int(x), int(y), int(x) + int(count) * int(step), int(y) + site_height)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    if not rows:
        sys.exit(f"FAIL  {path} has no ROW line")
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))
    return Def(path, text, units, [int(value) for value in die.groups()], sections, rows, core)


def components(section):
    found = {}
    for item in section:
        head = re.match(r"^- (\S+) (\S+)", item)
        if not head:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", item)
        found[head.group(1)] = {
            "master": head.group(2),
            "x": int(place.group(1)) if place else None,
            "y": int(place.group(2)) if place else None,
            "orient": place.group(3) if place else None,
            "halo": [int(value) for value in halo.groups()] if halo else None,
        }
    return found


def pins(section):
    found = {}
    for item in section:
        head = re.match(r"^- (\S+) \+ NET (\S+)", item)
        if not head:
            continue
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", item)
        found[head.group(1)] = {
            "net": head.group(2),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) if place else None,
            "y": int(place.group(2)) if place else None,
            "special": "+ SPECIAL" in item,
        }
    return found


def nets(section):
    found = {}
    for item in section:
        head = re.match(r"^- (\S+)", item)
        if head:
            found[head.group(1)] = re.findall(r"\( (\S+) (\S+) \)", item)
    return found


def macros_of(placed, cells):
    return {name.replace("\\", ""): item for name, item in placed.items()
            if cells.get(item["master"], {}).get("class", "").startswith("BLOCK")}


def macro_places(placed, cells):
    return {name: (item["master"], item["x"], item["y"], item["orient"])
            for name, item in macros_of(placed, cells).items()}


# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------
def measure_area(layout_def, cells, fillers):
    """Cell, tap and macro area; fillers and decaps count only when asked."""
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    unknown, unscanned = [], []
    for name, item in components(layout_def.sections["COMPONENTS"]).items():
        master = cells.get(item["master"])
        if master is None:
            unknown.append(item["master"])
            continue
        if not fillers and ("SPACER" in master["class"] or re.match(r"^(FILLER|DECAP)", item["master"])):
            continue
        size = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            area["macros"] += size
        elif "WELLTAP" in master["class"]:
            area["taps"] += size
        else:
            area["cells"] += size
        if item["master"].startswith("DFF"):
            unscanned.append(name)
    west, south, east, north = layout_def.core
    width = (east - west) / layout_def.units
    height = (north - south) / layout_def.units
    used = 100.0 * sum(area.values()) / (width * height)
    return {"area": area, "width": width, "height": height, "used": used, "unknown": unknown,
            "unscanned": unscanned}


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_settings(settings, layout, faults):
    def value(name):
        if name not in settings:
            faults.check(False, f"settings: {name} is missing")
            return None
        return settings[name]

    def number(name):
        text = value(name)
        try:
            return float(text) if text is not None else None
        except ValueError:
            faults.check(False, f"settings: {name} = {text} is no number")
            return None

    faults.check(number("CORE_UTILIZATION") == layout.setting,
                 f"settings: utilization {settings.get('CORE_UTILIZATION')} % names the outline's figure "
                 f"{layout.setting:g} %")
    faults.check(number("CORE_ASPECT") == ASPECT, f"settings: aspect ratio {ASPECT}")
    faults.check((number("MACRO_HALO") or 0) >= HALO, f"settings: macro halo at least {HALO} um")
    channel = number("BANK_CHANNEL_WIDTH")
    faults.check(channel is not None and abs(channel - CHANNEL) <= CHANNEL_SLACK,
                 f"settings: bank channels {CHANNEL} um wide")
    faults.check(set((value("PIN_LAYERS_EAST_WEST") or "").split()) == EDGE_LAYERS["left"],
                 "settings: east and west pins on M4 and M6")
    faults.check(set((value("PIN_LAYERS_NORTH_SOUTH") or "").split()) == EDGE_LAYERS["top"],
                 "settings: north and south pins on M5 and M7")
    faults.check(value("MAX_ROUTING_LAYER") == SIGNAL_TOP_LAYER, f"settings: signals route up to {SIGNAL_TOP_LAYER}")
    faults.check(value("MIN_ROUTING_LAYER") in LAYER_ORDER[:LAYER_ORDER.index(SIGNAL_TOP_LAYER)],
                 f"settings: signal layers start below {SIGNAL_TOP_LAYER}")
    faults.check(number("SCAN_CHAINS") == CHAINS, f"settings: {CHAINS} scan chains")


def check_floorplan(plan, measured, layout, faults):
    area, width, height, used = measured["area"], measured["width"], measured["height"], measured["used"]
    for master in measured["unknown"]:
        faults.check(False, f"floorplan: no LEF for {master}")
    print(f"      core {width:.3f} x {height:.3f} um, cells {area['cells']:.1f}, taps {area['taps']:.1f}, "
          f"macros {area['macros']:.1f} um2")
    unscanned = measured["unscanned"]
    faults.check(not unscanned, f"floorplan: every flop is a scan flop ({len(unscanned)} are not)")
    faults.check(abs(used - layout.utilization) <= UTILIZATION_SLACK,
                 f"floorplan: utilization {used:.2f} % within {layout.utilization} +- {UTILIZATION_SLACK} %")
    faults.check(abs(width / height - ASPECT) <= ASPECT_SLACK, f"floorplan: aspect ratio {width / height:.3f}")
    if layout.die_area is not None:
        die_width = (plan.die[2] - plan.die[0]) / plan.units
        die_height = (plan.die[3] - plan.die[1]) / plan.units
        faults.check(die_width * die_height <= layout.die_area,
                     f"floorplan: die {die_width:.3f} x {die_height:.3f} um, {die_width * die_height:,.1f} um2, "
                     f"at most {layout.die_area:,.0f} um2")


def macro_box(item, cells, units):
    width, height = (round(value * units) for value in cells[item["master"]]["size"])
    return item["x"], item["y"], item["x"] + width, item["y"] + height


def check_macros(placed, cells, units, core, rows, faults):
    macros = macros_of(placed, cells)
    faults.check(len(macros) == 19, f"macros: 19 placed ({len(macros)} found)")

    halo = round(HALO * units)
    short_halos = [name for name, item in macros.items() if not item["halo"] or min(item["halo"]) < halo]
    faults.check(not short_halos, f"macros: every halo at least {HALO} um ({len(short_halos)} short)")

    intruders = []
    for name, item in macros.items():
        west, south, east, north = macro_box(item, cells, units)
        for row_west, row_south, row_east, row_north in rows:
            if row_west < east + halo and row_east > west - halo and row_south < north + halo and row_north > south - halo:
                intruders.append(name)
                break
    faults.check(not intruders, f"macros: no row inside a halo ({', '.join(sorted(intruders)[:4])})")

    grid = 1
    off_grid = [name for name, item in macros.items() if item["x"] % grid or item["y"] % grid]
    faults.check(not off_grid, "macros: on the manufacturing grid")

    banks = {}
    for name, item in macros.items():
        found = re.match(r"^u_banks\.g_bank\[(\d)\]\.u_(low|high)\.u_macro$", name)
        if found and item["master"] == "fakeram7_128x64":
            banks[int(found.group(1)), found.group(2)] = item
    faults.check(len(banks) == 16, f"banks: 16 fakeram7_128x64 found by name ({len(banks)})")
    if len(banks) != 16:
        return

    columns = sorted({item["x"] for item in banks.values()})
    faults.check(len(columns) == 4, f"banks: four columns ({len(columns)})")
    if len(columns) != 4:
        return
    width = round(cells["fakeram7_128x64"]["size"][0] * units)
    for (bank, half), item in sorted(banks.items()):
        column = 2 * (bank // 4) + (half == "high")
        expected = ["MY", "R0", "MY", "R0"][column]
        orient = ORIENTATIONS.get(item["orient"], item["orient"])
        if item["x"] != columns[column] or orient != expected:
            faults.check(False, f"banks: bank {bank} {half} in column C{column + 1}, {expected} "
                                f"(found x {item['x'] / units:.3f}, {orient})")
    rows_y = sorted({item["y"] for item in banks.values()})
    misplaced = [bank for bank in range(8)
                 if not (banks[bank, "low"]["y"] == banks[bank, "high"]["y"] == rows_y[bank % 4])]
    faults.check(len(rows_y) == 4 and not misplaced, f"banks: bank k at row k mod 4, halves side by side {misplaced}")
    channel_a = (columns[1] - columns[0] - width) / units
    channel_b = (columns[3] - columns[2] - width) / units
    faults.check(abs(channel_a - CHANNEL) <= CHANNEL_SLACK and abs(channel_b - CHANNEL) <= CHANNEL_SLACK,
                 f"banks: channels A {channel_a:.2f} um and B {channel_b:.2f} um")
    faults.check(columns[2] - columns[1] == width, "banks: C2 and C3 stand back to back")

    core_west, core_south, core_east, core_north = core
    cluster_south = rows_y[0]
    queue = macros.get("u_queue.u_store.u_macro")
    faults.check(queue is not None and queue["master"] == "fakeregfile_64x64", "queue: found by name")
    if queue:
        west, _, east, north = macro_box(queue, cells, units)
        faults.check(north <= cluster_south and west >= columns[0] + width and east <= columns[3],
                     "queue: south of the cluster between the channels")

    ring = {half: macros.get(f"u_fetch.u_ring_{half}.u_macro") for half in ("low", "high")}
    faults.check(all(item and item["master"] == "fakeregfile_128x64" for item in ring.values()),
                 "ring: both halves found by name")
    if all(ring.values()):
        middle_x = (core_west + core_east) / 2
        middle_y = (core_south + core_north) / 2
        north_west = all(item["x"] < middle_x and item["y"] > middle_y for item in ring.values())
        facing = (ring["low"]["x"] < ring["high"]["x"]
                  and ORIENTATIONS.get(ring["low"]["orient"]) == "MY"
                  and ORIENTATIONS.get(ring["high"]["orient"]) == "R0")
        faults.check(north_west and facing, "ring: north-west, halves facing each other")


def edge_of(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(placed_pins, die, units, faults):
    wrong_side, wrong_layer, unplaced = [], [], []
    for name, pin in placed_pins.items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        edge = edge_of(pin, die)
        wanted = next((side for pattern, side in INTERFACE_EDGES if re.search(pattern, name)), None)
        if wanted != edge:
            wrong_side.append(f"{name} on {edge}")
        if pin["layer"] not in EDGE_LAYERS[edge]:
            wrong_layer.append(f"{name} on {pin['layer']}")
    faults.check(not unplaced, f"pins: all placed ({len(unplaced)} not)")
    faults.check(not wrong_side, f"pins: interfaces on their edges {wrong_side[:4]}")
    faults.check(not wrong_layer, f"pins: edge layers {wrong_layer[:4]}")
    clock = placed_pins.get("clk")
    middle = (die[0] + die[2]) / 2
    faults.check(clock is not None and edge_of(clock, die) == "bottom" and abs(clock["x"] - middle) <= units,
                 "pins: clk at the middle of the south edge")
    supplies = [pin for pin in placed_pins.values() if pin["special"]]
    faults.check(bool(supplies) and all(pin["layer"] == SUPPLY_PIN_LAYER for pin in supplies),
                 f"pins: supply pins on {SUPPLY_PIN_LAYER}")


def check_layers(text, faults):
    signal = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    used = set(re.findall(r"(?:ROUTED|NEW) (M\d)", signal))
    too_high = [layer for layer in used if LAYER_ORDER.index(layer) > LAYER_ORDER.index(SIGNAL_TOP_LAYER)]
    faults.check(not too_high, f"routing: no signal wire above {SIGNAL_TOP_LAYER} {sorted(too_high)}")


def check_chains(placed, net_pins, placed_pins, cells, faults):
    by_pin = defaultdict(list)
    for net, members in net_pins.items():
        for inst, pin in members:
            by_pin[inst, pin] = net
    driver = {}
    for net, members in net_pins.items():
        for inst, pin in members:
            if inst != "PIN" and pin in cells.get(placed.get(inst, {}).get("master"), {}).get("outputs", set()):
                driver[net] = (inst, pin)
    port_of_net = {pin["net"]: name for name, pin in placed_pins.items()}

    def clock_of(inst, depth=0):
        net = by_pin.get((inst, "CLK"))
        while net and depth < 20:
            if net in port_of_net and port_of_net[net] in ("clk", "clk_reg"):
                return port_of_net[net]
            source = driver.get(net)
            if not source:
                return None
            master = placed[source[0]]["master"]
            net = by_pin.get((source[0], "CLK" if master.startswith("ICG") else "A"))
            depth += 1
        return None

    def follow(net):
        """Scan flops whose SI hangs on this net, through buffers and inverters."""
        found, seen = [], set()
        todo = [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in net_pins.get(current, []):
                master = placed.get(inst, {}).get("master", "")
                if master.startswith("SDFH") and pin == "SI":
                    found.append(inst)
                elif re.match(r"^(BUF|INV|HB)", master) and pin == "A":
                    todo.append(by_pin.get((inst, "Y")))
        return found, seen

    scan_flops = {name for name, item in placed.items() if item["master"].startswith("SDFH")}
    stitched = set()
    for index in range(CHAINS):
        start = placed_pins.get(f"scan_in[{index}]")
        end = placed_pins.get(f"scan_out[{index}]")
        if not start or not end:
            faults.check(False, f"chain {index}: ports scan_in[{index}] and scan_out[{index}]")
            continue
        chain, net, done = [], start["net"], False
        while True:
            following, seen = follow(net)
            if end["net"] in seen:
                done = not following
                break
            if len(following) != 1 or following[0] in stitched:
                break
            chain.append(following[0])
            stitched.add(following[0])
            net = by_pin.get((following[0], "QN"))
        clocks = {clock_of(inst) for inst in chain}
        wanted = "clk_reg" if index == CHAINS - 1 else "clk"
        faults.check(done and len(chain) > 0, f"chain {index}: {len(chain)} flops from scan_in to scan_out")
        faults.check(clocks == {wanted}, f"chain {index}: every flop on {wanted} ({sorted(map(str, clocks))})")
        tail = [inst for inst in chain[-2:] if "stage1_q" in inst]
        faults.check(not tail, f"chain {index}: no synchronizer first stage at its end {tail}")
    missing = scan_flops - stitched
    faults.check(not missing, f"chains: every scan flop in a chain ({len(missing)} left out)")

    reached = set()
    todo = [placed_pins["scan_en"]["net"]] if "scan_en" in placed_pins else []
    buffers = 0
    while todo:
        net = todo.pop()
        for inst, pin in net_pins.get(net, []):
            master = placed.get(inst, {}).get("master", "")
            if re.match(r"^BUF", master) and pin == "A":
                buffers += 1
                todo.append(by_pin.get((inst, "Y")))
            elif pin == "SE":
                reached.add(inst)
    faults.check(scan_flops <= reached and buffers > 1,
                 f"scan enable: a tree of {buffers} buffers reaches every SE pin ({len(scan_flops - reached)} not)")


# ----------------------------------------------------------------------------
# Checks against the reference layout
# ----------------------------------------------------------------------------
def pins_by_edge(layout_def):
    """Signal pins of each edge, sorted by their place along the edge."""
    edges = defaultdict(list)
    for name, pin in pins(layout_def.sections["PINS"]).items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            edges["unplaced"].append((0, name))
            continue
        edge = edge_of(pin, layout_def.die)
        edges[edge].append((pin["x"] if edge in ("top", "bottom") else pin["y"], name))
    return {edge: [name for _, name in sorted(found)] for edge, found in edges.items()}


def check_pin_order(placed_def, reference_def, faults):
    placed = pins_by_edge(placed_def)
    reference = pins_by_edge(reference_def)
    for edge in EDGES:
        names, wanted = placed.get(edge, []), reference.get(edge, [])
        detail = ""
        if set(names) != set(wanted):
            detail = f" (missing {sorted(set(wanted) - set(names))[:3]}, extra {sorted(set(names) - set(wanted))[:3]})"
        elif names != wanted:
            place = next(index for index, (name, other) in enumerate(zip(names, wanted)) if name != other)
            detail = f" (place {place + 1}: {names[place]}, the reference has {wanted[place]})"
        faults.check(bool(wanted) and names == wanted,
                     f"pins: {edge} edge holds the reference's {len(wanted)} pins in its order{detail}")
    unplaced = placed.get("unplaced", []) + reference.get("unplaced", [])
    faults.check(not unplaced, f"pins: every pin placed here and in the reference {unplaced[:4]}")


def check_macro_places(placed, reference_def, cells, die, faults):
    reference = macro_places(components(reference_def.sections["COMPONENTS"]), cells)
    macros = macro_places(placed, cells)
    moved = sorted(name for name, place in reference.items() if macros.get(name) != place)
    extra = sorted(set(macros) - set(reference))
    details = [f"{name} at {' '.join(map(str, macros[name][1:]))}, the reference "
               f"{' '.join(map(str, reference[name][1:]))}" for name in moved[:2] if name in macros]
    faults.check(die == reference_def.die, "outline: die as in the reference")
    faults.check(bool(reference) and not moved and not extra,
                 f"macros: {len(reference)} at the reference's places and orientations "
                 f"({len(moved)} moved or missing, {len(extra)} extra) {details}")


# ----------------------------------------------------------------------------
# Checks of the routed block
# ----------------------------------------------------------------------------
def check_routed(routed_def, placed_def, placed, cells, layout, faults):
    routed = components(routed_def.sections["COMPONENTS"])
    same_macros = macro_places(routed, cells) == macro_places(placed, cells)
    faults.check(routed_def.die == placed_def.die and routed_def.core == placed_def.core and same_macros,
                 "routed: die, core and macros as in the placed DEF")

    if layout.final_utilization is not None:
        measured = measure_area(routed_def, cells, fillers=False)
        unknown = sorted(set(measured["unknown"]))
        faults.check(not unknown, f"routed: every master has a LEF {unknown[:4]}")
        area = measured["area"]
        print(f"      routed cells {area['cells']:.1f}, taps {area['taps']:.1f}, macros {area['macros']:.1f} um2")
        faults.check(measured["used"] <= layout.final_utilization,
                     f"routed: utilization {measured['used']:.2f} % at most {layout.final_utilization} %, "
                     f"fillers and decaps left out")

    wires = re.findall(r"(?:ROUTED|NEW) (M\d)", "\n".join(routed_def.sections["NETS"]))
    too_high = sorted({layer for layer in wires
                       if LAYER_ORDER.index(layer) > LAYER_ORDER.index(SIGNAL_TOP_LAYER)})
    faults.check(bool(wires) and not too_high,
                 f"routing: no signal wire above {SIGNAL_TOP_LAYER} in the routed DEF {too_high}, "
                 f"{len(wires)} wire segments read")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", choices=LAYOUTS, default="frozen")
    parser.add_argument("--settings", nargs="+", required=True, help="later files override earlier ones")
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--reference-def", help="pin order and macro places to keep")
    parser.add_argument("--routed-def")
    parser.add_argument("--placed-only", action="store_true", help="a placed layout, checked without its routes")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()
    layout = LAYOUTS[arguments.layout]
    if arguments.placed_only:
        layout = layout._replace(routed=False)
        print("      placed only: the final utilization and the routes are not checked")

    needs = {"--reference-def": (arguments.reference_def, layout.pin_order or layout.macro_places),
             "--routed-def": (arguments.routed_def, layout.routed)}
    for option, (path, needed) in needs.items():
        if needed and not path:
            sys.exit(f"FAIL  the {arguments.layout} layout needs {option}")
        if path and not needed:
            sys.exit(f"FAIL  the {arguments.layout} layout takes no {option}")

    faults = Faults()
    inputs = [arguments.reference_def, arguments.routed_def]
    for path in [*arguments.settings, arguments.floorplan_def, arguments.placed_def, *inputs, *arguments.lef]:
        if path and not Path(path).is_file():
            sys.exit(f"FAIL  missing input {path}")

    # Settings and floorplan
    cells = read_lef(arguments.lef)
    plan = read_def(arguments.floorplan_def, ["COMPONENTS"])
    measured = measure_area(plan, cells, fillers=True)
    check_settings(read_settings(arguments.settings), layout, faults)
    check_floorplan(plan, measured, layout, faults)

    # Placed block
    placed_def = read_def(arguments.placed_def, ["COMPONENTS", "PINS", "NETS"])
    units, die, sections, rows = placed_def.units, placed_def.die, placed_def.sections, placed_def.rows
    placed = components(sections["COMPONENTS"])
    unknown = sorted({item["master"] for item in placed.values() if item["master"] not in cells})
    faults.check(not unknown, f"placed: every master has a LEF {unknown[:4]}")
    unplaced = [name for name, item in placed.items() if item["x"] is None]
    faults.check(not unplaced, f"placed: every instance placed ({len(unplaced)} not)")
    check_macros(placed, cells, units, plan.core, rows, faults)
    placed_pins = pins(sections["PINS"])
    check_pins(placed_pins, die, units, faults)

    # Reference layout
    if arguments.reference_def:
        wanted = ["PINS", "COMPONENTS"] if layout.macro_places else ["PINS"]
        reference_def = read_def(arguments.reference_def, wanted)
        if layout.pin_order:
            check_pin_order(placed_def, reference_def, faults)
        if layout.macro_places:
            check_macro_places(placed, reference_def, cells, die, faults)

    # Routing layers and routed block
    if arguments.routed_def:
        check_routed(read_def(arguments.routed_def, ["COMPONENTS", "NETS"]), placed_def, placed, cells, layout, faults)
    else:
        check_layers(placed_def.text, faults)
    check_chains(placed, nets(sections["NETS"]), placed_pins, cells, faults)

    print(f"{len(faults.items)} failed")
    sys.exit(1 if faults.items else 0)


if __name__ == "__main__":
    main()
