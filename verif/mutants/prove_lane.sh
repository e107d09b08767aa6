#!/bin/sh
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${1:?usage: prove_lane.sh OUTDIR [BIT]}
bit=${2:-1}
mkdir -p "$out"
out=$(cd "$out" && pwd -P)

patch -s -o "$out/mutated.sv" "$root/rtl/oleron_lane.sv" "$here/lane_sum_bit.patch"
sed -i -e "s/level_sum\[2\]\[1\] = ~level_sum\[2\]\[1\]/level_sum[2][$bit] = ~level_sum[2][$bit]/" \
  -e 's/^module oleron_lane /module oleron_lane_mutated /' "$out/mutated.sv"

# the c11 registers of both copies become wires: they load together and only the rounding adder reads
# them, so equal rounded sums from every C10 state mean equal outputs; every other register becomes a
# port shared by both copies, and the miter compares outputs and next state from the same state
cat > "$out/prove.ys" <<YS
read_slang --top oleron_lane -G LANES=6 -G LANE=5 $root/rtl/oleron_lane.sv
read_slang --top oleron_lane_mutated -G LANES=6 -G LANE=5 $out/mutated.sv
proc
opt_clean
opt_dff -nosdff
select -set cut w:c11_sum w:c11_carry %u %ci1:+\$dffe[Q] t:\$dffe %i
select -assert-count 4 @cut
techmap -map $here/flop_wire.v @cut
opt_clean
dffunmap
expose -evert-dff t:\$dff
miter -equiv -flatten -make_outputs oleron_lane oleron_lane_mutated miter
hierarchy -top miter
sat -verify -prove trigger 0 -show-inputs miter
YS

if yosys -q -l "$out/prove.log" -s "$out/prove.ys" > /dev/null 2>&1; then
  grep -q "SAT proof finished - no model found: SUCCESS" "$out/prove.log"
  echo "lane sum bit $bit: equivalent"
else
  grep -q "SAT proof finished - model found" "$out/prove.log" || { echo "lane sum bit $bit: proof did not finish"; exit 2; }
  echo "lane sum bit $bit: not equivalent"
  exit 1
fi
