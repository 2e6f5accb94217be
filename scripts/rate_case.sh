#!/usr/bin/env bash
# Runs the bench's rate_validity run from a case's patch and fails when validity beats cost the key stream
# more than 8 cycles in a configuration where the specification says they cost none.
# Usage: scripts/rate_case.sh CASE_FOLDER WORK_FOLDER
set -euo pipefail
case_dir=$1
work=$2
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

# Enabled columns all INT32 or wider, where the ingress paces for the slice starts. A validity beat takes
# no encoder cycle, so these lose at most 8 cycles, which allow for the batch start.
judged="four_int32 four_int64 two_int64_two_int32 four_int64_two_nullable three_int64 two_int64"
limit=8

# With a column narrower than INT32 the ingress keeps the plain pace for the latency bound, and the loss
# at each slice start is a listed miss of the specification, about 10 cycles per 2,048 rows. These
# figures are printed and not judged.
listed="four_int16 four_int8 int64_three_int8 int32_three_int8 two_int64_two_int16"

failures=()
for name in $judged $listed; do
  line=$(grep "^RATE $name: " run.log || true)
  figures=$(echo "$line" | sed -n 's/.*: \([0-9]*\) rows, [0-9]* key beats, not nullable \([0-9]*\) cycles, nullable \([0-9]*\) cycles, lost \(-\?[0-9]*\)$/\1 \2 \3 \4/p')
  if [ -z "$figures" ] || [ "$(echo "$line" | wc -l)" -ne 1 ]; then
    echo "$name: no readable figure line"
    failures+=("$name has no readable figure line")
    continue
  fi
  read -r rows plain nullable lost <<< "$figures"
  if [ "$lost" -ne $((nullable - plain)) ]; then
    echo "$name: $rows rows, not nullable $plain cycles, nullable $nullable cycles, lost $lost does not match"
    failures+=("$name has an inconsistent figure line")
    continue
  fi
  case " $listed " in
    *" $name "*)
      echo "NOTE $name: $rows rows, not nullable $plain cycles, nullable $nullable cycles, lost $lost (listed, not judged)"
      ;;
    *)
      echo "$name: $rows rows, not nullable $plain cycles, nullable $nullable cycles, lost $lost (at most $limit)"
      if [ "$lost" -gt "$limit" ]; then
        failures+=("$name lost $lost cycles (at most $limit)")
      fi
      ;;
  esac
done
if grep -q '^BENCH FAIL' run.log; then
  failures+=("$(grep '^BENCH FAIL' run.log)")
fi
if [ ${#failures[@]} -gt 0 ]; then
  message=$(printf '%s, ' "${failures[@]}")
  echo "RATE CASE FAIL: ${message%, }, log in $work/run.log"
  exit 1
fi
echo "RATE CASE PASS: validity beats cost at most $limit cycles in every judged configuration"
