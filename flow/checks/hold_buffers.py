# Hold buffer area check

import argparse
import os
import re
import sys
from collections import defaultdict

import odb

# repair_timing names every buffer it adds for hold hold<N>
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_LIMIT = float(os.environ.get("HOLD_AREA_LIMIT") or 8.0)

sys.setrecursionlimit(100000)


def read_block(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"no database at {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return db.getChip().getBlock()


def area(master, scale):
    return master.getWidth() * master.getHeight() / scale


def clock_pin(inst, data_pin=None):
    master = inst.getMaster()
    if master.isBlock():
        # A memory port's clock shares its prefix (A_DIN with A_CLK, A_BIST_DIN with A_BIST_CLK)
        if data_pin is None:
            return None
        parts = data_pin.split("_")
        for length in range(len(parts) - 1, 0, -1):
            pin = inst.findITerm("_".join(parts[:length]) + "_CLK")
            if pin is not None:
                return pin
        return None
    for name in ("CLK", "GATE", "GATE_N"):
        pin = inst.findITerm(name)
        if pin is not None:
            return pin
    return None


def sequential(inst):
    master = inst.getMaster()
    return master.isBlock() or any(master.findMTerm(name) is not None for name in ("CLK", "GATE", "GATE_N"))


def clock_root(iterm, cache):
    # Follow the clock back to its port, through buffers, gates and the functional side of each mux
    net = iterm.getNet() if iterm is not None else None
    visited = []
    root = None
    while net is not None:
        if net.getName() in cache:
            root = cache[net.getName()]
            break
        visited.append(net.getName())
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            root = ports[0].getName()
            break
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            break
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        follow = "CLK" if "gcp" in master else "A0" if "mux2" in master else "A"
        pin = inst.findITerm(follow)
        net = pin.getNet() if pin is not None else None
    for name in visited:
        cache[name] = root
    return root


class Tracer:
    def __init__(self):
        self.roots = {}
        self.launch_memo = {}
        self.capture_memo = {}

    def clock_of(self, inst, data_pin=None):
        root = clock_root(clock_pin(inst, data_pin), self.roots)
        return root if root is not None else f"unclocked {inst.getName()}"

    def launch(self, net):
        # Clocks of the registers and ports that drive a net, through buffers and logic
        name = net.getName()
        if name in self.launch_memo:
            return self.launch_memo[name]
        self.launch_memo[name] = set()
        found = set()
        if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            found.add("input port")
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if sequential(inst):
                found.add(self.clock_of(inst, iterm.getMTerm().getName()))
                continue
            inputs = [term for term in inst.getITerms() if term.isInputSignal() and term.getNet() is not None]
            if not inputs:
                found.add("constant")
            for term in inputs:
                found |= self.launch(term.getNet())
        self.launch_memo[name] = found
        return found

    def capture(self, net):
        # Clocks of the registers and ports that a net reaches, through buffers and logic
        name = net.getName()
        if name in self.capture_memo:
            return self.capture_memo[name]
        self.capture_memo[name] = set()
        found = set()
        if any(bterm.getIoType() == "OUTPUT" for bterm in net.getBTerms()):
            found.add("output port")
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if sequential(inst):
                found.add(self.clock_of(inst, iterm.getMTerm().getName()))
                continue
            for term in inst.getITerms():
                if term.isOutputSignal() and term.getNet() is not None:
                    found |= self.capture(term.getNet())
        self.capture_memo[name] = found
        return found


def label(clocks):
    return "+".join(sorted(clocks)) if clocks else "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="routed database")
    arguments = parser.parse_args()
    failures = []

    try:
        block = read_block(arguments.db)
        scale = block.getDbUnitsPerMicron() ** 2
        print(f"hold_buffers: {arguments.db}, limit {HOLD_LIMIT:g}% of standard-cell area")

        # Sum the standard cells and the hold buffers
        cell_area = 0.0
        fillers = 0
        hold_buffers = []
        others = []
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock():
                continue
            if master.getType() == "CORE_SPACER":
                fillers += 1
                continue
            cell_area += area(master, scale)
            if HOLD_NAME.match(inst.getName()):
                hold_buffers.append(inst)
            elif inst.getName().startswith("hold"):
                others.append(inst.getName())
        if cell_area <= 0.0:
            raise RuntimeError("the database holds no standard cells")
        print(f"hold_buffers: {cell_area:.0f} um2 of standard cells, {fillers} filler cells left out")
        if others:
            print(f"hold_buffers: {len(others)} other instances named hold* are not counted, first {others[:5]}")

        # Trace each buffer to its launching and capturing clocks
        tracer = Tracer()
        pairs = defaultdict(lambda: [0, 0.0])
        hold_area = 0.0
        for inst in hold_buffers:
            size = area(inst.getMaster(), scale)
            hold_area += size
            inputs = [term for term in inst.getITerms() if term.isInputSignal() and term.getNet() is not None]
            outputs = [term for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]
            launch = set().union(*(tracer.launch(term.getNet()) for term in inputs)) if inputs else set()
            capture = set().union(*(tracer.capture(term.getNet()) for term in outputs)) if outputs else set()
            key = f"{label(launch)} -> {label(capture)}"
            pairs[key][0] += 1
            pairs[key][1] += size
            if not launch or not capture:
                failures.append(f"{inst.getName()} has no register on one side ({key})")

        # Print the table by launch and capture
        print(f"hold_buffers: {'launch -> capture':<40} {'buffers':>8} {'um2':>10} {'% of cells':>10}")
        for key, (count, size) in sorted(pairs.items(), key=lambda item: -item[1][1]):
            print(f"hold_buffers: {key:<40} {count:>8} {size:>10.1f} {100.0 * size / cell_area:>10.3f}")
        share = 100.0 * hold_area / cell_area
        print(f"hold_buffers: {'total':<40} {len(hold_buffers):>8} {hold_area:>10.1f} {share:>10.3f}")
        if share > HOLD_LIMIT:
            failures.append(f"hold buffers take {share:.2f}% of standard-cell area, over {HOLD_LIMIT:g}%")
    except Exception as error:
        failures.append(f"check could not run: {error}")

    for failure in failures[:20]:
        print(f"hold_buffers failure: {failure}")
    if len(failures) > 20:
        print(f"hold_buffers failure: {len(failures) - 20} more")
    print("hold_buffers: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


main()
