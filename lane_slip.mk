# Deskew lane against release 1.1 across BC phase slips

LANE_SLIP = build/proofs_slip

.PHONY: lane-slip-proof lane-slip-proof-bad

# Lanes equal from 38 cycles after the last phase error, at 36 and 31 taps, and the covers
lane-slip-proof:
	@mkdir -p $(LANE_SLIP)
	$(call sby_proof,lane-slip-proof,tests/cases/deskew_lane_slip.sby prove,$(LANE_SLIP)/prove)
	$(call sby_proof,lane-slip-proof at 31 taps,tests/cases/deskew_lane_slip.sby prove_31,$(LANE_SLIP)/prove_31)
	$(call sby_proof,lane-slip-proof covers,tests/cases/deskew_lane_slip.sby cover,$(LANE_SLIP)/cover)

# Show a counterexample when the lanes are judged from 37 cycles, and one on a lane that drops
# the hit read two cycles after the read before it, which the lane proof without slips passes
lane-slip-proof-bad:
	@status=0; for fault in early short; do \
	  dir=$(LANE_SLIP)/bad/$$fault; rm -rf $$dir; mkdir -p $$dir; \
	  case $$fault in \
	    early) script=tests/cases/deskew_lane_slip.sby; task=early ;; \
	    short) sed 's/line <= {line\[ENTRIES-2:0\], hit};/line <= {line[ENTRIES-2:0], hit \& ~entry_age[2]};/' \
	             rtl/ptt_deskew_lane.sv > $$dir/ptt_deskew_lane.sv; task=bmc; \
	           if cmp -s $$dir/ptt_deskew_lane.sv rtl/ptt_deskew_lane.sv; then echo "lane-slip-proof-bad: $$fault left the RTL unchanged"; status=1; continue; fi; \
	           script=$$dir.sby; sed "s#rtl/ptt_deskew_lane.sv#$$dir/ptt_deskew_lane.sv#" tests/cases/deskew_lane_slip.sby > $$script ;; \
	  esac; \
	  echo "lane-slip-proof-bad: searching with $$fault"; \
	  sby -f -d $$dir/proof $$script $$task > $$dir.log 2>&1; \
	  if grep -q "DONE (FAIL" $$dir.log; then grep "Assert failed\|failed assertion\|DONE" $$dir.log | head -3; echo "lane-slip-proof-bad: $$fault failed as it should"; \
	  else grep "DONE" $$dir.log; echo "lane-slip-proof-bad: the search gave no counterexample with $$fault"; status=1; fi; \
	done; exit $$status
