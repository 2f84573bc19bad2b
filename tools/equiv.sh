#!/usr/bin/env bash
# eqcheck refuses paths through links and inputs in its working folder, so it runs in the
# real folder of build/LEVEL/eq with its inputs one folder below.
set -euo pipefail
root=$(pwd)
work=$(readlink -f "$BUILD")/$LEVEL/eq
rm -rf "$work"
mkdir -p "$work/in"

clocks="[clk]"
boxes=()
libs=($SS_LIBS $MACRO_LIB)
extra=""
if [ "$LEVEL" = bank_group ]; then
  clocks="[clk, ring_clk]"
  boxes=(--blackbox bank_pair --blackbox parity_bank)
  # Several clocks: glitches and crossings are left to signoff's own checks.  The top's
  # registers are only related after its resets (two-stage synchronizers, a distribution
  # stage): both resets held for six ticks.
  extra=$'control_rule: off\nreset: {rst_n: 0, ring_rst_n: 0}\nreset_cycles: 6'
fi

# Reference: the RTL, without the scan outputs.
lib_args=()
for l in "${libs[@]}"; do lib_args+=(--lib "$l"); done
$EQ_REF --top "$LEVEL" "${lib_args[@]}" "${boxes[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_SRC

# Candidate: the placed netlist without its scan_out ports.
FLOW_LEVEL=$LEVEL FLOW_BUILD=$BUILD FLOW_PLATFORM=$PLATFORM_DIR EQ_OUT="$work/in/net.v" \
  $PNR "$root/flow/stages/eq_netlist.tcl" > "$work/eq_netlist.log" 2>&1 \
  || { tail -20 "$work/eq_netlist.log"; exit 1; }

# Liberty: eqcheck reads plain files; unpack the gzipped ones below the work folder.
mkdir -p "$work/in/lib"
lib_list=""
for l in "${libs[@]}"; do
  b=$(basename "$l" .gz)
  case "$l" in *.gz) gzip -dc "$l" > "$work/in/lib/$b" ;; *) cp "$l" "$work/in/lib/$b" ;; esac
  lib_list="$lib_list${lib_list:+, }'in/lib/$b'"
done
if [ "$LEVEL" = bank_group ]; then
  # The partitions' views declare the boxes for the synthesis stages (the hints).
  for p in bank_pair parity_bank; do
    cp "$BUILD/views/${p}_SS.lib" "$work/in/lib/"
    lib_list="$lib_list, 'in/lib/${p}_SS.lib'"
  done
fi
cp -r "$BUILD/$LEVEL/stages" "$work/in/st"

dont_care=""
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings" 2>/dev/null; then
  dont_care="golden_x: dont_care"
else
  dont_care="golden_x: free"
fi

# The top's partitions are declared by their views (Liberty), which the synthesis stages need
# too; the partitions' own levels take the boxes file.
if [ "$LEVEL" = bank_group ]; then
  golden="'in/ref.v'"; candidate="'in/net.v'"
else
  golden="['in/ref.v', 'in/ref.v.boxes']"; candidate="['in/net.v', 'in/ref.v.boxes']"
fi

cat > "$work/job.yaml" <<EOF
input_paths:
  - $golden
  - $candidate
verilog_design1_top: '$LEVEL'
verilog_design2_top: '$LEVEL'
liberty_files: [$lib_list]
mode: replace
$dont_care
coarse_cells: true
clock: $clocks
constants: {scan_en: 0}
hints: ['in/st']
budget_wall_s: 1500
threads: $THREADS
report_json: 'report.json'
log_file: 'eqcheck.log'
$extra
EOF
cd "$work"
set +e
$EQ --config job.yaml 2>&1 | tail -30
rc=${PIPESTATUS[0]}
echo "eqcheck $LEVEL: exit $rc (0 equivalent, 1 not, 2 no answer, 3-5 refused or could not run)"
exit $rc
