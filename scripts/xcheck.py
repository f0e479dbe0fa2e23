#!/usr/bin/env python3
# ==============================================================================
# xcheck.py
# Four-state reset check of the RTL and the netlist
# ==============================================================================

import argparse
import json
import os
import re
import sys
import time

from check_common import choose_database, fail, failures, run, timings

ROOT    = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BENCH   = os.path.join(ROOT, "tests", "xcheck")
LIBERTY = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM    = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

# The negative test removes the reset value of bvalid_q.
UNRESET_FILE = "rtl/tgen_regs.sv"
UNRESET_LINE = "      bvalid_q  <= 1'b0;\n"




def simulate(label, sources, defines, work):
    """Compiles and runs the bench, and returns its log or None."""
    image = os.path.join(work, f"{label}.vvp")
    if os.path.exists(image):
        os.remove(image)
    command = ["iverilog", "-g2012", "-o", image, "-s", "xcheck_tb"]
    command += [f"-D{define}" for define in defines] + sources
    status = run(f"iverilog {label}", command, os.path.join(work, f"{label}_build.log"), 600)
    if status != 0:
        fail(f"iverilog {label}: {status}, see {work}/{label}_build.log")
        return None
    log = os.path.join(work, f"{label}_sim.log")
    status = run(f"vvp {label}", ["vvp", "-n", image], log, 900)
    with open(log) as handle:
        text = handle.read()
    print("".join(f"  {line}\n" for line in text.splitlines()
                  if re.match(r"\S+ unknown in|\d+ cycles checked|\d+ writes|tone_ready first|DAC checksum|PASS|FAIL", line)))
    if status != 0:
        fail(f"vvp {label}: {status}, see {log}")
        return None
    return text


def passed(text):
    return text is not None and re.search(r"^PASS$", text, re.M) is not None


def checksum(text):
    found = re.search(r"^DAC checksum (\S+)$", text or "", re.M)
    return found.group(1) if found else None


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", default=os.path.join(ROOT, "build/flow/results/ihp-sg13g2/tgen/base"))
    parser.add_argument("--database")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/dft/xcheck"))
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()
    begin = time.time()
    os.makedirs(args.work, exist_ok=True)

    pdk_root = os.environ.get("PDK_ROOT", "")
    flow_home = os.environ.get("FLOW_HOME", "")
    sram = [os.path.join(pdk_root, SRAM, name) for name in
            ("RM_IHPSG13_1P_64x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    liberty = os.path.join(flow_home, LIBERTY)
    for path in sram + [liberty]:
        if not pdk_root or not flow_home or not os.path.exists(path):
            fail(f"kit file missing: {path} (PDK_ROOT and FLOW_HOME must be set)")
            return 1
    clock_gate = os.path.join(ROOT, "tests", "scan", "models", "sg13g2_slgcp_1.v")
    bench = os.path.join(BENCH, "xcheck_tb.sv")

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    rtl = [os.path.join(ROOT, name) for name in design["files"]]
    defines = ["FUNCTIONAL"] + list(design.get("defines") or [])

    # --------------------------------------------------------------------------
    # RTL
    # --------------------------------------------------------------------------

    text = simulate("rtl", rtl + [clock_gate] + sram + [bench], defines, args.work)
    if not passed(text):
        fail("the RTL shows unknown control outputs or too little activity")
    reference = checksum(text)

    # The copy must differ from the RTL in exactly the one reset assignment.
    original = os.path.join(ROOT, UNRESET_FILE)
    with open(original) as handle:
        lines = handle.readlines()
    patched = os.path.join(args.work, "unreset", os.path.basename(UNRESET_FILE))
    os.makedirs(os.path.dirname(patched), exist_ok=True)
    if lines.count(UNRESET_LINE) != 1:
        fail(f"{UNRESET_FILE} no longer holds the reset line of the negative test exactly once")
    else:
        with open(patched, "w") as handle:
            handle.writelines(line for line in lines if line != UNRESET_LINE)
        sources = [patched if path == original else path for path in rtl]
        text = simulate("unreset", sources + [clock_gate] + sram + [bench], defines, args.work)
        if text is None or passed(text) or "s_axi_bvalid unknown" not in text:
            fail("the RTL with bvalid_q left without reset was not caught")
        else:
            print("  negative test: bvalid_q without reset fails as intended\n")

    # --------------------------------------------------------------------------
    # Netlist
    # --------------------------------------------------------------------------

    database = args.database or choose_database(args.results)
    if database is None or not os.path.exists(database):
        fail(f"no database found ({args.database or args.results})")
    else:
        database = os.path.abspath(database)
        print(f"database  {database}")
        netlist = os.path.join(args.work, "tgen.v")
        cells = os.path.join(args.work, "sg13g2_cells.v")
        script = os.path.join(args.work, "write_netlist.tcl")
        for path in (netlist, cells):
            if os.path.exists(path):
                os.remove(path)
        with open(script, "w") as handle:
            handle.write(f"read_db {database}\nwrite_verilog {netlist}\n")
        status = run("write_verilog", ["openroad", "-exit", "-no_splash", "-threads", str(args.threads), script],
                     os.path.join(args.work, "write_netlist.log"), 600)
        if status != 0 or not os.path.exists(netlist):
            fail(f"write_verilog: {status}, see {args.work}/write_netlist.log")
            return 1
        status = run("yosys cell models",
                     ["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
                     os.path.join(args.work, "yosys.log"), 300)
        if status != 0:
            fail(f"yosys: {status}, see {args.work}/yosys.log")
            return 1
        text = simulate("gates", [cells, clock_gate, netlist] + sram + [bench], defines, args.work)
        if not passed(text):
            fail(f"the netlist of {os.path.basename(database)} shows unknown control outputs or too little activity")

        # A different DAC stream means the netlist run is not to be trusted,
        # for example through a race behind the clock tree.
        if text is not None and (reference is None or checksum(text) != reference):
            fail(f"the DAC stream of the netlist ({checksum(text)}) differs from the RTL ({reference})")

    # --------------------------------------------------------------------------
    # Summary
    # --------------------------------------------------------------------------

    total = time.time() - begin
    with open(os.path.join(args.work, "xcheck.txt"), "w") as handle:
        handle.write(f"database {database}\n")
        for label, elapsed in timings:
            handle.write(f"{label:<24} {elapsed:7.1f} s\n")
        handle.write(f"{'total':<24} {total:7.1f} s\n")
        for message in failures:
            handle.write(f"FAIL {message}\n")
    print(f"{'total':<24} {total:7.1f} s")
    print("xcheck: FAIL" if failures else "xcheck: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
