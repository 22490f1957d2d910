#!/bin/bash
# Elaborates ace with Verilator at CLIP_LANES 2 and 4, which must pass, and 3,
# which the engine's guard must stop. Prints one line per case and exits
# non-zero if any outcome is wrong.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 2
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
models="tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

status=0
for lanes in 2 3 4; do
  expected=pass
  if [ "$lanes" = 3 ]; then
    expected=fail
  fi

  log=$work/lanes_$lanes.log
  # Verilator reports an elaboration-time $fatal as the USERFATAL warning, so
  # we promote that one back to an error and leave the other warnings to lint.
  if verilator --lint-only -Wno-fatal -Werror-USERFATAL -DFUNCTIONAL -DUNIT_DELAY= \
       --top-module ace -GCLIP_LANES="$lanes" \
       "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" $models $files > "$log" 2>&1; then
    outcome=pass
  else
    outcome=fail
  fi

  # A failure only counts when it comes from the engine's guard
  if [ "$outcome" = fail ] && ! grep -q "ace_engine" "$log"; then
    outcome="fail (not at the guard)"
  fi

  if [ "$outcome" = "$expected" ]; then
    echo "CLIP_LANES=$lanes: $outcome, as expected"
  else
    echo "CLIP_LANES=$lanes: $outcome, expected $expected"
    grep -m 3 "%Error" "$log"
    status=1
  fi
done

exit $status
