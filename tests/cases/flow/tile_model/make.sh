#!/usr/bin/env bash
# ============================================================================
# make.sh
# Regenerates the routed tile model test cases
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")"

# twopath: one endpoint with a launch in its own tile and one two tiles away
# iddr: input DDR register into slice registers
# mult: multiplier registers on CLK0
# ebr: block RAM read port into its own write port, tight enough to list the path for setup
# ripple: register pair clocked by a register output
for variant in twopath:100 iddr:100 mult:100 ebr:210 ripple:100; do
    IFS=: read -r name frequency <<< "$variant"
    yosys -q -p "read_verilog -sv $name.v; synth_ecp5 -top $name -json /tmp/tile-model-$name.json"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json /tmp/tile-model-$name.json --lpf tile_model.lpf \
        --freq "$frequency" --timing-allow-fail --seed 1 --write $name-placed.json --sdf $name.sdf \
        --report $name-report.json -q -l $name.log
    rm -f /tmp/tile-model-$name.json
done

# shadowed: twopath with the near route 0.2 ns shorter and the far route
# 0.1 ns longer, so the path from the sink's own tile has the least hold slack
# and the path from the far tile stays below the skew
python3 - twopath.sdf shadowed.sdf <<'PYTHON'
import re
import sys

offsets = {"u_near/Q u_both/A": -200, "u_far/Q u_both/B": 100}
lines = open(sys.argv[1]).read().splitlines()
for index, line in enumerate(lines):
    for pins, offset in offsets.items():
        if f"(INTERCONNECT {pins} " in line:
            lines[index] = re.sub(r"\((\d+):(\d+):(\d+)\)",
                                  lambda match: "({}:{}:{})".format(*(int(value) + offset for value in match.groups())),
                                  line)
            offsets[pins] = None
if any(offsets.values()):
    sys.exit(f"routes not found in {sys.argv[1]}")
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PYTHON
