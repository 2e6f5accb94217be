#!/usr/bin/env bash
# poppy run of the scan shift testbench on a level's netlist, with cell models from the kit's Liberty.
# Usage: tools/scan_shift.sh LEVEL NETLIST REPORT FOLDER [PARTITION_NETLIST PARTITION_REPORT]
# Prints a PASS or FAIL line a chain and ends with SCAN SHIFT PASS or FAIL; only PASS exits 0.
set -euo pipefail

level=$1
netlist=$2
report=$3
folder=$4
partition_netlist=${5:-}
partition_report=${6:-}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

fail() {
  echo "SCAN SHIFT FAIL $level: $*"
  exit 1
}

mkdir -p "$folder"
rm -f "$folder/sim.log" "$folder/scan_shift_tb.sv"
for input in "$netlist" "$report" ${partition_netlist:+"$partition_netlist"} ${partition_report:+"$partition_report"}; do
  [ -s "$input" ] || fail "no $input"
done
if [ -n "$partition_netlist" ] && [ -z "$partition_report" ]; then
  fail "a partition netlist needs its chain report"
fi

tclsh scripts/scan_harness.tcl "$netlist" "$level" "$report" "$folder/scan_shift_tb.sv" "$partition_report" \
  > "$folder/harness.log" 2>&1 || { cat "$folder/harness.log"; fail "no testbench from $report"; }

# Cell models: Liberty functions at the typical corner, whose flops update on nonblocking
# assignments, so the clock tree's buffers race nothing. The clock gate has no function there and
# takes the project's model; fillers and taps are empty.
libs=()
for family in AO INVBUF OA SEQ SIMPLE; do
  for vt in LVT SLVT; do
    found=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib* 2>/dev/null | head -1)
    [ -n "$found" ] || fail "no $family $vt Liberty at the typical corner"
    libs+=("$found")
  done
done
script=""
for lib in "${libs[@]}"; do
  script+="read_liberty -ignore_miss_func $lib; "
done
yosys -q -p "${script}write_verilog -noattr $folder/cells.v" > "$folder/cells.log" 2>&1 || \
  { tail -5 "$folder/cells.log"; fail "no cell models"; }
for cell in FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL \
  TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L \
  DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L; do
  grep -q "^module $cell(" "$folder/cells.v" || echo "module $cell; endmodule" >> "$folder/cells.v"
done

status=0
/usr/bin/time -q -f '%e s, %M kB' -o "$folder/sim.time" \
  poppy sim --timescale 1ns/1ps --top scan_shift_tb --threads 1 --seed 1 \
    "$folder/cells.v" tb/models/icg_model.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv \
    ${partition_netlist:+"$partition_netlist"} "$netlist" "$folder/scan_shift_tb.sv" > "$folder/sim.log" 2>&1 || status=$?

grep -E '^(PASS|FAIL|SCAN SHIFT) ' "$folder/sim.log" || tail -20 "$folder/sim.log"
echo "run time $(tail -1 "$folder/sim.time")"
if [ $status = 0 ] && grep -q "^SCAN SHIFT PASS $level:" "$folder/sim.log" && ! grep -q '^FAIL ' "$folder/sim.log"; then
  exit 0
fi
grep -q "^SCAN SHIFT FAIL $level:" "$folder/sim.log" || fail "the simulation ended with exit $status and no verdict"
exit 1
