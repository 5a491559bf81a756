# scan shift and reset simulations of the final netlists
# The top's netlist holds the banks as instances of btb_bank, so it is
# simulated together with the bank's netlist.
BANK_NETLIST ?= build/signoff/btb_bank/layout/final.v
TOP_NETLIST ?= build/signoff/meander_btb/layout/final.v
RESET_X_CYCLES ?= 400

simulation := build/checks/simulation
simulation_models := build/checks/models/cells.v $(wildcard macros/*.sv)

# The scan plan of a level comes from its build folder (the synthesized
# netlist and the logs of the scan swap and stitch steps), from its flow
# settings and from its spare table (SPARE_TABLE_<level>, whose flip-flops
# stay off the chains), not from the netlist under test. They are read as
# they stand and never rebuilt from here.
BANK_BUILD ?= build/btb_bank
TOP_BUILD ?= build/meander_btb

# A check prints its result lines. The shifted bits and the simulator's
# warnings stay in its log.
# $(call scan_shift,LEVEL,FOLDER,BANK_NETLIST[,TOP_NETLIST])
scan_shift = $(call need,SIM_GATES)mkdir -p $(2) && rm -f $(2)/plan.json $(2)/chains.txt $(2)/scan_shift.report && \
	python3 checks/scan_shift_chains.py plan --level $(1) --bank-build $(BANK_BUILD) $(if $(4),--top-build $(TOP_BUILD)) \
		--bank-spares $(SPARE_TABLE_btb_bank) $(if $(4),--top-spares $(SPARE_TABLE_meander_btb)) \
		$(SCAN_PLAN_FLAGS) --output $(2)/plan.json && \
	python3 checks/scan_shift_chains.py trace --level $(1) --plan $(2)/plan.json --bank $(3) $(if $(4),--top $(4)) \
		--output $(2)/chains.txt > $(2)/plusargs.txt && \
	{ $(SIM_GATES) scan_shift_$(1) $(4) $(3) $(simulation_models) checks/scan_shift.sv \
		$$(cat $(2)/plusargs.txt) > $(2)/scan_shift.log 2>&1 \
		|| { grep -Ev '^(IN|OUT) ' $(2)/scan_shift.log | tail -n 20; echo "FAIL the scan shift simulation of $(1) did not run"; exit 1; }; } && \
	python3 checks/scan_shift_chains.py compare --plan $(2)/plan.json --chains $(2)/chains.txt --log $(2)/scan_shift.log \
		> $(2)/scan_shift.report; \
	status=$$?; test ! -f $(2)/scan_shift.report || cat $(2)/scan_shift.report; exit $$status

# $(call reset_x,LEVEL,FOLDER,SOURCES[,SIMULATOR])
reset_x = $(call need,SIM_GATES)mkdir -p $(2) && \
	$(or $(4),$(SIM_GATES)) reset_x_$(1) $(3) $(simulation_models) checks/reset_x.sv \
		+cycles=$(RESET_X_CYCLES) > $(2)/reset_x.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|     [a-z]|FIGURE|[0-9]+ item)' $(2)/reset_x.log; \
	grep -q '^RESET X DONE' $(2)/reset_x.log || { tail -n 20 $(2)/reset_x.log; echo "FAIL the reset simulation of $(1) did not run to its end"; exit 1; }; \
	exit $$status

btb_bank-scan-shift: $(BANK_NETLIST) $(simulation_models)
	@$(call scan_shift,btb_bank,$(simulation)/btb_bank,$(BANK_NETLIST))

meander_btb-scan-shift: $(TOP_NETLIST) $(BANK_NETLIST) $(simulation_models)
	@$(call scan_shift,meander_btb,$(simulation)/meander_btb,$(BANK_NETLIST),$(TOP_NETLIST))

scan-shift: btb_bank-scan-shift meander_btb-scan-shift

# the bank alone, and the top with its banks in place
btb_bank-reset-x: $(BANK_NETLIST) $(simulation_models)
	@$(call reset_x,btb_bank,$(simulation)/btb_bank,$(BANK_NETLIST))

meander_btb-reset-x: $(TOP_NETLIST) $(BANK_NETLIST) $(simulation_models)
	@$(call reset_x,meander_btb,$(simulation)/meander_btb,$(TOP_NETLIST) $(BANK_NETLIST))

reset-x: btb_bank-reset-x meander_btb-reset-x

# The same run on the RTL tells a fault of the design from the pessimism of
# gates towards unknowns.
meander_btb-reset-x-rtl: $(top_sources) $(simulation_models)
	@$(call reset_x,meander_btb,$(simulation)/rtl,$(top_sources),$(SIM_RTL))

# bad inputs
# A check must fail on its bad input, on every item planted there.
# $(call expect_simulation_failure,NAME,LOG,ITEMS)
expect_simulation_failure = \
	for item in $(3); do \
		grep -Eq "^FAIL $$item" $(2) || { echo "$(1) did not fail $$item"; grep -E '^(PASS|FAIL)' $(2) | tail -n 20; exit 1; }; \
	done; \
	echo "$(1) fails on its bad input as it must: $(3)"

bad := $(simulation)/bad

$(bad)/scan/btb_bank.v: $(BANK_NETLIST) tests/cases/scan_shift_bank_bad.awk
	mkdir -p $(dir $@)
	awk -f tests/cases/scan_shift_bank_bad.awk $< $< > $@

$(bad)/scan_dropped/btb_bank.v: $(BANK_NETLIST) tests/cases/scan_shift_bank_dropped.awk
	mkdir -p $(dir $@)
	awk -f tests/cases/scan_shift_bank_dropped.awk $< $< > $@

$(bad)/reset/btb_bank.v: $(BANK_NETLIST) tests/cases/reset_x_bank_bad.sed
	mkdir -p $(dir $@)
	sed -f tests/cases/reset_x_bank_bad.sed $< > $@

$(bad)/reset/meander_btb.v: $(TOP_NETLIST) tests/cases/reset_x_top_bad.sed
	mkdir -p $(dir $@)
	sed -f tests/cases/reset_x_top_bad.sed $< > $@

# A flip-flop dropped from chain 7 can leave the chain within the balance of
# the strips, so that only its stitched length and the totals show the loss.
# Every other chain must still pass.
check-bad-scan-shift: $(bad)/scan/btb_bank.v $(bad)/scan_dropped/btb_bank.v $(simulation_models)
	@if ( $(call scan_shift,btb_bank,$(bad)/scan,$<) ) > $(bad)/scan/check.log 2>&1; \
	then echo "the scan shift check passed its bad input $<"; exit 1; fi; \
	$(call expect_simulation_failure,scan shift,$(bad)/scan/check.log,\
		'chain 3 is missing' 'structure chain 3 ' 'chain 5 .*data mismatches' \
		'chain 9 .*unknown outputs after flushing' 'structure chain 12 passes scan_lockup_12')
	@if ( $(call scan_shift,btb_bank,$(bad)/scan_dropped,$(bad)/scan_dropped/btb_bank.v) ) > $(bad)/scan_dropped/check.log 2>&1; \
	then echo "the scan shift check passed its bad input $(bad)/scan_dropped/btb_bank.v"; exit 1; fi; \
	$(call expect_simulation_failure,scan shift of a dropped flip-flop,$(bad)/scan_dropped/check.log,\
		'structure chain 7 holds [0-9]+ flip-flops in the netlist where the plan has ' \
		'chain 7 length [0-9]+ where the plan has ' \
		'structure the netlist holds [0-9]+ scan flip-flops where the plan has ' \
		'the chains shift [0-9]+ flip-flops in all where the plan has '); \
	passed=$$(grep -c '^PASS chain ' $(bad)/scan_dropped/check.log); \
	test $$passed -eq 15 || { echo "scan shift of a dropped flip-flop passed $$passed other chains, not 15"; exit 1; }

check-bad-reset-x: $(bad)/reset/meander_btb.v $(bad)/reset/btb_bank.v $(simulation_models)
	@if ( $(call reset_x,meander_btb,$(bad)/reset/meander_btb,$(bad)/reset/meander_btb.v $(bad)/reset/btb_bank.v) ) \
		> $(bad)/reset/meander_btb.check.log 2>&1; \
	then echo "the reset check passed its bad input $(bad)/reset/meander_btb.v"; exit 1; fi; \
	$(call expect_simulation_failure,reset x on the top,$(bad)/reset/meander_btb.check.log,\
		'win_chk2_valid ' 'ahb_hresp ' 'u_bank0.trn_done ' 'u_bank3.trn_done ')
	@if ( $(call reset_x,btb_bank,$(bad)/reset/btb_bank,$(bad)/reset/btb_bank.v) ) \
		> $(bad)/reset/btb_bank.check.log 2>&1; \
	then echo "the reset check passed its bad input $(bad)/reset/btb_bank.v"; exit 1; fi; \
	$(call expect_simulation_failure,reset x on the bank,$(bad)/reset/btb_bank.check.log,'trn_done ')

# assertions in the RTL
# Each fault is planted by hand in a copy of the RTL and must fail the bench
# run that reaches it with its own assertion and no other, while the RTL as
# it stands passes the same run. No run of the sign-off bench makes a
# first-level write in the cycle of a flush, so that fault runs the flush
# test with seed 3, whose draws make one in this simulator. The bank gate
# fault opens bank 2 for a training to bank 3 at the head of the queue.
assertion_cases := assert_l1_clock_bad assert_flush_valid_bad assert_flush_edge_bad assert_bank_gate_bad
assertion_run_assert_l1_clock_bad := +test=workload
assertion_run_assert_flush_valid_bad := +test=flush +seed=3
assertion_run_assert_flush_edge_bad := +test=sets
assertion_run_assert_bank_gate_bad := +test=training
assertion_text_assert_l1_clock_bad := first-level row clock of set [0-9]+ way [0-9]+ rose with its write enable low
assertion_text_assert_flush_valid_bad := first-level valid bit set after a flush
assertion_text_assert_flush_edge_bad := flush edge F outside its bound against the FLUSH write
assertion_text_assert_bank_gate_bad := bank [0-3] clock rose with no reason to open its gate

assertions := $(simulation)/assertions
assertion_inputs := $(top_sources) $(bench_sources) $(macro_models) build/checks/models/cells.v

# $(call bench_run,RTL,PLUSARGS,LOG)
bench_run = $(SIM_RTL) meander_btb_tb $(1) $(bench_sources) $(macro_models) build/checks/models/cells.v \
	$(2) +period_ns=0.851 > $(3) 2>&1

# $(call no_assertion,CASES,LOG)
no_assertion = $(foreach case,$(1),! grep -Eq "$(assertion_text_$(case))" $(2) &&) true

# $(call expect_assertion,CASE)
expect_assertion = folder=$(assertions)/$(1); run="$(assertion_run_$(1))"; \
	rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/rtl && \
	patch -s -p1 -d $$folder < tests/cases/$(1).patch || { echo "tests/cases/$(1).patch does not apply to rtl/"; exit 1; }; \
	$(call bench_run,$(top_sources),$$run,$$folder/as_is.log) \
		&& tail -n 1 $$folder/as_is.log | grep -q '^BENCH PASS' && $(call no_assertion,$(assertion_cases),$$folder/as_is.log) \
		|| { tail -n 20 $$folder/as_is.log; echo "the RTL as it stands does not pass $$run"; exit 1; }; \
	if $(call bench_run,$(patsubst rtl/%,$$folder/rtl/%,$(top_sources)),$$run,$$folder/fault.log); \
	then echo "$(1) passes $$run"; exit 1; fi; \
	grep -Eq "$(assertion_text_$(1))" $$folder/fault.log \
		|| { tail -n 20 $$folder/fault.log; echo "$(1) does not fail $$run with its assertion"; exit 1; }; \
	$(call no_assertion,$(filter-out $(1),$(assertion_cases)),$$folder/fault.log) \
		|| { echo "$(1) also fails another assertion in $$run"; exit 1; }; \
	bench=$$(grep -q '^BENCH PASS' $$folder/fault.log && echo "pass" || echo "fail"); \
	echo "$(1) fails $$run with its assertion, and the bench's own checks $$bench:"; \
	grep -Em 1 "$(assertion_text_$(1))" $$folder/fault.log

check-bad-assertions: $(foreach case,$(assertion_cases),tests/cases/$(case).patch) $(assertion_inputs)
	@$(call need,SIM_RTL)$(call expect_assertion,assert_l1_clock_bad)
	@$(call expect_assertion,assert_flush_valid_bad)
	@$(call expect_assertion,assert_flush_edge_bad)
	@$(call expect_assertion,assert_bank_gate_bad)

.PHONY: btb_bank-scan-shift meander_btb-scan-shift scan-shift btb_bank-reset-x meander_btb-reset-x reset-x meander_btb-reset-x-rtl \
	check-bad-scan-shift check-bad-reset-x check-bad-assertions
