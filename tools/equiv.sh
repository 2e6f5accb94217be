#!/usr/bin/env bash
# eqcheck proof of a level's final netlist against its RTL, through gatesyn's reference.
# Usage: tools/equiv.sh [--mutate] LEVEL NETLIST FOLDER RTL...
# With --mutate, one AND2 of the final netlist becomes an OR2 and the proof must fail.
# EQUIV_BOXES names modules kept as black boxes (hardened partitions), EQUIV_CLOCKS the clocks.
# A level with several clocks is proved in two steps through its synthesized netlist, 1_synth.v
# beside the final one.
set -euo pipefail

mutate=0
if [ "${1:-}" = "--mutate" ]; then
  mutate=1
  shift
fi
level=$1
netlist=$2
folder=$3
shift 3
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
threads=${THREADS:-4}
boxes=${EQUIV_BOXES:-}
clocks=${EQUIV_CLOCKS:-clk}

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$folder/in"
folder=$(realpath "$folder")
rm -f "$folder"/*.json "$folder"/*.log "$folder"/*.yaml "$folder"/in/*.v

# slow corner cells as in synthesis, and the SRAMs of the current release
libs=()
for family in AO INVBUF OA SEQ SIMPLE; do
  for vt in LVT SLVT; do
    found=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib* | head -1)
    libs+=("$found")
  done
done
for lib in "$platform"/lib/NLDM/fakeram*.lib; do
  [ "$(basename "$lib")" = "fakeram_256x128.lib" ] || libs+=("$lib")
done

lib_options=()
for lib in "${libs[@]}"; do
  lib_options+=(--lib "$lib")
done
# Scan is stitched in layout: the RTL ties scan_out low, so its reference drops the port, as do
# the copies of the netlists, and the proof holds scan_en at 0.
box_options=()
for box in $boxes; do
  box_options+=(--blackbox "$box")
done
gatesyn ref --top "$level" "${lib_options[@]}" "${box_options[@]}" -o "$folder/in/ref.v" \
  --findings "$folder/in/findings.txt" --remove-port scan_out "$@" \
  > "$folder/ref.log" 2>&1 || { tail -20 "$folder/ref.log"; echo "EQUIV FAIL $level: no reference"; exit 1; }

# With one clock the reference is compared with the final netlist at once, under the control rule.
# With several clocks the rule is off, and the reference is compared with the synthesized netlist,
# which is then compared with the final netlist. Directly, eqcheck found no relation between the
# top's registers in the reference and in the final netlist, whose logic layout's repair reshaped.
clock_count=$(echo $clocks | wc -w)
if [ "$clock_count" -gt 1 ]; then
  synthesized=$(dirname "$netlist")/1_synth.v
  [ -f "$synthesized" ] || { echo "EQUIV FAIL $level: no synthesized netlist $synthesized"; exit 1; }
  copies=("synth.v:$synthesized" "net.v:$netlist")
  steps=(synthesis layout)
else
  copies=("net.v:$netlist")
  steps=(final)
fi

# Fillers and taps have no pins and no function.
for pair in "${copies[@]}"; do
  copy=$folder/in/${pair%%:*}
  source=${pair#*:}
  grep -v -E '^ (FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(L|SL) [^ ]+ \(\);$' "$source" > "$copy"
  grep -q -E '^ +output (\[[0-9]+:0\] )?scan_out;$' "$copy" || { echo "EQUIV FAIL $level: no scan_out in $source"; exit 1; }
  perl -0pi -e 's{(module\s+\S+\s*\()(.*?)(\);)}{my ($open, $ports, $close) = ($1, $2, $3);
    $ports =~ s/\s*\bscan_out\b\s*,// or $ports =~ s/,\s*\bscan_out\b//; "$open$ports$close"}se;
    s/\n( +)output (\[\d+:0\] )?scan_out;/\n$1wire $2scan_out;/' "$copy"
done
if [ $mutate = 1 ]; then
  sed -i '0,/^ AND2x2_ASAP7_75t_L /s//  OR2x2_ASAP7_75t_L /' "$folder/in/net.v"
  grep -q '^  OR2x2_ASAP7_75t_L ' "$folder/in/net.v" || { echo "EQUIV FAIL $level: no AND2x2 to change"; exit 1; }
fi

# With two clocks the crossings between them are left to sign-off's crossing check.
quoted=$(printf "'%s', " "${libs[@]}")
clock_list=$(printf "'%s', " $clocks)
control_rule=""
if [ "$clock_count" -gt 1 ]; then
  control_rule="control_rule: off"
fi

# $1 step, $2 golden, $3 candidate, $4 how registers compare
write_job() {
  cat > "$folder/$1.yaml" << EOF
input_paths:
  - ['in/$2', 'in/ref.v.boxes']
  - ['in/$3', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${quoted%, }]
$4
clock: [${clock_list%, }]
$control_rule
constants: {scan_en: 0}
threads: $threads
budget_wall_s: 1800
report_json: '$1.json'
log_file: '$1.log'
EOF
}

# Against the reference the registers are free, and its x values (findings of kind x) may take any
# value in the netlist. Layout swaps flops for scan flops, buffers and resizes, and keeps every
# register under its name, so the two netlists compare register by register.
reference_rules=$'mode: replace\ngolden_x: dont_care\ncoarse_cells: true'
if [ "$clock_count" -gt 1 ]; then
  write_job synthesis ref.v synth.v "$reference_rules"
  write_job layout synth.v net.v "mode: strict"
else
  write_job final ref.v net.v "$reference_rules"
fi

# The changed gate lies in the final netlist, so its test wants every step before the last to pass
# and the last to find the difference.
cd "$folder"
status=0
for step in "${steps[@]}"; do
  eqcheck --config $step.yaml > $step.run.log 2>&1 || status=$?
  echo "$step: $(grep 'Verdict' $step.run.log | tail -1)"
  [ $status = 0 ] || break
done
if [ $mutate = 1 ]; then
  if [ $status = 1 ] && [ $step = "${steps[-1]}" ]; then
    echo "EQUIV TEST PASS $level: the changed netlist is found unequal"
    exit 0
  fi
  echo "EQUIV TEST FAIL $level: the changed netlist gave exit $status in the $step step"
  exit 1
fi
if [ $status = 0 ]; then
  echo "EQUIV PASS $level"
  exit 0
fi
echo "EQUIV FAIL $level: exit $status in the $step step, log in $folder/$step.log"
exit 1
