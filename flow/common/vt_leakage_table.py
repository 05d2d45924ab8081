#!/usr/bin/env python3
"""Leakage and Vt report of a Vt recovery, from its summaries before and after.

Leakage is given at TT, the requirements' corner, and at SS for reference. The
Vt mix of the whole level is held to the requirements' Vt targets. A summary
that lacks a section or has a line that does not parse stops the report, and
nothing is written.
"""

import argparse
import sys

# the requirements' Vt mix, percent of logic cells
SLVT_MAX_PCT = 28.0
RVT_MIN_PCT = 30.0
FLAVOURS = ("R", "L", "SL", "other")
RECOVERY_SECTIONS = ("settings", "entry", "recovery", "exit", "verdict")


class ReportError(Exception):
    """A summary that can't be read."""


def parse_leakage(path):
    """Reads one leakage summary into design, database, mix, leakage, total."""
    summary = {"mix": {}, "area": {}, "leakage": {}}
    with open(path, encoding="utf-8") as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    for number, line in enumerate(lines, 1):
        parse_leakage_line(summary, line.split("\t"), f"{path}:{number}")
    for section in ("design", "database", "total", "end"):
        if section not in summary:
            raise ReportError(f"{path}: section '{section}' is missing")
    if not summary["mix"] or set(summary["mix"]) != set(summary["leakage"]):
        raise ReportError(f"{path}: the mix and leakage sections do not name the same partitions")
    return summary


def parse_leakage_line(summary, fields, where):
    kind = fields[0]
    try:
        if kind in ("design", "database") and len(fields) == 2:
            summary[kind] = fields[1]
        elif kind == "mix" and len(fields) == 6:
            summary["mix"][fields[1]] = dict(zip(FLAVOURS, map(int, fields[2:])))
        elif kind == "area" and len(fields) == 6:
            summary["area"][fields[1]] = dict(zip(FLAVOURS, map(float, fields[2:])))
        elif kind == "leakage" and len(fields) == 4:
            summary["leakage"][fields[1]] = (float(fields[2]), float(fields[3]))
        elif kind == "total" and len(fields) == 8:
            counts = dict(zip(FLAVOURS, map(int, fields[2:6])))
            summary["total"] = (int(fields[1]), counts, float(fields[6]), float(fields[7]))
        elif kind == "end" and len(fields) == 1:
            summary["end"] = True
        else:
            raise ValueError(kind)
    except ValueError as error:
        raise ReportError(f"{where}: line does not parse ({error})") from error


def parse_recovery(path):
    """Reads the recovery summary: its lines grouped by section."""
    sections = {}
    current = None
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("section "):
                current = line.split(" ", 1)[1]
                sections[current] = []
            elif current is None:
                raise ReportError(f"{path}: a line stands before the first section")
            else:
                sections[current].append(line)
    for section in RECOVERY_SECTIONS:
        if not sections.get(section):
            raise ReportError(f"{path}: section '{section}' is missing or empty")
    if not sections["verdict"][-1].startswith("WRITTEN: "):
        raise ReportError(f"{path}: the recovery wrote no database: {sections['verdict'][-1]}")
    return sections


def share(counts, flavour):
    cells = sum(counts[name] for name in FLAVOURS)
    return 100.0 * counts[flavour] / cells if cells else 0.0


def microwatts(watts):
    return f"{watts * 1e6:.2f}"


def change(before, after):
    if before == 0.0:
        return "n/a"
    return f"{100.0 * (after - before) / before:+.1f}%"


def rst_table(header, rows):
    """A simple reStructuredText table."""
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def leakage_rows(before, after):
    rows = []
    for partition in sorted(set(before["leakage"]) | set(after["leakage"])):
        if partition not in before["leakage"] or partition not in after["leakage"]:
            raise ReportError(f"partition {partition} is in one summary only")
        typ_before, slow_before = before["leakage"][partition]
        typ_after, slow_after = after["leakage"][partition]
        rows.append([partition, microwatts(typ_before), microwatts(typ_after), change(typ_before, typ_after),
                     microwatts(slow_before), microwatts(slow_after)])
    _, _, typ_before, slow_before = before["total"]
    _, _, typ_after, slow_after = after["total"]
    rows.append(["total", microwatts(typ_before), microwatts(typ_after), change(typ_before, typ_after),
                 microwatts(slow_before), microwatts(slow_after)])
    return rows


