#!/usr/bin/env bash
# ==========================================================================
# run_latency.sh  Workload run on a netlist, lane latencies
# ==========================================================================

set -uo pipefail

usage="usage: run_latency.sh [--late-lane LANE] NETLIST OUT_DIR"
late_lane=""
if [ "${1:-}" = "--late-lane" ]; then
  late_lane=${2:?$usage}
  shift 2
fi
[ $# -eq 2 ] || { echo "$usage" >&2; exit 2; }
netlist=$1
out_dir=$2

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
libs=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
threads=${THREADS:-4}
sim_timeout=${LATENCY_TIMEOUT:-600}
lanes=16
latency=69

fail() {
  echo "latency could not run: $*"
  exit 2
}

design=${LATENCY_DESIGN:-$repo/design.json}

for file in "$netlist" "$design" "$repo/macros/fakeregfile_128x64.sv" "$repo/macros/fakeram7_64x256.sv"; do
  [ -f "$file" ] || fail "missing $file"
done
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
  "$design") || fail "no bench files in $design"
mkdir -p "$out_dir" || fail "cannot create $out_dir"
rm -rf "$out_dir"/obj "$out_dir"/flat.v "$out_dir"/pendant_xc_late.v "$out_dir"/workload.log "$out_dir"/latency.txt
start=$(date +%s)

# ==========================================================================
# Netlist
# ==========================================================================

if [ -n "$late_lane" ]; then
  python3 "$here/late_lane.py" --lane "$late_lane" "$netlist" "$out_dir/pendant_xc_late.v" \
    || fail "netlist edit failed"
  netlist=$out_dir/pendant_xc_late.v
fi

# Cells become logic from their Liberty functions at TT, in every flavour
# that the flow may place. The clock gate stays a black box and the
# memories are simulated from their own models.
liberty=""
for flavour in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    for file in "$libs"/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib.gz; do
      [ -f "$file" ] || fail "no $group $flavour Liberty under $libs"
      liberty="$liberty read_liberty -ignore_redef $file;"
    done
  done
  file=$libs/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
  [ -f "$file" ] || fail "missing $file"
  liberty="$liberty read_liberty -ignore_redef -ignore_miss_func $file;"
done

${YOSYS:-yosys} -q -l "$out_dir/flatten.log" -p "
  read_verilog -lib $here/clock_gate_cell.v;
  $liberty
  read_liberty -lib $libs/fakeregfile_128x64.lib $libs/fakeram7_64x256.lib;
  read_verilog $netlist;
  delete t:TAPCELL_* t:FILLER* t:DECAP*;
  hierarchy -check -top pendant_xc;
  flatten -noscopeinfo;
  opt_clean -purge;
  write_verilog -noattr $out_dir/flat.v" > /dev/null || fail "netlist not flattened, see $out_dir/flatten.log"
[ -s "$out_dir/flat.v" ] || fail "empty netlist $out_dir/flat.v"

# ==========================================================================
# Compile and run
# ==========================================================================

bench=()
for file in $bench_files; do bench+=("$repo/$file"); done

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique --top-module pxc_tb --Mdir "$out_dir/obj" \
  -j "$threads" --build-jobs "$threads" -CFLAGS -O1 --output-split 20000 --output-split-cfuncs 1000 \
  "$out_dir/flat.v" "$here/clock_gate_cell.v" "$repo/macros/fakeregfile_128x64.sv" "$repo/macros/fakeram7_64x256.sv" \
  "${bench[@]}" > "$out_dir/compile.log" 2>&1 || { tail -20 "$out_dir/compile.log"; fail "compile failed, see $out_dir/compile.log"; }

# Registers and memories start from random values, so nothing rests on
# an initial state that the reset does not set. A late lane fails every
# frame, so the bench must not stop before it reports the lanes.
limit=()
[ -z "$late_lane" ] || limit=(+failure_limit=100000)
log=$out_dir/workload.log
(cd "$repo" && timeout "$sim_timeout" "$out_dir/obj/Vpxc_tb" +test=workload +period_ns=1.0 "${limit[@]}" \
  +verilator+seed+1 +verilator+rand+reset+2) > "$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))

[ $status -ne 124 ] || fail "simulation timed out after $sim_timeout s"
grep -qE "^BENCH (PASS|FAIL)" "$log" || fail "no verdict in $log (status $status)"

# ==========================================================================
# Excerpt and verdict
# ==========================================================================

{
  echo "netlist $netlist, run workload, $elapsed s"
  grep -E "^(FIGURE |lane +[0-9]+ latency|BENCH FAIL cycle [0-9]+ \(workload\): egress lane |BENCH (PASS|FAIL)( [0-9]+ checks failed)?$)" "$log"
} > "$out_dir/latency.txt"
cat "$out_dir/latency.txt"

# Every lane must show the planned latency over a whole window of frames
measured=$(awk -v lanes="$lanes" -v latency="$latency" '
  /^lane +[0-9]+ latency/ {
    if ($4 == latency && $5 == "cycles," && $7 > 0) good[$2] = 1
  }
  END {
    count = 0
    for (lane = 0; lane < lanes; lane++) if (good[lane]) count++
    print count
  }' "$log")
late_lines=$(grep -E "^lane +[0-9]+ latency" "$log" | grep -vE "latency $latency cycles, frames [1-9]" || true)
figure_max=$(awk '$1 == "FIGURE" && $2 == "frame_latency_max_cycles" { print $3 }' "$log")
figure_spread=$(awk '$1 == "FIGURE" && $2 == "frame_latency_spread_cycles" { print $3 }' "$log")
[ -n "$figure_max" ] && [ -n "$figure_spread" ] || fail "no latency FIGURE lines in $log"

if [ -z "$late_lane" ]; then
  if [ "$measured" -eq "$lanes" ] && grep -qx "BENCH PASS" "$log" \
     && [ "$figure_max" = "$latency" ] && [ "$figure_spread" = 0 ]; then
    echo "latency: $lanes of $lanes lanes at $latency cycles, $elapsed s"
    exit 0
  fi
  echo "latency: $measured of $lanes lanes at $latency cycles, figures max $figure_max spread $figure_spread"
  [ -z "$late_lines" ] || echo "$late_lines"
  exit 1
fi

# The late lane must show one cycle more and fail the bench, the others
# must keep the planned latency.
expected="lane $(printf '%2d' "$late_lane") latency $(( latency + 1 )) cycles, frames"
if grep -q "^BENCH FAIL" "$log" && [ "$measured" -eq $(( lanes - 1 )) ] && [ "$late_lines" != "" ] \
   && [ "$(echo "$late_lines" | wc -l)" -eq 1 ] && echo "$late_lines" | grep -q "^$expected" \
   && [ "$figure_max" = $(( latency + 1 )) ] && [ "$figure_spread" = 1 ]; then
  echo "latency failed lane $late_lane at $(( latency + 1 )) cycles, as it must"
  exit 0
fi
echo "latency did not fail lane $late_lane as expected"
exit 1
