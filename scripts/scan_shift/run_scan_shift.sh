#!/usr/bin/env bash
# ==========================================================================
# run_scan_shift.sh  Scan shift simulation of one database
# ==========================================================================

set -uo pipefail

usage="usage: run_scan_shift.sh [--cut CHAIN] DATABASE CHAIN_REPORT OUT_DIR"
cut_chain=""
if [ "${1:-}" = "--cut" ]; then
  cut_chain=${2:?$usage}
  shift 2
fi
[ $# -eq 3 ] || { echo "$usage" >&2; exit 2; }
database=$1
chain_report=$2
out_dir=$3

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
sim_timeout=${SCAN_SHIFT_TIMEOUT:-1800}

fail() {
  echo "scan shift could not run: $*"
  exit 2
}

for file in "$database" "$chain_report" "$repo/macros/fakeregfile_128x64.sv" "$repo/macros/fakeram7_64x256.sv"; do
  [ -f "$file" ] || fail "missing $file"
done
ls "$models"/asap7sc7p5t_*.v > /dev/null 2>&1 || fail "no cell models under $models"
mkdir -p "$out_dir" || fail "cannot create $out_dir"
rm -f "$out_dir"/pendant_xc.v "$out_dir"/pendant_xc_cut.v "$out_dir"/vt_wrappers.v "$out_dir"/scan_shift.*
start=$(date +%s)

# ==========================================================================
# Netlist
# ==========================================================================

netlist=$out_dir/pendant_xc.v
SCAN_DB=$database SCAN_NETLIST=$netlist ${OPENROAD:-openroad} -no_init -exit "$here/write_netlist.tcl" \
  > "$out_dir/write_netlist.log" 2>&1 || fail "netlist not written, see $out_dir/write_netlist.log"
[ -s "$netlist" ] || fail "empty netlist $netlist"

if [ -n "$cut_chain" ]; then
  python3 "$here/cut_chain_link.py" --chains "$chain_report" --chain "$cut_chain" \
    "$netlist" "$out_dir/pendant_xc_cut.v" || fail "netlist edit failed"
  netlist=$out_dir/pendant_xc_cut.v
fi

python3 "$here/vt_wrappers.py" --models "$models" --netlist "$netlist" \
  --out "$out_dir/vt_wrappers.v" || fail "cell wrappers not written"

# ==========================================================================
# Compile and run
# ==========================================================================

# dff.v is left out because it redefines the SEQ flops for another
# simulator. empty.v holds the tap cell.
libraries=()
for model in "$models"/asap7sc7p5t_*.v "$models/empty.v" "$out_dir/vt_wrappers.v"; do
  libraries+=(-l "$model")
done

iverilog -g2012 -o "$out_dir/scan_shift.vvp" -s pxc_scan_shift_tb \
  "$netlist" "$repo/macros/fakeregfile_128x64.sv" "$repo/macros/fakeram7_64x256.sv" \
  "$here/pxc_scan_shift_tb.sv" "${libraries[@]}" > "$out_dir/compile.log" 2>&1 \
  || { grep -v "sorry:" "$out_dir/compile.log" | head -20; fail "compile failed, see $out_dir/compile.log"; }

log=$out_dir/scan_shift.log
timeout "$sim_timeout" vvp -n "$out_dir/scan_shift.vvp" +chains="$chain_report" > "$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
echo "scan_shift $elapsed s" > "$out_dir/scan_shift.time"

[ $status -ne 124 ] || fail "simulation timed out after $sim_timeout s"
[ $status -eq 0 ] || fail "simulator exited with status $status, see $log"
grep -qE "^SCAN-SHIFT (PASS|FAIL)$" "$log" || fail "no verdict in $log"

# ==========================================================================
# Verdict
# ==========================================================================

if [ -z "$cut_chain" ]; then
  sed -n '/^rst_n/,/^SCAN-SHIFT/p' "$log"
  echo "scan_shift $elapsed s"
  grep -qx "SCAN-SHIFT PASS" "$log"
  exit
fi

# The bypassed flop must show as a chain one flop shorter, with the
# polarity of that length. Other chains are the plain run's concern.
length=$(awk -v chain="$cut_chain" 'NR > 1 && $1 == chain {print $3}' "$chain_report")
shorter=$(( length - 1 ))
polarity=$([ $(( shorter % 2 )) -eq 1 ] && echo inverted || echo true)
expected="pattern found after $shorter shifts, $polarity"
grep -E "^[0-9]+ .* FAIL$|^       first mismatch|^SCAN-SHIFT" "$log"
if grep -A1 -E "^$cut_chain +[a-z_]+ +[0-9]+ +[a-z]+ +FAIL$" "$log" | grep -q ": $expected$"; then
  echo "scan shift failed chain $cut_chain with $expected, as it must"
else
  echo "scan shift did not fail chain $cut_chain with $expected"
  exit 1
fi
