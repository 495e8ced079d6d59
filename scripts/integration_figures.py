#!/usr/bin/env python3
import argparse
import csv
import json
import re
import subprocess
import sys
from pathlib import Path

CORNERS = (("slow", "SS"), ("fast", "FF"))
# register classes of the clock latency report, each listed where it is not every register
CLASSES = (("registers-balanced", "balanced registers"), ("registers-early", "registers early by design"),
           ("registers-mean", "registers at the mean"))

# the constraints are evaluated by Tcl itself, with the timing commands
# recorded instead of applied, so every expression and variable is exactly
# what a timer would see
SDC_RECORDER = r"""
rename source tcl_source
proc source {path} {
  if {[file normalize $path] eq "/opt/signoff/sdc.tcl"} return
  uplevel #0 [list tcl_source $path]
}
proc record {args} { puts [join $args "\t"] }
proc names {objects} { return [join [lrange $objects 1 end] " "] }
proc at_mean_arrival {clock} { return [list -clock $clock -mean] }
proc get_ports {args} { return [list ports {*}[lindex $args end]] }
proc all_inputs {} { return {ports all_inputs} }
proc all_outputs {} { return {ports all_outputs} }
proc all_clocks {} { return {clocks *} }
proc get_lib_cells {pattern} { return [list cells $pattern] }
proc set_cmd_units {args} {}
proc set_timing_derate {args} {}
proc set_driving_cell {args} { record driver [lindex $args [expr {[lsearch $args -lib_cell] + 1}]] }
proc set_load {value objects} { record load $value [names $objects] }
proc set_case_analysis {value objects} { record case $value [names $objects] }
proc create_clock {args} {
  set period [lindex $args [expr {[lsearch $args -period] + 1}]]
  record clock [lindex $args [expr {[lsearch $args -name] + 1}]] $period
}
proc set_clock_uncertainty {args} {
  set from ""
  set to ""
  set kind both
  set value ""
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -setup { set kind setup }
      -hold { set kind hold }
      -from { set from [lindex $args [incr i]] }
      -to { set to [lindex $args [incr i]] }
      default { if {$value eq ""} { set value $word } }
    }
  }
  record uncertainty $kind $value $from $to
}
proc port_delay {direction arguments} {
  set clock ""
  set reference pin
  set side both
  set value ""
  set objects [lindex $arguments end]
  for {set i 0} {$i < [llength $arguments] - 1} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -clock { set clock [lindex $arguments [incr i]] }
      -mean { set reference mean }
      -reference_pin { incr i; set reference mean }
      -max { set side max }
      -min { set side min }
      -add_delay {}
      default { set value $word }
    }
  }
  record delay $direction $clock $reference $side $value [names $objects]
}
proc set_input_delay {args} { port_delay input $args }
proc set_output_delay {args} { port_delay output $args }
proc set_max_delay {args} {
  record max_delay [lindex $args 0] [names [lindex $args end]]
}
proc set_false_path {args} {
  record false_path [expr {"-hold" in $args ? "hold" : "all"}] [names [lindex $args end]]
}
if {[catch {source [lindex $argv 0]} message]} {
  puts stderr $message
  exit 1
}
"""


