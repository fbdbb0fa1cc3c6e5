#!/bin/bash
#------------------------------------------------------------------------------
# run_stage.sh  Runs one OpenROAD stage script, in as many sessions as it asks for
#------------------------------------------------------------------------------
# Usage: run_stage.sh LOG_DIR NAME THREADS SCRIPT
#
# detailed_route keeps the design that it read in the session's memory from one call to the next, with the wires of
# a call that stopped on an error, which are in no database. A stage whose next detailed route would not be the first
# of its session therefore saves a database and its own state (flow/guides.tcl, continue_in_new_session) and exits
# with status 75; this script then starts the same stage script again, and STAGE_SESSION tells it which session it
# is. The first session writes LOG_DIR/NAME.log and NAME.time, session N NAME.N.log and NAME.N.time. Any other
# status ends the stage with that status.
set -u
if [ $# -ne 4 ]; then
  echo "usage: run_stage.sh LOG_DIR NAME THREADS SCRIPT" >&2
  exit 2
fi
log_dir=$1
name=$2
threads=$3
script=$4
# A mend of four passes, each with up to four routes that stop on DRT-1231, needs 16 sessions.
max_sessions=${STAGE_MAX_SESSIONS:-20}
# A stage stopped between two sessions goes on when STAGE_SESSION gives the next session's number.
session=${STAGE_SESSION:-1}
while :; do
  suffix=""
  if [ "$session" -gt 1 ]; then suffix=".$session"; fi
  STAGE_SESSION=$session /usr/bin/time -f '%e s %M kB' -o "$log_dir/$name$suffix.time" \
    openroad -no_init -no_splash -threads "$threads" -log "$log_dir/$name$suffix.log" -exit "$script"
  status=$?
  if [ "$status" -ne 75 ]; then exit "$status"; fi
  session=$((session + 1))
  if [ "$session" -gt "$max_sessions" ]; then
    echo "run_stage.sh: $name asked for a session beyond the last allowed ($max_sessions)" >&2
    exit 1
  fi
  echo "run_stage.sh: $name goes on in session $session ($log_dir/$name.$session.log)"
done
