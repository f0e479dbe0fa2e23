#!/usr/bin/env python3
# ==============================================================================
# flow_stamp.py
# Content stamps that decide whether a flow stage reruns
# ==============================================================================

import argparse
import hashlib
import os
import sys


def section(path, title):
    """Settings of a make file under one ruled title; an empty title gives those before the first."""
    with open(path) as handle:
        text = handle.read().splitlines()
    lines, current, index = [], "", 0
    while index < len(text):
        if (text[index].startswith("# ---") and index + 2 < len(text)
                and text[index + 2].startswith("# ---")):
            current = text[index + 1][2:].strip()
            index += 3
            continue
        line = text[index].split("#", 1)[0].strip()
        if current == title and line:
            lines.append(line)
        index += 1
    return "\n".join(lines)


def digest(inputs, values):
    total = hashlib.sha256()
    for path in sorted(set(inputs)):
        total.update(path.encode())
        if os.path.isfile(path):
            with open(path, "rb") as handle:
                total.update(hashlib.sha256(handle.read()).digest())
        else:
            total.update(b"<missing>")
    for value in values:
        total.update(b"\0" + value.encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(
        description="Print the digest of a stage's inputs. Exit 0 if the stamp holds it and "
                    "the outputs exist, 1 if the stage must run again, 2 if it cannot.")
    parser.add_argument("stamp")
    parser.add_argument("--output", action="append", default=[],
                        help="file the stage must have left")
    parser.add_argument("--section", action="append", default=[],
                        help="FILE@TITLE, one ruled section of a make file")
    parser.add_argument("inputs", nargs="*")
    args = parser.parse_intermixed_args()

    missing = [path for path in args.inputs + [item.partition("@")[0] for item in args.section]
               if not os.path.isfile(path)]
    if missing:
        print("flow_stamp: missing input " + " ".join(missing), file=sys.stderr)
        sys.exit(2)
    values = [section(*item.partition("@")[::2]) for item in args.section]
    current = digest(args.inputs, values)
    print(current)

    if not os.path.isfile(args.stamp):
        sys.exit(1)
    with open(args.stamp) as handle:
        if handle.read().strip() != current:
            sys.exit(1)
    if any(not os.path.isfile(path) for path in args.output):
        sys.exit(1)


if __name__ == "__main__":
    main()
