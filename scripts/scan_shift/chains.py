#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# chains.py : scan chain record to bench include file
# -----------------------------------------------------------------------------
# chains.py REPORT OUT_SVH, with REPORT the chain report of the stitch step
import sys

NUM_CHAINS = 16
APB_CHAIN  = 15


def verilog_name(name):
    # The database escapes the brackets of a flat name, Verilog escapes the
    # whole identifier and ends it with a space
    return "\\" + name.replace("\\", "") + " "


def main(report_path, out_path):
    with open(report_path) as report:
        lines = [line.split() for line in report if line.strip()]
    if not lines or lines[0] != ["chain", "clock", "length", "first", "last"]:
        sys.exit(f"CHAINS FAIL: {report_path} has no chain table header")

    chains = {}
    for fields in lines[1:]:
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            sys.exit(f"CHAINS FAIL: unparsed line in {report_path}: {' '.join(fields)}")
        chain, clock, length, first, last = fields
        chains[int(chain)] = (clock, int(length), first, last)
    if sorted(chains) != list(range(NUM_CHAINS)):
        sys.exit(f"CHAINS FAIL: {report_path} lists chains {sorted(chains)}")
    for chain, (clock, length, first, last) in chains.items():
        expected = "apb_clk" if chain == APB_CHAIN else "core_clk"
        if clock != expected or length < 1:
            sys.exit(f"CHAINS FAIL: chain {chain} is recorded on {clock} with {length} flops")

    # Every stage is an SDFH, whose QN inverts, so a chain inverts once a flop
    order = range(NUM_CHAINS)
    with open(out_path, "w") as out:
        out.write("// scan_chains.svh : chain record of " + report_path + "\n")
        out.write(f"localparam int NUM_CHAINS = {NUM_CHAINS};\n")
        out.write("int chain_length  [NUM_CHAINS] = '{"
                  + ", ".join(str(chains[c][1]) for c in order) + "};\n")
        out.write("bit chain_on_apb  [NUM_CHAINS] = '{"
                  + ", ".join("1" if chains[c][0] == "apb_clk" else "0" for c in order) + "};\n")
        out.write("bit chain_inverts [NUM_CHAINS] = '{"
                  + ", ".join(str(chains[c][1] % 2) for c in order) + "};\n")
        out.write("localparam int MAX_LENGTH = "
                  + str(max(chains[c][1] for c in order)) + ";\n\n")
        out.write("wire [NUM_CHAINS-1:0] first_qn;\n")
        out.write("wire [NUM_CHAINS-1:0] last_qn;\n")
        for c in order:
            out.write(f"assign first_qn[{c}] = dut.{verilog_name(chains[c][2])}.QN;\n")
            out.write(f"assign last_qn[{c}]  = dut.{verilog_name(chains[c][3])}.QN;\n")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: chains.py REPORT OUT_SVH")
    main(sys.argv[1], sys.argv[2])
