#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

# A point's delay and time are the last two numbers ahead of its edge; fanout, capacitance and slew
# may come first.
LINE = re.compile(r"^\s*(?:-?\d+\.?\d*\s+)*?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^])\s+(\S+)\s+\((\S+)\)")
INPUT_DELAY = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[v^]?\s*input external delay")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def read_paths(path, scale):
    paths = []
    current = None
    with open(path) as report:
        for line in report:
            if line.startswith("Startpoint:"):
                current = {"start": line.split()[1], "points": [], "clock_lines": 0, "section": "launch"}
                paths.append(current)
                continue
            if current is None:
                continue
            if line.startswith("Endpoint:"):
                current["end"] = line.split()[1]
            elif line.startswith("Path Group:"):
                current["group"] = line.split(":", 1)[1].strip()
            elif "data arrival time" in line and "arrival" not in current:
                current["arrival"] = float(line.split()[0]) * scale
                current["section"] = "capture"
            elif INPUT_DELAY.match(line) and current["section"] == "launch":
                current["input_delay"] = float(INPUT_DELAY.match(line).group(1)) * scale
                current["input_index"] = len(current["points"])
            elif SLACK.match(line):
                current["slack"] = float(SLACK.match(line).group(1)) * scale
            else:
                match = LINE.match(line)
                if match and current["section"] == "launch":
                    current["points"].append((float(match.group(1)) * scale, float(match.group(2)) * scale,
                                              match.group(4), match.group(5)))
    paths = [path for path in paths if "slack" in path and "arrival" in path and path["points"]]
    if not paths:
        sys.exit(f"path_digest: no complete path in {path}")
    return paths


def digest(path):
    points = path["points"]
    # A port's budget counts from a register's clock pin, whose clock path comes first.
    if "input_index" in path:
        index = path["input_index"]
        launch = points[index - 1][1] if index else 0.0
        launch += path["input_delay"]
        data = points[index:]
    else:
        clock_index = next((index for index, point in enumerate(points) if point[2].endswith("/CLK")), None)
        launch = points[clock_index][1] if clock_index is not None else 0.0
        data = points[clock_index + 1:] if clock_index is not None else points
    cells = Counter()
    for delay, _, _, cell in data:
        cells[re.sub(r"_ASAP7_75t_\w+$", "", cell)] += delay
    top = ", ".join(f"{cell} {delay:.0f}" for cell, delay in cells.most_common(3))
    return launch, path["arrival"] - launch, len(data), top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", nargs="+")
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--ns", action="store_true", help="the report's times are in ns")
    arguments = parser.parse_args()

    for report in arguments.report:
        paths = sorted(read_paths(report, 1000.0 if arguments.ns else 1.0), key=lambda path: path["slack"])
        print(f"{report}")
        for path in paths[:arguments.count]:
            launch, data, stages, top = digest(path)
            print(f"  slack {path['slack']:7.1f} ps  group {path.get('group', '?')}")
            print(f"    from {path['start']}")
            print(f"    to   {path['end']}")
            start = f"input delay {path['input_delay']:.1f} ps, at" if "input_delay" in path else "launch clock"
            print(f"    {start} {launch:.1f} ps, data {data:.1f} ps in {stages} stages; most delay in {top}")


if __name__ == "__main__":
    main()
