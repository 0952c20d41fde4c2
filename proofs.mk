# Formal proofs on single units

PROOFS = build/proofs

.PHONY: proofs proofs-bad parity-proof parity-proof-bad

proofs: parity-proof lane-proof lane-slip-proof tmr-proof
proofs-bad: parity-proof-bad lane-proof-bad lane-slip-proof-bad tmr-proof-bad

# Run one SymbiYosys task and require a pass
# Arguments: name, .sby file, work folder
define sby_proof
	@mkdir -p $(PROOFS); sby -f -d $(3) $(2) > $(3).log 2>&1; status=$$?; \
	  grep "summary\|DONE" $(3).log; \
	  if [ $$status = 0 ] && grep -q "DONE (PASS" $(3).log; then echo "$(1): PASS"; \
	  else echo "FAIL $(1): see $(3).log"; exit 1; fi
endef

# Saturation and clear of the parity count, proved on ptt_lbuf_parity alone
parity-proof:
	$(call sby_proof,parity-proof,tests/cases/lbuf_parity.sby,$(PROOFS)/parity)

# Show the proof failing on a count that wraps and on a clear that drops the error of its cycle
parity-proof-bad:
	@status=0; for fault in wrap clear; do \
	  dir=$(PROOFS)/parity_bad/$$fault; rm -rf $$dir; mkdir -p $$dir; \
	  case $$fault in \
	    wrap) sed 's/else if (sum\[16\])/else if (1'"'"'b0)/' rtl/ptt_lbuf_parity.sv > $$dir/ptt_lbuf_parity.sv ;; \
	    clear) sed 's/count <= {15.d0, increment};/count <= 16'"'"'d0;/' rtl/ptt_lbuf_parity.sv > $$dir/ptt_lbuf_parity.sv ;; \
	  esac; \
	  if cmp -s $$dir/ptt_lbuf_parity.sv rtl/ptt_lbuf_parity.sv; then echo "parity-proof-bad: $$fault left the RTL unchanged"; status=1; continue; fi; \
	  sed "s#rtl/ptt_lbuf_parity.sv#$$dir/ptt_lbuf_parity.sv#" tests/cases/lbuf_parity.sby > $$dir.sby; \
	  if sby -f -d $$dir/proof $$dir.sby > $$dir.log 2>&1; then echo "parity-proof-bad: the proof passed with $$fault"; status=1; \
	  else grep "Assert failed\|DONE" $$dir.log | head -2; echo "parity-proof-bad: $$fault failed as it should"; fi; \
	done; exit $$status

.PHONY: lane-proof lane-proof-bad

# Deskew lane against release 1.1, at 36 and 31 taps, and its covers
lane-proof:
	$(call sby_proof,lane-proof,tests/cases/deskew_lane.sby prove,$(PROOFS)/lane)
	$(call sby_proof,lane-proof at 31 taps,tests/cases/deskew_lane.sby prove_31,$(PROOFS)/lane_31)
	$(call sby_proof,lane-proof covers,tests/cases/deskew_lane.sby cover,$(PROOFS)/lane_cover)

# Show the proof failing on a lane that shows its entries one cycle late and on one that picks the next entry
lane-proof-bad:
	@status=0; for fault in phase entry; do \
	  dir=$(PROOFS)/lane_bad/$$fault; rm -rf $$dir; mkdir -p $$dir; \
	  case $$fault in \
	    phase) sed 's/entry_age\[(tap - 1) % 3 + 1\]/entry_age[tap % 3 + 1]/' rtl/ptt_deskew_lane.sv > $$dir/ptt_deskew_lane.sv ;; \
	    entry) sed 's#line\[(tap - 1) / 3\]#line[(tap + 2) / 3]#' rtl/ptt_deskew_lane.sv > $$dir/ptt_deskew_lane.sv ;; \
	  esac; \
	  if cmp -s $$dir/ptt_deskew_lane.sv rtl/ptt_deskew_lane.sv; then echo "lane-proof-bad: $$fault left the RTL unchanged"; status=1; continue; fi; \
	  sed "s#rtl/ptt_deskew_lane.sv#$$dir/ptt_deskew_lane.sv#" tests/cases/deskew_lane.sby > $$dir.sby; \
	  echo "lane-proof-bad: proving with $$fault"; \
	  sby -f -d $$dir/proof $$dir.sby prove > $$dir.log 2>&1; \
	  if grep -q "DONE (FAIL" $$dir.log; then grep "Assert failed\|DONE" $$dir.log | head -2; echo "lane-proof-bad: $$fault failed as it should"; \
	  else grep "DONE" $$dir.log; echo "lane-proof-bad: the proof gave no counterexample with $$fault"; status=1; fi; \
	done; exit $$status

