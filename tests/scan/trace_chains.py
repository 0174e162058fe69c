#!/usr/bin/env python3
"""Scan chain trace of a gate-level netlist."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty  # noqa: E402
import netlist as verilog  # noqa: E402
from make_cell_models import evaluate, parse_function  # noqa: E402

# Same pattern as the floorplan's scan replacement
SYNCHRONIZER = re.compile(r'(^|[./])(u_[^./]*sync|[^./]*synchronizer|stages)')
RESET_SYNCHRONIZER = re.compile(r'^u_clocks\.u_[a-z]+_reset\.')
REPORT_LINE = re.compile(r'^chain (\d+) (\S+) (\d+) flops, first (\S+), last (\S+)$')


class Cell:
    def __init__(self, group):
        self.name = group.name()
        self.directions = {}
        self.functions = {}
        for pin in group.children('pin') + group.children('bus'):
            self.directions[pin.name()] = pin.get('direction')
            if pin.get('function'):
                self.functions[pin.name()] = pin.get('function').replace(' ', '')
        self.sequential = any(child.kind in ('ff', 'latch', 'statetable') for child in group.groups)
        self.states = {}
        for child in group.children('ff') + group.children('latch'):
            self.states[child.args[0]] = 0
            self.states[child.args[1]] = 1
        self.scan = 'SCD' in self.directions and self.sequential
        self.macro = bool(group.children('bus'))

        # A buffer or an inverter passes its one input straight on
        inputs = [pin for pin, direction in self.directions.items() if direction == 'input']
        outputs = [pin for pin, direction in self.directions.items() if direction == 'output']
        self.follower = None
        if not self.sequential and len(inputs) == 1 and len(outputs) == 1 and outputs[0] in self.functions:
            tree = parse_function(self.functions[outputs[0]])
            table = [evaluate(tree, {inputs[0]: value}) for value in (0, 1)]
            if table == [0, 1]:
                self.follower = (inputs[0], outputs[0], 0)
            elif table == [1, 0]:
                self.follower = (inputs[0], outputs[0], 1)

    def direction(self, pin):
        return self.directions.get(pin)


class Graph:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.parent = {}
        for left, right in design.aliases:
            self.join(left, right)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for port, (direction, _) in design.ports.items():
            for bit in design.port_bits(port):
                if direction == 'input':
                    self.drivers[self.find(bit)].append(('port', bit))
                else:
                    self.loads[self.find(bit)].append(('port', bit))
        for name, (master, pins) in design.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise SystemExit(f'scan trace: no Liberty cell for {master} ({name})')
            for pin, bits in pins.items():
                for bit in bits:
                    if cell.direction(pin) == 'output':
                        self.drivers[self.find(bit)].append((name, pin))
                    else:
                        self.loads[self.find(bit)].append((name, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def join(self, left, right):
        self.parent[self.find(left)] = self.find(right)

    def pin_net(self, instance, pin):
        bits = self.design.instances[instance][1].get(pin)
        return self.find(bits[0]) if bits else None

    def master(self, instance):
        return self.cells[self.design.instances[instance][0]]

    def scan_loads(self, net, parity):
        """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
        found = []
        pending = [(net, parity, 0)]
        seen = set()
        while pending:
            current, polarity, depth = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads[current]:
                if instance == 'port':
                    if pin.startswith('scan_out['):
                        found.append(('port', pin, polarity, depth))
                    continue
                cell = self.master(instance)
                if cell.scan and pin == 'SCD':
                    found.append(('flop', instance, polarity, depth))
                elif cell.follower and pin == cell.follower[0]:
                    output = self.pin_net(instance, cell.follower[1])
                    if output is not None:
                        pending.append((output, polarity ^ cell.follower[2], depth + 1))
        return found

    def source(self, net):
        """Port that drives a net through buffers and inverters, with the polarity."""
        polarity = 0
        for _ in range(1000):
            drivers = self.drivers[net]
            if len(drivers) != 1:
                return None, polarity
            instance, pin = drivers[0]
            if instance == 'port':
                return pin, polarity
            cell = self.master(instance)
            if not cell.follower:
                return instance, polarity
            net = self.pin_net(instance, cell.follower[0])
            polarity ^= cell.follower[2]
        return None, polarity


