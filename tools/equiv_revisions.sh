#!/usr/bin/env bash
# Final revision against the base with the scrubber off, unit by unit (final_equiv.mk)
set -uo pipefail

root=$(pwd)
work=$(readlink -f "$WORK")
harness="$root/tests/equiv_off"
units=${UNITS:-"ring_node scrubber scheduler scheduler_guard early_repair_base early_repair_final
  replay_age parity_command replay_key_base replay_key_final parity_bank enable_node enable_stream_base
  enable_stream_final config_crossing_zero config_crossing_mask config_ring_enable counter_crossing_zero
  scrub_node config_ring_mask config_ring top_stream_base top_stream_final scrub_enable_low bank_group"}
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

# Package first, then the revision's RTL and its side of the harness. A word FILE=REPLACEMENT
# puts other files in place of one RTL file.
source_files() {
  local side=$1 dir swap list
  shift
  case "$side" in base) dir=$BASE_RTL_DIR ;; final) dir=$FINAL_RTL_DIR ;; esac
  list=" $dir/bank_group_pkg.sv $(ls "$dir"/*.sv | grep -v '/bank_group_pkg.sv$' | tr '\n' ' ')"
  for swap in "$@"; do
    list=${list/ $dir\/${swap%%=*} / ${swap#*=} }
  done
  echo $list "$harness/environment.sv $harness/$side.sv"
}

# The revision's ring node under another name, for the node shell
renamed_node() {
  local side=$1 out=$2 dir
  case "$side" in base) dir=$BASE_RTL_DIR ;; final) dir=$FINAL_RTL_DIR ;; esac
  mkdir -p "$(dirname "$out")"
  sed 's/^module ring_node #(/module ring_node_rtl #(/' "$dir/ring_node.sv" > "$out"
  grep -q '^module ring_node_rtl #(' "$out"
}

# The revision's scheduler whose early repair is ready only while early_index names a repair
# record. early_index has no reset, and the checker can't find on its own that it is in range
# whenever early_valid is set, which early_repair_base and early_repair_final show.
reduced_scheduler() {
  local side=$1 out=$2 dir
  case "$side" in base) dir=$BASE_RTL_DIR ;; final) dir=$FINAL_RTL_DIR ;; esac
  mkdir -p "$(dirname "$out")"
  sed 's/^\(  assign early_ready = early_valid && \)\(repair_state\[early_index\] == REPAIR_READY;\)$/\1early_index < REPAIR_W'"'"'(REPAIRS) \&\& \2/' \
    "$dir/scheduler.sv" > "$out"
  [ "$(diff "$dir/scheduler.sv" "$out" | grep -c '^>')" = 1 ]
}

