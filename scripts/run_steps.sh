#!/usr/bin/env bash
# Make steps in parallel chains
#
# Usage: run_steps.sh NAME LOG_DIR ORDER -- CHAIN [CHAIN ...]
# Each chain is a quoted list of make targets, run one after another. A word @STEP waits
# until STEP of another chain has ended, and a word TARGET/VARIABLE=VALUE passes a setting.
# Once a step fails, the rest of its chain is not run and counts as failed. ORDER lists
# every step, in the order of the summary.

set -uo pipefail
name=$1
logs=$2
order=$3
shift 4
mkdir -p "$logs"
for step in $order; do
  rm -f "$logs/$step.status"
done
begin=$(date +%s)

# Run one step and leave its status and time
run_step() {
  local word=$1 step settings start status
  step=${word%%/*}
  settings=()
  if [ "$word" != "$step" ]; then
    settings=(${word#*/})
  fi
  start=$(date +%s)
  echo "$name: $step started at $((start - begin)) s"
  make --no-print-directory "$step" "${settings[@]}" > "$logs/$step.log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q 'Nothing to be done' "$logs/$step.log"; then
    status=1
  fi
  echo "$status $(( $(date +%s) - start ))" > "$logs/$step.status"
  echo "$name: $step ended with status $status after $(( $(date +%s) - start )) s"
  return $status
}

# Run one chain, waiting where it asks
run_chain() {
  local word failed=0 status
  for word in $1; do
    if [ "${word:0:1}" = @ ]; then
      while [ ! -f "$logs/${word:1}.status" ]; do
        sleep 10
      done
      read -r status _ < "$logs/${word:1}.status"
      if [ "$status" != 0 ]; then
        failed=1
      fi
      continue
    fi
    if [ $failed -ne 0 ]; then
      echo "$name: ${word%%/*} not run, since a step before it failed" > "$logs/${word%%/*}.log"
      echo "skipped 0" > "$logs/${word%%/*}.status"
      continue
    fi
    run_step "$word" || failed=1
  done
}

for chain in "$@"; do
  run_chain "$chain" &
done
wait

# Report every step in order
passed=0
failed=0
for step in $order; do
  status=missing
  seconds=0
  if [ -f "$logs/$step.status" ]; then
    read -r status seconds < "$logs/$step.status"
  fi
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    result=pass
  else
    failed=$((failed + 1))
    result=FAIL
    if [ -f "$logs/$step.log" ]; then
      tail -25 "$logs/$step.log" | sed 's/^/    /'
    fi
  fi
  if [ -f "$logs/$step.log" ]; then
    grep -h '^SIGNOFF \|^LOCK ' "$logs/$step.log" | sed 's/^/    /'
  fi
  printf '%s: %-26s %s %5d s\n' "$name" "$step" "$result" "$seconds"
done
echo "$name: $(( $(date +%s) - begin )) s in all"
echo "$passed passed, $failed failed"
test $failed -eq 0
