# Bosna-ACE flow, by stage

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
# Detailed routing is most of the run, so it gets more threads. Results repeat
# only at the same counts, which are part of each stage's stamp.
ROUTE_CORES ?= 8
CLIP_LANES ?= 2
DESIGN_JSON ?= design.json
BUILD ?= build/flow
SIGNOFF_OUT ?= build/signoff

# base revision; the reports add the B stepping's 12.121 ns
PERIOD := 12.594
REPORT_PERIODS := 12.594 12.121

ROOT := $(CURDIR)
OUT := $(abspath $(BUILD))
VIEWS := $(OUT)/views
RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
KIT_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
# The build folder outlives checkouts, so each stage depends on a stamp of
# its inputs' hashes, which flow/stamp.sh rewrites only when they change.
STAMP := flow/stamp.sh
COMMON := flow/common.tcl flow/settings.tcl constraints/func.sdc $(OUT)/views/done

.PHONY: all sram-views synth floorplan pdn scan global_place stitch detail_place place cts global_route \
        detail_route tree_trim route_repair final picture reports congestion signoff signoff-base signoff-b ci \
        ci-bench ci-flow ci-early ci-floorplan signoff-early clean FORCE
.DEFAULT_GOAL := all
FORCE:

all: reports

# run-time SRAM views
$(OUT)/stamps/views.sha: FORCE
	@$(STAMP) $@ flow/views.sh $(foreach s,$(SRAMS),$(KIT_SRAM)/lef/$(s).lef $(KIT_SRAM)/lib/$(s)_TT_1p8V_25C.lib)

$(OUT)/views/done: $(OUT)/stamps/views.sha
	flow/views.sh $(VIEWS)
	cd $(VIEWS) && sha256sum *.lef *.lib > $@

sram-views: $(OUT)/views/done

# synthesis in OpenROAD-flow-scripts
ORFS_RESULTS := $(OUT)/orfs/results/sky130hd/ace/base

$(OUT)/stamps/synth.sha: $(OUT)/views/done FORCE
	@$(STAMP) $@ $(DESIGN_JSON) $(RTL) flow/config.mk flow/keep_units.tcl flow/unit_cells.py \
	  $(OUT)/views/done -- CLIP_LANES=$(CLIP_LANES) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME)

$(OUT)/synth/ace.v: $(OUT)/stamps/synth.sha
	rm -rf $(OUT)/orfs
	mkdir -p $(OUT)/synth $(OUT)/reports
	env -u MAKEFLAGS -u MAKELEVEL TMPDIR=/tmp PERIOD=$(PERIOD) \
	  make --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(OUT)/orfs NUM_CORES=$(NUM_CORES) \
	  VERILOG_FILES="$(abspath $(RTL))" SDC_FILE=$(ROOT)/constraints/func.sdc \
	  CLIP_LANES=$(CLIP_LANES) VIEWS=$(VIEWS) $(ORFS_RESULTS)/1_2_yosys.v
	python3 flow/unit_cells.py $(ORFS_RESULTS)/1_2_yosys.v \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	  > $(OUT)/reports/synth_units.txt
	cat $(OUT)/reports/synth_units.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

synth: $(OUT)/synth/ace.v

# Own stages in openroad. Each reads the previous database and writes its own.
# $(call stage,NAME,SCRIPT INPUTS): stamp and database of one stage
define stage
$(OUT)/stamps/$(1).sha: $(2) FORCE
	@$$(STAMP) $$@ flow/$(1).tcl $(COMMON) $(2) $(3) -- PERIOD=$(PERIOD) NUM_CORES=$(or $(4),$(NUM_CORES))

$(OUT)/$(1).odb: $(OUT)/stamps/$(1).sha
	mkdir -p $(OUT)/logs $(OUT)/reports
	env BUILD=$(OUT) VIEWS=$(VIEWS) PERIOD=$(PERIOD) STAGE_IN=$(2) STAGE_OUT=$$@ \
	  openroad -exit -no_init -no_splash -threads $(or $(4),$(NUM_CORES)) flow/$(1).tcl \
	  2>&1 | tee $(OUT)/logs/$(1).log > /dev/null \
	  || { tail -30 $(OUT)/logs/$(1).log; exit 1; }
	test -f $$@
endef

