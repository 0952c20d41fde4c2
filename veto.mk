# Release 2.2: candidate veto after a BC phase error, as a metal-only ECO on release 2.1
#
# eco/veto_rtl.patch changes a copy of the RTL, and eco/veto_bench.patch a copy of the
# testbench, the reference model and the injecting SRAM model, in build/veto_src; rtl/, tb/ and
# model/ stay those of release 2.1. The patched RTL is synthesized afresh (the netlist that
# equivalence is proved against), and flow/eco_veto.tcl wires the change from release 2.1's spare
# cells on release 2.1's final database, with every cell kept.

VETO_SRC = build/veto_src
VETO_PATCHES = eco/veto_rtl.patch $(wildcard eco/veto_bench.patch)

.PHONY: veto-src

# Patched copy of the sources, with its design description naming the copy's files
veto-src: $(VETO_SRC)/design.json
$(VETO_SRC)/design.json: $(VETO_PATCHES) design.json $(wildcard rtl/*.sv tb/*.sv tb/*.v model/*.sv)
	@rm -rf $(VETO_SRC); mkdir -p $(VETO_SRC)
	@cp -r design.json rtl tb model $(VETO_SRC)/
	@for patch in $(VETO_PATCHES); do \
	  patch -s -d $(VETO_SRC) -p1 < $$patch || { rm -rf $(VETO_SRC); echo "veto-src: $$patch does not apply"; exit 1; }; \
	done
	@sed -i 's#"\(rtl\|tb\|model\)/#"$(VETO_SRC)/\1/#' $@
	@echo "veto-src: $(VETO_SRC) patched"

VETO_RESULTS = $(BUILD)/results/ihp-sg13g2/ptt_chip/veto
VETO_LOGS = $(BUILD)/logs/ihp-sg13g2/ptt_chip/veto
VETO_REPORTS = $(BUILD)/reports/ihp-sg13g2/ptt_chip/veto
VETO_STAMPS = $(BUILD)/stamps/veto
VETO_FILES = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(VETO_SRC)/design.json"))["files"]))')
VETO_PATHS = $$($(PYTHON) -c 'import json, os; print(" ".join(os.path.abspath(f) for f in json.load(open("$(VETO_SRC)/design.json"))["files"]))')
VETO_BASE_DB = $(ECO_RESULTS)/6_final.odb

.PHONY: veto-synth veto-access veto-connect veto-route veto-route-pass veto-splice veto-eco veto-gds

# Fresh synthesis of the patched RTL, with the flow's own settings, in the flow variant 'veto'
$(VETO_STAMPS)/synth: $(VETO_SRC)/design.json FORCE
	@$(STAMP) $@ --sections Synthesis --files $(VETO_FILES) flow/synth.tcl

veto-synth: $(VETO_RESULTS)/1_2_yosys.v
$(VETO_RESULTS)/1_2_yosys.v: $(VETO_STAMPS)/synth
	@echo "veto: synthesis of the patched RTL"
	$(ORFS) FLOW_VARIANT=veto VERILOG_FILES="$(VETO_PATHS)" do-yosys-canonicalize do-yosys
	@grep -A3 "Chip area" $(VETO_REPORTS)/synth_stat.txt | head -4

# Spare-cell connections on release 2.1's final database, the changed nets routed in a scratch
# session with every other net held as special wiring, and their wiring spliced back
$(VETO_STAMPS)/eco: $(VETO_BASE_DB) FORCE
	@$(BACKEND_STAMP) $@ --files flow/eco_veto.tcl flow/eco_veto_route.tcl scripts/spare_access.py scripts/veto_splice.py scripts/wire_shapes.py \
	  $(ECO_RESULTS)/6_1_fill.sdc $(VETO_BASE_DB) --text "$(VETO_COUNT_CLUSTERS)" "$(VETO_TOWER_CLUSTERS)" $(VETO_MIN_LAYER) $(VETO_MAX_LAYER) $(VETO_ROUTE_ITERATIONS)

veto-connect:
	@mkdir -p $(VETO_LOGS) $(VETO_REPORTS) $(VETO_RESULTS)
	@VETO_BASE_DB=$(abspath $(VETO_BASE_DB)) VETO_ACCESS=$(abspath $(VETO_RESULTS))/veto_access.txt VETO_COUNT_CLUSTERS="$(VETO_COUNT_CLUSTERS)" VETO_TOWER_CLUSTERS="$(VETO_TOWER_CLUSTERS)" $(ORFS) FLOW_VARIANT=veto run RUN_SCRIPT=$(abspath flow/eco_veto.tcl) \
	  RUN_LOG_NAME_STEM=6_0_veto_connect > /dev/null 2>&1; grep "^eco_veto" $(VETO_LOGS)/6_0_veto_connect.log; \
	  grep -q "^eco_veto: connected" $(VETO_LOGS)/6_0_veto_connect.log || { grep -A3 "Error\|ERROR" $(VETO_LOGS)/6_0_veto_connect.log | head; echo "veto: the connections failed"; exit 1; }

# Further passes release the held neighbours in the remaining violations, three passes at most
veto-route:
	@rm -f $(VETO_RESULTS)/veto_release.txt
	@$(MAKE) --no-print-directory veto-route-pass
	@for pass in 2 3; do \
	  grep -q "^veto_route: 0 router violations" $(VETO_LOGS)/6_0_veto_route.log && break; \
	  grep -q . $(VETO_RESULTS)/veto_neighbours.txt || break; \
	  { cat $(VETO_RESULTS)/veto_neighbours.txt; test ! -f $(VETO_RESULTS)/veto_release.txt || cat $(VETO_RESULTS)/veto_release.txt; } \
	    | sed '/^$$/d' | sort -u > $(VETO_RESULTS)/veto_release.new; \
	  mv $(VETO_RESULTS)/veto_release.new $(VETO_RESULTS)/veto_release.txt; \
	  echo "veto: pass $$pass, releasing `wc -l < $(VETO_RESULTS)/veto_release.txt` neighbouring nets"; \
	  $(MAKE) --no-print-directory veto-route-pass VETO_PASS=$$pass || exit 1; \
	done
	@grep -q "^veto_route: 0 router violations" $(VETO_LOGS)/6_0_veto_route.log || { echo "veto: router violations remain"; exit 1; }
	@grep -q "^veto_route: 0 antenna violations" $(VETO_LOGS)/6_0_veto_route.log || { echo "veto: antenna violations remain"; exit 1; }

veto-route-pass:
	@VETO_BASE_DB=$(abspath $(VETO_BASE_DB)) VETO_MIN_LAYER=$(VETO_MIN_LAYER) VETO_MAX_LAYER=$(VETO_MAX_LAYER) VETO_ROUTE_ITERATIONS=$(VETO_ROUTE_ITERATIONS) $(ORFS) FLOW_VARIANT=veto run RUN_SCRIPT=$(abspath flow/eco_veto_route.tcl) \
	  RUN_LOG_NAME_STEM=6_0_veto_route > /dev/null 2>&1; grep "^veto_route\|ANT\|GRT-0\|overflow" $(VETO_LOGS)/6_0_veto_route.log | head -20; \
	  grep -q "^veto_route: done" $(VETO_LOGS)/6_0_veto_route.log || { grep -B2 -A3 "Error\|ERROR" $(VETO_LOGS)/6_0_veto_route.log | head -20; echo "veto: the routing failed"; exit 1; }
	@cp $(VETO_LOGS)/6_0_veto_route.log $(VETO_LOGS)/6_0_veto_route_pass$(VETO_PASS).log

veto-splice:
	@RESULTS_DIR=$(abspath $(VETO_RESULTS)) $(OPENROAD) -python -no_init -exit scripts/veto_splice.py > $(VETO_LOGS)/6_0_veto_splice.log 2>&1; \
	  grep "veto_splice" $(VETO_LOGS)/6_0_veto_splice.log; grep -q "^veto_splice: done" $(VETO_LOGS)/6_0_veto_splice.log || \
	  { tail -5 $(VETO_LOGS)/6_0_veto_splice.log; echo "veto: the splice failed"; exit 1; }

# Reach of the spare outputs on release 2.1's database
VETO_COUNT_CLUSTERS ?= 26 25 42 43 9 27 44 10 24 41 8 28
VETO_TOWER_CLUSTERS ?= 43 44 26 27 42 25 9 10
VETO_MIN_LAYER ?= Metal1
VETO_MAX_LAYER ?= Metal3
VETO_ROUTE_ITERATIONS ?= 20
VETO_PASS ?= 1
veto-access:
	@mkdir -p $(VETO_RESULTS) $(VETO_LOGS)
	@ODB=$(VETO_BASE_DB) VETO_CLUSTERS="$(sort $(VETO_COUNT_CLUSTERS) $(VETO_TOWER_CLUSTERS))" OUT=$(VETO_RESULTS)/veto_access.txt \
	  $(OPENROAD) -python -no_init -exit scripts/spare_access.py > $(VETO_LOGS)/6_0_veto_access.log 2>&1; \
	  grep -q "^spare_access: done" $(VETO_LOGS)/6_0_veto_access.log || { tail -5 $(VETO_LOGS)/6_0_veto_access.log; echo "veto: the access check failed"; exit 1; }

# The whole change on release 2.1's final database, then its final report and GDS
veto-eco: $(VETO_RESULTS)/6_final.odb
$(VETO_RESULTS)/6_final.odb: $(VETO_STAMPS)/eco
	@echo "veto: metal-only change on release 2.1's final database"
	@rm -f $(VETO_RESULTS)/veto_*.odb $(VETO_RESULTS)/6_*
	$(MAKE) --no-print-directory veto-access veto-connect veto-route veto-splice
	@cp $(VETO_RESULTS)/veto_spliced.odb $(VETO_RESULTS)/6_1_fill.odb
	@cp $(ECO_RESULTS)/6_1_fill.sdc $(VETO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=veto do-6_report do-gds
	@grep "^final" $(VETO_LOGS)/6_report.log
	$(MAKE) --no-print-directory flow-timing TIMED_RESULTS=$(VETO_RESULTS) FLOW_TIMING=$(VETO_REPORTS)/flow_timing

# Seal ring and fill, as for release 2.1, with release 2.1's front-end fill
$(VETO_STAMPS)/gds: $(VETO_STAMPS)/eco FORCE
	@$(BACKEND_STAMP) $@ --after $< --files $(wildcard scripts/seal_fill.*)

veto-gds: $(VETO_RESULTS)/6_final_sealed.gds
$(VETO_RESULTS)/6_final_sealed.gds: $(VETO_STAMPS)/gds | $(VETO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final_sealed.gds
	@echo "veto: seal ring and fill"
	scripts/seal_fill.sh $(VETO_RESULTS)/6_final.gds $(VETO_RESULTS)/6_final.def $@ $(ECO_RESULTS)/6_final_sealed.gds \
	  > $(VETO_LOGS)/7_seal_fill.log 2>&1; \
	  status=$$?; grep "^gds" $(VETO_LOGS)/7_seal_fill.log; exit $$status

# Release 2.2's own checks
# The checks of release 2.1 run on the veto variant's database, GDS and sign-off run; the
# spare-cell check sets aside the cells the change uses, and three more compare the GDS with
# release 2.1's layer by layer, prove the deskew lane after a phase slip and record the worst
# paths through the new logic.
VETO_SIGNOFF_OUT = build/signoff/ptt_chip-veto
VETO_CHECKS = build/checks_veto
VETO_CHECK_VARS = FINAL_DB=$(VETO_RESULTS)/6_final.odb FINAL_GDS=$(VETO_RESULTS)/6_final.gds \
  CHECKS=$(VETO_CHECKS) SIGNOFF_OUT=$(VETO_SIGNOFF_OUT) TIMED_RESULTS=$(VETO_RESULTS) \
  FLOW_TIMING=$(VETO_REPORTS)/flow_timing NETLIST=$(VETO_RESULTS)/1_2_yosys.v \
  SPARE_USED=$(VETO_RESULTS)/veto_used.txt POWER_OUT=$(VETO_CHECKS)/power
VETO_OWN_CHECKS = scan-shift clock-report hold-share utilization tm2-spacing correlation tmr-check macro-regs spare-check

.PHONY: veto-own-checks veto-own-checks-bad veto-xcheck veto-paths veto-nets veto-nets-bad veto-signoff

veto-own-checks:
	@status=0; \
	for check in $(VETO_OWN_CHECKS); do $(MAKE) --no-print-directory $$check $(VETO_CHECK_VARS) || status=1; done; \
	for check in veto-xcheck veto-paths veto-nets gds-layers lane-slip-proof; do $(MAKE) --no-print-directory $$check CHECKS=$(VETO_CHECKS) || status=1; done; \
	if [ $$status = 0 ]; then echo "veto-own-checks: PASS"; else echo "veto-own-checks: FAIL"; fi; exit $$status

veto-own-checks-bad:
	@status=0; \
	for check in $(VETO_OWN_CHECKS); do $(MAKE) --no-print-directory $$check-bad $(VETO_CHECK_VARS) || status=1; done; \
	for check in veto-nets-bad gds-layers-bad lane-slip-proof-bad; do $(MAKE) --no-print-directory $$check CHECKS=$(VETO_CHECKS) || status=1; done; \
	if [ $$status = 0 ]; then echo "veto-own-checks-bad: every check failed on its bad input"; fi; exit $$status

# Four-state reset check of the patched RTL
VETO_XCHECK_ROOT = build/veto_xcheck_root
veto-xcheck: $(VETO_SRC)/design.json
	@rm -rf $(VETO_XCHECK_ROOT); mkdir -p $(VETO_XCHECK_ROOT)
	@ln -s $(abspath $(VETO_SRC)/rtl) $(VETO_XCHECK_ROOT)/rtl
	@sed 's#"$(VETO_SRC)/#"#' $(VETO_SRC)/design.json > $(VETO_XCHECK_ROOT)/design.json
	$(PYTHON) scripts/xcheck.py --root $(VETO_XCHECK_ROOT) --work $(VETO_CHECKS)/xcheck

# Worst setup and hold through the new logic in each mode and corner, on sign-off's database
VETO_PATH_REPORTS = $(VETO_CHECKS)/paths
veto-paths:
	@test -f $(VETO_SIGNOFF_OUT)/report.json || { echo "FAIL veto-paths: $(VETO_SIGNOFF_OUT)/report.json is missing"; exit 1; }
	@mkdir -p $(VETO_PATH_REPORTS); for mode in func shift; do for corner in slow typ fast; do \
	  SIGNOFF_OUT=$(VETO_SIGNOFF_OUT) MODE=$$mode CORNER=$$corner OUT=$(VETO_PATH_REPORTS) FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -no_init -exit -threads 2 scripts/veto_paths.tcl > $(VETO_PATH_REPORTS)/$${mode}_$$corner.log 2>&1 & \
	done; done; wait; \
	status=0; for mode in func shift; do for corner in slow typ fast; do \
	  grep "^veto_paths: $$mode\|^FAIL" $(VETO_PATH_REPORTS)/$${mode}_$$corner.log; \
	  grep -q "^veto_paths: done" $(VETO_PATH_REPORTS)/$${mode}_$$corner.log || { echo "FAIL veto-paths: $$mode $$corner"; status=1; }; \
	done; done; exit $$status

# Sign-off of release 2.2, its own checks and its power breakdown
veto-signoff: veto-synth veto-gds
	@status=0; \
	signoff run signoff/ptt_chip_veto.toml -D build=$(BUILD) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory veto-own-checks || status=1; \
	$(MAKE) --no-print-directory power-breakdown $(VETO_CHECK_VARS) || status=1; \
	if [ $$status = 0 ]; then echo "veto-signoff: passed"; else echo "veto-signoff: FAILED"; fi; exit $$status

# Nets whose wires differ from release 2.1's: each one the change touched or a listed neighbour,
# and as many as sign-off's frozen check counts
VETO_NETS_ARGS = --start $(VETO_BASE_DB) --touched $(VETO_RESULTS)/veto_nets.txt --released $(VETO_RESULTS)/veto_release.txt
veto-nets:
	@mkdir -p $(VETO_CHECKS); $(OPENROAD) -python -no_init -exit scripts/veto_nets.py $(VETO_NETS_ARGS) \
	  --final $(VETO_RESULTS)/6_final.odb --report $(VETO_SIGNOFF_OUT)/report.json --list $(VETO_CHECKS)/rerouted_nets.txt \
	  > $(VETO_CHECKS)/veto_nets.log 2>&1; status=$$?; grep "^PASS\|^FAIL\|^TARGET\|^veto_nets" $(VETO_CHECKS)/veto_nets.log; exit $$status

# Show the check failing on a database where one untouched net lost its wire
veto-nets-bad:
	@mkdir -p $(VETO_CHECKS)
	$(OPENROAD) -python -no_init -exit tests/cases/make_bad_veto_nets.py $(VETO_RESULTS)/6_final.odb \
	  $(VETO_RESULTS)/veto_nets.txt $(VETO_CHECKS)/bad_veto_nets.odb > $(VETO_CHECKS)/make_bad_veto_nets.log 2>&1
	$(call expect_failure,veto-nets-bad,$(OPENROAD) -python -no_init -exit scripts/veto_nets.py $(VETO_NETS_ARGS) --final $(VETO_CHECKS)/bad_veto_nets.odb,^FAIL veto_nets: 1 rerouted nets the change did not touch,$(VETO_CHECKS)/veto_nets_bad.log)

# Picture of the changed region with the new wires for the run record
veto-picture: $(VETO_RESULTS)/6_final.odb
	@echo "veto: picture of the changed region"
	$(OPENROAD) -python -no_init -exit scripts/veto_shapes.py $(VETO_RESULTS)/6_final.odb $(VETO_RESULTS)/veto_nets.txt \
	  $(VETO_RESULTS)/veto_shapes.txt > $(VETO_LOGS)/veto_picture.log 2>&1
	$(PYTHON_EXE) scripts/veto_picture.py $(VETO_RESULTS)/6_final.def $(VETO_RESULTS)/veto_shapes.txt runs/ptt_chip_veto.png 1400
