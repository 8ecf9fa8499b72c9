BLOCK  ?= mf_partition
PYTHON ?= python3
OPENROAD ?= openroad

export TMPDIR = /tmp

# DESIGN FILES
ifneq ($(wildcard designs/$(BLOCK).json),)
RTL_FILES ?= $(wildcard $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(BLOCK).json))
else
RTL_FILES ?= $(wildcard rtl/*.sv)
endif

# FLOW
# Each block has its own ORFS work folder. Stages run through ORFS's do- targets, which ignore dates, and are
# redone when the hash of their inputs changes (STAMPS/<stage>.hash).
FLOW_BUILD := $(CURDIR)/build/flow
WORK       := $(FLOW_BUILD)/$(BLOCK)
RESULTS    := $(WORK)/results/asap7/$(BLOCK)/base
REPORTS    := $(WORK)/reports/asap7/$(BLOCK)/base
LOGS       := $(WORK)/logs/asap7/$(BLOCK)/base
STAMPS     := $(WORK)/stamps
VIEWS      := $(WORK)/views

# Yosys maps flops to DFFHQN, never DFFHQx4, which has no scan twin. The platform's list is replaced whole,
# so it is repeated here. Scan flops are kept from synthesis only, and the flow sizes them after the swap.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
SYNTH_DONT_USE := $(DONT_USE) SDF*

# The thread count changes no result, so the hashes count the default of 4 whatever NUM_CORES is given.
NUM_CORES ?= 4
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(BLOCK)/config.mk WORK_HOME=$(WORK) NUM_CORES=$(1) \
  VERILOG_FILES="$(abspath $(filter-out $(HARDENED_RTL),$(RTL_FILES)))"
FLOW = $(call flow_make,$(NUM_CORES))

# Settings of the clock tree and later stages live in backend.mk and the stage scripts named below, so that
# changing them redoes those stages only.
BACKEND_FILES = $(wildcard $(addprefix flow/$(BLOCK)/,backend.mk clock*.tcl route*.tcl final*.tcl))
FLOW_FILES    = flow/$(BLOCK)/config.mk $(filter-out $(BACKEND_FILES),$(wildcard flow/$(BLOCK)/*.tcl)) \
  $(addprefix flow/lib/,scan.tcl scan_swap.tcl scan_stitch.tcl)
SDC_FILES    = $(wildcard constraints/$(BLOCK)/*.sdc)
FLOW_VERSION = $(FLOW_HOME)/Makefile $(FLOW_HOME)/platforms/asap7/config.mk
SYNTH_FILES  = $(RTL_FILES) flow/$(BLOCK)/config.mk flow/lib/synchronizers.tcl $(SDC_FILES) $(FLOW_VERSION) \
  $(PARTITION_DONE)

# Settings given on make's command line reach ORFS too, so they count in every stage's hash.
OVERRIDES = $(filter-out BLOCK=% RTL_FILES=% NUM_CORES=%,$(MAKEOVERRIDES))

# The top takes the partition's abstract and timing views, which the partition's own make brings up to date.
# Synthesis then reads the partition as its Liberty cell, so the partition's own source stays out.
# With PARTITION_VIEWS=views the top reads the committed views instead, and the partition is not rebuilt.
ifeq ($(BLOCK),bosten_mf)
HARDENED_RTL := rtl/mf_partition.sv
ifeq ($(PARTITION_VIEWS),)
PARTITION_DONE := $(FLOW_BUILD)/mf_partition/stamps/abstract.done
$(PARTITION_DONE): FORCE
	$(MAKE) --no-print-directory abstract BLOCK=mf_partition
else
PARTITION_DONE := $(wildcard $(PARTITION_VIEWS)/mf_partition.lef $(PARTITION_VIEWS)/mf_partition_*.lib \
  $(PARTITION_VIEWS)/mf_partition_*.boundary)
endif

# The top's flow routes on a copy of the abstract without its M6 obstruction (flow/bosten_mf/route_view.py).
ROUTE_LEF := $(WORK)/route_views/mf_partition.lef
$(ROUTE_LEF): $(PARTITION_DONE) flow/bosten_mf/route_view.py FORCE
	@mkdir -p $(@D)
	$(PYTHON) flow/bosten_mf/route_view.py $(or $(PARTITION_VIEWS),$(FLOW_BUILD)/mf_partition/views)/mf_partition.lef $@
endif

# $(1) stage, $(2) input files, $(3) settings, $(4) the stage before. The hash file is rewritten only when
# its content changes, and only after the stage before is done.
define stage_hash
$(STAMPS)/$(1).hash: FORCE $(4)
	@mkdir -p $$(@D)
	@{ echo '$(3)'; cat $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE:

.PHONY: synth floorplan globalplace place cts globalroute route final
synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
globalplace: $(STAMPS)/globalplace.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
globalroute: $(STAMPS)/globalroute.done
route: $(STAMPS)/route.done
final: $(STAMPS)/final.done

# SYNTHESIS
$(eval $(call stage_hash,synth,$(SYNTH_FILES) $(ROUTE_LEF),$(call flow_make,4) $(SYNTH_DONT_USE) $(OVERRIDES),$(PARTITION_DONE) $(ROUTE_LEF)))
$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	$(if $(strip $(RTL_FILES)),,$(error No RTL for $(BLOCK): neither designs/$(BLOCK).json nor rtl/*.sv))
	$(FLOW) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth
	cp $< $@

# FLOORPLAN, SCAN SWAP AND POWER GRID
$(eval $(call stage_hash,floorplan,$(STAMPS)/synth.done $(FLOW_FILES) $(SDC_FILES),$(DONT_USE) $(OVERRIDES),$(STAMPS)/synth.done))
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash
	$(FLOW) DONT_USE_CELLS="$(DONT_USE)" do-floorplan
	cp $< $@

# GLOBAL PLACEMENT, SCAN STITCH AND SPARE CELLS
SPARE_FILES = flow/lib/spares.tcl $(wildcard flow/$(BLOCK)/spares.csv)

$(eval $(call stage_hash,globalplace,$(STAMPS)/floorplan.done $(FLOW_FILES) $(SPARE_FILES) $(SDC_FILES),$(DONT_USE) $(OVERRIDES),$(STAMPS)/floorplan.done))
$(STAMPS)/globalplace.done: $(STAMPS)/globalplace.hash
	$(FLOW) DONT_USE_CELLS="$(DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $< $@

# RESIZING, DETAILED PLACEMENT AND REPORTS
$(eval $(call stage_hash,place,$(STAMPS)/globalplace.done $(FLOW_FILES) flow/lib/report.tcl $(SDC_FILES),$(DONT_USE) $(OVERRIDES),$(STAMPS)/globalplace.done))
$(STAMPS)/place.done: $(STAMPS)/place.hash
	$(FLOW) DONT_USE_CELLS="$(DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(FLOW) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=$(CURDIR)/flow/lib/report.tcl \
	  RUN_LOG_NAME_STEM=3_report run
	cp $< $@

# CLOCK TREE
BACKEND_INPUTS = $(FLOW_FILES) $(BACKEND_FILES) $(SDC_FILES)

$(eval $(call stage_hash,cts,$(STAMPS)/place.done $(BACKEND_INPUTS),$(DONT_USE) $(OVERRIDES),$(STAMPS)/place.done))
$(STAMPS)/cts.done: $(STAMPS)/cts.hash
	$(FLOW) DONT_USE_CELLS="$(DONT_USE)" do-4_1_cts do-4_cts
	cp $< $@

# GLOBAL ROUTE AND REPAIR
$(eval $(call stage_hash,globalroute,$(STAMPS)/cts.done $(BACKEND_INPUTS),$(DONT_USE) $(OVERRIDES),$(STAMPS)/cts.done))
$(STAMPS)/globalroute.done: $(STAMPS)/globalroute.hash
	$(FLOW) DONT_USE_CELLS="$(DONT_USE)" do-5_1_grt
	cp $< $@

# DETAILED ROUTE AND ANTENNAS
$(eval $(call stage_hash,route,$(STAMPS)/globalroute.done $(BACKEND_INPUTS),$(DONT_USE) $(OVERRIDES),$(STAMPS)/globalroute.done))
$(STAMPS)/route.done: $(STAMPS)/route.hash
	$(FLOW) DONT_USE_CELLS="$(DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

# FILL, FINAL DATABASE AND GDS
$(eval $(call stage_hash,final,$(STAMPS)/route.done $(BACKEND_INPUTS),$(DONT_USE) $(OVERRIDES),$(STAMPS)/route.done))
$(STAMPS)/final.done: $(STAMPS)/final.hash
	$(FLOW) DONT_USE_CELLS="$(DONT_USE)" do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	test -s $(RESULTS)/6_final.odb && test -s $(RESULTS)/6_final.gds
	cp $< $@

# SETUP, HOLD AND SLEW ECO
# The last setup, hold and slew misses are repaired on the routed database with its extracted parasitics, and only
# the nets of changed cells are routed again (flow/lib/eco.tcl). Supply vias that the deck refuses are taken
# out (flow/lib/supply_via_fix.tcl). The result is the flow variant eco, whose 6_final.odb and 6_final.gds
# sign-off reads.
ECO_RESULTS := $(WORK)/results/asap7/$(BLOCK)/eco
# The partition closes hold without a margin. With one, its ECO buffered 66 endpoints, and the reroute of the
# clock nets beside them ended with 218 markers against the rails.
# Both levels keep their routing as it is, since a reroute after the repair stopped on DRT-1231 and then
# rerouted the whole block, which ended with shorts (218 markers in the partition, 394 in the top). Their
# ECO only swaps cells to SLVT (eco_vt.tcl). eco.tcl, with slew, setup and hold repair and the reroute,
# stays for the top.
ECO_HOLD_MARGIN_mf_partition := 0
ECO_HOLD_MARGIN_bosten_mf    := 10
ECO_SCRIPT_mf_partition      := flow/lib/eco_vt.tcl
ECO_SCRIPT_bosten_mf         := $(or $(ECO_SCRIPT),flow/lib/eco_vt.tcl)
.PHONY: eco
eco: $(STAMPS)/eco.done

$(eval $(call stage_hash,eco,$(STAMPS)/final.done $(ECO_SCRIPT_$(BLOCK)) flow/lib/supply_via_fix.tcl $(BACKEND_INPUTS),$(DONT_USE) $(OVERRIDES),$(STAMPS)/final.done))
$(STAMPS)/eco.done: $(STAMPS)/eco.hash
	mkdir -p $(ECO_RESULTS)
	$(FLOW) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT_$(BLOCK)) RUN_LOG_NAME_STEM=7_eco \
	  ECO_RESULTS=$(ECO_RESULTS) ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_$(BLOCK)) \
	  ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R run
	$(FLOW) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/lib/supply_via_fix.tcl \
	  RUN_LOG_NAME_STEM=7_supply_vias run
	$(FLOW) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=eco do-6_report do-gds
	test -s $(ECO_RESULTS)/6_final.odb && test -s $(ECO_RESULTS)/6_final.gds
	cp $< $@

# BLOCK VIEWS
# The abstract LEF and a Liberty view at each corner, from the database after the ECO, for the level above.
# Each corner is written in a session of its own. Each input pin carries the transition that the budget closed
# against as its max_transition, and a boundary file beside each view lists those figures and the registers'
# mean clock latency.
.PHONY: abstract
abstract: $(STAMPS)/abstract.done

$(eval $(call stage_hash,abstract,$(STAMPS)/eco.done flow/lib/abstract_lef.tcl flow/lib/abstract_lib.tcl flow/lib/liberty_arc_order.py \
  flow/lib/liberty_input_transition.py $(SDC_FILES),,$(STAMPS)/eco.done))
$(STAMPS)/abstract.done: $(STAMPS)/abstract.hash
	mkdir -p $(VIEWS)
	ODB=$(ECO_RESULTS)/6_final.odb LEF=$(VIEWS)/$(BLOCK).lef $(OPENROAD) -no_splash -exit flow/lib/abstract_lef.tcl
	for corner in slow typical fast; do \
	  $(FLOW) VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS) SDC_ORIGINAL=$(CURDIR)/constraints/$(BLOCK)/func.sdc \
	    VIEW_ODB=$(ECO_RESULTS)/6_final.odb RUN_SCRIPT=$(CURDIR)/flow/lib/abstract_lib.tcl \
	    RUN_LOG_NAME_STEM=6_view_$$corner run || exit 1; \
	  $(PYTHON) flow/lib/liberty_arc_order.py $(VIEWS)/$(BLOCK)_$$corner.lib || exit 1; \
	  $(PYTHON) flow/lib/liberty_input_transition.py $(VIEWS)/$(BLOCK)_$$corner.lib \
	    $(VIEWS)/$(BLOCK)_$$corner.boundary || exit 1; \
	done
	cp $< $@

# COMMITTED VIEWS
# The hand-off views in views/ are copies of the partition's built views, which make views renews.
.PHONY: views
views:
	$(MAKE) --no-print-directory abstract BLOCK=mf_partition
	cp $(FLOW_BUILD)/mf_partition/views/mf_partition.lef $(FLOW_BUILD)/mf_partition/views/mf_partition_*.lib \
	  $(FLOW_BUILD)/mf_partition/views/mf_partition_*.boundary views/

# LAYOUT PICTURE
.PHONY: picture
picture: $(REPORTS)/3_place.png

$(REPORTS)/3_place.png: $(STAMPS)/place.done scripts/layout_picture.py flow/lib/layout_boxes.tcl
	ODB=$(RESULTS)/3_place.odb BOXES=$(WORK)/3_place.boxes $(OPENROAD) -no_splash -exit flow/lib/layout_boxes.tcl
	BOXES=$(WORK)/3_place.boxes PNG=$@ klayout -zz -r scripts/layout_picture.py

# SPARE PICTURE
# The signed-off database with its spare cells and their tie cells in magenta
.PHONY: spare-picture
spare-picture: $(REPORTS)/spares.png

$(REPORTS)/spares.png: $(STAMPS)/eco.done scripts/layout_picture.py flow/lib/layout_boxes.tcl
	ODB=$(ECO_RESULTS)/6_final.odb BOXES=$(WORK)/spares.boxes $(OPENROAD) -no_splash -exit flow/lib/layout_boxes.tcl
	BOXES=$(WORK)/spares.boxes PNG=$@ SIZE=450 klayout -zz -r scripts/layout_picture.py

# ROUTED PICTURE
# The signed-off GDS, the top's with its partitions merged, one colour a metal layer, M8 and M9 hidden
.PHONY: gds-picture
gds-picture: $(REPORTS)/routed.png

$(REPORTS)/routed.png: $(STAMPS)/eco.done scripts/gds_picture.py
	GDS=$(ECO_RESULTS)/6_final.gds PNG=$@ HIDE="M8 M9" SIZE=450 klayout -zz -r scripts/gds_picture.py

# CHECKS
.PHONY: check-floorplan check-floorplan-fails ci-flow
CHECK_FLOORPLAN = CONFIG=flow/$(BLOCK)/config.mk SYNCHRONIZERS=$(RESULTS)/synchronizers.txt \
  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(STAMPS)/place.done
	ODB=$(RESULTS)/3_place.odb $(CHECK_FLOORPLAN)

# The damaged copy must fail the check, in each of the three places it was damaged.
check-floorplan-fails: $(STAMPS)/place.done
	ODB=$(RESULTS)/3_place.odb DAMAGED=$(WORK)/damaged.odb \
	  $(OPENROAD) -no_splash -exit tests/cases/check_floorplan_damage.tcl
	! ODB=$(WORK)/damaged.odb $(CHECK_FLOORPLAN) > $(WORK)/damaged.rpt
	grep -q '^macros:placement  *FAIL' $(WORK)/damaged.rpt
	grep -q '^pins:south_m3_m5  *FAIL' $(WORK)/damaged.rpt
	grep -q '^scan:chains  *FAIL' $(WORK)/damaged.rpt
	@echo "check_floorplan refused the damaged copy"

# CI stops at global placement. It fails on an unconstrained endpoint or any other check_setup finding in either
# mode, on a constraint that names nothing, on a misplaced macro, on an open supply pin or grid, and on any
# floorplan or scan target. A report that is missing fails too.
SDC_WARNINGS = STA-[0-9]+\] ([a-z ]+ .[^ ]+. not found|no valid objects)

ci-flow: $(STAMPS)/globalplace.done
	for mode in func shift; do \
	  $(FLOW) DONT_USE_CELLS="$(DONT_USE)" CONSTRAINTS_DIR=$(CURDIR)/constraints/$(BLOCK) MODE=$$mode \
	    RUN_SCRIPT=$(CURDIR)/flow/lib/flow_checks.tcl RUN_LOG_NAME_STEM=3_checks_$$mode run || exit 1; \
	  grep -q '^FLOW CHECKS PASS' $(LOGS)/3_checks_$$mode.log || exit 1; \
	  test -f $(REPORTS)/3_check_setup_$$mode.rpt || exit 1; \
	done
	! grep -E '$(SDC_WARNINGS)' $(LOGS)/1_synth.log $(LOGS)/2_1_floorplan.log $(LOGS)/3_checks_*.log
	! grep -E '\[(WARNING|ERROR) (PDN|PSM)-' $(LOGS)/2_4_floorplan_pdn.log
	ODB=$(RESULTS)/3_3_place_gp.odb STAGE=global $(CHECK_FLOORPLAN)

# SIZING SWEEP
SWEEP_WAYS := 2 3 4 5 6
SWEEP := $(FLOW_BUILD)/sweep-ways

.PHONY: sweep-ways
sweep-ways: $(SWEEP)/ways.txt

$(foreach ways,$(SWEEP_WAYS),$(eval $(call stage_hash,ways$(ways),$(SYNTH_FILES),$(call flow_make,4) $(ways))))

$(STAMPS)/ways%.done: $(STAMPS)/ways%.hash
	$(if $(strip $(RTL_FILES)),,$(error No RTL for $(BLOCK): neither designs/$(BLOCK).json nor rtl/*.sv))
	$(FLOW) DONT_USE_CELLS="$(SYNTH_DONT_USE)" FLOW_VARIANT=ways$* VERILOG_TOP_PARAMS="WAYS $*" \
	  do-yosys-canonicalize do-yosys
	cp $< $@

$(SWEEP)/ways.txt: $(foreach ways,$(SWEEP_WAYS),$(STAMPS)/ways$(ways).done)
	@mkdir -p $(@D)
	$(PYTHON) scripts/ways_table.py $(foreach ways,$(SWEEP_WAYS),$(ways):$(WORK)/reports/asap7/$(BLOCK)/ways$(ways)/synth_stat.txt) > $@
	cat $@

-include mk/*.mk
