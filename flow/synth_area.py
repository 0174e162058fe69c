#!/usr/bin/env python3
# Synthesized area by unit and by cell class

import argparse
import re
import sys
from collections import defaultdict

# Flops that the floorplan leaves off the chains, and the scan flop it swaps in for the rest
SYNCHRONIZER = re.compile(r"(^|[./])(u_[^./]*sync|[^./]*synchronizer|stages)")
SCAN_SWAP = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1"}

# Cell classes, first match wins
CLASSES = [
    ("flops", re.compile(r"^sg13g2_s?df")),
    ("clock gates", re.compile(r"^sg13g2_s?lgcp")),
    ("buffers", re.compile(r"^sg13g2_(buf|dlygate)")),
    ("inverters", re.compile(r"^sg13g2_inv")),
    ("ties", re.compile(r"^sg13g2_tie")),
    ("XOR and XNOR", re.compile(r"^sg13g2_x")),
    ("muxes", re.compile(r"^sg13g2_mux")),
    ("AND-OR and OR-AND", re.compile(r"^sg13g2_[ao]\d")),
    ("NAND and NOR", re.compile(r"^sg13g2_n(and|or)")),
    ("AND and OR", re.compile(r"^sg13g2_(and|or)")),
]

INSTANCE = re.compile(r"^\s+(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s+\($")
PIN = re.compile(r"^\s+\.(\w+)\((.*)\),?$")


