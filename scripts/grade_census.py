#!/usr/bin/env python3
# ==============================================================================
# grade_census.py
# Path classes and worst paths from grade_census.tcl
# ==============================================================================

"""Usage: grade_census.py PREFIX... --out FILE.rst

Each PREFIX names the output of one scripts/grade_census.tcl session
(PREFIX.summary, .paths, .setup.rpt). The first prefix is the one whose paths
are split by class and unit and whose worst paths are listed.
"""

import argparse
import re
import sys
from collections import defaultdict

SRAM = "RM_IHPSG13_1P_64x64_c2_bm_bist"
SRAM_UNITS = ("u_x0", "u_x1", "u_y0", "u_y1", "u_tc0", "u_tc1", "u_tail")
ENABLES = ("A_MEN", "A_WEN", "A_REN")
RESETS = ("rst_core_n", "rst_cfg_n")
SRAM_PIN = r"u_(x0|x1|y0|y1|tc0|tc1|tail)/u_macro/A_"

CLASSES = [
    ("reset", "Reset bounds"),
    ("port", "Port paths"),
    ("cross", "Between clk_core and clk_cfg"),
    ("sram_read", "SRAM read"),
    ("sram_enable", "SRAM enables, stall and clock-gate enables"),
    ("sram_input", "SRAM address and data-in"),
    ("butterfly", "Multiplier and butterfly"),
    ("placer", "Placer read-modify-write"),
    ("tone", "Tone engine"),
    ("ola", "Window and overlap-add"),
    ("other", "Other"),
]


def fail(message):
    print("grade_census: " + message, file=sys.stderr)
    sys.exit(1)


def unit_of(pin):
    if "/" not in pin:
        return "port"
    top = pin.split("/")[0]
    return top.split(".")[0]


def classify(row):
    start, end = row["start"], row["end"]
    start_unit, end_unit = unit_of(start), unit_of(end)
    pin = end.rsplit("/", 1)[-1]
    if start in RESETS:
        return "reset"
    if start_unit == "port" or end_unit == "port":
        return "port"
    if row["launch_clock"] != row["capture_clock"]:
        return "cross"
    if re.match(SRAM_PIN, start):
        return "sram_read"
    if re.match(SRAM_PIN, end):
        return "sram_enable" if pin in ENABLES else "sram_input"
    if pin == "GATE":
        return "sram_enable"
    if end_unit == "u_ifft" and "/u_lane" in end:
        return "butterfly"
    if end_unit == "u_placer":
        return "placer"
    if end_unit in ("u_tone", "u_queue"):
        return "tone"
    if end_unit == "u_ola":
        return "ola"
    return "other"


def read_paths(prefix):
    rows = []
    try:
        handle = open(prefix + ".paths")
    except OSError as error:
        fail(str(error))
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 10:
                fail("%s.paths line %d has %d fields, not 10" % (prefix, number, len(fields)))
            stages = []
            for stage in fields[9].split():
                match = re.fullmatch(r"(.+)=([^=]+)=(-?[0-9.]+)", stage)
                if not match:
                    fail("%s.paths line %d: unread stage %s" % (prefix, number, stage))
                stages.append((match.group(1), match.group(2), float(match.group(3))))
            row = dict(check=fields[0], slack=float(fields[1]), start=fields[2], end=fields[3],
                       launch_clock=fields[4], capture_clock=fields[5], capture_latency=float(fields[6]),
                       arrival=float(fields[7]), required=float(fields[8]), stages=stages)
            row["kind"] = classify(row)
            rows.append(row)
    return rows


def read_summary(prefix):
    lines = []
    try:
        handle = open(prefix + ".summary")
    except OSError as error:
        fail(str(error))
    with handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 6:
                fail("%s.summary: unread line %r" % (prefix, line))
            lines.append(fields)
    if len(lines) != 2:
        fail("%s.summary has %d lines, not 2" % (prefix, len(lines)))
    return lines


def read_report(prefix):
    """Launch and capture clock arrival of each path in the setup report."""
    try:
        text = open(prefix + ".setup.rpt").read()
    except OSError as error:
        fail(str(error))
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", block)
        if not slack:
            fail("%s.setup.rpt: no slack for %s" % (prefix, start))
        arrival_part, required_part = block.split("data arrival time", 1)
        edges = re.findall(r"([0-9.]+)\s+([0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)", block)
        if len(edges) < 2:
            # a set_max_delay bound without clock latency (the resets)
            paths.append(dict(start=start, end=end, slack=float(slack.group(1)), launch=None, capture=None))
            continue
        launch_edge, capture_edge = float(edges[0][1]), float(edges[1][1])
        times = re.findall(r"^.*?(-?[0-9]+\.[0-9]+)\s+[v^] (\S+)", arrival_part, re.M)
        launch = None
        previous = None
        for time, pin in times:
            if pin == start or pin.startswith(start.rsplit("/", 1)[0] + "/"):
                launch = (float(previous) if pin == start and "/" not in start else float(time)) - launch_edge
                break
            previous = time
        if "/" not in start:
            external = re.search(r"(-?[0-9.]+)\s+(-?[0-9.]+)\s+input external delay", arrival_part)
            if external:
                launch = float(external.group(2)) - float(external.group(1)) - launch_edge
        capture_times = re.findall(r"^.*?(-?[0-9]+\.[0-9]+)\s+[v^] (\S+)",
                                   required_part.split("clock uncertainty")[0].split("output external delay")[0], re.M)
        capture = float(capture_times[-1][0]) - capture_edge if capture_times else None
        paths.append(dict(start=start, end=end, slack=float(slack.group(1)), launch=launch, capture=capture))
    return paths


