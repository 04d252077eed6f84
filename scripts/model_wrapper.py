import re
import sys

netlist, design, top, output = sys.argv[1:5]

# ports of the level, as its netlist declares them
text = open(netlist).read()
module = re.search(rf"^module {re.escape(design)}\b.*?^endmodule", text, re.M | re.S)
if module is None:
    sys.exit(f"FAIL  {netlist} has no module {design}")
declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;", module.group(0), re.M)
if not declarations:
    sys.exit(f"FAIL  module {design} of {netlist} declares no ports")

lines = [f"module {top} ({', '.join(name for direction, width, name in declarations)});"]
for direction, width, name in declarations:
    lines.append(f"  {direction} {width}{name};")
lines.append(f"  {design} u_{design} (")
lines.append(",\n".join(f"    .{name}({name})" for direction, width, name in declarations))
lines.append("  );")
lines.append("endmodule")
open(output, "w").write("\n".join(lines) + "\n")
print(f"wrote {output}: {top} around one {design}, {len(declarations)} ports")
