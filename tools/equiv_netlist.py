# Copy of a netlist without the given output ports, which the equivalence reference also lacks.
# Their drivers stay, on wires of the same names.
import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
for port in ports:
    header = re.search(r"module\s+\w+\s*\(([^;]*)\);", text)
    kept = [name for name in header.group(1).split(",") if name.strip() != port]
    text = text[:header.start(1)] + ",".join(kept) + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;",
                          lambda match: match.group(1) + "wire" + (match.group(2) or "") + " " + port + ";",
                          text, count=1, flags=re.M)
    if count != 1:
        sys.exit("equiv_netlist: no output port %s in %s" % (port, source))
open(target, "w").write(text)
