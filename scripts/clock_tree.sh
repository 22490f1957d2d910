#!/bin/bash
# Clock tree check of the routed block, functional mode then shift mode
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

export PERIOD=${PERIOD:-12.594}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export VIEWS=${VIEWS:-$root/build/flow/views}
export CLOCK_TREE_REPORT=${CLOCK_TREE_REPORT:-$root/build/flow/reports/clock_tree.txt}
threads=${NUM_CORES:-4}
spef=${CLOCK_TREE_REPORT%.*}.spef
mkdir -p "$(dirname "$CLOCK_TREE_REPORT")"
rm -f "$CLOCK_TREE_REPORT" "$spef"

# A run that stops before its verdict leaves only this line in the report.
check() {
  CLOCK_TREE_MODE=$1 openroad -exit -no_init -no_splash -threads "$threads" scripts/clock_tree.tcl
  local code=$?
  if ! grep -q "^clock tree, $1 mode: " "$CLOCK_TREE_REPORT" 2>/dev/null; then
    echo "FAIL $1: openroad stopped with exit $code before a verdict" >> "$CLOCK_TREE_REPORT"
    code=1
  fi
  return "$code"
}

status=0
check func || status=1

# The shift mode reads the parasitics that the first run extracted.
if [ -z "${CLOCK_TREE_SPEF:-}" ] && [ -s "$spef" ]; then
  export CLOCK_TREE_SPEF=$spef
fi
check shift || status=1

if [ "$status" != 0 ]; then
  echo "clock tree: FAIL" >> "$CLOCK_TREE_REPORT"
  echo "clock tree check failed, see $CLOCK_TREE_REPORT"
else
  echo "clock tree: PASS" >> "$CLOCK_TREE_REPORT"
fi
exit "$status"
