#!/bin/bash
#------------------------------------------------------------------------------
# test.sh  Checks scripts/run_stage.sh with a stand-in for openroad
#------------------------------------------------------------------------------
# Usage: test.sh [RUN_STAGE]   (default: scripts/run_stage.sh)
#
# The stand-in exits with the statuses listed in FAKE_EXITS, one a session, and notes each session's STAGE_SESSION
# and log name. Three cases: a stage that asks for two more sessions ends with status 0 after three; a stage whose
# second session fails ends with that session's status; and a stage that asks for more sessions than
# STAGE_MAX_SESSIONS allows fails. Exits 1 on the first case that does not come out so.
set -u
unset STAGE_SESSION
run_stage=$(realpath "${1:-scripts/run_stage.sh}")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/bin" "$work/logs"
cat > "$work/bin/openroad" <<'FAKE'
#!/bin/bash
log=""
while [ $# -gt 0 ]; do
  if [ "$1" = "-log" ]; then log=$2; shift; fi
  shift
done
echo "$STAGE_SESSION $(basename "$log")" >> "$FAKE_NOTES"
touch "$log"
read -r -a exits <<< "$FAKE_EXITS"
exit "${exits[$((STAGE_SESSION - 1))]:-0}"
FAKE
chmod +x "$work/bin/openroad"
export PATH="$work/bin:$PATH"
failed=0

# Arguments: case name, FAKE_EXITS, STAGE_MAX_SESSIONS, expected status, expected notes
check() {
  local name=$1 exits=$2 max=$3 want_status=$4 want_notes=$5
  rm -f "$work/notes" "$work/logs"/*
  FAKE_EXITS="$exits" FAKE_NOTES="$work/notes" STAGE_MAX_SESSIONS=$max \
    "$run_stage" "$work/logs" stage 1 script.tcl > "$work/out" 2>&1
  local status=$?
  local notes
  notes=$(tr '\n' ';' < "$work/notes" 2>/dev/null)
  if [ "$status" -eq "$want_status" ] && [ "$notes" = "$want_notes" ]; then
    echo "PASS $name: status $status, sessions '$notes'"
  else
    echo "FAIL $name: status $status (wanted $want_status), sessions '$notes' (wanted '$want_notes')"
    failed=1
  fi
}

check "three sessions" "75 75 0" 20 0 "1 stage.log;2 stage.2.log;3 stage.3.log;"
check "second session fails" "75 3" 20 3 "1 stage.log;2 stage.2.log;"
check "too many sessions" "75 75 0" 2 1 "1 stage.log;2 stage.2.log;"
for t in stage.time stage.2.time; do
  [ -f "$work/logs/$t" ] || { echo "FAIL no $t from the last case"; failed=1; }
done
if [ $failed -ne 0 ]; then echo "run_stage test: FAIL"; exit 1; fi
echo "run_stage test: PASS"
