# Release 1.1: the latency-buffer parity check as a functional ECO on release 1.0
#
# eco/lbuf_parity.patch changes a copy of the RTL, the testbench and the reference model in
# build/parity_src; rtl/, tb/ and model/ stay those of release 1.0. The patched RTL is
# synthesized afresh (the netlist that equivalence is proved against), and flow/eco_parity.tcl
# copies the new registers' logic into the routed database of release 1.0, places it in filler
# space, stitches it into the scan chains and routes the changed nets. The flow variant
# 'parity' then makes its final report, GDS, seal ring and fill as the main flow does.

PARITY_SRC = build/parity_src
PARITY_RESULTS = $(BUILD)/results/ihp-sg13g2/ptt_chip/parity
PARITY_LOGS = $(BUILD)/logs/ihp-sg13g2/ptt_chip/parity
PARITY_REPORTS = $(BUILD)/reports/ihp-sg13g2/ptt_chip/parity
PARITY_STAMPS = $(BUILD)/stamps/parity
# The patched copy's RTL files, read when a recipe runs
PARITY_FILES = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(PARITY_SRC)/design.json"))["files"]))')
PARITY_PATHS = $$($(PYTHON) -c 'import json, os; print(" ".join(os.path.abspath(f) for f in json.load(open("$(PARITY_SRC)/design.json"))["files"]))')


