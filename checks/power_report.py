#!/usr/bin/env python3
import argparse
import gzip
import math
import re
import sys
from pathlib import Path

RUNS = ("sustained", "idle", "quarter")
RATIO_RUNS = ("idle", "quarter")
CELL_GROUPS = (("sequential", "Sequential"), ("combinational", "Combinational"), ("clock", "Clock"))
PARTS = ("internal", "switching", "leakage", "total")


class ReportError(Exception):
    pass


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise ReportError(f"{what}: '{text}' is not a finite number")
    return value


# FIGURES
def read_figures(path):
    figures = {"libraries": [], "activity": {}, "power": {}, "ratio": {}, "spares": {}, "spare_flops": {},
               "spares_used": {}, "spare_used": {run: [] for run in RUNS}}
    for index, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        where = f"{path}:{index}"
        if not words:
            continue
        kind = words[0]
        if kind in ("corner", "layout", "library") and len(words) == 2:
            if kind == "library":
                figures["libraries"].append(words[1])
            else:
                figures[kind] = words[1]
        elif kind == "period" and len(words) == 2:
            figures["period"] = number(words[1], where)
            if figures["period"] <= 0:
                raise ReportError(f"{where}: clock period {words[1]} ps")
        elif kind == "parasitics" and words[1:2] == ["extracted"] and len(words) == 3:
            figures["parasitics"] = words[2]
        elif kind == "parasitics" and words[1:] == ["estimated"]:
            raise ReportError(f"{where}: parasitics were estimated, the report needs extracted ones")
        elif kind == "activity" and len(words) == 5 and words[1] in RUNS:
            annotated, pins = int(words[3]), int(words[4])
            figures["activity"][words[1]] = (words[2], annotated, pins)
        elif kind == "power" and len(words) == 5 and words[1] in RUNS and words[3] in PARTS:
            figures["power"][(words[1], words[2], words[3])] = number(words[4], where)
        elif kind in ("spares", "spare_flops", "spares_used") and len(words) == 5 and words[1] in RUNS:
            figures[kind][words[1]] = (int(words[2]), number(words[3], where), number(words[4], where))
        elif kind == "spare_used" and len(words) == 3 and words[1] in RUNS:
            figures["spare_used"][words[1]].append(words[2])
        elif kind == "ratio" and len(words) == 5 and words[1] in RATIO_RUNS and words[4] in ("PASS", "FAIL"):
            figures["ratio"][words[1]] = (number(words[2], where), number(words[3], where), words[4])
        else:
            raise ReportError(f"{where}: line cannot be read: {line}")

    for key in ("corner", "layout", "period", "parasitics"):
        if key not in figures:
            raise ReportError(f"{path}: no {key}")
    if not figures["libraries"]:
        raise ReportError(f"{path}: no library")
    for run in RUNS:
        if run not in figures["activity"]:
            raise ReportError(f"{path}: no activity of the run {run}")
        _, annotated, pins = figures["activity"][run]
        if annotated <= 0 or pins < annotated:
            raise ReportError(f"{path}: {run} has {annotated} annotated of {pins} pins")
        for _, group in CELL_GROUPS + (("srams", "Macro"), ("total", "Total")):
            for part in PARTS:
                if (run, group, part) not in figures["power"]:
                    raise ReportError(f"{path}: no {part} power of {group} in the run {run}")
        if run not in figures["spares"]:
            raise ReportError(f"{path}: no spare cells in the run {run}")
        count, dynamic, leakage = figures["spares"][run]
        if count <= 0 or leakage <= 0:
            raise ReportError(f"{path}: {count} spare cells with {leakage} W of leakage in the run {run}")
        if dynamic != 0:
            raise ReportError(f"{path}: the idle spare gates draw {dynamic} W of dynamic power in the run {run}")
        # An idle spare flip-flop draws dynamic power from its clock pin alone, since its other
        # inputs are tied low and its output is open.
        if run not in figures["spare_flops"]:
            raise ReportError(f"{path}: no idle spare flip-flops in the run {run}")
        flops, flop_dynamic, flop_leakage = figures["spare_flops"][run]
        if flops == 0 and (flop_dynamic != 0 or flop_leakage != 0):
            raise ReportError(f"{path}: no idle spare flip-flop draws {flop_dynamic + flop_leakage} W in the run {run}")
        if flops > 0 and (flop_leakage <= 0 or flop_dynamic < 0):
            raise ReportError(f"{path}: {flops} idle spare flip-flops with {flop_leakage} W of leakage "
                              f"and {flop_dynamic} W of dynamic power in the run {run}")
        if run not in figures["spares_used"]:
            raise ReportError(f"{path}: no count of spare cells in use in the run {run}")
        used, used_dynamic, used_leakage = figures["spares_used"][run]
        names = figures["spare_used"][run]
        if used != len(names) or len(set(names)) != len(names):
            raise ReportError(f"{path}: {used} spare cells in use in the run {run}, {len(set(names))} named")
        if used == 0 and (used_dynamic != 0 or used_leakage != 0):
            raise ReportError(f"{path}: no spare cell in use draws {used_dynamic + used_leakage} W in the run {run}")
        if used > 0 and (used_leakage <= 0 or used_dynamic < 0):
            raise ReportError(f"{path}: {used} spare cells in use with {used_leakage} W of leakage "
                              f"and {used_dynamic} W of dynamic power in the run {run}")
    if len({tuple(sorted(figures["spare_used"][run])) for run in RUNS}) != 1:
        raise ReportError(f"{path}: the runs name different spare cells in use")
    for run in RATIO_RUNS:
        if run not in figures["ratio"]:
            raise ReportError(f"{path}: no ratio of the run {run}")
    return figures


