# B stepping: timing ECO rounds on the routed base database

ECO_PERIOD := 12.121
ECO_ROUNDS ?= 1
ECO := $(abspath $(OUT)/../eco)
ECO_LAST := $(ECO)/eco_$(ECO_ROUNDS).odb

.PHONY: eco signoff-eco

# The first round reads the base's parasitics from sign-off's own extraction
# (signoff run --only parasitics, in a folder of its own), so that its slack
# is sign-off's: on r07's database the flow's OpenRCX rules read setup 0.32 ns
# better than sign-off did. That run does not wait for the whole base
# sign-off, beside which it can run. Later rounds read their own extraction.
ECO_CORES ?= $(ROUTE_CORES)
ECO_PARASITICS := $(abspath $(SIGNOFF_OUT))/ace-parasitics

$(ECO_PARASITICS)/report.json: $(FINAL)/ace.gds
	signoff run signoff/ace.toml -j $(ECO_CORES) --only parasitics --out $(ECO_PARASITICS)
	test -f $(ECO_PARASITICS)/parasitics/ss_100C_1v60.spef
	test -f $(ECO_PARASITICS)/parasitics/ff_n40C_1v95.spef

# $(call eco_round,ROUND,INPUT,TARGET,SPEF_SLOW,SPEF_FAST,STAMPED)
define eco_round
$(ECO)/stamps/eco_$(1).sha: $(3) FORCE
	@$$(STAMP) $$@ eco/eco.tcl flow/route_edit.tcl flow/slew_fix.tcl flow/sram_slew.tcl flow/extract.tcl $(COMMON) $(2) $(6) -- PERIOD=$(ECO_PERIOD) NUM_CORES=$(ECO_CORES) SPEF=$(4)

$(ECO)/eco_$(1).odb: $(ECO)/stamps/eco_$(1).sha
	mkdir -p $(ECO)/logs $(ECO)/reports
	env BUILD=$(ECO) VIEWS=$(VIEWS) PERIOD=$(ECO_PERIOD) STAGE_IN=$(2) STAGE_OUT=$$@ \
	  SPEF_SLOW=$(4) SPEF_FAST=$(5) \
	  openroad -exit -no_init -no_splash -threads $(ECO_CORES) eco/eco.tcl \
	  2>&1 | tee $(ECO)/logs/eco_$(1).log > /dev/null \
	  || { tail -30 $(ECO)/logs/eco_$(1).log; exit 1; }
	test -f $$@
endef

$(eval $(call eco_round,1,$(FINAL)/ace.odb,$(FINAL)/ace.gds $(ECO_PARASITICS)/report.json,$(ECO_PARASITICS)/parasitics/ss_100C_1v60.spef,$(ECO_PARASITICS)/parasitics/ff_n40C_1v95.spef,$(ECO_PARASITICS)/report.json))
$(foreach round,$(shell seq 2 $(ECO_ROUNDS)),$(eval $(call eco_round,$(round),$(ECO)/eco_$(shell expr $(round) - 1).odb,$(ECO)/eco_$(shell expr $(round) - 1).odb,$(ECO)/eco_$(shell expr $(round) - 1)_slow.spef,$(ECO)/eco_$(shell expr $(round) - 1)_fast.spef)))

# final database, DEF, netlist and GDS of the last round, by the flow's own final stage
$(ECO)/stamps/final.sha: $(ECO_LAST) FORCE
	@$(STAMP) $@ flow/final.tcl flow/gds.sh $(COMMON) $(ECO_LAST) -- PERIOD=$(ECO_PERIOD)

$(ECO)/ace.gds: $(ECO)/stamps/final.sha
	mkdir -p $(ECO)/logs
	env BUILD=$(ECO) VIEWS=$(VIEWS) PERIOD=$(ECO_PERIOD) STAGE_IN=$(ECO_LAST) STAGE_OUT=$(ECO)/ace.odb \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/final.tcl \
	  2>&1 | tee $(ECO)/logs/final.log > /dev/null \
	  || { tail -30 $(ECO)/logs/final.log; exit 1; }
	env VIEWS=$(VIEWS) flow/gds.sh $(ECO) > $(ECO)/logs/gds.log 2>&1 \
	  || { tail -30 $(ECO)/logs/gds.log; exit 1; }

eco: $(ECO)/ace.gds

# Sign-off of the B stepping and the share of touched cells. The share script
# also writes the frozen table's except list, which the configuration reads,
# so it runs first. Both run even when one fails.
signoff-eco: $(ECO)/ace.gds
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	env BASE_ODB=$(FINAL)/ace.odb ECO_ODB=$(ECO)/ace.odb TOUCHED=$(ECO)/touched.txt \
	  EXCEPT=$(ECO)/frozen_except.toml \
	  openroad -exit -no_init -no_splash -threads 1 scripts/eco_share.tcl \
	  2>&1 | tee $(ECO)/logs/eco_share.log || status=1; \
	$(WHOLE_SIGNOFF) signoff run signoff/ace_eco.toml -j $(NUM_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/ace-eco \
	  || status=1; \
	exit $$status
