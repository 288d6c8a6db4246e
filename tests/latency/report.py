#!/usr/bin/env python3
# usage: report.py RUN_LOG...
import collections
import os
import re
import sys

LIMIT = 11

DIRECTIONS = {
    "dl": "downlink",
    "ul": "uplink",
    "lu": "local uplink",
}


def read_run(path):
    run = {
        "name": re.sub(r"^run-|\.log$", "", os.path.basename(path)),
        "bench": "no verdict",
        "epochs": {},
        "samples": [],
        "notes": [],
        "complete": False,
    }
    for line in open(path, errors="replace"):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "BENCH":
            run["bench"] = line.strip()
        elif fields[0] == "latency-epoch":
            run["epochs"][int(fields[1])] = fields[2]
        elif fields[0] == "latency-sample":
            direction = fields[1]
            epoch, source, target, setting, latency, to_buffer, from_buffer, count = map(int, fields[2:10])
            run["samples"].append((direction, epoch, source, target, setting, latency, to_buffer, from_buffer, count))
        elif fields[0] == "latency-note":
            run["notes"].append((int(fields[1]), " ".join(fields[2:])))
        elif fields[0] == "latency-end":
            run["complete"] = True
    return run


def span(values):
    values = sorted(values)
    if not values:
        return "-"
    return str(values[0]) if values[0] == values[-1] else "%d-%d" % (values[0], values[-1])


