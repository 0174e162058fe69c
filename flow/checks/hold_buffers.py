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
MODES = {"func": "Functional mode", "shift": "Scan shift mode"}
NO_PATH = "no hold path"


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


def read_paths(path, mode):
    # The session writes a header, one line a buffer and a closing count, and renames the file into place only when it is complete
    if not os.path.isfile(path):
        raise RuntimeError(f"no {mode} hold path list at {path}, so the {mode} session did not finish it")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 2 or not lines[0].startswith(f"# {mode} "):
        raise RuntimeError(f"{path} has no {mode} header and closing count")
    paths = {}
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise RuntimeError(f"{path} line {number} is not understood: {line!r}")
        name, launch, capture, slack = fields
        if name in paths:
            raise RuntimeError(f"{path} lists {name} twice")
        paths[name] = (NO_PATH, "") if slack == "none" else (launch, capture)
    if lines[-1] != f"end {len(paths)}":
        raise RuntimeError(f"{path} ends with {lines[-1]!r} instead of the count of {len(paths)} buffers")
    return lines[0][2:], paths


def table(rows, header):
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="routed database")
    parser.add_argument("--func-paths", required=True, help="hold paths written by the func session")
    parser.add_argument("--shift-paths", required=True, help="hold paths written by the shift session")
    parser.add_argument("--report", required=True, help="hand-off report to write")
    arguments = parser.parse_args()
    failures = []
    if os.path.exists(arguments.report):
        os.remove(arguments.report)

    try:
        block = read_block(arguments.db)
        scale = block.getDbUnitsPerMicron() ** 2
        print(f"hold_buffers: {arguments.db}, limit {HOLD_LIMIT:g}% of standard-cell area")

        # Sum the standard cells and the hold buffers
        cell_area = 0.0
        fillers = 0
        hold_buffers = {}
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
                hold_buffers[inst.getName()] = area(master, scale)
            elif inst.getName().startswith("hold"):
                others.append(inst.getName())
        if cell_area <= 0.0:
            raise RuntimeError("the database holds no standard cells")
        hold_area = sum(hold_buffers.values())
        share = 100.0 * hold_area / cell_area
        print(f"hold_buffers: {cell_area:.0f} um2 of standard cells, {fillers} filler cells left out")
        if others:
            print(f"hold_buffers: {len(others)} other instances named hold* are not counted, first {others[:5]}")

        # Group the buffers by the clocks of their worst hold path in each mode
        sources = {}
        groups = {}
        timed = set()
        for mode, path in (("func", arguments.func_paths), ("shift", arguments.shift_paths)):
            sources[mode], paths = read_paths(path, mode)
            missing = sorted(set(hold_buffers) - set(paths))
            unknown = sorted(set(paths) - set(hold_buffers))
            if missing:
                failures.append(f"{len(missing)} hold buffers have no {mode} entry, first {missing[:5]}")
            if unknown:
                failures.append(f"{len(unknown)} {mode} entries name no hold buffer of the database, first {unknown[:5]}")
            groups[mode] = defaultdict(lambda: [0, 0.0])
            for name, size in hold_buffers.items():
                if name not in paths:
                    continue
                key = paths[name]
                groups[mode][key][0] += 1
                groups[mode][key][1] += size
                if key[0] != NO_PATH:
                    timed.add(name)
        untimed = sorted(set(hold_buffers) - timed)
        if untimed:
            failures.append(f"{len(untimed)} hold buffers lie on no timed hold path in either mode, first {untimed[:5]}")
        if share > HOLD_LIMIT:
            failures.append(f"hold buffers take {share:.2f}% of standard-cell area, over {HOLD_LIMIT:g}%")

        # Print the tables to the log
        for mode in MODES:
            for (launch, capture), (count, size) in sorted(groups[mode].items(), key=lambda item: (-item[1][1], item[0])):
                pair = f"{launch} -> {capture}" if capture else launch
                print(f"hold_buffers {mode}: {pair:<36} {count:>6} {size:>10.1f} um2 {100.0 * size / cell_area:>7.3f}%")
        print(f"hold_buffers: total {len(hold_buffers)} buffers, {hold_area:.1f} um2, {share:.3f}% of standard-cell area")

        # Write the hand-off report
        verdict = "within" if share <= HOLD_LIMIT else "over"
        lines = [
            ".. Generated by flow/checks/hold_buffers.py in make signoff-own. Do not edit.",
            "",
            "Hold buffers",
            "============",
            "",
            f"The hold buffers are the cells that repair_timing named hold<N> in ``{arguments.db}``.",
            f"There are {len(hold_buffers):,} of them, with {hold_area:,.1f} um2, which is {share:.3f}% of the "
            f"{cell_area:,.0f} um2 of standard cells (fillers left out) and {verdict} the budget of {HOLD_LIMIT:g}%.",
            "Each buffer is counted under the startpoint and endpoint clocks of the worst hold path through its output in each mode.",
            "A clock marked (port) is the clock of an input or output delay, and a buffer that no timed hold path passes in a mode is counted on a row of its own.",
        ]
        for mode, title in MODES.items():
            rows = []
            for (launch, capture), (count, size) in sorted(groups[mode].items(), key=lambda item: (-item[1][1], item[0])):
                rows.append([launch, capture, f"{count:,}", f"{size:,.1f}", f"{100.0 * size / cell_area:.3f}%"])
            rows.append(["Total", "", f"{len(hold_buffers):,}", f"{hold_area:,.1f}", f"{share:.3f}%"])
            lines += ["", title, "-" * len(title), "", f"Hold paths of the {sources[mode]}.", ""]
            lines += table(rows, ["Launch", "Capture", "Buffers", "Area (um2)", "Share"])
        if failures:
            lines += ["", "The check failed:", ""] + [f"- {failure}" for failure in failures]
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"hold_buffers: report written to {arguments.report}")
    except Exception as error:
        failures.append(f"check could not run: {error}")

    for failure in failures[:20]:
        print(f"hold_buffers failure: {failure}")
    if len(failures) > 20:
        print(f"hold_buffers failure: {len(failures) - 20} more")
    print("hold_buffers: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


main()
