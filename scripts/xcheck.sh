#!/bin/bash
# Four-state reset check of a gate-level ace netlist in Icarus Verilog
set -u

if [ $# -ne 1 ]; then
  echo "usage: scripts/xcheck.sh NETLIST" >&2
  exit 2
fi
if [ ! -s "$1" ]; then
  echo "xcheck: no netlist at $1" >&2
  exit 2
fi
netlist=$(realpath "$1")
# The cell and SRAM models are read without supply pins.
if grep -q -m 1 "\.VPWR(" "$netlist"; then
  echo "xcheck: $1 has supply pins, write it without -include_pwr_gnd" >&2
  exit 2
fi
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
if [ ! -f "$cells/sky130_fd_sc_hd.v" ]; then
  echo "xcheck: no cell models at $cells" >&2
  exit 2
fi
cd "$(dirname "$0")/.."
work=$(realpath -m "${XCHECK_BUILD:-build/checks/xcheck}")
mkdir -p "$work"
start=$(date +%s)

# elaboration
# The flops get one unit of clock-to-output delay. With zero delay a flop
# behind a clock gate or a clock buffer can see its neighbour's new value on
# the same edge.
iverilog -g2012 -DFUNCTIONAL '-DUNIT_DELAY=#1' -s xcheck_tb -o "$work/xcheck.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  "$netlist" scripts/xcheck_tb.sv > "$work/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 5 -i "error" "$work/compile.log"
  echo "xcheck: iverilog failed, see $work/compile.log" >&2
  exit 2
fi
compiled=$(date +%s)
echo "compile $((compiled - start)) s"

# the minimum reset and a longer one, each from power-up
passed=0
failed=0
for cycles in 4 16; do
  log=$work/reset_$cycles.log
  begun=$(date +%s)
  timeout 1800 vvp -n "$work/xcheck.vvp" "+reset_cycles=$cycles" > "$log" 2>&1
  if [ $? -ne 0 ] || ! grep -q "^status handshake" "$log"; then
    tail -5 "$log"
    echo "xcheck: simulation failed, see $log" >&2
    exit 2
  fi
  echo "reset held $cycles cycles of each clock, simulated in $(( $(date +%s) - begun )) s"

  signals=0
  while read -r _ name _ checked _ unknown _ first _ now; do
    signals=$((signals + 1))
    if [ "$unknown" = 0 ] && [ "$checked" -gt 0 ]; then
      printf "  %-15s known over %4d samples, now %s  PASS\n" "$name" "$checked" "$now"
      passed=$((passed + 1))
    else
      printf "  %-15s unknown in %d of %d samples from %s, now %s  FAIL\n" "$name" "$unknown" "$checked" "$first" "$now"
      failed=$((failed + 1))
    fi
  done < <(grep "^signal " "$log")
  if [ "$signals" -ne 16 ]; then
    echo "  $signals signals reported instead of 16  FAIL"
    failed=$((failed + 1))
  fi

  read -r _ _ handshake _ data <<< "$(grep "^status handshake" "$log")"
  if [ "$handshake" = done ] && [[ "$data" =~ ^[0-9a-f]{8}$ ]]; then
    echo "  STATUS read     rdata $data  PASS"
    passed=$((passed + 1))
  else
    echo "  STATUS read     handshake $handshake, rdata $data  FAIL"
    failed=$((failed + 1))
  fi
done

echo "xcheck: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
