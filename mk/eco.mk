# RELEASE 1.2 ECO
# Release 1.2 changes the feedback update as an ECO on release 1.1's routed partition. The sources of release
# 1.1 stay as released. The ECO's RTL, model, bench and Murphi model are a copy of them with
# eco/mf_partition_eco1.patch applied, and eco/mf_partition_eco1.tcl patches the routed database. Each step is
# redone when the hash of its inputs changes.
ECO1          := build/eco1
ECO1_SOURCE   := $(ECO1)/source
ECO1_PATCH    := eco/mf_partition_eco1.patch
ECO1_COPIED   := rtl model tb murphi
ECO1_FLOW     := $(CURDIR)/$(ECO1)/flow
ECO1_WORK     := $(ECO1_FLOW)/mf_partition
ECO1_RESULTS  := $(ECO1_WORK)/results/asap7/mf_partition/eco1
ECO1_SYNTH    := $(ECO1_WORK)/results/asap7/mf_partition/base/1_2_yosys.v
ECO1_STAMPS   := $(ECO1)/stamps
PARTITION_RTL := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/mf_partition.json)
ECO1_RTL      := $(addprefix $(ECO1_SOURCE)/,$(PARTITION_RTL))

# The released partition that the ECO starts from, the database that its sign-off read
RELEASE_PARTITION_RESULTS := $(CURDIR)/build/flow/mf_partition/results/asap7/mf_partition/eco
RELEASE_PARTITION_DONE    := $(CURDIR)/build/flow/mf_partition/stamps/eco.done

.PHONY: eco1-source eco1-synth eco1-layout eco1-views views-eco1
eco1-source: $(ECO1_STAMPS)/source.done
eco1-synth: $(ECO1_STAMPS)/synth.done
eco1-layout: $(ECO1_STAMPS)/layout.done
eco1-views: $(ECO1_STAMPS)/views.done

