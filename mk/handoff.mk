# HAND-OFF
# The signed-off views of both levels of release 1.3 for the integrator, in build/handoff. Every input is a
# variable, so that the hand-off can be taken from another run's folders.
HANDOFF        ?= build/handoff
HANDOFF_CHECKS ?= $(HANDOFF)/checks

HANDOFF_PARTITION_SIGNOFF ?= build/signoff/mf_partition
HANDOFF_PARTITION_RESULTS ?= build/flow/mf_partition/results/asap7/mf_partition/eco
HANDOFF_PARTITION_VIEWS   ?= build/flow/mf_partition/views
HANDOFF_TOP_SIGNOFF       ?= build/signoff/bosten_mf
HANDOFF_TOP_RESULTS       ?= build/flow/bosten_mf/results/asap7/bosten_mf/eco

HANDOFF_PYTHON   ?= $(or $(PYTHON_EXE),python3)
HANDOFF_OPENROAD ?= $(OPENROAD) -threads 1 -no_splash -exit
HANDOFF_JOBS     ?= 4

HANDOFF_LEVELS  := mf_partition bosten_mf
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_CHECKED := SS FF
handoff_view_SS := slow
handoff_view_TT := typical
handoff_view_FF := fast

.PHONY: handoff handoff-sdc handoff-gds-check handoff-sdc-check handoff-slack-runs handoff-fails

# COPIES
# $(1) hand-off file, $(2) source. A copy is renewed only when its content changes, so that the hand-off SDC
# is resolved again only then.
HANDOFF_COPIES :=

define handoff_copy
HANDOFF_COPIES += $(1)=$(2)
$(1): FORCE
	@test -s $(2) || { echo "HANDOFF FAIL: $(2) is missing or empty"; exit 1; }
	@mkdir -p $$(@D)
	@cmp -s $(2) $$@ || { cp $(2) $$@.new && mv $$@.new $$@ && echo "$(2) -> $$@"; }
endef

HANDOFF_PARTITION := $(HANDOFF)/mf_partition
HANDOFF_TOP       := $(HANDOFF)/bosten_mf

$(eval $(call handoff_copy,$(HANDOFF_PARTITION)/mf_partition.lef,$(HANDOFF_PARTITION_VIEWS)/mf_partition.lef))
$(foreach view,slow typical fast,$(eval $(call handoff_copy,$(HANDOFF_PARTITION)/mf_partition_$(view).lib,$(HANDOFF_PARTITION_VIEWS)/mf_partition_$(view).lib)))
$(foreach view,slow typical fast,$(eval $(call handoff_copy,$(HANDOFF_PARTITION)/mf_partition_$(view).boundary,$(HANDOFF_PARTITION_VIEWS)/mf_partition_$(view).boundary)))
$(eval $(call handoff_copy,$(HANDOFF_PARTITION)/mf_partition.v,$(HANDOFF_PARTITION_SIGNOFF)/layout/final.v))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_PARTITION)/mf_partition_$(corner).spef,$(HANDOFF_PARTITION_SIGNOFF)/parasitics/$(corner).spef)))
$(eval $(call handoff_copy,$(HANDOFF_PARTITION)/mf_partition.gds,$(HANDOFF_PARTITION_RESULTS)/6_final.gds))

# The top's routed GDS already holds the partition's layout under its four instances, merged by the flow, so
# it is the assembled GDS too. The register files are empty cells in both levels.
$(eval $(call handoff_copy,$(HANDOFF_TOP)/bosten_mf.v,$(HANDOFF_TOP_SIGNOFF)/layout/final.v))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_TOP)/bosten_mf_$(corner).spef,$(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef)))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/bosten_mf.gds,$(HANDOFF_TOP_RESULTS)/6_final.gds))

