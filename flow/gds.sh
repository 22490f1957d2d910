#!/bin/bash
# GDS of the final DEF: standard cells and SRAMs merged by KLayout
set -euo pipefail

final=$1
platform=$FLOW_HOME/platforms/sky130hd
kit_sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds
python=${PYTHON_EXE:-python3}

# The technology file names its LEFs relative to the DEF's folder. Written
# anywhere else, KLayout drops the signal vias with only a warning.
cp "$platform/lef/sky130_fd_sc_hd.tlef" "$final/klayout_tech.lef"
"$python" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/sky130hd.lyt" \
  --output "$final/klayout.lyt" \
  --lef-files "$final/klayout_tech.lef" "$platform/lef/sky130_fd_sc_hd_merged.lef" \
              "$VIEWS/sky130_sram_1kbyte_1rw1r_32x256_8.lef" "$VIEWS/sky130_sram_2kbyte_1rw1r_32x512_8.lef" \
  --reference-dir "$final"

klayout -zz -rd design_name=ace \
  -rd in_def="$final/ace.def" \
  -rd in_files="$(ls $platform/gds/*.gds | tr '\n' ' ') $kit_sram/sky130_sram_1kbyte_1rw1r_32x256_8.gds $kit_sram/sky130_sram_2kbyte_1rw1r_32x512_8.gds" \
  -rd seal_file="" \
  -rd out_file="$final/ace.gds" \
  -rd tech_file="$final/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$final/gds.log"

# A missing cell or a LEF path that KLayout could not follow shows only in the log.
if grep -E "ERROR|Warning|WARNING" "$final/gds.log"; then
  exit 1
fi
test -s "$final/ace.gds"
