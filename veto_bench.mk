# Release 2.2 bench on the patched sources in build/veto_src
#
# The bench is built with Verilator as sign-off builds it, from the design's and the bench's files in
# build/veto_src/design.json, the kit's SRAM models with the bench's own 512x32 model, the kit's cells
# written from Liberty, and the pad and clock-gate models of the scan-shift check.
#
#   veto-bench          the runs with BC phase slips, short enough for CI
#   veto-bench-all      all twelve runs
#   veto-bench-bad      a slip run against a model built without the veto, which must fail on a candidate
#   veto-sram-bad       a run on RTL that reads latency-buffer SRAM 2 in its write cycles, which the
#                       SRAM model must fail
#   veto-sram-release   release 2.1's twelve runs with the new SRAM model, which must all pass

VETO_BENCH = build/veto_bench
VETO_PDK_REF = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
VETO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
VETO_SRAM_MODELS = $(addprefix $(VETO_PDK_REF)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_1P_256x16_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v)
# The scan-shift pad models come first and win over the kit's, whose inout pad pin Verilator rejects on
# the chip's inputs; the kit's file still gives the supply pads
VETO_CELL_MODELS = $(VETO_BENCH)/cells.v scripts/scan_shift_pads.v $(VETO_PDK_REF)/sg13g2_io/verilog/sg13g2_io.v
VETO_VERILATOR = verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --top-module ptt_tb -o bench -j 4
VETO_JOBS = 4
VETO_BAD_RUN = workload
VETO_SRAM_BAD_RUN = +test=latency_min

# Design and bench file lists of a design description
veto_files = $$($(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] if sys.argv[2] == "design" else d["bench"]["files"]))' $(1) $(2))

.PHONY: veto-bench veto-bench-all veto-bench-bad veto-sram-bad veto-sram-release

# Kit cells from their Liberty functions
$(VETO_BENCH)/cells.v: $(VETO_LIBERTY)
	@mkdir -p $(dir $@)
	@echo "veto-bench: writing cell models from $(notdir $<)"
	@yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# Build a bench: design description $(1), folder of the SRAM model $(2), RTL prefix change $(3), extra options $(4)
define veto_build
	@mkdir -p $(dir $@)
	@echo "veto-bench: building $@"
	@design="$(call veto_files,$(1),design)"; bench="$(call veto_files,$(1),bench)"; \
	if [ -n "$(3)" ]; then design=$$(echo "$$design" | sed "$(3)"); fi; \
	$(VETO_VERILATOR) --Mdir $(dir $@) $(4) $(VETO_CELL_MODELS) $(VETO_SRAM_MODELS) $(2)/ptt_sram_512x32.v \
	  $$design $$bench > $(dir $@)build.log 2>&1 || { tail -20 $(dir $@)build.log; echo "veto-bench: build of $@ failed"; exit 1; }
endef

