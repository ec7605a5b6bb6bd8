#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 4 or sys.argv[1] not in ("enable", "chain"):
    print("usage: checks_scan_break.py enable|chain NETLIST.v BROKEN.v")
    sys.exit(2)
mode, source, target = sys.argv[1:]
text = open(source).read()

# The middle scan flop of the netlist loses its scan enable (tied low), or its
# scan input (tied high). The first keeps the chain whole for the trace and
# breaks the shift, the second breaks the trace.
flops = list(re.finditer(r"SDFHx\d_ASAP7_75t_\w+\s+\S+\s*\((.*?)\);", text, re.S))
if not flops:
    print(f"no scan flop in {source}")
    sys.exit(1)
flop = flops[len(flops) // 2]
pin = "SE" if mode == "enable" else "SI"
value = "1'b0" if mode == "enable" else "1'b1"
body = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}({value})", flop.group(0), count=1)
open(target, "w").write(text[:flop.start()] + body + text[flop.end():])
print(f"{flop.group(0).split()[1]}: {pin} tied to {value}")
