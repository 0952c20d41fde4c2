# Hand-off views

VIEWS = $(BUILD)/views
VIEWS_DB = $(ECO_RESULTS)/6_final.odb
VIEWS_GDS = $(ECO_RESULTS)/6_final_sealed.gds
VIEWS_MODES = func shift
VIEWS_CORNERS = slow typ fast
VIEWS_THREADS = 4
SIGNOFF_REPORT ?= $(or $(SIGNOFF_OUT),build/signoff/ptt_chip)/report.json
STA ?= sta
# The SRAM list of the flow settings
SRAM_NAMES := $(shell sed -n 's/^SRAM_NAMES *= *//p' $(CONFIG))
VIEWS_ENV = VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS) SRAM_NAMES="$(SRAM_NAMES)"
VIEWS_OPENROAD = $(OPENROAD) -no_init -exit -threads $(VIEWS_THREADS)
VIEWS_STAMP = $(VIEWS)/stamps/database

VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/ptt_chip_$(corner).spef)
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS)/ptt_chip_$(mode).sdc)
VIEWS_LIB = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/ptt_chip_$(mode)_$(corner).lib))
VIEWS_ALL = $(VIEWS)/ptt_chip.gds $(VIEWS)/ptt_chip.lef $(VIEWS)/ptt_chip.v $(VIEWS)/ptt_chip_pg.v \
  $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_LIB) $(VIEWS)/pinout.csv

# Run one view's session, keep its log and drop a half-written view when it fails
# Arguments: script, log name, pattern of the progress lines, outputs, settings
define views_session
	@mkdir -p $(VIEWS)/logs
	@$(5) $(VIEWS_ENV) $(VIEWS_OPENROAD) $(1) > $(VIEWS)/logs/$(2).log 2>&1 || \
	  { tail -5 $(VIEWS)/logs/$(2).log; rm -f $(4); echo "views: $(2) failed"; exit 1; }
	@grep "^$(3)" $(VIEWS)/logs/$(2).log
endef

.PHONY: views views-check views-check-bad pinout

# Every view, then a list of their sizes
views: $(VIEWS_ALL)
	@echo "views: $(VIEWS) from $(VIEWS_DB)"
	@cd $(VIEWS) && ls -l $(notdir $(VIEWS_ALL)) | awk '{printf "  %-24s %12d bytes\n", $$9, $$5}'

# Stamp the database and sealed GDS that sign-off reads
# The flow's stage targets are left out of the prerequisites on purpose: on a copied build
# folder their stamps would rebuild the stages. Run `make gds` first when the database is missing.
$(VIEWS_STAMP): FORCE
	@test -f $(VIEWS_DB) -a -f $(VIEWS_GDS) || { echo "views: $(VIEWS_DB) or $(VIEWS_GDS) is missing (make gds)"; exit 1; }
	@$(STAMP) $@ --files $(VIEWS_DB) $(VIEWS_GDS)

# Sealed GDS, the file sign-off checked
$(VIEWS)/ptt_chip.gds: $(VIEWS_STAMP)
	@echo "views: GDS"
	@cp $(VIEWS_GDS) $@.part
	@source=$$(sha256sum < $(VIEWS_GDS) | cut -d' ' -f1); copy=$$(sha256sum < $@.part | cut -d' ' -f1); \
	  if [ "$$source" != "$$copy" ]; then rm -f $@.part; echo "views: the GDS copy differs from $(VIEWS_GDS)"; exit 1; fi; \
	  echo "$$copy  $(notdir $@)" > $@.sha256; mv $@.part $@; echo "views: GDS sha256 $$copy"

# Die abstract with the port and supply pins on the bond pads
$(VIEWS)/ptt_chip.lef: $(VIEWS_STAMP) scripts/views/abstract.tcl scripts/views/abstract_pins.py
	@echo "views: LEF abstract"
	$(call views_session,scripts/views/abstract.tcl,abstract,abstract:,$@)

# Final netlists, without and with supply ports
$(VIEWS)/ptt_chip.v $(VIEWS)/ptt_chip_pg.v &: $(VIEWS_STAMP) scripts/views/netlist.tcl scripts/views/corner.tcl
	@echo "views: netlists"
	$(call views_session,scripts/views/netlist.tcl,netlist,netlist:,$(VIEWS)/ptt_chip.v $(VIEWS)/ptt_chip_pg.v)

