#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py
# Scan chain flush of a placed or routed database
# ==============================================================================

import argparse
import json
import os
import re
import shutil
import sys
import time

from check_common import choose_database, fail, failures, run, timings

ROOT    = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BENCH   = os.path.join(ROOT, "tests", "scan")
LIBERTY = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"




def simulate(label, netlist, cells, lengths, inverted, work, threads):
    model = os.path.join(work, label)
    shutil.rmtree(model, ignore_errors=True)
    sources = [cells, os.path.join(BENCH, "models", "sg13g2_slgcp_1.v"),
               os.path.join(BENCH, "models", "RM_IHPSG13_1P_64x64_c2_bm_bist.v"),
               netlist, os.path.join(BENCH, "scan_shift_tb.sv")]
    status = run(f"verilator {label}",
                 ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
                  "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
                  "--top-module", "scan_shift_tb", "-Mdir", model, "-o", "sim"] + sources,
                 os.path.join(work, f"{label}_build.log"), 1800)
    if status != 0:
        fail(f"verilator {label}: {status}, see {work}/{label}_build.log")
        return None

    arguments = [f"+length{index}={length}" for index, length in enumerate(lengths)]
    arguments += [f"+invert{index}={int(flag)}" for index, flag in enumerate(inverted)]
    log = os.path.join(work, f"{label}_sim.log")
    status = run(f"simulation {label}", [os.path.join(model, "sim")] + arguments, log, 600)
    with open(log) as handle:
        text = handle.read()
    print("\n".join(f"  {line}" for line in text.splitlines() if line.startswith("chain")))
    return status, text


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", default=os.path.join(ROOT, "build/flow/results/ihp-sg13g2/tgen/base"))
    parser.add_argument("--database")
    parser.add_argument("--report")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/dft/scan"))
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--broken-chain", type=int, default=3)
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()
    begin = time.time()

    database = args.database or choose_database(args.results)
    if database is None or not os.path.exists(database):
        fail(f"no database found ({args.database or args.results})")
        return 1
    database = os.path.abspath(database)
    report = args.report or os.path.join(os.path.dirname(database).replace("/results/", "/reports/"),
                                         "scan_chains.txt")
    if not os.path.exists(report):
        fail(f"no chain report {report}")
        return 1
    flow_home = os.environ.get("FLOW_HOME")
    liberty = os.path.join(flow_home, LIBERTY) if flow_home else ""
    if not os.path.exists(liberty):
        fail(f"no standard-cell Liberty ({liberty or 'FLOW_HOME is not set'})")
        return 1
    os.makedirs(args.work, exist_ok=True)
    print(f"database  {database}\nreport    {report}\n")

    # --------------------------------------------------------------------------
    # Trace, netlists and cell models
    # --------------------------------------------------------------------------

    trace_json = os.path.join(args.work, "chains.json")
    netlist = os.path.join(args.work, "tgen.v")
    broken_netlist = os.path.join(args.work, "tgen_broken.v")
    for path in (trace_json, netlist, broken_netlist):
        if os.path.exists(path):
            os.remove(path)
    trace_log = os.path.join(args.work, "trace.log")
    status = run("trace and write_verilog",
                 ["openroad", "-python", "-exit", "-no_splash", "-threads", str(args.threads),
                  os.path.join(BENCH, "trace_chains.py"), "--odb", database, "--report", report,
                  "--chains", str(args.chains), "--json", trace_json, "--netlist", netlist,
                  "--broken-netlist", broken_netlist, "--broken-chain", str(args.broken_chain)],
                 trace_log, 600)
    with open(trace_log) as handle:
        print("".join(f"  {line}" for line in handle if re.match(r"(trace|broken SCD|dropped lockup):", line)))
    if not os.path.exists(trace_json) or not os.path.exists(broken_netlist):
        fail(f"trace did not finish ({status}), see {trace_log}")
        return 1
    with open(trace_json) as handle:
        trace = json.load(handle)
    if status != 0 or trace["problems"]:
        fail(f"chains of the database are not as stitched, see {trace_log}")
    lengths = [chain["length"] for chain in trace["chains"]]
    inverted = [chain["inverted"] for chain in trace["chains"]]

    # The tracer must see both injected faults.
    broken = trace["broken"]
    if not any(problem.startswith(f"chain {broken['chain']}:") for problem in broken["problems"]):
        fail("the tracer passed a chain with a bypassed flip-flop")
    if not any("without a lockup latch" in problem for problem in trace["dropped_lockup"]["problems"]):
        fail("the tracer passed a clock change without a lockup latch")

    cells = os.path.join(args.work, "sg13g2_cells.v")
    status = run("yosys cell models",
                 ["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
                 os.path.join(args.work, "yosys.log"), 300)
    if status != 0:
        fail(f"yosys: {status}, see {args.work}/yosys.log")
        return 1

    # --------------------------------------------------------------------------
    # Shift simulation
    # --------------------------------------------------------------------------

    good = simulate("good", netlist, cells, lengths, inverted, args.work, args.threads)
    if good is None:
        return 1
    status, text = good
    intact = re.findall(r"^chain (\d+): (\d+) flip-flops, \d+ bits returned intact", text, re.M)
    if status != 0 or "\nPASS" not in text or len(intact) != args.chains:
        fail(f"shift simulation of {os.path.basename(database)}, see {args.work}/good_sim.log")

    # The broken copy must fail on its own chain and on no other.
    bad = simulate("broken", broken_netlist, cells, lengths, inverted, args.work, args.threads)
    if bad is None:
        return 1
    status, text = bad
    failed = [int(index) for index in re.findall(r"^chain (\d+): FAIL", text, re.M)]
    if "\nPASS" in text or failed != [broken["chain"]]:
        fail(f"the copy with a bypassed flip-flop in chain {broken['chain']} was not caught "
             f"(chains failed: {failed})")
    else:
        print(f"  negative test: the bypass of {broken['instance']} fails chain {broken['chain']} as intended")

    # --------------------------------------------------------------------------
    # Summary
    # --------------------------------------------------------------------------

    total = time.time() - begin
    with open(os.path.join(args.work, "scan_shift.txt"), "w") as handle:
        handle.write(f"database {database}\n")
        handle.write(f"chains   {' '.join(str(length) for length in lengths)}\n")
        for label, elapsed in timings:
            handle.write(f"{label:<24} {elapsed:7.1f} s\n")
        handle.write(f"{'total':<24} {total:7.1f} s\n")
        for message in failures:
            handle.write(f"FAIL {message}\n")
    print(f"\n{'total':<24} {total:7.1f} s")
    print("scan-shift: FAIL" if failures else
          f"scan-shift: PASS, {args.chains} chains of {min(lengths)} to {max(lengths)} flip-flops")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
