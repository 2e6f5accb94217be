#!/usr/bin/env bash
# eqcheck proof of a level's final netlist against its RTL, through gatesyn's reference.
# Usage: tools/equiv.sh [--mutate] LEVEL NETLIST FOLDER RTL...
# With --mutate, one AND2 of the netlist becomes an OR2 and the proof must fail.
# EQUIV_BOXES names modules kept as black boxes (hardened partitions), EQUIV_CLOCKS the clocks.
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
rm -f "$folder/report.json" "$folder/eq.log"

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
# Scan is stitched in layout: the RTL ties scan_out low, so its reference drops the port, as does
# the netlist's copy, and the proof holds scan_en at 0.
box_options=()
for box in $boxes; do
  box_options+=(--blackbox "$box")
done
gatesyn ref --top "$level" "${lib_options[@]}" "${box_options[@]}" -o "$folder/in/ref.v" \
  --findings "$folder/in/findings.txt" --remove-port scan_out "$@" \
  > "$folder/ref.log" 2>&1 || { tail -20 "$folder/ref.log"; echo "EQUIV FAIL $level: no reference"; exit 1; }

# Fillers and taps have no pins and no function.
grep -v -E '^ (FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(L|SL) [^ ]+ \(\);$' "$netlist" > "$folder/in/net.v"
grep -q -E '^ output (\[[0-9]+:0\] )?scan_out;$' "$folder/in/net.v" || { echo "EQUIV FAIL $level: no scan_out in $netlist"; exit 1; }
perl -0pi -e 's/\n    scan_out,//; s/,\n    scan_out\)/)/; s/\n output (\[\d+:0\] )?scan_out;/\n wire $1scan_out;/' "$folder/in/net.v"
if [ $mutate = 1 ]; then
  sed -i '0,/^ AND2x2_ASAP7_75t_L /s//  OR2x2_ASAP7_75t_L /' "$folder/in/net.v"
  grep -q '^  OR2x2_ASAP7_75t_L ' "$folder/in/net.v" || { echo "EQUIV FAIL $level: no AND2x2 to change"; exit 1; }
fi

# The reference's x values (findings of kind x) may take any value in the netlist. With two clocks
# the crossings between them are left to sign-off's crossing check.
quoted=$(printf "'%s', " "${libs[@]}")
clock_list=$(printf "'%s', " $clocks)
control_rule=""
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
  control_rule="control_rule: off"
fi
cat > "$folder/job.yaml" << EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${quoted%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [${clock_list%, }]
$control_rule
constants: {scan_en: 0}
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eq.log'
EOF

cd "$folder"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep 'Verdict' run.log | tail -1
if [ $mutate = 1 ]; then
  if [ $status = 1 ]; then
    echo "EQUIV TEST PASS $level: the changed netlist is found unequal"
    exit 0
  fi
  echo "EQUIV TEST FAIL $level: the changed netlist gave exit $status"
  exit 1
fi
if [ $status = 0 ]; then
  echo "EQUIV PASS $level"
  exit 0
fi
echo "EQUIV FAIL $level: exit $status, log in $folder/eq.log"
exit 1
