#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser(description="Write gcr_descriptor_table with rvalid_q's reset removed.")
parser.add_argument("source")
parser.add_argument("output")
args = parser.parse_args()

with open(args.source) as file:
    text = file.read()

# rvalid_q leaves the reset block for a plain flip-flop with the same D input,
# which is the register that the sign-off mutant makes of it.
edits = [
    ("module gcr_descriptor_table\n", "module gcr_descriptor_table_lost_reset\n"),
    ("      rvalid_q <= 1'b0;\n", ""),
    ("      rvalid_q <= command_enable & ~command_write;\n", ""),
    ("  always_ff @(posedge clk) begin\n    command_addr <=",
     "  always_ff @(posedge clk) begin\n    rvalid_q <= command_enable & ~command_write;\n  end\n\n"
     "  always_ff @(posedge clk) begin\n    command_addr <="),
]

for old, new in edits:
    count = text.count(old)
    if count != 1:
        sys.exit(f"rvalid_lost_reset: {old.strip()!r} appears {count} times in {args.source}, not once")
    text = text.replace(old, new)

with open(args.output, "w") as file:
    file.write(text)
