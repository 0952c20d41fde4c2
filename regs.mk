# SRAM macro input registers

NETLIST ?= $(RESULTS)/1_2_yosys.v
MACRO_REGS_CHECKS = build/checks/macro_regs

.PHONY: macro-regs macro-regs-bad

# Own falling-edge control registers for every SRAM macro
macro-regs:
	@if [ ! -f $(NETLIST) ]; then echo "FAIL macro-regs: $(NETLIST) is missing"; exit 1; fi
	$(PYTHON) scripts/macro_regs_check.py --netlist $(NETLIST)

# Show the check failing on macros sharing g_memory[0]'s control registers
macro-regs-bad:
	@if [ ! -f $(NETLIST) ]; then echo "FAIL macro-regs-bad: $(NETLIST) is missing"; exit 1; fi
	@mkdir -p $(MACRO_REGS_CHECKS)
	$(PYTHON) tests/cases/make_bad_macro_regs.py $(NETLIST) $(MACRO_REGS_CHECKS)/bad_merged.v
	$(call expect_failure,macro-regs-bad,$(PYTHON) scripts/macro_regs_check.py --netlist $(MACRO_REGS_CHECKS)/bad_merged.v,^FAIL macro_regs: (b) shared control registers: 6 findings. first u_core.u_derand.g_memory.0..u_sram.macro_,$(MACRO_REGS_CHECKS)/bad_merged.log)
