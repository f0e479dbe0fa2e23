#!/usr/bin/env python3
# ==============================================================================
# cases_check.py
# Case folders of the counter-clear fix against the generator's output
# ==============================================================================

import argparse
import filecmp
import json
import pathlib
import re
import sys

# Release 1.6 folders, each the two cases that the bench chains after the
# first one's name, joined in one stream by the patched generator
JOINED = {"counters_w1c": ("counters", "axi_collision"),
          "reset_cfg_w1c": ("reset_cfg", "reset_cfg_axi")}

# Cases that write a counter, whose release 1.5 folders expect any write to
# clear it
CHANGED = ("counters", "axi_collision", "reset_cfg_axi")

RUN_LIMIT = 12


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, text):
        print("%s  %s" % ("PASS" if ok else "FAIL", text))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def same_folder(first, second):
    """True if both folders hold the same files with the same bytes."""
    if not first.is_dir() or not second.is_dir():
        return False
    names = sorted(path.name for path in first.iterdir())
    if names != sorted(path.name for path in second.iterdir()):
        return False
    return all(filecmp.cmp(first / name, second / name, shallow=False) for name in names)


# Second case of each run, from the locked bench's second_case function
def bench_chain(bench):
    text = pathlib.Path(bench).read_text()
    body = re.search(r"function automatic string second_case.*?endfunction", text, re.S)
    if body is None:
        raise SystemExit("cases_check: no second_case function in %s" % bench)
    return dict(re.findall(r'if \(name == "(\w+)"\)\s*return "(\w+)";', body.group(0)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--generated", required=True, help="cases folder written in the copy")
    parser.add_argument("--committed", required=True, help="the project's tests/cases")
    parser.add_argument("--bench", required=True, help="the locked testbench")
    parser.add_argument("designs", nargs="+", help="ECO design files")
    arguments = parser.parse_args()

    generated = pathlib.Path(arguments.generated)
    committed = pathlib.Path(arguments.committed)
    tally = Tally()

    released = sorted(path.name for path in committed.iterdir() if path.is_dir() and path.name not in JOINED)
    for name in JOINED:
        tally.item(same_folder(generated / name, committed / name),
                   "%s: the patched generator's folder equals tests/cases/%s" % (name, name))
    for name in released:
        if name in CHANGED:
            tally.item((generated / name).is_dir() and not same_folder(generated / name, committed / name),
                       "%s: changed by the fix, so its release 1.5 folder is not played" % name)
        else:
            tally.item(same_folder(generated / name, committed / name),
                       "%s: the patched generator writes the release 1.5 folder byte for byte" % name)

    chain = bench_chain(arguments.bench)
    for design in arguments.designs:
        runs = []
        for entry in json.loads(pathlib.Path(design).read_text())["bench"]["plusargs"]:
            runs += re.findall(r"\+test=(\w+)", entry)
        played = []
        for run in runs:
            cases = list(JOINED.get(run, (run,)))
            if run in chain:
                cases.append(chain[run])
            played += cases
            bad = [case for case in cases if case in CHANGED and run not in JOINED]
            tally.item(not bad, "%s: run %s plays %s%s" % (design, run, " then ".join(cases),
                                                           ", a release 1.5 folder that writes a counter"
                                                           if bad else ""))
        tally.item(len(runs) <= RUN_LIMIT, "%s: %d runs, at most %d" % (design, len(runs), RUN_LIMIT))
        missing = sorted(set(released) - set(played))
        twice = sorted(case for case in set(played) if played.count(case) > 1)
        tally.item(not missing and not twice and set(played) <= set(released),
                   "%s: every case played once (missing %s, twice %s)"
                   % (design, ", ".join(missing) or "none", ", ".join(twice) or "none"))

    print("eco-cases-check: %d passed, %d failed" % (tally.passed, tally.failed))
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
