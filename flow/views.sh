#!/bin/bash
# Run-time copies of the SRAM views, written to the folder given
set -euo pipefail

out=$1
kit=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
mkdir -p "$out"

for name in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  # The LEF has no antenna values, so the router would leave the nets into the
  # SRAM unprotected. We give each input pin a gate area and let the flow repair.
  sed -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' \
    "$kit/lef/$name.lef" > "$out/$name.lef"

  # The 0.04 ns slew limit on address and mask pins stops repair_design at the
  # slow corner, so the copy leaves it out and flow/sram_slew.tcl reads those
  # pins against it. Sign-off reads the kit's own view.
  sed -e '/max_transition *: *0\.04 *;/d' \
    "$kit/lib/${name}_TT_1p8V_25C.lib" > "$out/${name}_TT_1p8V_25C.lib"

  inputs=$(grep -c 'DIRECTION INPUT ;' "$out/$name.lef")
  antennas=$(grep -c 'ANTENNAGATEAREA' "$out/$name.lef")
  if [ "$inputs" -ne "$antennas" ] || grep -q 'max_transition *: *0\.04' "$out/${name}_TT_1p8V_25C.lib"; then
    echo "views.sh: $name copy is incomplete" >&2
    exit 1
  fi
done
