#!/bin/bash
# Log excerpts of one built level for tools/logs: LEVEL BUILD_FOLDER
# Writes the tools' own summary lines of each stage, at most 40 a stage, so that a new run can be compared
# with the last one.

set -euo pipefail
level=$1
build=$2

# Print one stage's lines from its log, under a heading
excerpt() {
  local stage=$1 log=$2 pattern=$3
  if [ ! -s "$build/$log" ]; then
    echo "log excerpts: $build/$log is missing" >&2
    exit 1
  fi
  echo "# $level: $stage"
  grep -E "$pattern" "$build/$log" | grep -v 'STA-1212' | head -n 40 || true
  echo
}

excerpt synthesis synth.log '^\[(PROOF-001|FLOW-040|FLOW-046)\]'
excerpt floorplan floorplan.log '^(floorplan|scan):|TAP-000[45]'
excerpt placement place.log '^(place|scan|spares):|GPL-0106|^Design area|^worst slack|^tns'
excerpt "clock tree" cts.log '^clock:|CTS-09(01|11)|RSZ-0032|^worst slack'
excerpt "global route" groute.log '^route:|^Total |GRT-9011|RSZ-00(32|98)'
excerpt "detailed route" route.log '^route:|DRT-0199.*Number of violations'
excerpt eco eco.log '^eco:'
excerpt final final.log '^(final|Design area)'
echo "log excerpts: $level from $build" >&2
