# SPARE CELLS
# Each level's spares against its plan, on its sign-off database, and where they stood after detailed placement.
SPARE_BUILD   := $(SCRIPTS_BUILD)/spare_report
SPARE_REPORT   = $(OPENROAD) -threads $(SCRIPTS_THREADS) -python -no_splash -exit scripts/spare_report.py
SPARE_REFERENCE_mf_partition ?= build/flow/mf_partition/results/asap7/mf_partition/base/3_place.odb
SPARE_REFERENCE_bosten_mf    ?= build/flow/bosten_mf/results/asap7/bosten_mf/base/3_place.odb

.PHONY: spare-report spare-report-fails

# $(1) level, $(2) database. A level passes only on a report whose last line says so.
define spare_report_level
rm -f $(SPARE_BUILD)/$(1).rpt; \
ODB=$(2) PLAN=flow/$(1)/spares.csv SPARE_REFERENCE=$(SPARE_REFERENCE_$(1)) REPORT=$(SPARE_BUILD)/$(1).rpt \
  $(SPARE_REPORT) > $(SPARE_BUILD)/$(1).log 2>&1 || failed=1; \
if [ -f $(SPARE_BUILD)/$(1).rpt ]; then \
  grep -e '^plan ' -e '^spares:' -e '^cannot report' -e '^SPARE REPORT' $(SPARE_BUILD)/$(1).rpt; \
else \
  echo "spare-report: no report of $(1), last lines of $(SPARE_BUILD)/$(1).log:"; tail -n 5 $(SPARE_BUILD)/$(1).log; \
fi; \
[ "$$(tail -n 1 $(SPARE_BUILD)/$(1).rpt 2>/dev/null)" = "SPARE REPORT PASS" ] || failed=1
endef

spare-report:
	@mkdir -p $(SPARE_BUILD); failed=0; \
	echo "mf_partition: $(PARTITION_RESULTS)/6_final.odb"; \
	$(call spare_report_level,mf_partition,$(PARTITION_RESULTS)/6_final.odb); \
	echo "bosten_mf: $(TOP_RESULTS)/6_final.odb"; \
	$(call spare_report_level,bosten_mf,$(TOP_RESULTS)/6_final.odb); \
	exit $$failed

# The damaged copy of the partition must fail the report on each damage that tests/cases/spare_damage.py lists,
# naming the damaged item.
SPARE_DAMAGED := $(SPARE_BUILD)/damaged

spare-report-fails:
	mkdir -p $(SPARE_DAMAGED)
	ODB=$(PARTITION_RESULTS)/6_final.odb DAMAGED=$(SPARE_DAMAGED)/damaged.odb DAMAGE_LIST=$(SPARE_DAMAGED)/damage.txt \
	  $(OPENROAD) -threads $(SCRIPTS_THREADS) -python -no_splash -exit tests/cases/spare_damage.py \
	  > $(SPARE_DAMAGED)/damage.log 2>&1 || { tail -n 5 $(SPARE_DAMAGED)/damage.log; exit 1; }
	test -s $(SPARE_DAMAGED)/damage.txt
	rm -f $(SPARE_DAMAGED)/mf_partition.rpt
	! ODB=$(SPARE_DAMAGED)/damaged.odb PLAN=flow/mf_partition/spares.csv SPARE_REFERENCE=$(PARTITION_RESULTS)/6_final.odb \
	  REPORT=$(SPARE_DAMAGED)/mf_partition.rpt $(SPARE_REPORT) > $(SPARE_DAMAGED)/report.log 2>&1
	test "$$(tail -n 1 $(SPARE_DAMAGED)/mf_partition.rpt)" = "SPARE REPORT FAIL"
	while IFS="$$(printf '\t')" read -r check item; do \
	  grep -F -e "$$item" $(SPARE_DAMAGED)/mf_partition.rpt | grep -q "^$$check  *FAIL " \
	    || { echo "spare-report-fails: no $$check FAIL naming '$$item'"; exit 1; }; \
	done < $(SPARE_DAMAGED)/damage.txt
	@echo "spare-report refused the floating input, the cleared dont_touch and the moved tie cell"

# SPARE POWER
# What the spares and tie cells draw at TT on each level's sign-off netlist and parasitics, with the timer's
# vectorless activity. A measure for the release record, not a pass or fail.
TT_LIBS := $(call corner_libs,TT)

.PHONY: spare-power
spare-power:
	@mkdir -p $(SPARE_BUILD)
	ODB=$(PARTITION_RESULTS)/6_final.odb LIBS="$(TT_LIBS)" SDC=constraints/mf_partition/func.sdc \
	  SPEF=$(SIGNOFF_mf_partition)/parasitics/TT.spef $(OPENROAD_RUN) scripts/spare_power.tcl \
	  > $(SPARE_BUILD)/mf_partition_power.log 2>&1 || { tail -n 5 $(SPARE_BUILD)/mf_partition_power.log; exit 1; }
	@echo "mf_partition:"; grep -e ' cells ' $(SPARE_BUILD)/mf_partition_power.log
	ODB=$(TOP_RESULTS)/6_final.odb LIBS="$(TT_LIBS) $(PARTITION_VIEWS)/mf_partition_typical.lib" \
	  SDC=constraints/bosten_mf/func.sdc SPEF=$(SIGNOFF_bosten_mf)/parasitics/TT.spef $(OPENROAD_RUN) \
	  scripts/spare_power.tcl > $(SPARE_BUILD)/bosten_mf_power.log 2>&1 || { tail -n 5 $(SPARE_BUILD)/bosten_mf_power.log; exit 1; }
	@echo "bosten_mf:"; grep -e ' cells ' $(SPARE_BUILD)/bosten_mf_power.log
