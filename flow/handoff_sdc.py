import re
import sys

full, arrivals_path, common, out = sys.argv[1:5]

with open(full) as stream:
    text = re.sub(r"\\\n\s*", " ", stream.read())
commands = [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]

arrivals = {}
with open(arrivals_path) as stream:
    for line in stream:
        pin, early, late = line.rstrip("\n").split("\t")
        arrivals[pin] = {"min": float(early), "max": float(late)}

# rise edge times, generated clocks from their master's edges
periods, edges = {}, {}
for command in commands:
    name = re.search(r"-name (\S+)", command)
    if command.startswith("create_clock"):
        period = float(re.search(r"-period (\S+)", command).group(1))
        waveform = re.search(r"-waveform \{(\S+) (\S+)\}", command)
        periods[name.group(1)] = period
        edges[name.group(1)] = float(waveform.group(1)) if waveform else 0.0
    elif command.startswith("create_generated_clock"):
        master = re.search(r"-master_clock \[get_clocks \{(\S+)\}\]", command).group(1)
        numbers = [int(word) for word in re.search(r"-edges \{([\d ]+)\}", command).group(1).split()]
        half = periods[master] / 2
        periods[name.group(1)] = (numbers[2] - numbers[0]) * half
        edges[name.group(1)] = (numbers[0] - 1) * half

lines = []
for command in commands:
    word = command.split()[0]
    on_ports_only = "get_pins" not in command and "get_cells" not in command
    if word == "create_clock":
        lines.append(command)
    elif word == "create_generated_clock":
        # the shift clocks are made inside the block: at its ports they are
        # virtual clocks with the divider's waveform
        name = re.search(r"-name (\S+)", command).group(1)
        rise = edges[name]
        lines.append(f"create_clock -name {name} -period {periods[name]:.4f} "
                     f"-waveform {{{rise:.4f} {rise + periods[name] / 2:.4f}}}")
    elif word in ("set_clock_uncertainty", "set_load") and on_ports_only:
        lines.append(command)
    elif word == "set_case_analysis" and "get_ports" in command and on_ports_only:
        lines.append(command)
    elif word in ("set_input_delay", "set_output_delay"):
        reference = re.search(r" -reference_pin \[get_pins \{([^}]+)\}\]", command)
        if reference:
            # a budget against the mean clock arrival becomes one against the port's clock
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", command).group(1)
            side = "min" if " -min" in command else "max"
            latency = arrivals[reference.group(1)][side] - edges[clock]
            delay = float(command.split()[1]) + latency
            command = command.replace(reference.group(0), "")
            command = f"{word} {delay:.4f} " + command.split(None, 2)[2]
        lines.append(command)
    elif word in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path") and on_ports_only:
        lines.append(command)

with open(common) as stream:
    lines += [line.strip() for line in stream if line.startswith(("set_driving_cell", "set_load"))]

with open(out, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"port sdc: {len(lines)} commands in {out}")
