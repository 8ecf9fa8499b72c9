# FULL SIGN-OFF
# Both levels of release 1.3 from their RTL to GDS, the signoff command on each, partition first, then the
# four-state reset check and the project's own checks. It takes hours and runs outside CI.
SIGNOFF_CORES    ?= 8
MACRO_POWER_VIEW := build/views/fakeregfile_128x64.lib

# The signed-off layouts were routed on eight threads, and a run repeats exactly only at the same count.
SIGNOFF_FLOW_CORES ?= 8

.PHONY: signoff signoff-partition signoff-top macro-power-view
signoff: signoff-top
	$(MAKE) --no-print-directory reset-xcheck
	$(MAKE) --no-print-directory own-checks

signoff-partition: $(MACRO_POWER_VIEW)
	$(MAKE) --no-print-directory final eco abstract BLOCK=mf_partition NUM_CORES=$(SIGNOFF_FLOW_CORES)
	signoff run signoff/mf_partition.toml -j $(SIGNOFF_CORES)

signoff-top: signoff-partition
	$(MAKE) --no-print-directory final eco BLOCK=bosten_mf NUM_CORES=$(SIGNOFF_FLOW_CORES)
	$(PYTHON) scripts/bump_sources.py $(TOP_DEF) > $(BUMPS_BUILT)
	signoff run signoff/bosten_mf.toml -j $(SIGNOFF_CORES)

# BUMP SOURCES
# The top's IR run is fed at the bumps, whose feed points follow its M9 straps. The sign-off run holds the
# committed list equal to one written from the current layout, and make bumps renews it.
TOP_DEF     := build/flow/bosten_mf/results/asap7/bosten_mf/base/6_final.def
BUMPS_BUILT := build/flow/bosten_mf/bumps.toml

.PHONY: bumps
bumps:
	$(MAKE) --no-print-directory final eco BLOCK=bosten_mf
	$(PYTHON) scripts/bump_sources.py $(TOP_DEF) > $(BUMPS_BUILT)
	cp $(BUMPS_BUILT) signoff/bosten_mf.bumps.toml

# REGISTER FILE POWER
# Sign-off charges each register file the requirement's 2.5 mW (power.macro_mw) on a run-time copy of its
# Liberty without the placeholder power figures.
macro-power-view: $(MACRO_POWER_VIEW)

$(MACRO_POWER_VIEW): scripts/macro_power_view.py
	mkdir -p $(@D)
	$(PYTHON) scripts/macro_power_view.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $@
