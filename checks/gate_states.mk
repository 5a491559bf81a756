# bank clocks and standard-cell power by state
# The states testbench runs once as RTL and once a span at gate level, with
# the top's netlist and all four bank copies, and each unit is measured from
# those dumps as checks-power measures it. The top's netlist, layout and RTL
# are variables, so that the top of a fix in metal can be measured the same
# way beside the released banks.
gate_states := build/checks/gate_states
gate_states_bench := tests/cases/bank_gate_states_tb.sv
gate_states_spans := reset_wait full predictor_off zbt_off idle
gate_states_units := top $(power_copies)
gate_states_models := build/checks/models/cells.v $(macro_models)
GATE_STATES_FLAGS ?=

TOP_LAYOUT ?= build/meander_btb/finish.odb
BANK_LAYOUT ?= build/btb_bank/finish.odb
gate_states_bank_lef := build/btb_bank/abstract/btb_bank.lef

# A gate-level run keeps about 1.3 cores busy, so make -j3 keeps these rules
# within four. The router's sessions take one thread each.
gate-states gate-states-top check-bad-gate-states: THREADS = 1

# The layouts and netlists under test are read where they stand, never
# rebuilt from here. A stamp of their content starts the runs again when
# one changes, and a missing one fails.
# $(call gate_states_stamp,STAMP,FILES)
gate_states_stamp = mkdir -p $(dir $(1)) && \
	for input in $(2); do test -s $$input || { echo "FAIL gate_states has no $$input"; exit 1; }; done && \
	$(call stamp,$(1),$(2))

$(gate_states)/banks/layout.sum: FORCE
	@$(call gate_states_stamp,$@,$(BANK_LAYOUT))

$(gate_states)/top/layout.sum: FORCE
	@$(call gate_states_stamp,$@,$(TOP_LAYOUT))

# netlists written from the layouts that the power sessions read
$(gate_states)/banks/btb_bank.v: $(gate_states)/banks/layout.sum
	$(call need,PNR)mkdir -p $(dir $@)
	LEVEL=btb_bank DESIGN=$(BANK_LAYOUT) NETLIST=$@ $(PNR) checks/write_netlist.tcl > $(gate_states)/banks/netlist.log 2>&1 \
		|| { tail -n 20 $(gate_states)/banks/netlist.log; exit 1; }

$(gate_states)/top/netlist/meander_btb.v: $(gate_states)/top/layout.sum
	$(call need,PNR)mkdir -p $(dir $@)
	LEVEL=meander_btb DESIGN=$(TOP_LAYOUT) NETLIST=$@ $(PNR) checks/write_netlist.tcl \
		> $(gate_states)/top/netlist/netlist.log 2>&1 || { tail -n 20 $(gate_states)/top/netlist/netlist.log; exit 1; }

# the RTL run, which also gives the cycles of every span
# $(call gate_states_rtl,LOG,SOURCES,STOPPED)
gate_states_rtl = $(call need,SIM_RTL)mkdir -p $(dir $(1)) && \
	$(SIM_RTL) bank_gate_states_tb $(2) $(gate_states_models) $(gate_states_bench) +stopped=$(3) $(GATE_STATES_FLAGS) \
		> $(1) 2>&1; status=$$?; grep -E '^(ERROR|STATES)' $(1); \
	grep -q '^STATES PASS$$' $(1) || { grep -q '^STATES' $(1) || tail -n 20 $(1); echo "FAIL the states testbench does not pass as RTL"; exit 1; }; \
	exit $$status

# One gate-level run a span. The run of idle, the last span, is the whole
# sequence and gives the edge counts of every span.
# $(call gate_states_gates,FOLDER,SPAN,TOP_NETLIST,STOPPED)
gate_states_gates = $(call need,SIMULATOR)mkdir -p $(1) && \
	$(call sim_gates_from,meander_btb) bank_gate_states_tb $(3) $(gate_states)/banks/btb_bank.v $(gate_states_models) \
		$(gate_states_bench) +stopped=$(4) +dump_state=$(2) +dump_vcd=$(1)/$(2).vcd $(GATE_STATES_FLAGS) > $(1)/$(2).log 2>&1; \
	status=$$?; grep -q -E '^STATES (PASS|STOPPED after $(2), 0 failed)' $(1)/$(2).log && test $$status -eq 0 \
		|| { grep -E '^(ERROR|STATES)' $(1)/$(2).log || tail -n 20 $(1)/$(2).log; rm -f $(1)/$(2).vcd; \
			echo "FAIL the gate-level run of $(2) in $(1)"; exit 1; }