# Properties go to the open model checker, which exits 0 if they hold and 2 if one fails
run_property() {
  local unit=$1 reader=$2 top=$3 files=$4 setup=$5
  local dir="$work/property/$unit" file names="" sources=""
  mkdir -p "$dir/src"
  for file in $files; do
    cp "$file" "$dir/src/"
    names="$names $(basename "$file")"
    case "$file" in *.sv) sources="$sources $(basename "$file")" ;; esac
  done
  {
    printf '[options]\nmode prove\nmulticlock on\n\n[engines]\nabc pdr\n\n[script]\n'
    echo "$reader$sources"
    [ -n "$setup" ] && echo "$setup"
    printf 'prep -top %s\n\n[files]\n' "$top"
    for file in $names; do echo "src/$file"; done
  } > "$dir/$unit.sby"
  # ABC can hang under a long TMPDIR
  local start=$SECONDS
  (cd "$dir" && TMPDIR=/tmp timeout "$budget" sby -f "$unit.sby" > "$unit.log" 2>&1)
  local rc=$?
  grep -h 'DONE (' "$dir/$unit.log" | sed 's/^.*\] /  /'
  leg_seconds=$((SECONDS - start))
  return $rc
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
budget_wall_s: $unit_budget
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
checks="$harness/scheduler_ports.svh $harness/property_cells.sv $harness/reset_window.sv"
for unit in $units; do
  property=""
  case $unit in
    enable_stream_base|enable_stream_final|top_stream_base|top_stream_final)
      side=${unit##*_}
      property_top=config_ring_enable_off
      binds=enable_stream_ring.sv
      case $unit in top_*) property_top=bank_group_off; binds=enable_stream_top.sv ;; esac
      property="read_slang --allow-use-before-declare --top $property_top"
      property_files="$(source_files $side) $checks $harness/enable_stream_check.sv $harness/$binds"
      property_setup="" ;;
    scrub_node)
      property="read_slang --allow-use-before-declare --top config_ring_off"
      property_top=config_ring_off
      property_files="$(source_files final) $checks $harness/scrub_node_check.sv"
      property_setup="" ;;
    scrub_enable_low)
      # The scheduler's config_request is left free, so the cells outside the ring and the
      # reset path play no part
      property="read_slang --allow-use-before-declare --top bank_group_off"
      property_top=bank_group_off
      property_files="$(source_files final) $checks $harness/scrub_enable_check.sv"
      property_setup="cutpoint w:u_top.u_ring.config_request" ;;
    config_crossing_zero|counter_crossing_zero)
      property="read -formal"
      property_top=crossing_check
      property_files="$FINAL_RTL_DIR/ring_crossing.sv $FINAL_RTL_DIR/sync_cell.sv $harness/crossing_check.sv"
      property_setup="chparam -set WIDTH 46 -set KEPT 37 -set TWO_PHASE 0 crossing_check"
      [ $unit = counter_crossing_zero ] && property_setup="chparam -set WIDTH 187 -set KEPT 64 -set TWO_PHASE 1 crossing_check" ;;
    parity_command)
      property="read_slang --allow-use-before-declare --top parity_bank_off"
      property_top=parity_bank_off
      property_files="$(source_files final) $checks $harness/parity_command_check.sv"
      property_setup="" ;;
    replay_age)
      property="read_slang --allow-use-before-declare --top scheduler"
      property_top=scheduler
      property_files="$(source_files base) $checks $harness/replay_age_check.sv"
      property_setup="" ;;
    early_repair_base|early_repair_final)
      property="read_slang --allow-use-before-declare --top scheduler"
      property_top=scheduler
      property_files="$(source_files ${unit##*_}) $checks $harness/early_repair_check.sv"
      property_setup="" ;;
    replay_key_base|replay_key_final)
      property="read_slang --allow-use-before-declare --top parity_bank_off"
      property_top=parity_bank_off
      property_files="$(source_files ${unit##*_}) $checks $harness/replay_key_check.sv"
      property_setup="" ;;
  esac
  if [ -n "$property" ]; then
    echo "== $unit: property of $property_top"
    run_property "$unit" "$property" "$property_top" "$property_files" "$property_setup"
    rc=$?
    case $rc in
      0) word=HOLDS ;;
      2) word=FAILS; failed=1; differs=1 ;;
      *) word="UNDECIDED (exit $rc)"; failed=1 ;;
    esac
    summary+=("$unit: $word, property ${leg_seconds} s")
    continue
  fi

  golden_side=base
  bridge_side=final
  golden_swaps=()
  bridge_swaps=()
  boxes=()
  same_files=()
  unit_budget=$budget
  clocks="[clk]"
  extra=""
  # Both sides start from the reset, and registers that no reset sets power up alike in both
  claim=$'mode: reset\nunset_registers: coupled\nreset: {rst_n: 0}\nreset_cycles: 2'
  case $unit in
    ring_node)
      golden_top=ring_node; bridge_top=ring_node ;;
    enable_node)
      golden_top=enable_node_off; bridge_top=enable_node_off ;;
    config_crossing_mask|config_ring_enable|config_ring_mask|config_ring)
      golden_top=config_ring_enable_off; bridge_top=config_ring_enable_off
      case $unit in config_ring_mask|config_ring) golden_top=config_ring_off; bridge_top=config_ring_off ;; esac
      boxes=(enable_node_box)
      case $unit in config_crossing_mask|config_ring_mask) golden_side=final ;; esac
      renamed_node $golden_side "$work/in/$unit/$golden_side/ring_node_rtl.sv" \
        && renamed_node final "$work/in/$unit/final/ring_node_rtl.sv" \
        || { summary+=("$unit: REFUSED (ring node not renamed)"); failed=1; continue; }
      golden_swaps=("ring_node.sv=$work/in/$unit/$golden_side/ring_node_rtl.sv $harness/node_shell.sv")
      bridge_swaps=("ring_node.sv=$work/in/$unit/final/ring_node_rtl.sv $harness/node_shell.sv")
      case $unit in
        config_crossing_mask|config_ring_mask) bridge_swaps+=("ring_crossing.sv=$harness/crossing_masked.sv") ;;
        config_ring_enable|config_ring) bridge_swaps+=("ring_crossing.sv=$harness/crossing_kept.sv") ;;
      esac
      clocks="[clk, ring_clk]"
      claim=$'mode: reset\nunset_registers: coupled\nreset: {core_rst_n: 0, ring_rst_n: 0}\nreset_cycles: 1\nsettle_on: two_clocks'
      extra="control_rule: off" ;;
    scrubber)
      golden_top=scrubber_off; bridge_top=scrubber_off ;;
    scheduler|scheduler_guard)
      golden_top=scheduler_off; bridge_top=scheduler_off
      case $unit in scheduler_guard) golden_top=scheduler; bridge_side=base; bridge_top=scheduler_guarded ;; esac
      reduced_scheduler base "$work/in/$unit/base/scheduler.sv" \
        && reduced_scheduler $bridge_side "$work/in/$unit/$bridge_side/scheduler.sv" \
        || { summary+=("$unit: REFUSED (early repair line of the scheduler not found)"); failed=1; continue; }
      golden_swaps=("scheduler.sv=$work/in/$unit/base/scheduler.sv")
      bridge_swaps=("scheduler.sv=$work/in/$unit/$bridge_side/scheduler.sv") ;;
    parity_bank)
      # Both partitions read the served key at age 0 in place of ages 5 to 7, beyond the end
      # of the key line, which replay_key_base and replay_key_final show are never compared.
      # The final one also has the three terms that parity_command shows constant behind the
      # guards written as those constants. If a line is not found the unit is refused.
      golden_top=parity_bank_off; bridge_top=parity_bank_off
      key_read='s/^\(      served_key\[p\] <= key_line\[REPLAY_TAP + \)int'"'"'(replay_age_c3\[p\])\]/\1(replay_age_c3[p] < REPLAY_AGES ? int'"'"'(replay_age_c3[p]) : 0)]/'
      mkdir -p "$work/in/$unit/base" "$work/in/$unit/final"
      sed -e "$key_read" "$BASE_RTL_DIR/parity_bank.sv" > "$work/in/$unit/base/parity_bank.sv"
      reduced="$work/in/$unit/final/parity_bank.sv"
      sed -e "$key_read" \
          -e 's/^\(  assign entry_write_c1 = \)op_c1 == PARITY_WRITE \&\& include_c1;$/\11'"'"'b0;/' \
          -e 's/^\(    assign pending_write = op_c1 == PARITY_WRITE \&\& \)!include_c1 \&\& /\1/' \
          -e 's/^\(  assign readback_active = op_c4 inside {PARITY_REPLAY, PARITY_JOIN, PARITY_UPDATE_READ\), PARITY_SCRUB_READ};$/\1};/' \
          "$FINAL_RTL_DIR/parity_bank.sv" > "$reduced"
      if [ "$(diff "$BASE_RTL_DIR/parity_bank.sv" "$work/in/$unit/base/parity_bank.sv" | grep -c '^>')" != 1 ] \
        || [ "$(diff "$FINAL_RTL_DIR/parity_bank.sv" "$reduced" | grep -c '^>')" != 4 ]; then
        summary+=("$unit: REFUSED (lines of the partitions not found)"); failed=1; continue
      fi
      golden_swaps=("parity_bank.sv=$work/in/$unit/base/parity_bank.sv")
      bridge_swaps=("parity_bank.sv=$reduced") ;;
    bank_group)
      golden_top=bank_group_off; bridge_top=bank_group_off
      boxes=(bank_pair parity_bank enable_node_box)
      same_files=(bank_pair.sv)
      renamed_node base "$work/in/$unit/base/ring_node_rtl.sv" \
        && renamed_node final "$work/in/$unit/final/ring_node_rtl.sv" \
        || { summary+=("$unit: REFUSED (ring node not renamed)"); failed=1; continue; }
      reduced_scheduler base "$work/in/$unit/base/scheduler.sv" \
        && reduced_scheduler final "$work/in/$unit/final/scheduler.sv" \
        || { summary+=("$unit: REFUSED (early repair line of the scheduler not found)"); failed=1; continue; }
      golden_swaps=("ring_node.sv=$work/in/$unit/base/ring_node_rtl.sv $harness/node_shell.sv"
        "scheduler.sv=$work/in/$unit/base/scheduler.sv")
      bridge_swaps=("ring_node.sv=$work/in/$unit/final/ring_node_rtl.sv $harness/node_shell.sv"
        "ring_crossing.sv=$harness/crossing_kept.sv" "scrubber.sv=$harness/scrubber_idle.sv"
        "scheduler.sv=$work/in/$unit/final/scheduler.sv")
      clocks="[clk, ring_clk]"
      claim=$'mode: reset\nunset_registers: coupled\nreset: {rst_n: 0, ring_rst_n: 0}\nreset_cycles: 6'
      extra="control_rule: off" ;;
    *) echo "unknown unit $unit"; exit 4 ;;
  esac
  for file in "${same_files[@]}"; do
    cmp -s "$BASE_RTL_DIR/$file" "$FINAL_RTL_DIR/$file" \
      || { summary+=("$unit: REFUSED ($file differs between the revisions)"); failed=1; continue 2; }
  done
  box_args=()
  for box in "${boxes[@]}"; do box_args+=(--blackbox "$box"); done
  dir="$work/in/$unit"
  mkdir -p "$dir"
  echo "== $unit: $golden_side $golden_top against $bridge_side $bridge_top"

  # References and the bridge netlist
  $EQ_REF --top "$golden_top" "${lib_args[@]}" "${box_args[@]}" -I "$harness" \
    --findings "$dir/golden.findings" -o "$dir/golden.v" $(source_files $golden_side "${golden_swaps[@]}") > "$dir/golden.log" 2>&1 \
    || { tail -5 "$dir/golden.log"; summary+=("$unit: REFUSED (reference of the $golden_side side)"); failed=1; continue; }
  $EQ_REF --top "$bridge_top" "${lib_args[@]}" "${box_args[@]}" -I "$harness" \
    --findings "$dir/own.findings" -o "$dir/own.v" $(source_files $bridge_side "${bridge_swaps[@]}") > "$dir/own.log" 2>&1 \
    || { tail -5 "$dir/own.log"; summary+=("$unit: REFUSED (reference of the $bridge_side side)"); failed=1; continue; }
  $EQ_SYNTH "$root/tools/equiv_bridge.tcl" top="$bridge_top" libs="${lib_files[*]}" boxes="${boxes[*]}" \
    include="$harness" threads="$THREADS" out="$dir" rtl="$(source_files $bridge_side "${bridge_swaps[@]}")" \
    > "$dir/bridge.log" 2>&1 \
    || { tail -5 "$dir/bridge.log"; summary+=("$unit: REFUSED (bridge netlist)"); failed=1; continue; }

  # The same synthesis of the base side gives the first leg hints on the base's own names;
  # with the bridge's hints alone the scheduler's first leg ran out of its budget.
  mkdir -p "$dir/base"
  $EQ_SYNTH "$root/tools/equiv_bridge.tcl" top="$golden_top" libs="${lib_files[*]}" boxes="${boxes[*]}" \
    include="$harness" threads="$THREADS" out="$dir/base" rtl="$(source_files $golden_side "${golden_swaps[@]}")" \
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
