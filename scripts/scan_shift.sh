#!/bin/bash
# Scan shift simulation of a stitched ace netlist, one PASS or FAIL per chain
set -u

if [ $# -ne 1 ]; then
  echo "usage: scripts/scan_shift.sh NETLIST" >&2
  exit 2
fi
if [ ! -s "$1" ]; then
  echo "scan_shift: no netlist at $1" >&2
  exit 2
fi
netlist=$(realpath "$1")
# The cell and SRAM models are read without supply pins.
if grep -q -m 1 "\.VPWR(" "$netlist"; then
  echo "scan_shift: $1 has supply pins, write it without -include_pwr_gnd" >&2
  exit 2
fi
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
if [ ! -f "$cells/sky130_fd_sc_hd.v" ]; then
  echo "scan_shift: no cell models at $cells" >&2
  exit 2
fi
cd "$(dirname "$0")/.."
# The build folder is kept, so Verilator rebuilds only when a source has changed.
work=$(realpath -m "${SCAN_SHIFT_BUILD:-build/checks/scan_shift}")
mkdir -p "$work"
start=$(date +%s)

# chains from the netlist
python3 scripts/scan_chains.py "$netlist" > "$work/chains.txt" || exit 2
# Each chain shifts at the length it should have, so that a chain that lost or
# gained flops fails in simulation too. A broken chain has no traced parity
# and shifts as a plain one.
plusargs=()
while read -r word chain first second _; do
  if [ "$word" = expect ]; then
    plusargs+=("+length$chain=$first")
  elif [ "$word" = chain ] && [ "$first" != broken ]; then
    plusargs+=("+parity$chain=$second")
  fi
done < "$work/chains.txt"

# build
sources=("$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"
  tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
  "$netlist" scripts/scan_shift_tb.sv)
simulator=${SCAN_SHIFT_SIMULATOR:-verilator}
# The flops get one unit of clock-to-output delay. With zero delay a flop
# behind a clock gate or a clock buffer can see its neighbour's new value on
# the same edge.
case $simulator in
  verilator)
    # We compile the C++ without optimization. On the placed block that takes
    # the build from 21 to 4 minutes, and the shift from 3 to 9 seconds.
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" -DFUNCTIONAL '-DUNIT_DELAY=#1' \
      --top-module scan_shift_tb -Mdir "$work/obj" "${sources[@]}" > "$work/build.log" 2>&1
    status=$?
    run=("$work/obj/Vscan_shift_tb")
    ;;
  icarus)
    iverilog -g2012 -DFUNCTIONAL '-DUNIT_DELAY=#1' -s scan_shift_tb -o "$work/scan_shift.vvp" \
      "${sources[@]}" > "$work/build.log" 2>&1
    status=$?
    run=(vvp -n "$work/scan_shift.vvp")
    ;;
  *)
    echo "scan_shift: unknown simulator $simulator" >&2
    exit 2
    ;;
esac
if [ $status -ne 0 ]; then
  grep -m 5 -i -E "%Error|error" "$work/build.log"
  echo "scan_shift: $simulator build failed, see $work/build.log" >&2
  exit 2
fi
built=$(date +%s)

# shift
timeout 3600 "${run[@]}" "${plusargs[@]}" > "$work/sim.log" 2>&1
if [ $? -ne 0 ] || ! grep -q "^shift cycles" "$work/sim.log"; then
  tail -5 "$work/sim.log"
  echo "scan_shift: simulation failed, see $work/sim.log" >&2
  exit 2
fi
finished=$(date +%s)

# verdict per chain
passed=0
failed=0
for chain in 0 1 2 3 4 5 6 7; do
  domain=clk
  if [ "$chain" = 7 ]; then
    domain=axil_clk
  fi
  traced=$(grep "^chain $chain " "$work/chains.txt")
  expected=$(awk -v chain="$chain" '$1 == "expect" && $2 == chain {print $3}' "$work/chains.txt")
  result=$(grep "^chain $chain length" "$work/sim.log")
  read -r _ _ length parity clock <<< "$traced"
  read -r _ _ _ _ _ compared _ mismatches _ first <<< "$result"
  problems=()
  if [ -z "$traced" ]; then
    problems+=("not traced")
  elif [ "$length" = broken ]; then
    problems+=("${traced#chain $chain broken }")
    length=-
  else
    if [ "$length" != "$expected" ]; then
      problems+=("traced $length flops")
    fi
    if [ "$clock" != "$domain" ]; then
      problems+=("clocked by $clock, not $domain")
    fi
  fi
  if [ -z "$expected" ] || [ "$expected" -le 0 ]; then
    problems+=("no flops expected")
  fi
  if [ -z "$result" ]; then
    problems+=("no result")
  elif [ "$mismatches" != 0 ]; then
    problems+=("$mismatches of $compared bits wrong, first after shift $first")
  elif [ "$compared" -le "${expected:-0}" ]; then
    problems+=("only $compared bits compared")
  fi
  if [ ${#problems[@]} -eq 0 ]; then
    verdict="PASS ($compared bits)"
    passed=$((passed + 1))
  else
    detail=$(printf "; %s" "${problems[@]}")
    verdict="FAIL (${detail#; })"
    failed=$((failed + 1))
  fi
  inverted=""
  if [ "$parity" = 1 ]; then
    inverted=", inverting"
  fi
  printf "chain %d  length %-6s of %-6s %-9s %s%s\n" "$chain" "$length" "${expected:--}" "$domain" "$verdict" "$inverted"
done

# Every scan flop must take its clock from one of the two ports.
read -r _ core register other <<< "$(grep "^domains " "$work/chains.txt")"
if [ -z "$other" ] || [ "$other" != 0 ]; then
  echo "scan flops clocked from neither port: ${other:-unknown}, FAIL"
  failed=$((failed + 1))
else
  echo "scan flops by clock: $core clk, $register axil_clk"
  passed=$((passed + 1))
fi

# Every flop of the netlist must sit on a chain.
total=$(awk '$1 == "flops" {print $2}' "$work/chains.txt")
outside=$(awk '$1 == "outside" {print $2}' "$work/chains.txt")
if [ -z "$outside" ] || [ "$outside" != 0 ]; then
  echo "flops on no chain: ${outside:-unknown} of ${total:-unknown}, FAIL"
  failed=$((failed + 1))
else
  echo "flops on no chain: 0 of $total"
  passed=$((passed + 1))
fi

echo "$simulator build $((built - start)) s, shift $((finished - built)) s, $(awk '/^shift cycles/ {print $3}' "$work/sim.log") cycles"
echo "scan shift: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
