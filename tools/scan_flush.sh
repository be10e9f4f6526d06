#!/bin/sh
# Scan flush of one level in the simulator, on the netlist and chain list
# that tb/scan/prepare.sh wrote into OUT_DIR. Passes only when the bench
# reports every chain good and the simulator exits cleanly.
#
#   tools/scan_flush.sh partition|top|flat OUT_DIR
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
level=$1
out=$2
cells=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell
threads=${SCAN_FLUSH_THREADS:-4}
limit=${SCAN_FLUSH_TIMEOUT:-10800}

# Files. The kit's models are libraries, so the SRAM and clock gate models
# given as sources take precedence over the kit's own.
list=$out/files.f
: > "$list"
for model in "$cells"/asap7sc7p5t_*.v "$cells"/empty.v; do
  echo "-v $model" >> "$list"
done
for file in "$root"/tb/models/*.v; do
  echo "$file" >> "$list"
done
defines=""
case $level in
  partition) defines="-D SCAN_PARTITION" ;;
  top) echo "$root/tb/scan/ccu_port_stand_in.sv" >> "$list" ;;
  flat) ;;
  *) echo "level $level: partition, top or flat" ; exit 1 ;;
esac
echo "$out/netlist.v" >> "$list"
echo "$root/tb/scan/scan_flush_tb.sv" >> "$list"

rm -f "$out/measured.txt"
status=0
/usr/bin/time -f "%e %M" -o "$out/time.txt" \
  timeout "$limit" poppy sim -f "$list" $defines --top scan_flush_tb --timescale 1ns/1ps -nospecify \
  --threads "$threads" --build-threads "$threads" --cache "$(dirname "$out")/cache" \
  +chains="$out/chains.txt" +measured="$out/measured.txt" +stand_in="$out/stand_in.txt" \
  > "$out/sim.log" 2>&1 || status=$?

seconds=$(awk 'END {printf "%.0f", $1}' "$out/time.txt")
megabytes=$(awk 'END {printf "%.0f", $2 / 1024}' "$out/time.txt")
grep -E "^(SCAN FLUSH|chain |ERROR|Error|FAIL|.*FAIL chain)" "$out/sim.log" | head -100 || true
if [ "$status" -eq 124 ]; then
  echo "scan flush $level: no result within $limit s"
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "scan flush $level: the simulator exited with $status after $seconds s (see $out/sim.log)"
  exit 1
fi
if ! grep -q "^SCAN FLUSH PASS" "$out/sim.log" || grep -q "FAIL" "$out/sim.log"; then
  echo "scan flush $level failed after $seconds s (see $out/sim.log)"
  exit 1
fi
echo "scan flush $level passed in $seconds s, $megabytes MB"
