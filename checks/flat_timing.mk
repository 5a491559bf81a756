# flat timing across both levels
# Each level's layout outputs are read as they are: the netlist, and the
# parasitics of one corner a session. The full sign-off runs write them here.
FLAT_BANK ?= build/signoff/btb_bank
FLAT_TOP ?= build/signoff/meander_btb
FLAT_REPORTS ?= build/checks/flat_timing
flat_modes := func shift
flat_corners := SS FF

# $(call flat_session,MODE,CORNER,BANK,TOP,REPORTS[,VARIABLES])
flat_session = $(call check,flat_timing,meander_btb,$(4),$(5)/$(1)_$(2).log,MODE=$(1) CORNER=$(2) \
	BANK_OUT=$(3) TOP_OUT=$(4) REPORTS=$(5) $(6))

flat-timing:
	@failed=""; \
	for mode in $(flat_modes); do \
		for corner in $(flat_corners); do \
			echo "flat timing $$mode $$corner"; \
			start=$$(date +%s); \
			( $(call flat_session,$${mode},$${corner},$(FLAT_BANK),$(FLAT_TOP),$(FLAT_REPORTS)) ) \
				|| failed="$$failed $$mode/$$corner"; \
			echo "session $$mode $$corner took $$(( $$(date +%s) - start )) s"; \
		done; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL flat-timing:$$failed"; exit 1; fi; \
	echo "PASS flat-timing: $(flat_modes) at $(flat_corners)"

# bad inputs
# The constraints plant a setup miss, a hold miss and a bank copy without a
# clock on the real layouts, and the layout folder lacks its parasitics.
flat_bad_reports := build/checks/tests/flat_timing

check-bad-flat-timing:
	@$(call need,PNR)mkdir -p $(flat_bad_reports); \
	log=$(flat_bad_reports)/func_SS.log; \
	if ( $(call flat_session,func,SS,$(FLAT_BANK),$(FLAT_TOP),$(flat_bad_reports),SDC=tests/cases/flat_timing_bad.sdc) ) \
		> /dev/null; then echo "flat_timing passed tests/cases/flat_timing_bad.sdc"; exit 1; fi; \
	for item in setup/func/SS hold/func/SS unconstrained/func/SS; do \
		grep "^FAIL $$item " $$log | grep -qv "cannot evaluate" \
			|| { echo "flat_timing did not fail $$item on tests/cases/flat_timing_bad.sdc"; tail -n 20 $$log; exit 1; }; \
	done; \
	echo "flat_timing fails on tests/cases/flat_timing_bad.sdc as it must"; \
	log=$(flat_bad_reports)/func_FF.log; \
	if ( $(call flat_session,func,FF,$(FLAT_BANK),tests/cases/flat_timing_unextracted,$(flat_bad_reports)) ) \
		> /dev/null; then echo "flat_timing passed tests/cases/flat_timing_unextracted"; exit 1; fi; \
	grep -q "^FAIL inputs .*parasitics/FF.spef" $$log \
		|| { echo "flat_timing did not fail inputs on tests/cases/flat_timing_unextracted"; tail -n 20 $$log; exit 1; }; \
	echo "flat_timing fails on tests/cases/flat_timing_unextracted as it must"

.PHONY: flat-timing check-bad-flat-timing
