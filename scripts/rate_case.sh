#!/usr/bin/env bash
# Runs the bench's rate_validity run from a case's patch and judges the figures of the configurations
# that the case's configurations file lists with scripts/rate_judge.sh, against the pending row ROW_KEY.
# Usage: scripts/rate_case.sh CASE_FOLDER WORK_FOLDER ROW_KEY [PENDING_FILE]
set -euo pipefail
case_dir=$1
work=$2
row_key=$3
pending=$(realpath -m "${4:-signoff/pending}")
configurations=$(realpath -m "$case_dir/configurations")
judge=$(realpath scripts/rate_judge.sh)
rm -rf "$work"
mkdir -p "$work"
cp -r rtl tb designs "$work"/
patch -s -d "$work" -p1 < "$case_dir/rate_run.patch" || { echo "RATE CASE FAIL: the patch does not apply"; exit 1; }
cd "$work"
sources=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/rke.json"))["files"] if f != "rtl/rke_pkg.sv"))')
verilator --binary --timing -Wno-fatal -j "${THREADS:-4}" --top-module rke_tb rtl/rke_pkg.sv $sources tb/models/*.sv \
  tb/rke_model_pkg.sv tb/rke_tb.sv > build.log 2>&1 || { tail -20 build.log; echo "RATE CASE FAIL: no build"; exit 1; }
timeout 600 obj_dir/Vrke_tb +test=rate_validity +keep_going +period_ns=0.714 > run.log 2>&1 || true
if ! grep -q '^BENCH \(PASS\|FAIL\)' run.log; then
  echo "RATE CASE FAIL: the run did not finish, log in $work/run.log"
  exit 1
fi

exec bash "$judge" "$PWD/run.log" "$pending" "$configurations" "$row_key"
