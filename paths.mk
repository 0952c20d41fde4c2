# Worst paths and output pads of a sign-off run

SIGNOFF_OUT ?= build/signoff/ptt_chip
PATHS_WORK ?= build/h_paths
PATHS_THREADS ?= 4
PATHS_TIMEOUT ?= 1800
PATHS_SESSIONS = func_slow func_fast shift_slow shift_fast

# Endpoint groups whose worst path is reported beside the ranked ones: name, then pin pattern
PATHS_FOCUS ?= \
  l1_overflow u_core.u_l1.overflow_count*/D \
  l1_lbuf_address u_core.u_l1.lbuf_read_address*/D \
  lbuf_address u_core.u_lbuf.g_memory*.u_sram.macro_address*/D \
  lbuf_enable_read u_core.u_lbuf.g_memory*.u_sram.macro_[er]*/D \
  lbuf_write_data u_core.u_lbuf.g_memory*.u_sram.macro_write_data*/D \
  lbuf_read_data u_core.u_lbuf.g_memory*.u_sram.read_data*/D \
  derand_inputs u_core.u_derand.g_memory*.u_sram.macro_*/D \
  map_inputs u_core.u_tower.u_map.launch_*/D \
  lbuf0_sram_address u_core.u_lbuf.g_memory?0?.u_sram.u_macro/A_ADDR* \
  lbuf2_sram_address u_core.u_lbuf.g_memory?2?.u_sram.u_macro/A_ADDR* \
  lbuf0_sram_enable u_core.u_lbuf.g_memory?0?.u_sram.u_macro/A_MEN \
  lbuf2_sram_enable u_core.u_lbuf.g_memory?2?.u_sram.u_macro/A_MEN \
  lbuf2_sram_data u_core.u_lbuf.g_memory?2?.u_sram.u_macro/A_DIN* \
  map_sram_address u_core.u_tower.u_map.u_macro/A_ADDR* \
  map_sram_enable u_core.u_tower.u_map.u_macro/A_MEN \
  clock_gate_enables */GATE

.PHONY: worst-paths worst-paths-bad output-pads

# Run one session per mode and corner, then tabulate and compare with sign-off
# A session's folder is emptied first, so that a failed session leaves nothing to read.
worst-paths:
	@test -f $(SIGNOFF_OUT)/report.json || { echo "FAIL worst-paths: $(SIGNOFF_OUT)/report.json is missing"; exit 1; }
	@mkdir -p $(PATHS_WORK)
	@for session in $(PATHS_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; log=$(PATHS_WORK)/$$session.log; \
	  rm -rf $(PATHS_WORK)/$$session; \
	  echo "worst-paths: $$mode mode, $$corner corner"; \
	  SIGNOFF_OUT=$(SIGNOFF_OUT) MODE=$$mode CORNER=$$corner OUT=$(PATHS_WORK)/$$session FOCUS='$(PATHS_FOCUS)' \
	    timeout $(PATHS_TIMEOUT) $(OPENROAD) -no_init -exit -threads $(PATHS_THREADS) scripts/worst_paths.tcl \
	    > $$log 2>&1; status=$$?; \
	  grep "^worst_paths\|^FAIL\|^Error" $$log; \
	  if [ $$status != 0 ]; then echo "FAIL worst-paths: the $$session session ended with status $$status"; exit 1; fi; \
	done
	$(PYTHON) scripts/worst_paths.py --signoff-out $(SIGNOFF_OUT) --work $(PATHS_WORK)

# Show that the sessions fail on the fast corner's parasitics read as the slow ones, and the
# tables on a truncated path report
PATHS_BAD = $(PATHS_WORK)/bad
worst-paths-bad: worst-paths
	rm -rf $(PATHS_BAD); mkdir -p $(PATHS_BAD)/spef/parasitics $(PATHS_BAD)/report
	for entry in $(abspath $(SIGNOFF_OUT))/*; do \
	  [ $$(basename $$entry) = parasitics ] || ln -s $$entry $(PATHS_BAD)/spef/; \
	done
	ln -s $(abspath $(SIGNOFF_OUT))/parasitics/fast_1p32V_m40C.spef $(PATHS_BAD)/spef/parasitics/slow_1p08V_125C.spef
	$(call expect_failure,worst-paths-bad spef,SIGNOFF_OUT=$(PATHS_BAD)/spef MODE=func CORNER=slow OUT=$(PATHS_BAD)/spef_session timeout $(PATHS_TIMEOUT) $(OPENROAD) -no_init -exit -threads $(PATHS_THREADS) scripts/worst_paths.tcl,^FAIL worst_paths: worst setup slack,$(PATHS_BAD)/spef.log)
	cp -r $(PATHS_WORK)/func_slow $(PATHS_WORK)/func_fast $(PATHS_BAD)/report/
	head -n $$(( $$(wc -l < $(PATHS_WORK)/func_slow/paths.rpt) / 2 )) $(PATHS_WORK)/func_slow/paths.rpt \
	  > $(PATHS_BAD)/report/func_slow/paths.rpt
	$(call expect_failure,worst-paths-bad report,$(PYTHON) scripts/worst_paths.py --signoff-out $(SIGNOFF_OUT) --work $(PATHS_BAD)/report --modes func,^FAIL worst_paths: .*paths.rpt,$(PATHS_BAD)/report.log)

# Output pad delay and slew at the board load, and the 30 mA pad in their place
output-pads:
	@test -f $(SIGNOFF_OUT)/report.json || { echo "FAIL output-pads: $(SIGNOFF_OUT)/report.json is missing"; exit 1; }
	@mkdir -p $(PATHS_WORK)/pads
	@for corner in slow typ fast; do \
	  log=$(PATHS_WORK)/pads/$$corner.log; \
	  rm -f $(PATHS_WORK)/pads/*_$$corner.tsv; \
	  echo "output-pads: $$corner corner"; \
	  SIGNOFF_OUT=$(SIGNOFF_OUT) CORNER=$$corner OUT=$(PATHS_WORK)/pads \
	    timeout $(PATHS_TIMEOUT) $(OPENROAD) -no_init -exit -threads $(PATHS_THREADS) scripts/pad_timing.tcl \
	    > $$log 2>&1; status=$$?; \
	  grep "^pad_timing\|^FAIL\|^Error" $$log; \
	  if [ $$status != 0 ]; then echo "FAIL output-pads: the $$corner session ended with status $$status"; exit 1; fi; \
	done