# $(call gate_states_power,FOLDER,UNIT,LEVEL,DESIGN,SCOPE,MEASURED)
gate_states_power = $(call need,PNR)mkdir -p $(1)/power && \
	LEVEL=$(3) DESIGN=$(4) LEFS="$(check_lefs) $(gate_states_bank_lef)" SCOPE=$(5) REPORTS=$(1)/power/$(2) \
		VCD_FOLDER=$(1)/gates SPANS="$(gate_states_spans)" MEASURED="$(6)" \
		$(PNR) checks/gate_states_power.tcl > $(1)/power/$(2).log 2>&1 \
	|| { grep -E '^(FAIL|     )' $(1)/power/$(2).log || tail -n 20 $(1)/power/$(2).log; exit 1; }

# $(call gate_states_rules,VARIANT,TOP_NETLIST,TOP_LAYOUT,SOURCES,TITLE,TOP_INPUTS)
# gate_states_stopped_VARIANT lists the spans in which every bank must stand still.
define gate_states_rules
$(gate_states)/$(1)/rtl.log: $(4) $(gate_states_models) $(gate_states_bench) checks/gate_states.mk
	@$$(call gate_states_rtl,$$@,$(4),$$(gate_states_stopped_$(1)))

$(foreach span,$(gate_states_spans),
$(gate_states)/$(1)/gates/$(span).vcd $(gate_states)/$(1)/gates/$(span).log &: $(6) \
		$(gate_states)/banks/btb_bank.v $(gate_states_models) $(gate_states_bench) $(gate_states)/$(1)/rtl.log
	@$$(call gate_states_gates,$(gate_states)/$(1)/gates,$(span),$(2),$$(gate_states_stopped_$(1)))
)

