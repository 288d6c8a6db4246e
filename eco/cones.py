#!/usr/bin/env python3
# usage: cones.py OLD.v NEW.v LIBERTY... --tcl PATCH.tcl --report REPORT.txt
#
# Registers, SRAMs and the cells that the RTL places by name (clock muxes)
# keep their names through synthesis, so both netlists are cut at them into
# combinational logic between the ports and their pins. Yosys proves, pin by pin, which register and SRAM inputs
# compute the same function in both (equiv_simple on the cut netlists); a
# register or SRAM input that is not proved equal, and every input of a new
# register, takes its cone from the new netlist. A cone ends only at ports,
# constants and register or SRAM outputs, which are reused by name. Both
# netlists are also simulated on the same random values, and a pin that the
# simulation finds different but the proof finds equal stops the script.
#
# Run slip7 picked the changed inputs by the random values alone and reused
# inner nets whose random values matched: 5 registers of the configuration
# block (u_cfg.state[2], state[3], job_status[0], job_status[1], read_data[3])
# then differed from the patched RTL in the sign-off's equivalence check,
# because 65,536 random states seldom hold one valid one-hot state together
# with the new register's address.

import argparse
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1
BUFFER = re.compile(r"^sg13g2_buf_\d+$")


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = direction = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                cells[cell] = {"outputs": {}, "sequential": False}
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = re.sub(r"\[\d+\]$", "", match.group(2))
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin and match.group(1) == "output":
                cells[cell]["outputs"].setdefault(pin, None)
            match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
            if match and cell and pin in cells[cell]["outputs"]:
                cells[cell]["outputs"][pin] = match.group(1)
            if cell and re.match(r"\s*(ff|latch|statetable|memory|clock_gating_integrated_cell)\b", line):
                cells[cell]["sequential"] = True
    return cells


def expression(function):
    """a Liberty function as a Python expression on integers of PATTERNS bits"""
    if function.strip() in ("0", "1"):
        return compile("MASK" if function.strip() == "1" else "0", function, "eval")
    text = function.replace("*", " & ").replace("+", " | ").replace("!", "~")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: m.group(1) if m.group(1) == "MASK" else f"v['{m.group(1)}']", text)
    return compile(text.strip(), function, "eval")


def net_name(text):
    text = text.strip().lstrip("\\").strip()
    match = re.match(r"^(\d+)'([hbd])([0-9a-fA-F]+)$", text)
    if match:
        return "1'b1" if int(match.group(3), {"h": 16, "b": 2, "d": 10}[match.group(2)]) else "1'b0"
    return text.replace(" ", "")


