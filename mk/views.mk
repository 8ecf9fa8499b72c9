# VIEW COMPARISON
# The partition's abstract, Liberty and boundary files of two releases, each in a folder. The comparison fails
# when the outline, a pin, the pin order or the obstruction outside the pin strip differs.
VIEW_COMPARE_BUILD ?= build/view_compare
VIEW_AFTER         ?= views
VIEW_COMPARE        = $(PYTHON) scripts/view_compare.py

.PHONY: view-compare view-compare-fails

view-compare:
	$(if $(VIEW_BEFORE),,$(error view-compare: name the earlier views, VIEW_BEFORE=...))
	mkdir -p $(VIEW_COMPARE_BUILD)
	$(VIEW_COMPARE) $(VIEW_BEFORE) $(VIEW_AFTER) > $(VIEW_COMPARE_BUILD)/report.txt; status=$$?; \
	  cat $(VIEW_COMPARE_BUILD)/report.txt; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(VIEW_COMPARE_BUILD)/report.txt)" = "VIEW COMPARE PASS" ]

# A copy of VIEW_AFTER with one pin moved must fail, with that pin named.
VIEW_MOVED := $(VIEW_COMPARE_BUILD)/pin_moved

view-compare-fails:
	rm -rf $(VIEW_MOVED)
	mkdir -p $(VIEW_MOVED)
	$(PYTHON) tests/cases/view_compare_pin_moved.py $(VIEW_AFTER) $(VIEW_MOVED)/views > $(VIEW_MOVED)/pin.txt
	! $(VIEW_COMPARE) $(VIEW_AFTER) $(VIEW_MOVED)/views > $(VIEW_MOVED)/report.txt
	grep -e '^  PIN DIFFERS' -e '^FAILED' -e '^VIEW COMPARE' $(VIEW_MOVED)/report.txt
	grep -qxF "  PIN DIFFERS $$(cat $(VIEW_MOVED)/pin.txt)" $(VIEW_MOVED)/report.txt
	test "$$(tail -n 1 $(VIEW_MOVED)/report.txt)" = "VIEW COMPARE FAIL"
	@echo "view-compare refused the abstract with $$(cat $(VIEW_MOVED)/pin.txt) moved"
