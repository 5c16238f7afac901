#!/usr/bin/env bash
set -euo pipefail

level=${LEVEL:?set LEVEL to rast_lane or rast_top}
netlist=${NETLIST:?set NETLIST to a gate-level netlist}
run_dir=${RUN_DIR:-build/xprop/$level}
libs=${FLOW_HOME:?set FLOW_HOME}/platforms/asap7/lib/NLDM

fail() {
  echo "check_xprop: FAIL: $*"
  exit 1
}

[ -s "$netlist" ] || fail "cannot read $netlist"
netlists=("$netlist")
defines=()
case $level in
  rast_lane)
    defines=(-DLANE_LEVEL)
    ;;
  rast_top)
    # the top runs with sixteen copies of the lane's own netlist
    lane_netlist=${LANE_NETLIST:?set LANE_NETLIST for the top}
    [ -s "$lane_netlist" ] || fail "cannot read $lane_netlist"
    grep -q '^module rast_lane\b' "$lane_netlist" || fail "$lane_netlist defines no rast_lane"
    netlists+=("$lane_netlist")
    ;;
  *)
    fail "LEVEL must be rast_lane or rast_top"
    ;;
esac
grep -q "^module $level\b" "$netlist" || fail "$netlist defines no $level"

mkdir -p "$run_dir"

# cell models from the typical Liberty, LVT and SLVT
liberty=()
for vt in LVT SLVT; do
  for family in AO INVBUF OA SIMPLE; do
    liberty+=("$libs"/asap7sc7p5t_${family}_${vt}_TT_nldm_2*.lib.gz)
  done
  liberty+=("$libs"/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib)
done
model_args=()
for file in "${netlists[@]}"; do
  model_args+=(--netlist "$file")
done
python3 scripts/cell_models.py --out "$run_dir/cells.v" "${model_args[@]}" "${liberty[@]}"

# four-state reset simulation
iverilog -g2012 -o "$run_dir/sim" -s xprop_tb "${defines[@]}" \
  tb/xprop_tb.v "$run_dir/cells.v" tb/fakeram_256x64.v "${netlists[@]}" \
  > "$run_dir/compile.log" 2>&1 || { tail -n 20 "$run_dir/compile.log"; fail "iverilog stopped"; }

vvp -n "$run_dir/sim" > "$run_dir/sim.log" 2>&1 || { tail -n 20 "$run_dir/sim.log"; fail "vvp stopped"; }
grep -E '^(cycle|xprop)' "$run_dir/sim.log" | head -n 40
grep -q '^xprop: passed$' "$run_dir/sim.log" || fail "$level: a control output is unknown after reset (see $run_dir/sim.log)"
echo "check_xprop: $level passed"