def main():
    runs = [read_run(path) for path in sys.argv[1:]]
    passed = 0
    failed = 0
    results = []

    if not runs:
        print("latency: no run logs")
        print("latency: 0 passed, 1 failed")
        return 1

    # runs
    print("Runs")
    print("%-12s %-32s %-44s %s" % ("run", "bench", "epochs", "slots measured"))
    epochs_all = set()
    for run in runs:
        per_direction = collections.Counter()
        for sample in run["samples"]:
            per_direction[sample[0]] += sample[8]
        epochs = " ".join(run["epochs"][index] for index in sorted(run["epochs"]))
        measured = ", ".join("%s %d" % (DIRECTIONS[key], per_direction[key]) for key in DIRECTIONS)
        print("%-12s %-32s %-44s %s" % (run["name"], run["bench"][:32], epochs, measured))
        ok = run["complete"] and sum(per_direction.values()) > 0
        results.append(("run %s: probe report complete and slots measured" % run["name"], ok))
        for index in run["epochs"]:
            epochs_all.add((run["name"], index))
    print()

    # every sample by path and epoch
    paths = collections.defaultdict(collections.Counter)
    parts = collections.defaultdict(collections.Counter)
    covered = collections.defaultdict(set)
    for run in runs:
        for direction, epoch, source, target, setting, latency, to_buffer, from_buffer, count in run["samples"]:
            key = (direction, source, target, setting)
            paths[key][latency] += count
            parts[key][(to_buffer, from_buffer)] += count
            covered[key].add((run["name"], epoch))

    def cell(keys):
        values = set()
        for key in keys:
            values.update(paths[key])
        if not values:
            return "."
        return "/".join(str(value) for value in sorted(values))

    # downlink matrices, one for each DL_DELAY
    delays = sorted({key[3] for key in paths if key[0] == "dl"})
    for delay in delays:
        print("Downlink latency in core cycles, DL_DELAY %d, upstream RX slot (row) to downstream TX slot (column)" % delay)
        print("slot " + "".join("%6d" % target for target in range(8)))
        for source in range(16):
            print("%4d " % source + "".join("%6s" % cell([("dl", source, target, delay)]) for target in range(8)))
        print()

    print("Uplink latency in core cycles, downstream RX slot (column) or local sample to upstream TX slot (row)")
    print("slot " + "".join("%6d" % source for source in range(8)) + "%7s" % "local")
    for target in range(16):
        row = "".join("%6s" % cell([("ul", source, target, 0)]) for source in range(8))
        print("%4d " % target + row + "%7s" % cell([("lu", target, target, 0)]))
    print()

    # checks by slot position
    positions = []
    for source in range(16):
        positions.append(("dl", "upstream RX slot %d" % source, lambda key, s=source: key[1] == s))
    for target in range(8):
        positions.append(("dl", "downstream TX slot %d" % target, lambda key, t=target: key[2] == t))
    for source in range(8):
        positions.append(("ul", "downstream RX slot %d" % source, lambda key, s=source: key[1] == s))
    for target in range(16):
        positions.append(("ul", "upstream TX slot %d" % target, lambda key, t=target: key[2] == t))
    for target in range(16):
        positions.append(("lu", "upstream TX slot %d" % target, lambda key, t=target: key[2] == t))

    print("Latency by direction and slot position")
    print("%-13s %-22s %8s %7s %9s %10s %8s  %s" % ("direction", "position", "slots", "epochs", "latency", "same", "limit", "result"))
    for direction, name, select in positions:
        keys = [key for key in paths if key[0] == direction and select(key)]
        slots = sum(sum(paths[key].values()) for key in keys)
        values = set()
        seen = set()
        differing = [key for key in keys if len(paths[key]) > 1]
        for key in keys:
            values.update(paths[key])
            seen.update(covered[key])
        missing = sorted(epochs_all - seen)
        within = bool(values) and max(values) <= LIMIT
        ok = slots > 0 and not missing and within and not differing
        print("%-13s %-22s %8d %3d/%-3d %9s %10s %8s  %s" % (
            DIRECTIONS[direction], name, slots, len(seen & epochs_all), len(epochs_all), span(values),
            "yes" if not differing else "%d paths no" % len(differing),
            "met" if within else "missed", "pass" if ok else "fail"))
        results.append(("%s %s" % (DIRECTIONS[direction], name), ok))
        for key in differing:
            print("    %s slot %d to slot %d, setting %d: %s" % (
                DIRECTIONS[direction], key[1], key[2], key[3],
                ", ".join("%d cycles %d times" % item for item in sorted(paths[key].items()))))
        for run_name, epoch in missing[:4]:
            print("    not measured in run %s epoch %d" % (run_name, epoch))
    print()

    # parts of the latency, to the buffer write and from the buffer read
    print("Latency parts, cycles to the buffer write + cycles from the buffer read")
    for direction in DIRECTIONS:
        split = collections.Counter()
        for key in paths:
            if key[0] == direction:
                for pair, count in parts[key].items():
                    split[pair] += count
        print("%-13s %s" % (DIRECTIONS[direction], ", ".join("%d+%d (%d)" % (a, b, n) for (a, b), n in sorted(split.items()))))
    bank = collections.Counter()
    for key in paths:
        if key[0] == "ub":
            for latency, count in paths[key].items():
                bank[latency] += count
    if bank:
        print("uplink counted from the write into the bank that was read, not the first write: %s" % (
            ", ".join("%d cycles %d times" % item for item in sorted(bank.items()))))
    startup = collections.Counter()
    startup_paths = collections.defaultdict(set)
    startup_epochs = set()
    for key in paths:
        if key[0] == "ds":
            for latency, count in paths[key].items():
                startup[latency] += count
                startup_paths[latency].add("%d>%d" % (key[1], key[2]))
            for run_name, epoch in covered[key]:
                startup_epochs.add("%s %s" % (run_name, next(run["epochs"][epoch] for run in runs if run["name"] == run_name)))
    if startup:
        print("downlink start-up slots, written before the downstream framer read after an upstream sync: %s" % (
            ", ".join("%d cycles %d times" % item for item in sorted(startup.items()))))
        print("    in %s" % ", ".join(sorted(startup_epochs)))
        results.append(("downlink start-up slots within %d cycles" % LIMIT, max(startup) <= LIMIT))
    for run in runs:
        for count, text in run["notes"]:
            print("note: run %s: %d times %s" % (run["name"], count, text))
    print()

    for name, ok in results:
        if ok:
            passed += 1
        else:
            failed += 1
            print("latency: failed: %s" % name)
    print("latency: %d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


sys.exit(main())
