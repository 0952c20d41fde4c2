# Spare-cell clusters

SPARE_DB ?= $(or $(wildcard $(FINAL_DB)),$(wildcard $(RESULTS)/4_cts.odb),$(RESULTS)/3_place.odb)

.PHONY: spare-check spare-check-bad

# Spare clusters complete, and one within 150 um of every site
spare-check:
	@mkdir -p $(CHECKS); SPARE_DB=$(SPARE_DB) SPARE_USED=$(SPARE_USED) $(OPENROAD) -no_init -exit scripts/spare_check.tcl \
	  > $(CHECKS)/spare_check.log 2>&1; status=$$?; grep "^PASS\|^FAIL\|^INFO\|^spare_check" $(CHECKS)/spare_check.log; exit $$status

spare-check-bad:
	@mkdir -p $(CHECKS)
	GOOD_DB=$(SPARE_DB) BAD_DB=$(CHECKS)/bad_spares.odb $(OPENROAD) -no_init -exit tests/cases/make_bad_spares.tcl
	$(call expect_failure,spare-check-bad,SPARE_DB=$(CHECKS)/bad_spares.odb $(OPENROAD) -no_init -exit scripts/spare_check.tcl,^FAIL largest distance,$(CHECKS)/spare_check_bad.log)
