#!/usr/bin/env bash
# poppy four-state run of the top's reset check (tests/reset_xcheck).
# Usage: tools/xcheck.sh [--patch PATCH] FOLDER RTL...
# With --patch, the RTL is copied into FOLDER and patched there before the run.
set -euo pipefail

patch_file=
if [ "${1:-}" = "--patch" ]; then
  patch_file=$(realpath "$2")
  shift 2
fi
folder=$1
shift
mkdir -p "$folder"
rm -f "$folder/sim.log"

sources=("$@")
if [ -n "$patch_file" ]; then
  rm -rf "$folder/copy"
  mkdir -p "$folder/copy"
  cp --parents "${sources[@]}" "$folder/copy/"
  patch -p1 -d "$folder/copy" < "$patch_file" > "$folder/patch.log" 2>&1 || \
    { cat "$folder/patch.log"; echo "XCHECK FAIL rke: the patch does not apply"; exit 1; }
  sources=("${sources[@]/#/$folder/copy/}")
fi

# Registers start at x: no -initreg, --x-initial or --two-state here.
status=0
/usr/bin/time -q -f '%e s' -o "$folder/sim.time" \
  poppy sim --timescale 1ps/1ps --top rke_reset_xcheck_tb --threads 1 \
    tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/icg_model.sv \
    "${sources[@]}" tests/reset_xcheck/rke_reset_xcheck_tb.sv > "$folder/sim.log" 2>&1 || status=$?

grep -E '^(PASS|FAIL|XCHECK) ' "$folder/sim.log" || tail -20 "$folder/sim.log"
echo "run time $(tail -1 "$folder/sim.time")"
if [ $status = 0 ] && grep -q '^XCHECK PASS ' "$folder/sim.log"; then
  exit 0
fi
grep -q '^XCHECK FAIL ' "$folder/sim.log" || echo "XCHECK FAIL rke: the simulation ended with exit $status and no verdict"
exit 1
