# OWN CHECKS
SCRIPTS_BUILD   := build/scripts
SCRIPTS_THREADS := 4
OPENROAD_RUN     = $(OPENROAD) -threads $(SCRIPTS_THREADS) -no_splash -exit

# Each level's sign-off database is the one after its ECO, when that has run.
PARTITION_RESULTS := $(firstword $(patsubst %/6_final.odb,%,$(wildcard build/flow/mf_partition/results/asap7/mf_partition/eco/6_final.odb)) \
  build/flow/mf_partition/results/asap7/mf_partition/base)
TOP_RESULTS       := $(firstword $(patsubst %/6_final.odb,%,$(wildcard build/flow/bosten_mf/results/asap7/bosten_mf/eco/6_final.odb)) \
  build/flow/bosten_mf/results/asap7/bosten_mf/base)
PARTITION_VIEWS   := build/flow/mf_partition/views

# Each level's sign-off run, whose netlist, parasitics and report the checks read
SIGNOFF_mf_partition := build/signoff/mf_partition
SIGNOFF_bosten_mf    := build/signoff/bosten_mf

# The newest database of a level from a list of stages, or nothing.
latest_odb = $(firstword $(foreach stage,$(2),$(wildcard $(1)/$(stage).odb)))
STITCHED_STAGES := 6_final 5_route 5_1_grt 4_cts 3_place
TREE_STAGES     := 6_final 5_route 5_1_grt 4_cts
ANY_STAGES      := $(STITCHED_STAGES) 2_floorplan 1_synth

# LIBERTY
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
corner_libs = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,L R SL,$(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_2*.lib.gz))) \
  $(foreach vt,L R SL,$(NLDM)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) $(NLDM)/fakeregfile_128x64.lib
SS_LIBS := $(call corner_libs,SS)
FF_LIBS := $(call corner_libs,FF)

.PHONY: own-checks scan-shift scan-shift-fails slvt-share slvt-share-fails clock-report clock-report-fails \
  ir-sum ir-sum-fails flat-timing flat-timing-fails

# Every check runs, and the target fails if any did.
OWN_CHECKS := scan-shift slvt-share clock-report ir-sum flat-timing spare-report
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

# SCAN SHIFT
# The kit ships RVT models only, so the LVT and SLVT cells are renamed copies. Every flop output gets 10 ps, so
# that a flop behind more clock buffers than its neighbour still samples the old value in a zero-delay run. The
# bench's own ICG model replaces the kit's.
SCAN_BUILD  := $(SCRIPTS_BUILD)/scan_shift
SCAN_CELLS  := $(SCRIPTS_BUILD)/cells
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,R L SL,$(SCAN_CELLS)/$(group)_$(vt).v)) tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeregfile_128x64.sv
SCAN_SETUP   = CLOCK_PORTS="clk ring_clk" HIGH_PORTS="scan_en test_mode rst_n ring_rst_n" $(OPENROAD_RUN) scripts/scan_shift.tcl

PARTITION_SCAN_ODB = $(call latest_odb,$(PARTITION_RESULTS),$(STITCHED_STAGES))
TOP_SCAN_ODB       = $(call latest_odb,$(TOP_RESULTS),$(STITCHED_STAGES))

