#!/usr/bin/env python3
# ==============================================================================
# flow_summary.py
# Run times and figures of the tgen flow stages
# ==============================================================================

import argparse
import os
import re
import sys

STAGES = [
    ("cts", "clock tree and repair", ["4_1_cts"]),
    ("grt", "global route and repair", ["5_1_grt"]),
    ("drt", "detailed route", ["5_2_route"]),
    ("final", "fill, final report and GDS", ["5_3_fillcell", "6_1_fill", "6_report", "6_1_merge"]),
]


def read(path):
    if not os.path.isfile(path):
        return None
    with open(path, errors="replace") as handle:
        return handle.read()


def elapsed(text):
    """Seconds of the last 'Elapsed time' line of an ORFS log."""
    found = re.findall(r"Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)", text or "")
    if not found:
        return None
    hours, minutes, seconds = found[-1]
    return int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)


def overflow(text):
    """Total overflow of the final congestion table in a global-route log."""
    final = (text or "").rpartition("Final congestion report")
    if not final[1]:
        return None
    rows = re.findall(r"^Total\s.*?(\d+)\s*$", final[2], re.MULTILINE)
    return int(rows[0]) if rows else None


def violations(text):
    found = re.findall(r"Number of violations = (\d+)", text or "")
    return int(found[-1]) if found else None


def main():
    parser = argparse.ArgumentParser(description="Write the run summary of the flow stages.")
    parser.add_argument("--build", required=True, help="the flow's work folder, build/flow")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = os.path.join("ihp-sg13g2", "tgen", "base")
    logs = os.path.join(args.build, "logs", base)
    reports = os.path.join(args.build, "reports", base)
    lines = []
    missing = []

    # Run times
    lines.append("Run times")
    for stage, title, steps in STAGES:
        total = 0.0
        found = False
        for step in steps:
            seconds = elapsed(read(os.path.join(logs, step + ".log")))
            if seconds is not None:
                total += seconds
                found = True
        if found:
            lines.append("  %-6s %-28s %8.0f s" % (stage, title, total))
        else:
            lines.append("  %-6s %-28s %8s" % (stage, title, "no record"))
            missing.append(stage + " run time")

    # Routing
    lines.append("")
    lines.append("Routing")
    grt = read(os.path.join(logs, "5_1_grt.log"))
    drt = read(os.path.join(logs, "5_2_route.log"))
    value = overflow(grt)
    lines.append("  global-route overflow        %s" % ("missing" if value is None else value))
    value = violations(drt)
    lines.append("  detailed-route violations    %s" % ("missing" if value is None else value))

    # Figures by stage
    for stage, title, _ in STAGES:
        text = read(os.path.join(reports, "tgen_%s.txt" % stage))
        lines.append("")
        lines.append("After %s (%s)" % (stage, title))
        if text is None:
            lines.append("  no figures")
            missing.append(stage + " figures")
            continue
        lines.extend("  " + line for line in text.strip().splitlines())

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if missing:
        print("flow_summary: missing " + ", ".join(missing), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
