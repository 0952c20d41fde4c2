# Savonlinna-PTT build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD ?= build/flow
PYTHON ?= python3
OPENROAD ?= openroad
export TMPDIR ?= /tmp

CONFIG = flow/config.mk
RESULTS = $(BUILD)/results/ihp-sg13g2/ptt_chip/base
LOGS = $(BUILD)/logs/ihp-sg13g2/ptt_chip/base
# The ECO stage writes the flow variant 'eco', whose final database and GDS are signed off
ECO_RESULTS = $(BUILD)/results/ihp-sg13g2/ptt_chip/eco
ECO_LOGS = $(BUILD)/logs/ihp-sg13g2/ptt_chip/eco
ECO_REPORTS = $(BUILD)/reports/ihp-sg13g2/ptt_chip/eco
REPORTS = $(BUILD)/reports/ihp-sg13g2/ptt_chip/base
STAMPS = $(BUILD)/stamps
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(CONFIG)) \
  WORK_HOME=$(abspath $(BUILD)) NUM_CORES=$(NUM_CORES)
STAMP = $(PYTHON) scripts/stamp.py --config $(CONFIG)
BACKEND_STAMP = $(PYTHON) scripts/stamp.py --config flow/backend.mk

VERILOG_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS = $(wildcard constraints/*.sdc)

.PHONY: drc-extra flow-timing ddr-margin correlation correlation-bad eco signoff picture picture-routed all ci ci-flow synth floorplan gplace place cts route final gds early check-floorplan \
  check-floorplan-bad report-place report-ddr clean-flow FORCE

all: place

# Stage input stamps
$(STAMPS)/synth: FORCE
	@$(STAMP) $@ --sections Synthesis --text "$(VERILOG_FILES)" --files $(VERILOG_FILES) flow/synth.tcl

$(STAMPS)/floorplan: $(RESULTS)/1_synth.odb FORCE
	@$(STAMP) $@ --sections Floorplan --files $(RESULTS)/1_2_yosys.v $(CONSTRAINTS) \
	  $(addprefix flow/,floorplan_size.tcl pad_order.tcl pad_ring.tcl make_tracks.tcl fastroute.tcl \
	  scan_replace.tcl macro_row.tcl tapcell.tcl preplace.tcl pdn.tcl)

$(STAMPS)/gplace: $(STAMPS)/floorplan FORCE
	@$(STAMP) $@ --after $< --sections Placement --files flow/scan_stitch.tcl flow/preplace_release.tcl flow/gate_place.tcl flow/spare_cells.tcl

$(STAMPS)/place: $(STAMPS)/gplace FORCE
	@$(STAMP) $@ --after $< --sections Placement --files flow/place_repair.tcl flow/place_touchup.tcl flow/route_rc.tcl

$(STAMPS)/cts: $(STAMPS)/place FORCE
	@$(BACKEND_STAMP) $@ --after $< --sections "Clock tree" --files flow/post_cts.tcl flow/route_rc.tcl \
	  $(wildcard flow/cts_*.tcl)

$(STAMPS)/route: $(STAMPS)/cts FORCE
	@$(BACKEND_STAMP) $@ --after $< --sections Routing --files flow/global_route.tcl $(wildcard flow/route_*.tcl)

$(STAMPS)/final: $(STAMPS)/route FORCE
	@$(BACKEND_STAMP) $@ --after $< --sections Finishing --files $(wildcard flow/finish_*.tcl) flow/rc_corners.tcl

$(STAMPS)/eco: $(STAMPS)/final FORCE
	@$(BACKEND_STAMP) $@ --after $< --files flow/eco.tcl flow/rc_corners.tcl

$(STAMPS)/gds: $(STAMPS)/eco FORCE
	@$(BACKEND_STAMP) $@ --after $< --files $(wildcard scripts/seal_fill.*)

# Synthesis
synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: $(STAMPS)/synth
	@echo "flow: synthesis"
	$(ORFS) VERILOG_FILES="$(abspath $(VERILOG_FILES))" do-yosys-canonicalize do-yosys do-1_synth
	@grep -A3 "Chip area" $(REPORTS)/synth_stat.txt | head -4

# Floorplan, pad ring, macro row, scan replacement and power grid
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan | $(RESULTS)/1_synth.odb
	@echo "flow: floorplan"
	$(ORFS) do-1_synth do-floorplan
	@grep "^Floorplan:" $(LOGS)/2_1_floorplan.log

# Global placement with the scan chains stitched
gplace: $(RESULTS)/3_3_place_gp.odb
$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/gplace | $(RESULTS)/2_floorplan.odb
	@echo "flow: global placement"
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair and detailed placement
place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(STAMPS)/place | $(RESULTS)/3_3_place_gp.odb
	@echo "flow: detailed placement"
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(MAKE) --no-print-directory report-place

report-place:
	@echo "flow: placement report"
	RESULTS=$(RESULTS) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/report_place.tcl \
	  > $(REPORTS)/place_timing.log 2>&1; status=$$?; grep "^place:" $(REPORTS)/place_timing.log; exit $$status

# DDR outputs at both edges of their forwarded clocks, on a trial clock tree
report-ddr: $(RESULTS)/3_place.odb
	@echo "flow: DDR output report"
	RESULTS=$(RESULTS) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/report_ddr.tcl \
	  > $(REPORTS)/ddr_timing.log 2>&1; status=$$?; grep "worst" $(REPORTS)/ddr_timing.log; exit $$status

# Clock tree, bc_clk balancing and timing repair
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts | $(RESULTS)/3_place.odb
	@echo "flow: clock tree"
	$(ORFS) do-4_1_cts
	$(ORFS) run RUN_SCRIPT=$(abspath flow/cts_shift_hold.tcl) RUN_LOG_NAME_STEM=4_2_shift_hold > /dev/null
	@grep -q "^shift_hold: done" $(LOGS)/4_2_shift_hold.log || { echo "cts: the shift-mode hold repair failed"; exit 1; }
	$(ORFS) do-4_cts
	@grep -h "^cts\|^shift_hold: [0-9]" $(LOGS)/4_1_cts.log $(LOGS)/4_2_shift_hold.log

# Global routing, antenna repair, detailed routing and fill cells
route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(STAMPS)/route | $(RESULTS)/4_cts.odb
	@echo "flow: routing"
	$(ORFS) do-route
	@grep -h "^route\|GRT-0015\|ANT-0002" $(LOGS)/5_1_grt.log $(LOGS)/5_2_route.log

# Final database and extracted timing of the routed chip
final: $(RESULTS)/6_final.odb
$(RESULTS)/6_final.odb: $(STAMPS)/final | $(RESULTS)/5_route.odb
	@echo "flow: final database"
	$(ORFS) do-finish
	@grep "^final" $(LOGS)/6_report.log

# ECO on the routed database for what the extracted timing still misses, then its final
# report and the GDS streamed from the flow's own folder
eco: $(ECO_RESULTS)/6_final.odb
$(ECO_RESULTS)/6_final.odb: $(STAMPS)/eco | $(RESULTS)/6_final.odb
	@echo "flow: ECO on the routed database"
	@for mode in shift func; do \
	  ECO_MODE=$$mode $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco_$$mode \
	    > /dev/null 2>&1; \
	  grep -q "^eco: done" $(ECO_LOGS)/6_0_eco_$$mode.log || { echo "eco: the $$mode session failed"; exit 1; }; \
	done
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	@grep -h "^eco: [0-9]\|^eco: .*violations" $(ECO_LOGS)/6_0_eco_shift.log $(ECO_LOGS)/6_0_eco_func.log
	@grep "^final" $(ECO_LOGS)/6_report.log
	$(MAKE) --no-print-directory flow-timing

# Setup and hold of the final database in each mode and corner, one corner per session, each
# at its own RC
TIMED_RESULTS ?= $(ECO_RESULTS)
FLOW_TIMING ?= $(ECO_REPORTS)/flow_timing
flow-timing:
	@test -f $(TIMED_RESULTS)/6_final.spef || { echo "flow-timing: $(TIMED_RESULTS)/6_final.spef is missing"; exit 1; }
	@mkdir -p $(FLOW_TIMING); rm -f $(FLOW_TIMING)/*.txt; \
	for mode in func shift; do for corner in slow typ fast; do \
	  ODB=$(TIMED_RESULTS)/6_final.odb SPEF=$(TIMED_RESULTS)/6_final.spef MODE=$$mode CORNER=$$corner OUT=$(FLOW_TIMING) \
	    FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_init -exit -threads 2 scripts/flow_timing.tcl \
	    > $(FLOW_TIMING)/$${mode}_$$corner.log 2>&1 & \
	done; done; wait; \
	status=0; for mode in func shift; do for corner in slow typ fast; do \
	  cat $(FLOW_TIMING)/$${mode}_$$corner.txt 2>/dev/null || { echo "flow-timing: $$mode $$corner failed"; status=1; }; \
	done; done; exit $$status

# Seal ring and fill in the top cell
gds: $(ECO_RESULTS)/6_final_sealed.gds
$(ECO_RESULTS)/6_final_sealed.gds: $(STAMPS)/gds | $(ECO_RESULTS)/6_final.odb
	@echo "flow: seal ring and fill"
	scripts/seal_fill.sh $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.def $@ > $(ECO_LOGS)/7_seal_fill.log 2>&1; \
	  status=$$?; grep "^gds" $(ECO_LOGS)/7_seal_fill.log; exit $$status

# Whole sign-off from a clean checkout: every stage to the sealed GDS, then the signoff command
# with every group and both modes, the own checks and the power breakdown. It fails when the
# sign-off fails or any own check is over its limit. SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=
signoff: gds
	@status=0; mkdir -p build; \
	signoff run signoff/ptt_chip.toml -D build=$(BUILD) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory power-breakdown || status=1; \
	if [ $$status = 0 ]; then echo "make signoff: passed"; else echo "make signoff: FAILED"; fi; exit $$status

# Sign-off's DRC with the kit's extra rules on the sealed GDS, outside the verdict; the
# configuration differs from signoff/ptt_chip.toml only in leaving the extra rules in
drc-extra:
	@mkdir -p build
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/ptt_chip.toml > build/ptt_chip_extra_rules.toml
	@grep -q "^extra_rules = true$$" build/ptt_chip_extra_rules.toml || { echo "drc-extra: no extra_rules line to change"; exit 1; }
	signoff run build/ptt_chip_extra_rules.toml -D build=$(BUILD) --only drc --out build/signoff_extra_rules -j $(NUM_CORES)

# Checks
# Global placement held to the constraints, macros and supplies, then the legal placement to the floorplan
ci-flow: $(RESULTS)/3_place.odb
	@echo "flow: checking the global placement"
	RESULTS=$(RESULTS) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/check_placement.tcl \
	  > $(BUILD)/check_placement.log 2>&1; status=$$?; \
	  grep "^PASS\|^FAIL\|^check_placement" $(BUILD)/check_placement.log; exit $$status
	$(MAKE) --no-print-directory check-floorplan

CHECKED_DB ?= $(RESULTS)/3_place.odb
check-floorplan:
	@test -f $(CHECKED_DB) || { echo "check-floorplan: $(CHECKED_DB) is missing"; exit 1; }
	CHECKED_DB=$(CHECKED_DB) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1; \
	  status=$$?; grep "^PASS\|^FAIL\|^check_floorplan" $(BUILD)/check_floorplan.log; exit $$status

# Show that the floorplan check fails on a rotated macro and a swapped pad pair
check-floorplan-bad: $(RESULTS)/3_place.odb
	GOOD_DB=$(RESULTS)/3_place.odb BAD_DB=$(BUILD)/bad_floorplan.odb \
	  $(OPENROAD) -no_init -exit tests/cases/make_bad_floorplan.tcl
	@if CHECKED_DB=$(BUILD)/bad_floorplan.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	else \
	  grep "FAIL" $(BUILD)/check_floorplan_bad.log; echo "check-floorplan-bad: the check failed as it should"; \
	fi

early: $(RESULTS)/3_place.odb
	signoff run signoff/ptt_chip.toml -D build=$(BUILD) --early $(RESULTS)/3_place.odb

# Continuous integration: function checks and the planted faults first, then the flow through placement
ci:
	signoff run signoff/ptt_chip.toml --only lock,design,bench,coverage,mutants,faults
	$(MAKE) --no-print-directory proofs proofs-bad snake-order snake-order-bad
	$(MAKE) --no-print-directory ci-flow check-floorplan-bad early tmr-check tmr-check-bad macro-regs macro-regs-bad \
	  spare-check spare-check-bad chain-hops chain-hops-bad

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(STAMPS)

# Own sign-off checks
# Each check reads what the flow left in RESULTS and fails when its input is missing.
CHECKS = build/checks
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
PLACED_DB ?= $(RESULTS)/3_place.odb
FINAL_DB ?= $(ECO_RESULTS)/6_final.odb
FINAL_GDS ?= $(ECO_RESULTS)/6_final.gds
ROUTED_DB ?= $(FINAL_DB)
SCAN_DB ?= $(if $(wildcard $(FINAL_DB)),$(FINAL_DB),$(PLACED_DB))
CLOCK_DB ?= $(if $(wildcard $(FINAL_DB)),$(FINAL_DB),$(RESULTS)/4_cts.odb)
SIGNOFF_OUT ?= build/signoff/ptt_chip
OWN_CHECKS = scan-shift xcheck clock-report hold-share utilization tm2-spacing correlation tmr-check macro-regs spare-check chain-hops

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS))

own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	if [ $$status = 0 ]; then echo "own-checks: PASS"; else echo "own-checks: FAIL"; fi; exit $$status

own-checks-bad:
	@status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check-bad || status=1; done; \
	if [ $$status = 0 ]; then echo "own-checks-bad: every check failed on its bad input"; fi; exit $$status

# Scan shift through every chain on the stitched netlist
scan-shift:
	$(PYTHON) scripts/scan_shift.py --database $(SCAN_DB) --work $(CHECKS)/scan_shift

# No unknown control output after reset, four-state RTL simulation
xcheck:
	$(PYTHON) scripts/xcheck.py --work $(CHECKS)/xcheck

# Insertion, skew and clock-path slew at every corner and mode
clock-report:
	@test -f $(CLOCK_DB) || { echo "FAIL clock-report: $(CLOCK_DB) is missing"; exit 1; }
	@mkdir -p $(CHECKS)/clock_report; status=0; \
	for corner in slow typ fast; do for mode in func shift; do \
	  log=$(CHECKS)/clock_report/$${corner}_$$mode.log; \
	  CLOCK_DB=$(CLOCK_DB) CORNER=$$corner MODE=$$mode $(OPENROAD) -no_init -exit -threads $(NUM_CORES) \
	    scripts/clock_report.tcl > $$log 2>&1 || status=1; \
	  grep "^PASS\|^FAIL\|^INFO\|^TARGET\|^clock_report" $$log; \
	done; done; \
	if [ $$status = 0 ]; then echo "clock-report: PASS"; else echo "clock-report: FAIL"; fi; exit $$status

# Hold buffers and delay cells on the routed database
hold-share:
	@mkdir -p $(CHECKS); ROUTED_DB=$(ROUTED_DB) $(OPENROAD) -no_init -exit scripts/hold_share.tcl \
	  > $(CHECKS)/hold_share.log 2>&1; status=$$?; grep "^PASS\|^FAIL\|^TARGET\|^hold_share" $(CHECKS)/hold_share.log; exit $$status

# Scan chain hops between consecutive flops, traced through lockup latches and hold buffers
CHAIN_DB ?= $(SCAN_DB)
chain-hops:
	@mkdir -p $(CHECKS); CHAIN_DB=$(CHAIN_DB) $(OPENROAD) -no_init -exit scripts/chain_hops.tcl \
	  > $(CHECKS)/chain_hops.log 2>&1; status=$$?; grep "^PASS\|^FAIL\|^chain_hops" $(CHECKS)/chain_hops.log; exit $$status

# Snake order of the scan stitch on the column example and random sets
snake-order:
	tclsh tests/cases/snake_order.tcl flow/scan_stitch.tcl

# Utilization of the placed and the final database, and the die outline
utilization:
	@mkdir -p $(CHECKS); PLACED_DB=$(PLACED_DB) FINAL_DB=$(FINAL_DB) $(OPENROAD) -no_init -exit scripts/utilization.tcl \
	  > $(CHECKS)/utilization.log 2>&1; status=$$?; grep "^PASS\|^FAIL\|^utilization" $(CHECKS)/utilization.log; exit $$status

# TopMetal2 wide-line spacing on the final GDS
tm2-spacing:
	@mkdir -p $(CHECKS); $(KLAYOUT_PYTHON) scripts/tm2_spacing.py $(FINAL_GDS) --markers $(CHECKS)/tm2_markers.gds

# DDR output margin at each forwarded edge and corner on the final database
ddr-margin:
	@test -f $(TIMED_RESULTS)/6_final.spef || { echo "ddr-margin: $(TIMED_RESULTS)/6_final.spef is missing"; exit 1; }
	@mkdir -p $(CHECKS)/ddr_margin; status=0; \
	for corner in slow typ fast; do \
	  ODB=$(FINAL_DB) SPEF=$(TIMED_RESULTS)/6_final.spef CORNER=$$corner OUT=$(CHECKS)/ddr_margin FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -no_init -exit -threads 2 scripts/ddr_margin.tcl > $(CHECKS)/ddr_margin/$$corner.log 2>&1 & \
	done; wait; \
	for corner in slow typ fast; do \
	  grep "^ddr_margin.*worst\|^FAIL" $(CHECKS)/ddr_margin/$$corner.log; \
	  test `grep -c "^ddr_margin.*worst" $(CHECKS)/ddr_margin/$$corner.log` = 8 || status=1; \
	done; exit $$status

# The flow's last timing against sign-off's, within 25 ps in each mode and corner
correlation:
	$(PYTHON) scripts/correlation.py --flow $(FLOW_TIMING) --report $(SIGNOFF_OUT)/report.json --database $(FINAL_DB)

# Run a check on a bad input and require the expected failure
# Arguments: target, command, pattern of the expected FAIL line, log
define expect_failure
	@if $(2) > $(4) 2>&1; then \
	  cat $(4); echo "$(1): the check passed a bad input"; exit 1; \
	elif grep -q "$(3)" $(4); then \
	  grep "^FAIL" $(4); echo "$(1): the check failed as it should"; \
	else \
	  cat $(4); echo "$(1): the check failed, but not on the bad input"; exit 1; \
	fi
endef

# Show that each check fails on a bad input
SCAN_BAD = $(CHECKS)/scan_shift_bad
scan-shift-bad: scan-shift
	$(PYTHON) tests/cases/make_bad_scan_netlists.py --netlist $(CHECKS)/scan_shift/ptt_chip.v \
	  --chains $(CHECKS)/scan_shift/chains.json --out $(SCAN_BAD)
	$(call expect_failure,scan-shift-bad swapped,$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_BAD)/swapped.v --work $(SCAN_BAD)/swapped,are on no chain,$(SCAN_BAD)/swapped.log)
	$(call expect_failure,scan-shift-bad broken hop,$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_BAD)/broken_hop.v --work $(SCAN_BAD)/broken_hop,^FAIL chain 2: random pattern,$(SCAN_BAD)/broken_hop.log)

XCHECK_BAD = $(CHECKS)/xcheck_bad
xcheck-bad:
	rm -rf $(XCHECK_BAD); mkdir -p $(XCHECK_BAD)
	cp -r design.json rtl $(XCHECK_BAD)/
	patch -s -d $(XCHECK_BAD) -p1 < tests/cases/xcheck_no_reset.patch
	$(call expect_failure,xcheck-bad,$(PYTHON) scripts/xcheck.py --root $(XCHECK_BAD) --work $(XCHECK_BAD)/work,^FAIL trg_clk is unknown,$(XCHECK_BAD).log)

clock-report-bad:
	GOOD_DB=$(CLOCK_DB) BAD_DB=$(CHECKS)/bad_clock_tree.odb $(OPENROAD) -no_init -exit tests/cases/make_bad_clock_tree.tcl
	$(call expect_failure,clock-report-bad,CLOCK_DB=$(CHECKS)/bad_clock_tree.odb CORNER=slow MODE=func $(OPENROAD) -no_init -exit scripts/clock_report.tcl,^FAIL slow lnk_clk0: insertion,$(CHECKS)/clock_report_bad.log)

hold-share-bad:
	GOOD_DB=$(ROUTED_DB) BAD_DB=$(CHECKS)/bad_hold_share.odb $(OPENROAD) -no_init -exit tests/cases/make_bad_hold_share.tcl
	$(call expect_failure,hold-share-bad,ROUTED_DB=$(CHECKS)/bad_hold_share.odb $(OPENROAD) -no_init -exit scripts/hold_share.tcl,^FAIL hold buffers,$(CHECKS)/hold_share_bad.log)

chain-hops-bad:
	GOOD_DB=$(CHAIN_DB) BAD_DB=$(CHECKS)/bad_chain_hops.odb $(OPENROAD) -no_init -exit tests/cases/make_bad_chain_hops.tcl
	$(call expect_failure,chain-hops-bad,CHAIN_DB=$(CHECKS)/bad_chain_hops.odb $(OPENROAD) -no_init -exit scripts/chain_hops.tcl,^FAIL chain_hops,$(CHECKS)/chain_hops_bad.log)

# The stitch's sort with the keys swapped, column first and height last, must fail the order check
snake-order-bad:
	@mkdir -p $(CHECKS)
	sed 's/lsort -integer -index 0 \[lsort -real -index 1 $$keyed\]/lsort -real -index 1 [lsort -integer -index 0 $$keyed]/' \
	  flow/scan_stitch.tcl > $(CHECKS)/scan_stitch_swapped.tcl
	@if cmp -s flow/scan_stitch.tcl $(CHECKS)/scan_stitch_swapped.tcl; then echo "snake-order-bad: the sort was not swapped"; exit 1; fi
	$(call expect_failure,snake-order-bad,tclsh tests/cases/snake_order.tcl $(CHECKS)/scan_stitch_swapped.tcl,^snake-order: FAIL,$(CHECKS)/snake_order_bad.log)

utilization-bad:
	GOOD_DB=$(PLACED_DB) BAD_DB=$(CHECKS)/bad_utilization.odb $(OPENROAD) -no_init -exit tests/cases/make_bad_utilization.tcl
	$(call expect_failure,utilization-bad,PLACED_DB=$(CHECKS)/bad_utilization.odb FINAL_DB=$(CHECKS)/bad_utilization.odb $(OPENROAD) -no_init -exit scripts/utilization.tcl,^FAIL placed: utilization,$(CHECKS)/utilization_bad.log)

tm2-spacing-bad:
	@mkdir -p $(CHECKS); $(KLAYOUT_PYTHON) tests/cases/make_bad_tm2.py $(CHECKS)/bad_tm2.gds
	$(call expect_failure,tm2-spacing-bad,$(KLAYOUT_PYTHON) scripts/tm2_spacing.py $(CHECKS)/bad_tm2.gds,^FAIL TM2.bR violations: 1 ,$(CHECKS)/tm2_spacing_bad.log)

correlation-bad:
	rm -rf $(CHECKS)/correlation_bad; mkdir -p $(CHECKS); cp -r $(FLOW_TIMING) $(CHECKS)/correlation_bad
	$(PYTHON) tests/cases/make_bad_correlation.py $(CHECKS)/correlation_bad/func_slow.txt
	$(call expect_failure,correlation-bad,$(PYTHON) scripts/correlation.py --flow $(CHECKS)/correlation_bad --report $(SIGNOFF_OUT)/report.json,^FAIL correlation: the flow differs,$(CHECKS)/correlation_bad.log)

# Layout picture of the placed chip for the README
picture: $(RESULTS)/3_place.odb
	@echo "flow: layout picture"
	echo "read_db $(RESULTS)/3_place.odb" > $(BUILD)/picture.tcl
	echo "write_def $(BUILD)/3_place.def" >> $(BUILD)/picture.tcl
	$(OPENROAD) -no_init -exit $(BUILD)/picture.tcl > $(BUILD)/picture.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/3_place.def runs/ptt_chip_place.png 1000

# Layout picture of the routed chip
picture-routed: $(ECO_RESULTS)/6_final.odb
	@echo "flow: routed layout picture"
	$(PYTHON_EXE) scripts/layout_picture.py $(ECO_RESULTS)/6_final.def runs/ptt_chip_routed.png 1000
include views.mk
include proofs.mk
include power.mk
include paths.mk
include regs.mk
include trialpaths.mk
include spares.mk
include lane_slip.mk
