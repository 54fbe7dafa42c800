#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh : build and check the protocol models with Rumur
# ----------------------------------------------------------------------------
#
# Fails if any model reports an error, does not finish within LIMIT
# seconds, or cannot be built.

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
build=${PROTOCOL_BUILD:-$root/build/protocol}
limit=${LIMIT:-300}
threads=4

# Tool
if ! command -v rumur >/dev/null 2>&1; then
  if [ "$(id -u)" = 0 ]; then
    apt-get update -qq && apt-get install -y -qq rumur >/dev/null
  fi
fi
if ! command -v rumur >/dev/null 2>&1; then
  echo "FAIL rumur is not installed" >&2
  exit 1
fi

mkdir -p "$build"

set_constant() {
  sed -i -E "s/^( *$2 *:) *[^;]+;/\1 $3;/" "$1"
  grep -qE "^ *$2 *: *$3;" "$1" || { echo "FAIL constant $2 not set in $1" >&2; exit 1; }
}

# One check: name, model, then NAME=VALUE constants
check() {
  local name=$1 model=$2
  shift 2
  local source=$build/$name.m
  cp "$here/$model" "$source"
  for setting in "$@"; do
    set_constant "$source" "${setting%%=*}" "${setting#*=}"
  done

  if ! rumur --threads $threads --deadlock-detection off --quiet \
       "$source" --output "$build/$name.c"; then
    echo "FAIL $name: rumur could not generate the verifier"
    failures=$((failures + 1))
    return
  fi
  if ! cc -O2 -mcx16 -pthread "$build/$name.c" -o "$build/$name"; then
    echo "FAIL $name: the verifier did not compile"
    failures=$((failures + 1))
    return
  fi

  local start=$SECONDS
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local summary
  summary=$(grep -E '^\s+[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1 | sed 's/^\s*//')

  if [ $status = 124 ]; then
    echo "FAIL $name: no result within $limit s"
    failures=$((failures + 1))
  elif [ $status != 0 ] || ! grep -q 'No error found' "$build/$name.log"; then
    local reason
    reason=$(grep -E 'failed|violated|read of undefined|out of range' \
             "$build/$name.log" | grep -v 'error trace' | head -1 | sed 's/^\s*//')
    echo "FAIL $name: $reason ($summary, wall $seconds s, trace in $build/$name.log)"
    failures=$((failures + 1))
  else
    echo "PASS $name: $summary (wall $seconds s)"
    passes=$((passes + 1))
  fi
}

passes=0
failures=0

check messages messages.m
check pipeline pipeline.m PROGRESS_CHECK=false
check pipeline_progress pipeline.m HOST_BUDGET=2

echo "$passes passed, $failures failed"
[ $failures = 0 ]
