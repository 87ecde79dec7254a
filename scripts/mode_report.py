#!/usr/bin/env python3
"""Per-mode timing tables, in reStructuredText, from sign-off run folders."""

import argparse
import json
import re
import sys
import textwrap
import tomllib
from datetime import datetime, timezone
from pathlib import Path

LIMITS = {"max_slew": "max slew", "max_capacitance": "max capacitance", "max_fanout": "max fanout"}


class ReportError(Exception):
    pass


# Path reports

SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$")
ARRIVAL = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+data arrival time\s*$")
REQUIRED = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+data required time\s*$")
PIN = re.compile(r"\s[\^v]\s+(\S+)\s+\(")


def pin_of(name, pins, launching):
    """Last pin of instance name on the path, or of its first stretch there"""
    found = name
    for pin in pins:
        if pin.startswith(name + "/"):
            found = pin
        elif launching and found != name:
            break
    return found


def read_paths(path, path_type):
    """Paths of a report_checks report (ns), in the order listed"""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if any(line.strip() == "No paths found." for line in lines):
        return []
    paths = []
    current = None
    field = None
    for number, line in enumerate(lines, 1):
        if line.startswith("Startpoint:"):
            if current is not None:
                raise ReportError(f"{path}:{number}: path without a slack before it")
            current = {"line": number, "start": line.split(":", 1)[1].strip(), "pins": []}
            field = "start"
        elif current is None:
            continue
        elif line.startswith("Endpoint:"):
            current["end"] = line.split(":", 1)[1].strip()
            field = "end"
        elif line.startswith("Path Group:"):
            current["group"] = line.split(":", 1)[1].strip()
            field = None
        elif line.startswith("Path Type:"):
            current["type"] = line.split(":", 1)[1].strip()
            field = None
        elif field and line.startswith(" ") and line.strip().startswith("("):
            current[field] += " " + line.strip()
        elif PIN.search(line) and "arrival" not in current:
            current["pins"].append(PIN.search(line).group(1))
        elif ARRIVAL.match(line) and "arrival" not in current:
            current["arrival"] = float(ARRIVAL.match(line).group(1))
        elif REQUIRED.match(line) and "required" not in current:
            current["required"] = float(REQUIRED.match(line).group(1))
        elif SLACK.match(line):
            current["slack"] = float(SLACK.match(line).group(1))
            for key in ("end", "group", "type", "arrival", "required"):
                if key not in current:
                    raise ReportError(f"{path}:{current['line']}: path without '{key}'")
            if current["type"] != path_type:
                raise ReportError(f"{path}:{current['line']}: path type {current['type']}, not {path_type}")
            for side in ("start", "end"):
                clock = re.search(r"clocked by (\S+?)\)", current[side])
                current[f"{side}_clock"] = clock.group(1) if clock else None
                current[side] = current[side].split()[0]
                # The report names a cell's instance alone, a macro's too, so
                # the pin comes from the path itself
                current[side] = pin_of(current[side], current["pins"], side == "start")
            paths.append(current)
            current = None
    if current is not None:
        raise ReportError(f"{path}:{current['line']}: last path has no slack")
    if not paths:
        raise ReportError(f"{path}: no paths, and no 'No paths found.'")
    return paths


# Limit reports

LIMIT_ROW = re.compile(r"^(\S+)\s+(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)\s+\((MET|VIOLATED)\)\s*$")


def read_limit(path, title):
    """Pin nearest to its limit, or None where no pin has the limit"""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    # The timer writes nothing at all when no pin of the design has the limit
    if not lines:
        return None
    if lines[0].strip() != title:
        raise ReportError(f"{path}: starts with {lines[0].strip()!r}, not {title!r}")
    rows = []
    for line in lines:
        found = LIMIT_ROW.match(line)
        if found:
            pin, limit, value, slack, _ = found.groups()
            rows.append({"pin": pin, "limit": float(limit), "value": float(value), "slack": float(slack)})
        elif line.strip() != title and not line.startswith("Pin ") and not set(line.strip()) <= {"-"}:
            raise ReportError(f"{path}: unreadable line {line.strip()!r}")
    if not rows:
        raise ReportError(f"{path}: no pin rows")
    return min(rows, key=lambda row: row["slack"])


# Run folders

def read_run(folder, modes, corners):
    timing = folder / "timing"
    results = {}
    newest = 0.0
    for mode in modes:
        for corner in corners:
            here = timing / mode / corner
            setup = read_paths(here / "setup.rpt", "max")
            hold = read_paths(here / "hold.rpt", "min")
            limits = {name: read_limit(here / f"{name}.rpt", title) for name, title in LIMITS.items()}
            results[mode, corner] = {
                "setup": min(setup, key=lambda path: path["slack"]) if setup else None,
                "hold": min(hold, key=lambda path: path["slack"]) if hold else None,
                **limits,
            }
            for name in ["setup", "hold", *LIMITS]:
                newest = max(newest, (here / f"{name}.rpt").stat().st_mtime)
    return results, datetime.fromtimestamp(newest, timezone.utc)


