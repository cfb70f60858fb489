# -----------------------------------------------------------------------------
# ungate.py : clock gate of one module rewritten as a register enable
# -----------------------------------------------------------------------------
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The kit cell latches enable | scan_en while the clock is low, so a gated
# register takes an edge exactly when that term is high at the rising edge.
# Copies under proof get this rewrite so that the proof needs one clock only.
gate = re.compile(r"  nuc_clock_gate u_clock_gate \(\n"
                  r"    \.clk\s+\(clk\),\n"
                  r"    \.enable\s+\((?P<enable>[^\n]*)\),\n"
                  r"    \.scan_en\s+\(scan_en\),\n"
                  r"    \.gated_clk\s+\(gated_clk\)\n"
                  r"  \);\n")
found = gate.search(text)
if not found or len(gate.findall(text)) != 1:
    sys.exit(f"{source}: clock gate instance not found")
text = (text[:found.start()]
        + f"  logic gate_open;\n  assign gate_open = {found['enable']} | scan_en;\n"
        + "  assign gated_clk = clk;\n"
        + text[found.end():])

# Every register sits behind the gate
registers = text.count("always_ff @(posedge gated_clk) begin")
if registers == 0 or text.count("always_ff") != registers or "gated_clk)" in text.replace(
        "always_ff @(posedge gated_clk) begin", ""):
    sys.exit(f"{source}: logic outside the pattern of gated register blocks")
text = text.replace("always_ff @(posedge gated_clk) begin",
                    "always_ff @(posedge clk) if (gate_open) begin")

# Module name
if len(sys.argv) > 3:
    module = re.search(r"^module (\w+) ", text, re.M)[1]
    text = re.sub(rf"^module {module} ", f"module {sys.argv[3]} ", text, count=1, flags=re.M)
open(target, "w").write(text)
print(f"{target}: {registers} register blocks behind the gate")
