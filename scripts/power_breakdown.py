#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py
# Power, cell, clock and SRAM tables of a build
# ==============================================================================

import argparse
import collections
import csv
import json
import math
import os
import re
import statistics
import sys

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
CLOCK = "clk_core"
SRAMS = ["u_tc0", "u_tc1", "u_x0", "u_x1", "u_y0", "u_y1", "u_tail"]
BANKS = ["u_x0", "u_x1", "u_y0", "u_y1"]
CLEARING = 64          # cycles that write every memory after a core reset
TONES = 64
SPARE = "spare cells"
SPARE_RULE = "name spare_*"


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure("missing input %s" % path)
    return path


def read_table(path, columns):
    rows = []
    with open(need(path), newline="") as handle:
        text = handle.read()
    if not text.endswith("\n"):
        raise Failure("%s does not end in a newline (truncated)" % path)
    lines = text.split("\n")[:-1]
    header = lines[0].split("\t")
    if header[:len(columns)] != columns:
        raise Failure("%s has columns %s, not %s" % (path, header, columns))
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure("%s:%d has %d fields, not %d" % (path, number, len(fields), len(header)))
        rows.append(dict(zip(header, fields)))
    if not rows:
        raise Failure("%s has no rows" % path)
    return rows


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure("%s: cannot read %r as a number" % (where, text))
    if math.isnan(value):
        raise Failure("%s: NaN" % where)
    return value


def plain(name):
    return name.replace("\\", "")


def is_spare(instance):
    return plain(instance).startswith("spare_")


def unit_of(instance):
    head = instance.split("/")[0]
    if "/" not in instance or not head.startswith("u_"):
        return "top level"
    return head


# ==============================================================================
# Reading
# ==============================================================================

