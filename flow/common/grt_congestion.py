#!/usr/bin/env python3
"""Global-route congestion table from the router's log (GRT-0096).

Writes the last congestion table of the log with one line a layer and fails
when the table is missing or unreadable, or when any overflow is left.
"""
import argparse
import re
import sys

TITLE = "Final congestion report:"
ROW = re.compile(
    r"^(?P<layer>\S+)\s+(?P<resource>\d+)\s+(?P<demand>\d+)\s+(?P<usage>[\d.]+)%\s+"
    r"(?P<max_h>\d+)\s*/\s*(?P<max_v>\d+)\s*/\s*(?P<total>\d+)\s*$"
)


def last_table(text):
    """Lines of the last congestion table, up to and including its Total row."""
    start = text.rfind(TITLE)
    if start < 0:
        raise ValueError(f"no '{TITLE}' in the log")
    lines = text[start:].splitlines()[1:]
    for count, line in enumerate(lines):
        if line.startswith("Total"):
            return lines[: count + 1]
    raise ValueError("the congestion table has no Total row")


def parse_rows(lines):
    """One dict a layer and the Total row; header and rule lines are skipped."""
    rows = []
    for line in lines:
        if line.startswith(("Layer", "---")) or not line.strip():
            continue
        match = ROW.match(line.strip())
        if not match:
            raise ValueError(f"unparsed congestion line: {line!r}")
        rows.append(match.groupdict())
    if not rows or rows[-1]["layer"] != "Total":
        raise ValueError("the congestion table has no layer rows")
    return rows


def format_rows(rows):
    header = f"{'layer':8} {'resource':>9} {'demand':>9} {'usage':>7} {'overflow H/V/total':>20}"
    lines = [header]
    for row in rows:
        overflow = f"{row['max_h']} / {row['max_v']} / {row['total']}"
        lines.append(
            f"{row['layer']:8} {row['resource']:>9} {row['demand']:>9} {row['usage']:>6}% {overflow:>20}"
        )
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="the global-route stage's log")
    parser.add_argument("--out", required=True, help="the table, written for the run record")
    args = parser.parse_args()

    with open(args.log, errors="replace") as log:
        text = log.read()
    try:
        rows = parse_rows(last_table(text))
    except ValueError as error:
        sys.exit(f"grt_congestion: {args.log}: {error}")

    table = format_rows(rows)
    with open(args.out, "w") as out:
        out.write(table + "\n")
    print(table)
    overflow = int(rows[-1]["total"])
    if overflow > 0:
        sys.exit(f"grt_congestion: {overflow} overflow left after global routing")


if __name__ == "__main__":
    main()
