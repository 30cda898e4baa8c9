#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_check.py : placed block against its floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION        = 53.0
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
        found = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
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


def def_sections(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        sections[name] = [item.strip() for item in found.group(1).split(";")] if found else []
    site_height = round(0.27 * units)
    rows = [(int(x), int(y), int(x) + int(count) * int(step), int(y) + site_height)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    return text, units, die, sections, rows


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


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_settings(settings, faults):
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

    faults.check(number("CORE_UTILIZATION") == UTILIZATION, f"settings: utilization {UTILIZATION} %")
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


def check_floorplan(path, cells, faults):
    text, units, die, sections, rows = def_sections(path)
    placed = components(sections["COMPONENTS"])
    core_west = min(row[0] for row in rows)
    core_south = min(row[1] for row in rows)
    core_east = max(row[2] for row in rows)
    core_north = max(row[3] for row in rows)
    width = (core_east - core_west) / units
    height = (core_north - core_south) / units

    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    unscanned = []
    for name, item in placed.items():
        master = cells.get(item["master"])
        if master is None:
            faults.check(False, f"floorplan: no LEF for {item['master']}")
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
    used = 100.0 * sum(area.values()) / (width * height)
    print(f"      core {width:.3f} x {height:.3f} um, cells {area['cells']:.1f}, taps {area['taps']:.1f}, "
          f"macros {area['macros']:.1f} um2")
    faults.check(not unscanned, f"floorplan: every flop is a scan flop ({len(unscanned)} are not)")
    faults.check(abs(used - UTILIZATION) <= UTILIZATION_SLACK,
                 f"floorplan: utilization {used:.2f} % within {UTILIZATION} +- {UTILIZATION_SLACK} %")
    faults.check(abs(width / height - ASPECT) <= ASPECT_SLACK, f"floorplan: aspect ratio {width / height:.3f}")
    return (core_west, core_south, core_east, core_north), units


def macro_box(item, cells, units):
    width, height = (round(value * units) for value in cells[item["master"]]["size"])
    return item["x"], item["y"], item["x"] + width, item["y"] + height


def check_macros(placed, cells, units, core, rows, faults):
    macros = {name.replace("\\", ""): item for name, item in placed.items()
              if cells.get(item["master"], {}).get("class", "").startswith("BLOCK")}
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", nargs="+", required=True, help="later files override earlier ones")
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    faults = Faults()
    for path in [*arguments.settings, arguments.floorplan_def, arguments.placed_def, *arguments.lef]:
        if not Path(path).is_file():
            sys.exit(f"FAIL  missing input {path}")

    cells = read_lef(arguments.lef)
    check_settings(read_settings(arguments.settings), faults)
    core, units = check_floorplan(arguments.floorplan_def, cells, faults)

    text, units, die, sections, rows = def_sections(arguments.placed_def)
    placed = components(sections["COMPONENTS"])
    unknown = sorted({item["master"] for item in placed.values() if item["master"] not in cells})
    faults.check(not unknown, f"placed: every master has a LEF {unknown[:4]}")
    unplaced = [name for name, item in placed.items() if item["x"] is None]
    faults.check(not unplaced, f"placed: every instance placed ({len(unplaced)} not)")
    check_macros(placed, cells, units, core, rows, faults)
    placed_pins = pins(sections["PINS"])
    check_pins(placed_pins, die, units, faults)
    check_layers(text, faults)
    check_chains(placed, nets(sections["NETS"]), placed_pins, cells, faults)

    print(f"{len(faults.items)} failed")
    sys.exit(1 if faults.items else 0)


if __name__ == "__main__":
    main()