def trace(graph, chain):
    """Follow chain k from scan_in[k] to its end, counting the buffers and inverters on the way."""
    net = graph.find(f'scan_in[{chain}]')
    polarity = 0
    buffers = 0
    members = []
    visited = set()
    problems = []
    while True:
        found = graph.scan_loads(net, polarity)
        if len(found) != 1:
            where = members[-1] if members else f'scan_in[{chain}]'
            if not found:
                problems.append(f'broken after {verilog.plain_name(where)}')
            else:
                names = ', '.join(verilog.plain_name(load[1]) for load in found[:4])
                problems.append(f'{len(found)} scan loads after {verilog.plain_name(where)}: {names}')
            return members, None, polarity, buffers, problems
        kind, name, polarity, depth = found[0]
        buffers += depth
        if kind == 'port':
            return members, name, polarity, buffers, problems
        if name in visited:
            problems.append(f'loops back to {verilog.plain_name(name)}')
            return members, None, polarity, buffers, problems
        visited.add(name)
        members.append(name)

        # Continue from the flop output, through an inverting output if that is the one used
        cell = graph.master(name)
        outputs = [(pin, cell.states.get(function, 0)) for pin, function in cell.functions.items()
                   if function in cell.states and graph.pin_net(name, pin) is not None]
        net = None
        for pin, inverted in outputs:
            if graph.scan_loads(graph.pin_net(name, pin), polarity ^ inverted):
                net = graph.pin_net(name, pin)
                polarity ^= inverted
                break
        if net is None:
            problems.append(f'broken after {verilog.plain_name(name)}')
            return members, None, polarity, buffers, problems