def read_window(path):
    words = Path(path).read_text().split()
    if len(words) != 2:
        raise ReportError(f"{path}: no start and end")
    start, end = (int(word) for word in words)
    if end <= start:
        raise ReportError(f"{path}: window {start} to {end} ns is empty")
    return start, end


def nominal_conditions(libraries):
    """The nominal voltage and temperature, which every library read must share."""
    found = set()
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as file:
            header = file.read(1 << 16)
        voltage = re.search(r"^\s*nom_voltage\s*:\s*([-0-9.]+)\s*;", header, re.M)
        temperature = re.search(r"^\s*nom_temperature\s*:\s*([-0-9.]+)\s*;", header, re.M)
        if not voltage or not temperature:
            raise ReportError(f"{library}: no nom_voltage or nom_temperature")
        found.add((float(voltage.group(1)), float(temperature.group(1))))
    if len(found) != 1:
        raise ReportError(f"the libraries read differ in their nominal conditions: {sorted(found)}")
    return found.pop()


# REPORT
def milliwatts(value):
    return f"{value * 1e3:10.4f}"


def run_table(figures, run):
    power = figures["power"]
    lines = [f"{'group':24s}{'internal':>10s}{'switching':>10s}{'leakage':>10s}{'total':>10s}  (mW)"]
    cells = dict.fromkeys(PARTS, 0.0)
    for label, group in CELL_GROUPS:
        values = [power[(run, group, part)] for part in PARTS]
        lines.append(f"{label:24s}" + "".join(milliwatts(value) for value in values))
        for part, value in zip(PARTS, values):
            cells[part] += value
    lines.append(f"{'standard cells':24s}" + "".join(milliwatts(cells[part]) for part in PARTS))
    srams = [power[(run, "Macro", part)] for part in PARTS]
    lines.append(f"{'SRAMs (estimate)':24s}" + "".join(milliwatts(value) for value in srams))
    total = [power[(run, "Total", part)] for part in PARTS]
    lines.append(f"{'total':24s}" + "".join(milliwatts(value) for value in total))
    return cells["total"], lines