# TIMING SESSIONS
# Each level is read from the hand-off's own netlist, parasitics and partition views, and the abstracts, so
# that openroad knows which cells are blocks.
HANDOFF_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)
handoff_lefs_mf_partition = $(HANDOFF_LEFS)
handoff_lefs_bosten_mf    = $(HANDOFF_LEFS) $(HANDOFF_PARTITION)/mf_partition.lef
handoff_run_mf_partition  = $(HANDOFF_PARTITION_SIGNOFF)
handoff_run_bosten_mf     = $(HANDOFF_TOP_SIGNOFF)

# Sign-off times the kit's sequential cells from copies in its run folder, whose clock gates pass the clock
# whatever their enables, so that in mode shift the gated registers keep their clock. The copies are taken
# where the run has them, as otherwise the helper would pick other registers.
handoff_signoff_libs = $(foreach lib,$(call corner_libs,$(2)),$(or $(wildcard $(handoff_run_$(1))/liberty$(lib)),$(lib)))
handoff_libs_mf_partition = $(call handoff_signoff_libs,mf_partition,$(1))
handoff_libs_bosten_mf    = $(call handoff_signoff_libs,bosten_mf,$(1)) $(HANDOFF_PARTITION)/mf_partition_$(handoff_view_$(1)).lib
handoff_inputs = $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(2).spef $(filter $(HANDOFF)/%,$(handoff_lefs_$(1)) $(call handoff_libs_$(1),$(2)))

# $(1) level, $(2) corner
handoff_session = LEFS="$(handoff_lefs_$(1))" NETLIST=$(HANDOFF)/$(1)/$(1).v TOP=$(1) \
  LIBS_$(2)="$(call handoff_libs_$(1),$(2))" SPEF_$(2)=$(HANDOFF)/$(1)/$(1)_$(2).spef CORNER=$(2)

# HAND-OFF SDC
# One file for each level, mode and corner, as sign-off times each corner in a session of its own and the
# helper's register differs from corner to corner.
HANDOFF_SDC := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/constraints/$(level)/$(mode)_$(corner).sdc)))

# $(1) level, $(2) mode, $(3) corner
define handoff_sdc_rule
$(HANDOFF)/constraints/$(1)/$(2)_$(3).sdc: constraints/$(1)/$(2).sdc scripts/handoff_sdc.tcl $(call handoff_inputs,$(1),$(3))
	@mkdir -p $$(@D) $(HANDOFF_CHECKS)/resolve
	@echo "Resolving $$< at $(3)"
	@ROLE=resolve SDC=$$< OUTPUT=$$@ RUN=$(handoff_run_$(1)) \
	  NETLIST_SHA=$$$$(sha256sum $(HANDOFF)/$(1)/$(1).v | cut -c1-16) SDC_SHA=$$$$(sha256sum $$< | cut -c1-16) \
	  $$(call handoff_session,$(1),$(3)) \
	  $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF_CHECKS)/resolve/$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -n 5 $(HANDOFF_CHECKS)/resolve/$(1)_$(2)_$(3).log; exit 1; }
	@grep '^$(1) $(3) ' $(HANDOFF_CHECKS)/resolve/$(1)_$(2)_$(3).log
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

handoff-sdc: $(HANDOFF_SDC)

# GDS CHECK
HANDOFF_GDS_CHECK = $(HANDOFF_PYTHON) scripts/handoff_gds_check.py

handoff-gds-check: $(HANDOFF_TOP)/bosten_mf.gds $(HANDOFF_PARTITION)/mf_partition.gds
	@mkdir -p $(HANDOFF_CHECKS)
	$(HANDOFF_GDS_CHECK) $(HANDOFF_TOP)/bosten_mf.gds $(HANDOFF_PARTITION)/mf_partition.gds bosten_mf mf_partition 4 \
	  > $(HANDOFF_CHECKS)/gds.log 2>&1 || { cat $(HANDOFF_CHECKS)/gds.log; exit 1; }
	@cat $(HANDOFF_CHECKS)/gds.log

# HAND-OFF
HANDOFF_COPY_FILES = $(foreach copy,$(HANDOFF_COPIES),$(firstword $(subst =, ,$(copy))))