# Output

def ps(value):
    return f"{value * 1000:+.1f}"


def named(name):
    return f"``{name}``"


def limit_cell(row, scale, digits):
    if row is None:
        return "no limit"
    return f"{row['value'] * scale:.{digits}f} / {row['limit'] * scale:.{digits}f}"


def path_cell(path):
    if path is None:
        return "no paths", ""
    return ps(path["slack"]), f"{named(path['start'])} to {named(path['end'])}"


def path_line(kind, path, corner):
    if path is None:
        return f"{kind}: no paths"
    start = named(path["start"]) + (f" ({path['start_clock']})" if path["start_clock"] else "")
    end = named(path["end"]) + (f" ({path['end_clock']})" if path["end_clock"] else "")
    return (f"{kind} {ps(path['slack'])} ps at {corner}, from {start} to {end}, group {path['group']}, "
            f"arrival {path['arrival'] * 1000:.1f} ps against {path['required'] * 1000:.1f} ps required")


def table(level, results, modes, corners):
    out = [level, "-" * len(level), "", ".. list-table::", "   :header-rows: 1", ""]
    header = ["Mode", "Corner", "Setup slack (ps)", "Setup path", "Hold slack (ps)", "Hold path",
              "Slew / limit (ps)", "Capacitance / limit (fF)", "Fanout / limit"]
    rows = [header]
    for mode in modes:
        for corner in corners:
            result = results[mode, corner]
            rows.append([mode, corner, *path_cell(result["setup"]), *path_cell(result["hold"]),
                         limit_cell(result["max_slew"], 1000, 1),
                         limit_cell(result["max_capacitance"], 1, 2),
                         limit_cell(result["max_fanout"], 1, 0)])
    for row in rows:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
    out.append("")

    out.append("Worst paths of each mode:")
    out.append("")
    for mode in modes:
        worst = {}
        for kind in ("setup", "hold"):
            found = [(results[mode, corner][kind], corner) for corner in corners if results[mode, corner][kind]]
            worst[kind] = min(found, key=lambda item: item[0]["slack"]) if found else (None, None)
        text = f"``{mode}``: " + path_line("setup", *worst["setup"]) + ". " + path_line("Hold", *worst["hold"]) + "."
        out.append(textwrap.fill(text, 78, initial_indent="* ", subsequent_indent="  ", break_on_hyphens=False))
    out.append("")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("CONFIG", "FOLDER"),
                        help="sign-off configuration, whose [[mode]] entries name the modes, and its run folder")
    parser.add_argument("--corners", default="SS,FF")
    arguments = parser.parse_args()
    corners = arguments.corners.split(",")

    levels = []
    try:
        for config, folder in arguments.run:
            with open(config, "rb") as handle:
                settings = tomllib.load(handle)
            modes = [mode["name"] for mode in settings.get("mode", [])]
            if not modes:
                raise ReportError(f"{config}: no [[mode]] entries")
            level = Path(config).stem
            results, date = read_run(Path(folder), modes, corners)
            levels.append((level, folder, modes, results, date))
    except (OSError, ReportError, tomllib.TOMLDecodeError) as error:
        print(f"mode_report: {error}", file=sys.stderr)
        return 1

    sources = []
    for level, folder, _, _, date in levels:
        verdict = Path(folder) / "report.json"
        try:
            state = "verdict " + json.loads(verdict.read_text())["verdict"]
        except (OSError, ValueError, KeyError):
            state = "no verdict yet"
        sources.append(f"``{folder}`` ({level}, reports of {date:%Y-%m-%d %H:%M} UTC, {state})")
    command = " \\\n      ".join(["python3 scripts/mode_report.py"]
                                   + [f"--run {config} {folder}" for config, folder in arguments.run])
    out = ["Timing by mode", "==============", "",
           textwrap.fill("Generated by ``scripts/mode_report.py`` from " + " and ".join(sources) + "::", 78), "",
           "    " + command, "",
           textwrap.fill("Each row gives the worst setup and hold path of a mode at one corner over every path "
                         "group, named by its launching and capturing pins, and the pin that comes nearest to its slew, capacitance and fanout limits. "
                         "\"no limit\" stands where no pin of the design has that limit.", 78), ""]
    for level, _, modes, results, _ in levels:
        out.extend(table(level, results, modes, corners))
    print("\n".join(out).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