def read_areas(paths):
    areas = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        # Take the first area after each cell header; a memory's comes after its supply pins
        for match in re.finditer(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            area = re.compile(r"\barea\s*:\s*([\d.eE+-]+)").search(text, match.end())
            if area:
                areas[match.group(1)] = float(area.group(1))
    return areas


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Modules as lists of (master, instance, pins)."""
    modules = {}
    current = None
    instance = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("module "):
                current = clean(line.split()[1].split("(")[0])
                modules[current] = []
                continue
            if current is None:
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            if instance is not None:
                if line.strip() == ");":
                    modules[current].append(instance)
                    instance = None
                    continue
                pin = PIN.match(line)
                if not pin:
                    raise ValueError(f"{path}:{number}: unparsed pin line: {line.strip()}")
                instance[2][pin.group(1)] = pin.group(2).strip()
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "reg"):
                instance = (clean(match.group(1)), clean(match.group(2)), {})
            elif line.endswith("("):
                raise ValueError(f"{path}:{number}: unparsed instance line: {line.strip()}")
    if not modules:
        raise ValueError(f"{path}: no module found")
    return modules


def classify(master, areas):
    for name, pattern in CLASSES:
        if pattern.match(master):
            return name
    if master.startswith("RM_IHPSG13"):
        return "macros"
    if master.startswith("sg13g2_"):
        return "other logic"
    raise ValueError(f"no class for cell {master}")


def flatten(modules, top, areas):
    """Every leaf cell as (path, master, pins, type of the module that holds it)."""
    cells = []

    def walk(module, prefix):
        for master, name, pins in modules[module]:
            path = prefix + name
            if master in modules:
                walk(master, path + ".")
            elif master in areas:
                cells.append((path, master, pins, module.split("$")[0]))
            else:
                raise ValueError(f"cell {master} of {path} has no Liberty area")

    walk(top, "")
    return cells


def unit_of(path, depth):
    """Instance path of the unit, down to depth unit instances; clock gates and generate scopes go to their parent.

    A flat netlist names only its flops this way."""
    parts = re.split(r"\.(?![^\[]*\])", path)[:-1]
    kept = []
    pending = []
    units = 0
    for part in parts:
        if units == depth or part.endswith("_gate") or part == "u_multiplier":
            break
        if part.startswith("u_"):
            kept += pending + [part]
            pending = []
            units += 1
        else:
            pending.append(part)
    return ".".join(kept) if kept else "(top level)"


def table(title, rows, total, core):
    print()
    print(title)
    print(f"  {'':44s}{'cells':>9s}{'area um2':>13s}{'share':>8s}{'points':>8s}")
    for name, count, area in rows:
        print(f"  {name:44s}{count:9d}{area:13.0f}{100 * area / total:7.1f}%{100 * area / core:8.2f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="nahanni_dpd")
    parser.add_argument("--core", type=float, required=True, help="core area less the keep-out, um2")
    parser.add_argument("--depth", type=int, default=2, help="levels of instance path that name a unit")
    parser.add_argument("--hierarchical", action="store_true")
    parser.add_argument("--total", nargs="*", default=[], help="instance paths to sum, with everything below them")
    arguments = parser.parse_args()
    if arguments.total and not arguments.hierarchical:
        print("FAIL --total needs a hierarchical netlist, because a flat one names only its flops by unit")
        return 1

    print(f"reading {len(arguments.liberty)} Liberty files", flush=True)
    areas = read_areas(arguments.liberty)
    for master in list(SCAN_SWAP.values()) + ["sg13g2_dfrbpq_1", "sg13g2_tiehi", "sg13g2_tielo"]:
        if master not in areas:
            print(f"FAIL no Liberty area for {master}")
            return 1
    print(f"reading {arguments.netlist}", flush=True)
    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        print(f"FAIL no module {arguments.top} in the netlist")
        return 1
    cells = flatten(modules, arguments.top, areas)
    print(f"{len(cells)} leaf cells in {len(modules)} modules", flush=True)

    # Sum by class
    by_class = defaultdict(lambda: [0, 0.0])
    for path, master, *_ in cells:
        entry = by_class[classify(master, areas)]
        entry[0] += 1
        entry[1] += areas[master]
    macros = by_class.pop("macros", [0, 0.0])
    standard = sum(area for _, area in by_class.values())
    buffers = by_class["buffers"][1]

    # Swap every flop but the synchronizers for its scan flop, as the floorplan does
    swapped = [path for path, master, *_ in cells if master in SCAN_SWAP and not SYNCHRONIZER.search(path)]
    swap_area = sum(areas[SCAN_SWAP[master]] - areas[master]
                    for path, master, *_ in cells if master in SCAN_SWAP and not SYNCHRONIZER.search(path))
    floorplan = standard - buffers + swap_area
    core = arguments.core

    print()
    print(f"standard cells as synthesized   {standard:12.0f} um2")
    print(f"  less buffers                  {-buffers:12.0f} um2 (removed at the floorplan)")
    print(f"  scan swap of {len(swapped):6d} flops     {swap_area:12.0f} um2")
    print(f"standard cells at the floorplan {floorplan:12.0f} um2")
    print(f"macros                          {macros[1]:12.0f} um2 in {macros[0]} instances")
    print(f"utilization at the floorplan    {100 * (floorplan + macros[1]) / core:12.2f}% "
          f"(core less keep-out {core:.0f} um2)")

    rows = sorted(((name, count, area) for name, (count, area) in by_class.items()), key=lambda row: -row[2])
    table("Standard cells by class, as synthesized (points of utilization over the core less keep-out)",
          rows, standard, core)
    placed = {name: 0.0 if name == "buffers" else area for name, _, area in rows}
    placed["flops"] += swap_area
    rows = sorted(((name, count, placed[name]) for name, count, _ in rows), key=lambda row: -row[2])
    table("Standard cells by class at the floorplan (buffers removed, scan swap)", rows, floorplan, core)

    # Sum by unit
    by_unit = defaultdict(lambda: [0, 0.0, 0.0])
    for path, master, *_ in cells:
        if classify(master, areas) in ("macros",):
            continue
        entry = by_unit[unit_of(path, arguments.depth)]
        entry[0] += 1
        entry[1] += areas[master]
        if classify(master, areas) != "buffers":
            entry[2] += areas[master] + (areas[SCAN_SWAP[master]] - areas[master]
                                         if master in SCAN_SWAP and not SYNCHRONIZER.search(path) else 0.0)
    rows = sorted(((name, count, area) for name, (count, area, _) in by_unit.items()), key=lambda row: -row[2])
    if arguments.hierarchical:
        table("Standard cells by unit, as synthesized", rows, standard, core)
        rows = sorted(((name, count, fp) for name, (count, _, fp) in by_unit.items()), key=lambda row: -row[2])
        table("Standard cells by unit at the floorplan (buffers removed, scan swap)", rows, floorplan, core)

    # Sum by module type
    if arguments.hierarchical:
        by_type = defaultdict(lambda: [0, 0.0])
        for path, master, _, module in cells:
            if classify(master, areas) == "macros":
                continue
            entry = by_type[module]
            entry[0] += 1
            entry[1] += areas[master]
        rows = sorted(((name, count, area) for name, (count, area) in by_type.items()), key=lambda row: -row[2])
        table("Standard cells by the module that holds them, as synthesized", rows, standard, core)

    # Sum the named subtrees
    for prefix in arguments.total:
        inside = [(path, master) for path, master, *_ in cells
                  if path.startswith(prefix + ".") and classify(master, areas) != "macros"]
        if not inside:
            print(f"FAIL no cell under {prefix}")
            return 1
        synthesized = sum(areas[master] for _, master in inside)
        placed = sum(areas[SCAN_SWAP[master]] if master in SCAN_SWAP and not SYNCHRONIZER.search(path) else areas[master]
                     for path, master in inside if classify(master, areas) != "buffers")
        print()
        print(f"{prefix}: {len(inside)} cells, {synthesized:.0f} um2 as synthesized, {placed:.0f} um2 at the floorplan")

    # Flops by unit, from their instance names
    flops = defaultdict(lambda: [0, 0.0])
    for path, master, *_ in cells:
        if classify(master, areas) == "flops":
            entry = flops[unit_of(path, arguments.depth)]
            entry[0] += 1
            scan = master in SCAN_SWAP and not SYNCHRONIZER.search(path)
            entry[1] += areas[SCAN_SWAP[master]] if scan else areas[master]
    rows = sorted(((name, count, area) for name, (count, area) in flops.items()), key=lambda row: -row[2])
    table("Flops by unit, as scan flops", rows, floorplan, core)

    # Find flops whose reset is tied high and flops that repeat another
    tie_nets = set()
    for path, master, pins, _ in cells:
        if master == "sg13g2_tiehi":
            tie_nets.add(pins.get("L_HI"))
    tied = [path for path, master, pins, _ in cells
            if classify(master, areas) == "flops" and (pins.get("RESET_B") in tie_nets or pins.get("RESET_B") == "1'h1")]
    groups = defaultdict(list)
    for path, master, pins, _ in cells:
        if classify(master, areas) == "flops":
            groups[(master, pins.get("D"), pins.get("CLK"), pins.get("RESET_B"))].append(path)
    repeated = [paths for paths in groups.values() if len(paths) > 1]
    extra = sum(len(paths) - 1 for paths in repeated)
    print()
    print(f"flops with RESET_B tied high      {len(tied):6d}")
    print(f"flops repeating another's D, clock and reset {extra:6d} in {len(repeated)} groups "
          f"({extra * areas['sg13g2_sdfrbpq_1']:.0f} um2 as scan flops)")
    for paths in sorted(repeated, key=len, reverse=True)[:12]:
        print(f"  {len(paths):3d}  {paths[0]}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
