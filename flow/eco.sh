#!/bin/bash
# ECO stage of brx: runs flow/eco.tcl in a new OpenROAD session until its
# incremental route finds every pin's access point, at most three times.
# A session that stops with exit code 3 has added a pin without an access
# point to $FLOW_DIR/7_eco_access.txt, and the next session draws every net
# of that pin's cell anew. The file starts empty for each run of the stage.
set -u
: "${FLOW_DIR:?FLOW_DIR names no flow folder}"
access_file=$FLOW_DIR/7_eco_access.txt
rm -f "$access_file"
for session in 1 2 3; do
  openroad -no_init -exit flow/eco.tcl
  status=$?
  if [ $status -ne 3 ]; then
    exit $status
  fi
  if [ ! -s "$access_file" ]; then
    echo "eco: FAIL, session $session stopped with exit code 3 but $access_file is empty"
    exit 1
  fi
  echo "eco: session $session stopped at a pin without an access point, starting session $((session + 1))"
done
echo "eco: FAIL, three sessions stopped at pins without an access point: $(tr '\n' ' ' < "$access_file")"
exit 1
