#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# flat_table.sh
# Port budget table from flat timing sessions
# -----------------------------------------------------------------------------
# Usage: scripts/checks/flat_table.sh --out FILE [--run TEXT] PORT_SLACK_FILE...
# Each input line is written by flat_timing.tcl:
#   LEVEL GROUP MODE CORNER CHECK PINS BUDGET_PS SLACK_PS PATTERN...
set -u
out=""
run=""
while [ $# -gt 0 ]; do
    case "$1" in
        --out) out=$2; shift ;;
        --run) run=$2; shift ;;
        -*)    echo "FAIL  port budget table: unknown option $1"; exit 2 ;;
        *)     break ;;
    esac
    shift
done
[ -n "$out" ] || { echo "FAIL  port budget table: no --out file"; exit 2; }
rm -f "$out"

python3 - "$out" "$run" "$@" <<'PYTHON'
import os
import re
import sys
import textwrap

out, run, files = sys.argv[1], sys.argv[2], sys.argv[3:]
number = r"[+-]?\d+(\.\d+)?"
line_pattern = re.compile(
    r"(?P<level>slice|top)\s+(?P<group>\w+)\s+(?P<mode>\w+)\s+(?P<corner>\w+)\s+"
    r"(?P<check>setup|hold)\s+(?P<pins>\d+)\s+"
    rf"(?P<budget>none|{number}|{number}\.\.{number})\s+(?P<slack>none|{number})\s+(?P<patterns>\S.*)$"
)


def fail(reason):
    print(f"FAIL  port budget table: {reason}")
    sys.exit(2)


# Lines of every session
if not files:
    fail("no session file given")
rows = {}
groups = {}
sessions = set()
for name in files:
    try:
        with open(name) as file:
            lines = [line.rstrip("\n") for line in file]
    except OSError as error:
        fail(f"{name} cannot be read ({error.strerror})")
    if not [line for line in lines if line.strip()]:
        fail(f"no port group in {name}")
    for index, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = line_pattern.fullmatch(line.strip())
        if not match:
            fail(f"{name} line {index} not understood: {line.strip()}")
        fields = match.groupdict()
        key = (fields["level"], fields["group"])
        scene = (fields["mode"], fields["corner"])
        if int(fields["pins"]) == 0:
            fail(f"{fields['level']} group {fields['group']} has no pins in {' '.join(scene)}")
        if (key, scene, fields["check"]) in rows:
            fail(f"{name} line {index} repeats {fields['group']} {fields['check']} in {' '.join(scene)}")
        rows[(key, scene, fields["check"])] = fields
        sessions.add(scene)
        first = groups.setdefault(key, fields)
        for field in ("pins", "patterns"):
            if fields[field] != first[field]:
                fail(f"{fields['group']} has {field} '{fields[field]}' in {' '.join(scene)}, '{first[field]}' elsewhere")

# Every session must report every group, both checks
for key in groups:
    for scene in sorted(sessions):
        for check in ("setup", "hold"):
            if (key, scene, check) not in rows:
                fail(f"{key[0]} group {key[1]} has no {check} line in {' '.join(scene)}")

modes = [mode for mode in ("func", "shift") if any(scene[0] == mode for scene in sessions)]
modes += sorted({scene[0] for scene in sessions} - set(modes))


def slack(key, mode, corner, check):
    fields = rows.get((key, (mode, corner), check))
    if fields is None:
        return "not run"
    if fields["slack"] == "none":
        return "no path"
    return f"{float(fields['slack']):+.1f}"


def budget(key, mode):
    values = {rows[(key, scene, check)]["budget"]
              for scene in sessions if scene[0] == mode for check in ("setup", "hold")}
    if len(values) > 1:
        fail(f"{key[1]} has budgets {', '.join(sorted(values))} in {mode}")
    value = values.pop()
    if value == "none" or ".." in value:
        return value.replace("..", " to ")
    return f"{float(value):g}"


# Table
header = ["Level", "Group", "Pins"]
spans = [("Port group", 0, 3)]
for mode in modes:
    spans.append((mode, len(header), 3))
    header += ["Budget", "Setup SS", "Hold FF"]
header += ["Judged", "Ports"]
body = []
for key, first in groups.items():
    row = [key[0], key[1], first["pins"]]
    for mode in modes:
        row += [budget(key, mode), slack(key, mode, "SS", "setup"), slack(key, mode, "FF", "hold")]
    row += ["yes" if key[0] == "slice" else "no", first["patterns"]]
    body.append(row)

widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
for label, start, count in spans:
    covered = sum(widths[start:start + count]) + 2 * (count - 1)
    if len(label) > covered:
        widths[start + count - 1] += len(label) - covered


def line(cells):
    return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()


# Mode names span their three columns. The first column must not be blank in
# a header row, or the row would continue the one above.
def span_line(fill):
    cells = []
    column = 0
    while column < len(header):
        span = next((span for span in spans if span[1] == column), None)
        if span is None:
            cells.append(fill("", widths[column]))
            column += 1
            continue
        label, start, count = span
        width = sum(widths[start:start + count]) + 2 * (count - 1)
        cells.append(fill(label, width))
        column += count
    return "  ".join(cells).rstrip()


rule = line(["=" * width for width in widths])

source = run if run else "a run that was not named"
intro = (f"The budget of each port group is listed below beside the flat slack through its pins, "
         f"setup at SS and hold at FF in each mode, from {source}. Budgets and slack are in ps. "
         "Slice groups are judged by the flat timing check, and top groups are reported only. "
         "The SRAMs have a typical view only, derated by 10%, so the slack of a path through an "
         "SRAM is an estimate.")
text = [
    ".. " + "-" * 76,
    ".. " + os.path.basename(out),
    ".. Written by scripts/checks/flat_timing.sh",
    ".. " + "-" * 76,
    "",
    *textwrap.wrap(intro, 79),
    "",
    rule,
    span_line(lambda label, width: label.ljust(width)),
    span_line(lambda label, width: "-" * width),
    line(header),
    rule,
]
text += [line(row) for row in body]
text += [rule, ""]
with open(out, "w") as file:
    file.write("\n".join(text))
print(f"{'info':<4}  {'port_budget_table':<40} {f'{len(body)} groups':>14}  {out}")
PYTHON