$(eval $(call stage,floorplan,$(OUT)/synth/ace.v))
$(eval $(call stage,pdn,$(OUT)/floorplan.odb))
$(eval $(call stage,scan,$(OUT)/pdn.odb))
$(eval $(call stage,global_place,$(OUT)/scan.odb))
$(eval $(call stage,stitch,$(OUT)/global_place.odb))
$(eval $(call stage,detail_place,$(OUT)/stitch.odb))
$(eval $(call stage,repair,$(OUT)/detail_place.odb,flow/sram_drivers.tcl flow/sram_slew.tcl))
$(eval $(call stage,cts,$(OUT)/repair.odb))
$(eval $(call stage,global_route,$(OUT)/cts.odb))
$(eval $(call stage,detail_route,$(OUT)/global_route.odb,,$(ROUTE_CORES)))

KIT_RCX := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

# tree trim: the core_clk tree's inverters resized on the routed block's own extraction
$(eval $(call stage,tree_trim,$(OUT)/detail_route.odb,flow/extract.tcl $(KIT_RCX).max.calibre,$(ROUTE_CORES)))

# extraction of the routed wires, one OpenROAD session a corner
EXTRACT := $(OUT)/extract

# $(call extract,CORNER,RULES)
define extract
$(OUT)/stamps/extract_$(1).sha: $(OUT)/tree_trim.odb FORCE
	@$$(STAMP) $$@ flow/extract.tcl $(COMMON) $(OUT)/tree_trim.odb $(KIT_RCX).$(2).calibre -- NUM_CORES=$(NUM_CORES)

$(EXTRACT)/$(1).spef: $(OUT)/stamps/extract_$(1).sha
	mkdir -p $(OUT)/logs
	env BUILD=$(OUT) VIEWS=$(VIEWS) PERIOD=$(PERIOD) STAGE_IN=$(OUT)/tree_trim.odb STAGE_OUT=$$@ \
	  RCX_RULES=$(KIT_RCX).$(2).calibre \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/extract.tcl \
	  2>&1 | tee $(OUT)/logs/extract_$(1).log > /dev/null \
	  || { tail -30 $(OUT)/logs/extract_$(1).log; exit 1; }
	test -s $$@
endef

$(eval $(call extract,slow,max))
$(eval $(call extract,fast,min))

# route repair: one repair round on the routed base and its extraction
$(OUT)/stamps/route_repair.sha: $(OUT)/tree_trim.odb $(EXTRACT)/slow.spef $(EXTRACT)/fast.spef FORCE
	@$(STAMP) $@ flow/route_repair.tcl flow/route_edit.tcl flow/slew_fix.tcl flow/sram_slew.tcl flow/extract.tcl $(COMMON) $(OUT)/tree_trim.odb \
	  $(EXTRACT)/slow.spef $(EXTRACT)/fast.spef -- PERIOD=$(PERIOD) NUM_CORES=$(ROUTE_CORES)

$(OUT)/route_repair.odb: $(OUT)/stamps/route_repair.sha
	mkdir -p $(OUT)/logs $(OUT)/reports
	env BUILD=$(OUT) VIEWS=$(VIEWS) PERIOD=$(PERIOD) STAGE_IN=$(OUT)/tree_trim.odb STAGE_OUT=$@ \
	  SPEF_SLOW=$(EXTRACT)/slow.spef SPEF_FAST=$(EXTRACT)/fast.spef \
	  openroad -exit -no_init -no_splash -threads $(ROUTE_CORES) flow/route_repair.tcl \
	  2>&1 | tee $(OUT)/logs/route_repair.log > /dev/null \
	  || { tail -30 $(OUT)/logs/route_repair.log; exit 1; }
	test -f $@

route_repair: $(OUT)/route_repair.odb

# final database, DEF, netlist and GDS, where the sign-off configuration reads them
FINAL := $(OUT)/final

$(OUT)/stamps/final.sha: $(OUT)/route_repair.odb FORCE
	@$(STAMP) $@ flow/final.tcl flow/gds.sh $(COMMON) $(OUT)/route_repair.odb