handoff: $(HANDOFF_COPY_FILES)
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-sdc
	$(MAKE) --no-print-directory handoff-gds-check
	@{ $(foreach copy,$(HANDOFF_COPIES),echo "$(patsubst $(HANDOFF)/%,%,$(firstword $(subst =, ,$(copy)))) $(lastword $(subst =, ,$(copy)))";) } \
	  > $(HANDOFF)/sources.txt
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_COPY_FILES) $(HANDOFF_SDC)) > SHA256SUMS
	@echo "Hand-off in $(HANDOFF): $(words $(HANDOFF_COPY_FILES) $(HANDOFF_SDC)) files, their sources in sources.txt"

# SDC CHECK
# The project SDC in openroad and the hand-off SDC in openroad and in sta, each in a session of its own, must
# give the same worst and total negative slack, setup and hold, and the same worst slack from the inputs and
# to the outputs, mode by mode at the slow and the fast corner. A name in either SDC that matches nothing fails.
HANDOFF_STA          ?= sta -no_splash -exit
HANDOFF_TOLERANCE_PS := 0.1
HANDOFF_SLACK        := $(HANDOFF_CHECKS)/sdc
HANDOFF_RUNS  := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECKED),$(level)_$(mode)_$(corner))))
handoff_slack_files = $(foreach run,$(HANDOFF_RUNS),$(foreach side,project handoff handoff_sta,$(HANDOFF_SLACK)/$(run)_$(side).txt))

# $(1) level, $(2) mode, $(3) corner, $(4) side, $(5) SDC, $(6) timer
define handoff_slack_rule
$(HANDOFF_SLACK)/$(1)_$(2)_$(3)_$(4).txt: $(5) scripts/handoff_sdc.tcl $(call handoff_inputs,$(1),$(3))
	@mkdir -p $$(@D)
	@ROLE=slack SDC=$(5) RESULT=$$@ $$(call handoff_session,$(1),$(3)) \
	  $(6) scripts/handoff_sdc.tcl > $(HANDOFF_SLACK)/$(1)_$(2)_$(3)_$(4).log 2>&1 \
	  || { tail -n 5 $(HANDOFF_SLACK)/$(1)_$(2)_$(3)_$(4).log; exit 1; }
	@! grep -E 'Warning.* not found|no valid objects' $(HANDOFF_SLACK)/$(1)_$(2)_$(3)_$(4).log
	@echo "$(1) $(2) $(3) $(4): $$$$(tr '\n' ' ' < $$@)"
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECKED),\
  $(eval $(call handoff_slack_rule,$(level),$(mode),$(corner),project,constraints/$(level)/$(mode).sdc,$(HANDOFF_OPENROAD)))\
  $(eval $(call handoff_slack_rule,$(level),$(mode),$(corner),handoff,$(HANDOFF)/constraints/$(level)/$(mode)_$(corner).sdc,$(HANDOFF_OPENROAD)))\
  $(eval $(call handoff_slack_rule,$(level),$(mode),$(corner),handoff_sta,$(HANDOFF)/constraints/$(level)/$(mode)_$(corner).sdc,$(HANDOFF_STA))))))

handoff-slack-runs: $(handoff_slack_files)

HANDOFF_COMPARE = ROLE=compare TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) tclsh scripts/handoff_sdc.tcl
handoff_compare_runs = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECKED),\
  $(foreach reader,openroad sta,$(level)/$(mode)/$(corner)/$(reader) $(HANDOFF_SLACK)/$(level)_$(mode)_$(corner)_project.txt \
  $(HANDOFF_SLACK)/$(level)_$(mode)_$(corner)_$(if $(filter sta,$(reader)),handoff_sta,handoff).txt))))

handoff-sdc-check:
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-sdc
	rm -f $(handoff_slack_files)
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-slack-runs
	RUNS="$(handoff_compare_runs)" TABLE=$(HANDOFF_SLACK)/table.txt $(HANDOFF_COMPARE)