def report(figures, windows, voltage, temperature):
    corner = figures["corner"]
    lines = [
        "xsa power report",
        "",
        f"layout       {figures['layout']}",
        f"parasitics   {figures['parasitics']} (extracted)",
        f"corner       {corner}, {voltage:.2f} V, {temperature:g} C, from {len(figures['libraries'])} Liberty files",
        f"clock        clk at {figures['period']:g} ps ({1e6 / figures['period']:.0f} MHz), in the bench and the constraints",
        "",
        f"The figures are at {corner}. The budgets of the architecture note (Budgets) give the idle and",
        "quarter-rate loads as shares of full load and name no corner. The sign-off's power check",
        "works at the typical corner, and the limits of neither grade set another, so the shares are",
        "taken at the same operating point as the sign-off's power figure.",
        "",
        "The SRAM rows are estimates. fakeram7_64x256 is an abstract with one typical view, whose",
        "power tables are used at every corner, and the SRAMs are left out of the ratios.",
    ]
    cell_power = {}
    for run in RUNS:
        vcd, annotated, pins = figures["activity"][run]
        start, end = windows[run]
        cell_power[run], table = run_table(figures, run)
        lines += [
            "",
            f"RUN {run.upper()}",
            f"activity     bench run {run} (xsa_tb +test={run}) on the final netlist, dump {vcd}",
            f"window       {start} to {end} ns ({end - start} ns), from the run on the RTL",
            f"annotated    {annotated} of {pins} pins ({100.0 * annotated / pins:.1f}%)",
            "",
        ]
        lines += table

    lines += ["", "SPARE CELLS (counted in the standard cells above)",
              "Idle gates have their inputs tied low and draw leakage alone. Idle flip-flops have D, SI and SE",
              "tied low and their clock pin on the tree, which gives their dynamic power.",
              "",
              f"{'run':12s}{'spares':22s}{'cells':>8s}{'leakage (uW)':>14s}{'dynamic (uW)':>14s}"]
    for run in RUNS:
        for kind, label in (("spares", "idle gates"), ("spare_flops", "idle flip-flops"), ("spares_used", "in use")):
            count, dynamic, leakage = figures[kind][run]
            lines.append(f"{run:12s}{label:22s}{count:8d}{leakage * 1e6:14.3f}{dynamic * 1e6:14.3f}")
    in_use = sorted(figures["spare_used"][RUNS[0]])
    lines.append(f"in use       {', '.join(in_use) if in_use else 'none'}")

    if cell_power["sustained"] <= 0:
        raise ReportError(f"sustained standard-cell power is {cell_power['sustained']} W")
    lines += ["", "RATIOS (standard cells, against the run sustained)",
              f"{'run':12s}{'power (mW)':>12s}{'share':>10s}{'limit':>10s}  verdict"]
    for run in RATIO_RUNS:
        share, limit, verdict = figures["ratio"][run]
        computed = 100.0 * cell_power[run] / cell_power["sustained"]
        if abs(computed - share) > 1e-3:
            raise ReportError(f"ratio of {run}: {share:.4f}% in the figures, {computed:.4f}% from the groups")
        if verdict != ("FAIL" if share > limit else "PASS"):
            raise ReportError(f"ratio of {run}: verdict {verdict} does not follow from {share:.4f}% and {limit}%")
        lines.append(f"{run:12s}{cell_power[run] * 1e3:12.3f}{share:9.1f}%{limit:9.0f}%  {verdict}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True)
    parser.add_argument("--windows", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    args.out.unlink(missing_ok=True)
    try:
        figures = read_figures(args.figures)
        windows = {run: read_window(args.windows / f"{run}.window") for run in RUNS}
        voltage, temperature = nominal_conditions(figures["libraries"])
        text = report(figures, windows, voltage, temperature)
    except (OSError, ValueError, ReportError) as error:
        print(f"power_report: FAIL {error}", file=sys.stderr)
        return 1
    temporary = args.out.with_name(args.out.name + ".tmp")
    temporary.write_text(text)
    temporary.rename(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