$(FINAL)/ace.gds: $(OUT)/stamps/final.sha
	mkdir -p $(FINAL) $(OUT)/logs
	env BUILD=$(OUT) VIEWS=$(VIEWS) PERIOD=$(PERIOD) STAGE_IN=$(OUT)/route_repair.odb STAGE_OUT=$(FINAL)/ace.odb \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/final.tcl \
	  2>&1 | tee $(OUT)/logs/final.log > /dev/null \
	  || { tail -30 $(OUT)/logs/final.log; exit 1; }
	env VIEWS=$(VIEWS) flow/gds.sh $(FINAL) > $(OUT)/logs/gds.log 2>&1 \
	  || { tail -30 $(OUT)/logs/gds.log; exit 1; }

final: $(FINAL)/ace.gds

# picture of the final layout, for the run records
picture: $(FINAL)/ace.gds
	env STAGE_IN=$(FINAL)/ace.odb PICTURE=$(OUT)/reports/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/picture.tcl > $(OUT)/logs/picture.log 2>&1 \
	  || { tail -30 $(OUT)/logs/picture.log; exit 1; }

floorplan: $(OUT)/floorplan.odb
pdn: $(OUT)/pdn.odb
scan: $(OUT)/scan.odb
global_place: $(OUT)/global_place.odb
stitch: $(OUT)/stitch.odb
detail_place: $(OUT)/detail_place.odb
place: $(OUT)/repair.odb
cts: $(OUT)/cts.odb
global_route: $(OUT)/global_route.odb
detail_route: $(OUT)/detail_route.odb
tree_trim: $(OUT)/tree_trim.odb

# reports after placement
$(OUT)/stamps/reports.sha: $(OUT)/repair.odb FORCE
	@$(STAMP) $@ flow/reports.tcl $(COMMON) $(OUT)/repair.odb -- REPORT_PERIODS=$(REPORT_PERIODS)

$(OUT)/reports/placed.txt: $(OUT)/stamps/reports.sha
	mkdir -p $(OUT)/logs $(OUT)/reports
	env BUILD=$(OUT) VIEWS=$(VIEWS) PERIOD=$(PERIOD) STAGE_IN=$(OUT)/repair.odb \
	  REPORT_PERIODS="$(REPORT_PERIODS)" QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/reports.tcl \
	  2>&1 | tee $(OUT)/logs/reports.log > /dev/null \
	  || { tail -30 $(OUT)/logs/reports.log; exit 1; }
	cat $@

reports: $(OUT)/reports/placed.txt

# global route of the placed database, to judge congestion
congestion: $(OUT)/repair.odb
	env BUILD=$(OUT) VIEWS=$(VIEWS) PERIOD=$(PERIOD) STAGE_IN=$(OUT)/repair.odb \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/congestion.tcl \
	  > $(OUT)/logs/congestion.log 2>&1
	grep -i -E "overflow|GRT-01" $(OUT)/logs/congestion.log | tail -20

# continuous integration: the bench, the flow through placement, the early
# sign-off of the placed database and the floorplan check
# The bench group builds the bench three times (runs, coverage and mutants)
# and then runs each mutant on one core, so it gets the cores that the flow
# leaves free. The flow keeps NUM_CORES, which is part of each stage's stamp.
BENCH_CORES ?= $(NUM_CORES)

ci: ci-bench ci-early ci-floorplan

