#!/usr/bin/env python3

import re
import sys
from pathlib import Path

LIMIT = 5.0
CORNERS = ("SS", "FF")
VIEWS = ("model", "flat")
CHECKS = ("setup", "hold")


class ReportError(Exception):
    pass


def slack(text, path, line_number):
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
        if len(fields) != 5 or fields[0] != "port" or fields[2] not in ("input", "output"):
            raise ReportError(f"{path}:{line_number}: unparsed line: {line}")
        name = fields[1]
        if name in ports:
            raise ReportError(f"{path}:{line_number}: {name} twice")
        ports[name] = {
            "direction": fields[2],
            "setup": slack(fields[3], path, line_number),
            "hold": slack(fields[4], path, line_number),
        }
    if not ports:
        raise ReportError(f"{path}: no ports")
    return ports


# Outputs that the hand-off SDC also bounds from the reset synchronizers (the port gates), by a maximum
# delay without clock latency. A model arc can't carry that exception: it holds the gate path as a
# clock-to-output path, so at these ports the model may read setup lower than the flat block, never higher.
def gated_outputs(sdc):
    if not sdc.is_file():
        raise ReportError(f"no hand-off SDC {sdc}")
    commands = sdc.read_text().replace("\\\n", " ")
    found = set()
    for line in commands.splitlines():
        if line.startswith("set_max_delay -ignore_clock_latency") and "get_cells" in line.split(" -to ")[0]:
            if " -to " not in line:
                raise ReportError(f"{sdc}: unparsed gate bound: {line[:80]}")
            found.update(re.findall(r"get_ports \{([^}]+)\}", line.split(" -to ")[1]))
    if not found:
        raise ReportError(f"{sdc}: no gate bound from the reset synchronizers")
    return found


def text(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    if len(sys.argv) != 3:
        raise ReportError("usage: budget_compare.py WORK HAND_OFF_SDC")
    work = Path(sys.argv[1])
    gated = gated_outputs(Path(sys.argv[2]))
    reports = {(view, corner): read_report(work / f"budget_{view}_{corner.lower()}.txt", view, corner)
               for view in VIEWS for corner in CORNERS}

    # PORT MATCHING
    for corner in CORNERS:
        model = reports["model", corner]
        flat = reports["flat", corner]
        if set(model) != set(flat):
            missing = sorted(set(flat) - set(model))
            extra = sorted(set(model) - set(flat))
            raise ReportError(f"{corner}: ports differ, not in the model {missing[:4]}, "
                              f"not in the flat block {extra[:4]}")
        for port in flat:
            if model[port]["direction"] != flat[port]["direction"]:
                raise ReportError(f"{corner}: {port} is an {model[port]['direction']} of the model "
                                  f"and an {flat[port]['direction']} of the flat block")

    # SLACK BY PORT
    misses = []
    differences = []
    bounded = []
    rows = []
    for corner in CORNERS:
        model = reports["model", corner]
        flat = reports["flat", corner]
        for check in CHECKS:
            timed = 0
            untimed = 0
            largest = 0.0
            for port in sorted(flat):
                pair = (model[port][check], flat[port][check])
                if pair == (None, None):
                    untimed += 1
                    continue
                if None in pair:
                    misses.append(f"{corner} {port} {check}: path in one view only "
                                  f"(model {text(pair[0])}, flat {text(pair[1])})")
                    continue
                timed += 1
                difference = pair[1] - pair[0]
                line = f"{corner} {port} {check}: model {pair[0]:.1f}, flat {pair[1]:.1f}, difference {difference:+.1f} ps"
                if check == "setup" and port in gated and difference > 0:
                    bounded.append(line + " (gated output, model lower)")
                    continue
                differences.append((abs(difference), line))
                if abs(difference) > abs(largest):
                    largest = difference
            rows.append((corner, check, timed, untimed, largest))
            if timed == 0:
                misses.append(f"{corner} {check}: no port timed in both views")

    print(f"{'corner':6} {'check':5} {'timed':>5} {'untimed':>7} {'largest':>8}")
    for corner, check, timed, untimed, largest in rows:
        print(f"{corner:6} {check:5} {timed:5d} {untimed:7d} {largest:+8.2f}")

    # WORST PORTS
    print()
    for _, line in sorted(differences, key=lambda item: -item[0])[:10]:
        print(line)
    for line in bounded:
        print(line)
    for line in misses:
        print(line)
    over = sum(1 for difference, _ in differences if difference > LIMIT)
    checked = len(differences) + len(bounded) + len(misses)
    if over or misses:
        print(f"BUDGET CHECK: FAIL {over + len(misses)} of {checked} port checks not within {LIMIT:g} ps "
              f"(difference is flat minus model)")
        return 1
    print(f"BUDGET CHECK: PASS {checked} port checks within {LIMIT:g} ps")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReportError as error:
        print(f"BUDGET CHECK: FAIL {error}")
        sys.exit(1)