def mix_row(name, counts_before, counts_after):
    cells = sum(counts_after[flavour] for flavour in FLAVOURS)
    row = [name, str(cells)]
    for flavour in ("R", "L", "SL"):
        row.append(f"{share(counts_before, flavour):.1f} -> {share(counts_after, flavour):.1f}")
    return row


def mix_rows(before, after):
    rows = [mix_row(name, before["mix"][name], after["mix"][name]) for name in sorted(after["mix"])]
    rows.append(mix_row("total", before["total"][1], after["total"][1]))
    return rows


def targets(after):
    counts = after["total"][1]
    slvt = share(counts, "SL")
    rvt = share(counts, "R")
    return [
        ["SLVT share", f"<= {SLVT_MAX_PCT:.0f}%", f"{slvt:.2f}%", "met" if slvt <= SLVT_MAX_PCT else "not met"],
        ["RVT share", f">= {RVT_MIN_PCT:.0f}%", f"{rvt:.2f}%", "met" if rvt >= RVT_MIN_PCT else "not met"],
    ]


def report_text(args, before, after, recovery):
    design = after["design"]
    parts = [
        f"Leakage and Vt report, {design}",
        "=" * len(f"Leakage and Vt report, {design}"),
        "",
        f"Written by flow/common/vt_leakage_table.py from the summaries of {before['database']} (before)",
        f"and {after['database']} (after). Run: {args.run}. Commit: {args.commit}.",
        "Leakage is the kit's state-dependent leakage at the timer's default activity, in uW.",
        "A partition is a cell's first hierarchy level; the targets hold for the whole level.",
        "",
        "Leakage per partition",
        "---------------------",
        "",
        rst_table(["partition", "TT before", "TT after", "TT change", "SS before", "SS after"],
                  leakage_rows(before, after)),
        "",
        "Vt mix per partition (percent of logic cells, before -> after)",
        "--------------------------------------------------------------",
        "",
        rst_table(["partition", "cells", "RVT", "LVT", "SLVT"], mix_rows(before, after)),
        "",
        "Targets after the recovery",
        "--------------------------",
        "",
        rst_table(["target", "limit", "measured", "state"], targets(after)),
        "",
        "Recovery",
        "--------",
        "",
    ]
    # the recovery's summary lines; its indented progress notes stay in its own file
    for section in RECOVERY_SECTIONS:
        parts.extend(f"| {line}" for line in recovery[section] if not line.startswith(" "))
    return "\n".join(parts) + "\n"


def short_table(before, after):
    total_before = before["total"]
    total_after = after["total"]
    return rst_table(
        ["", "cells", "RVT %", "LVT %", "SLVT %", "TT leakage uW", "SS leakage uW"],
        [[label, str(total[0]), f"{share(total[1], 'R'):.1f}", f"{share(total[1], 'L'):.1f}",
          f"{share(total[1], 'SL'):.1f}", microwatts(total[2]), microwatts(total[3])]
         for label, total in (("before", total_before), ("after", total_after))])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="leakage summary of the entry database")
    parser.add_argument("--after", required=True, help="leakage summary of the recovered database")
    parser.add_argument("--recovery", required=True, help="the recovery's summary")
    parser.add_argument("--out", required=True, help="report to write")
    parser.add_argument("--run", required=True, help="run name, for the report's header")
    parser.add_argument("--commit", required=True, help="commit of the flow scripts, for the header")
    args = parser.parse_args()
    try:
        before = parse_leakage(args.before)
        after = parse_leakage(args.after)
        recovery = parse_recovery(args.recovery)
        text = report_text(args, before, after, recovery)
    except (OSError, ReportError) as error:
        print(f"vt_leakage_table: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(short_table(before, after))
    return 0


if __name__ == "__main__":
    sys.exit(main())
