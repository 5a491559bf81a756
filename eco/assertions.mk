# bank gate assertions on the patched RTL
# The sign-off bench runs without assertions, so only these runs judge the
# bank gate assertions on the patched copy. Every test of the locked bench
# must pass with no assertion message. The states testbench must then find
# every bank stopped after reset before the first redirect, with the
# predictor off and in idle, and clocked in every other state.
eco_assertions := build/checks/eco_assertions
eco_assertion_rtl = $(patsubst rtl/%,$(ECO)/rtl/%,$(top_sources))
eco_assertion_tests = $(shell python3 -c 'import json, sys; print(" ".join(a.split("=", 1)[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"] if a.startswith("+test=")))' designs/meander_btb.json)
eco_gate_text = $(assertion_text_assert_bank_gate_bad)
eco_lookup_text := bank [0-3] clock did not rise for the lookup sent to it
eco_states_bench := tests/cases/bank_gate_states_tb.sv
eco_states_stopped := reset_wait,predictor_off,idle

# $(call eco_states_run,RTL,LOG)
eco_states_run = $(SIM_RTL) bank_gate_states_tb $(1) $(macro_models) build/checks/models/cells.v $(eco_states_bench) \
	+stopped=$(eco_states_stopped) > $(2) 2>&1

# $(call eco_states_pass,RTL,LOG): the run ends with STATES PASS and no assertion message
eco_states_pass = $(call eco_states_run,$(1),$(2)) && tail -n 1 $(2) | grep -q '^STATES PASS' \
	&& ! grep -Eq "$(eco_gate_text)|$(eco_lookup_text)" $(2)

# bank clock edges of each state, from the testbench's own lines
eco_states_table = awk '$$1 == "EDGES" { edges[$$2] = edges[$$2] " " $$4 } \
	$$1 == "STATE" { order[++count] = $$2; cycles[$$2] = $$8 } \
	END { for (i = 1; i <= count; i++) printf "  %-14s %4d cycles, bank edges%s\n", order[i], cycles[order[i]], edges[order[i]] }' $(1)

eco_assertion_inputs = $(eco_assertion_rtl) $(bench_sources) $(macro_models) build/checks/models/cells.v $(eco_states_bench)

eco-assertions: $(eco_assertion_inputs)
	@$(call need,SIM_RTL)mkdir -p $(eco_assertions)/bench && tests="$(eco_assertion_tests)"; passed=0; total=0; \
	test -n "$$tests" || { echo "FAIL no bench tests in designs/meander_btb.json"; exit 1; }; \
	for test in $$tests; do \
		log=$(eco_assertions)/bench/$$test.log; total=$$((total + 1)); start=$$(date +%s); \
		if $(call bench_run,$(eco_assertion_rtl),+test=$$test,$$log) && tail -n 1 $$log | grep -q '^BENCH PASS' \
			&& ! grep -Eq "$(eco_gate_text)|$(eco_lookup_text)" $$log; \
		then passed=$$((passed + 1)); echo "PASS $$test ($$(( $$(date +%s) - start )) s)"; \
		else echo "FAIL $$test, see $$log"; grep -E -m 4 "ERROR|$(eco_gate_text)|$(eco_lookup_text)" $$log; tail -n 1 $$log; fi; \
	done; \
	echo "$$passed of $$total bench tests pass on the patched RTL with no assertion message"; \
	log=$(eco_assertions)/states.log; \
	if $(call eco_states_pass,$(eco_assertion_rtl),$$log); \
	then echo "PASS states testbench, banks stopped in $(eco_states_stopped)"; states=0; \
	else echo "FAIL states testbench, see $$log"; grep -E -m 8 "ERROR|STATES" $$log; states=1; fi; \
	$(call eco_states_table,$$log); \
	test $$passed -eq $$total && test $$states -eq 0

