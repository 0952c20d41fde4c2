# Worst paths of a clock-tree trial database

TRIAL_DB ?= $(RESULTS)/4_cts.odb
TRIAL_PATHS_WORK ?= build/trial_paths
TRIAL_SESSIONS = func_slow func_fast shift_slow shift_fast
TRIAL_FOCUS ?= $(PATHS_FOCUS)

.PHONY: trial-paths

# Run one session per mode and corner on wires estimated from placement, then tabulate
# A session's folder is emptied first, so that a failed session leaves nothing to read.
trial-paths:
	@test -f $(TRIAL_DB) || { echo "FAIL trial-paths: $(TRIAL_DB) is missing"; exit 1; }
	@mkdir -p $(TRIAL_PATHS_WORK)
	@for session in $(TRIAL_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; log=$(TRIAL_PATHS_WORK)/$$session.log; \
	  rm -rf $(TRIAL_PATHS_WORK)/$$session; \
	  echo "trial-paths: $$mode mode, $$corner corner"; \
	  DB=$(TRIAL_DB) MODE=$$mode CORNER=$$corner OUT=$(TRIAL_PATHS_WORK)/$$session FOCUS='$(TRIAL_FOCUS)' \
	    FLOW_HOME=$(FLOW_HOME) timeout $(PATHS_TIMEOUT) $(OPENROAD) -no_init -exit -threads $(PATHS_THREADS) \
	    scripts/trial_paths.tcl > $$log 2>&1; status=$$?; \
	  grep "^trial_paths\|^FAIL\|^Error" $$log; \
	  if [ $$status != 0 ]; then echo "FAIL trial-paths: the $$session session ended with status $$status"; exit 1; fi; \
	done
	$(PYTHON) scripts/worst_paths.py --trial $(TRIAL_DB) --work $(TRIAL_PATHS_WORK)
