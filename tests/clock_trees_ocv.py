#!/usr/bin/env python3
"""usage: clock_trees_ocv.py SETUP_REPORT [GROUP ...]"""
import re
import sys

LATE = 1.05
EARLY = 0.95

step = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)")


def paths(text):
    for block in text.split("\nStartpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        group = re.search(r"^Path Group: (.+)$", block, re.M).group(1).strip()
        slack = float(re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M).group(1))
        crpr = re.search(r"^\s*(-?[\d.]+)\s+[\d.]+\s+clock reconvergence pessimism", block, re.M)
        launch_text, _, capture_text = block.partition("data arrival time")
        yield (start, end, group, slack, float(crpr.group(1)) if crpr else 0.0,
               clock_path(launch_text, start), clock_path(capture_text, end))


# pins from the clock port to the register's clock pin, with their times
def clock_path(text, register):
    found = []
    if "clock source latency" not in text:
        return found
    for line in text.split("clock source latency", 1)[1].splitlines():
        match = step.match(line)
        if not match:
            continue
        pin = match.group(3)
        found.append((pin, float(match.group(2))))
        if "/" in pin and pin.rsplit("/", 1)[0] == register:
            return found
    return []


def main():
    report = sys.argv[1]
    groups = sys.argv[2:]
    with open(report) as handle:
        text = handle.read()
    print(f"{'startpoint':44} {'endpoint':44} {'slack':>7} {'shared':>7} {'launch':>7} {'capture':>7} {'ocv':>6} {'crpr':>6}")
    count = 0
    for start, end, group, slack, crpr, launch, capture in paths(text):
        if groups and group not in groups:
            continue
        if not launch or not capture:
            continue
        shared = 0
        while shared < min(len(launch), len(capture)) and launch[shared][0] == capture[shared][0]:
            shared += 1
        if shared == 0:
            continue
        common_late = launch[shared - 1][1]
        launch_late = launch[-1][1] - common_late
        capture_early = capture[-1][1] - capture[shared - 1][1]
        ocv = launch_late * (1 - 1 / LATE) + capture_early * (1 / EARLY - 1)
        print(f"{start[:44]:44} {end[:44]:44} {slack:7.3f} {common_late:7.3f} {launch_late:7.3f} "
              f"{capture_early:7.3f} {ocv:6.3f} {crpr:6.3f}  after {launch[shared - 1][0]}")
        count += 1
    if count == 0:
        print(f"clock_trees_ocv: no path with both clock paths in {report}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
