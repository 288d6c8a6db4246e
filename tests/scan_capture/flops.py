import json
import re
import sys

chain_list, netlist, header = sys.argv[1:4]

chains = sorted(json.load(open(chain_list))["chains"], key=lambda chain: chain["chain"])
if [chain["chain"] for chain in chains] != list(range(16)):
    sys.exit("scan capture: the chain list does not hold chains 0 to 15")

# scan flops and clock muxes of the netlist, by instance name
instances = {}
instance = re.compile(r"^\s*(sg13g2_\w+)\s+\\?(\S+)\s")
with open(netlist) as text:
    for line in text:
        match = instance.match(line)
        if match:
            instances[match.group(2)] = match.group(1)
netlist_flops = {name for name, cell in instances.items() if cell.startswith("sg13g2_sdf")}

# The chain list keeps the database's escapes, which the netlist drops.
flops = []
problems = []
for chain in chains:
    names = [cell[0].replace("\\", "") for cell in chain["cells"] if cell[1] == "flop"]
    trees = [cell[2] for cell in chain["cells"] if cell[1] == "flop"]
    if len(names) != chain["length"]:
        problems.append("chain %d lists %d flops, length %d" % (chain["chain"], len(names), chain["length"]))
    if chain["group"] != chain["chain"] // 4:
        problems.append("chain %d is in group %d" % (chain["chain"], chain["group"]))
    for tree in sorted(set(trees)):
        if not tree.endswith(str(chain["group"])):
            problems.append("chain %d of group %d holds flops of tree %s" % (chain["chain"], chain["group"], tree))
    flops.extend(names)

listed = set(flops)
missing = [name for name in flops if name not in netlist_flops]
unlisted = sorted(netlist_flops - listed)
if len(listed) != len(flops):
    problems.append("%d flops are listed twice" % (len(flops) - len(listed)))
if missing:
    problems.append("%d listed flops are not scan flops of the netlist, first %s" % (len(missing), missing[0]))
if unlisted:
    problems.append("%d scan flops of the netlist are in no chain, first %s" % (len(unlisted), unlisted[0]))

roots = []
for group in range(4):
    for domain in ("core", "up", "dn"):
        name = "u_clk_rst.u_cmux_%s%d.u_cell" % (domain, group)
        if name not in instances:
            problems.append("clock mux %s not found" % name)
        roots.append(name)

lengths = [chain["length"] for chain in chains]
offsets = [sum(lengths[:chain]) for chain in range(16)]


def vector(values):
    return "{%s}" % ", ".join("16'd%d" % value for value in reversed(values))


with open(header, "w") as out:
    out.write("localparam [255:0] LENGTHS = %s;\n" % vector(lengths))
    out.write("localparam [255:0] OFFSETS = %s;\n" % vector(offsets))
    out.write("localparam integer MAX_LENGTH = %d;\n" % max(lengths))
    out.write("localparam integer FLOPS = %d;\n" % len(flops))
    out.write("localparam integer LIST_PROBLEMS = %d;\n" % len(problems))
    out.write("wire [FLOPS-1:0] flop_q;\n")
    out.write("wire [FLOPS-1:0] flop_d;\n")
    out.write("wire [FLOPS-1:0] flop_clk;\n")
    out.write("wire [11:0] roots;\n")
    out.write("string flop_names [0:FLOPS-1];\n")
    for index, name in enumerate(flops):
        if name in netlist_flops:
            out.write("assign flop_q[%d] = dut.\\%s .Q;\n" % (index, name))
            out.write("assign flop_d[%d] = dut.\\%s .D;\n" % (index, name))
            out.write("assign flop_clk[%d] = dut.\\%s .CLK;\n" % (index, name))
        else:
            out.write("assign flop_q[%d] = 1'b0;\n" % index)
            out.write("assign flop_d[%d] = 1'b0;\n" % index)
            out.write("assign flop_clk[%d] = 1'b0;\n" % index)
    for index, name in enumerate(roots):
        out.write("assign roots[%d] = %s;\n" % (index, "dut.\\%s .X" % name if name in instances else "1'b0"))
    out.write("initial begin\n")
    for index, name in enumerate(flops):
        out.write("    flop_names[%d] = \"%s\";\n" % (index, name.replace("\\", "\\\\")))
    out.write("end\n")

for problem in problems:
    print("scan capture: chain list: %s" % problem)