def fail(message):
    print(f"integration_figures: {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    return path


def read_constraints(path):
    result = subprocess.run(["tclsh", "/dev/stdin", str(need(path))], input=SDC_RECORDER,
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cannot evaluate {path}: {result.stderr.strip()}")
    records = [line.split("\t") for line in result.stdout.splitlines() if line]
    if not any(record[0] == "clock" for record in records):
        fail(f"{path} creates no clock")
    return records


def read_latency(path):
    latency = {}
    source = None
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        if line.startswith("# clock latency of"):
            match = re.match(r"# clock latency of (\S+), (.+), in ps$", line)
            if not match:
                fail(f"{path}: cannot read the header '{line}'")
            source = f"{match.group(1)} with {match.group(2)}"
            continue
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 7:
            fail(f"{path} line {number} is not 'clock corner group pins mean min max': {line}")
        clock, corner, group, pins, mean, low, high = fields
        latency[(clock, corner, group)] = (int(pins), float(mean), float(low), float(high))
    if source is None:
        fail(f"{path} has no header line")
    for clock in ("clk", "clk_axi"):
        for corner, _ in CORNERS:
            if (clock, corner, "registers") not in latency:
                fail(f"{path} has no registers line for {clock} at {corner}")
    return latency, source


def read_chains(path):
    chains = []
    for line in need(path).read_text().splitlines():
        if line.startswith("chain "):
            fields = line.split()
            if len(fields) != 6:
                fail(f"{path}: cannot read '{line}'")
            chains.append({"index": int(fields[1]), "clock": fields[2], "length": int(fields[3]),
                           "scan_in": fields[4], "scan_out": fields[5]})
    if not chains:
        fail(f"{path} lists no chain")
    return chains


def read_tcl_list(text, name):
    match = re.search(r"^set ::so::%s \[list (.*)\]$" % name, text, re.M)
    if not match:
        fail(f"no {name} in the sign-off's IR script")
    return match.group(1)


def read_signoff(folder):
    report = json.loads(need(folder / "report.json").read_text())
    figures = report.get("figures", {})
    checks = report.get("checks", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                "workload_ns", "workload_energy_nj"):
        if key not in figures:
            fail(f"report.json has no figure {key}")
    for check in ("power", "ir"):
        if checks.get(check, {}).get("status") not in ("pass", "fail"):
            fail(f"report.json has no result of the {check} check")

    total = next((item["text"] for item in checks["power"]["items"] if item["name"] == "total"), None)
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total or "")
    if not match:
        fail("report.json does not say which run, mode and corner the power comes from")
    workload, mode, corner = match.groups()

    macros = set()
    with need(folder / "power" / "instances.tsv").open() as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["cell"] == "fakeregfile_128x64":
                macros.add(row["instance"])
    if len(macros) != 8:
        fail(f"power/instances.tsv lists {len(macros)} SRAM instances, not 8")

    rails = []
    for item in checks["ir"]["items"]:
        match = re.match(r"drop/(\S+)$", item["name"])
        if not match:
            continue
        net = match.group(1)
        text = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)", item["text"])
        if not text:
            fail(f"cannot read the IR item '{item['text']}'")
        script = need(folder / "ir" / f"{net}.tcl").read_text()
        volts = float(re.search(r'^set ::so::volts "([\d.]+)"', script, re.M).group(1))
        sources = re.findall(r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]',
                             read_tcl_list(script, "sources"))
        if not sources:
            fail(f"ir/{net}.tcl has no feed points")
        watts = dict((name.replace("\\", ""), float(value)) for name, value in
                     re.findall(r'"([^"]+)" "([-\d.e+]+)"', read_tcl_list(script, "watts")))
        sram_watts = sum(value for name, value in watts.items() if name in macros)
        worst = {"sram": 0.0, "cells": 0.0}
        with need(folder / "ir" / f"{net}.voltage.csv").open() as stream:
            for row in csv.DictReader(stream):
                voltage = float(row["Voltage"])
                drop = volts - voltage if voltage > volts / 2 else voltage
                kind = "sram" if row["Instance"] in macros else "cells"
                worst[kind] = max(worst[kind], drop)
        widths = {int(x1) - int(x0) for _, x0, _, x1, _ in sources}
        rails.append({"net": net, "percent": float(text.group(1)), "limit": float(text.group(2)),
                      "millivolts": float(text.group(3)), "where": text.group(4), "volts": volts,
                      "layers": sorted({layer for layer, *_ in sources}), "shapes": len(sources),
                      "width_um": sorted(width / 1000 for width in widths),
                      "sram_share": sram_watts / sum(watts.values()),
                      "worst_sram_mv": worst["sram"] * 1000, "worst_cells_mv": worst["cells"] * 1000})
    if not rails:
        fail("report.json has no IR drop by rail")
    return {"figures": figures, "workload": workload, "mode": mode, "corner": corner,
            "rails": rails, "verdict": report.get("verdict")}


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(("   * - " if column == 0 else "     - ") + str(cell))
    lines.append("")
    return lines


