#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def move_pin(lef, name, edge):
    lines = lef.splitlines(keepends=True)
    width, height = map(float, re.search(r"SIZE (\S+) BY (\S+) ;", lef).groups())
    start = lines.index(f"  PIN {name}\n")
    end = lines.index(f"  END {name}\n", start)
    moved = 0
    for number in range(start, end):
        match = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;\s*)$", lines[number])
        if not match:
            continue
        left, bottom, right, top = map(float, match.group(2, 3, 4, 5))
        across = min(right - left, top - bottom)
        depth = max(right - left, top - bottom)
        middle = (height if edge in ("west", "east") else width) / 2
        box = {
            "west": (0, middle, depth, middle + across),
            "east": (width - depth, middle, width, middle + across),
            "south": (middle, 0, middle + across, depth),
            "north": (middle, height - depth, middle + across, height),
        }[edge]
        lines[number] = match.group(1) + " ".join(f"{value:.3f}" for value in box) + match.group(6)
        moved += 1
    if not moved:
        sys.exit(f"pin {name} has no shape to move")
    return "".join(lines)


def drop_port(liberty, name):
    match = re.search(rf'\n(\s*)(pin|bus)\s*\(\s*"?{re.escape(name)}"?\s*\)\s*{{', liberty)
    if not match:
        sys.exit(f"port {name} is not in the Liberty view")
    depth = 0
    for position in range(match.end() - 1, len(liberty)):
        depth += {"{": 1, "}": -1}.get(liberty[position], 0)
        if depth == 0:
            return liberty[:match.start()] + liberty[position + 1:]
    sys.exit(f"port {name} has no closing brace")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--move-pin", required=True)
    parser.add_argument("--edge", required=True, choices=["west", "east", "north", "south"])
    parser.add_argument("--drop-port", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    lef = Path(arguments.lef).read_text()
    (output / "moved_pin.lef").write_text(move_pin(lef, arguments.move_pin, arguments.edge))
    liberty = Path(arguments.liberty).read_text()
    (output / "missing_port.lib").write_text(drop_port(liberty, arguments.drop_port))


if __name__ == "__main__":
    main()
