"""Correlation of endpoint slack between the flow's estimate at global route
and the extracted parasitics of the routed layout.
Scan enable pins are counted apart, since sign-off holds scan_en constant.

Reads the two tables that scripts/correlate.tcl writes (endpoint, setup slack
at the worst corner, hold slack at slow and at fast; get_property gives the
slacks in ps, and the table holds them scaled by 1e12 by format_time, which is
undone here), takes the 100 worst setup and the 100 worst hold endpoints of the
routed table, and prints the gap (routed minus global route) by path class.
Usage: correlate_report.py GLOBAL_ROUTE_TABLE ROUTED_TABLE
"""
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


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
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


main()