def read_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        match = REPORT_LINE.match(line.strip())
        if match:
            chains[int(match.group(1))] = {
                'clock': match.group(2),
                'length': int(match.group(3)),
                'first': verilog.plain_name(match.group(4)),
                'last': verilog.plain_name(match.group(5)),
            }
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--report', help='chain report of the layout flow')
    parser.add_argument('--chains', type=int, default=16)
    parser.add_argument('--lengths', required=True, help='chain lengths for the testbench, one hex word a line')
    parser.add_argument('--listing', required=True, help='flops of every chain in shift order')
    arguments = parser.parse_args()

    # Read the cells and the netlist
    cells = {}
    for path in arguments.liberty:
        for group, _ in liberty.cells(liberty.read(path)):
            cells[group.name()] = Cell(group)
    print(f'scan trace: reading {arguments.netlist}')
    design = verilog.read(arguments.netlist)
    graph = Graph(design, cells)
    print(f'scan trace: {len(design.instances)} instances')

    report = {}
    if arguments.report:
        if not Path(arguments.report).is_file():
            print(f'scan trace: FAIL, chain report {arguments.report} not found')
        else:
            report = read_report(arguments.report)
            print(f'scan trace: {len(report)} chains in {arguments.report}')

    scan_flops = {name for name, (master, _) in design.instances.items() if cells[master].scan}
    plain_flops = {name for name, (master, _) in design.instances.items()
                   if cells[master].sequential and not cells[master].scan and cells[master].states}
    failures = 0 if (report or not arguments.report) else 1
    owner = {}
    lengths = []
    path_cells = 0

    # Trace every chain and compare it with the layout's report
    with open(arguments.listing, 'w') as listing:
        for chain in range(arguments.chains):
            members, end, polarity, buffers, problems = trace(graph, chain)
            path_cells += buffers
            if end is not None and end != f'scan_out[{chain}]':
                problems.append(f'ends at {end}')
            if polarity:
                problems.append('inverts the data between scan_in and scan_out')
            for name in members:
                if name in owner:
                    problems.append(f'{verilog.plain_name(name)} is also on chain {owner[name]}')
                owner.setdefault(name, chain)
                if SYNCHRONIZER.search(verilog.plain_name(name)):
                    problems.append(f'synchronizer {verilog.plain_name(name)} is on the chain')
                enable, inverted = graph.source(graph.pin_net(name, 'SCE'))
                if enable != 'scan_en' or inverted:
                    problems.append(f'SCE of {verilog.plain_name(name)} is not driven by scan_en')
            expected = report.get(chain)
            if arguments.report and expected is None:
                problems.append('missing from the chain report')
            elif expected:
                if expected['length'] != len(members):
                    problems.append(f"{len(members)} flops traced, {expected['length']} in the chain report")
                if members and expected['first'] != verilog.plain_name(members[0]):
                    problems.append(f"first flop {verilog.plain_name(members[0])}, report has {expected['first']}")
                if members and expected['last'] != verilog.plain_name(members[-1]):
                    problems.append(f"last flop {verilog.plain_name(members[-1])}, report has {expected['last']}")

            # Give the testbench the traced length of a complete chain, else the intended one
            length = len(members)
            if end != f'scan_out[{chain}]' and expected:
                length = expected['length']
            lengths.append(length)

            status = 'FAIL' if problems else 'PASS'
            failures += bool(problems)
            first = verilog.plain_name(members[0]) if members else '-'
            last = verilog.plain_name(members[-1]) if members else '-'
            print(f'scan trace: chain {chain:2d} {len(members):4d} flops, first {first}, last {last} {status}')
            for problem in problems[:10]:
                print(f'scan trace:   {problem}')
            for position, name in enumerate(members):
                listing.write(f'{chain} {position} {verilog.plain_name(name)}\n')

    Path(arguments.lengths).write_text(''.join(f'{length:x}\n' for length in lengths))

    # Check that every scan flop is on exactly one chain
    orphans = sorted(scan_flops - set(owner))
    print(f'scan trace: {len(owner)} of {len(scan_flops)} scan flops on the chains, {len(orphans)} off them '
          f"{'FAIL' if orphans else 'PASS'}")
    for name in orphans[:10]:
        print(f'scan trace:   off every chain: {verilog.plain_name(name)}')
    failures += bool(orphans)

    # Check that the reset synchronizers and every other synchronizer stay plain flops
    synchronizers = sorted(name for name in design.instances if cells[design.instances[name][0]].states
                           and SYNCHRONIZER.search(verilog.plain_name(name)))
    resets = [name for name in synchronizers if RESET_SYNCHRONIZER.search(verilog.plain_name(name))]
    scanned = [name for name in synchronizers if name in scan_flops]
    status = 'FAIL' if scanned or len(resets) != 8 else 'PASS'
    print(f'scan trace: {len(synchronizers)} synchronizer flops ({len(resets)} in the reset synchronizers), '
          f'{len(scanned)} with a scan input, {len(plain_flops)} plain flops in all {status}')
    for name in scanned[:10]:
        print(f'scan trace:   synchronizer with a scan input: {verilog.plain_name(name)}')
    failures += status == 'FAIL'

    # Check that no macro output feeds a scan input
    macro_fed = 0
    for name in scan_flops:
        driver, _ = graph.source(graph.pin_net(name, 'SCD'))
        if driver in design.instances and graph.master(driver).macro:
            macro_fed += 1
    print(f"scan trace: {macro_fed} scan inputs fed by a memory macro {'FAIL' if macro_fed else 'PASS'}")
    failures += bool(macro_fed)

    print(f'scan trace: {path_cells} buffers and inverters on the scan paths')
    longest = max(lengths) if lengths else 0
    print(f'scan trace: longest chain {longest} flops')
    print(f"scan trace: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
