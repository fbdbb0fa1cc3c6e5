#!/usr/bin/env bash
#------------------------------------------------------------------------------
# run.sh  Build and check the Murphi protocol models
#------------------------------------------------------------------------------
#
# run.sh                 check every configuration
# run.sh NAME...         check the named configurations
# run.sh --bug FAULT     check a model with tests/faults/murphi/FAULT.patch
# run.sh --faults        every fault patch must be caught with its error

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
build=$root/build/murphi
faults=$root/tests/faults/murphi
limit=300
threads=2

#------------------------------------------------------------------------------
# Configurations
#------------------------------------------------------------------------------

# Lone resets are checked at SKID_DEPTH 2 only, because their out-of-protocol
# states make the design depths run past the time limit.
configurations=(
  "ring_link             ring_link"
  "ring_link_depth4      ring_link      SKID_DEPTH=4 LONE_RESETS=false"
  "ring_link_depth5      ring_link      SKID_DEPTH=5 LONE_RESETS=false"
  "ring_link_depth6      ring_link      SKID_DEPTH=6 LONE_RESETS=false"
  "bank_pipeline         bank_pipeline"
  "bank_pipeline_depth1  bank_pipeline  FORWARD_DEPTH=1 DOWNSTREAM_DEPTH=1"
)

fail() {
  echo "run.sh: $*" >&2
  exit 2
}

command -v rumur >/dev/null || fail "rumur not found (apt-get install rumur)"
command -v cc >/dev/null || fail "cc not found"
command -v patch >/dev/null || fail "patch not found"

#------------------------------------------------------------------------------
# One verifier run
#------------------------------------------------------------------------------

# check NAME SOURCE [CONSTANT=VALUE...]; sets result and message
check() {
  local name=$1 source=$2
  shift 2
  local directory=$build/$name
  local model=$directory/$name.m
  rm -rf "$directory"
  mkdir -p "$directory"
  cp "$source" "$model"

  local setting constant value
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    grep -q "^  $constant *: [^;]*;" "$model" || fail "$name: no constant $constant"
    sed -i "s/^\(  $constant *: \)[^;]*;/\1$value;/" "$model"
    grep -q "^  $constant *: $value;" "$model" || fail "$name: $constant not set"
  done

  # Completion is final in the pipeline model, so its deadlock check is the
  # liveness property rather than the stuttering test.
  local options=(--threads "$threads")
  case $(basename "$source") in
    bank_pipeline.m) options+=(--deadlock-detection off) ;;
  esac

  rumur "${options[@]}" --output "$directory/$name.c" "$model" \
    > "$directory/rumur.log" 2>&1 || fail "$name: rumur failed, see $directory/rumur.log"
  cc -O2 -mcx16 -o "$directory/$name" "$directory/$name.c" -lpthread \
    > "$directory/cc.log" 2>&1 || fail "$name: cc failed, see $directory/cc.log"

  local start status=0
  start=$(date +%s)
  timeout "$limit" "$directory/$name" > "$directory/$name.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o "^[[:space:]]*[0-9]* states" "$directory/$name.log" | tail -1 | tr -dc '0-9' || true)

  if [ "$status" -eq 124 ]; then
    result=FAIL
    message="did not finish within $limit s"
  elif [ "$status" -eq 0 ] && grep -q "No error found" "$directory/$name.log"; then
    result=PASS
    message="no error"
  else
    result=FAIL
    message=$(grep -A2 -E "error trace for the error|liveness property" "$directory/$name.log" \
              | grep -v -E "^\s*$|error trace for the error" | head -1 | sed 's/^\s*//' || true)
    [ -n "$message" ] || message="verifier exit status $status"
  fi
  log=$directory/$name.log
  printf "%-32s %s %9s states %4s s  %s\n" "$name" "$result" "${states:-?}" "$seconds" "$message"
}

#------------------------------------------------------------------------------
# Fault patches
#------------------------------------------------------------------------------

# apply_fault FAULT; sets fault_model and fault_expected
apply_fault() {
  local fault=$1
  local patchfile=$faults/$fault.patch
  [ -f "$patchfile" ] || fail "no fault patch $patchfile"
  local target
  target=$(grep -m1 "^+++ " "$patchfile" | awk '{print $2}' | sed 's|^b/||')
  fault_expected=$(grep -m1 "^Expected error: " "$patchfile" | sed 's/^Expected error: //')
  [ -n "$fault_expected" ] || fail "$fault: patch names no expected error"

  local tree=$build/patched_$fault
  rm -rf "$tree"
  mkdir -p "$tree/model/murphi"
  cp "$root"/model/murphi/*.m "$tree/model/murphi/"
  patch --quiet -p1 -d "$tree" < "$patchfile" || fail "$fault: patch does not apply"
  fault_model=$tree/$target
}

run_fault() {
  local fault=$1
  apply_fault "$fault"
  check "fault_$fault" "$fault_model"
  if [ "$result" = FAIL ] && grep -qF "$fault_expected" "$log"; then
    caught=yes
  else
    caught=no
  fi
}

#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------

mkdir -p "$build"

case ${1:-} in
  --bug)
    [ $# -eq 2 ] || fail "usage: run.sh --bug FAULT"
    run_fault "$2"
    sed -n '/error trace for the error/,/End of the error trace/p' "$log"
    if [ "$caught" = yes ]; then
      echo "fault $2 caught: $fault_expected"
      exit 1
    fi
    echo "fault $2 NOT caught (expected: $fault_expected)"
    exit 0
    ;;

  --faults)
    missed=0
    for patchfile in "$faults"/*.patch; do
      fault=$(basename "$patchfile" .patch)
      run_fault "$fault"
      if [ "$caught" = no ]; then
        echo "fault $fault NOT caught (expected: $fault_expected)"
        missed=$((missed + 1))
      fi
    done
    [ "$missed" -eq 0 ] || exit 1
    echo "every fault caught"
    ;;

  *)
    failed=0
    ran=0
    for entry in "${configurations[@]}"; do
      read -r name model settings <<< "$entry"
      if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$name"; then
        continue
      fi
      # shellcheck disable=SC2086
      check "$name" "$root/model/murphi/$model.m" $settings
      ran=$((ran + 1))
      [ "$result" = PASS ] || failed=$((failed + 1))
    done
    [ "$ran" -gt 0 ] || fail "no configuration matches: $*"
    [ "$failed" -eq 0 ] || exit 1
    ;;
esac