$(gate_states)/$(1)/power/top.log: $(foreach span,$(gate_states_spans),$(gate_states)/$(1)/gates/$(span).vcd) $(6) \
		checks/gate_states_power.tcl
	@$$(call gate_states_power,$(gate_states)/$(1),top,meander_btb,$(3),bank_gate_states_tb/dut,$(5) top's own cells)

$(foreach copy,$(power_copies),
$(gate_states)/$(1)/power/$(copy).log: $(foreach span,$(gate_states_spans),$(gate_states)/$(1)/gates/$(span).vcd) \
		$(gate_states)/banks/layout.sum \
		checks/gate_states_power.tcl
	@$$(call gate_states_power,$(gate_states)/$(1),$(copy),btb_bank,$(BANK_LAYOUT),bank_gate_states_tb/dut/$(copy),\
		$(5) bank copy $(copy))
)

$(gate_states)/$(1)/states.csv: $(gate_states)/$(1)/rtl.log $(foreach unit,$(gate_states_units),$(gate_states)/$(1)/power/$(unit).log) \
		checks/gate_states_table.py
	python3 checks/gate_states_table.py table --title "$(5)" --rtl $(gate_states)/$(1)/rtl.log \
		--gates $(gate_states)/$(1)/gates/idle.log \
		$(foreach span,$(gate_states_spans),--dump $(span)=$(gate_states)/$(1)/gates/$(span).log) \
		$(foreach unit,$(gate_states_units),--power $(unit)=$(gate_states)/$(1)/power/$(unit).log) \
		--csv $$@ > $(gate_states)/$(1)/states.txt || { cat $(gate_states)/$(1)/states.txt; rm -f $$@; exit 1; }

gate-states-$(1): $(gate_states)/$(1)/states.csv
	@cat $(gate_states)/$(1)/states.txt

.PHONY: gate-states-$(1)
endef

# The banks stand still also while fetch is ready and no lookup is sent.
gate_states_stopped_top := reset_wait,predictor_off,idle
$(eval $(call gate_states_rules,top,$(gate_states)/top/netlist/meander_btb.v,$(TOP_LAYOUT),\
	$(top_sources),meander_btb,$(gate_states)/top/netlist/meander_btb.v))

gate-states: gate-states-top
.PHONY: gate-states

# bad inputs
# The RTL with lookups sent while the predictor is disabled, and with the
# gate of every bank held open, must each fail the states testbench on
# the expectation that it breaks. The table must refuse a dump run whose
# span is not the RTL run's, and a set of power logs without one bank copy.
gate_states_bad := $(gate_states)/bad
gate_states_table_case := tests/cases/gate_states_table

# $(call gate_states_bad_rtl,NAME,SED,ITEMS)
gate_states_bad_rtl = mkdir -p $(gate_states_bad)/$(1) && sed -f $(2) rtl/btb_xbar.sv > $(gate_states_bad)/$(1)/btb_xbar.sv && \
	if cmp -s rtl/btb_xbar.sv $(gate_states_bad)/$(1)/btb_xbar.sv; then echo "$(2) changes nothing"; exit 1; fi; \
	if ( $(call gate_states_rtl,$(gate_states_bad)/$(1)/rtl.log,\
		$(patsubst rtl/btb_xbar.sv,$(gate_states_bad)/$(1)/btb_xbar.sv,$(top_sources)),$(gate_states_stopped_top)) ) \
		> $(gate_states_bad)/$(1)/check.log 2>&1; \
	then echo "the states testbench passed $(2)"; exit 1; fi; \
	grep -q '^STATES FAIL' $(gate_states_bad)/$(1)/rtl.log || { tail -n 20 $(gate_states_bad)/$(1)/rtl.log; exit 1; }; \
	for item in $(3); do grep -Eq "^ERROR [0-9.]+ ns: $$item" $(gate_states_bad)/$(1)/rtl.log \
		|| { echo "the states testbench did not fail $$item on $(2)"; grep -E '^(ERROR|STATES)' $(gate_states_bad)/$(1)/rtl.log; exit 1; }; \
	done; echo "the states testbench fails on $(2) as it must: $(3)"

# $(call gate_states_bad_table,NAME,REASON,ARGUMENTS)
gate_states_bad_table = mkdir -p $(gate_states_bad) && \
	if python3 checks/gate_states_table.py $(3) > $(gate_states_bad)/$(1).log 2>&1; \
	then echo "the states table passed $(1)"; exit 1; fi; \
	grep -q "^FAIL gate_states cannot evaluate: $(2)" $(gate_states_bad)/$(1).log \
		|| { cat $(gate_states_bad)/$(1).log; echo "the states table did not fail with $(2)"; exit 1; }; \
	echo "the states table fails on $(1) as it must: $(2)"

gate_states_table_logs = --rtl $(gate_states_table_case)/rtl.log --gates $(gate_states_table_case)/idle.log \
	$(foreach span,$(gate_states_spans),--dump $(span)=$(gate_states_table_case)/$(or $(1),idle).log)
gate_states_table_power = $(foreach unit,$(filter-out $(1),$(gate_states_units)),--power $(unit)=$(gate_states_table_case)/power_$(unit).log)

check-bad-gate-states: $(top_sources) $(gate_states_models) $(gate_states_bench)
	@$(call gate_states_bad_rtl,predictor_lookup,tests/cases/gate_states_predictor_lookup.sed,'predictor_off: lookups in 300 ')
	@$(call gate_states_bad_rtl,gate_open,tests/cases/gate_states_gate_open.sed,\
		'idle: bank 0 clocked 300 times where it must stand still' 'idle: bank 3 clocked 300 times where it must stand still')
	@$(call gate_states_bad_table,shifted_span,span full of the dump run,\
		table --title "a dump run shifted by one cycle" $(call gate_states_table_logs) \
		--dump full=$(gate_states_table_case)/full_shifted.log $(call gate_states_table_power) --csv $(gate_states_bad)/shifted_span.csv)
	@$(call gate_states_bad_table,missing_copy,no measurement of u_bank2,\
		table --title "power logs without u_bank2" $(call gate_states_table_logs) \
		$(call gate_states_table_power,u_bank2) --csv $(gate_states_bad)/missing_copy.csv)

.PHONY: check-bad-gate-states
