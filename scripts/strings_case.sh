#!/usr/bin/env bash
# Runs a bench run that a case's patch adds and fails unless it ends in BENCH PASS.
# Usage: scripts/strings_case.sh CASE_FOLDER WORK_FOLDER RUN
set -euo pipefail
case_dir=$1
work=$2
run=$3
rm -rf "$work"
mkdir -p "$work"
cp -r rtl tb designs "$work"/
patch -s -d "$work" -p1 < "$case_dir/strings_run.patch" || { echo "STRINGS CASE FAIL: the patch does not apply"; exit 1; }
cd "$work"
sources=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/rke.json"))["files"] if f != "rtl/rke_pkg.sv"))')
verilator --binary --timing -Wno-fatal -j "${THREADS:-4}" --top-module rke_tb rtl/rke_pkg.sv $sources tb/models/*.sv \
  tb/rke_model_pkg.sv tb/rke_tb.sv > build.log 2>&1 || { tail -20 build.log; echo "STRINGS CASE FAIL: no build"; exit 1; }

# +keep_going reports every batch, since the bench clears a stuck batch with rst_n and goes on
timeout 300 obj_dir/Vrke_tb +test="$run" +keep_going +period_ns=0.714 > run.log 2>&1 || true
if grep -q '^BENCH PASS' run.log; then
  echo "STRINGS CASE PASS: $run"
  exit 0
fi
grep '^ERROR' run.log || true
if grep -q '^BENCH FAIL' run.log; then
  echo "STRINGS CASE FAIL: $(grep '^BENCH FAIL' run.log), log in $work/run.log"
else
  echo "STRINGS CASE FAIL: the run did not finish, log in $work/run.log"
fi
exit 1
