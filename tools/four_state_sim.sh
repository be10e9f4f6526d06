#!/bin/sh
# Four-state run of the top-level bench from unknown register state. The
# bench fails when a valid, credit or ring output is unknown once its
# domain's reset has ended, or when any of its own checks fails.
#
#   tools/four_state_sim.sh [OUT_DIR] [SEED]
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/four_state}
seed=${2:-1}
mkdir -p "$out"

list="$out/files.f"
: > "$list"
for file in "$root"/rtl/*.v "$root"/tb/models/*.v "$root"/model/ccu_model.sv "$root"/tb/ccu_tb.sv; do
  echo "$file" >> "$list"
done

status=0
poppy sim -f "$list" --top ccu_tb --timescale 1ns/1fs --seed "$seed" \
  +test=xcheck +seed="$seed" > "$out/sim.log" 2>&1 || status=$?

grep -E "^(ERROR|BENCH)" "$out/sim.log" || true
if [ "$status" -ne 0 ]; then
  echo "four-state run: the simulator exited with $status (see $out/sim.log)"
  exit 1
fi
if ! grep -q "^BENCH PASS" "$out/sim.log" || grep -q "^BENCH FAIL" "$out/sim.log"; then
  echo "four-state run failed (see $out/sim.log)"
  exit 1
fi
echo "four-state run passed"
