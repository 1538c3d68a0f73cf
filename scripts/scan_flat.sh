#!/usr/bin/env bash
# Scan shift through the flat cr_top

set -euo pipefail

usage() {
  echo "usage: scripts/scan_flat.sh TOP_NETLIST.v SLICE_NETLIST.v [--out DIR]" >&2
  exit 2
}

project=$(cd "$(dirname "$0")/.." && pwd)
chains=72

top=${1:-}
slice=${2:-}
[[ -n $top && -n $slice ]] || usage
shift 2
out=$project/build/checks/gate/scan
while [[ $# -gt 0 ]]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    *) usage ;;
  esac
done

die() {
  echo "scan_flat: FAIL $*"
  exit 1
}

# check the tools and inputs
for tool in python3 awk; do
  command -v $tool > /dev/null || die "$tool not found"
done
for file in "$top" "$slice"; do
  [[ -f $file ]] || die "no netlist $file"
done
mkdir -p "$out"
rm -f "$out/chains_expected.txt" "$out/sim/sim.log"
echo "scan_flat: $top with $slice in u_slice0 to u_slice3, work folder $out"
start=$SECONDS

# flatten and match every chain to its level's
python3 "$project/scripts/scan_flat.py" "$top" "$slice" --out "$out" | tee "$out/flatten.log"
[[ ${PIPESTATUS[0]} -eq 0 ]] || die "the flat chains do not match the levels' chains, see $out/flatten.log"
[[ -s $out/chains_expected.txt ]] || die "no chain table in $out"

# shift through every chain of the flat netlist
status=0
"$project/scripts/scan_shift_sim.sh" "$out/cr_top_flat.v" --chains $chains --first-port 0 --out "$out/sim" \
  | tee "$out/shift.log" || status=$?
[[ $status -eq 0 ]] || die "the shift simulation failed, see $out/shift.log"

# compare what shifted with each level's chain
awk -v chains=$chains '
  FNR == NR && !/^#/ { expected[$1] = $4; level[$1] = $3; next }
  /^scan: chain [0-9]+: .* first known after/ {
    port = $3 + 0; shifts = $9; wrong = $11; checked = $13
    seen++
    if (!(port in expected)) { problems++; print "scan_flat: FAIL chain " port " is not in the chain table"; next }
    if (shifts != expected[port]) {
      problems++
      print "scan_flat: FAIL chain " port " delivers after " shifts " shifts, " level[port] " has " expected[port] " flops"
    }
    if (wrong != 0 || checked == 0) {
      problems++
      print "scan_flat: FAIL chain " port " has " wrong " of " checked " bits wrong"
    }
  }
  END {
    if (seen != chains) { problems++; print "scan_flat: FAIL the simulation reported " seen + 0 " chains of " chains }
    exit problems ? 1 : 0
  }' "$out/chains_expected.txt" "$out/sim/sim.log" || die "the shifted chains differ from the levels' chains"

# report the lengths
summary=$(awk '!/^#/ { print $4 }' "$out/chains_expected.txt" | sort -n | uniq -c | awk '{ printf "%d of %d flops, ", $1, $2 }')
echo "scan_flat: chains ${summary%, }"
echo "scan_flat: PASS $chains chains shift their level's length and pattern, $((SECONDS - start)) s"
