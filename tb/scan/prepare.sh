#!/bin/sh
# Netlist, chain list and partition stand-in of one scan flush level
#
#   tb/scan/prepare.sh partition|top|flat OUT_DIR PORT_NETLIST TOP_NETLIST
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
level=$1
out=$2
port_netlist=$3
top_netlist=$4
mkdir -p "$out"

# The kit's cell models carry only the RVT names. The LVT and SLVT cells
# have the same functions, so the copy gives every cell its RVT name.
rvt_names() {
  test -s "$1" || { echo "netlist $1 is missing" >&2 ; exit 1 ; }
  sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "$1"
}

# Chains as the placement stitched them, one line each: scan port index and
# flop count, with the port index moved on by $2
stitched() {
  log=$root/build/$1/place.log
  test -s "$log" || { echo "placement log $log is missing" >&2 ; exit 1 ; }
  awk -v offset="$2" -v logfile="$log" '
    /^chain [0-9]+ scan_in\[[0-9]+\] to scan_out\[[0-9]+\]: [0-9]+ flops/ {
      port = $3
      gsub(/[^0-9]/, "", port)
      print port + offset, $6
      chains++
    }
    END {
      if (chains != 8) {
        printf "%s: %d stitched chains, 8 expected\n", logfile, chains > "/dev/stderr"
        exit 1
      }
    }' "$log"
}

case $level in
  partition)
    rvt_names "$port_netlist" > "$out/netlist.v"
    stitched ccu_port 0 > "$out/chains.txt"
    ;;
  top | flat)
    rvt_names "$top_netlist" > "$out/netlist.v"
    if [ "$level" = flat ]; then
      rvt_names "$port_netlist" >> "$out/netlist.v"
    else
      # The stand-in takes the lengths that the partition's own flush measured
      measured=$(dirname "$out")/partition/measured.txt
      test "$(wc -l < "$measured" 2> /dev/null || echo 0)" -eq 8 || {
        echo "$measured does not hold the eight partition chains: run the partition's flush first" >&2
        exit 1
      }
      cp "$measured" "$out/stand_in.txt"
    fi
    : > "$out/chains.txt"
    for port in 0 1 2 3 4 5 6 7; do
      stitched ccu_port $((8 * port)) >> "$out/chains.txt"
    done
    stitched ccu_top 0 >> "$out/chains.txt"
    ;;
  *)
    echo "level $level: partition, top or flat" >&2
    exit 1
    ;;
esac
echo "$level: $(wc -l < "$out/chains.txt") chains, netlist $(wc -c < "$out/netlist.v") bytes"
