# Hand-off views of one revision, read back by scripts/check_views.sh. The B
# stepping: make views REVISION=b HANDOFF_FINAL=build/eco/final HANDOFF_PERIOD=12.121
REVISION ?= base
HANDOFF_FINAL ?= $(FINAL)
HANDOFF_PERIOD ?= $(PERIOD)
HANDOFF_ROOT ?= $(abspath $(OUT)/../handoff)
HANDOFF := $(HANDOFF_ROOT)/$(REVISION)
# The sign-off run's parasitics folder, whose SPEF are then copied. Left
# empty, each corner is extracted afresh.
HANDOFF_PARASITICS ?=
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(HANDOFF)/ace.gds $(HANDOFF)/ace.lef $(HANDOFF)/ace.v $(HANDOFF)/ace.pg.v \
  $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/ace_$(c).lib $(HANDOFF)/ace_$(c).spef) \
  $(foreach m,$(HANDOFF_MODES),$(HANDOFF)/ace_$(m).sdc)
HANDOFF_IN := $(HANDOFF_FINAL)/ace.gds

.PHONY: handoff handoff-views views

# $(call handoff_session,NAME,SCRIPT,VARIABLES): one openroad session, with
# its log and run time in the logs folder
define handoff_session
mkdir -p $(HANDOFF)/logs
start=$$(date +%s); \
env FINAL=$(abspath $(HANDOFF_FINAL)) HANDOFF=$(HANDOFF) VIEWS=$(VIEWS) PERIOD=$(HANDOFF_PERIOD) $(3) \
  openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/$(2) > $(HANDOFF)/logs/$(1).log 2>&1 \
  || { tail -30 $(HANDOFF)/logs/$(1).log; exit 1; }; \
echo "$(1) $$(( $$(date +%s) - start )) s" >> $(HANDOFF)/logs/times.txt
endef

$(HANDOFF)/ace.gds: $(HANDOFF_IN)
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/ace.lef $(HANDOFF)/ace.v $(HANDOFF)/ace.pg.v &: $(HANDOFF_IN) flow/handoff_abstract.tcl
	$(call handoff_session,abstract,handoff_abstract.tcl)

# Copied SPEF must come from a sign-off run of this very database, which its
# report.json names among the inputs with their hashes.
$(HANDOFF)/ace_%.spef: $(HANDOFF_IN) flow/handoff_spef.tcl
ifneq ($(HANDOFF_PARASITICS),)
	mkdir -p $(HANDOFF)
	python3 -c 'import json, sys; sys.exit(sys.argv[2] not in json.load(open(sys.argv[1]))["inputs"].values())' \
	  $(HANDOFF_PARASITICS)/../report.json "$$(sha256sum < $(HANDOFF_FINAL)/ace.odb | cut -d ' ' -f 1)" \
	  || { echo "$(HANDOFF_PARASITICS) is not from a sign-off run of $(HANDOFF_FINAL)/ace.odb"; exit 1; }
	cp $(HANDOFF_PARASITICS)/$*.spef $@
else
	$(call handoff_session,spef_$*,handoff_spef.tcl,CORNER=$*)
endif

# Each corner in a session of its own: with several loaded, the fast model
# would take the slow corner's clock-to-output.
$(HANDOFF)/ace_%.lib: $(HANDOFF)/ace_%.spef flow/handoff_model.tcl flow/handoff_corner.tcl constraints/func.sdc
	$(call handoff_session,model_$*,handoff_model.tcl,CORNER=$*)

# The reference registers of the port budgets are picked at the slow corner.
$(HANDOFF)/ace_%.sdc: $(HANDOFF)/ace_ss_100C_1v60.spef flow/handoff_sdc.tcl flow/handoff_corner.tcl constraints/%.sdc
	$(call handoff_session,sdc_$*,handoff_sdc.tcl,CORNER=ss_100C_1v60 MODE=$*)

$(HANDOFF)/SHA256SUMS: $(HANDOFF_VIEWS)
	cd $(HANDOFF) && sha256sum $(notdir $^) > $@

handoff-views: $(HANDOFF)/SHA256SUMS

handoff: handoff-views
	env HANDOFF=$(HANDOFF) VIEWS=$(VIEWS) NUM_CORES=$(NUM_CORES) scripts/check_views.sh

views: handoff
