#!/usr/bin/env python3

import sys
from pathlib import Path

LIMIT = 5.0
CORNERS = ("SS", "FF")
VIEWS = ("model", "flat")
LINKS = {
    "header": ["hdr_valid"] + [f"hdr_data[{bit}]" for bit in range(256)] + ["hdr_ready"],
    "replication": ["rep_valid"] + [f"rep_data[{bit}]" for bit in range(128)] + ["rep_ready"],
}
BUDGETS = {"hdr": 355, "rep": 445}


class ReportError(Exception):
    pass


def number(text, path, line_number):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{path}:{line_number}: not a number: {text}")


def read_report(path, view, corner):
    if not path.is_file():
        raise ReportError(f"no report {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != f"view {view} corner {corner}":
        raise ReportError(f"{path}: first line is not 'view {view} corner {corner}'")
    if lines[-1] != "end":
        raise ReportError(f"{path}: report does not end, the timing run stopped early")
    ports = {}
    for line_number, line in enumerate(lines[1:-1], start=2):
        fields = line.split()
        if len(fields) != 6 or fields[0] != "port":
            raise ReportError(f"{path}:{line_number}: unparsed line: {line}")
        name = fields[1]
        if name in ports:
            raise ReportError(f"{path}:{line_number}: {name} twice")
        outside = None if fields[4] == "-" else number(fields[4], path, line_number)
        ports[name] = {
            "setup": number(fields[2], path, line_number),
            "hold": number(fields[3], path, line_number),
            "outside": outside,
        }
    expected = {port for names in LINKS.values() for port in names}
    if set(ports) != expected:
        missing = sorted(expected - set(ports))
        extra = sorted(set(ports) - expected)
        raise ReportError(f"{path}: ports differ from the links, missing {missing[:4]}, extra {extra[:4]}")
    return ports


def text(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    if len(sys.argv) != 2:
        raise ReportError("usage: compare.py WORK")
    work = Path(sys.argv[1])
    reports = {(view, corner): read_report(work / f"{view}_{corner.lower()}.txt", view, corner)
               for view in VIEWS for corner in CORNERS}

    # SLACK BY LINK
    failures = []
    checked = 0
    rows = []
    for corner in CORNERS:
        model = reports["model", corner]
        flat = reports["flat", corner]
        for link, ports in LINKS.items():
            for kind in ("setup", "hold"):
                worst = {"model": None, "flat": None}
                largest = 0.0
                timed = 0
                for port in ports:
                    pair = (model[port][kind], flat[port][kind])
                    if pair == (None, None):
                        continue
                    checked += 1
                    if None in pair:
                        failures.append((float("inf"), f"{corner} {port} {kind}: path in one view only "
                                         f"(model {text(pair[0])}, flat {text(pair[1])})"))
                        continue
                    timed += 1
                    for view, value in zip(VIEWS, pair):
                        worst[view] = value if worst[view] is None else min(worst[view], value)
                    difference = pair[1] - pair[0]
                    if abs(difference) > abs(largest):
                        largest = difference
                    if abs(difference) > LIMIT:
                        failures.append((abs(difference), f"{corner} {port} {kind}: model {pair[0]:.1f}, "
                                         f"flat {pair[1]:.1f}, difference {difference:+.1f} ps"))
                rows.append((corner, link, kind, timed, worst["model"], worst["flat"], largest))
                if timed == 0:
                    failures.append((float("inf"), f"{corner} {link} {kind}: no port timed in both views"))

    print(f"{'corner':6} {'link':12} {'check':5} {'ports':>5} {'model':>8} {'flat':>8} {'diff':>7} {'largest':>8}")
    for corner, link, kind, timed, model, flat, largest in rows:
        difference = "-" if None in (model, flat) else f"{flat - model:+.1f}"
        print(f"{corner:6} {link:12} {kind:5} {timed:5d} {text(model):>8} {text(flat):>8} "
              f"{difference:>7} {largest:+8.1f}")

    # OUTSIDE TIME
    print()
    print("outside time at SS, flat view (ps)")
    flat = reports["flat", "SS"]
    for group in ("hdr_valid", "hdr_data", "hdr_ready", "rep_valid", "rep_data", "rep_ready"):
        times = [flat[port]["outside"] for port in flat
                 if port.split("[")[0] == group and flat[port]["outside"] is not None]
        if times:
            print(f"  {group:10} {min(times):7.1f} to {max(times):7.1f}, budget {BUDGETS[group[:3]]}")

    # LARGEST DIFFERENCES
    print()
    for _, failure in sorted(failures, key=lambda item: -item[0])[:20]:
        print(failure)
    if len(failures) > 20:
        print(f"... and {len(failures) - 20} more")
    if failures:
        print(f"VIEW CHECK: FAIL {len(failures)} failures in {checked} port checks at a limit of {LIMIT:g} ps")
        return 1
    print(f"VIEW CHECK: PASS {checked} port checks within {LIMIT:g} ps")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReportError as error:
        print(f"VIEW CHECK: FAIL {error}")
        sys.exit(1)
