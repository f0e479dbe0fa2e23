#!/usr/bin/env python3
# ==============================================================================
# check_sram_reads.py
# SRAM reads per frame on the sign-off workload
# ==============================================================================

import argparse
import os
import sys

from power_breakdown import BANKS, SRAMS, Failure, read_activity, read_run, sram_accesses, table

# An X or Y bank may read one word a frame more than it writes, and the tone
# memories and the tail one more than their 64 words.
ALLOWED_EXCESS = 1.0
WORDS = 64


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff/tgen")
    arguments = parser.parse_args()

    activity = read_activity(os.path.join(arguments.signoff, "activity", "activity.tcl"))
    run = read_run(os.path.join(arguments.signoff, "activity", "run.log"))
    counts, frames, _, _ = sram_accesses(activity, run)

    rows = []
    failures = []
    for sram in SRAMS:
        reads = counts[sram]["reads"] / frames
        writes = counts[sram]["writes"] / frames
        excess = reads - writes if sram in BANKS else reads - WORDS
        rows.append((sram, reads, writes, round(excess, 1) + 0.0))
        if excess > ALLOWED_EXCESS:
            failures.append("%s %.1f" % (sram, excess))

    print("workload: %d cycles, %d frames" % (run["cycles"], frames))
    print(table("SRAM accesses per frame (excess: reads over writes on X and Y, over %d on the others)" % WORDS,
                ["SRAM", "reads/frame", "writes/frame", "excess"], rows, ["s", ".1f", ".1f", "+.1f"]))
    if failures:
        print("FAIL sram-reads excess reads a frame above %.0f: %s" % (ALLOWED_EXCESS, ", ".join(failures)))
        return 1
    print("PASS sram-reads")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print("FAIL sram-reads %s" % failure)
        sys.exit(1)
