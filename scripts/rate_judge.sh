#!/usr/bin/env bash
# Judges the figure lines of a rate_validity run: a nullable batch may lose at most the cycles allowed
# for the batch start against the same rows with no column nullable. A configuration over that is a
# listed miss only while the pending row ROW_KEY names it with a loss at least as large; a listed
# configuration that meets the allowance, or a figure that is worse than its entry, fails.
# CONFIGURATIONS_FILE names the run's configurations, one a line.
# Usage: scripts/rate_judge.sh RUN_LOG PENDING_FILE CONFIGURATIONS_FILE ROW_KEY
set -euo pipefail
log=$1
pending_file=$2
configurations_file=$3
row_key=$4
limit=8

configurations=$(grep -v '^[[:space:]]*$' "$configurations_file" 2> /dev/null || true)
if [ -z "$configurations" ]; then
  echo "RATE CASE FAIL: no configuration list in $configurations_file"
  exit 1
fi
if [ ! -f "$log" ]; then
  echo "RATE CASE FAIL: no run log $log"
  exit 1
fi
row=""
if [ -f "$pending_file" ]; then
  row=$(grep "^$row_key[[:space:]]" "$pending_file" || true)
fi

# entries of the pending row, as "name lost N"
declare -A listed=()
while read -r name count; do
  [ -n "$name" ] && listed[$name]=$count
done < <(echo "$row" | grep -o '[a-z0-9_]* lost -\?[0-9]*' | sed 's/ lost / /' || true)
if [ -n "$row" ] && [ ${#listed[@]} -eq 0 ]; then
  echo "RATE CASE FAIL: the pending row $row_key names no configuration as 'NAME lost N'"
  exit 1
fi

failures=()
open=0
for name in $configurations; do
  line=$(grep "^RATE $name: " "$log" || true)
  figures=$(echo "$line" | sed -n 's/.*: \([0-9]*\) rows, [0-9]* key beats, not nullable \([0-9]*\) cycles, nullable \([0-9]*\) cycles, lost \(-\?[0-9]*\)$/\1 \2 \3 \4/p')
  if [ -z "$figures" ] || [ "$(echo "$line" | wc -l)" -ne 1 ]; then
    echo "FAIL $name: no readable figure line"
    failures+=("$name has no readable figure line")
    continue
  fi
  read -r rows plain nullable lost <<< "$figures"
  if [ "$lost" -ne $((nullable - plain)) ]; then
    echo "FAIL $name: $rows rows, not nullable $plain cycles, nullable $nullable cycles, lost $lost does not match"
    failures+=("$name has an inconsistent figure line")
    continue
  fi
  text="$rows rows, not nullable $plain cycles, nullable $nullable cycles, lost $lost"
  if [ "$lost" -le "$limit" ]; then
    if [ -n "${listed[$name]:-}" ]; then
      echo "FAIL $name: $text (at most $limit), so its entry in the pending row must go"
      failures+=("$name meets the allowance and is still listed")
    else
      echo "PASS $name: $text (at most $limit)"
    fi
  elif [ -z "${listed[$name]:-}" ]; then
    echo "FAIL $name: $text (at most $limit)"
    failures+=("$name lost $lost cycles (at most $limit)")
  elif [ "$lost" -gt "${listed[$name]}" ]; then
    echo "FAIL $name: $text, worse than its pending entry of ${listed[$name]}"
    failures+=("$name lost $lost cycles, more than its pending entry of ${listed[$name]}")
  else
    echo "OPEN $name: $text (at most $limit), within its pending entry of ${listed[$name]}"
    open=$((open + 1))
  fi
  unset "listed[$name]"
done
for name in "${!listed[@]}"; do
  echo "FAIL $name: the pending row names a configuration that the run does not have"
  failures+=("the pending row names $name")
done
if grep -q '^BENCH FAIL' "$log"; then
  failures+=("$(grep '^BENCH FAIL' "$log")")
fi
if [ ${#failures[@]} -gt 0 ]; then
  message=$(printf '%s, ' "${failures[@]}")
  echo "RATE CASE FAIL: ${message%, }, log in $log"
  exit 1
fi
if [ "$open" -gt 0 ]; then
  echo "RATE CASE OPEN: $open configurations lose more than $limit cycles, each within its entry in the pending row $row_key"
  exit 0
fi
echo "RATE CASE PASS: validity beats cost at most $limit cycles in every configuration"
