# Layers that differ between two sealed GDS files, for a metal-only release
#
# Release 2.2 may change Metal1 to Metal5 and Via1 to Via4 of release 2.1 and nothing else. The
# check lists every GDS layer of either file as identical or differing, writes the table to
# GDS_LAYERS_CSV for the hand-off, and fails when any other layer differs.

GDS_BEFORE ?= $(ECO_RESULTS)/6_final_sealed.gds
GDS_AFTER ?= $(BUILD)/results/ihp-sg13g2/ptt_chip/veto/6_final_sealed.gds
GDS_LAYERS_CSV ?= $(CHECKS)/gds_layers.csv
GDS_LAYERS_BAD = $(CHECKS)/gds_layers_bad

.PHONY: gds-layers gds-layers-bad

gds-layers:
	@for gds in $(GDS_BEFORE) $(GDS_AFTER); do \
	  test -f $$gds || { echo "gds-layers: $$gds is missing"; exit 1; }; \
	done
	@mkdir -p $(CHECKS)
	$(KLAYOUT_PYTHON) scripts/gds_layers.py $(GDS_BEFORE) $(GDS_AFTER) --csv $(GDS_LAYERS_CSV)

# Show that the check fails on Activ and TopMetal1 added to the top cell, and passes the same
# file's Metal2 change alone
gds-layers-bad:
	@test -f $(GDS_BEFORE) || { echo "gds-layers-bad: $(GDS_BEFORE) is missing"; exit 1; }
	@mkdir -p $(GDS_LAYERS_BAD)
	$(KLAYOUT_PYTHON) tests/cases/make_bad_gds_layers.py $(GDS_BEFORE) $(GDS_LAYERS_BAD)/bad.gds $(GDS_LAYERS_BAD)/metal2_only.gds
	@log=$(GDS_LAYERS_BAD)/bad.log; \
	if $(KLAYOUT_PYTHON) scripts/gds_layers.py $(GDS_BEFORE) $(GDS_LAYERS_BAD)/bad.gds > $$log 2>&1; then \
	  cat $$log; echo "gds-layers-bad: the check passed a bad input"; exit 1; \
	fi; \
	grep "differs  \|^FAIL" $$log; \
	if ! grep -q "^FAIL gds_layers: Activ.drawing (1/0) differs" $$log \
	  || ! grep -q "^FAIL gds_layers: TopMetal1.drawing (126/0) differs" $$log \
	  || grep -q "^FAIL gds_layers: Metal2" $$log; then \
	  cat $$log; echo "gds-layers-bad: the check failed, but not on Activ and TopMetal1 alone"; exit 1; \
	fi; \
	echo "gds-layers-bad: the check failed on Activ and TopMetal1 as it should"
	@log=$(GDS_LAYERS_BAD)/metal2_only.log; \
	if ! $(KLAYOUT_PYTHON) scripts/gds_layers.py $(GDS_BEFORE) $(GDS_LAYERS_BAD)/metal2_only.gds > $$log 2>&1; then \
	  cat $$log; echo "gds-layers-bad: the check failed the Metal2 change alone"; exit 1; \
	fi; \
	grep "differs  \|^PASS" $$log; \
	grep -q "^PASS gds_layers: 1 differing, all allowed: Metal2.drawing (10/0)" $$log \
	  || { cat $$log; echo "gds-layers-bad: the check passed, but did not list Metal2 alone"; exit 1; }; \
	echo "gds-layers-bad: the check passed the Metal2 change alone as it should"
