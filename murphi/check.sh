#!/usr/bin/env bash
# Murphi model run
set -euo pipefail

model=$1
name=$2
shift 2
expect=pass
if [[ ${1:-} == expect-error ]]; then
  expect=error
  shift
fi

build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$build"

# Override constants of the model text
cp "$model" "$build/$name.m"
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $key: " "$model" || { echo "FAIL $name: no constant $key in $model"; exit 1; }
  sed -i "s/^  $key: .*;/  $key: $value;/" "$build/$name.m"
done

# Generate and compile the verifier
echo "model $name: generating verifier"
rumur --quiet --threads "$threads" --output "$build/$name.c" "$build/$name.m"
cc -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# Run it under the time limit
echo "model $name: checking (limit ${limit} s)"
start=$(date +%s)
set +e
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | awk '{print $1}' | tail -1 || true)
failure=$(awk '/error trace for the error/ {found = 1; next} found && NF {sub(/^[ \t]+/, ""); sub(/[^ ]*\.m:[0-9.-]+: /, ""); print; exit}' "$build/$name.log")

if [[ $status -eq 124 ]]; then
  echo "FAIL $name: time limit of ${limit} s reached"
  exit 1
fi
if [[ $expect == pass ]]; then
  if [[ $status -ne 0 || -z $states ]] || ! grep -q 'No error found' "$build/$name.log"; then
    echo "FAIL $name: exit $status ${failure:-no summary in $build/$name.log}"
    exit 1
  fi
  echo "PASS $name: $states states in $seconds s"
else
  if [[ $status -eq 0 || -z $failure ]]; then
    echo "FAIL $name: expected a counterexample, exit $status"
    exit 1
  fi
  echo "PASS $name: counterexample in $seconds s ($failure)"
fi
