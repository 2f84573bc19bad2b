#!/usr/bin/env bash
# Final revision against the base with the scrubber off, unit by unit (final_equiv.mk)
set -uo pipefail

root=$(pwd)
work=$(readlink -f "$WORK")
harness="$root/tests/equiv_off"
units=${UNITS:-"ring_node scrubber scheduler scheduler_guard config_ring_enable config_ring parity_bank bank_group"}
budget=${BUDGET_S:-600}
rm -rf "$work"
mkdir -p "$work/in/lib"

# eqcheck reads plain Liberty files below its working folder, and no path through a link
lib_list=""
lib_files=()
lib_args=()
for lib in $LIBS $MACRO_LIB; do
  name=$(basename "$lib" .gz)
  case "$lib" in *.gz) gzip -dc "$lib" > "$work/in/lib/$name" ;; *) cp "$lib" "$work/in/lib/$name" ;; esac
  lib_list="$lib_list${lib_list:+, }'in/lib/$name'"
  lib_files+=("$work/in/lib/$name")
  lib_args+=(--lib "$work/in/lib/$name")
done

# Package first, then the revision's RTL and its side of the harness
source_files() {
  local dir
  case "$1" in base) dir=$BASE_RTL_DIR ;; final) dir=$FINAL_RTL_DIR ;; esac
  echo "$dir/bank_group_pkg.sv" $(ls "$dir"/*.sv | grep -v '/bank_group_pkg.sv$') \
    "$harness/environment.sv $harness/$1.sv"
}

# Leg a: the base side's reference against a netlist of the other side. Leg b: that side's
# own reference against the same netlist. Both equal means the two references are equal.
run_leg() {
  local unit=$1 leg=$2 golden=$3 golden_top=$4 candidate_top=$5 hints=$6
  cat > "$work/$unit.$leg.yaml" <<EOF
input_paths:
  - ['in/$unit/$golden.v', 'in/$unit/$golden.v.boxes']
  - ['in/$unit/bridge.v', 'in/$unit/$golden.v.boxes']
verilog_design1_top: '$golden_top'
verilog_design2_top: '$candidate_top'
liberty_files: [$lib_list]
golden_x: free
coarse_cells: true
clock: $clocks
$claim
hints: [$hints]
budget_wall_s: $budget
threads: $THREADS
report_json: '$unit.$leg.json'
log_file: '$unit.$leg.log'
$extra
EOF
  local start=$SECONDS
  (cd "$work" && $EQ --config "$unit.$leg.yaml" > "$unit.$leg.out" 2>&1)
  local rc=$?
  grep -h 'Verdict:' "$work/$unit.$leg.out" | sed 's/^.*\[eqcheck\] /  /'
  leg_seconds=$((SECONDS - start))
  return $rc
}

verdict_word() {
  case $1 in
    0) echo EQUIVALENT ;;
    1) echo NOT-EQUIVALENT ;;
    2) echo UNDECIDED ;;
    *) echo "REFUSED (exit $1)" ;;
  esac
}

# Exit 1 if a unit differs, else 2 if one is undecided or refused
differs=0
failed=0
summary=()
for unit in $units; do
  golden_side=base
  bridge_side=final
  boxes=()
  clocks="[clk]"
  extra=""
  # Both sides start from the reset, and registers that no reset sets power up alike in both
  claim=$'mode: reset\nunset_registers: coupled\nreset: {rst_n: 0}\nreset_cycles: 2'
  case $unit in
    ring_node)
      golden_top=ring_node; bridge_top=ring_node ;;
    config_ring_enable|config_ring)
      golden_top=${unit}_off; bridge_top=${unit}_off
      clocks="[clk, ring_clk]"
      claim=$'mode: reset\nunset_registers: coupled\nreset: {core_rst_n: 0, ring_rst_n: 0}\nreset_cycles: 1\nsettle_on: two_clocks'
      extra="control_rule: off" ;;
    scrubber)
      golden_top=scrubber_off; bridge_top=scrubber_off ;;
    scheduler)
      golden_top=scheduler_off; bridge_top=scheduler_off ;;
    scheduler_guard)
      golden_top=scheduler; bridge_side=base; bridge_top=scheduler_guarded ;;
    parity_bank)
      golden_top=parity_bank_off; bridge_top=parity_bank_off ;;
    bank_group)
      golden_top=bank_group_off; bridge_top=bank_group_off
      boxes=(bank_pair parity_bank)
      clocks="[clk, ring_clk]"
      claim=$'mode: reset\nunset_registers: coupled\nreset: {rst_n: 0, ring_rst_n: 0}\nreset_cycles: 6'
      extra="control_rule: off" ;;
    *) echo "unknown unit $unit"; exit 4 ;;
  esac
  box_args=()
  for box in "${boxes[@]}"; do box_args+=(--blackbox "$box"); done
  dir="$work/in/$unit"
  mkdir -p "$dir"
  echo "== $unit: $golden_side $golden_top against $bridge_side $bridge_top"

  # References and the bridge netlist
  $EQ_REF --top "$golden_top" "${lib_args[@]}" "${box_args[@]}" -I "$harness" \
    --findings "$dir/golden.findings" -o "$dir/golden.v" $(source_files $golden_side) > "$dir/golden.log" 2>&1 \
    || { tail -5 "$dir/golden.log"; summary+=("$unit: REFUSED (reference of the $golden_side side)"); failed=1; continue; }
  $EQ_REF --top "$bridge_top" "${lib_args[@]}" "${box_args[@]}" -I "$harness" \
    --findings "$dir/own.findings" -o "$dir/own.v" $(source_files $bridge_side) > "$dir/own.log" 2>&1 \
    || { tail -5 "$dir/own.log"; summary+=("$unit: REFUSED (reference of the $bridge_side side)"); failed=1; continue; }
  $EQ_SYNTH "$root/tools/equiv_bridge.tcl" top="$bridge_top" libs="${lib_files[*]}" boxes="${boxes[*]}" \
    include="$harness" threads="$THREADS" out="$dir" rtl="$(source_files $bridge_side)" \
    > "$dir/bridge.log" 2>&1 \
    || { tail -5 "$dir/bridge.log"; summary+=("$unit: REFUSED (bridge netlist)"); failed=1; continue; }

  # The same synthesis of the base side gives the first leg hints on the base's own names;
  # with the bridge's hints alone the scheduler's first leg ran out of its budget.
  mkdir -p "$dir/base"
  $EQ_SYNTH "$root/tools/equiv_bridge.tcl" top="$golden_top" libs="${lib_files[*]}" boxes="${boxes[*]}" \
    include="$harness" threads="$THREADS" out="$dir/base" rtl="$(source_files $golden_side)" \
    > "$dir/base/bridge.log" 2>&1 \
    || { tail -5 "$dir/base/bridge.log"; summary+=("$unit: REFUSED (base side netlist)"); failed=1; continue; }

  run_leg "$unit" a golden "$golden_top" "$bridge_top" "'in/$unit/stages', 'in/$unit/base/stages'"
  rc_a=$?; time_a=$leg_seconds
  rc_b=0; time_b="not run"
  if [ $rc_a = 0 ]; then
    run_leg "$unit" b own "$bridge_top" "$bridge_top" "'in/$unit/stages'"
    rc_b=$?; time_b="$leg_seconds s"
  fi
  if [ $rc_a = 0 ] && [ $rc_b = 0 ]; then
    word=EQUIVALENT
  elif [ $rc_a != 0 ]; then
    word="$(verdict_word $rc_a) (leg a)"; failed=1
    [ $rc_a = 1 ] && differs=1
  else
    word="$(verdict_word $rc_b) (leg b)"; failed=1
    [ $rc_b = 1 ] && differs=1
  fi
  summary+=("$unit: $word, leg a ${time_a} s, leg b ${time_b}")
done

echo
for line in "${summary[@]}"; do echo "UNIT $line"; done
[ $differs = 1 ] && exit 1
[ $failed = 1 ] && exit 2
exit 0