def read_sram_reads(prefix):
    """Worst read path of each SRAM from PREFIX.sram_reads.rpt (times in ns, caps in pF)."""
    try:
        text = open(prefix + ".sram_reads.rpt").read()
    except OSError as error:
        fail(str(error))
    reads = []
    for block in text.split("Startpoint: ")[1:]:
        name = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        clock = re.search(r"^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \^ \S+/A_CLK \(", block, re.M)
        data = re.search(r"^\s+\d+\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+) [v^] \S+/A_DOUT\[", block, re.M)
        slack = re.search(r"(-?[0-9.]+)\s+slack \(", block)
        if not (end and clock and data and slack):
            fail("%s.sram_reads.rpt: unread path from %s" % (prefix, name))
        reads.append(dict(name=name, end=end.group(1) + "/D", clock_slew=1000 * float(clock.group(1)),
                          clock_time=float(clock.group(3)), load=1000 * float(data.group(1)),
                          access=float(data.group(3)), slack=float(slack.group(1))))
    if len(reads) != 7:
        fail("%s.sram_reads.rpt holds %d SRAM reads, not 7" % (prefix, len(reads)))
    return reads


def table(rows, header):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def split(rows, key, order):
    groups = defaultdict(list)
    for row in rows:
        groups[key(row)].append(row)
    out = []
    for name, label in order:
        members = groups.pop(name, [])
        failing = [row for row in members if row["slack"] < 0]
        worst = min((row["slack"] for row in members), default=None)
        out.append([label, "%.3f" % worst if worst is not None else "-",
                    "%.3f" % sum(row["slack"] for row in failing), len(failing), len(members)])
    if groups:
        fail("unclassified paths: %s" % ", ".join(groups))
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("prefixes", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--window", type=float, default=1.5)
    arguments = parser.parse_args()

    lines = []
    summary = []
    for prefix in arguments.prefixes:
        for fields in read_summary(prefix):
            summary.append([prefix.rsplit("/", 1)[-1]] + fields[:3] + fields[3:])
    lines.append("Worst slack, total negative slack and failing endpoints, each session "
                  "with one corner loaded:\n")
    lines.append(table(summary, ["Session", "Mode", "Corner", "Check", "WNS (ns)", "TNS (ns)", "Failing"]))

    main_prefix = arguments.prefixes[0]
    rows = [row for row in read_paths(main_prefix) if row["check"] == "setup"]
    lines.append("\nSetup path ends of %s within %.1f ns of failing, by path class:\n"
                 % (main_prefix.rsplit("/", 1)[-1], arguments.window))
    lines.append(table(split(rows, lambda row: row["kind"], CLASSES),
                       ["Class", "WNS (ns)", "TNS (ns)", "Failing", "Within window"]))
    units = sorted({unit_of(row["end"]) for row in rows})
    lines.append("\nThe same path ends by the unit of the endpoint:\n")
    lines.append(table(split(rows, lambda row: unit_of(row["end"]), [(unit, unit) for unit in units]),
                       ["Unit", "WNS (ns)", "TNS (ns)", "Failing", "Within window"]))

    lines.append("\nThe worst read of each SRAM, with its A_CLK slew and arrival, the load on "
                 "A_DOUT and the A_CLK to A_DOUT delay, and the cells between A_DOUT and the "
                 "capture register:\n")
    reads = [row for row in rows if row["kind"] == "sram_read"]
    read_rows = []
    for sram in read_sram_reads(main_prefix):
        after = [row for row in reads if row["start"].startswith(sram["name"] + "/")
                 and row["end"] == sram["end"]]
        cells = len([stage for stage in after[0]["stages"] if stage[1] not in ("end", "port")]) if after else "-"
        read_rows.append([sram["name"], "%.3f" % sram["clock_time"], "%.1f" % sram["clock_slew"],
                          "%.1f" % sram["load"], "%.3f" % sram["access"], "%.3f" % sram["slack"],
                          sram["end"], cells])
    lines.append(table(read_rows, ["SRAM", "A_CLK (ns)", "Slew (ps)", "Load (fF)", "A_DOUT (ns)",
                                   "Slack (ns)", "Capture", "Cells"]))

    worst = read_report(main_prefix)
    worst.sort(key=lambda path: path["slack"])
    by_end = {}
    for row in sorted(rows, key=lambda row: -row["slack"]):
        by_end[row["end"]] = row
        by_end[row["end"].rsplit("/", 1)[0]] = row
    lines.append("\nThe twenty worst setup paths, with the clock arrival at the launching and "
                 "capturing pins (for a port, at the reference register):\n")
    worst_rows = []
    for index, path in enumerate(worst[:20], 1):
        row = by_end.get(path["end"])
        worst_rows.append([index, "%.3f" % path["slack"], path["start"], path["end"],
                           "%.3f" % path["launch"] if path["launch"] is not None else "-",
                           "%.3f" % path["capture"] if path["capture"] is not None else "-",
                           row["kind"] if row else "-"])
    lines.append(table(worst_rows, ["#", "Slack", "Start", "End", "Launch", "Capture", "Class"]))
    lines.append("\nStage delays of the same paths (cell, ns), in order from the launching pin:\n")
    lines.append("::\n")
    for index, path in enumerate(worst[:20], 1):
        row = by_end.get(path["end"])
        if not row:
            fail("worst path to %s is missing from %s.paths" % (path["end"], main_prefix))
        stages = " ".join("%s %.3f" % (cell.replace("sg13g2_", ""), delay) for _, cell, delay in row["stages"])
        lines.append("    %2d  %s" % (index, stages))
    open(arguments.out, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
