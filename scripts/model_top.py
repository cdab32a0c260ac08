import re
import sys

netlist, output = sys.argv[1:3]
text = open(netlist).read()
header = re.search(r"module sahand_eq\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit("model_top: no module sahand_eq in " + netlist)
ports = [name.strip() for name in header.group(1).split(",")]
body = text[header.end():]
widths = {}
for match in re.finditer(r"^\s*(input|output)\s*(\[[^\]]+\])?\s*([^;]+);", body, re.M):
    for name in match.group(3).split(","):
        widths[name.strip()] = (match.group(1), match.group(2) or "")
missing = [port for port in ports if port not in widths]
if missing:
    sys.exit("model_top: no direction for " + ", ".join(missing))

lines = ["module model_top (", ",\n".join("  " + port for port in ports), ");"]
lines += ["  %s %s %s;" % (widths[port][0], widths[port][1], port) for port in ports]
lines += ["  sahand_eq u_block (", ",\n".join("    .%s(%s)" % (port, port) for port in ports), "  );", "endmodule"]
open(output, "w").write("\n".join(lines) + "\n")