class Netlist:
    def __init__(self, path, library):
        text = re.sub(r"\(\*.*?\*\)", "", open(path).read(), flags=re.S)
        body = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*?)\bendmodule", text, re.S).group(1)
        self.inputs, self.outputs = set(), set()
        for kind, spec, names in re.findall(r"\b(input|output)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", body):
            target = self.inputs if kind == "input" else self.outputs
            for name in (name.strip() for name in names.split(",")):
                if spec:
                    high, low = map(int, spec[1:-1].split(":"))
                    target.update(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
                else:
                    target.add(name)
        self.alias = {net_name(left): net_name(right)
                      for left, right in re.findall(r"\bassign\s+(.+?)\s*=\s*(.+?)\s*;", body)}
        self.cells = {}
        for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
            if master in ("input", "output", "wire", "assign", "reg"):
                continue
            if master not in library:
                sys.exit(f"cones: no Liberty view for {master}")
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
                if net.startswith("{"):
                    bits = [bit for bit in re.split(r"\s*,\s*", net.strip("{} \n")) if bit]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = net_name(bit)
                elif net:
                    connections[pin] = net_name(net)
            self.cells[name.lstrip("\\")] = (master, connections)
        self.library = library
        for name, (master, pins) in self.cells.items():
            if BUFFER.match(master) and "X" in pins and "A" in pins:
                self.alias[pins["X"]] = pins["A"]
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            if not self.is_buffer(name):
                for pin, net in pins.items():
                    if self.is_output(master, pin):
                        self.driver[self.root(net)] = (name, pin)

    def is_output(self, master, pin):
        return re.sub(r"\[\d+\]$", "", pin) in self.library[master]["outputs"]

    def is_buffer(self, name):
        master, pins = self.cells[name]
        return bool(BUFFER.match(master)) and "X" in pins and "A" in pins

    def is_sequential(self, name):
        """registers, SRAMs, and cells that the RTL places by name (the clock
        muxes), which keep their names through synthesis like registers do:
        the netlists are cut at all of them"""
        master = self.cells[name][0]
        return (self.library[master]["sequential"] or master.startswith("RM_IHPSG13")
                or not re.match(r"^_\d+_$", name))

    def root(self, net):
        for _ in range(1000):
            if net not in self.alias:
                break
            net = self.alias[net]
        return net

    def inputs_of(self, name):
        master, pins = self.cells[name]
        return {pin: self.root(net) for pin, net in pins.items() if not self.is_output(master, pin)}

    def register_key(self, name):
        # registers that synthesis named itself keep the name of their output net
        if not re.match(r"^_\d+_$", name):
            return name
        master, pins = self.cells[name]
        return "output " + " ".join(sorted(self.root(net) for pin, net in pins.items() if self.is_output(master, pin)))

    def registers(self):
        return {self.register_key(name): name for name in self.cells
                if not self.is_buffer(name) and self.is_sequential(name)}

    def simulate(self, values_of):
        """values of every net, from values_of(kind, key) for ports and register outputs"""
        values = {"1'b0": 0, "1'b1": MASK}
        for port in self.inputs:
            values[port] = values_of("port", port)
        for name, (master, pins) in self.cells.items():
            if self.is_buffer(name) or not self.is_sequential(name):
                continue
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    value = values_of("register", f"{self.register_key(name)}/{pin.replace('Q_N', 'Q')}")
                    values[self.root(net)] = value ^ MASK if pin == "Q_N" else value
        gates = [name for name in self.cells if not self.is_buffer(name) and not self.is_sequential(name)]
        compiled = {}
        pending = gates
        while pending:
            left = []
            for name in pending:
                master, pins = self.cells[name]
                inputs = self.inputs_of(name)
                if not all(net in values for net in inputs.values()):
                    left.append(name)
                    continue
                v = {pin: values[net] for pin, net in inputs.items()}
                for pin, net in pins.items():
                    if self.is_output(master, pin):
                        function = self.library[master]["outputs"][pin]
                        key = (master, pin)
                        if key not in compiled:
                            compiled[key] = expression(function)
                        values[self.root(net)] = eval(compiled[key], {"MASK": MASK, "v": v}) & MASK
            if len(left) == len(pending):
                sys.exit(f"cones: {len(left)} gates lie on a loop or an undriven net, e.g. {left[0]}")
            pending = left
        return values


def cut_name(text):
    """a Verilog escaped identifier"""
    return "\\" + text.replace(" ", "|") + " "


def cut_ports(netlist):
    """inputs {net: name} and outputs {name: net} of the netlist cut at its
    registers and SRAMs: their outputs become inputs named R:key/pin, their
    inputs outputs named D:key/pin; ports keep their names (outputs O:port)"""
    inputs, outputs = {}, {}
    for port in sorted(netlist.inputs):
        inputs[port] = cut_name(port)
    for name, (master, pins) in netlist.cells.items():
        if netlist.is_buffer(name) or not netlist.is_sequential(name):
            continue
        key = netlist.register_key(name)
        for pin, net in sorted(pins.items()):
            if netlist.is_output(master, pin):
                inputs.setdefault(netlist.root(net), cut_name(f"R:{key}/{pin}"))
            else:
                outputs[cut_name(f"D:{key}/{pin}")] = net
    for port in sorted(netlist.outputs):
        outputs[cut_name(f"O:{port}")] = port
    return inputs, outputs


def write_cut(netlist, path, module, all_inputs, all_outputs):
    """the netlist cut as cut_ports says, with the ports of both netlists
    (an output that this one lacks is tied to 0); every inner net gets a name
    that Yosys hides"""
    inputs, outputs = cut_ports(netlist)
    names = dict(inputs)
    hidden = 0

    def name_of(net):
        nonlocal hidden
        net = netlist.root(net)
        if net in ("1'b0", "1'b1"):
            return net
        if net not in names:
            hidden += 1
            names[net] = f"_h{hidden}_"
        return names[net]

    cells = []
    for index, (name, (master, pins)) in enumerate(netlist.cells.items()):
        if netlist.is_buffer(name) or netlist.is_sequential(name):
            continue
        connections = ", ".join(f".{pin}({name_of(net)})" for pin, net in sorted(pins.items()))
        cells.append(f"  {master} _c{index}_ ({connections});")
    zero = "1'b0"
    assigns = [f"  assign {output} = {name_of(outputs[output]) if output in outputs else zero};"
               for output in all_outputs]
    with open(path, "w") as out:
        out.write(f"module {module} ({', '.join(all_inputs + all_outputs)});\n")
        out.writelines(f"  input {name};\n" for name in all_inputs)
        out.writelines(f"  output {name};\n" for name in all_outputs)
        out.writelines(f"  wire {name};\n" for name in sorted(set(names.values()) - set(inputs.values())))
        out.write("\n".join(cells + assigns) + "\nendmodule\n")


def unproven(old, new, liberty):
    """names (D:key/pin, O:port) of the outputs of the cut netlists that Yosys
    does not prove equal"""
    with tempfile.TemporaryDirectory() as folder:
        all_inputs, all_outputs = [], []
        for netlist in (old, new):
            inputs, outputs = cut_ports(netlist)
            all_inputs += [name for name in inputs.values() if name not in all_inputs]
            all_outputs += [name for name in outputs if name not in all_outputs]
        write_cut(old, os.path.join(folder, "gold.v"), "gold", all_inputs, all_outputs)
        write_cut(new, os.path.join(folder, "gate.v"), "gate", all_inputs, all_outputs)
        script = os.path.join(folder, "equiv.ys")
        with open(script, "w") as out:
            for path in liberty:
                flag = "-lib " if re.search(r"RM_IHPSG13", os.path.basename(path)) else ""
                out.write(f"read_liberty {flag}-ignore_miss_func {path}\n")
            out.write(f"read_verilog {folder}/gold.v\nread_verilog {folder}/gate.v\n"
                      "flatten gold gate\nrename -hide w:_*\n"
                      "equiv_make gold gate equiv\nhierarchy -top equiv\n"
                      "equiv_simple\nequiv_status\n")
        log = os.path.join(folder, "equiv.log")
        result = subprocess.run(["yosys", "-q", "-l", log, script], stdout=subprocess.DEVNULL,
                                stderr=subprocess.PIPE, text=True)
        text = open(log).read() if os.path.exists(log) else ""
        if result.returncode != 0 or "equiv_status" not in text and "EQUIV_STATUS" not in text:
            sys.exit(f"cones: the Yosys proof did not run: {result.stderr.strip()[-400:]}")
        names = set()
        for line in text.splitlines():
            match = re.match(r"\s*Unproven \$equiv .*?: \\(\S+)_gold \\", line)
            if match:
                names.add(match.group(1).replace("|", " "))
        match = re.search(r"Found (\d+) \$equiv cells in equiv:.*?Of those cells (\d+) are proven and (\d+) are unproven",
                          text, re.S)
        if not match or int(match.group(3)) != len(names):
            sys.exit(f"cones: the Yosys proof status was not read ({len(names)} unproven names parsed)")
        print(f"cones: {match.group(1)} points compared, {match.group(2)} proved equal, {match.group(3)} not")
        return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)

    generator = random.Random(args.seed)
    drawn = {}

    def values_of(kind, key):
        if (kind, key) not in drawn:
            drawn[(kind, key)] = generator.getrandbits(PATTERNS)
        return drawn[(kind, key)]

    old_values = old.simulate(values_of)
    new_values = new.simulate(values_of)
    different = unproven(old, new, args.liberty)

    # registers and macros whose inputs changed, and new registers
    old_registers = old.registers()
    new_registers = new.registers()

    # a net of the new netlist that the old one has too: a port, a constant,
    # or an output of a register or SRAM that both have
    def reused(net):
        if net in ("1'b0", "1'b1"):
            return net
        if net in new.inputs and net in old.inputs:
            return net
        if net in new.driver:
            cell, pin = new.driver[net]
            key = new.register_key(cell) if new.is_sequential(cell) else None
            if key in old_registers:
                old_pins = old.cells[old_registers[key]][1]
                if pin in old_pins:
                    return old.root(old_pins[pin])
        return None

    removed = sorted(set(old_registers) - set(new_registers))
    if removed:
        sys.exit(f"cones: registers removed: {' '.join(removed)}")
    added, rewired = [], []
    for key, name in sorted(new_registers.items()):
        if key not in old_registers:
            added.append(name)
            continue
        old_name = old_registers[key]
        if old.cells[old_name][0] != new.cells[name][0]:
            sys.exit(f"cones: {name} is {old.cells[old_name][0]} before and {new.cells[name][0]} after")
        old_inputs = old.inputs_of(old_name)
        for pin, net in sorted(new.inputs_of(name).items()):
            simulated = new_values[net] != old_values.get(old_inputs.get(pin))
            proved = f"D:{key}/{pin}" not in different
            if simulated and proved:
                sys.exit(f"cones: {name}/{pin} differs in simulation but is proved equal")
            if not proved:
                rewired.append((old_name, pin, net))
    for port in sorted(new.outputs):
        if port not in old.outputs or f"O:{port}" in different:
            sys.exit(f"cones: output {port} changed, which this patch does not handle")

    # cones
    gates = []
    copied = set()
    stack = [net for _, _, net in rewired] + [net for name in added for net in new.inputs_of(name).values()]
    while stack:
        net = stack.pop()
        if net in copied or reused(net) is not None:
            continue
        copied.add(net)
        if net not in new.driver:
            sys.exit(f"cones: {net} has no driver in the new netlist")
        name = new.driver[net][0]
        if new.is_sequential(name):
            continue
        gates.append(name)
        stack.extend(new.inputs_of(name).values())

    def reference(net):
        old_net = reused(net)
        if old_net is None:
            if net in new.driver and new.is_sequential(new.driver[net][0]):
                cell, pin = new.driver[net]
                return f"register {{{cell}}} {pin}"
            return "new {eco_slip_%s}" % re.sub(r"[^A-Za-z0-9_]", "_", net)
        if old_net in ("1'b0", "1'b1"):
            return f"const {old_net[-1]}"
        if old_net in old.inputs:
            return f"port {{{old_net}}}"
        cell, pin = old.driver[old_net]
        return f"driver {{{cell}}} {pin}"

    with open(args.tcl, "w") as out:
        out.write("# generated by eco/cones.py from the synthesized netlists of release 1.0 and of the patched RTL\n")
        out.write("set patch_cells {\n")
        for name in sorted(gates):
            master, pins = new.cells[name]
            connections = " ".join(f"{{{pin} {reference(new.root(net))}}}" for pin, net in sorted(pins.items()))
            out.write("  {gate {eco_slip_%s} %s {%s}}\n" % (re.sub(r"[^A-Za-z0-9_]", "_", name), master, connections))
        for name in added:
            master, pins = new.cells[name]
            connections = " ".join(f"{{{pin} {reference(new.root(net))}}}" for pin, net in sorted(pins.items())
                                   if not new.is_output(master, pin))
            out.write(f"  {{register {{{name}}} {master} {{{connections}}}}}\n")
        out.write("}\nset patch_pins {\n")
        for name, pin, net in rewired:
            out.write(f"  {{{{{name}}} {pin} {{{reference(net)}}}}}\n")
        out.write("}\n")

    masters = defaultdict(int)
    for name in gates:
        masters[new.cells[name][0]] += 1
    with open(args.report, "w") as out:
        out.write(f"patterns: {PATTERNS}\n")
        out.write(f"registers added: {len(added)}\n")
        out.writelines(f"  {name} {new.cells[name][0]}\n" for name in added)
        out.write(f"register and macro pins rewired: {len(rewired)}\n")
        out.writelines(f"  {name}/{pin}\n" for name, pin, _ in rewired)
        out.write(f"gates added: {len(gates)}\n")
        out.writelines(f"  {master} {count}\n" for master, count in sorted(masters.items()))
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
