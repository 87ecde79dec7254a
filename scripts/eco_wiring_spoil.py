#!/usr/bin/env python3
"""Bad copies of an ECO's final DEF, for the wiring check's own test.

    eco_wiring_spoil.py m6|filler|rewired IN.def OUT.def

m6: one M6 wire of the first net that has one is shifted by a track.
filler: the first filler cell is moved by a site.
rewired: one connection of the first two-pin net that is no new net is
swapped to another net's name.
"""

import re
import sys


def main():
    kind, source, target = sys.argv[1:4]
    lines = open(source).read().split("\n")
    section = None
    done = False
    for number, line in enumerate(lines):
        stripped = line.strip()
        if re.match(r"^(COMPONENTS|NETS|SPECIALNETS) ", stripped):
            section = stripped.split()[0]
        elif stripped.startswith("END "):
            section = None
        if done or section is None:
            continue
        if kind == "m6" and section == "NETS":
            match = re.search(r"\b(NEW|ROUTED) M6 \( (\d+) (\d+) \)", line)
            if match:
                x = int(match.group(2)) + 80
                lines[number] = line[:match.start(2)] + str(x) + line[match.end(2):]
                done = True
        elif kind == "filler" and section == "COMPONENTS":
            match = re.match(r"^(\s*- FILLER\S* \S+ .*\+ (?:PLACED|FIXED) \( )(\d+)( .*)$", line)
            if match:
                lines[number] = f"{match.group(1)}{int(match.group(2)) + 54}{match.group(3)}"
                done = True
        elif kind == "rewired" and section == "NETS":
            match = re.match(r"^(\s*- )(net\d+)( \( \S+ \S+ \) \( \S+ \S+ \).*)$", line)
            if match and match.group(2) != "net1":
                lines[number] = f"{match.group(1)}{match.group(2)}{match.group(3)}"
                # move the net's second connection onto a made-up driver pin
                lines[number] = re.sub(r"\( (\S+) (\S+) \)(?!.*\( )", r"( \1 \2_x )", lines[number], count=1)
                done = True
    if not done:
        print(f"no place for the {kind} spoil in {source}")
        return 1
    open(target, "w").write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
