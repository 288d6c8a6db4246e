import re
import sys

netlist, wrapper = sys.argv[1], sys.argv[2]

# port declarations of module adm, up to its first wire
declarations = []
inside = False
with open(netlist) as stream:
    for line in stream:
        if line.startswith("module adm "):
            inside = True
        elif inside and re.match(r"\s*(input|output|inout)\b", line):
            declarations.append(line.strip())
        elif inside and re.match(r"\s*(wire|sg13g2_|RM_|endmodule)", line):
            break
if not declarations:
    sys.exit(f"wrapper: no port of module adm in {netlist}")

names = [declaration.rstrip(";").split()[-1] for declaration in declarations]
with open(wrapper, "w") as stream:
    stream.write("module adm_wrapper (" + ", ".join(names) + ");\n")
    for declaration in declarations:
        stream.write(f"  {declaration}\n")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    stream.write(f"  adm u_adm (\n    {connections});\nendmodule\n")
print(f"wrapper: {len(names)} ports")