.PHONY: tmr-proof tmr-proof-bad tmr-check tmr-check-bad

# Upset recovery and write behaviour of ptt_cfg_tmr at 1, 7 and 16 bits, with the clock gate latches modelled
tmr-proof:
	$(call sby_proof,tmr-proof at 1 bit,tests/cases/cfg_tmr.sby width1,$(PROOFS)/tmr_width1)
	$(call sby_proof,tmr-proof at 7 bits,tests/cases/cfg_tmr.sby width7,$(PROOFS)/tmr_width7)
	$(call sby_proof,tmr-proof at 16 bits,tests/cases/cfg_tmr.sby width16,$(PROOFS)/tmr_width16)

# Show the proof failing on gates opened by writes only and on one gate clocking all three copies
tmr-proof-bad:
	@status=0; for fault in write_only one_gate; do \
	  dir=$(PROOFS)/tmr_bad/$$fault; rm -rf $$dir; mkdir -p $$dir; \
	  case $$fault in \
	    write_only) sed 's/write_enable | (copy_\([abc]\) != value)/write_enable/' rtl/ptt_cfg_tmr.sv > $$dir/ptt_cfg_tmr.sv ;; \
	    one_gate) sed 's/posedge clk_[bc]/posedge clk_a/' rtl/ptt_cfg_tmr.sv > $$dir/ptt_cfg_tmr.sv ;; \
	  esac; \
	  if cmp -s $$dir/ptt_cfg_tmr.sv rtl/ptt_cfg_tmr.sv; then echo "tmr-proof-bad: $$fault left the RTL unchanged"; status=1; continue; fi; \
	  sed "s#rtl/ptt_cfg_tmr.sv#$$dir/ptt_cfg_tmr.sv#" tests/cases/cfg_tmr.sby > $$dir.sby; \
	  echo "tmr-proof-bad: proving at 7 bits with $$fault"; \
	  sby -f -d $$dir/proof $$dir.sby width7 > $$dir.log 2>&1; \
	  if grep -q "DONE (FAIL" $$dir.log; then grep "Assert failed\|DONE" $$dir.log | head -2; echo "tmr-proof-bad: $$fault failed as it should"; \
	  else grep "DONE" $$dir.log; echo "tmr-proof-bad: the proof gave no counterexample with $$fault"; status=1; fi; \
	done; exit $$status

# Three flops a bit on three gated clocks in every triplicated register of the synthesized chip
NETLIST ?= $(RESULTS)/1_2_yosys.v
TMR_CHECKS = build/checks/tmr

tmr-check:
	@if [ ! -f $(NETLIST) ]; then echo "FAIL tmr-check: $(NETLIST) is missing"; exit 1; fi
	python3 scripts/tmr_check.py $(NETLIST)

# Show the check failing on copies merged into one flop and on copies sharing one gate
tmr-check-bad:
	@if [ ! -f $(NETLIST) ]; then echo "FAIL tmr-check-bad: $(NETLIST) is missing"; exit 1; fi
	@mkdir -p $(TMR_CHECKS); status=0; for fault in merge shared; do \
	  python3 tests/cases/make_bad_tmr_netlist.py $(NETLIST) $(TMR_CHECKS)/bad_$$fault.v $$fault || { status=1; continue; }; \
	  if python3 scripts/tmr_check.py $(TMR_CHECKS)/bad_$$fault.v > $(TMR_CHECKS)/bad_$$fault.log 2>&1; then \
	    echo "tmr-check-bad: the check passed with $$fault"; status=1; \
	  elif grep -q "^FAIL tmr-check: .*u_setting" $(TMR_CHECKS)/bad_$$fault.log; then \
	    grep "FAIL" $(TMR_CHECKS)/bad_$$fault.log; echo "tmr-check-bad: $$fault failed as it should"; \
	  else cat $(TMR_CHECKS)/bad_$$fault.log; echo "tmr-check-bad: $$fault failed for another reason"; status=1; fi; \
	done; exit $$status