ci-bench:
	signoff run signoff/ace.toml -j $(BENCH_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-bench

ci-flow: $(OUT)/detail_place.odb

ci-early: ci-flow
	signoff run signoff/ace.toml -j $(NUM_CORES) --early $(OUT)/detail_place.odb --out $(SIGNOFF_OUT)/ci-early

ci-floorplan: ci-flow
	env BUILD=$(OUT) PLACED=$(OUT)/detail_place.odb openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
	  scripts/check_floorplan.tcl

signoff-early: $(OUT)/synth/ace.v
	signoff run signoff/ace.toml -j $(NUM_CORES) --early $(OUT)/synth/ace.v --out $(SIGNOFF_OUT)/early-synth

# Sign-off of the final block: every check of the sign-off configuration in
# both modes, then the project's own checks, the hand-off views, and the B
# stepping's ECO with its own sign-off and views. Each step runs even when one
# before it fails; each failure is listed in the failed file, and the target
# fails at the end if any did. The steps that call make stand on lines of
# their own, since make -n runs such lines.
FAILED := $(SIGNOFF_OUT)/failed

# SIGNOFF_RECORD=--record makes the whole sign-off runs of both revisions
# write their figures to runs/signoff.csv (the release run); by default the
# record check compares the run with the committed file.
SIGNOFF_RECORD ?=

# The two whole sign-off runs take turns: in run r13, side by side at -j 8,
# they held about 45 GB between them (each run's own process 12 to 14 GB,
# with KLayout, Magic and OpenROAD beside it) and the kernel ended the B
# stepping's on a machine of 47 GB. The ECO round, the own checks and the
# views still run beside the other revision's sign-off.
WHOLE_SIGNOFF = flock $(abspath $(SIGNOFF_OUT))/whole-signoff.lock

# Both revisions: the base checks, and the ECO with its own checks. With
# make -j2 they run side by side once the base is final; the ECO extracts its
# own parasitics, so it does not wait for the base sign-off.
signoff: signoff-base signoff-b
	@cat $(SIGNOFF_OUT)/failed-base $(SIGNOFF_OUT)/failed-b > $(FAILED)
	@if [ -s $(FAILED) ]; then echo "failed: $$(tr '\n' ' ' < $(FAILED))"; exit 1; fi

signoff-base: $(FINAL)/ace.gds
	mkdir -p $(SIGNOFF_OUT)
	: > $(SIGNOFF_OUT)/failed-base
	$(WHOLE_SIGNOFF) signoff run signoff/ace.toml -j $(NUM_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/ace \
	  || echo ace >> $(SIGNOFF_OUT)/failed-base
	signoff run signoff/ace.toml -j $(NUM_CORES) -D period=12.121 --only parasitics,slack \
	  --out $(SIGNOFF_OUT)/ace-12.121 || echo ace-12.121 >> $(SIGNOFF_OUT)/failed-base
	NUM_CORES=$(NUM_CORES) VIEWS=$(VIEWS) scripts/clock_tree.sh || echo clock_tree >> $(SIGNOFF_OUT)/failed-base
	scripts/scan_shift.sh $(FINAL)/ace.v || echo scan_shift >> $(SIGNOFF_OUT)/failed-base
	scripts/xcheck.sh $(OUT)/synth/ace.v || echo xcheck_synth >> $(SIGNOFF_OUT)/failed-base
	scripts/xcheck.sh $(FINAL)/ace.v || echo xcheck_final >> $(SIGNOFF_OUT)/failed-base
	env BUILD=$(OUT) PLACED=$(FINAL)/ace.odb openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
	  scripts/check_floorplan.tcl || echo check_floorplan >> $(SIGNOFF_OUT)/failed-base
	$(MAKE) --no-print-directory views HANDOFF_PARASITICS=$(abspath $(SIGNOFF_OUT))/ace/parasitics \
	  || echo views >> $(SIGNOFF_OUT)/failed-base

signoff-b: $(FINAL)/ace.gds
	mkdir -p $(SIGNOFF_OUT)
	: > $(SIGNOFF_OUT)/failed-b
	$(MAKE) --no-print-directory signoff-eco || echo signoff-eco >> $(SIGNOFF_OUT)/failed-b
	env NUM_CORES=$(NUM_CORES) VIEWS=$(VIEWS) PERIOD=12.121 CLOCK_TREE_DB=$(ECO)/ace.odb \
	  CLOCK_TREE_REPORT=$(ECO)/reports/clock_tree.txt scripts/clock_tree.sh || echo clock_tree-b >> $(SIGNOFF_OUT)/failed-b
	env SCAN_SHIFT_BUILD=$(ECO)/checks/scan_shift scripts/scan_shift.sh $(ECO)/ace.v || echo scan_shift-b >> $(SIGNOFF_OUT)/failed-b
	env XCHECK_BUILD=$(ECO)/checks/xcheck scripts/xcheck.sh $(ECO)/ace.v || echo xcheck-b >> $(SIGNOFF_OUT)/failed-b
	env BUILD=$(ECO) PLACED=$(ECO)/ace.odb openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
	  scripts/check_floorplan.tcl || echo check_floorplan-b >> $(SIGNOFF_OUT)/failed-b
	$(MAKE) --no-print-directory views REVISION=b HANDOFF_FINAL=$(ECO) HANDOFF_PERIOD=12.121 \
	  HANDOFF_PARASITICS=$(abspath $(SIGNOFF_OUT))/ace-eco/parasitics \
	  || echo views-b >> $(SIGNOFF_OUT)/failed-b

clean:
	rm -rf $(OUT)

include flow/handoff.mk
include eco/eco.mk
