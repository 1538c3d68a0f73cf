#!/usr/bin/env bash
# Gate-level MBIST of the flat cr_top

set -euo pipefail

usage() {
  echo "usage: scripts/gate_mbist.sh TOP_NETLIST.v SLICE_NETLIST.v [--out DIR] [--seed N]" >&2
  exit 2
}

project=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
liberty=$flow_home/platforms/asap7/lib/NLDM
build_timeout=${GATE_BUILD_TIMEOUT:-3600}
run_timeout=${GATE_RUN_TIMEOUT:-600}

top=${1:-}
slice=${2:-}
[[ -n $top && -n $slice ]] || usage
shift 2
out=$project/build/checks/gate/mbist
seed=1
while [[ $# -gt 0 ]]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) usage ;;
  esac
done

die() {
  echo "gate_mbist: FAIL $*"
  exit 1
}

# check the tools and inputs
for tool in verilator yosys timeout sha256sum awk; do
  command -v $tool > /dev/null || die "$tool not found"
done
for file in "$top" "$slice"; do
  [[ -f $file ]] || die "no netlist $file"
done
top=$(realpath "$top")
slice=$(realpath "$slice")
grep -qE '^module cr_top\b' "$top" || die "$top holds no module cr_top"
grep -qE '^module cr_slice\b' "$slice" || die "$slice holds no module cr_slice"
places=$(grep -cE '^\s*cr_slice\s+u_slice[0-3]\s' "$top" || true)
[[ $places -eq 4 ]] || die "$top places cr_slice $places times, expected u_slice0 to u_slice3"
top_macros=$(grep -cE '^\s*fakeram7_256x34\s' "$top" || true)
slice_macros=$(grep -cE '^\s*fakeram7_256x34\s' "$slice" || true)
macros=$((top_macros + 4 * slice_macros))
[[ $macros -eq 40 ]] || die "the flat netlist has $macros macros ($top_macros in cr_top, $slice_macros in each slice), expected 40"
libraries=()
for family in AO INVBUF OA SEQ SIMPLE; do
  for threshold in RVT LVT SLVT; do
    library=$(ls "$liberty"/asap7sc7p5t_${family}_${threshold}_TT_nldm_*.lib* 2> /dev/null | head -1)
    [[ -n $library ]] || die "no TT Liberty for $family $threshold in $liberty"
    libraries+=("$library")
  done
done
mkdir -p "$out"
out=$(realpath "$out")
obj=$out/obj
echo "gate_mbist: $top with $slice in u_slice0 to u_slice3, $macros macros"
echo "gate_mbist: work folder $out"
start=$SECONDS

# write the cell models from Liberty
# Yosys cannot read the clock gates' state tables and leaves them out, so
# the project's own ICGx1 model stands in for them.
script=""
for library in "${libraries[@]}"; do
  script+="read_liberty -ignore_miss_func $library; "
done
yosys -q -l "$out/cells.log" -p "${script}write_verilog -noattr $out/cells.v" > /dev/null 2>&1 \
  || die "yosys could not write the cell models, see $out/cells.log"
echo "gate_mbist: $(grep -c '^module' "$out/cells.v") cell models from ${#libraries[@]} Liberty files"

# build the bench on the netlist
sources=(
  "$project/rtl/cr_pkg.sv" "$project/tb/cr_fault_pkg.sv" "$project/model/cr_model_pkg.sv"
  "$out/cells.v" "$project/tb/models/ICGx1_ASAP7_75t_R.sv" "$project/tb/models/fakeram7_256x34.sv"
  "$slice" "$top" "$project/scripts/gate_mbist_monitor.sv" "$project/tb/cr_tb.sv"
)
options=(--binary --timing -j 2 --top-module cr_tb -Wno-fatal -Wno-lint -Wno-style
  --x-initial unique --x-assign unique)
stamp=$( { verilator --version; echo "${options[*]}"; cat "${sources[@]}"; } | sha256sum | cut -d' ' -f1)
if [[ -x $obj/Vcr_tb && -f $obj/stamp && $(cat "$obj/stamp") == "$stamp" ]]; then
  echo "gate_mbist: inputs unchanged, reusing $obj/Vcr_tb"
else
  rm -rf "$obj"
  mkdir -p "$obj"
  echo "gate_mbist: building the bench with Verilator, time-out ${build_timeout} s"
  status=0
  (cd "$project" && timeout "$build_timeout" verilator "${options[@]}" -Mdir "$obj" "${sources[@]}") > "$out/build.log" 2>&1 || status=$?
  [[ $status -ne 124 ]] || die "the build timed out after ${build_timeout} s"
  [[ $status -eq 0 && -x $obj/Vcr_tb ]] || { grep -m20 '%Error' "$out/build.log" || true; die "the build failed, see $out/build.log"; }
  echo "$stamp" > "$obj/stamp"
  echo "gate_mbist: built in $((SECONDS - start)) s"
fi

# Judge one run from its log: the bench's verdict, the cycle figure, and the
# flags of every macro as the ring monitor read them.
judge() {
  local test=$1 log=$2
  awk -v test="$test" '
    /^BENCH PASS/ { passed = 1 }
    /BENCH FAIL|^MISMATCH|%Error|Assertion failed/ { failed++; if (failed <= 5) print "gate_mbist: " test ": " $0 }
    /^FIGURE mbist_cycles / { cycles = $3 }
    /^gate_mbist: macro .* not read$/ { unread++ }
    /^gate_mbist: macro .* tested / {
      macros++
      name = $3; node = $5; tested = $9; flagged = $11; forced = $13
      tested_bits[node] = tested_bits[node] tested
      fail_bits[node] = fail_bits[node] flagged
      if (tested != 1) { problems++; print "gate_mbist: " test ": " name " was not tested" }
      if (flagged != forced) {
        problems++
        print "gate_mbist: " test ": " name (flagged ? " flagged failing" : " not flagged") ", forced fault " forced
      }
      if (forced) { faults++; if (flagged) print "gate_mbist: " test ": " name " flagged on its forced fault" }
    }
    END {
      for (node = 0; node < 5; node++) {
        place = node == 0 ? "u_linebuf" : "u_slice" (node - 1)
        printf "gate_mbist: %s node %d %-9s macros 0 to 7 tested %s fail %s\n", test, node, place, tested_bits[node], fail_bits[node]
      }
      if (!passed || failed) { problems++; print "gate_mbist: " test ": the bench did not pass" }
      if (cycles == "") { problems++; print "gate_mbist: " test ": no FIGURE mbist_cycles" }
      else if (cycles > 12000) { problems++; print "gate_mbist: " test ": mbist_cycles " cycles " over 12000" }
      if (macros != 40 || unread) { problems++; print "gate_mbist: " test ": " macros " macros reported, " unread + 0 " not read over the ring" }
      if (test == "mbist" && faults) { problems++; print "gate_mbist: mbist: faults forced in the clean run" }
      if (test == "mbist_fault" && !faults) { problems++; print "gate_mbist: mbist_fault: no fault forced" }
      printf "gate_mbist: %s: mbist_cycles %s, %d macros, %d forced faults, %d problems\n", test, cycles, macros, faults, problems
      exit problems ? 1 : 0
    }' "$log"
}

# run the clean and the faulty MBIST
failures=0
for test in mbist mbist_fault; do
  log=$out/$test.log
  echo "gate_mbist: running $test, seed $seed, time-out ${run_timeout} s"
  begin=$SECONDS
  status=0
  (cd "$project" && timeout "$run_timeout" "$obj/Vcr_tb" "+test=$test" +period_ns=0.909 \
    +verilator+rand+reset+2 "+verilator+seed+$seed") > "$log" 2>&1 || status=$?
  if [[ $status -eq 124 ]]; then
    echo "gate_mbist: $test timed out after ${run_timeout} s"
    failures=$((failures + 1))
    continue
  fi
  [[ $status -eq 0 ]] || echo "gate_mbist: $test exited with $status, see $log"
  grep '^gate_mbist: macro' "$log" > "$out/$test.macros.txt" || true
  if judge "$test" "$log" && [[ $status -eq 0 ]]; then
    echo "gate_mbist: $test passed in $((SECONDS - begin)) s"
  else
    echo "gate_mbist: $test FAILED, see $log"
    failures=$((failures + 1))
  fi
done

# report the verdict
if [[ $failures -gt 0 ]]; then
  echo "gate_mbist: FAIL $failures of 2 runs, $((SECONDS - start)) s"
  exit 1
fi
echo "gate_mbist: PASS 40 macros tested and clean, forced faults flagged on the right macros, $((SECONDS - start)) s"