# Run bench $(1) for each plusargs entry of design description $(2) that holds $(3), four at a time, logs in $(4).
# A run passes as in sign-off: BENCH PASS last, no BENCH FAIL, no error from the simulator, within the run time.
define veto_runs
	@mkdir -p $(4); rm -f $(4)/*.log $(4)/*.result
	@$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); [print(p) for p in d["bench"]["plusargs"] if sys.argv[2] in p]' \
	  $(2) "$(3)" > $(4)/runs.txt
	@period=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(2)); \
	seconds=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["seconds"])' $(2)); \
	echo "veto-bench: $$(wc -l < $(4)/runs.txt) runs of $(1), $(VETO_JOBS) at a time, $$seconds s each at most"; \
	tr '\n' '\0' < $(4)/runs.txt | xargs -0 -P $(VETO_JOBS) -I{} sh -c ' \
	  name=$$(echo "{}" | sed -e "s/^+//" -e "s/ +/,/g" -e "s/:/_/g" | cut -c1-100); log=$(4)/$$name.log; \
	  start=$$(date +%s.%N); timeout '$$seconds' $(1) {} +period_ns='$$period' > $$log 2>&1; status=$$?; \
	  took=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  if [ $$status = 0 ] && [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $$log; \
	  then verdict=PASS; else verdict=FAIL; fi; \
	  printf "%s %5.1f s %s\n" $$verdict $$took "$$name" | tee $$log.result; \
	  grep "^summary: [0-9]* slips\|^summary: [0-9]* candidates" $$log | sed "s/^/    /"'
	@passed=$$(cat $(4)/*.result | grep -c "^PASS"); total=$$(wc -l < $(4)/runs.txt); \
	echo "veto-bench: $$passed of $$total runs passed, logs in $(4)"; [ $$passed = $$total ]
endef

# Patched RTL, bench, model and SRAM model
$(VETO_BENCH)/good/bench: $(VETO_SRC)/design.json $(VETO_BENCH)/cells.v
	$(call veto_build,$(VETO_SRC)/design.json,$(VETO_SRC)/tb,,)

# The same with the model's veto switched off
$(VETO_BENCH)/veto_off/bench: $(VETO_SRC)/design.json $(VETO_BENCH)/cells.v
	$(call veto_build,$(VETO_SRC)/design.json,$(VETO_SRC)/tb,,-DVETO_OFF)

# Patched RTL whose latency-buffer SRAM 2 also has its read enable high in write cycles
VETO_SRAM_BAD = $(VETO_BENCH)/sram_bad
$(VETO_SRAM_BAD)/rtl/ptt_lbuf.sv: $(VETO_SRC)/design.json
	@rm -rf $(VETO_SRAM_BAD)/rtl; mkdir -p $(VETO_SRAM_BAD); cp -r $(VETO_SRC)/rtl $(VETO_SRAM_BAD)/
	@sed -i -e "s/^module ptt_sram_lbuf (/module ptt_sram_lbuf #(parameter bit READ_IN_WRITE = 0) (/" \
	  -e "s/macro_read <= enable \& ~write;/macro_read <= enable \& (~write | READ_IN_WRITE);/" $(VETO_SRAM_BAD)/rtl/ptt_sram_lbuf.sv
	@sed -i -e "s/ptt_sram_lbuf u_sram (/ptt_sram_lbuf #(.READ_IN_WRITE(word == 2)) u_sram (/" $(VETO_SRAM_BAD)/rtl/ptt_lbuf.sv
	@grep -q "READ_IN_WRITE);" $(VETO_SRAM_BAD)/rtl/ptt_sram_lbuf.sv && grep -q "READ_IN_WRITE(word == 2)" $@ \
	  || { echo "veto-sram-bad: the RTL change did not apply"; exit 1; }
	@echo "veto-sram-bad: $(VETO_SRAM_BAD)/rtl reads latency-buffer SRAM 2 in its write cycles"

$(VETO_SRAM_BAD)/bench: $(VETO_SRAM_BAD)/rtl/ptt_lbuf.sv $(VETO_BENCH)/cells.v
	$(call veto_build,$(VETO_SRC)/design.json,$(VETO_SRC)/tb,s#$(VETO_SRC)/rtl/#$(VETO_SRAM_BAD)/rtl/#g,)

# Release 2.1's RTL, bench and model with the patched SRAM model
$(VETO_BENCH)/release/bench: $(VETO_SRC)/design.json $(VETO_BENCH)/cells.v design.json $(wildcard rtl/*.sv tb/*.sv model/*.sv)
	$(call veto_build,design.json,$(VETO_SRC)/tb,,)

veto-bench: $(VETO_BENCH)/good/bench
	$(call veto_runs,$<,$(VETO_SRC)/design.json,+slips=,$(VETO_BENCH)/good/runs)

veto-bench-all: $(VETO_BENCH)/good/bench
	$(call veto_runs,$<,$(VETO_SRC)/design.json,+test=,$(VETO_BENCH)/good/all)

veto-sram-release: $(VETO_BENCH)/release/bench
	$(call veto_runs,$<,design.json,+test=,$(VETO_BENCH)/release/runs)
	@if grep -l "enables both high" $(VETO_BENCH)/release/runs/*.log; then echo "veto-sram-release: release 2.1 read and wrote one SRAM"; exit 1; fi
	@echo "veto-sram-release: release 2.1 never reads and writes one latency-buffer SRAM in a cycle"

# Pass only when the run fails on a candidate
veto-bench-bad: $(VETO_BENCH)/veto_off/bench
	@mkdir -p $(VETO_BENCH)/veto_off/runs
	@args=$$($(PYTHON) -c 'import json, sys; print([p for p in json.load(open(sys.argv[1]))["bench"]["plusargs"] if "+test=$(VETO_BAD_RUN)" in p and "+slips=" in p][0])' $(VETO_SRC)/design.json); \
	log=$(VETO_BENCH)/veto_off/runs/bad.log; echo "veto-bench-bad: $$args against the model without the veto"; \
	$< $$args +period_ns=8.3166 > $$log 2>&1; \
	if grep -q "^BENCH PASS" $$log; then echo "veto-bench-bad: the run passed a model without the veto"; exit 1; \
	elif grep -q "ERROR.*candidate of deskewed BC.* is fff, expected" $$log; then \
	  grep -m 3 "ERROR.*candidate of deskewed BC" $$log; grep "^summary" $$log | tail -n 1; \
	  echo "veto-bench-bad: the run failed on a vetoed candidate as it should"; \
	else tail -n 20 $$log; echo "veto-bench-bad: the run failed, but not on a candidate"; exit 1; fi

# Pass only when the SRAM model fails the run
veto-sram-bad: $(VETO_SRAM_BAD)/bench
	@mkdir -p $(VETO_SRAM_BAD)/runs; log=$(VETO_SRAM_BAD)/runs/bad.log; \
	echo "veto-sram-bad: $(VETO_SRAM_BAD_RUN) on the RTL that reads SRAM 2 in its write cycles"; \
	$< $(VETO_SRAM_BAD_RUN) +period_ns=8.3166 > $$log 2>&1; \
	if grep -q "^BENCH PASS" $$log && ! grep -q "%Error" $$log; then echo "veto-sram-bad: the run passed"; exit 1; \
	elif grep -q "g_memory.2..u_sram.u_macro: read and write enables both high" $$log; then \
	  grep -m 2 "enables both high" $$log; echo "veto-sram-bad: the SRAM model failed the run as it should"; \
	else tail -n 20 $$log; echo "veto-sram-bad: the run failed, but not on the SRAM model's check"; exit 1; fi
