# directed cases: training met by a flush, the two region copies, and a
# deferred read that waits for the second level across a stall
directed := build/checks/directed
directed_bench := model/btb_model_pkg.sv tb/meander_btb_directed_tb.sv
directed_models := $(macro_models) build/checks/models/cells.v

# The run prints a line for each case and ends with its summary, so a run
# that stops short of the summary fails whatever its status.
# $(call directed_run,LOG,SOURCES)
directed_run = $(call need,SIM_RTL)mkdir -p $(dir $(1)) && \
	$(SIM_RTL) meander_btb_directed_tb $(2) $(directed_models) $(directed_bench) > $(1) 2>&1; \
	status=$$?; grep -E '^(ERROR|PASS|FAIL|DIRECTED)' $(1); \
	grep -q '^DIRECTED PASS' $(1) || { grep -q '^DIRECTED' $(1) || { tail -n 20 $(1); echo "FAIL the directed testbench ended without its summary"; }; exit 1; }; \
	exit $$status

directed: $(top_sources) $(directed_models) $(directed_bench)
	@$(call directed_run,$(directed)/rtl.log,$(top_sources))

# bad inputs
# Each fault is put back into a copy of one RTL file. The testbench must
# fail exactly the cases named for it and pass every other case.
directed_bad := $(directed)/bad

# $(call directed_bad_rtl,NAME,FILE,SED,CASES)
directed_bad_rtl = folder=$(directed_bad)/$(1); mkdir -p $$folder && sed -f $(3) rtl/$(2) > $$folder/$(2) && \
	if cmp -s rtl/$(2) $$folder/$(2); then echo "$(3) changes nothing in rtl/$(2)"; exit 1; fi; \
	if ( $(call directed_run,$$folder/directed.log,$(patsubst rtl/$(2),$$folder/$(2),$(top_sources))) ) > $$folder/check.log 2>&1; \
	then echo "the directed testbench passed $(3)"; exit 1; fi; \
	grep -q '^DIRECTED FAIL' $$folder/directed.log || { tail -n 20 $$folder/directed.log; exit 1; }; \
	for name in $(4); do grep -q "^FAIL $$name$$" $$folder/directed.log \
		|| { echo "the directed testbench did not fail $$name on $(3)"; grep -E '^(PASS|FAIL|DIRECTED)' $$folder/directed.log; exit 1; }; \
	done; \
	others=$$(grep '^FAIL ' $$folder/directed.log | grep -v -x $(foreach name,$(4),-e 'FAIL $(name)')); \
	test -z "$$others" || { echo "the directed testbench also failed on $(3):"; echo "$$others"; exit 1; }; \
	grep -E '^(ERROR|FAIL)' $$folder/directed.log; echo "the directed testbench fails on $(3) as it must: $(4)"

check-bad-directed: $(top_sources) $(directed_models) $(directed_bench) tests/cases/directed_flush_count.sed \
		tests/cases/directed_region_copy.sed tests/cases/directed_l2_gate.sed
	@$(call directed_bad_rtl,flush_count,btb_train.sv,tests/cases/directed_flush_count.sed,hint_at_flush_edge reserved_at_flush_edge)
	@$(call directed_bad_rtl,region_copy,btb_region.sv,tests/cases/directed_region_copy.sed,region_copy1_differs)
	@$(call directed_bad_rtl,l2_gate,btb_xbar.sv,tests/cases/directed_l2_gate.sed,l2_enable_deferred_fill)

.PHONY: directed check-bad-directed
