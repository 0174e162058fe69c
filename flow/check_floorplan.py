# Floorplan and scan check

import argparse
import re
import sys

import odb

TARGET_UTILIZATION = 52.0
TARGET_ASPECT = 1.3
KEEPOUT_FRACTION = 0.25
KEEPOUT_HALO = 10.0
MACRO_SPACING = 40.0
MACRO_CHANNEL = 80.0
CHAIN_LIMIT = 1000
CLUSTER_LIMIT = 8
PLL_CLOCKS = ("clk_core", "clk_tx", "clk_test")
PLL_PIN_DISTANCE = 50.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SYNCHRONIZER = re.compile(r"(^|[./])(u_[^./]*sync|[^./]*synchronizer|stages)")

# Macro, orientation and the side its pins face
MACROS = {
    "act_buffer": ("RM_IHPSG13_2P_512x32_c2_bm_bist", "u_capture/u_act_buffer/u_macro", "MX", "up"),
    "obs_buffer": ("RM_IHPSG13_2P_512x32_c2_bm_bist", "u_capture/u_obs_buffer/u_macro", "MX", "up"),
    "bank0": ("RM_IHPSG13_1P_256x48_c2_bm_bist", "u_solver/u_bank0/u_macro", "R0", "down"),
    "bank1": ("RM_IHPSG13_1P_256x48_c2_bm_bist", "u_solver/u_bank1/u_macro", "R0", "down"),
    "profile": ("RM_IHPSG13_1P_64x64_c2_bm_bist", "u_align/u_profile/u_macro", "MX", "up"),
    "aligned": ("RM_IHPSG13_1P_512x32_c2_bm_bist", "u_align/u_aligned/u_macro", "R0", "down"),
}

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def microns(block, box):
    scale = block.getDbUnitsPerMicron()
    return [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def find_macros(block):
    found = {}
    for key, (master, path, _, _) in MACROS.items():
        pattern = re.compile("^" + path.replace("/", "[./]") + "$")
        matches = [inst for inst in block.getInsts()
                   if inst.getMaster().getName() == master and pattern.match(inst.getName())]
        check(len(matches) == 1, f"{path} found as {master}")
        if matches:
            found[key] = matches[0]
    return found


def check_settings(settings):
    print("Settings")
    number = lambda key: float(settings.get(key, "nan"))
    check(abs(number("FLOORPLAN_UTILIZATION") - TARGET_UTILIZATION) < 1e-6, "utilization setting is 52%")
    check(abs(number("FLOORPLAN_ASPECT_RATIO") - TARGET_ASPECT) < 1e-6, "aspect ratio setting is 1.3")
    check(abs(number("KEEPOUT_SIDE_FRACTION") - KEEPOUT_FRACTION) < 1e-6, "keep-out side is a quarter of the height")
    check(abs(number("KEEPOUT_HALO") - KEEPOUT_HALO) < 1e-6, "keep-out halo is 10 um")
    check(number("MACRO_SPACING") >= MACRO_SPACING, "macro spacing at least 40 um")
    check(number("MACRO_CHANNEL") >= MACRO_CHANNEL, "pin channel at least 80 um")
    blocked = settings.get("BLOCKED_LAYERS", "").split()
    check(all(layer in blocked for layer in SIGNAL_LAYERS), "keep-out blocks Metal1 to Metal5")
    check(settings.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS and settings.get("MAX_ROUTING_LAYER") == "Metal5",
          "signal routing within Metal1 to Metal5")
    check(number("SCAN_CHAIN_LIMIT") <= CHAIN_LIMIT, "scan chain limit at most 1,000 flops")
    check(number("CTS_CLUSTER_SIZE") <= CLUSTER_LIMIT, "clock tree clusters at most 8 sinks")


def check_floorplan(block):
    print("Floorplan")
    die = microns(block, block.getDieArea())
    core = microns(block, block.getCoreArea())
    width, height = die[2] - die[0], die[3] - die[1]
    check(abs(width / height - TARGET_ASPECT) < 0.01, f"die {width:.2f} x {height:.2f} um has aspect {width / height:.3f}")
    keepout = microns(block, block.getBlockages()[0].getBBox())
    keepout_core = max(0.0, core[2] - keepout[0]) * max(0.0, core[3] - keepout[1])
    scale = block.getDbUnitsPerMicron() ** 2
    cell_area = macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale
        if master.isBlock():
            macro_area += area
        else:
            cell_area += area
    core_area = (core[2] - core[0]) * (core[3] - core[1]) - keepout_core
    utilization = 100.0 * (cell_area + macro_area) / core_area
    check(abs(utilization - TARGET_UTILIZATION) <= 1.0, f"utilization {utilization:.2f}% at the floorplan")


def check_keepout(block):
    print("Keep-out")
    die = microns(block, block.getDieArea())
    blockages = [microns(block, blockage.getBBox()) for blockage in block.getBlockages()]
    side = KEEPOUT_FRACTION * (die[3] - die[1])
    expected = [die[2] - side - KEEPOUT_HALO, die[3] - side - KEEPOUT_HALO, die[2], die[3]]
    matching = [box for box in blockages if all(abs(a - b) < 0.01 for a, b in zip(box, expected))]
    check(len(matching) == 1, "placement blockage covers the keep-out square and its halo")
    keepout = matching[0] if matching else expected
    covered = {}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        area = microns(block, box)
        if area[0] <= keepout[0] + 0.01 and area[1] <= keepout[1] + 0.01 and area[2] >= keepout[2] - 0.01 and area[3] >= keepout[3] - 0.01:
            covered[box.getTechLayer().getName()] = True
    for layer in SIGNAL_LAYERS:
        check(layer in covered, f"routing blockage on {layer}")
    inside = [inst.getName() for inst in block.getInsts() if overlap(microns(block, inst.getBBox()), keepout)]
    check(not inside, f"no instance in the keep-out ({len(inside)} found)")
    rows = [row.getName() for row in block.getRows() if overlap(microns(block, row.getBBox()), keepout)]
    check(not rows, f"no row in the keep-out ({len(rows)} found)")
    shapes = 0
    for net in block.getNets():
        for wire in net.getSWires():
            shapes += sum(1 for box in wire.getWires() if overlap(microns(block, box), keepout))
    check(shapes == 0, f"no grid shape in the keep-out ({shapes} found)")
    return keepout


def check_macros(block, macros, keepout):
    print("Macros")
    core = microns(block, block.getCoreArea())
    boxes = {key: microns(block, inst.getBBox()) for key, inst in macros.items()}
    for key, inst in macros.items():
        check(inst.getOrient() == MACROS[key][2], f"{inst.getName()} is {inst.getOrient()}, planned {MACROS[key][2]}")
    near = lambda a, b: abs(a - b) < 0.01
    if len(boxes) == len(MACROS):
        check(near(boxes["act_buffer"][1], core[1]) and near(boxes["obs_buffer"][1], core[1]), "capture buffers on the south edge")
        check(near(boxes["act_buffer"][0], core[0]), "u_act_buffer at the west corner")
        check(boxes["obs_buffer"][0] > boxes["act_buffer"][2], "u_obs_buffer east of u_act_buffer")
        check(near(boxes["bank0"][3], core[3]) and near(boxes["bank1"][3], core[3]), "factor banks on the north edge")
        check(near(boxes["bank0"][0], core[0]), "u_bank0 at the west corner")
        check(boxes["bank1"][2] < keepout[0], "factor banks west of the clock entry")
        check(near(boxes["profile"][2], core[2]) and near(boxes["profile"][1], core[1]), "u_profile on the south edge at the east corner")
        check(near(boxes["aligned"][2], core[2]) and abs(boxes["aligned"][3] - keepout[1]) < 0.01,
              "u_aligned on the east edge, hanging from the keep-out")
        keys = list(boxes)
        for first in range(len(keys)):
            for second in range(first + 1, len(keys)):
                a, b = boxes[keys[first]], boxes[keys[second]]
                gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
                check(gap >= MACRO_SPACING - 0.01, f"{keys[first]} and {keys[second]} {gap:.2f} um apart")
        for key, box in boxes.items():
            if MACROS[key][3] == "up":
                channel = [box[0], box[3], box[2], box[3] + MACRO_CHANNEL]
            else:
                channel = [box[0], box[1] - MACRO_CHANNEL, box[2], box[1]]
            clear = channel[1] >= core[1] and channel[3] <= core[3]
            clear = clear and not any(overlap(channel, other) for name, other in boxes.items() if name != key)
            clear = clear and not overlap(channel, keepout)
            check(clear, f"{key} has an 80 um logic channel before its pins")
    return boxes


def check_clock_muxes(block):
    print("Clock muxes")
    for domain in ("core", "tx", "obs", "reg"):
        pattern = re.compile(rf"^u_clocks[./]u_{domain}_mux[./]u_cell$")
        masters = [inst.getMaster().getName() for inst in block.getInsts() if pattern.match(inst.getName())]
        check(masters == ["sg13g2_mux2_2"], f"u_clocks/u_{domain}_mux/u_cell is {masters}")


def check_pins(block, boxes, keepout):
    print("Pins")
    die = microns(block, block.getDieArea())
    rules = [
        (r"^(act_|coef_)", "west", lambda c: near_edge(c[0], die[0]) and c[1] > boxes["act_buffer"][3]),
        (r"^(obs_|clk_obs$)", "south", lambda c: near_edge(c[1], die[1]) and boxes["obs_buffer"][2] < c[0] and c[2] < boxes["profile"][0]),
        (r"^(reg_|clk_reg$)", "east", lambda c: near_edge(c[2], die[2]) and boxes["profile"][3] < c[1] and c[3] < boxes["aligned"][1]),
        (r"^clk_(core|tx|test)$", "north PLL",
         lambda c: near_edge(c[3], die[3]) and 0.0 <= keepout[0] - c[2] <= PLL_PIN_DISTANCE),
        (r"^(rst_|test_|scan_)", "north", lambda c: near_edge(c[3], die[3]) and boxes["bank1"][2] < c[0] and c[2] < keepout[0]),
    ]
    misplaced = {}
    counts = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        for pattern, edge, rule in rules:
            if re.match(pattern, name):
                counts[edge] = counts.get(edge, 0) + 1
                pins = bterm.getBPins()
                layers = [box.getTechLayer().getName() for pin in pins for box in pin.getBoxes()]
                if not pins or not rule(microns(block, bterm.getBBox())) or any(layer not in SIGNAL_LAYERS for layer in layers):
                    misplaced.setdefault(edge, []).append(name)
                break
        else:
            misplaced.setdefault("none", []).append(name)
    for edge in ("west", "south", "east", "north PLL", "north"):
        wrong = misplaced.get(edge, [])
        check(not wrong, f"{counts.get(edge, 0)} pins on the {edge} edge in their range" + (f", misplaced {wrong[:5]}" if wrong else ""))
    check("none" not in misplaced, "every port belongs to a group")
    for name in PLL_CLOCKS:
        bterm = block.findBTerm(name)
        if bterm is None:
            check(False, f"{name} exists")
            continue
        box = microns(block, bterm.getBBox())
        check(0.0 <= keepout[0] - box[2] <= PLL_PIN_DISTANCE,
              f"{name} at x {box[0]:.2f} um, {keepout[0] - box[2]:.2f} um west of the keep-out halo (at most {PLL_PIN_DISTANCE:.0f})")


def near_edge(value, edge):
    return abs(value - edge) < 1.0


def clock_root(iterm, cache):
    net = iterm.getNet()
    while net is not None:
        if net.getName() in cache:
            return cache[net.getName()]
        start = net.getName()
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            cache[start] = ports[0].getName()
            return cache[start]
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        follow = "CLK" if "gcp" in master else "A0" if "mux2" in master else "A"
        pin = inst.findITerm(follow)
        if pin is None:
            return None
        net = pin.getNet()
    return None


def scan_loads(net):
    # Follow repair buffers to the next scan input or scan output
    flops = []
    outputs = []
    pending = [net]
    while pending:
        current = pending.pop()
        outputs += [term.getName() for term in current.getBTerms() if term.getName().startswith("scan_out")]
        for term in current.getITerms():
            if term.getMTerm().getName() == "SCD":
                flops.append(term)
            elif term.isInputSignal() and term.getInst().getMaster().getName().startswith("sg13g2_buf"):
                output = term.getInst().findITerm("X")
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
    return flops, outputs


def check_chains(block):
    print("Scan chains")
    # Follow the repair buffers from scan_en to the scan enables
    stitched = []
    pending = [block.findBTerm("scan_en").getNet()]
    while pending:
        current = pending.pop()
        for term in current.getITerms():
            if term.getMTerm().getName() == "SCE":
                stitched.append(term)
            elif term.isInputSignal() and term.getInst().getMaster().getName().startswith("sg13g2_buf"):
                output = term.getInst().findITerm("X")
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
    check(bool(stitched), f"scan_en reaches {len(stitched)} scan enables")
    cache = {}
    seen = 0
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        match = re.match(r"^scan_in\[(\d+)\]$", bterm.getName())
        if not match:
            continue
        chain = match.group(1)
        net = bterm.getNet()
        length = 0
        domains = set()
        synchronizers = 0
        end = None
        while net is not None and length <= 100000:
            next_flops, outputs = scan_loads(net)
            if outputs:
                end = outputs[0]
            if not next_flops:
                break
            inst = next_flops[0].getInst()
            length += 1
            seen += 1
            domains.add(clock_root(inst.findITerm("CLK"), cache))
            synchronizers += bool(SYNCHRONIZER.search(inst.getName()))
            net = inst.findITerm("Q").getNet()
        check(end == f"scan_out[{chain}]", f"chain {chain} runs from scan_in[{chain}] to {end}")
        check(0 < length <= CHAIN_LIMIT, f"chain {chain} holds {length} flops")
        check(len(domains) == 1 and None not in domains, f"chain {chain} stays in {sorted(map(str, domains))}")
        check(synchronizers == 0, f"chain {chain} holds no synchronizer flop")
    scan_flops = sum(1 for inst in block.getInsts() if inst.getMaster().findMTerm("SCD") is not None)
    check(seen == scan_flops, f"{seen} of {scan_flops} scan flops on chains")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", action="append", required=True, help="settings files, later ones override")
    parser.add_argument("--floorplan", required=True, help="database after the floorplan stage")
    parser.add_argument("--placed", required=True, help="database after placement")
    arguments = parser.parse_args()

    try:
        check_settings(read_settings(arguments.settings))
        check_floorplan(read_block(arguments.floorplan))
        block = read_block(arguments.placed)
        keepout = check_keepout(block)
        macros = find_macros(block)
        boxes = check_macros(block, macros, keepout)
        if len(boxes) == len(MACROS):
            check_pins(block, boxes, keepout)
        check_clock_muxes(block)
        check_chains(block)
    except Exception as error:
        check(False, f"check could not run: {error!r}")

    print(f"{len(failures)} failures")
    sys.exit(1 if failures else 0)


main()