def read_power(path):
    power = {}
    for row in read_table(path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
        values = [number(row[key], path) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            raise Failure("%s: %s parts do not add to its total" % (path, row["instance"]))
        power[row["instance"]] = (row["cell"], values[0], values[1], values[2])
    return power


def read_groups(path):
    groups = collections.defaultdict(set)
    clocks = {}
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("GROUP "):
                parts = line.split(" ", 2)
                if len(parts) != 3:
                    raise Failure("%s: cannot read %r" % (path, line.strip()))
                groups[parts[1]].add(parts[2].strip())
            elif line.startswith("CLOCK "):
                parts = line.split()
                clocks[parts[1]] = (number(parts[2], path), int(parts[3]))
    for name in ("clock", "sequential"):
        if not groups[name]:
            raise Failure("%s has no %s group" % (path, name))
    if CLOCK not in clocks:
        raise Failure("%s names no %s" % (path, CLOCK))
    return groups, clocks


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as handle:
        for line in handle:
            if not line.startswith("set "):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                raise Failure("%s: cannot read %r" % (path, line[:80]))
            name = match.group(1).replace("\\", "")
            activity[name] = (number(match.group(2), path), number(match.group(3), path))
    if CLOCK not in activity:
        raise Failure("%s has no activity of %s" % (path, CLOCK))
    return activity


def read_run(path):
    with open(need(path)) as handle:
        text = handle.read()
    match = re.search(r"test workload, case workload, (\d+) cycles, DAC (\d+)/(\d+), tone (\d+)/(\d+)", text)
    frame = re.search(r"^FIGURE frame_cycles (\d+)", text, re.M)
    period = re.search(r"^SIGNOFF clock %s (\S+) (\d+)" % CLOCK, text, re.M)
    if not match or not frame or not period or "BENCH PASS" not in text:
        raise Failure("%s: no passing workload run with cycles, DAC samples and frame length" % path)
    return {"cycles": int(match.group(1)), "samples": int(match.group(2)), "updates": int(match.group(4)),
            "frame": int(frame.group(1)),
            "period_ns": float(period.group(1))}


def read_sram_energy(path):
    """A_CLK rise energies (pJ) of the SRAM by its when condition."""
    with open(need(path)) as handle:
        text = handle.read()
    start = text.find("pin(A_CLK)")
    if start < 0:
        raise Failure("%s has no A_CLK pin" % path)
    energy = {}
    for match in re.finditer(r'when\s*:\s*"([^"]+)";\s*rise_power\("scalar"\)\{\s*values \(([^)]+)\);', text[start:]):
        state = tuple(not term.startswith("!") for term in re.findall(r"!?A_\w+", match.group(1)))
        energy[state] = number(match.group(2), path)
        if len(energy) == 8:
            break
    if len(energy) != 8:
        raise Failure("%s: A_CLK has %d of 8 enable states" % (path, len(energy)))
    return energy


def read_slacks(path):
    slacks = []
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("slack\t"):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7:
                    raise Failure("%s: cannot read %r" % (path, line[:80]))
                slacks.append((fields[1], fields[2], number(fields[4], path), fields[5], fields[6]))
    if not slacks:
        raise Failure("%s has no slacks" % path)
    return slacks


# ==============================================================================
# Tables
# ==============================================================================

def table(title, header, rows, formats):
    cells = [[format_cell(value, spec) for value, spec in zip(row, formats)] for row in rows]
    widths = [max([len(header[i])] + [len(row[i]) for row in cells]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    for row in cells:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def format_cell(value, spec):
    if value is None:
        return "."
    if spec == "s":
        return str(value)
    return format(value, spec)


def beside(header, rows, formats, baseline):
    """Each figure followed by the baseline's. A row that one side lacks is zero there."""
    figures = [index for index, spec in enumerate(formats) if spec != "s"]
    names = {row[0] for row in rows}
    extra = [name for name in baseline if name not in names]
    rows = rows[:-1] + [tuple(name if index == 0 else 0 if index in figures else "" for index in range(len(header)))
                        for name in extra] + rows[-1:]
    wide_header, wide_formats, wide_rows = [], [], [[] for _ in rows]
    for index, name in enumerate(header):
        wide_header.append(name)
        wide_formats.append(formats[index])
        for row, wide in zip(rows, wide_rows):
            wide.append(row[index])
        if index not in figures:
            continue
        wide_header.append("baseline")
        wide_formats.append(formats[index])
        for row, wide in zip(rows, wide_rows):
            wide.append(baseline.get(row[0], [0] * len(header))[figures.index(index)])
    return wide_header, wide_rows, wide_formats


def read_listed(path, title):
    """Figures by row name of a table in a tables.txt, the table found by its title."""
    with open(need(path)) as handle:
        lines = handle.read().split("\n")
    start = next((index for index, line in enumerate(lines) if line.startswith(title)), None)
    if start is None or len(lines) < start + 5 or not lines[start + 2].startswith("="):
        raise Failure("%s has no table %r" % (path, title))
    rule = lines[start + 2]
    spans = [(match.start(), match.end()) for match in re.finditer(r"=+", rule)]
    listed = collections.OrderedDict()
    for line in lines[start + 5:]:
        if line == rule:
            return listed
        if not line.strip():
            break
        fields = [line[begin:end if index < len(spans) - 1 else None].strip()
                  for index, (begin, end) in enumerate(spans)]
        listed[fields[0]] = [None if field == "." else number(field.replace(",", ""), path) for field in fields[1:]]
    raise Failure("%s: table %r has no closing rule" % (path, title))


# ==============================================================================
# Power
# ==============================================================================

def power_parts(power, clock_pins, groups):
    registers = groups["sequential"]
    clocked = groups["clock"]
    parts = collections.OrderedDict()

    def add(name, internal, switching, leakage):
        row = parts.setdefault(name, [0.0, 0.0, 0.0])
        row[0] += internal
        row[1] += switching
        row[2] += leakage

    units = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    clock_detail = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    # Spare row also in a build without spares
    add(SPARE, 0.0, 0.0, 0.0)
    for name, (cell, internal, switching, leakage) in power.items():
        if name not in clock_pins:
            raise Failure("the clock-pin run has no instance %s" % name)
        pin_internal = clock_pins[name][1]
        if is_spare(name):
            add(SPARE, internal, switching, leakage)
        elif cell.startswith("RM_IHPSG13"):
            add("SRAM A_CLK pins (access and clock)", pin_internal, 0.0, 0.0)
            add("SRAM other pins, output nets, leakage", internal - pin_internal, switching, leakage)
        elif name in registers:
            add("register clock pins", pin_internal, 0.0, 0.0)
            add("registers, data pins, Q nets, leakage", internal - pin_internal, switching, leakage)
        elif name in clocked:
            kind = "clock gates" if "slgcp" in cell else "clock tree buffers and inverters"
            add(kind, internal, switching, leakage)
            leaf = plain(name).split("/")[-1]
            if "slgcp" in cell:
                group = "clock gates"
            elif leaf.startswith("delaybuf_"):
                group = "CTS delay buffers of clk_core (delaybuf)"
            elif leaf.startswith("tgen_cfg_delay_"):
                group = "delay chain of clk_cfg"
            elif re.match(r"clkload\d+$", leaf):
                group = "dummy loads (clkload)"
            elif leaf.startswith("tgen_clock_split_"):
                group = "clock split buffers"
            elif leaf.startswith("tgen_tree_pad_"):
                group = "branch balance pads of the tree (tgen_tree_pad)"
            elif leaf.startswith("tgen_route_pad_"):
                group = "branch balance pads after routing (tgen_route_pad)"
            elif leaf.startswith("tgen_sram_clock_"):
                group = "SRAM clock lead stages"
            else:
                group = "tree buffers"
            detail = clock_detail[group]
            detail[0] += 1
            detail[1] += internal
            detail[2] += switching
            detail[3] += leakage
        else:
            row = units[unit_of(name)]
            row[0] += internal
            row[1] += switching
            row[2] += leakage
    order = ["clock tree buffers and inverters", "clock gates", "register clock pins", "SRAM A_CLK pins (access and clock)",
             "registers, data pins, Q nets, leakage", "SRAM other pins, output nets, leakage", SPARE]
    names = [name for name in order if name in parts] + [name for name in parts if name not in order]
    parts = collections.OrderedDict((name, parts[name]) for name in names)
    ordered = sorted(units.items(), key=lambda item: -sum(item[1]))
    for unit, row in ordered:
        add("combinational, %s" % unit, *row)
    total = sum(sum(row) for row in parts.values())
    return parts, total, clock_detail


# ==============================================================================
# Cells
# ==============================================================================

REPAIR = re.compile(r"(place|fanout|wire|max_cap|load_slew|rebuffer|split|gate)\d+$")
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|dll|dlh)")


def cell_kind(row):
    leaf = plain(row["instance"]).split("/")[-1]
    master = row["master"]
    if is_spare(row["instance"]):
        return SPARE, SPARE_RULE
    if row["type"] == "BLOCK":
        return "SRAM macros", "type BLOCK"
    if row["type"] in ("CORE_SPACER", "CORE_WELLTAP") or re.match(r"sg13g2_(fill|decap)", master):
        return "fill, decap and tap", "type CORE_SPACER or master sg13g2_fill_*"
    if row["type"] == "CORE_ANTENNACELL":
        return "antenna diodes", "type CORE_ANTENNACELL"
    if re.match(r"sg13g2_tie(hi|lo)$", master):
        return "ties", "master sg13g2_tiehi or _tielo"
    if "slgcp" in master:
        return "clock gates", "master sg13g2_slgcp_1"
    if SEQUENTIAL.match(master):
        return "registers and lockup latch", "master sg13g2_sdfr*, sg13g2_dllr*"
    if row["clock_output"] == "1" or re.match(r"clkload\d+$", leaf):
        return "clock tree", "output net of type CLOCK, or name clkload<n>"
    if re.match(r"hold\d+$", leaf):
        return "hold buffers", "name hold<n>"
    if REPAIR.match(leaf):
        return "setup and slew repair buffers", "name place, fanout, wire, max_cap, load_slew, rebuffer<n>"
    if re.match(r"(input|output)\d+$", leaf):
        return "port buffers", "name input<n>, output<n>"
    return "logic", "every other cell"


def cell_kinds(cells, power, where):
    """Count, area and power of each kind, with each kind's rule and masters and each instance's area."""
    kinds = collections.OrderedDict()
    rules = {}
    masters = collections.defaultdict(collections.Counter)
    area_of = {}
    for row in cells:
        kind, rule = cell_kind(row)
        name = plain(row["instance"])
        if name not in power:
            raise Failure("%s: %s has no power in the instance table" % (where, name))
        area = number(row["area_um2"], where)
        entry = kinds.setdefault(kind, [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += area
        entry[2] += sum(power[name][1:])
        rules[kind] = rule
        masters[kind][row["master"]] += 1
        area_of[name] = area
    if len(area_of) != len(power):
        raise Failure("%s lists %d instances, the instance table %d" % (where, len(area_of), len(power)))
    return kinds, rules, masters, area_of


# ==============================================================================
# Clock branches
# ==============================================================================

def branch_of(chain):
    """Nearest clock gate above a sink, else the child of its tree's root buffer."""
    for instance in chain:
        if instance.endswith("u_cell") or ".u_cell" in instance:
            return instance
    for index, instance in enumerate(chain):
        if re.match(r"clkbuf_0_", instance):
            return chain[index - 1] if index else instance
    return chain[-1] if chain else "port"


def read_sinks(path):
    sinks = {}
    for row in read_table(path, ["pin", "master", "late_ns", "early_ns", "chain"]):
        chain = [plain(name) for name in row["chain"].split()]
        if not chain:
            raise Failure("%s: %s has no driver chain" % (path, row["pin"]))
        master = row["master"]
        kind = "sram" if master.startswith("RM_") else "gate" if "slgcp" in master else "register"
        gated = any(".u_cell" in name for name in chain)
        sinks[plain(row["pin"])] = {
            "kind": kind, "late": number(row["late_ns"], path), "early": number(row["early_ns"], path),
            "chain": chain, "branch": branch_of(chain), "gated": gated}
    return sinks


def branch_table(sinks):
    branches = collections.defaultdict(list)
    for pin, sink in sinks.items():
        if sink["kind"] == "gate":
            continue
        branches[sink["branch"]].append(sink)
    every = [sink for group in branches.values() for sink in group]
    mean = statistics.fmean(sink["late"] for sink in every)
    rows = []
    for name, group in branches.items():
        late = [sink["late"] for sink in group]
        rows.append((name, "gate" if ".u_cell" in name else "buffer", len(group),
                     sum(1 for sink in group if sink["kind"] == "sram"),
                     min(sink["early"] for sink in group), min(late), statistics.fmean(late), max(late),
                     statistics.fmean(late) - mean))
    rows.sort(key=lambda row: row[6])
    return rows, mean, every


# ==============================================================================
# SRAM accesses
# ==============================================================================

def sram_accesses(activity, run):
    cycles = run["cycles"]
    frames = run["samples"] // 128
    if frames * 128 != run["samples"] or not frames:
        raise Failure("workload DAC sample count %d is not whole bursts of 128" % run["samples"])
    duty = {}
    for sram in SRAMS:
        for pin in ("A_MEN", "A_WEN", "A_REN"):
            key = "%s.u_macro.%s" % (sram, pin)
            if key not in activity:
                raise Failure("activity has no %s" % key)
            duty[sram, pin] = activity[key]
    stall = activity.get("dac_ready")
    if stall is None:
        raise Failure("activity has no dac_ready")

    counts = {}
    for sram in SRAMS:
        enabled = duty[sram, "A_MEN"][1] * cycles
        written = duty[sram, "A_WEN"][1] * cycles
        counts[sram] = {"enabled": enabled, "wen": written}

    # X, Y and the tail raise A_WEN only with A_MEN while nothing stalls.
    for sram in BANKS + ["u_tail"]:
        count = counts[sram]
        count["writes"] = count["wen"] - CLEARING
        count["reads"] = count["enabled"] - count["wen"]
        count["idle_wen"] = 0.0

    # TC0 takes write-backs and the drains to TC0, with A_WEN also high in
    # drains to TC1; TC1 has A_WEN high in every drain.
    tc0, tc1 = counts["u_tc0"], counts["u_tc1"]
    drains = tc1["wen"] - CLEARING
    write_backs = tc0["wen"] - tc1["wen"]
    reads = (tc0["enabled"] + tc1["enabled"] - 2 * CLEARING - write_backs - drains) / 2
    drains_tc0 = tc0["enabled"] - CLEARING - reads - write_backs
    drains_tc1 = tc1["enabled"] - CLEARING - reads
    tc0.update(reads=reads, writes=write_backs + drains_tc0, idle_wen=drains_tc1, drains=drains_tc0)
    tc1.update(reads=reads, writes=drains_tc1, idle_wen=drains_tc0, drains=drains_tc1)
    return counts, frames, stall, drains


def needed_accesses(frames, drains_tc0, drains_tc1):
    """Accesses per frame that the frame schedule calls for, and reads whose data is replaced by zero."""
    need = {}
    per_bank_reads = 4 * 64 + 128 / 4 + TONES / 4
    per_bank_writes = 4 * 64 + TONES / 4
    unused = 128 / 4
    for bank in BANKS:
        need[bank] = (per_bank_reads - unused, per_bank_writes, unused)
    need["u_tc0"] = (TONES, TONES + drains_tc0 / frames, 0.0)
    need["u_tc1"] = (TONES, drains_tc1 / frames, 0.0)
    need["u_tail"] = (64, 64, 0.0)
    return need


def sram_clock_power(energy, fractions, clock_hz):
    """A_CLK power (mW) from state fractions {(men, wen, ren): fraction}."""
    return sum(energy[state] * fraction for state, fraction in fractions.items()) * 1e-12 * clock_hz * 1e3


def independent_states(men, wen, ren):
    states = {}
    for m in (True, False):
        for w in (True, False):
            for r in (True, False):
                states[m, w, r] = (men if m else 1 - men) * (wen if w else 1 - wen) * (ren if r else 1 - ren)
    return states


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--config", default="tgen", help="sign-off configuration whose run is read")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tables", required=True)
    parser.add_argument("--baseline", help="breakdown folder whose figures are printed beside the power and cell tables")
    arguments = parser.parse_args()
    signoff = os.path.join(arguments.build, "signoff", arguments.config)
    work = arguments.work
    baseline = arguments.baseline
    out = []

    # Sign-off figures
    with open(need(os.path.join(signoff, "report.json"))) as handle:
        report = json.load(handle)
    try:
        figures = report["checks"]["power"]["figures"]
        report_mw = figures["power_mw"]["value"]
        report_clock_mw = figures["clock_power_mw"]["value"]
        report_macro_mw = figures["macro_power_mw"]["value"]
        report_sequential_mw = figures["sequential_power_mw"]["value"]
        power_items = {item["name"]: item["text"] for item in report["checks"]["power"]["items"]}
        total_text = power_items["total"]
    except (KeyError, TypeError):
        raise Failure("report.json has no power check with its figures")
    corner = re.search(r"corner (\S+)", total_text)
    if not corner:
        raise Failure("power check names no corner: %r" % total_text)

    # ----------------------------------------------------------------------------
    # Power by part
    # ----------------------------------------------------------------------------

    power = read_power(os.path.join(signoff, "power", "instances.tsv"))
    rerun = read_power(os.path.join(work, "workload.tsv"))
    clock_pins = read_power(os.path.join(work, "clock_pins.tsv"))
    if set(rerun) != set(power):
        raise Failure("the re-run and the power check list different instances")
    worst = max(abs(sum(rerun[name][1:]) - sum(power[name][1:])) for name in power)
    if worst > 1e-9:
        raise Failure("the re-run differs from the power check by %.3g mW on one instance" % worst)
    groups, clocks = read_groups(os.path.join(signoff, "power", "clocks.log"))
    total = sum(sum(values[1:]) for values in power.values())
    if abs(total - report_mw) > 0.001:
        raise Failure("instances.tsv adds to %.4f mW, the power check reported %.4f mW" % (total, report_mw))

    parts, parts_total, clock_detail = power_parts(power, clock_pins, groups)
    rows = [(name, values[0], values[1], values[2], sum(values), 100 * sum(values) / total)
            for name, values in parts.items()]
    rows.append(("total of the rows", sum(r[1] for r in rows), sum(r[2] for r in rows), sum(r[3] for r in rows),
                 parts_total, 100 * parts_total / total))
    title = ("Table power: workload power by part (mW), power check of %s, corner %s"
             % (os.path.basename(arguments.build.rstrip("/")), corner.group(1)))
    header = ["part", "internal", "switching", "leakage", "total", "share %"]
    formats = ["s", ".3f", ".3f", ".4f", ".3f", ".1f"]
    if baseline:
        title += ", beside the baseline %s" % baseline
        header, rows, formats = beside(header, rows, formats, read_listed(os.path.join(baseline, "tables.txt"), "Table power:"))
    out.append(table(title, header, rows, formats))
    out.append("power total %.3f mW, rows %.3f mW, residual %.2e mW, power check %.3f mW, re-run differs by at most %.1e mW per instance\n"
               % (total, parts_total, total - parts_total, report_mw, worst))
    clock_tree = sum(parts.get("clock tree buffers and inverters", [0])) + sum(parts.get("clock gates", [0]))
    registers = sum(parts["register clock pins"]) + sum(parts["registers, data pins, Q nets, leakage"])
    spare_registers = sum(sum(power[name][1:]) for name in groups["sequential"] if is_spare(name) and name in power)
    sram = sum(parts["SRAM A_CLK pins (access and clock)"]) + sum(parts["SRAM other pins, output nets, leakage"])
    out.append("clock tree and gates %.3f mW against the power check's clock group %.3f mW; "
               "registers %.3f mW and spare flip-flops %.3f mW against its sequential group %.3f mW; "
               "SRAMs %.3f mW against its macro group %.3f mW\n"
               % (clock_tree, report_clock_mw, registers, spare_registers, report_sequential_mw, sram, report_macro_mw))

    rows = [(name, *values, sum(values[1:])) for name, values in sorted(clock_detail.items(), key=lambda item: -sum(item[1][1:]))]
    out.append(table("Table clock_parts: clock network by part (mW)",
                     ["part", "cells", "internal", "switching", "leakage", "total"], rows,
                     ["s", "d", ".3f", ".3f", ".4f", ".3f"]))

    # Register internal power, clock pin and the rest
    function_registers = [name for name in power if name in groups["sequential"] and not power[name][0].startswith("RM_")
                          and not is_spare(name)]
    reg_internal = sum(power[name][1] for name in function_registers)
    reg_clock = sum(clock_pins[name][1] for name in function_registers)
    reg_count = len(function_registers)
    out.append("registers %d, internal %.3f mW, clock pins %.3f mW (%.1f%%), %.2f uW per register clock pin\n"
               % (reg_count, reg_internal, reg_clock, 100 * reg_clock / reg_internal, 1e3 * reg_clock / reg_count))

    # ----------------------------------------------------------------------------
    # Cells by kind
    # ----------------------------------------------------------------------------

    columns = ["instance", "master", "type", "area_um2", "placed", "clock_output"]
    cells = read_table(os.path.join(work, "cells.tsv"), columns)
    kinds, rules, masters, area_of = cell_kinds(cells, power, "cells.tsv")
    order = ["logic", "registers and lockup latch", "clock tree", "clock gates", "hold buffers",
             "setup and slew repair buffers", "port buffers", "ties", SPARE, "antenna diodes", "fill, decap and tap",
             "SRAM macros"]
    for kind in kinds:
        if kind not in order:
            raise Failure("unplaced kind %s" % kind)
    rows = [(kind, *kinds.get(kind, [0, 0.0, 0.0]), rules.get(kind, SPARE_RULE)) for kind in order
            if kind in kinds or kind == SPARE]
    rows.append(("all instances", sum(r[1] for r in rows), sum(r[2] for r in rows), sum(r[3] for r in rows), ""))
    title = "Table cells: placed instances of 6_final.odb by kind, with their workload power"
    header = ["kind", "count", "area um2", "power mW", "rule"]
    formats = ["s", "d", ",.1f", ".3f", "s"]
    if baseline:
        # The baseline's re-run (workload.tsv) stands for its power check's
        # instance table, which its breakdown held equal to it.
        base_cells = read_table(os.path.join(baseline, "cells.tsv"), columns)
        base_power = read_power(os.path.join(baseline, "workload.tsv"))
        base_kinds = cell_kinds(base_cells, base_power, os.path.join(baseline, "cells.tsv"))[0]
        listed = dict(base_kinds)
        listed["all instances"] = [sum(values[index] for values in base_kinds.values()) for index in range(3)]
        title += ", beside the baseline %s" % baseline
        header, rows, formats = beside(header, rows, formats, listed)
    out.append(table(title, header, rows, formats))
    clock_by_rule = kinds["clock tree"][0] + kinds.get("clock gates", [0])[0]
    out.append("clock tree and gates by the odb rules %d, power check's clock group %d\n" % (clock_by_rule, len(groups["clock"])))
    out.append("masters: " + "; ".join("%s: %s" % (kind, ", ".join("%s %d" % item for item in masters[kind].most_common(4)))
                                      for kind in ("clock tree", "hold buffers", "setup and slew repair buffers")) + "\n")
    spares = [plain(row["instance"]) for row in cells if is_spare(row["instance"])]
    groups_of_spares = {match.group(1) for match in (re.match(r"spare_g(\d+)_", name) for name in spares) if match}
    out.append("spare cells %d, groups %d, area %.1f um2, power %.4f mW; masters: %s\n"
               % (len(spares), len(groups_of_spares), sum(area_of[name] for name in spares),
                  sum(sum(power[name][1:]) for name in spares),
                  ", ".join("%s %d" % item for item in sorted(masters[SPARE].items())) or "none"))

    # ----------------------------------------------------------------------------
    # Clock branches at the slow corner
    # ----------------------------------------------------------------------------

    sinks = read_sinks(os.path.join(work, "sinks_%s.tsv" % SLOW))
    if CLOCK not in clocks or clocks[CLOCK][1] <= 0:
        raise Failure("clocks.log has no register count of %s" % CLOCK)
    rows, mean, every = branch_table(sinks)
    out.append(table("Table branches: %s insertion by branch at %s (ns), late arrival unless named" % (CLOCK, SLOW),
                     ["branch root", "kind", "sinks", "SRAM", "early min", "min", "mean", "max", "mean - all"],
                     rows, ["s", "s", "d", "d", ".3f", ".3f", ".3f", ".3f", "+.3f"]))
    late = max(every, key=lambda sink: sink["late"])
    early = min(every, key=lambda sink: sink["late"])
    earliest = min(every, key=lambda sink: sink["early"])
    pin_of = {id(sink): pin for pin, sink in sinks.items()}
    out.append("sinks %d (registers %d, SRAM %d), mean late insertion %.3f ns\n"
               % (len(every), sum(1 for s in every if s["kind"] == "register"), sum(1 for s in every if s["kind"] == "sram"), mean))
    out.append("late spread %.3f ns: latest %s (%.3f, branch %s), earliest %s (%.3f, branch %s)\n"
               % (late["late"] - early["late"], pin_of[id(late)], late["late"], late["branch"],
                  pin_of[id(early)], early["late"], early["branch"]))
    out.append("early-to-late spread %.3f ns: earliest early %s (%.3f, branch %s)\n"
               % (late["late"] - earliest["early"], pin_of[id(earliest)], earliest["early"], earliest["branch"]))
    registers_only = [s for s in every if s["kind"] == "register"]
    rlate = max(registers_only, key=lambda s: s["late"])
    rearly = min(registers_only, key=lambda s: s["late"])
    out.append("register-only late spread %.3f ns: %s (%s) to %s (%s)\n"
               % (rlate["late"] - rearly["late"], pin_of[id(rearly)], rearly["branch"], pin_of[id(rlate)], rlate["branch"]))
    rearliest = min(registers_only, key=lambda s: s["early"])
    out.append("register-only early-to-late spread %.3f ns: early %.3f at %s (%s) to late %.3f at %s (%s)\n"
               % (rlate["late"] - rearliest["early"], rearliest["early"], pin_of[id(rearliest)], rearliest["branch"],
                  rlate["late"], pin_of[id(rlate)], rlate["branch"]))
    for pin, sink in sorted(sinks.items()):
        if pin.startswith("u_seq/ifft_active"):
            out.append("previous pair: %s late %.3f early %.3f branch %s\n" % (pin, sink["late"], sink["early"], sink["branch"]))
    gates = {pin: sink for pin, sink in sinks.items() if sink["kind"] == "gate"}
    for pin, sink in sorted(gates.items()):
        if "g_beside[0].u_cg_lane" in pin:
            group = [s for s in every if s["branch"] == pin.rsplit("/", 1)[0]]
            out.append("previous pair: gate %s CLK late %.3f, its %d sinks late %.3f to %.3f\n"
                       % (pin, sink["late"], len(group), min(s["late"] for s in group), max(s["late"] for s in group)))

    # Gated branches away from the mean
    gated = [row for row in rows if row[1] == "gate"]
    early_rows = sorted(gated, key=lambda row: row[8])[:5]
    late_rows = sorted(gated, key=lambda row: -row[8])[:5]
    out.append(table("Table gated_extremes: gated branches furthest from the mean late insertion (ns)",
                     ["branch root", "sinks", "mean", "mean - all"],
                     [(r[0], r[2], r[6], r[8]) for r in early_rows + late_rows], ["s", "d", ".3f", "+.3f"]))

    # ----------------------------------------------------------------------------
    # Hold buffers
    # ----------------------------------------------------------------------------

    skewed = {}
    for corner_name in (FAST, SLOW):
        holds = read_table(os.path.join(work, "hold_%s.tsv" % corner_name),
                           ["instance", "master", "delay_ns", "slack_ns", "launch_ns", "capture_ns", "start", "end"])
        corner_sinks = read_sinks(os.path.join(work, "sinks_%s.tsv" % corner_name)) if corner_name != SLOW else sinks
        by_instance = collections.defaultdict(list)
        for pin, sink in corner_sinks.items():
            by_instance[pin.rsplit("/", 1)[0]].append(sink)
        kinds = collections.defaultdict(lambda: [0, 0.0, [], 0])
        pairs = collections.defaultdict(lambda: [0, 0.0, []])
        delay_total = 0.0
        area_total = 0.0
        for row in holds:
            name = plain(row["instance"])
            delay = number(row["delay_ns"], "hold table")
            delay_total += delay
            if name not in area_of:
                raise Failure("hold buffer %s is not in the database" % name)
            area_total += area_of[name]
            if row["slack_ns"] == ".":
                kind = kinds["no hold path", ""]
                kind[0] += 1
                kind[1] += delay
                continue
            start = plain(row["start"])
            end = plain(row["end"])
            launch = by_instance.get(start.rsplit("/", 1)[0]) if "/" in start else None
            capture = by_instance.get(end.rsplit("/", 1)[0]) if "/" in end else None
            launch_kind = "register" if launch else "input port" if "/" not in start else "clk_cfg register"
            capture_kind = ("SRAM input" if capture and capture[0]["kind"] == "sram" else
                            "register" if capture else "output port" if "/" not in end else "other")
            kind = kinds[launch_kind, capture_kind]
            kind[0] += 1
            kind[1] += delay
            if launch and capture:
                skew = capture[0]["late"] - min(sink["early"] for sink in launch)
                kind[2].append(skew)
                kind[3] += skew > 0
                if capture_kind == "register":
                    skewed.setdefault(corner_name, []).append(name)
                    pair = pairs[launch[0]["branch"], capture[0]["branch"]]
                    pair[0] += 1
                    pair[1] += delay
                    pair[2].append(skew)
        out.append("hold buffers at %s: %d, delay %.2f ns in total (%.3f ns mean), area %.1f um2\n"
                   % (corner_name, len(holds), delay_total, delay_total / len(holds), area_total))
        rows = [(launch, capture, n, d, statistics.fmean(skews) if skews else None, later if skews else None)
                for (launch, capture), (n, d, skews, later) in sorted(kinds.items(), key=lambda item: -item[1][0])]
        out.append(table("Table hold_%s: hold buffers by launch and capture at %s" % (corner_name.split("_")[0], corner_name),
                         ["launch", "capture", "buffers", "delay ns", "capture late - launch early ns", "capture later"],
                         rows, ["s", "s", "d", ".2f", "+.3f", "d"]))
        rows = sorted(((a, b, n, d, statistics.fmean(k)) for (a, b), (n, d, k) in pairs.items()), key=lambda row: -row[2])
        out.append(table("Table hold_pairs_%s: register-to-register hold buffers by branch at %s (top 10)"
                         % (corner_name.split("_")[0], corner_name),
                         ["launch branch", "capture branch", "buffers", "delay ns", "capture late - launch early ns"],
                         rows[:10], ["s", "s", "d", ".2f", "+.3f"]))

    # ----------------------------------------------------------------------------
    # SRAM accesses
    # ----------------------------------------------------------------------------

    activity = read_activity(os.path.join(signoff, "activity", "activity.tcl"))
    run = read_run(os.path.join(signoff, "activity", "run.log"))
    counts, frames, stall, drains = sram_accesses(activity, run)
    clock_hz = activity[CLOCK][0] / 2
    energy = read_sram_energy(os.path.join(signoff, "power", "macro0.lib"))
    frame_ns = run["frame"] * run["period_ns"]
    need_table = needed_accesses(frames, counts["u_tc0"]["drains"], counts["u_tc1"]["drains"])
    rows = []
    for sram in SRAMS:
        men, wen = activity["%s.u_macro.A_MEN" % sram], activity["%s.u_macro.A_WEN" % sram]
        count = counts[sram]
        reads, writes = count["reads"] / frames, count["writes"] / frames
        needed = need_table[sram]
        rows.append((sram, men[1], men[0] / clock_hz / 2 * run["frame"], wen[1], reads, writes,
                     needed[0], needed[1], reads - needed[0], writes - needed[1]))
    out.append("workload: %d cycles, %d frames of %d cycles, dac_ready density %.3g duty %.3f, clk_core %.4g Hz, "
               "%.1f drains in all against %d tone updates\n"
               % (run["cycles"], frames, run["frame"], stall[0], stall[1], clock_hz, drains, run["updates"]))
    out.append(table("Table sram: SRAM accesses per frame on the workload, measured against needed",
                     ["SRAM", "A_MEN duty", "A_MEN rises / frame", "A_WEN duty", "reads", "writes",
                      "reads needed", "writes needed", "extra reads", "extra writes"],
                     rows, ["s", ".4f", ".1f", ".4f", ".1f", ".1f", ".1f", ".1f", "+.1f", "+.1f"]))

    # A_CLK power as the power check evaluates it and with the measured states
    rows = []
    check_total = 0.0
    joint_total = 0.0
    for sram in SRAMS:
        cycles = run["cycles"]
        men = activity["%s.u_macro.A_MEN" % sram][1]
        wen = activity["%s.u_macro.A_WEN" % sram][1]
        ren = activity["%s.u_macro.A_REN" % sram][1]
        independent = sram_clock_power(energy, independent_states(men, wen, ren), clock_hz)
        count = counts[sram]
        read = count["reads"] / cycles
        write = (count["writes"] + CLEARING) / cycles
        idle_wen = (count["wen"] - count["writes"] - CLEARING) / cycles
        idle_ren = 1 - read - write - idle_wen
        joint = sram_clock_power(energy, {(True, False, True): read, (True, True, False): write,
                                          (False, True, False): idle_wen, (False, False, True): idle_ren}, clock_hz)
        measured = clock_pins["%s/u_macro" % sram][1]
        if abs(independent - measured) > 0.01 * measured + 1e-4:
            raise Failure("%s A_CLK power %.4f mW from the Liberty and duties, %.4f mW from the power check"
                          % (sram, independent, measured))
        check_total += measured
        joint_total += joint
        rows.append((sram, measured, independent, joint, joint - measured))
    rows.append(("all", check_total, None, joint_total, joint_total - check_total))
    out.append(table("Table sram_clock: SRAM A_CLK power (mW), as the power check takes it and from the measured access states",
                     ["SRAM", "power check", "Liberty, independent duties", "Liberty, access states", "difference"],
                     rows, ["s", ".3f", ".3f", ".3f", "+.3f"]))
    read_energy = energy[True, False, True]
    unused = sum(need_table[bank][2] for bank in BANKS)
    saving = unused * read_energy * 1e-12 / (frame_ns * 1e-9) * 1e3
    extra = sum(counts[bank]["reads"] / frames - need_table[bank][0] for bank in BANKS)
    out.append("SRAM read energy %.2f pJ, write %.2f pJ (typical Liberty); reads whose data the schedule replaces by zero "
               "%.0f per frame over X and Y (%.3f mW if issued); reads issued beyond those needed %+.1f per frame over X and Y\n"
               % (read_energy, energy[True, True, False], unused, saving, extra))

    # ----------------------------------------------------------------------------
    # Units against their working time
    # ----------------------------------------------------------------------------

    gate_open = {}
    for pin, sink in sinks.items():
        if sink["kind"] != "gate":
            continue
        gate = pin.rsplit("/", 1)[0]
        key = gate.replace("/", ".") + ".GCLK"
        if key not in activity:
            raise Failure("activity has no %s" % key)
        gate_open[gate] = activity[key][0] / activity[CLOCK][0]
    unit_rows = []
    for unit in sorted({unit_of(name) for name in power if "/" in name and not power[name][0].startswith("RM_")}):
        members = [name for name in power if unit_of(name) == unit and name not in groups["clock"] and not is_spare(name)]
        regs = [name for name in members if name in groups["sequential"]]
        logic = [name for name in members if name not in groups["sequential"] and name not in groups["clock"]]
        unit_sinks = [sinks[name + "/CLK"] for name in regs if name + "/CLK" in sinks]
        ungated = [name for name in regs if name + "/CLK" in sinks and not sinks[name + "/CLK"]["gated"]]
        gates = [gate for gate in gate_open if unit_of(gate) == unit]
        opened = max((gate_open[gate] for gate in gates), default=None)
        switching = sum(power[name][2] for name in logic + regs)
        ungated_clock = sum(clock_pins[name][1] for name in ungated)
        unit_rows.append((unit, len(regs), len(regs) - len(ungated) if unit_sinks else None, len(ungated), len(gates),
                          opened, sum(sum(power[name][1:]) for name in members), switching, ungated_clock))
    out.append(table("Table units: units against the time their clock gates are open",
                     ["unit", "registers", "gated", "ungated", "gates", "most open", "cells mW", "switching mW", "ungated clock pins mW"],
                     unit_rows, ["s", "d", "d", "d", "d", ".3f", ".3f", ".3f", ".3f"]))
    rows = sorted(((gate, value) for gate, value in gate_open.items()), key=lambda item: item[0])
    out.append(table("Table gates: clock gate open fraction (GCLK toggles over clk_core toggles)",
                     ["clock gate", "open"], rows, ["s", ".3f"]))

    # ----------------------------------------------------------------------------
    # Timing margins for the candidates
    # ----------------------------------------------------------------------------

    slow_slacks = read_slacks(os.path.join(signoff, "timing", "func", SLOW, "sta.tsv"))
    fast_slacks = read_slacks(os.path.join(signoff, "timing", "func", FAST, "sta.tsv"))
    lines = []
    for label, slacks, side in (("setup " + SLOW, slow_slacks, "max"), ("hold " + FAST, fast_slacks, "min"),
                                ("hold " + SLOW, slow_slacks, "min")):
        chosen = [s for s in slacks if s[0] == side and s[1] in ("setup", "hold")]
        worst = min(chosen, key=lambda s: s[2])
        lines.append("%s worst %.3f ns at %s from %s" % (label, worst[2], worst[3], worst[4]))
        for pattern, name in ((r"u_(x|y)\d/u_macro/A_MEN$", "X/Y A_MEN"), (r"u_tc\d/u_macro/A_MEN$", "TC A_MEN"),
                              (r"u_placer/place_wdata", "placer write data"), (r"u_(x|y)\d/u_macro/A_ADDR", "X/Y A_ADDR")):
            found = [s for s in chosen if re.search(pattern, s[3])]
            if not found:
                raise Failure("no %s %s endpoint in the timing facts" % (label, name))
            least = min(found, key=lambda s: s[2])
            lines.append("%s %s least %.3f ns at %s from %s" % (label, name, least[2], least[3], least[4]))
    out.append("\n".join(lines) + "\n")

    # ----------------------------------------------------------------------------
    # Candidates
    # ----------------------------------------------------------------------------

    def measure(names):
        return (len(names), sum(sum(power[name][1:]) for name in names), sum(area_of.get(name, 0.0) for name in names))

    hold_names = [name for name in power if re.search(r"(^|/)hold\d+$", name)]
    delay_names = [name for name in power if re.search(r"(^|/)delaybuf_\d+_", name)]
    load_names = [name for name in power if re.match(r"clkload\d+$", name)]
    rows = [("hold buffers, all", *measure(hold_names)),
            ("hold buffers, register to register at %s" % FAST, *measure(skewed.get(FAST, []))),
            ("CTS delay buffers of clk_core (delaybuf)", *measure(delay_names)),
            ("CTS dummy loads (clkload)", *measure(load_names))]
    out.append(table("Table candidates: cells behind the candidates, workload power and area",
                     ["cells", "count", "power mW", "area um2"], rows, ["s", "d", ".3f", ",.1f"]))
    worst = min((entry for entry in slow_slacks if entry[0] == "max" and entry[1] == "setup"), key=lambda entry: entry[2])
    for label, point in (("worst setup start", worst[4]), ("worst setup end", worst[3])):
        # A path from or to a port has no clock pin of its own at that end
        if "/" not in point:
            out.append("%s %s: a port\n" % (label, point))
            continue
        pin = point.rsplit("/", 1)[0] + "/CLK"
        if pin not in sinks:
            raise Failure("no clock arrival at %s" % pin)
        sink = sinks[pin]
        out.append("%s %s: branch %s, late %.3f, early %.3f ns\n" % (label, pin, sink["branch"], sink["late"], sink["early"]))
    ifft_ungated = [name for name in power if unit_of(name) == "u_ifft" and name in groups["sequential"]
                    and name + "/CLK" in sinks and not sinks[name + "/CLK"]["gated"]]
    ifft_open = max(value for gate, value in gate_open.items() if gate.startswith("u_ifft/"))
    ifft_clock = sum(clock_pins[name][1] for name in ifft_ungated)
    out.append("u_ifft ungated registers %d, clock pins %.3f mW, gates open at most %.3f, idle share %.3f mW\n"
               % (len(ifft_ungated), ifft_clock, ifft_open, ifft_clock * (1 - ifft_open)))

    text = "\n".join(out)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.tables)), exist_ok=True)
    with open(arguments.tables, "w") as handle:
        handle.write(text)
    print(text)
    print("breakdown complete")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print("FAIL  %s" % failure)
        sys.exit(1)
