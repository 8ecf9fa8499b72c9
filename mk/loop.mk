# LOOP REPORT
# The read-modify-write loop of each sub-bank on the partition's routed layout, from a sign-off run's netlist
# and SS parasitics, with the register file's view that sign-off reads. LOOP_RUN picks another sign-off run.
LOOP_RUN      ?= $(SIGNOFF_mf_partition)
LOOP_BUILD    ?= $(SCRIPTS_BUILD)/loop_report
LOOP_SUBBANKS := 0 1 2 3
LOOP_LIBS      = $(filter-out %/fakeregfile_128x64.lib,$(SS_LIBS)) $(MACRO_POWER_VIEW)

# $(1) sign-off run, $(2) report, $(3) sub-banks. A run passes only on a report whose last line says so.
define loop_report_run
rm -f $(2); \
NETLIST=$(1)/layout/final.v SPEF=$(1)/parasitics/SS.spef LIBS="$(LOOP_LIBS)" SDC=constraints/mf_partition/func.sdc \
  SUBBANKS="$(3)" REPORT=$(2) sta -threads $(SCRIPTS_THREADS) -no_splash -exit scripts/loop_report_routed.tcl \
  > $(2:.txt=.log) 2>&1; \
if tail -n 1 $(2) 2>/dev/null | grep -q '^LOOP REPORT PASS'; then \
  sed -n '/^sub-bank/,/^$$/p' $(2); tail -n 1 $(2); \
else \
  grep '^LOOP REPORT FAIL' $(2:.txt=.log) \
    || { echo "LOOP REPORT FAIL: the run stopped, last lines of $(2:.txt=.log):"; tail -n 5 $(2:.txt=.log); }; \
  false; \
fi
endef

.PHONY: loop-report loop-report-fails

loop-report:
	@mkdir -p $(LOOP_BUILD); \
	echo "mf_partition: $(LOOP_RUN)"; \
	$(call loop_report_run,$(LOOP_RUN),$(LOOP_BUILD)/loop.txt,$(LOOP_SUBBANKS))

# A sign-off run without its SS parasitics, one whose parasitics stop after ten nets, and a sub-bank that the
# partition does not have must each stop the report.
LOOP_DAMAGED  = $(LOOP_BUILD)/damaged

loop-report-fails:
	test -s $(LOOP_RUN)/layout/final.v
	test -s $(LOOP_RUN)/parasitics/SS.spef
	rm -rf $(LOOP_DAMAGED)
	mkdir -p $(LOOP_DAMAGED)/no_parasitics/layout $(LOOP_DAMAGED)/ten_nets/layout $(LOOP_DAMAGED)/ten_nets/parasitics
	ln -s $(abspath $(LOOP_RUN))/layout/final.v $(LOOP_DAMAGED)/no_parasitics/layout/final.v
	! { $(call loop_report_run,$(LOOP_DAMAGED)/no_parasitics,$(LOOP_DAMAGED)/no_parasitics.txt,$(LOOP_SUBBANKS)); }
	grep -q '^LOOP REPORT FAIL: no file $(LOOP_DAMAGED)/no_parasitics/parasitics/SS.spef' $(LOOP_DAMAGED)/no_parasitics.log
	ln -s $(abspath $(LOOP_RUN))/layout/final.v $(LOOP_DAMAGED)/ten_nets/layout/final.v
	awk '{print} /^\*END/ {if (++nets == 10) exit}' $(LOOP_RUN)/parasitics/SS.spef > $(LOOP_DAMAGED)/ten_nets/parasitics/SS.spef
	! { $(call loop_report_run,$(LOOP_DAMAGED)/ten_nets,$(LOOP_DAMAGED)/ten_nets.txt,$(LOOP_SUBBANKS)); }
	grep -q '^LOOP REPORT FAIL: .* drivers in .* have no parasitics' $(LOOP_DAMAGED)/ten_nets.log
	! { $(call loop_report_run,$(LOOP_RUN),$(LOOP_DAMAGED)/subbank4.txt,$(LOOP_SUBBANKS) 4); }
	grep -q '^LOOP REPORT FAIL: sub-bank 4 has no loop path' $(LOOP_DAMAGED)/subbank4.log
	@echo "loop-report refused the run without parasitics, the parasitics of ten nets and a fifth sub-bank"
