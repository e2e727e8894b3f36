#!/usr/bin/env bash
# ============================================================================
# scan_flush.sh
# Scan shift flush of every chain on a netlist
# ============================================================================
set -euo pipefail

fail() {
  echo "scan_flush: FAIL $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-}
chains=${2:-16}
build=${BUILD_DIR:-$root/build/scan_flush}
limit=${SIM_TIMEOUT:-2h}

[ -n "$netlist" ] || fail "no netlist given (scan_flush.sh NETLIST [CHAINS])"
[ -f "$netlist" ] || fail "netlist $netlist not found"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
mkdir -p "$build"
cd "$root"

# Tools and kit files
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_models=(
  "$models/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$models/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$models/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
)
macros=(macros/fakeregfile_64x64.sv macros/fakeregfile_128x64.sv)
for file in "${kit_models[@]}" "${macros[@]}" tb/scan_flush_tb.sv scripts/scan_flush.py; do
  [ -f "$file" ] || fail "$file not found"
done
for tool in python3 iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# ----------------------------------------------------------------------------
# Chains and cell models
# ----------------------------------------------------------------------------
start=$(date +%s)
off_chain=()
if [ -n "${OFF_CHAIN:-}" ]; then
  [ -f "$OFF_CHAIN" ] || fail "off-chain list $OFF_CHAIN not found"
  off_chain=(--off-chain "$OFF_CHAIN")
fi
python3 scripts/scan_flush.py --netlist "$netlist" --chains "$chains" "${off_chain[@]}" \
  --kit-models "${kit_models[@]}" --macros "${macros[@]}" \
  --models-out "$build/cells.v" --chains-out "$build/chains.txt" | tee "$build/chains.log" \
  || fail "$(grep -E '^trace: ' "$build/chains.log" | tail -1 | sed 's/^trace: //' || echo "chain trace stopped")"
echo "trace: $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------
start=$(date +%s)
iverilog -g2012 -s scan_flush_tb -P scan_flush_tb.CHAINS="$chains" -o "$build/scan_flush.vvp" \
  tb/scan_flush_tb.sv "$netlist" "$build/cells.v" "${macros[@]}" > "$build/compile.log" 2>&1 \
  || { tail -20 "$build/compile.log"; fail "compile failed, see $build/compile.log"; }
echo "compile: $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------
start=$(date +%s)
status=0
timeout "$limit" vvp -n "$build/scan_flush.vvp" +chains="$build/chains.txt" > "$build/shift.log" 2>&1 || status=$?
grep -E '^chain ' "$build/shift.log" || true
echo "shift: $(( $(date +%s) - start )) s"
[ $status -ne 124 ] || fail "simulation timed out after $limit"

verdict=$(grep -E '^scan_flush: (PASS|FAIL)' "$build/shift.log" | tail -1 || true)
[ -n "$verdict" ] || { tail -20 "$build/shift.log"; fail "simulation gave no verdict (exit $status)"; }
echo "$verdict"
case $verdict in
  "scan_flush: PASS"*) [ $status -eq 0 ] || fail "simulator exit $status after a pass" ;;
  *)                   exit 1 ;;
esac
