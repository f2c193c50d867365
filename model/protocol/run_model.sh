#!/bin/sh
# Usage: run_model.sh MODEL.m OUTPUT_DIR RUN_NAME expect=pass|error [CONSTANT=VALUE ...]
set -eu

model=$1
output=$2
name=$3
expect=${4#expect=}
shift 4

threads=${MODEL_THREADS:-2}
time_limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$output"
base=$output/$name

# Constants are overridden in a copy of the model
cp "$model" "$base.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $constant: " "$base.m" || { echo "$name: no constant $constant" >&2; exit 1; }
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$base.m"
done

rumur --quiet --threads "$threads" --output "$base.c" "$base.m"
# Never -march=native: gcc 12 miscompiles the verifiers with it on some hosts
gcc -std=c11 -O2 -mcx16 -o "$base.verifier" "$base.c" -lpthread

status=0
timeout "$time_limit" "$base.verifier" > "$base.log" 2>&1 || status=$?
explored=$(grep -A 2 "State Space Explored" "$base.log" | tail -1 | sed 's/^[[:space:]]*//')
found=$(grep -m 1 -E "Assertion failed|invariant .* failed|deadlock" "$base.log" | sed 's/^[[:space:]]*//' || true)

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, time limit of $time_limit s reached"
  exit 1
fi
case $expect in
  pass)
    if [ "$status" -eq 0 ] && grep -q "No error found" "$base.log"; then
      echo "$name: PASS, $explored"
      exit 0
    fi
    echo "$name: FAIL, ${found:-verifier exit $status}"
    exit 1
    ;;
  error)
    if [ "$status" -ne 0 ] && [ -n "$found" ]; then
      echo "$name: counterexample as expected, $found"
      exit 0
    fi
    echo "$name: FAIL, no counterexample (exit $status)"
    exit 1
    ;;
esac
echo "$name: unknown expectation $expect" >&2
exit 1