# bad inputs
# Each patch goes onto a copy of the patched RTL. The released gate logic
# must fail the states run with the gate assertion after reset before the
# first redirect and with the predictor off. A qualifier on the table
# enable register, which follows the predictor bit a cycle late and is low
# with the table off, must fail it with the lookup assertion. The patched
# RTL passes the same run.
eco_bad_cases := assert_bank_gate_released assert_bank_lookup_clock_bad
eco_bad_text_assert_bank_gate_released = $(eco_gate_text)
eco_bad_text_assert_bank_lookup_clock_bad = $(eco_lookup_text)
eco_bad_other_assert_bank_gate_released = $(eco_lookup_text)
eco_bad_other_assert_bank_lookup_clock_bad = $(eco_gate_text)
eco_bad_states_assert_bank_gate_released := reset_wait predictor_off

# The log is in simulation order and each state's line is printed at the
# end of its span, so a message belongs to the next state line after it.
# $(call eco_messages_by_state,TEXT,LOG)
eco_messages_by_state = awk '/$(1)/ { count++ } $$1 == "STATE" { print $$2, count + 0; count = 0 }' $(2)

# $(call eco_expect_bad,CASE)
eco_expect_bad = folder=$(eco_assertions)/bad/$(1); \
	rm -rf $$folder && mkdir -p $$folder && cp -r $(ECO)/rtl $$folder/rtl && \
	patch -s -p1 --fuzz=0 -d $$folder < tests/cases/$(1).patch || { echo "tests/cases/$(1).patch does not apply to $(ECO)/rtl"; exit 1; }; \
	if $(call eco_states_run,$(patsubst $(ECO)/rtl/%,$$folder/rtl/%,$(eco_assertion_rtl)),$$folder/states.log); \
	then echo "$(1) passes the states run"; exit 1; fi; \
	grep -Eq "$(eco_bad_text_$(1))" $$folder/states.log \
		|| { grep -E -m 8 "ERROR|STATES" $$folder/states.log; echo "$(1) does not fail the states run with its assertion"; exit 1; }; \
	! grep -Eq "$(eco_bad_other_$(1))" $$folder/states.log \
		|| { echo "$(1) also fails the other bank gate assertion"; exit 1; }; \
	for state in $(eco_bad_states_$(1)); do \
		$(call eco_messages_by_state,$(eco_bad_text_$(1)),$$folder/states.log) | grep -q "^$$state [1-9]" \
			|| { echo "$(1) does not fail its assertion in state $$state"; exit 1; }; \
	done; \
	echo "$(1) fails the states run with its assertion as it must, messages by the state line after them:"; \
	$(call eco_messages_by_state,$(eco_bad_text_$(1)),$$folder/states.log) | sed 's/^/  /'; \
	grep -Em 1 "$(eco_bad_text_$(1))" $$folder/states.log

check-bad-eco-assertions: $(eco_assertion_inputs) $(foreach case,$(eco_bad_cases),tests/cases/$(case).patch)
	@$(call need,SIM_RTL)mkdir -p $(eco_assertions)/bad && \
	$(call eco_states_pass,$(eco_assertion_rtl),$(eco_assertions)/bad/patched.log) \
		|| { grep -E -m 8 "ERROR|STATES" $(eco_assertions)/bad/patched.log; echo "the patched RTL does not pass the states run"; exit 1; }
	@$(call eco_expect_bad,assert_bank_gate_released)
	@$(call eco_expect_bad,assert_bank_lookup_clock_bad)

.PHONY: eco-assertions check-bad-eco-assertions

# A redirect in the one cycle of a stall in which fetch is ready opens the
# gates with no lookup, since the early term does not take the redirect's
# pin register. This run is a listed miss of release 1.2.1: it fails on the
# patched RTL with the gate assertion, and stays out of CI and make signoff.
eco-redirect-stall: $(eco_assertion_inputs)
	@$(call need,SIM_RTL)mkdir -p $(eco_assertions) && log=$(eco_assertions)/redirect_stall.log; \
	$(SIM_RTL) bank_gate_states_tb $(eco_assertion_rtl) $(macro_models) build/checks/models/cells.v $(eco_states_bench) \
		+stopped=$(eco_states_stopped),redirect_stall +redirect_stall > $$log 2>&1; \
	grep -E '^EDGES redirect_stall|^STATES' $$log; \
	messages=$$(grep -Ec "$(eco_gate_text)" $$log); echo "$$messages gate assertion messages"; \
	tail -n 1 $$log | grep -q '^STATES PASS' && test $$messages -eq 0

.PHONY: eco-redirect-stall
