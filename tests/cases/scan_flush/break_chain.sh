#!/usr/bin/env bash
# Broken copies of a stitched netlist
#
# Usage: tests/cases/scan_flush/break_chain.sh NETLIST FOLDER
# Writes FOLDER/si_moved.v, in which the SI pin of the 1000th scan flop is moved to that flop's own
# D net, and FOLDER/se_low.v, in which the SE pin of the same flop is tied low. scripts/scan_flush.sh
# must fail on both. The second leaves the chain whole in the netlist, so only the shift finds it.

set -eu

netlist=$1
folder=$2
mkdir -p "$folder"

python3 - "$netlist" "$folder" << 'PYTHON'
import re
import sys

netlist, folder = sys.argv[1], sys.argv[2]
text = open(netlist).read()
flops = list(re.finditer(r"\n( SDFHx\d_ASAP7_75t_[A-Z]+ (\S+)\s+\(.*?\);)", text, re.S))
if len(flops) < 1000:
    sys.exit(f"only {len(flops)} scan flops in {netlist}")
match = flops[999]
instance = match.group(1)
name = match.group(2)
data_net = re.search(r"\.D\(([^()]*)\)", instance).group(1)

# move SI onto the flop's own data input
moved = re.sub(r"\.SI\([^()]*\)", f".SI({data_net})", instance)
open(f"{folder}/si_moved.v", "w").write(text[:match.start(1)] + moved + text[match.end(1):])
print(f"si_moved.v: SI of {name} moved to {data_net}")

# hold the flop out of shift
held = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", instance)
open(f"{folder}/se_low.v", "w").write(text[:match.start(1)] + held + text[match.end(1):])
print(f"se_low.v: SE of {name} tied low")
PYTHON
