# ==============================================================================
# trace_chains.py
# Scan chains traced through a placed database
# ==============================================================================

import argparse
import json
import re
import sys

from openroad import Design, Tech

BUFFER     = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER   = re.compile(r"sg13g2_inv_\d+$")
LATCH      = re.compile(r"sg13g2_dll\w*_\d$")
OUT_GATE   = re.compile(r"sg13g2_and2_\d$")
SCAN_FLOP  = re.compile(r"sg13g2_sdf\w+_\d$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d$")


def master(inst):
    return inst.getMaster().getName()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def output_of(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def source_port(net, through_gates=False):
    """Port that drives a net through buffers, inverters and, for clocks, clock gates.

    An inverted port is named with a leading "!".
    """
    inverted = False
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("!" if inverted else "") + bterm.getName()
        iterm = driver(net)
        if iterm is None:
            return None
        inst = iterm.getInst()
        name = master(inst)
        if BUFFER.match(name) or INVERTER.match(name):
            inverted ^= bool(INVERTER.match(name))
            net = inst.findITerm("A").getNet()
        elif through_gates and CLOCK_GATE.match(name):
            net = inst.findITerm("CLK").getNet()
        else:
            return None
    return None


def scan_loads(net):
    """Scan inputs and output ports reached from a net through buffers and latches."""
    found = []
    queue = [(net, 0, [], 0)]
    visited = set()
    while queue:
        net, parity, latches, cells = queue.pop()
        if net is None or net.getId() in visited:
            continue
        visited.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                found.append(("port", bterm.getName(), parity, latches, cells))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = master(inst)
            pin = iterm.getMTerm().getName()
            if SCAN_FLOP.match(name) and pin == "SCD":
                found.append(("flop", inst, parity, latches, cells))
            elif BUFFER.match(name) and pin == "A":
                queue.append((output_of(inst), parity, latches, cells + 1))
            elif INVERTER.match(name) and pin == "A":
                queue.append((output_of(inst), parity ^ 1, latches, cells + 1))
            elif LATCH.match(name) and pin == "D":
                queue.append((output_of(inst), parity, latches + [inst], cells))
            elif OUT_GATE.match(name) and pin == "A" and source_port(inst.findITerm("B").getNet()) == "scan_en":
                queue.append((output_of(inst), parity, latches, cells + 1))
    return found


def read_report(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                chains.append({"length": int(words[2]), "flops": [], "lockups": []})
            elif words[0] == "lockup":
                chains[-1]["lockups"].append((len(chains[-1]["flops"]), words[1], words[2]))
            else:
                chains[-1]["flops"].append((words[1], words[0]))
    return chains


# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------


def trace(block, count):
    problems = []
    chains = []
    on_chain = set()
    for index in range(count):
        chain = {"index": index, "flops": [], "lockups": [], "inverted": False, "buffers": 0}
        chains.append(chain)
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None or port.getNet() is None:
            problems.append(f"chain {index}: scan_in[{index}] is missing or unconnected")
            continue
        net = port.getNet()
        parity = 0
        previous = None
        while True:
            where = previous.getName() if previous else f"scan_in[{index}]"
            loads = scan_loads(net)
            if len(loads) != 1:
                problems.append(f"chain {index}: {len(loads)} scan loads after {where}")
                break
            kind, item, step, latches, cells = loads[0]
            parity ^= step
            chain["buffers"] += cells
            launch = chain["flops"][-1][1] if previous else None
            for latch in latches:
                gate = source_port(latch.findITerm("GATE_N").getNet(), through_gates=True)
                chain["lockups"].append((len(chain["flops"]), latch.getName(), gate))
                if gate != launch:
                    problems.append(f"chain {index}: latch {latch.getName()} after {where} "
                                    f"opens on {gate}, the launching clock is {launch}")
            if kind == "port":
                if item != f"scan_out[{index}]":
                    problems.append(f"chain {index}: ends at {item}")
                break
            if item.getId() in on_chain:
                problems.append(f"chain {index}: {item.getName()} is reached twice")
                break
            on_chain.add(item.getId())
            clock = source_port(item.findITerm("CLK").getNet(), through_gates=True)
            if clock is None:
                problems.append(f"chain {index}: no clock port found for {item.getName()}")
            if source_port(item.findITerm("SCE").getNet()) != "scan_en":
                problems.append(f"chain {index}: SCE of {item.getName()} is not driven by scan_en")
            if previous and clock != launch and not latches:
                problems.append(f"chain {index}: {launch} to {clock} at {item.getName()} "
                                f"without a lockup latch")
            chain["flops"].append((item.getName(), clock))
            previous = item
            net = item.findITerm("Q").getNet()
        chain["inverted"] = bool(parity)

    flops = [inst for inst in block.getInsts()
             if SCAN_FLOP.match(master(inst)) and not inst.getName().startswith("spare_")]
    missing = [inst.getName() for inst in flops if inst.getId() not in on_chain]
    if missing:
        problems.append(f"{len(missing)} scan flip-flops on no chain, first {missing[0]}")
    return chains, len(flops), problems


def compare(chains, report):
    problems = []
    if len(report) != len(chains):
        problems.append(f"report lists {len(report)} chains, the database has {len(chains)}")
    for chain, listed in zip(chains, report):
        index = chain["index"]
        if listed["length"] != len(listed["flops"]):
            problems.append(f"chain {index}: report header says {listed['length']}, "
                            f"it lists {len(listed['flops'])}")
        if [name for name, _ in chain["flops"]] != [name for name, _ in listed["flops"]]:
            problems.append(f"chain {index}: database order ({len(chain['flops'])} flip-flops) "
                            f"differs from the report ({len(listed['flops'])})")
        elif [clock for _, clock in chain["flops"]] != [clock for _, clock in listed["flops"]]:
            problems.append(f"chain {index}: clocks differ from the report")
        if [tuple(lockup) for lockup in chain["lockups"]] != listed["lockups"]:
            problems.append(f"chain {index}: lockup latches differ from the report")
    return problems


def summary(chains, total, problems, label):
    lengths = [len(chain["flops"]) for chain in chains]
    latches = sum(len(chain["lockups"]) for chain in chains)
    buffers = sum(chain["buffers"] for chain in chains)
    print(f"{label}: {total} scan flip-flops, chains of {lengths}, {latches} lockup latches, "
          f"{buffers} buffers and inverters on the chains")
    for problem in problems:
        print(f"{label}: {problem}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--json", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--broken-netlist", required=True)
    parser.add_argument("--broken-chain", type=int, default=3)
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()

    chains, total, problems = trace(block, args.chains)
    problems += compare(chains, read_report(args.report))
    summary(chains, total, problems, "trace")
    design.evalTclString(f"write_verilog {args.netlist}")

    # In the broken copy the middle flip-flop of one chain takes the scan input
    # of the one before it, which shortens the chain by one.
    flops = chains[args.broken_chain]["flops"]
    middle = len(flops) // 2
    victim = block.findInst(flops[middle][0])
    bypassed = block.findInst(flops[middle - 1][0])
    scan_input = victim.findITerm("SCD")
    original = scan_input.getNet()
    scan_input.disconnect()
    scan_input.connect(bypassed.findITerm("SCD").getNet())
    design.evalTclString(f"write_verilog {args.broken_netlist}")
    broken_chains, broken_total, broken_problems = trace(block, args.chains)
    broken_problems += compare(broken_chains, read_report(args.report))
    summary(broken_chains, broken_total, broken_problems, "broken SCD")
    scan_input.disconnect()
    scan_input.connect(original)

    # With the first lockup latch dropped, its loads take the latch input directly.
    dropped = None
    for chain in chains:
        if chain["lockups"]:
            dropped = block.findInst(chain["lockups"][0][1])
            break
    lockup_problems = ["no lockup latch to drop"]
    if dropped is not None:
        latch_input = dropped.findITerm("D").getNet()
        for iterm in list(dropped.findITerm("Q").getNet().getITerms()):
            if iterm.isInputSignal():
                iterm.disconnect()
                iterm.connect(latch_input)
        lockup_chains, lockup_total, lockup_problems = trace(block, args.chains)
        summary(lockup_chains, lockup_total, lockup_problems, "dropped lockup")

    result = {
        "database": args.odb,
        "flops": total,
        "chains": [{"index": chain["index"],
                    "length": len(chain["flops"]),
                    "inverted": chain["inverted"],
                    "buffers": chain["buffers"],
                    "lockups": chain["lockups"],
                    "first": chain["flops"][0][0] if chain["flops"] else None,
                    "last": chain["flops"][-1][0] if chain["flops"] else None}
                   for chain in chains],
        "problems": problems,
        "broken": {"chain": args.broken_chain, "position": middle,
                   "instance": flops[middle][0], "problems": broken_problems},
        "dropped_lockup": {"instance": dropped.getName() if dropped else None,
                           "problems": lockup_problems},
    }
    with open(args.json, "w") as handle:
        json.dump(result, handle, indent=1)
    sys.exit(1 if problems else 0)


main()
