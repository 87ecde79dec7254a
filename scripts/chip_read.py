#!/usr/bin/env python3
"""Clock arrivals from the integration notes, and the boundary slacks of the
top's timing view held to the top's own sign-off."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

# The reference register's early and late arrivals where the notes give
# them, and else the mean arrival for both
ARRIVAL_TABLES = ("Clock arrival at the reference register", "Mean clock arrival at the top's own registers")
CLOCKS = ("clk_core", "clk_pm")
CORNERS = ("SS", "FF")
TOLERANCE = 5.0
SHOWN = 6

# The boundary checks that are compared: setup at the slow corner and hold
# at the fast one
CHECKS = (("setup", "SS", "max"), ("hold", "FF", "min"))


def port_group(port):
    """Group and direction of a port of the top."""
    bit = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    name, index = (bit.group(1), int(bit.group(2))) if bit else (port, None)
    if name in ("key_valid", "key_cfg", "key_tag", "key_data"):
        return "key inputs", "in"
    if name in ("res_valid", "res_action", "res_tag"):
        return "results", "out"
    if name == "bist_run":
        return "BIST input", "in"
    if name in ("bist_done", "bist_fail"):
        return "BIST outputs", "out"
    if name in ("test_mode", "scan_en"):
        return "test control", "in"
    if name == "scan_in":
        return ("scan input on clk_pm", "in") if index == 35 else ("scan inputs on clk_core", "in")
    if name == "scan_out":
        return ("handshake and scan outputs on clk_pm", "out") if index == 35 else ("scan outputs on clk_core", "out")
    if name == "pm_off_ack":
        return "handshake and scan outputs on clk_pm", "out"
    if name in ("rst_core_n", "rst_pm_n", "pm_off_req", "pm_pgood"):
        return "asynchronous inputs", "in"
    return None, None


GROUPS = ("key inputs", "results", "BIST input", "BIST outputs", "scan inputs on clk_core",
          "scan outputs on clk_core", "test control", "scan input on clk_pm",
          "handshake and scan outputs on clk_pm", "asynchronous inputs")


class ReadError(Exception):
    pass


# Integration notes

def list_tables(text):
    """Each list-table of an RST text as {title: [[cell, ...], ...]}."""
    tables = {}
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        found = re.match(r"\.\. list-table::\s*(.*)", lines[index])
        index += 1
        if not found:
            continue
        rows = []
        while index < len(lines):
            line = lines[index]
            if line.strip() and not line.startswith(" "):
                break
            row = re.match(r"\s+\* - ?(.*)", line)
            cell = re.match(r"\s+- ?(.*)", line)
            if row:
                rows.append([row.group(1).strip()])
            elif cell and rows:
                rows[-1].append(cell.group(1).strip())
            elif line.strip() and rows and not line.strip().startswith(":"):
                rows[-1][-1] = (rows[-1][-1] + " " + line.strip()).strip()
            index += 1
        tables[found.group(1).strip()] = rows
    return tables


def number(text, where):
    try:
        return float(text.replace(",", ""))
    except ValueError:
        raise ReadError(f"{where}: '{text}' is not a number")


def arrivals(notes):
    """{corner: {clock: {'early': ps, 'late': ps}}} from the first of the
    notes' arrival tables. Columns named ``clock`` early and ``clock`` late
    are taken where the table has them, and a column ``clock`` stands for
    both otherwise."""
    tables = list_tables(Path(notes).read_text())
    title = next((name for wanted in ARRIVAL_TABLES for name in tables if name.startswith(wanted)), None)
    if title is None:
        raise ReadError(f"{notes}: no table '{ARRIVAL_TABLES[-1]}'")
    header, *rows = tables[title]
    found = {}
    for row in rows:
        corner = row[0]
        cells = dict(zip(header, row))
        for clock in CLOCKS:
            for side in ("early", "late"):
                column = next((name for name in (f"``{clock}`` {side}", f"``{clock}``") if name in cells), None)
                if column is None:
                    raise ReadError(f"{notes}: table '{title}' has no column for {clock}")
                value = number(cells[column], f"{notes}: {title}, {corner}, {column}")
                found.setdefault(corner, {}).setdefault(clock, {})[side] = value
    missing = [corner for corner in CORNERS if corner not in found]
    if missing:
        raise ReadError(f"{notes}: table '{title}' has no row for {', '.join(missing)}")
    return found


def write_arrivals(notes, out):
    found = arrivals(notes)
    lines = [f"# Clock arrivals (ps) read from {notes} by scripts/chip_read.py", "set arrival {"]
    for corner, clocks in found.items():
        parts = " ".join(f"{clock} {{early {sides['early']} late {sides['late']}}}" for clock, sides in clocks.items())
        lines.append(f"  {corner} {{{parts}}}")
    lines.append("}")
    Path(out).write_text("\n".join(lines) + "\n")
    for corner in CORNERS:
        text = ", ".join(f"{clock} {sides['early']:g} to {sides['late']:g}" for clock, sides in found[corner].items())
        print(f"NOTE clock arrivals of the notes at {corner} (ps, early to late): {text}")


# View and sign-off slacks

def view_slacks(folder):
    """{(check, corner): {port: ps or None}} from the chip-level timing runs."""
    found = {}
    for check, corner, _ in CHECKS:
        path = Path(folder) / f"timing_{corner}.tsv"
        if not path.is_file():
            raise ReadError(f"{path}: missing")
        ports = {}
        lines = path.read_text().splitlines()
        if not lines or not lines[0].startswith("corner\t"):
            raise ReadError(f"{path}: no header")
        for line_number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != 6 or fields[0] != corner:
                raise ReadError(f"{path}:{line_number}: unreadable line '{line}'")
            if fields[1] != check:
                continue
            ports[fields[2]] = None if fields[3] == "none" else number(fields[3], f"{path}:{line_number}")
        if not ports:
            raise ReadError(f"{path}: no {check} rows")
        found[(check, corner)] = ports
    return found


def signoff_slacks(folder):
    """{(check, corner): {port: ps}} from the sign-off's slack rows: an output's
    own slack, and for an input the worst row that starts at it."""
    found = {}
    for check, corner, kind in CHECKS:
        path = Path(folder) / "timing" / "func" / corner / "sta.tsv"
        if not path.is_file():
            raise ReadError(f"{path}: missing")
        ports = {}
        rows = 0
        for line_number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                raise ReadError(f"{path}:{line_number}: unreadable slack row '{line}'")
            rows += 1
            if fields[1] != kind:
                continue
            slack = 1000 * number(fields[4], f"{path}:{line_number}")
            endpoint, startpoint = fields[5], fields[6]
            for pin in (endpoint, startpoint):
                group, direction = port_group(pin)
                if group is None or (direction == "out") != (pin == endpoint):
                    continue
                ports[pin] = min(slack, ports.get(pin, slack))
        if not rows:
            raise ReadError(f"{path}: no slack rows")
        found[(check, corner)] = ports
    return found


def reference_arrivals(folder):
    """Clock arrival at the reference register that the sign-off's port paths
    count from, where its reports show one: {(corner, clock, side): ps}. An
    input path with a reference register lists that register's clock pin
    just above its input external delay."""
    found = {}
    for corner in CORNERS:
        for report, side in (("setup.rpt", "late"), ("hold.rpt", "early")):
            path = Path(folder) / "timing" / "func" / corner / report
            if not path.is_file():
                raise ReadError(f"{path}: missing")
            clock = None
            previous = ""
            for line in path.read_text().splitlines():
                start = re.match(r"Startpoint: \S+ \(input port clocked by (\w+)\)", line)
                if line.startswith("Startpoint:"):
                    clock = start.group(1) if start else None
                pin = re.match(r"\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+) \^ \S+/\w+ \(", previous)
                if clock and pin and re.search(r"input external delay$", line) and (corner, clock, side) not in found:
                    found[(corner, clock, side)] = 1000 * float(pin.group(1))
                if line.strip():
                    previous = line
    return found


def worst(slacks, ports):
    timed = [(slacks[port], port) for port in ports if slacks.get(port) is not None]
    return min(timed) if timed else (None, None)


def matching(patterns, port):
    return any(re.fullmatch(pattern, port) for pattern in patterns)


def compare(view_folder, signoff_folder, known_file, out):
    view = view_slacks(view_folder)
    signoff = signoff_slacks(signoff_folder)
    known = tomllib.loads(Path(known_file).read_text())
    view_only = known.get("view_only", [])
    differences = known.get("difference", [])
    for kind, entries, keys in (("view_only", view_only, ("ports", "checks", "cause")),
                                ("difference", differences, ("group", "check", "corner", "low", "high", "cause"))):
        for entry in entries:
            absent = [key for key in keys if not entry.get(key) and entry.get(key) != 0]
            if absent:
                raise ReadError(f"{known_file}: a {kind} entry has no {', '.join(absent)}")

    results = []
    table = ["check\tcorner\tgroup\tview_ps\tview_port\tsignoff_ps\tsignoff_port\tdifference_ps\tstatus\tcause"]

    for (check, corner), ports in view.items():
        theirs = signoff[(check, corner)]
        where = f"{check} at {corner}"
        unknown = sorted(port for port in ports if port_group(port)[0] is None)
        if unknown:
            results.append(("FAIL", f"{where}: ports of no group ({', '.join(unknown[:SHOWN])})"))

        # Ports timed on one side only
        missing = sorted(port for port in theirs if ports.get(port) is None)
        if missing:
            results.append(("FAIL", f"{where}: {len(missing)} ports timed in the sign-off have no arc in the view "
                                    f"({', '.join(missing[:SHOWN])})"))
        alone = {}
        for port in ports:
            if ports[port] is None or port in theirs:
                continue
            entry = next((entry for entry in view_only if check in entry["checks"] and
                          matching(entry["ports"], port)), None)
            if entry is None:
                alone.setdefault(None, []).append(port)
            else:
                alone.setdefault(entry["cause"], []).append(port)
        for cause, names in alone.items():
            names = sorted(names, key=lambda name: (re.sub(r"\d+", "", name), [int(d) for d in re.findall(r"\d+", name)]))
            text = f"{', '.join(names[:SHOWN])}{' and more' if len(names) > SHOWN else ''}"
            if cause is None:
                results.append(("FAIL", f"{where}: {len(names)} ports have arcs in the view and no path in the "
                                        f"sign-off ({text})"))
            else:
                slack, port = worst(ports, names)
                results.append(("KNOWN", f"{where}: {len(names)} ports with arcs in the view only ({text}), "
                                         f"worst {slack:.1f} ps at {port}: {cause}"))
                table.append(f"{check}\t{corner}\tview only\t{slack:.1f}\t{port}\t\t\t\tknown\t{cause}")

        # Worst slack of each group on both sides. Ports with arcs in the view
        # alone are left out, as they are reported above.
        for group in GROUPS:
            members = [port for port in ports if port_group(port)[0] == group]
            mine, my_port = worst(ports, [port for port in members if port in theirs])
            their, their_port = worst(theirs, members)
            if mine is None or their is None:
                if mine is None and their is None:
                    status = "pass"
                    results.append(("PASS", f"{where}: {group}: no path in the view or the sign-off"))
                else:
                    status = "FAIL"
                    side = "view" if mine is None else "sign-off"
                    results.append(("FAIL", f"{where}: {group}: no path in the {side}"))
                shown = [f"{value:.1f}" if value is not None else "none" for value in (mine, their)]
                table.append(f"{check}\t{corner}\t{group}\t{shown[0]}\t{my_port or ''}\t{shown[1]}\t"
                             f"{their_port or ''}\t\t{status}\t")
                continue
            difference = mine - their
            entry = next((entry for entry in differences if entry["group"] == group and entry["check"] == check
                          and entry["corner"] == corner), None)
            text = (f"{where}: {group}: view {mine:.1f} ps ({my_port}), sign-off {their:.1f} ps ({their_port}), "
                    f"difference {difference:+.1f} ps")
            if abs(difference) <= TOLERANCE:
                status, cause = "pass", ""
                results.append(("PASS", text))
            elif entry and entry["low"] <= difference <= entry["high"]:
                status, cause = "known", entry["cause"]
                results.append(("KNOWN", f"{text}, within {entry['low']:+g} to {entry['high']:+g}: {cause}"))
            else:
                status, cause = "FAIL", ""
                bound = f", outside the known {entry['low']:+g} to {entry['high']:+g}" if entry else ""
                results.append(("FAIL", f"{text}{bound}, more than {TOLERANCE:g} ps"))
            table.append(f"{check}\t{corner}\t{group}\t{mine:.1f}\t{my_port}\t{their:.1f}\t{their_port}\t"
                         f"{difference:+.1f}\t{status}\t{cause}")

        # The view's own slack at every port it times
        late = sorted(port for port in ports if ports[port] is not None and ports[port] < 0 and port in theirs)
        if late:
            slack, port = worst(ports, late)
            results.append(("FAIL", f"{where}: {len(late)} ports miss their budget in the view, worst {slack:.1f} ps "
                                    f"at {port}"))

    arrivals = reference_arrivals(signoff_folder)
    for (corner, clock, side), value in sorted(arrivals.items()):
        print(f"NOTE sign-off's reference register at {corner}: {clock} {side} arrival {value:.1f} ps")

    Path(out).write_text("\n".join(table) + "\n")
    failed = 0
    for status, text in results:
        print(f"{status} {text}")
        failed += status == "FAIL"
    print(f"chip read of the timing view: {len(results)} checks, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("arrivals", help="write the notes' clock arrivals as Tcl")
    command.add_argument("notes")
    command.add_argument("out")
    command = commands.add_parser("compare", help="hold the view's boundary slacks to the sign-off's")
    command.add_argument("view", help="folder of the chip-level timing runs")
    command.add_argument("signoff", help="the top's sign-off run folder")
    command.add_argument("known", help="known differences (TOML)")
    command.add_argument("out", help="table of the compared slacks (TSV)")
    args = parser.parse_args()
    try:
        if args.command == "arrivals":
            write_arrivals(args.notes, args.out)
            return 0
        return compare(args.view, args.signoff, args.known, args.out)
    except (ReadError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
