"""Correlation of endpoint slack between the flow's estimate at global route
and the extracted parasitics of the routed layout.
Scan enable pins are counted apart, since sign-off holds scan_en constant.

Reads the two tables that scripts/correlate.tcl writes (endpoint, setup slack
at the worst corner, hold slack at slow and at fast; get_property gives the
slacks in ps, and the table holds them scaled by 1e12 by format_time, which is
undone here), takes the 100 worst setup and the 100 worst hold endpoints of the
routed table, and prints the gap (routed minus global route) by path class.
It then prints, for each class of the flow's repair margins, the largest fall
among the endpoints that the repair left at its margin, taken as those whose
estimate lies within 10 ps of the margin that the class aimed at, and the
margin that would bring such an endpoint to the block's slack target once
routed.
The aims are read from the flow settings beside this script, or given as
check:class=ps pairs (for example setup:rest=30,hold:rest=15,hold:ingress=6)
for a run made with other settings. Hold is taken at FF.
Usage: correlate_report.py GLOBAL_ROUTE_TABLE ROUTED_TABLE [AIMS]
"""
import math
import os
import re
import sys


def read(path):
    table = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4:
                raise SystemExit(f"{path}: unparsed line: {line.rstrip()}")
            values = []
            for field in fields[1:]:
                values.append(float("inf") if field == "inf" else float(field) / 1e12)
            table[fields[0]] = values
    if not table:
        raise SystemExit(f"{path}: no endpoints")
    return table


def kind(endpoint):
    if "/" not in endpoint:
        return "output port"
    inst, pin = endpoint.rsplit("/", 1)
    if "u_sram" in inst:
        return "sram " + re.sub(r"\[\d+\]", "", pin)
    place = "column" if inst.startswith("u_column_") else inst.split(".")[0]
    if pin == "SI":
        return f"{place} scan in"
    if pin == "SE":
        return f"{place} scan enable"
    return f"{place} data"


def summary(title, rows):
    print(title)
    print(f"  {'class':28s} {'paths':>5s} {'routed worst':>12s} {'gap mean':>9s} {'gap min':>8s} {'gap max':>8s}")
    classes = {}
    for endpoint, routed, estimate in rows:
        classes.setdefault(kind(endpoint), []).append((routed, routed - estimate))
    for name in sorted(classes):
        values = classes[name]
        gaps = [gap for _, gap in values]
        print(f"  {name:28s} {len(values):5d} {min(r for r, _ in values):12.1f} "
              f"{sum(gaps) / len(gaps):9.1f} {min(gaps):8.1f} {max(gaps):8.1f}")
    gaps = [routed - estimate for _, routed, estimate in rows]
    print(f"  {'all':28s} {len(rows):5d} {min(r for _, r, _ in rows):12.1f} "
          f"{sum(gaps) / len(gaps):9.1f} {min(gaps):8.1f} {max(gaps):8.1f}")


# slack targets of the block (ps), setup at the worst corner and hold at FF
TARGETS = {"setup": 15.0, "hold": 5.0}
NEAR = 10.0
CLASS_PATTERNS = {"u_decode.*": "decode control", "u_tracker.*": "tracker",
                  "u_column_*.u_sram.u_macro": "sram inputs"}


def margin_class(endpoint):
    if endpoint.endswith("/SI"):
        return "scan inputs"
    if "/" not in endpoint:
        return "rest"
    inst = endpoint.rsplit("/", 1)[0]
    if "u_sram" in inst:
        return "sram inputs"
    if inst.startswith("u_decode."):
        return "decode control"
    if inst.startswith("u_tracker."):
        return "tracker"
    if re.match(r"u_column_\d+\.data_c1\[", inst):
        return "ingress"
    return "rest"


def flow_aims(flow):
    """The margins that the flow's repair aims at, by check and class."""
    settings = {}
    for name in ("floorplan.mk", "cts.mk"):
        with open(os.path.join(flow, name)) as stream:
            for line in stream:
                match = re.match(r"export\s+(\w+)\s*\??=\s*(.*)", line)
                if match:
                    settings[match.group(1)] = match.group(2).split()
    aims = {("setup", "rest"): float(settings["SETUP_SLACK_MARGIN"][0]),
            ("hold", "rest"): float(settings["HOLD_SLACK_MARGIN"][0]),
            ("hold", "ingress"): float(settings["RDU_INGRESS_HOLD_MARGIN"][0])}
    for check, variable in (("setup", "RDU_SETUP_CLASSES"), ("hold", "RDU_HOLD_CLASSES")):
        pairs = settings.get(variable, [])
        for pattern, margin in zip(pairs[0::2], pairs[1::2]):
            if pattern not in CLASS_PATTERNS:
                raise SystemExit(f"{variable}: no report class for {pattern}")
            aims[(check, CLASS_PATTERNS[pattern])] = float(margin)
    return aims


def parse_aims(text):
    aims = {}
    for item in text.split(","):
        key, value = item.split("=")
        check, name = key.split(":")
        aims[(check, name)] = float(value)
    return aims


def margins(estimate, routed, names, aims):
    print(f"falls at the repair's aim, by margin class (estimate within {NEAR:.0f} ps of the class's aim)")
    print(f"  {'check':8s} {'class':16s} {'aim':>5s} {'near':>6s} {'fall worst':>10s} {'fall mean':>9s} {'margin':>6s}")
    for check, index in (("setup", 0), ("hold", 2)):
        classes = {}
        for name in names:
            if estimate[name][index] == float("inf") or routed[name][index] == float("inf"):
                continue
            classes.setdefault(margin_class(name), []).append(name)
        for name in sorted(classes):
            aim = aims.get((check, name), aims[(check, "rest")])
            falls = [routed[member][index] - estimate[member][index]
                     for member in classes[name] if estimate[member][index] < aim + NEAR]
            if not falls:
                print(f"  {check:8s} {name:16s} {aim:5.0f} {0:6d} {'-':>10s} {'-':>9s} {'-':>6s}")
                continue
            worst = min(falls)
            need = TARGETS[check] - min(worst, 0.0)
            print(f"  {check:8s} {name:16s} {aim:5.0f} {len(falls):6d} {worst:10.1f} "
                  f"{sum(falls) / len(falls):9.1f} {math.ceil(need):6d}")


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    if len(sys.argv) == 4:
        aims = parse_aims(sys.argv[3])
    else:
        aims = flow_aims(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
    estimate = read(sys.argv[1])
    routed = read(sys.argv[2])
    missing = set(routed) ^ set(estimate)
    if missing:
        raise SystemExit(f"{len(missing)} endpoints in one table only, such as {sorted(missing)[0]}")
    # sign-off holds scan_en by case analysis in both modes, so its paths are
    # counted apart from the 100
    enables = [name for name in routed if name.endswith("/SE")]
    timed = [name for name in routed if not name.endswith("/SE")]
    print(f"{len(enables)} scan enable pins left out; worst routed setup {min(routed[n][0] for n in enables):.1f} ps, "
          f"worst routed hold {min(min(routed[n][1:]) for n in enables):.1f} ps")
    setup = sorted(timed, key=lambda name: routed[name][0])[:100]
    summary("setup, worst corner (ps): 100 worst routed endpoints",
            [(name, routed[name][0], estimate[name][0]) for name in setup])
    for index, corner in ((1, "slow"), (2, "fast")):
        hold = sorted(timed, key=lambda name: routed[name][index])[:100]
        summary(f"hold at {corner} (ps): 100 worst routed endpoints",
                [(name, routed[name][index], estimate[name][index]) for name in hold])
    margins(estimate, routed, timed, aims)


main()
