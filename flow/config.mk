# Bosna-ACE synthesis in OpenROAD-flow-scripts. The Makefile at the top passes
# VERILOG_FILES, CLIP_LANES, VIEWS, SDC_FILE and NUM_CORES.

export DESIGN_NAME = ace
export PLATFORM = sky130hd

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = CLIP_LANES $(CLIP_LANES)

# SRAM views, run-time copies
export ADDITIONAL_LEFS = $(VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
                         $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export ADDITIONAL_LIBS = $(VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
                         $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# corners
KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# mapping
# We keep the units below the top as modules, so that cells keep their unit's
# name, and flatten everything inside them. Kept multiplier and adder-tree
# modules blocked the constants of their callers: that doubled the area and
# left 26,000 tie cells.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000
export SYNTH_CANONICALIZE_TCL = $(dir $(DESIGN_CONFIG))keep_units.tcl
# The stock adder map and the generic ABC pass inside synth leave ripple
# adders of fa_1 cells (0.86 ns a bit at the slow corner). Without both, the
# ABC speed script still chained maj3 cells through each 30-bit sum, which
# missed the period by 3.7 ns after placement. The ABC area script maps for
# delay against the period, with buffering and sizing: on the clipper it cut
# the sum from 9.4 to 5.5 ns on the ideal clock for 30% more cells and 4% less
# area.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
# ABC times with the typical Liberty, and the slow corner is about 1.95 times
# slower, so it gets the core period divided by that. The SDC sets the period
# by variable, which the stock parser can't read.
export ABC_CLOCK_PERIOD_IN_PS = 6450

# The twiddle and square-root tables are ROMs, which map to logic.
export SYNTH_MEMORY_MAX_BITS = 32768