def ports_text(patterns):
    return ", ".join(f"``{pattern}``" for pattern in patterns.split())


def interface_of(patterns):
    first = patterns.split()[0]
    for prefix, name in (("in_", "ingress"), ("out_", "egress"), ("axi_", "AXI4-Lite"),
                         ("rst", "reset"), ("scan_in", "scan"), ("scan_out", "scan"), ("scan_en", "test")):
        if first.startswith(prefix):
            return name
    fail(f"no interface for the ports {patterns}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--latency", required=True)
    parser.add_argument("--scan-chains", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--output", default="doc/integration_figures.rst")
    options = parser.parse_args()
    run = f"run {options.run}"

    constraints = Path(options.constraints)
    modes = {"flow": read_constraints(constraints / "rdu_flow.sdc"),
             "func": read_constraints(constraints / "rdu_func.sdc"),
             "shift": read_constraints(constraints / "rdu_shift.sdc")}
    latency, latency_source = read_latency(options.latency)
    chains = read_chains(options.scan_chains)
    signoff = read_signoff(Path(options.signoff))

    lines = [f".. generated by scripts/integration_figures.py from {run}, do not edit", ""]

    # clocks
    lines += ["Clock figures", "~~~~~~~~~~~~~", ""]
    lines += [f"The insertion delay is the arrival of each clock at the block's register clock pins, counted "
              f"from the edge at the block's clock pin, as measured on {latency_source} of {run}. "
              f"The spread is the difference between the latest and the earliest register.", ""]
    rows = []
    for clock in ("clk", "clk_axi"):
        for corner, label in CORNERS:
            pins, mean, low, high = latency[(clock, corner, "registers")]
            rows.append([f"``{clock}``", label, pins, f"{mean:.1f}", f"{low:.1f}", f"{high:.1f}", f"{high - low:.1f}"])
            for group, name in CLASSES:
                if (clock, corner, group) in latency and latency[(clock, corner, group)][0] != pins:
                    count, mean, low, high = latency[(clock, corner, group)]
                    rows.append([f"``{clock}`` ({name})", label, count, f"{mean:.1f}", f"{low:.1f}",
                                 f"{high:.1f}", f"{high - low:.1f}"])
            if (clock, corner, "srams") in latency:
                pins, mean, low, high = latency[(clock, corner, "srams")]
                rows.append([f"``{clock}`` (SRAM clock pins)", label, pins, f"{mean:.1f}", f"{low:.1f}",
                             f"{high:.1f}", f"{high - low:.1f}"])
    lines += table(f"Clock insertion delay in ps, {run}",
                   ["clock", "corner", "register clock pins", "mean", "earliest", "latest", "spread"], rows)
    if any(group in ("registers-early", "registers-mean") for _, _, group in latency):
        lines += ["The plan clocks some registers early by design: the column pipeline and the ingress capture "
                  "registers, so that paths from the input ports and along the columns need fewer hold buffers, "
                  "and the registers behind ``out_ready`` at the mean. The other registers are balanced, and the "
                  "first line of each clock and corner covers them all.", ""]
    if not any(group == "srams" for _, _, group in latency):
        lines += ["The SRAM clock pins are not in the latency report of this run, so the table covers the "
                  "registers only.", ""]

    uncertainty = {}
    for record in modes["flow"]:
        if record[0] == "uncertainty":
            _, kind, value, source, target = record
            uncertainty[(kind, source or "*", target or "*")] = float(value)
    skews = set()
    for kind in ("setup", "hold"):
        base = uncertainty.get((kind, "*", "*"))
        for pair in (("clk", "clk_axi"), ("clk_axi", "clk")):
            between = uncertainty.get((kind, *pair))
            if base is None or between is None:
                fail(f"rdu_flow.sdc sets no {kind} uncertainty between clk and clk_axi")
            skews.add(between - base)
    if len(skews) != 1:
        fail(f"the uncertainty between the clocks gives different skews: {sorted(skews)}")
    skew = skews.pop()
    lines += [f"The skew between the ``clk`` and ``clk_axi`` pins must stay within {skew:.0f} ps at every "
              f"corner, in both directions (constraints of {run}). The constraints add these {skew:.0f} ps to the setup and hold "
              f"uncertainty of every path between the two clocks.", ""]

    # hold at the inputs
    rows = []
    for record in modes["func"]:
        if record[0] != "delay" or record[1] != "input" or record[4] not in ("min", "both"):
            continue
        _, _, clock, reference, _, value, patterns = record
        if reference != "mean":
            continue
        cells = [interface_of(patterns), ports_text(patterns), f"``{clock}``", f"{float(value):.0f}"]
        for corner, _ in CORNERS:
            cells.append(f"{float(value) + latency[(clock, corner, 'registers')][1]:.1f}")
        rows.append(cells)
    lines += ["Hold at the inputs", "~~~~~~~~~~~~~~~~~~", ""]
    lines += ["The minimum input delays count from the mean clock arrival at the registers, so an input must "
              "hold its value after the clock edge at the block's pin for the minimum delay plus the mean "
              "insertion delay of its clock. The block's hold uncertainty is inside these figures.", ""]
    lines += table(f"Hold requirement at the input pins in ps, mode func, insertion delay of {run}",
                   ["interface", "ports", "clock", "minimum input delay", "hold at SS", "hold at FF"], rows)
    asynchronous = [record[2] for record in modes["func"] if record[0] == "false_path" and record[1] == "hold"]
    if asynchronous:
        lines += [f"The resets ({ports_text(' '.join(asynchronous))}) are asynchronous and have no hold "
                  "requirement.", ""]

    # port budgets
    periods = {mode: {record[1]: float(record[2]) for record in records if record[0] == "clock"}
               for mode, records in modes.items()}
    budgets = {}
    for mode, records in modes.items():
        for record in records:
            if record[0] == "delay":
                _, direction, clock, reference, side, value, patterns = record
                entry = budgets.setdefault((direction, patterns), {"clock": clock, "reference": reference})
                entry.setdefault(mode, {})
                for edge in (("max", "min") if side == "both" else (side,)):
                    entry[mode][edge] = float(value)
            elif record[0] == "max_delay":
                entry = budgets.setdefault(("input", record[2]), {})
                entry.setdefault("bound", {})[mode] = float(record[1])
    rows = []
    for (direction, patterns), entry in budgets.items():
        cells = [interface_of(patterns), ports_text(patterns), direction, f"``{entry.get('clock', '')}``"]
        for mode in ("flow", "func", "shift"):
            values = entry.get(mode, {})
            if "bound" in entry and mode in entry["bound"]:
                cells.append(f"asynchronous, at most {entry['bound'][mode]:.0f}")
            elif "max" in values:
                cells.append(f"{values['max']:.0f} / {values.get('min', values['max']):.0f}")
            else:
                fail(f"mode {mode} sets no delay on {patterns}")
        rows.append(cells)
    cases = {}
    for mode, records in modes.items():
        cases[mode] = ", ".join(f"``{record[2]}`` = {record[1]}" for record in records if record[0] == "case") or "none"
    lines += ["Port budgets", "~~~~~~~~~~~~", ""]
    lines += ["Each entry gives the maximum and minimum delay outside the block in ps, counted from the mean "
              "clock arrival at the registers. The flow's constraints leave ``scan_en`` and ``test_mode`` free, "
              "and sign-off holds them constant in each mode.", ""]
    lines += table(f"Clocks and case analysis by mode, constraints of {run}",
                   ["mode", "clk period (ps)", "clk_axi period (ps)", "constant pins"],
                   [[mode, f"{periods[mode]['clk']:.0f}", f"{periods[mode]['clk_axi']:.0f}", cases[mode]]
                    for mode in ("flow", "func", "shift")])
    lines += table(f"Port budgets in ps (max / min), constraints of {run}",
                   ["interface", "ports", "direction", "clock", "flow", "func", "shift"], rows)
    loads = [record[1] for record in modes["flow"] if record[0] == "load"]
    drivers = [record[1] for record in modes["flow"] if record[0] == "driver"]
    if not loads or not drivers:
        fail("rdu_flow.sdc sets no port load or driving cell")
    lines += [f"Every input is driven by ``{drivers[0]}`` and every port carries {float(loads[0]):.0f} fF "
              "in all three modes.", ""]

    # scan chains
    lines += ["Scan chains", "~~~~~~~~~~~", ""]
    rows = [[chain["index"], f"``{chain['clock']}``", chain["length"], f"``{chain['scan_in']}``",
             f"``{chain['scan_out']}``"] for chain in sorted(chains, key=lambda chain: chain["index"])]
    lines += table(f"Scan chains, {run}", ["chain", "clock", "length", "input", "output"], rows)
    lines += [f"The {len(chains)} chains hold {sum(chain['length'] for chain in chains):,} scan flops. "
              f"A full load takes {max(chain['length'] for chain in chains)} shift cycles.", ""]

    # power
    figures = signoff["figures"]
    lines += ["Power", "~~~~~", ""]
    rows = [[f"``{rail['net']}``", ", ".join(rail["layers"]), rail["shapes"],
             " and ".join(f"{width:g}" for width in rail["width_um"])] for rail in signoff["rails"]]
    lines += table(f"Supply pins, {run}", ["net", "layer", "straps", "width (um)"], rows)
    rows = []
    for rail in signoff["rails"]:
        rows.append([f"``{rail['net']}``", f"{rail['volts']:g}", f"{rail['percent']:.2f} ({rail['millivolts']:.1f} mV)",
                     f"{rail['limit']:g}", f"{rail['worst_sram_mv']:.1f}", f"{rail['worst_cells_mv']:.1f}",
                     f"{100 * rail['sram_share']:.0f}"])
    lines += table(f"Static IR drop at {signoff['corner']} on the workload {signoff['workload']}, {run} "
                   "(estimate, see below)",
                   ["rail", "supply (V)", "worst drop (%)", "limit (%)", "worst at an SRAM (mV)",
                    "worst at a standard cell (mV)", "SRAM share of the current (%)"], rows)
    macro = figures["macro_power_mw"]
    rows = [["total", f"{figures['power_mw']:.1f}", "estimate"],
            ["SRAMs (8)", f"{macro:.1f}", "estimate"],
            ["standard cells", f"{figures['power_mw'] - macro:.1f}", ""],
            ["of which clock network", f"{figures['clock_power_mw']:.1f}", ""],
            ["of which registers", f"{figures['sequential_power_mw']:.1f}", ""],
            ["of which logic", f"{figures['combinational_power_mw']:.1f}", ""],
            ["leakage, all cells", f"{figures['leakage_power_mw']:.2f}", "estimate"]]
    lines += table(f"Power in mW at {signoff['corner']}, mode {signoff['mode']}, workload {signoff['workload']} "
                   f"({figures['workload_ns']:.0f} ns, {figures['workload_energy_nj']:.0f} nJ), {run}",
                   ["part", "power", "note"], rows)
    lines += ["The SRAM has a typical-only abstract model. Its power is what its Liberty view states plus "
              "2 mW a macro added for IR analysis, so the SRAM power, the totals that contain "
              "it and the IR drop, which the SRAMs dominate, are estimates. The timing of the SRAM paths at SS "
              "and FF rests on the same typical view with a 10% derate and is an estimate as well.", ""]

    output = Path(options.output)
    output.write_text("\n".join(lines).rstrip("\n") + "\n")
    print(f"integration_figures: wrote {output} from {run}")


if __name__ == "__main__":
    main()