# FAILING INPUTS
# The top with its partition cell emptied must fail the GDS check. The partition's hand-off SDC with the
# requests' setup budget raised from 425 to 925 ps must fail the SDC check at SS in mode func. A partition
# sign-off folder without TT.spef must stop the hand-off.
HANDOFF_FAILS := $(HANDOFF_CHECKS)/fails

handoff-fails: $(HANDOFF_TOP)/bosten_mf.gds $(HANDOFF_PARTITION)/mf_partition.gds $(HANDOFF)/constraints/mf_partition/func_SS.sdc \
  $(call handoff_inputs,mf_partition,SS)
	mkdir -p $(HANDOFF_FAILS)
	$(HANDOFF_PYTHON) scripts/handoff_gds_damage.py $(HANDOFF_TOP)/bosten_mf.gds mf_partition $(HANDOFF_FAILS)/no_partition.gds
	! $(HANDOFF_GDS_CHECK) $(HANDOFF_FAILS)/no_partition.gds $(HANDOFF_PARTITION)/mf_partition.gds bosten_mf mf_partition 4 \
	  > $(HANDOFF_FAILS)/gds.log 2>&1
	grep -q '^HANDOFF GDS FAIL: mf_partition in .* is empty' $(HANDOFF_FAILS)/gds.log
	sed 's/-max 425 \$$requests$$/-max 925 $$requests/' $(HANDOFF)/constraints/mf_partition/func_SS.sdc > $(HANDOFF_FAILS)/func_SS.sdc
	grep -q -- '-max 925 \$$requests$$' $(HANDOFF_FAILS)/func_SS.sdc
	ROLE=slack SDC=constraints/mf_partition/func.sdc RESULT=$(HANDOFF_FAILS)/project.txt $(call handoff_session,mf_partition,SS) \
	  $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF_FAILS)/project.log 2>&1
	ROLE=slack SDC=$(HANDOFF_FAILS)/func_SS.sdc RESULT=$(HANDOFF_FAILS)/damaged.txt $(call handoff_session,mf_partition,SS) \
	  $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF_FAILS)/damaged.log 2>&1
	! RUNS="mf_partition/func/SS/openroad $(HANDOFF_FAILS)/project.txt $(HANDOFF_FAILS)/damaged.txt" TABLE=$(HANDOFF_FAILS)/table.txt \
	  $(HANDOFF_COMPARE) > $(HANDOFF_FAILS)/compare.log
	grep -q '^HANDOFF SDC FAIL: .* differ from the project SDC' $(HANDOFF_FAILS)/compare.log
	rm -rf $(HANDOFF_FAILS)/no_tt
	mkdir -p $(HANDOFF_FAILS)/no_tt/layout $(HANDOFF_FAILS)/no_tt/parasitics
	ln -s $(abspath $(HANDOFF_PARTITION_SIGNOFF))/layout/final.v $(HANDOFF_FAILS)/no_tt/layout/final.v
	ln -s $(abspath $(HANDOFF_PARTITION_SIGNOFF))/parasitics/SS.spef $(HANDOFF_FAILS)/no_tt/parasitics/SS.spef
	ln -s $(abspath $(HANDOFF_PARTITION_SIGNOFF))/parasitics/FF.spef $(HANDOFF_FAILS)/no_tt/parasitics/FF.spef
	! $(MAKE) --no-print-directory handoff HANDOFF=$(HANDOFF_FAILS)/no_tt_handoff HANDOFF_PARTITION_SIGNOFF=$(HANDOFF_FAILS)/no_tt \
	  > $(HANDOFF_FAILS)/no_tt.log 2>&1
	grep -q '^HANDOFF FAIL: $(HANDOFF_FAILS)/no_tt/parasitics/TT.spef is missing or empty' $(HANDOFF_FAILS)/no_tt.log
	@grep -h FAIL $(HANDOFF_FAILS)/gds.log $(HANDOFF_FAILS)/compare.log $(HANDOFF_FAILS)/no_tt.log
	@echo "handoff-fails: the GDS check refused the top without its partition, the SDC check the raised budget,"
	@echo "and the hand-off the partition run without TT.spef"
