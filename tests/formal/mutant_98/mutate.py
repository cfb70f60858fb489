# -----------------------------------------------------------------------------
# mutate.py : pixel path with the hold_last load condition changed
# -----------------------------------------------------------------------------
import sys

CONDITION_LINE = 444
LOAD_LINE      = 451
CONDITIONS     = {"stuck1": "1'b1", "stuck0": "1'b0", "inverted": "!pixel_valid",
                  "none": "pixel_valid"}

source, target, change = sys.argv[1], sys.argv[2], sys.argv[3]
reference = sys.argv[4:] == ["reference"]
text = open(source).read()
lines = text.split("\n")

# Drawn line
if lines[CONDITION_LINE - 1].strip() != "if (pixel_valid) begin":
    sys.exit(f"line {CONDITION_LINE} is not the hold load condition")
if lines[LOAD_LINE - 1].strip() != "hold_last      <= pixel_tag.last;":
    sys.exit(f"line {LOAD_LINE} is not the hold_last load")

# The proof leans on hold_last being read only by the error_tag load
if text.count("hold_last") != 3 or "      error_tag   <= {hold_last, hold_first, hold_row_end};\n" \
        not in text.split("    if (hold_fire) begin\n")[1].split("    end\n")[0]:
    sys.exit("hold_last has a reader outside the error_tag load")

# Only hold_last takes the changed condition, as in the draw
block_end = LOAD_LINE
while lines[block_end].rstrip() != "  end":
    block_end += 1
lines[block_end + 1:block_end + 1] = [
    "",
    "  always_ff @(posedge gated_clk) begin",
    f"    if ({CONDITIONS[change]}) begin",
    "      hold_last <= pixel_tag.last;",
    "    end",
    "  end",
]
del lines[LOAD_LINE - 1]

# Register loaded as the unmutated hold_last, for the hold proof
if reference:
    lines[block_end + 6:block_end + 6] = [
        "",
        "  logic reference_last;",
        "",
        "  always_ff @(posedge gated_clk) begin",
        "    if (pixel_valid) begin",
        "      reference_last <= pixel_tag.last;",
        "    end",
        "  end",
    ]
    end_line = max(number for number, line in enumerate(lines) if line.startswith("endmodule"))
    lines[end_line:end_line] = ['`include "invariants.svh"', ""]

open(target, "w").write("\n".join(lines))
print(f"{target}: hold_last loads on {CONDITIONS[change]}")
