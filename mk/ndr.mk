# SPACING TO THE CLOCK TREE'S RULE
# Every signal wire against every wire of a net with a non-default rule on its layer, or with NDR_REFERENCE only
# the nets whose wires differ from that database. Sign-off's routing check holds those nets to the LEF's
# spacing, this one to the rule's.
NDR_BUILD  ?= build/ndr_spacing
NDR_RUN     = $(OPENROAD) -python -threads 1 -no_splash -exit
NDR_SUMMARY = grep -v -e '^PLACE ' -e '^SPECIAL ' -e '^\[' -e '^$$'

.PHONY: ndr-spacing ndr-spacing-fails

ndr-spacing:
	$(if $(NDR_ODB),,$(error ndr-spacing: name the routed database, NDR_ODB=...))
	mkdir -p $(NDR_BUILD)
	rm -f $(NDR_BUILD)/report.txt
	NDR_ODB=$(abspath $(NDR_ODB)) NDR_REFERENCE=$(if $(NDR_REFERENCE),$(abspath $(NDR_REFERENCE))) \
	  NDR_REPORT=$(NDR_BUILD)/report.txt $(NDR_RUN) scripts/ndr_spacing.py > $(NDR_BUILD)/run.log 2>&1; \
	  $(NDR_SUMMARY) $(NDR_BUILD)/run.log; \
	  test "$$(tail -n 1 $(NDR_BUILD)/report.txt)" = "NDR SPACING PASS"

# A copy of the released partition with one signal wire moved next to a clock wire must fail, with that place
# listed. NDR_ODB picks another routed database.
NDR_DAMAGE_BASE = $(or $(NDR_ODB),build/flow/mf_partition/results/asap7/mf_partition/eco/6_final.odb)

ndr-spacing-fails:
	test -s $(NDR_DAMAGE_BASE)
	mkdir -p $(NDR_BUILD)/damaged
	rm -f $(NDR_BUILD)/damaged/report.txt
	NDR_ODB=$(NDR_DAMAGE_BASE) DAMAGED=$(NDR_BUILD)/damaged/damaged.odb EXPECTED=$(NDR_BUILD)/damaged/expected.txt \
	  $(NDR_RUN) tests/cases/ndr_spacing_damage.py > $(NDR_BUILD)/damaged/damage.log 2>&1 \
	  || { cat $(NDR_BUILD)/damaged/damage.log; exit 1; }
	! NDR_ODB=$(NDR_BUILD)/damaged/damaged.odb NDR_REFERENCE=$(NDR_DAMAGE_BASE) \
	  NDR_REPORT=$(NDR_BUILD)/damaged/report.txt $(NDR_RUN) scripts/ndr_spacing.py > $(NDR_BUILD)/damaged/run.log 2>&1
	$(NDR_SUMMARY) $(NDR_BUILD)/damaged/run.log
	test "$$(tail -n 1 $(NDR_BUILD)/damaged/report.txt)" = "NDR SPACING FAIL"
	grep -F -f $(NDR_BUILD)/damaged/expected.txt $(NDR_BUILD)/damaged/report.txt
	@echo "ndr-spacing refused the wire moved next to the clock wire"
