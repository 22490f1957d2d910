# B stepping: timing ECO rounds on the routed base database

ECO_PERIOD := 12.121
ECO_ROUNDS ?= 1
ECO := $(abspath $(OUT)/../eco)
ECO_LAST := $(ECO)/eco_$(ECO_ROUNDS).odb

.PHONY: eco signoff-eco

# Each round extracts its own parasitics at both corners, from the database it
# reads, so the ECO does not wait for the base sign-off and its stamp does not
# change when that sign-off lands.
ECO_CORES ?= $(ROUTE_CORES)

# $(call eco_round,ROUND,INPUT,TARGET,SPEF_SLOW,SPEF_FAST)
define eco_round
$(ECO)/stamps/eco_$(1).sha: $(3) FORCE
	@$$(STAMP) $$@ eco/eco.tcl $(COMMON) $(2) -- PERIOD=$(ECO_PERIOD) NUM_CORES=$(ECO_CORES) SPEF=$(4)

$(ECO)/eco_$(1).odb: $(ECO)/stamps/eco_$(1).sha
	mkdir -p $(ECO)/logs $(ECO)/reports
	env BUILD=$(ECO) VIEWS=$(VIEWS) PERIOD=$(ECO_PERIOD) STAGE_IN=$(2) STAGE_OUT=$$@ \
	  SPEF_SLOW=$(4) SPEF_FAST=$(5) \
	  openroad -exit -no_init -no_splash -threads $(ECO_CORES) eco/eco.tcl \
	  2>&1 | tee $(ECO)/logs/eco_$(1).log > /dev/null \
	  || { tail -30 $(ECO)/logs/eco_$(1).log; exit 1; }
	test -f $$@
endef

$(eval $(call eco_round,1,$(FINAL)/ace.odb,$(FINAL)/ace.gds,,))
$(foreach round,$(shell seq 2 $(ECO_ROUNDS)),$(eval $(call eco_round,$(round),$(ECO)/eco_$(shell expr $(round) - 1).odb,$(ECO)/eco_$(shell expr $(round) - 1).odb,$(ECO)/eco_$(shell expr $(round) - 1).spef,$(ECO)/eco_$(shell expr $(round) - 1).spef)))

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
	status=0; \
	env BASE_ODB=$(FINAL)/ace.odb ECO_ODB=$(ECO)/ace.odb TOUCHED=$(ECO)/touched.txt \
	  EXCEPT=$(ECO)/frozen_except.toml \
	  openroad -exit -no_init -no_splash -threads 1 scripts/eco_share.tcl \
	  2>&1 | tee $(ECO)/logs/eco_share.log || status=1; \
	signoff run signoff/ace_eco.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/ace-eco || status=1; \
	exit $$status
