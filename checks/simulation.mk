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
# The sign-off bench runs without assertions, so only these runs judge the
# assertions of the RTL. Every test of the locked bench must end BENCH PASS
# with no assertion message. The states testbench must then find every bank
# stopped after reset before the first redirect, with the predictor off, in
# idle and after a front-end redirect in the one ready cycle of a stall, and
# clocked in every other state.
assertion_folder := $(simulation)/assertions
assertion_tests := $(shell python3 -c 'import json, sys; print(" ".join(a.split("=", 1)[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"] if a.startswith("+test=")))' designs/meander_btb.json)
assertion_inputs := $(top_sources) $(bench_sources) $(macro_models) build/checks/models/cells.v
states_bench := tests/cases/bank_gate_states_tb.sv
states_stopped := reset_wait,predictor_off,idle,redirect_stall

# the RTL's assertions by their messages, and a message of any assertion
assertion_names := l1_clock flush_valid flush_edge bank_gate bank_lookup
assertion_text_l1_clock := first-level row clock of set [0-9]+ way [0-9]+ rose with its write enable low
assertion_text_flush_valid := first-level valid bit set after a flush
assertion_text_flush_edge := flush edge F outside its bound against the FLUSH write
assertion_text_bank_gate := bank [0-3] clock rose with no reason to open its gate
assertion_text_bank_lookup := bank [0-3] clock did not rise for the lookup sent to it
assertion_message := ^ERROR: [^ ]+\.sv:[0-9]+:

# $(call bench_run,RTL,PLUSARGS,LOG)
bench_run = $(SIM_RTL) meander_btb_tb $(1) $(bench_sources) $(macro_models) build/checks/models/cells.v \
	$(2) +period_ns=0.851 > $(3) 2>&1

# $(call bench_pass,RTL,PLUSARGS,LOG): the run ends with BENCH PASS and no assertion message
bench_pass = $(call bench_run,$(1),$(2),$(3)) && tail -n 1 $(3) | grep -q '^BENCH PASS' && ! grep -Eq '$(assertion_message)' $(3)

# $(call states_run,RTL,LOG)
states_run = $(SIM_RTL) bank_gate_states_tb $(1) $(macro_models) build/checks/models/cells.v $(states_bench) \
	+stopped=$(states_stopped) +redirect_stall > $(2) 2>&1

# $(call states_pass,RTL,LOG): the run ends with STATES PASS and no assertion message
states_pass = $(call states_run,$(1),$(2)) && tail -n 1 $(2) | grep -q '^STATES PASS' && ! grep -Eq '$(assertion_message)' $(2)

# bank clock edges of each state, from the testbench's own lines
states_table = awk '$$1 == "EDGES" { edges[$$2] = edges[$$2] " " $$4 } \
	$$1 == "STATE" { order[++count] = $$2; cycles[$$2] = $$8 } \
	END { for (i = 1; i <= count; i++) printf "  %-14s %4d cycles, bank edges%s\n", order[i], cycles[order[i]], edges[order[i]] }' $(1)

assertions: $(assertion_inputs) $(states_bench)
	@$(call need,SIM_RTL)mkdir -p $(assertion_folder)/bench && passed=0; total=0; start=$$(date +%s); \
	test -n "$(assertion_tests)" || { echo "FAIL no bench tests in designs/meander_btb.json"; exit 1; }; \
	for test in $(assertion_tests); do \
		log=$(assertion_folder)/bench/$$test.log; total=$$((total + 1)); \
		if $(call bench_pass,$(top_sources),+test=$$test,$$log); \
		then passed=$$((passed + 1)); echo "PASS $$test"; \
		else echo "FAIL $$test, see $$log"; grep -E -m 4 "^ERROR" $$log; tail -n 1 $$log; fi; \
	done; \
	echo "$$passed of $$total bench tests pass on rtl/ with no assertion message"; \
	log=$(assertion_folder)/states.log; \
	if $(call states_pass,$(top_sources),$$log); \
	then echo "PASS states testbench, banks stopped in $(states_stopped)"; states=0; \
	else echo "FAIL states testbench, see $$log"; grep -E -m 8 "^ERROR|^STATES" $$log; states=1; fi; \
	$(call states_table,$$log); \
	echo "assertions: $$(( $$(date +%s) - start )) s"; \
	test $$passed -eq $$total && test $$states -eq 0