# $(1) step, $(2) input files, $(3) settings, $(4) the step before
define eco1_hash
$(ECO1_STAMPS)/$(1).hash: FORCE $(4)
	@mkdir -p $$(@D)
	@{ echo '$(3)'; cat $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# PATCHED SOURCES
$(eval $(call eco1_hash,source,$(sort $(shell find $(ECO1_COPIED) -type f)) $(ECO1_PATCH),$(ECO1_COPIED)))
$(ECO1_STAMPS)/source.done: $(ECO1_STAMPS)/source.hash
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r $(ECO1_COPIED) $(ECO1_SOURCE)/
	patch -d $(ECO1_SOURCE) -p1 --no-backup-if-mismatch --forward < $(ECO1_PATCH)
	cp $< $@

# RESYNTHESIS
# The patched RTL through the partition's own synthesis, for the equivalence check of the ECO's netlist.
$(ECO1_STAMPS)/synth.done: $(ECO1_STAMPS)/source.done FORCE
	$(MAKE) --no-print-directory synth BLOCK=mf_partition FLOW_BUILD=$(ECO1_FLOW) RTL_FILES="$(ECO1_RTL)"
	@cmp -s $(ECO1_WORK)/stamps/synth.done $@ || cp $(ECO1_WORK)/stamps/synth.done $@

# LAYOUT
# The patch on the released database, its extraction, then the timing step on the extracted parasitics and
# the final report and GDS.
ECO1_SETTINGS = $(DONT_USE) $(OVERRIDES)
eco1_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/mf_partition/config.mk \
  WORK_HOME=$(ECO1_WORK) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=eco1 DONT_USE_CELLS="$(DONT_USE)"

# ECO1_ROUTE=changed routes the changed nets and holds every other net's wires (eco/mf_partition_eco1_route.py).
# ECO1_ROUTE=full routes every net again on the patched placement, with every cell fixed, the fallback that
# release 1.2 first used (runs/eco_1.rst). A round of the changed route that stops on a pin without access
# adds that pin's net and starts again, at most ECO1_ROUNDS rounds. The layers are the partition flow's
# (flow/mf_partition/config.mk and the platform).
ECO1_ROUTE          ?= changed
ECO1_ROUNDS         := 6
ECO1_LOGS           := $(ECO1_WORK)/logs/asap7/mf_partition/eco1
ECO1_ROUTING_LAYERS := MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 MIN_CLK_ROUTING_LAYER=M4

$(eval $(call eco1_hash,layout,$(RELEASE_PARTITION_DONE) eco/mf_partition_eco1.tcl eco/mf_partition_eco1_route.py,\
  $(ECO1_SETTINGS) $(ECO1_ROUTE) $(ECO1_ROUNDS),$(RELEASE_PARTITION_DONE)))
$(ECO1_STAMPS)/layout.done: $(ECO1_STAMPS)/layout.hash
	rm -rf $(ECO1_RESULTS)
	mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS)
	cp $(RELEASE_PARTITION_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_0_start.odb
	cp $(RELEASE_PARTITION_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_0_start.sdc
	cp $(RELEASE_PARTITION_RESULTS)/6_final.spef $(ECO1_RESULTS)/6_0_start.spef
	$(eco1_flow) ECO_STEP=patch ECO_ROUTE=$(ECO1_ROUTE) ECO_ODB=6_0_start.odb ECO_SDC=6_0_start.sdc \
	  ECO_SPEF=6_0_start.spef RUN_SCRIPT=$(CURDIR)/eco/mf_partition_eco1.tcl RUN_LOG_NAME_STEM=7_eco1_patch run
ifeq ($(ECO1_ROUTE),changed)
	ECO_PLACED_ODB=$(ECO1_RESULTS)/6_1_eco_placed.odb ECO_ROUTED_ODB=$(ECO1_RESULTS)/6_1_fill.odb \
	  REPORTS_DIR=$(ECO1_WORK)/reports/asap7/mf_partition/eco1 NUM_CORES=$(NUM_CORES) ECO_ROUNDS=$(ECO1_ROUNDS) \
	  FASTROUTE_TCL=$(FLOW_HOME)/platforms/asap7/fastroute.tcl $(ECO1_ROUTING_LAYERS) \
	  ECO_JOIN_FILE=$(ECO1_RESULTS)/7_eco1_joined.txt ECO_ROUTE_SCRIPT=$(CURDIR)/eco/mf_partition_eco1_route.py \
	  ECO_ROUTE_LOG=$(ECO1_LOGS)/7_eco1_route.log \
	  $(OPENROAD) -python -no_splash -exit eco/mf_partition_eco1_route.py \
	  > $(ECO1_LOGS)/7_eco1_route.log 2>&1 || { tail -n 20 $(ECO1_LOGS)/7_eco1_route.log; exit 1; }
	grep '^ECO route' $(ECO1_LOGS)/7_eco1_route.log
endif
	$(eco1_flow) do-6_report
	$(eco1_flow) ECO_STEP=timing ECO_ODB=6_final.odb ECO_SDC=6_1_fill.sdc ECO_SPEF=6_final.spef ECO_SETUP_MARGIN=10 \
	  RUN_SCRIPT=$(CURDIR)/eco/mf_partition_eco1.tcl RUN_LOG_NAME_STEM=7_eco1_timing run
	$(eco1_flow) do-6_report do-gds
	test -s $(ECO1_RESULTS)/6_final.odb && test -s $(ECO1_RESULTS)/6_final.gds
	! grep 'STA-1652' $(ECO1_LOGS)/6_report.log
	cp $< $@

# VIEWS
# The abstract and the three timing views of the patched partition, made as release 1.1's are, each corner in
# a session of its own.
ECO1_VIEWS := $(ECO1_WORK)/views

$(eval $(call eco1_hash,views,$(ECO1_STAMPS)/layout.done flow/lib/abstract_lef.tcl flow/lib/abstract_lib.tcl \
  flow/lib/liberty_arc_order.py flow/lib/liberty_input_transition.py $(wildcard constraints/mf_partition/*.sdc),,$(ECO1_STAMPS)/layout.done))
$(ECO1_STAMPS)/views.done: $(ECO1_STAMPS)/views.hash
	mkdir -p $(ECO1_VIEWS)
	ODB=$(ECO1_RESULTS)/6_final.odb LEF=$(ECO1_VIEWS)/mf_partition.lef $(OPENROAD) -no_splash -exit flow/lib/abstract_lef.tcl
	for corner in slow typical fast; do \
	  $(eco1_flow) VIEW_CORNER=$$corner VIEWS_DIR=$(ECO1_VIEWS) SDC_ORIGINAL=$(CURDIR)/constraints/mf_partition/func.sdc \
	    VIEW_ODB=$(ECO1_RESULTS)/6_final.odb RUN_SCRIPT=$(CURDIR)/flow/lib/abstract_lib.tcl \
	    RUN_LOG_NAME_STEM=6_view_$$corner run || exit 1; \
	  $(PYTHON) flow/lib/liberty_arc_order.py $(ECO1_VIEWS)/mf_partition_$$corner.lib || exit 1; \
	  $(PYTHON) flow/lib/liberty_input_transition.py $(ECO1_VIEWS)/mf_partition_$$corner.lib \
	    $(ECO1_VIEWS)/mf_partition_$$corner.boundary || exit 1; \
	done
	cp $< $@

# The committed views of release 1.2, which make views-eco1 renews
views-eco1: $(ECO1_STAMPS)/views.done
	mkdir -p views/eco1
	cp $(ECO1_VIEWS)/mf_partition.lef $(ECO1_VIEWS)/mf_partition_*.lib $(ECO1_VIEWS)/mf_partition_*.boundary views/eco1/

# ASSEMBLED TOP
# The top's layout stays as release 1.1 signed it off. Only its GDS is merged again, with the patched partition
# under the four instances.
ECO1_TOP_WORK       := $(ECO1_FLOW)/bosten_mf
ECO1_TOP_RESULTS    := $(ECO1_TOP_WORK)/results/asap7/bosten_mf/eco1
RELEASE_TOP_WORK    := $(CURDIR)/build/flow/bosten_mf
RELEASE_TOP_RESULTS := $(RELEASE_TOP_WORK)/results/asap7/bosten_mf/eco
RELEASE_TOP_DONE    := $(RELEASE_TOP_WORK)/stamps/eco.done

.PHONY: eco1-top-gds
eco1-top-gds: $(ECO1_STAMPS)/top_gds.done

$(eval $(call eco1_hash,top_gds,$(RELEASE_TOP_DONE) $(ECO1_STAMPS)/layout.done $(ECO1_STAMPS)/views.done \
  flow/bosten_mf/route_view.py,$(ECO1_SETTINGS),))
$(ECO1_STAMPS)/top_gds.done: $(ECO1_STAMPS)/top_gds.hash
	test -s $(RELEASE_TOP_RESULTS)/6_final.def && test -s $(ECO1_RESULTS)/6_final.gds
	rm -rf $(ECO1_TOP_RESULTS)
	mkdir -p $(ECO1_TOP_RESULTS) $(ECO1_TOP_WORK)/route_views $(ECO1_TOP_WORK)/logs/asap7/bosten_mf/eco1
	cp $(RELEASE_TOP_RESULTS)/6_final.def $(RELEASE_TOP_RESULTS)/6_final.odb $(RELEASE_TOP_RESULTS)/6_final.v $(ECO1_TOP_RESULTS)/
	$(PYTHON) flow/bosten_mf/route_view.py $(ECO1_VIEWS)/mf_partition.lef $(ECO1_TOP_WORK)/route_views/mf_partition.lef
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/bosten_mf/config.mk \
	  WORK_HOME=$(ECO1_TOP_WORK) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=eco1 DONT_USE_CELLS="$(DONT_USE)" \
	  ADDITIONAL_GDS=$(ECO1_RESULTS)/6_final.gds do-gds
	test -s $(ECO1_TOP_RESULTS)/6_final.gds
	cp $< $@

# SIGN-OFF
# The partition of release 1.2 against its own configuration, then release 1.1's top on its views.
.PHONY: signoff-eco1 signoff-eco1-partition signoff-eco1-top
signoff-eco1: signoff-eco1-top

signoff-eco1-partition: $(MACRO_POWER_VIEW)
	$(MAKE) --no-print-directory eco1-synth eco1-layout eco1-views NUM_CORES=$(SIGNOFF_FLOW_CORES)
	signoff run signoff/mf_partition_eco1.toml -j $(SIGNOFF_CORES)

signoff-eco1-top: signoff-eco1-partition
	$(MAKE) --no-print-directory eco1-top-gds NUM_CORES=$(SIGNOFF_FLOW_CORES)
	signoff run signoff/bosten_mf_eco1.toml -j $(SIGNOFF_CORES)

# OWN CHECKS AND HAND-OFF OF RELEASE 1.2
# The project's checks and the hand-off read the sign-off runs of the ECO configurations.
ECO1_LEVELS = SIGNOFF_mf_partition=build/signoff/mf_partition_eco1 SIGNOFF_bosten_mf=build/signoff/bosten_mf_eco1 \
  PARTITION_RESULTS=$(ECO1_RESULTS) PARTITION_VIEWS=$(ECO1_VIEWS) SCRIPTS_BUILD=$(ECO1)/scripts

.PHONY: own-checks-eco1 flat-timing-eco1 port-report-eco1
own-checks-eco1 flat-timing-eco1 port-report-eco1:
	$(MAKE) --no-print-directory $(@:-eco1=) $(ECO1_LEVELS)

# BENCH, MUTANTS AND MURPHI MODEL OF RELEASE 1.2
# The bench's runs and the Murphi models on the patched copy. Each mutant of the changed compare
# (tests/faults/eco1) must fail the runs counts or feedback.
ECO1_BENCH_RUNS := $(BENCH_RUNS) counts

.PHONY: bench-eco1 eco1-mutants model-eco1
bench-eco1: $(ECO1_STAMPS)/source.done
	$(MAKE) --no-print-directory bench BENCH_BUILD=$(ECO1)/bench BENCH_RUNS="$(ECO1_BENCH_RUNS)" \
	  BENCH_DESIGN="$(sort $(wildcard $(ECO1_SOURCE)/rtl/*.sv)) tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv" \
	  BENCH_SOURCES="$(ECO1_SOURCE)/model/bosten_mf_model_pkg.sv $(ECO1_SOURCE)/tb/bosten_mf_tb.sv"

eco1-mutants: $(ECO1_STAMPS)/source.done
	scripts/eco1_mutants.sh $(ECO1_SOURCE) $(ECO1)/mutants $(sort $(wildcard tests/faults/eco1/*.patch))

model-eco1: rumur $(ECO1_STAMPS)/source.done
	$(MODEL_RUN) $(ECO1_SOURCE)/murphi/subbank_slots.m subbank_slots_eco1
	$(MODEL_RUN) $(ECO1_SOURCE)/murphi/subbank_slots.m subbank_slots_eco1_no_f2 -set FORWARD_F2=false \
		-expect 'loop works on the current row'