# Extraction and one SPEF per corner
$(VIEWS_SPEF) &: $(VIEWS_STAMP) scripts/views/parasitics.tcl flow/rc_corners.tcl
	@echo "views: parasitics"
	$(call views_session,scripts/views/parasitics.tcl,parasitics,parasitics:,$(VIEWS_SPEF))

# Constraints of each mode as the timer holds them after the clock tree
$(VIEWS)/ptt_chip_%.sdc: $(VIEWS_STAMP) constraints/ptt_chip_%.sdc scripts/views/constraints.tcl scripts/views/corner.tcl
	@echo "views: $* constraints"
	$(call views_session,scripts/views/constraints.tcl,constraints_$*,constraints:,$@,MODE=$*)

# Timing models, each corner in a session of its own, three sessions at a time
$(VIEWS_LIB) &: $(VIEWS_STAMP) $(VIEWS_SPEF) $(VIEWS_SDC) $(CONSTRAINTS) scripts/views/timing_model.tcl scripts/views/corner.tcl
	@mkdir -p $(VIEWS)/logs
	@status=0; \
	for mode in $(VIEWS_MODES); do \
	  echo "views: $$mode timing models"; \
	  sessions=""; \
	  for corner in $(VIEWS_CORNERS); do \
	    MODE=$$mode CORNER=$$corner $(VIEWS_ENV) $(VIEWS_OPENROAD) scripts/views/timing_model.tcl \
	      > $(VIEWS)/logs/timing_model_$${mode}_$$corner.log 2>&1 & \
	    sessions="$$sessions $$!"; \
	  done; \
	  for session in $$sessions; do wait $$session || status=1; done; \
	  for corner in $(VIEWS_CORNERS); do \
	    grep -q "^timing_model: wrote" $(VIEWS)/logs/timing_model_$${mode}_$$corner.log || \
	      { echo "views: the $$mode $$corner timing model failed"; status=1; }; \
	  done; \
	done; \
	grep -h "^timing_model: wrote" $(VIEWS)/logs/timing_model_*.log; \
	if [ $$status != 0 ]; then rm -f $(VIEWS_LIB); exit 1; fi

# Pinout of the database, compared with doc/pinout.csv by the read-back
$(VIEWS)/pinout.csv: $(VIEWS_STAMP) scripts/views/pinout.tcl
	@echo "views: pinout"
	$(call views_session,scripts/views/pinout.tcl,pinout,pinout:,$@,PINOUT=$@)

# Regenerate the committed pinout table
pinout: $(VIEWS_STAMP)
	@echo "views: doc/pinout.csv"
	$(call views_session,scripts/views/pinout.tcl,pinout_doc,pinout:,,PINOUT=doc/pinout.csv)

# Read each view back in the tool that uses it
VIEWS_CHECK = $(KLAYOUT_PYTHON) scripts/views/check_views.py --openroad $(OPENROAD) --sta $(STA) \
  --threads $(VIEWS_THREADS) --sram-names "$(SRAM_NAMES)" --report $(SIGNOFF_REPORT) --pinout doc/pinout.csv

views-check:
	$(VIEWS_CHECK) --views $(VIEWS) --source-db $(VIEWS_DB) --source-gds $(VIEWS_GDS) --work $(VIEWS)/check

# Show that the read-back fails on a truncated LEF and a SPEF of another design
views-check-bad:
	$(PYTHON) tests/cases/make_bad_views.py --views $(VIEWS) --out $(BUILD)/views_bad
	@if $(VIEWS_CHECK) --views $(BUILD)/views_bad --source-db $(VIEWS_DB) --source-gds $(VIEWS_GDS) \
	    --work $(BUILD)/views_bad/check > $(BUILD)/views_bad/check.log 2>&1; then \
	  cat $(BUILD)/views_bad/check.log; echo "views-check-bad: the read-back passed bad views"; exit 1; \
	elif grep -q "^FAIL lef: " $(BUILD)/views_bad/check.log && grep -q "^FAIL spef slow: " $(BUILD)/views_bad/check.log; then \
	  grep "^FAIL" $(BUILD)/views_bad/check.log; echo "views-check-bad: the read-back failed as it should"; \
	else \
	  cat $(BUILD)/views_bad/check.log; echo "views-check-bad: the read-back failed, but not on the bad views"; exit 1; \
	fi