# bad inputs
# Each fault is planted by hand in a copy of the RTL and must fail the run
# that reaches it with its own assertion and no other, while the RTL as it
# stands passes the same run. No run of the sign-off bench makes a
# first-level write in the cycle of a flush, so that fault runs the flush
# test with seed 3, whose draws make one in this simulator. The bank gate
# fault opens bank 2 for a training to bank 3 at the head of the queue.
assertion_cases := assert_l1_clock_bad assert_flush_valid_bad assert_flush_edge_bad assert_bank_gate_bad
assertion_run_assert_l1_clock_bad := +test=workload
assertion_run_assert_flush_valid_bad := +test=flush +seed=3
assertion_run_assert_flush_edge_bad := +test=sets
assertion_run_assert_bank_gate_bad := +test=training
assertion_of_assert_l1_clock_bad := l1_clock
assertion_of_assert_flush_valid_bad := flush_valid
assertion_of_assert_flush_edge_bad := flush_edge
assertion_of_assert_bank_gate_bad := bank_gate

# $(call no_assertion,NAMES,LOG)
no_assertion = $(foreach name,$(1),! grep -Eq "$(assertion_text_$(name))" $(2) &&) true

# $(call fault_copy,CASE,FOLDER)
fault_copy = rm -rf $(2) && mkdir -p $(2) && cp -r rtl $(2)/rtl && \
	patch -s -p1 --fuzz=0 -d $(2) < tests/cases/$(1).patch || { echo "tests/cases/$(1).patch does not apply to rtl/"; exit 1; }

# $(call expect_assertion,CASE)
expect_assertion = folder=$(assertion_folder)/bad/$(1); run="$(assertion_run_$(1))"; \
	$(call fault_copy,$(1),$$folder); \
	$(call bench_pass,$(top_sources),$$run,$$folder/as_is.log) \
		|| { tail -n 20 $$folder/as_is.log; echo "the RTL as it stands does not pass $$run"; exit 1; }; \
	if $(call bench_pass,$(patsubst rtl/%,$$folder/rtl/%,$(top_sources)),$$run,$$folder/fault.log); \
	then echo "$(1) passes $$run"; exit 1; fi; \
	grep -Eq "$(assertion_text_$(assertion_of_$(1)))" $$folder/fault.log \
		|| { tail -n 20 $$folder/fault.log; echo "$(1) does not fail $$run with its assertion"; exit 1; }; \
	$(call no_assertion,$(filter-out $(assertion_of_$(1)),$(assertion_names)),$$folder/fault.log) \
		|| { echo "$(1) also fails another assertion in $$run"; exit 1; }; \
	bench=$$(grep -q '^BENCH PASS' $$folder/fault.log && echo "pass" || echo "fail"); \
	echo "$(1) fails $$run with its assertion, and the bench's own checks $$bench:"; \
	grep -Em 1 "$(assertion_text_$(assertion_of_$(1)))" $$folder/fault.log

check-bad-assertions: $(foreach case,$(assertion_cases),tests/cases/$(case).patch) $(assertion_inputs)
	@$(call need,SIM_RTL)$(call expect_assertion,assert_l1_clock_bad)
	@$(call expect_assertion,assert_flush_valid_bad)
	@$(call expect_assertion,assert_flush_edge_bad)
	@$(call expect_assertion,assert_bank_gate_bad)

