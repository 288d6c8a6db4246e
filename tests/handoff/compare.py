import sys

tolerance = float(sys.argv[1])
block_path, wrapper_path, label = sys.argv[2:5]


def read(path):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            port, clock, setup, hold = line.rstrip("\n").split("\t")
            slacks[port] = (setup, hold)
    return slacks


block, wrapper = read(block_path), read(wrapper_path)
failed = []
worst = (0.0, "")
compared = 0
for port in sorted(block):
    if port not in wrapper:
        failed.append(f"{port}: not timed in the wrapper")
        continue
    for check, ours, theirs in zip(("setup", "hold"), block[port], wrapper[port]):
        if ours == "-" and theirs == "-":
            continue
        if "-" in (ours, theirs):
            failed.append(f"{port} {check}: block {ours}, wrapper {theirs}")
            continue
        compared += 1
        difference = float(theirs) - float(ours)
        if abs(difference) > abs(worst[0]):
            worst = (difference, f"{port} {check}")
        if abs(difference) > tolerance:
            failed.append(f"{port} {check}: block {float(ours):.3f} ns, wrapper {float(theirs):.3f} ns")
if compared == 0:
    failed.append("no port slack was compared")

for line in failed[:20]:
    print(f"FAIL: {label}: {line}")
print(f"{label}: {compared} port slacks, worst difference {worst[0] * 1000:+.1f} ps at {worst[1] or '-'}, "
      f"{len(failed)} over {tolerance * 1000:.0f} ps")
sys.exit(1 if failed else 0)
