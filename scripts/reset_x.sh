#!/bin/sh
# ============================================================================
# reset_x.sh : four-state simulation of the RTL through reset
# ============================================================================
# Usage: sh scripts/reset_x.sh OUT [DESIGN], from the project root or a copy of
# it. DESIGN is the design description (design.json unless given).

set -e
out=$1
design=${2:-design.json}
mkdir -p "$out"
rm -f "$out/reset_x.vvp" "$out/reset_x.log"

test -f "$design" || { echo "reset_x: FAIL, $design missing"; exit 1; }
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb $sources models/*.sv tests/reset/reset_x_tb.sv \
  2> "$out/iverilog.log" || { cat "$out/iverilog.log"; echo "reset_x: FAIL, no simulation"; exit 1; }
vvp -n "$out/reset_x.vvp" | tee "$out/reset_x.log"
grep -q '^reset_x: PASS' "$out/reset_x.log"
