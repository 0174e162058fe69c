"""Hand-off SDC with written reasons"""

import argparse
import re
import sys

EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
              "set_case_analysis", "set_disable_timing", "set_clock_groups")
POINT_OPTIONS = ("-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
                 "-rise_through", "-fall_through")
VALUE_OPTIONS = ("-group", "-name")


def tokens(command):
    """Split a Tcl command into words, keeping bracketed and braced words whole."""
    words, word, depth = [], "", 0
    for char in command:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def object_names(word):
    names = []
    for match in re.finditer(r"get_\w+(?:\s+-\S+)*\s+(\{[^}]*\}|[^\]\s]+)", word):
        names.extend(match.group(1).strip("{}").split())
    if not names:
        names = word.strip("{}").split()
    return frozenset(names)


def parse(command):
    """The command, its flags, values and the names at each point of an exception."""
    words = tokens(command)
    name, flags, values, points = words[0], set(), [], {}
    index = 1
    while index < len(words):
        word = words[index]
        if word in POINT_OPTIONS or word in VALUE_OPTIONS:
            points.setdefault(word, set()).update(object_names(words[index + 1]))
            index += 2
            continue
        if word.startswith("-") and not re.fullmatch(r"-?[\d.]+", word):
            flags.add(word)
        elif name == "set_case_analysis" or name == "set_disable_timing":
            values.append(" ".join(sorted(object_names(word))) if "[" in word else word)
        else:
            try:
                values.append(f"{float(word):g}")
            except ValueError:
                sys.exit(f"views_sdc_reasons: FAIL, cannot read '{word}' in: {command}")
        index += 1
    return name, frozenset(flags), tuple(values), {key: frozenset(value) for key, value in points.items()}


def same_exception(original, written):
    if original[:2] != written[:2]:
        return False
    if original[0] == "set_case_analysis":
        return original[2][0] == written[2][0] and set(original[2][1].split()) & set(written[2][1].split())
    if original[2] != written[2] or set(original[3]) != set(written[3]):
        return False
    return all(original[3][key] & written[3][key] for key in original[3])


def original_exceptions(paths):
    """Each exception of the constraint files with the comment lines at the head of its paragraph."""
    found = []
    for path in paths:
        with open(path) as source:
            lines = source.read().splitlines()
        comments = []
        in_commands = False
        for line in lines:
            text = line.strip()
            if not text:
                comments, in_commands = [], False
            elif text.startswith("#"):
                if in_commands:
                    comments, in_commands = [], False
                comments.append(text)
            else:
                in_commands = True
                if text.split()[0] in EXCEPTIONS:
                    if not comments:
                        sys.exit(f"views_sdc_reasons: FAIL, {path} gives no reason for: {text}")
                    found.append((parse(text), comments, text))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--written", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("constraints", nargs="+")
    args = parser.parse_args()

    originals = original_exceptions(args.constraints)
    used = set()
    body = []
    failures = 0
    exceptions = 0
    with open(args.written) as written:
        raw_lines = written.read().splitlines()

    # Rejoin continuation lines, so that every command is matched whole
    commands, pending = [], []
    for line in raw_lines:
        pending.append(line)
        if not line.endswith("\\"):
            commands.append(pending)
            pending = []

    for lines in commands:
        joined = " ".join(line.rstrip("\\").strip() for line in lines)
        if not joined.startswith("#") and joined.split()[:1] and joined.split()[0] in EXCEPTIONS:
            exceptions += 1
            written_exception = parse(joined)
            reasons = []
            for index, (original, comments, text) in enumerate(originals):
                if same_exception(original, written_exception):
                    used.add(index)
                    for comment in comments:
                        if comment not in reasons:
                            reasons.append(comment)
            if not reasons:
                print(f"views_sdc_reasons: no written reason matches: {joined}")
                failures += 1
            body.append("")
            body.extend(reasons)
        elif joined.startswith("#"):
            continue
        body.extend(lines)

    for index, (original, comments, text) in enumerate(originals):
        if index not in used:
            print(f"views_sdc_reasons: the written SDC has nothing for: {text}")
            failures += 1

    if failures or exceptions == 0:
        print(f"views_sdc_reasons: {args.mode} FAIL, {failures} of {exceptions} exceptions unmatched")
        sys.exit(1)

    header = [
        f"# Nahanni-DPD constraints, {args.mode} mode",
        f"# Generated by flow/scripts/views_sdc.tcl and flow/scripts/views_sdc_reasons.py from {' '.join(args.constraints)}",
        "# as timed on the final database (make views), with every value resolved; do not edit.",
        "# Port budgets count from the clock at the register named by -reference_pin, the one nearest the mean insertion delay.",
        "",
    ]
    with open(args.output, "w") as output:
        output.write("\n".join(header + body) + "\n")
    print(f"views_sdc_reasons: {args.mode} PASS, {exceptions} exceptions, each with its reason, for all {len(originals)} exceptions of the constraint files")


if __name__ == "__main__":
    main()