$(SCAN_CELLS)/done: mk/scripts.mk
	mkdir -p $(@D)
	for group in AO INVBUF OA SIMPLE SEQ; do \
	  source=$$(ls $(CELL_MODELS)/asap7sc7p5t_$${group}_RVT_TT_*.v) || exit 1; \
	  for vt in R L SL; do \
	    awk '/^module ICGx1_ASAP7_75t_R / {skip = 1} skip {if (/^endmodule/) skip = 0; next} {print}' $$source \
	    | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^\tbuf (\(QN\?\), /\tbuf #0.01 (\1, /' \
	    > $(@D)/$${group}_$$vt.v || exit 1; \
	  done; \
	done
	touch $@

# $(1) folder, $(2) netlists
define scan_shift_simulate
iverilog -g2012 -o $(1)/sim -s scan_shift_tb -I $(1) scripts/scan_shift.sv $(SCAN_MODELS) $(2) \
  > $(1)/build.log 2>&1 || { grep -v -e timescale -e ifnone $(1)/build.log; exit 1; }
vvp -n $(1)/sim > $(1)/run.log 2>&1; grep -v '\$$finish' $(1)/run.log
endef

scan-shift: $(SCAN_CELLS)/done
	$(if $(PARTITION_SCAN_ODB),,$(error scan-shift: no stitched database of mf_partition in $(PARTITION_RESULTS)))
	$(if $(TOP_SCAN_ODB),,$(error scan-shift: no stitched database of bosten_mf in $(TOP_RESULTS)))
	mkdir -p $(SCAN_BUILD)/mf_partition $(SCAN_BUILD)/bosten_mf
	ODB=$(PARTITION_SCAN_ODB) SCAN_REPORT=build/flow/mf_partition/reports/asap7/mf_partition/base/scan_chains.rpt \
	  NETLIST=$(SCAN_BUILD)/mf_partition/netlist.v CHAINS=$(SCAN_BUILD)/mf_partition/chains.txt \
	  INCLUDE=$(SCAN_BUILD)/mf_partition/scan_shift_dut.svh $(SCAN_SETUP) > $(SCAN_BUILD)/mf_partition/setup.log
	$(call scan_shift_simulate,$(SCAN_BUILD)/mf_partition,$(SCAN_BUILD)/mf_partition/netlist.v)
	grep -qx 'SCAN SHIFT PASS' $(SCAN_BUILD)/mf_partition/run.log
	ODB=$(TOP_SCAN_ODB) SCAN_REPORT=build/flow/bosten_mf/reports/asap7/bosten_mf/base/scan_chains.rpt \
	  BLOCK_CHAINS="mf_partition $(SCAN_BUILD)/mf_partition/chains.txt" \
	  NETLIST=$(SCAN_BUILD)/bosten_mf/netlist.v CHAINS=$(SCAN_BUILD)/bosten_mf/chains.txt \
	  INCLUDE=$(SCAN_BUILD)/bosten_mf/scan_shift_dut.svh $(SCAN_SETUP) > $(SCAN_BUILD)/bosten_mf/setup.log
	$(call scan_shift_simulate,$(SCAN_BUILD)/bosten_mf,$(SCAN_BUILD)/mf_partition/netlist.v $(SCAN_BUILD)/bosten_mf/netlist.v)
	grep -qx 'SCAN SHIFT PASS' $(SCAN_BUILD)/bosten_mf/run.log

# A flop of chain 1 whose scan enable is tied low must fail the shift, while the chain still traces.
scan-shift-fails: $(SCAN_CELLS)/done
	$(if $(PARTITION_SCAN_ODB),,$(error scan-shift-fails: no stitched database of mf_partition in $(PARTITION_RESULTS)))
	mkdir -p $(SCAN_BUILD)/damaged
	ODB=$(PARTITION_SCAN_ODB) DAMAGED=$(SCAN_BUILD)/damaged/damaged.odb \
	  $(OPENROAD_RUN) tests/cases/scan_shift_damage.tcl > $(SCAN_BUILD)/damaged/damage.log
	ODB=$(SCAN_BUILD)/damaged/damaged.odb NETLIST=$(SCAN_BUILD)/damaged/netlist.v \
	  CHAINS=$(SCAN_BUILD)/damaged/chains.txt INCLUDE=$(SCAN_BUILD)/damaged/scan_shift_dut.svh \
	  $(SCAN_SETUP) > $(SCAN_BUILD)/damaged/setup.log
	$(call scan_shift_simulate,$(SCAN_BUILD)/damaged,$(SCAN_BUILD)/damaged/netlist.v)
	grep -qx 'SCAN SHIFT FAIL' $(SCAN_BUILD)/damaged/run.log
	grep -q '^chain 1: .* bits wrong' $(SCAN_BUILD)/damaged/run.log
	grep -qx 'FIGURE scan_shift_failing_chains 1' $(SCAN_BUILD)/damaged/run.log
	@echo "scan-shift refused the damaged chain"

# SLVT SHARE
SLVT_LIMIT_PCT := 32
SLVT_SHARE = LIMIT_PCT=$(SLVT_LIMIT_PCT) $(OPENROAD_RUN) scripts/slvt_share.tcl

slvt-share:
	$(if $(call latest_odb,$(PARTITION_RESULTS),$(ANY_STAGES)),,$(error slvt-share: no database of mf_partition))
	$(if $(call latest_odb,$(TOP_RESULTS),$(ANY_STAGES)),,$(error slvt-share: no database of bosten_mf))
	@mkdir -p $(SCRIPTS_BUILD); failed=0; \
	for odb in $(call latest_odb,$(PARTITION_RESULTS),$(ANY_STAGES)) $(call latest_odb,$(TOP_RESULTS),$(ANY_STAGES)); do \
	  echo "$$odb"; log=$(SCRIPTS_BUILD)/slvt_share_$$(basename $$(dirname $$(dirname $$odb))).log; \
	  ODB=$$odb $(SLVT_SHARE) > $$log 2>&1 || failed=1; \
	  grep -v '^\[' $$log; \
	done; \
	exit $$failed

SLVT_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

slvt-share-fails:
	mkdir -p $(SCRIPTS_BUILD)
	! NETLIST=tests/cases/slvt_share_over.v TOP=slvt_share_over LEFS="$(SLVT_LEFS)" $(SLVT_SHARE) \
	  > $(SCRIPTS_BUILD)/slvt_share_over.log
	grep -q '^SLVT SHARE FAIL: slvt_share_over has 66.67 % SLVT cells' $(SCRIPTS_BUILD)/slvt_share_over.log
	@echo "slvt-share refused the netlist with two thirds SLVT"

# CLOCK REPORT
# At the slow and the fast corner, in mode func. Mode shift has the same tree, but OpenSTA passes no edge through
# a clock gate whose SE is held at 1, so the gated registers would have no arrival. The partition's insertion
# delay is held under 250 ps, the top's figures are only reported. A level that has been through sign-off is
# read from its sign-off database with the extracted parasitics, others from their newest database with
# parasitics estimated from placement.
CLOCK_BUILD := $(SCRIPTS_BUILD)/clock_report
CLOCK_LATENCY_LIMIT_PS := 250
signed_off_odb = $(and $(wildcard $(SIGNOFF_$(1))/parasitics/SS.spef),$(wildcard $(SIGNOFF_$(1))/layout/final.odb))
PARTITION_TREE_ODB = $(or $(call signed_off_odb,mf_partition),$(call latest_odb,$(PARTITION_RESULTS),$(TREE_STAGES)))
TOP_TREE_ODB       = $(or $(call signed_off_odb,bosten_mf),$(call latest_odb,$(TOP_RESULTS),$(TREE_STAGES)))
clock_spef = $(if $(call signed_off_odb,$(1)),$(SIGNOFF_$(1))/parasitics/$$corner.spef)

# $(1) level, $(2) database, $(3) latency limit or nothing, $(4) slow and $(5) fast views of hardened blocks
define clock_report_level
for mode in func; do \
  for corner in SS FF; do \
    if [ $$corner = SS ]; then libs="$(SS_LIBS) $(4)"; else libs="$(FF_LIBS) $(5)"; fi; \
    log=$(CLOCK_BUILD)/$(1)_$${mode}_$$corner.log; \
    ODB=$(2) SPEF=$(call clock_spef,$(1)) LIBS="$$libs" SDC=constraints/$(1)/$$mode.sdc MODE=$$mode CORNER=$$corner \
      PORT_EXCLUDE="rst_n ring_rst_n part_id*" LATENCY_LIMIT_PS="$(3)" \
      $(OPENROAD_RUN) scripts/clock_report.tcl > $$log 2>&1 || failed=1; \
    grep -e '^FIGURE' -e '^CLOCK REPORT' -e ': .*registers' -e 'insertion delay' -e 'clock slew' $$log \
      || { echo "clock-report: $$log has no result"; failed=1; }; \
  done; \
done
endef

clock-report:
	@mkdir -p $(CLOCK_BUILD); failed=0; \
	if [ -z "$(PARTITION_TREE_ODB)" ]; then \
	  echo "CLOCK REPORT FAIL: no database of mf_partition after clock tree synthesis"; failed=1; \
	else \
	  echo "mf_partition: $(PARTITION_TREE_ODB)"; \
	  $(call clock_report_level,mf_partition,$(PARTITION_TREE_ODB),$(CLOCK_LATENCY_LIMIT_PS)); \
	fi; \
	if [ -z "$(TOP_TREE_ODB)" ]; then \
	  echo "CLOCK REPORT FAIL: no database of bosten_mf after clock tree synthesis"; failed=1; \
	else \
	  echo "bosten_mf: $(TOP_TREE_ODB)"; \
	  $(call clock_report_level,bosten_mf,$(TOP_TREE_ODB),,$(PARTITION_VIEWS)/mf_partition_slow.lib,$(PARTITION_VIEWS)/mf_partition_fast.lib); \
	fi; \
	exit $$failed

# Twenty buffers ahead of the partition's tree must break the insertion delay limit, and a database without a
# tree must be refused.
clock-report-fails:
	$(if $(PARTITION_TREE_ODB),,$(error clock-report-fails: no database of mf_partition after clock tree synthesis))
	mkdir -p $(CLOCK_BUILD)
	ODB=$(PARTITION_TREE_ODB) DAMAGED=$(CLOCK_BUILD)/damaged.odb \
	  $(OPENROAD_RUN) tests/cases/clock_report_damage.tcl > $(CLOCK_BUILD)/damage.log
	! ODB=$(CLOCK_BUILD)/damaged.odb LIBS="$(SS_LIBS)" SDC=constraints/mf_partition/func.sdc MODE=func CORNER=SS \
	  PORT_EXCLUDE="rst_n ring_rst_n part_id*" LATENCY_LIMIT_PS=$(CLOCK_LATENCY_LIMIT_PS) \
	  $(OPENROAD_RUN) scripts/clock_report.tcl > $(CLOCK_BUILD)/damaged.log 2>&1
	grep -q '^clk: insertion delay .* not under $(CLOCK_LATENCY_LIMIT_PS) ps' $(CLOCK_BUILD)/damaged.log
	! ODB=$(PARTITION_RESULTS)/3_place.odb LIBS="$(SS_LIBS)" SDC=constraints/mf_partition/func.sdc MODE=func \
	  CORNER=SS PORT_EXCLUDE="rst_n ring_rst_n part_id*" LATENCY_LIMIT_PS=$(CLOCK_LATENCY_LIMIT_PS) \
	  $(OPENROAD_RUN) scripts/clock_report.tcl > $(CLOCK_BUILD)/no_tree.log 2>&1
	grep -q '^CLOCK REPORT FAIL: .* no clock tree is built' $(CLOCK_BUILD)/no_tree.log
	@echo "clock-report refused the delayed tree and the database without one"

# IR SUM
# Each level's share is its locked limit. The 3% is the requirement for both levels together.
limits_value = $(shell sed -n 's/^$(2) *= *//p' signoff/$(1).limits.toml)
IR_SUM = PARTITION_LIMIT_PCT=$(call limits_value,mf_partition,ir_drop_pct) \
  TOP_LIMIT_PCT=$(call limits_value,bosten_mf,ir_drop_pct) LIMIT_PCT=3.0 tclsh scripts/ir_sum.tcl

ir-sum:
	PARTITION_REPORT=$(SIGNOFF_mf_partition)/report.json TOP_REPORT=$(SIGNOFF_bosten_mf)/report.json $(IR_SUM)

ir-sum-fails:
	mkdir -p $(SCRIPTS_BUILD)
	! PARTITION_REPORT=tests/cases/ir_sum_partition.json TOP_REPORT=tests/cases/ir_sum_top.json $(IR_SUM) \
	  > $(SCRIPTS_BUILD)/ir_sum_over.log
	grep -q '^VDD: 3.200 % in all, over 3.0 %' $(SCRIPTS_BUILD)/ir_sum_over.log
	! PARTITION_REPORT=tests/cases/ir_sum_partition.json TOP_REPORT=tests/cases/ir_sum_missing.json $(IR_SUM) \
	  > $(SCRIPTS_BUILD)/ir_sum_missing.log
	grep -q '^IR SUM FAIL: .* has no figure ir_drop_pct' $(SCRIPTS_BUILD)/ir_sum_missing.log
	@echo "ir-sum refused the drops over 3% and the report without a figure"

# FLAT TIMING
# With both levels signed off, their extracted netlists and parasitics are timed with propagated clocks. Until
# then the newest databases are timed with parasitics estimated from placement, and with ideal clocks unless
# both levels have a tree.
FLAT_BUILD     := $(SCRIPTS_BUILD)/flat_timing
FLAT_INSTANCES := u_part0 u_part1 u_part2 u_part3
FLAT_RUNS      := func_SS func_FF shift_SS shift_FF
FLAT_EXTRACTED := $(and $(wildcard $(SIGNOFF_mf_partition)/layout/final.v),$(wildcard $(SIGNOFF_bosten_mf)/layout/final.v))

PARTITION_FLAT_ODB = $(call latest_odb,$(PARTITION_RESULTS),$(STITCHED_STAGES))
TOP_FLAT_ODB       = $(call latest_odb,$(TOP_RESULTS),$(STITCHED_STAGES))

# The block's own ports count from the mean arrival at the top's registers, as in the top's sign-off, where the
# partitions are blocks and stay out of the mean. Flat, the SDC's helper would count the partitions'
# registers too, four fifths of all, and move the reference of every block port with the partitions' clock.
# With both levels signed off, the top is therefore timed with the hand-off SDC, whose reference register is
# the one that the top's sign-off picks.
ifneq ($(FLAT_EXTRACTED),)
flat_netlist   = $(SIGNOFF_$(1))/layout/final.v
flat_spef      = $(SIGNOFF_$(1))/parasitics/$$corner.spef
flat_top_sdc   = $(HANDOFF)/constraints/bosten_mf/$${mode}_$$corner.sdc
FLAT_SDC_FILES = $(foreach mode,func shift,$(foreach corner,SS FF,$(HANDOFF)/constraints/bosten_mf/$(mode)_$(corner).sdc))
FLAT_CLOCKS   := 1
FLAT_NOTE     := parasitics extracted at sign-off, clocks propagated, the top's hand-off SDC
else
flat_netlist   = $(FLAT_BUILD)/$(1).v
flat_spef      = $(FLAT_BUILD)/$(1).spef
flat_top_sdc   = constraints/bosten_mf/$$mode.sdc
FLAT_SDC_FILES =
FLAT_CLOCKS   := $(if $(and $(PARTITION_TREE_ODB),$(TOP_TREE_ODB)),1,0)
FLAT_NOTE     := parasitics estimated from placement, not extracted, clocks $(if $(filter 1,$(FLAT_CLOCKS)),propagated,ideal as bosten_mf has no clock tree)
endif

# $(1) folder, $(2) partition database, $(3) top database
define flat_parasitics
ROLE=parasitics ODB=$(2) LIBS="$(SS_LIBS)" NETLIST=$(1)/mf_partition.v SPEF=$(1)/mf_partition.spef \
  $(OPENROAD_RUN) scripts/flat_timing.tcl > $(1)/mf_partition_parasitics.log 2>&1 \
  || { tail -n 5 $(1)/mf_partition_parasitics.log; exit 1; }
ROLE=parasitics ODB=$(3) LIBS="$(SS_LIBS) $(PARTITION_VIEWS)/mf_partition_slow.lib" NETLIST=$(1)/bosten_mf.v \
  SPEF=$(1)/bosten_mf.spef $(OPENROAD_RUN) scripts/flat_timing.tcl > $(1)/bosten_mf_parasitics.log 2>&1 \
  || { tail -n 5 $(1)/bosten_mf_parasitics.log; exit 1; }
endef

flat-timing: $(FLAT_SDC_FILES)
	mkdir -p $(FLAT_BUILD)
	rm -f $(FLAT_BUILD)/budget_*.txt $(FLAT_BUILD)/flat_*.txt
ifeq ($(FLAT_EXTRACTED),)
	$(if $(PARTITION_FLAT_ODB),,$(error flat-timing: no placed database of mf_partition))
	$(if $(TOP_FLAT_ODB),,$(error flat-timing: no placed database of bosten_mf))
	@echo "Estimating parasitics on $(PARTITION_FLAT_ODB) and $(TOP_FLAT_ODB)"
	$(call flat_parasitics,$(FLAT_BUILD),$(PARTITION_FLAT_ODB),$(TOP_FLAT_ODB))
endif
	@for mode in func shift; do \
	  for corner in SS FF; do \
	    if [ $$corner = SS ]; then libs="$(SS_LIBS)"; else libs="$(FF_LIBS)"; fi; \
	    ROLE=budget LIBS="$$libs" NETLISTS=$(call flat_netlist,mf_partition) TOP=mf_partition \
	      SPEF=$(call flat_spef,mf_partition) SDC=constraints/mf_partition/$$mode.sdc MODE=$$mode CORNER=$$corner \
	      PROPAGATED=$(FLAT_CLOCKS) RESULT=$(FLAT_BUILD)/budget_$${mode}_$$corner.txt \
	      sta -no_splash -exit scripts/flat_timing.tcl > $(FLAT_BUILD)/budget_$${mode}_$$corner.log 2>&1 \
	      || { grep -v 'Warning 1212' $(FLAT_BUILD)/budget_$${mode}_$$corner.log | tail -n 5; exit 1; }; \
	    ROLE=flat LIBS="$$libs" NETLISTS="$(call flat_netlist,mf_partition) $(call flat_netlist,bosten_mf)" \
	      TOP=bosten_mf SPEF=$(call flat_spef,bosten_mf) INSTANCE_SPEF=$(call flat_spef,mf_partition) \
	      INSTANCES="$(FLAT_INSTANCES)" SDC=$(flat_top_sdc) MODE=$$mode CORNER=$$corner \
	      PROPAGATED=$(FLAT_CLOCKS) RESULT=$(FLAT_BUILD)/flat_$${mode}_$$corner.txt \
	      sta -no_splash -exit scripts/flat_timing.tcl > $(FLAT_BUILD)/flat_$${mode}_$$corner.log 2>&1 \
	      || { grep -v 'Warning 1212' $(FLAT_BUILD)/flat_$${mode}_$$corner.log | tail -n 5; exit 1; }; \
	  done; \
	done
	ROLE=table RESULTS="$(foreach run,$(FLAT_RUNS),$(FLAT_BUILD)/budget_$(run).txt $(FLAT_BUILD)/flat_$(run).txt)" \
	  INSTANCES="$(FLAT_INSTANCES)" TABLE=$(FLAT_BUILD)/table.txt NOTE="$(FLAT_NOTE)" tclsh scripts/flat_timing.tcl

# A negative flat slack must fail the table, and partitions whose parasitics hold only the clock port must fail
# the flat run.
flat-timing-fails:
	$(if $(PARTITION_FLAT_ODB),,$(error flat-timing-fails: no placed database of mf_partition))
	$(if $(TOP_FLAT_ODB),,$(error flat-timing-fails: no placed database of bosten_mf))
	mkdir -p $(FLAT_BUILD)/damaged
	! ROLE=table RESULTS=tests/cases/flat_timing_negative.txt INSTANCES=u_part0 TABLE=$(FLAT_BUILD)/damaged/table.txt \
	  NOTE="test input" tclsh scripts/flat_timing.tcl > $(FLAT_BUILD)/damaged/table.log
	grep -q '^FLAT TIMING FAIL: 1 negative slacks' $(FLAT_BUILD)/damaged/table.log
	$(call flat_parasitics,$(FLAT_BUILD)/damaged,$(PARTITION_FLAT_ODB),$(TOP_FLAT_ODB))
	! ROLE=flat LIBS="$(SS_LIBS)" NETLISTS="$(FLAT_BUILD)/damaged/mf_partition.v $(FLAT_BUILD)/damaged/bosten_mf.v" \
	  TOP=bosten_mf SPEF=$(FLAT_BUILD)/damaged/bosten_mf.spef INSTANCE_SPEF=tests/cases/flat_timing_clock_only.spef \
	  INSTANCES="$(FLAT_INSTANCES)" SDC=constraints/bosten_mf/func.sdc MODE=func CORNER=SS PROPAGATED=0 \
	  RESULT=$(FLAT_BUILD)/damaged/flat.txt sta -no_splash -exit scripts/flat_timing.tcl \
	  > $(FLAT_BUILD)/damaged/flat.log 2>&1
	grep -q '^FLAT TIMING FAIL: .* drivers have no parasitics' $(FLAT_BUILD)/damaged/flat.log
	@echo "flat-timing refused the negative slack and the partitions without parasitics"

# PORT REPORT
# Load and slew on the top's side of every partition port group, each input's margin to the partition's
# transition limit, and the clock arrival at each partition pin with the partition's registers against the
# top's, from the top's sign-off netlist and parasitics, at SS and FF.
PORT_BUILD := $(SCRIPTS_BUILD)/ports
PORT_SETUP  = NETLIST=$(SIGNOFF_bosten_mf)/layout/final.v SDC=constraints/bosten_mf/func.sdc

.PHONY: port-report port-report-fails
port-report:
	mkdir -p $(PORT_BUILD)
	$(PORT_SETUP) LIBS="$(SS_LIBS) $(PARTITION_VIEWS)/mf_partition_slow.lib" SPEF=$(SIGNOFF_bosten_mf)/parasitics/SS.spef \
	  BOUNDARY=$(PARTITION_VIEWS)/mf_partition_slow.boundary \
	  CORNER=SS INSTANCES="$(FLAT_INSTANCES)" TABLE=$(PORT_BUILD)/SS.txt sta -no_splash -exit scripts/port_report.tcl \
	  > $(PORT_BUILD)/SS.log 2>&1 || { grep -v 'Warning 1212' $(PORT_BUILD)/SS.log | tail -n 5; exit 1; }
	$(PORT_SETUP) LIBS="$(FF_LIBS) $(PARTITION_VIEWS)/mf_partition_fast.lib" SPEF=$(SIGNOFF_bosten_mf)/parasitics/FF.spef \
	  BOUNDARY=$(PARTITION_VIEWS)/mf_partition_fast.boundary CORNER=FF INSTANCES="$(FLAT_INSTANCES)" TABLE=$(PORT_BUILD)/FF.txt sta -no_splash -exit scripts/port_report.tcl \
	  > $(PORT_BUILD)/FF.log 2>&1 || { grep -v 'Warning 1212' $(PORT_BUILD)/FF.log | tail -n 5; exit 1; }
	cat $(PORT_BUILD)/SS.txt $(PORT_BUILD)/FF.txt

# An instance that the top does not have must stop the report.
port-report-fails:
	mkdir -p $(PORT_BUILD)
	! $(PORT_SETUP) LIBS="$(SS_LIBS) $(PARTITION_VIEWS)/mf_partition_slow.lib" SPEF=$(SIGNOFF_bosten_mf)/parasitics/SS.spef \
	  BOUNDARY=$(PARTITION_VIEWS)/mf_partition_slow.boundary CORNER=SS INSTANCES="u_part0 u_part9" TABLE=$(PORT_BUILD)/damaged.txt sta -no_splash -exit scripts/port_report.tcl \
	  > $(PORT_BUILD)/damaged.log 2>&1
	grep -q '^PORT REPORT FAIL: u_part9 has no pins' $(PORT_BUILD)/damaged.log
	@echo "port-report refused an instance that the top does not have"
