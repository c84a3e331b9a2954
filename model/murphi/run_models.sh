#!/usr/bin/env bash
# Murphi model runs
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work="$root/build/murphi"
threads=4
limit=300
bug=""
models="crr_messages crr_match_pipeline"

usage() {
  echo "usage: $0 [--bug NAME] [--model NAME]" >&2
  echo "  --bug NAME    switch on the planted bug NAME (a BUG_ constant of the model); the run must then fail" >&2
  echo "  --model NAME  run one model only (crr_messages or crr_match_pipeline)" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --bug) [ $# -ge 2 ] || usage; bug="$2"; shift 2 ;;
    --model) [ $# -ge 2 ] || usage; models="$2"; shift 2 ;;
    *) usage ;;
  esac
done

for tool in rumur cc timeout stdbuf; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (rumur is the Debian package rumur)" >&2
    exit 1
  fi
done

mkdir -p "$work"
failed=0
passed=0

for model in $models; do
  source="$here/$model.m"
  if [ ! -f "$source" ]; then
    echo "FAIL $model: no file $source"
    failed=$((failed + 1))
    continue
  fi
  name="$model${bug:+.$bug}"
  log="$work/$name.log"

  # plant the bug in a copy
  cp "$source" "$work/$name.m"
  if [ -n "$bug" ]; then
    if ! grep -q "^  $bug: false;" "$source"; then
      echo "SKIP $model: no constant $bug"
      continue
    fi
    sed -i "s/^  $bug: false;/  $bug: true;/" "$work/$name.m"
  fi

  # generate and compile the verifier
  echo "== $name: generating verifier"
  if ! rumur --threads "$threads" --deadlock-detection stuttering --colour off \
       --output "$work/$name.c" "$work/$name.m" > "$work/$name.rumur.log" 2>&1; then
    cat "$work/$name.rumur.log"
    echo "FAIL $name: rumur error"
    failed=$((failed + 1))
    continue
  fi
  echo "== $name: compiling"
  if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.cc.log" 2>&1; then
    cat "$work/$name.cc.log"
    echo "FAIL $name: compile error"
    failed=$((failed + 1))
    continue
  fi

  # check, printing progress every million states
  echo "== $name: checking on $threads threads, time-out ${limit} s"
  start=$(date +%s)
  timeout "$limit" stdbuf -oL -eL "$work/$name" 2>&1 | tee "$log" \
    | grep --line-buffered -E "thread [0-9]+: [0-9]+000000 states" | sed -u 's/^\s*/   /'
  status=${PIPESTATUS[0]}
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo "[0-9]+ states, [0-9]+ rules fired" "$log" | tail -1)

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: timed out after ${limit} s"
    failed=$((failed + 1))
  elif [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
    if [ -n "$bug" ]; then
      echo "FAIL $name: planted bug not found ($states, ${seconds} s)"
      failed=$((failed + 1))
    else
      echo "PASS $name: $states, ${seconds} s"
      passed=$((passed + 1))
    fi
  elif grep -q "error(s) found" "$log"; then
    reason=$(grep -A2 "error trace for the error" "$log" | sed -n 3p | sed 's/^\s*//')
    if [ -n "$bug" ]; then
      echo "PASS $name: planted bug found: $reason ($states, ${seconds} s)"
      passed=$((passed + 1))
    else
      echo "FAIL $name: $reason ($states, ${seconds} s), trace in $log"
      failed=$((failed + 1))
    fi
  else
    tail -5 "$log"
    echo "FAIL $name: verifier ended with status $status and no result line"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