# The bank gate faults go into the states run with the redirect in a
# stall. The first restores release 1.2's early term, the pin register of
# fe_ready alone, and must fail with the gate assertion after reset before
# the first redirect, with the predictor off and after the redirect in the
# stall, where release 1.2 opened every gate with no lookup. The patched
# copy is release 1.2's RTL with the gate assertions of rtl/, so the check
# needs no history of the repository. The second drops the predictor bit
# from the early term and must fail with the gate assertion with the
# predictor off. The sign-off bench cannot see that fault, since it shows no
# bank clock. The third qualifies the early term by the table bit of CTRL
# as well and must fail with the lookup assertion while the table alone is
# off. Each must leave the other assertion silent, and rtl/ as it stands
# passes the same run.
gate_assertion_cases := assert_bank_gate_released assert_bank_gate_predictor assert_bank_lookup_clock_bad
assertion_of_assert_bank_gate_released := bank_gate
assertion_of_assert_bank_gate_predictor := bank_gate
assertion_of_assert_bank_lookup_clock_bad := bank_lookup
assertion_states_assert_bank_gate_released := reset_wait predictor_off redirect_stall
assertion_states_assert_bank_gate_predictor := predictor_off
assertion_states_assert_bank_lookup_clock_bad := zbt_off

# The log is in simulation order and each state's line is printed at the
# end of its span, so a message belongs to the next state line after it.
# $(call messages_by_state,TEXT,LOG)
messages_by_state = awk '/$(1)/ { count++ } $$1 == "STATE" { print $$2, count + 0; count = 0 }' $(2)

# $(call expect_gate_assertion,CASE)
expect_gate_assertion = folder=$(assertion_folder)/bad/$(1); text="$(assertion_text_$(assertion_of_$(1)))"; \
	$(call fault_copy,$(1),$$folder); \
	if $(call states_pass,$(patsubst rtl/%,$$folder/rtl/%,$(top_sources)),$$folder/states.log); \
	then echo "$(1) passes the states run"; exit 1; fi; \
	grep -Eq "$$text" $$folder/states.log \
		|| { grep -E -m 8 "^ERROR|^STATES" $$folder/states.log; echo "$(1) does not fail the states run with its assertion"; exit 1; }; \
	$(call no_assertion,$(filter-out $(assertion_of_$(1)),$(assertion_names)),$$folder/states.log) \
		|| { echo "$(1) also fails another assertion in the states run"; exit 1; }; \
	for state in $(assertion_states_$(1)); do \
		$(call messages_by_state,$(assertion_text_$(assertion_of_$(1))),$$folder/states.log) | grep -q "^$$state [1-9]" \
			|| { echo "$(1) does not fail its assertion in state $$state"; exit 1; }; \
	done; \
	echo "$(1) fails the states run with its assertion as it must, messages by the state line after them:"; \
	$(call messages_by_state,$(assertion_text_$(assertion_of_$(1))),$$folder/states.log) | sed 's/^/  /'; \
	grep -Em 1 "$$text" $$folder/states.log

check-bad-gate-assertions: $(assertion_inputs) $(states_bench) $(foreach case,$(gate_assertion_cases),tests/cases/$(case).patch)
	@$(call need,SIM_RTL)mkdir -p $(assertion_folder)/bad && \
	$(call states_pass,$(top_sources),$(assertion_folder)/bad/as_is.log) \
		|| { grep -E -m 8 "^ERROR|^STATES" $(assertion_folder)/bad/as_is.log; echo "the RTL as it stands does not pass the states run"; exit 1; }
	@$(call expect_gate_assertion,assert_bank_gate_released)
	@$(call expect_gate_assertion,assert_bank_gate_predictor)
	@$(call expect_gate_assertion,assert_bank_lookup_clock_bad)

.PHONY: btb_bank-scan-shift meander_btb-scan-shift scan-shift btb_bank-reset-x meander_btb-reset-x reset-x meander_btb-reset-x-rtl \
	check-bad-scan-shift check-bad-reset-x assertions check-bad-assertions check-bad-gate-assertions