# Patched copy of the sources, with its design description naming the copy's files
parity-src: $(PARITY_SRC)/design.json
$(PARITY_SRC)/design.json: eco/lbuf_parity.patch design.json $(wildcard rtl/*.sv tb/*.sv model/*.sv)
	@rm -rf $(PARITY_SRC); mkdir -p $(PARITY_SRC)
	@cp -r design.json rtl tb model $(PARITY_SRC)/
	@patch -s -d $(PARITY_SRC) -p1 < eco/lbuf_parity.patch || { rm -rf $(PARITY_SRC); echo "parity-src: the patch does not apply"; exit 1; }
	@sed -i 's#"\(rtl\|tb\|model\)/#"$(PARITY_SRC)/\1/#' $@
	@echo "parity-src: $(PARITY_SRC) patched"

# Fresh synthesis of the patched RTL, with the flow's own settings, in the flow variant 'parity'
$(PARITY_STAMPS)/synth: $(PARITY_SRC)/design.json FORCE
	@$(STAMP) $@ --sections Synthesis --files $(PARITY_FILES)

parity-synth: $(PARITY_RESULTS)/1_2_yosys.v
$(PARITY_RESULTS)/1_2_yosys.v: $(PARITY_STAMPS)/synth
	@echo "parity: synthesis of the patched RTL"
	$(ORFS) FLOW_VARIANT=parity VERILOG_FILES="$(PARITY_PATHS)" do-yosys-canonicalize do-yosys
	@grep -A3 "Chip area" $(PARITY_REPORTS)/synth_stat.txt | head -4

# Parity check ECO on the routed database of release 1.0, then its final report and GDS
PARITY_BASE_DB = $(ECO_RESULTS)/6_final.odb
$(PARITY_STAMPS)/eco: $(PARITY_RESULTS)/1_2_yosys.v $(PARITY_BASE_DB) FORCE
	@$(BACKEND_STAMP) $@ --files flow/eco_parity.tcl scripts/eco_patch.py $(RESULTS)/1_2_yosys.v \
	  $(PARITY_RESULTS)/1_2_yosys.v $(PARITY_BASE_DB)

parity-eco: $(PARITY_RESULTS)/6_final.odb
$(PARITY_RESULTS)/6_final.odb: $(PARITY_STAMPS)/eco
	@echo "parity: ECO on the routed database of release 1.0"
	$(PYTHON) scripts/eco_patch.py --synth $(PARITY_RESULTS)/1_2_yosys.v --base $(RESULTS)/1_2_yosys.v \
	  --out $(PARITY_RESULTS)/eco_parity_patch.tcl
	@mkdir -p $(PARITY_LOGS) $(PARITY_REPORTS)
	@PARITY_BASE_DB=$(abspath $(PARITY_BASE_DB)) PARITY_PATCH=$(abspath $(PARITY_RESULTS)/eco_parity_patch.tcl) \
	  $(ORFS) FLOW_VARIANT=parity run RUN_SCRIPT=$(abspath flow/eco_parity.tcl) RUN_LOG_NAME_STEM=6_0_eco_parity \
	  > /dev/null 2>&1; grep "^eco_parity: [0-9]\|worst setup\|removed" $(PARITY_LOGS)/6_0_eco_parity.log; \
	  grep -q "^eco_parity: done" $(PARITY_LOGS)/6_0_eco_parity.log || { echo "parity: the ECO failed"; exit 1; }
	$(ORFS) FLOW_VARIANT=parity do-6_report do-gds
	@grep "^final" $(PARITY_LOGS)/6_report.log

# Trial placement of the ECO, timed before anything is routed
parity-trial: $(PARITY_RESULTS)/1_2_yosys.v
	$(PYTHON) scripts/eco_patch.py --synth $(PARITY_RESULTS)/1_2_yosys.v --base $(RESULTS)/1_2_yosys.v \
	  --out $(PARITY_RESULTS)/eco_parity_patch.tcl
	@mkdir -p $(PARITY_LOGS) $(PARITY_REPORTS)
	@PARITY_TRIAL=1 PARITY_BASE_DB=$(abspath $(PARITY_BASE_DB)) PARITY_PATCH=$(abspath $(PARITY_RESULTS)/eco_parity_patch.tcl) \
	  $(ORFS) FLOW_VARIANT=parity run RUN_SCRIPT=$(abspath flow/eco_parity.tcl) RUN_LOG_NAME_STEM=6_0_eco_parity_trial \
	  > /dev/null 2>&1; grep "^eco_parity: [0-9]\|worst setup" $(PARITY_LOGS)/6_0_eco_parity_trial.log; \
	  grep -q "^eco_parity: trial done" $(PARITY_LOGS)/6_0_eco_parity_trial.log

# Seal ring and fill, as for release 1.0
$(PARITY_STAMPS)/gds: $(PARITY_STAMPS)/eco FORCE
	@$(BACKEND_STAMP) $@ --after $< --files $(wildcard scripts/seal_fill.*)

parity-gds: $(PARITY_RESULTS)/6_final_sealed.gds
$(PARITY_RESULTS)/6_final_sealed.gds: $(PARITY_STAMPS)/gds | $(PARITY_RESULTS)/6_final.odb
	@echo "parity: seal ring and fill"
	scripts/seal_fill.sh $(PARITY_RESULTS)/6_final.gds $(PARITY_RESULTS)/6_final.def $@ > $(PARITY_LOGS)/7_seal_fill.log 2>&1; \
	  status=$$?; grep "^gds" $(PARITY_LOGS)/7_seal_fill.log; exit $$status

# Saturation and clear of the parity count, proved on ptt_lbuf_parity alone
PARITY_PROOF = build/parity_proof
parity-proof: $(PARITY_SRC)/design.json
	@sby -f -d $(PARITY_PROOF) tests/cases/lbuf_parity.sby > $(PARITY_PROOF).log 2>&1; status=$$?; \
	  grep "summary\|DONE" $(PARITY_PROOF).log; \
	  if [ $$status = 0 ] && grep -q "DONE (PASS" $(PARITY_PROOF).log; then echo "parity-proof: PASS"; \
	  else echo "FAIL parity-proof: see $(PARITY_PROOF).log"; exit 1; fi

# Show the proof failing on a count that wraps and on a clear that drops the error of its cycle
parity-proof-bad: $(PARITY_SRC)/design.json
	@status=0; for fault in wrap clear; do \
	  dir=$(PARITY_PROOF)_bad/$$fault; rm -rf $$dir; mkdir -p $$dir; \
	  case $$fault in \
	    wrap) sed 's/else if (sum\[16\])/else if (1'"'"'b0)/' $(PARITY_SRC)/rtl/ptt_lbuf_parity.sv > $$dir/ptt_lbuf_parity.sv ;; \
	    clear) sed 's/count <= {15.d0, increment};/count <= 16'"'"'d0;/' $(PARITY_SRC)/rtl/ptt_lbuf_parity.sv > $$dir/ptt_lbuf_parity.sv ;; \
	  esac; \
	  if cmp -s $$dir/ptt_lbuf_parity.sv $(PARITY_SRC)/rtl/ptt_lbuf_parity.sv; then echo "parity-proof-bad: $$fault left the RTL unchanged"; status=1; continue; fi; \
	  sed "s#build/parity_src/rtl/ptt_lbuf_parity.sv#$$dir/ptt_lbuf_parity.sv#" tests/cases/lbuf_parity.sby > $$dir.sby; \
	  if sby -f -d $$dir/proof $$dir.sby > $$dir.log 2>&1; then echo "parity-proof-bad: the proof passed with $$fault"; status=1; \
	  else grep "Assert failed\|DONE" $$dir.log | head -2; echo "parity-proof-bad: $$fault failed as it should"; fi; \
	done; exit $$status

# Release 1.1's own checks
# The checks of release 1.0 run on the parity variant's database, GDS and sign-off run, and
# three more compare it with release 1.0 and prove the count.
PARITY_SIGNOFF_OUT = build/signoff/ptt_chip-parity
PARITY_CHECKS = build/checks_parity
PARITY_CHECK_VARS = FINAL_DB=$(PARITY_RESULTS)/6_final.odb FINAL_GDS=$(PARITY_RESULTS)/6_final.gds \
  CHECKS=$(PARITY_CHECKS) SIGNOFF_OUT=$(PARITY_SIGNOFF_OUT) TIMED_RESULTS=$(PARITY_RESULTS) \
  FLOW_TIMING=$(PARITY_REPORTS)/flow_timing
PARITY_OWN_CHECKS = scan-shift clock-report hold-share utilization tm2-spacing

.PHONY: parity-src parity-synth parity-eco parity-trial parity-gds parity-proof parity-proof-bad parity-picture \
  parity-own-checks parity-own-checks-bad parity-xcheck parity-timing parity-timing-bad parity-views parity-views-check

parity-own-checks:
	@status=0; \
	for check in $(PARITY_OWN_CHECKS); do $(MAKE) --no-print-directory $$check $(PARITY_CHECK_VARS) || status=1; done; \
	{ $(MAKE) --no-print-directory flow-timing $(PARITY_CHECK_VARS) && \
	  $(MAKE) --no-print-directory correlation $(PARITY_CHECK_VARS); } || status=1; \
	for check in parity-xcheck parity-proof parity-timing; do $(MAKE) --no-print-directory $$check || status=1; done; \
	if [ $$status = 0 ]; then echo "parity-own-checks: PASS"; else echo "parity-own-checks: FAIL"; fi; exit $$status

parity-own-checks-bad:
	@status=0; \
	for check in $(PARITY_OWN_CHECKS) correlation; do $(MAKE) --no-print-directory $$check-bad $(PARITY_CHECK_VARS) || status=1; done; \
	for check in parity-proof-bad parity-timing-bad; do $(MAKE) --no-print-directory $$check || status=1; done; \
	if [ $$status = 0 ]; then echo "parity-own-checks-bad: every check failed on its bad input"; fi; exit $$status

# Four-state reset check of the patched RTL
PARITY_XCHECK_ROOT = build/parity_xcheck_root
parity-xcheck: $(PARITY_SRC)/design.json
	@rm -rf $(PARITY_XCHECK_ROOT); mkdir -p $(PARITY_XCHECK_ROOT)
	@ln -s $(abspath $(PARITY_SRC)/rtl) $(PARITY_XCHECK_ROOT)/rtl
	@sed 's#"$(PARITY_SRC)/#"#' $(PARITY_SRC)/design.json > $(PARITY_XCHECK_ROOT)/design.json
	$(PYTHON) scripts/xcheck.py --root $(PARITY_XCHECK_ROOT) --work $(PARITY_CHECKS)/xcheck

# Setup and hold of every endpoint against release 1.0, and the new paths at the slow corner
PARITY_TIMING = build/eco_timing
PARITY_SESSIONS = func_slow func_typ func_fast shift_slow shift_typ shift_fast
parity-timing:
	@for release in ptt_chip ptt_chip-parity; do \
	  test -f build/signoff/$$release/report.json || { echo "FAIL parity-timing: build/signoff/$$release/report.json is missing"; exit 1; }; \
	done
	@rm -rf $(PARITY_TIMING)/ptt_chip $(PARITY_TIMING)/ptt_chip-parity; mkdir -p $(PARITY_TIMING)/ptt_chip $(PARITY_TIMING)/ptt_chip-parity
	@for release in ptt_chip ptt_chip-parity; do for session in $(PARITY_SESSIONS); do \
	  SIGNOFF_OUT=build/signoff/$$release MODE=$${session%_*} CORNER=$${session#*_} OUT=$(PARITY_TIMING)/$$release \
	    $(OPENROAD) -no_init -exit -threads 2 scripts/eco_timing.tcl > $(PARITY_TIMING)/$$release/$$session.log 2>&1 & \
	done; wait; done; \
	status=0; for release in ptt_chip ptt_chip-parity; do for session in $(PARITY_SESSIONS); do \
	  grep -q "^eco_timing: done" $(PARITY_TIMING)/$$release/$$session.log || \
	    { grep "^FAIL" $(PARITY_TIMING)/$$release/$$session.log; echo "FAIL parity-timing: $$release $$session"; status=1; }; \
	done; done; exit $$status
	$(PYTHON) scripts/eco_compare.py --before $(PARITY_TIMING)/ptt_chip --after $(PARITY_TIMING)/ptt_chip-parity \
	  --out $(PARITY_TIMING)/compare.txt

# Show the comparison failing on a new path below its margin and on a lost worst hold
parity-timing-bad:
	@rm -rf $(PARITY_TIMING)/bad; cp -r $(PARITY_TIMING)/ptt_chip-parity $(PARITY_TIMING)/bad
	$(PYTHON) tests/cases/make_bad_eco_timing.py $(PARITY_TIMING)/bad
	$(call expect_failure,parity-timing-bad,$(PYTHON) scripts/eco_compare.py --before $(PARITY_TIMING)/ptt_chip --after $(PARITY_TIMING)/bad --out $(PARITY_TIMING)/bad/compare.txt,^FAIL eco_compare: func new path,$(PARITY_TIMING)/bad.log)

# Hand-off views of release 1.1 beside those of release 1.0, read back the same way
PARITY_VIEW_VARS = VIEWS=$(BUILD)/views_parity VIEWS_DB=$(PARITY_RESULTS)/6_final.odb \
  VIEWS_GDS=$(PARITY_RESULTS)/6_final_sealed.gds SIGNOFF_OUT=$(PARITY_SIGNOFF_OUT)
parity-views:
	$(MAKE) --no-print-directory views $(PARITY_VIEW_VARS) PARITY_VIEWS_NESTED=1
parity-views-check:
	$(MAKE) --no-print-directory views-check $(PARITY_VIEW_VARS) PARITY_VIEWS_NESTED=1

# Picture of the region that the ECO changed, its new cells in red
parity-picture:
	@test -f $(PARITY_REPORTS)/eco_parity_cells.txt || { echo "parity-picture: $(PARITY_REPORTS)/eco_parity_cells.txt is missing"; exit 1; }
	$(PYTHON_EXE) scripts/eco_picture.py $(PARITY_RESULTS)/6_final.def $(PARITY_REPORTS)/eco_parity_cells.txt runs/eco_parity_region.png 1400

# make views and make views-check also build and read back release 1.1's views
ifndef PARITY_VIEWS_NESTED
views: parity-views
views-check: parity-views-check
endif
