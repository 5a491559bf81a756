CHECK_STAGE ?= place

# Power is measured on a netlist with its clock tree, since a placed clock
# net has one driver for hundreds of registers and its slew overprices them.
POWER_STAGE ?= finish

# tools/tools.mk gives $(PNR) SCRIPT, a session of the router, and
# $(SIM_RTL) TOP FILES... and $(SIM_GATES) TOP FILES..., runs of the simulator
need = $(if $($(1)),,$(error the checks need $(1) from tools/tools.mk))

kit := $(FLOW_HOME)/platforms/asap7
check_lefs := $(kit)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(kit)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(kit)/lef/fakeram7_128x64.lef $(kit)/lef/fakeram7_256x34.lef

# A check prints its own lines, or the session's last lines when it printed
# none, and keeps the session's status.
# $(call check,SCRIPT,LEVEL,DESIGN,LOG[,VARIABLES])
check = $(call need,PNR)mkdir -p $(dir $(4)) && \
	LEVEL=$(2) DESIGN=$(3) LEFS="$(check_lefs)" $(5) $(PNR) checks/$(1).tcl > $(4) 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|     |FIGURE|[0-9]+ item)' $(4) || tail -n 20 $(4); exit $$status

# checks of a level's database (CHECK_STAGE=finish for the final one)
define check_rules
$(1)-check-floorplan: build/$(1)/$(CHECK_STAGE).odb
	@$$(call check,floorplan,$(1),$$<,build/checks/$(1)/floorplan_$(CHECK_STAGE).log)

$(1)-check-utilization: build/$(1)/$(CHECK_STAGE).odb
	@$$(call check,utilization,$(1),$$<,build/checks/$(1)/utilization_$(CHECK_STAGE).log)

$(1)-check-vt: build/$(1)/$(CHECK_STAGE).odb
	@$$(call check,vt_share,$(1),$$<,build/checks/$(1)/vt_share_$(CHECK_STAGE).log)

.PHONY: $(1)-check-floorplan $(1)-check-utilization $(1)-check-vt
endef
$(foreach level,btb_bank meander_btb,$(eval $(call check_rules,$(level))))

# power
# The workload runs once as RTL to find its spans, then once a span on the
# level's placed netlist. The bank level simulates all four copies as gates
# inside the top's RTL and measures each copy from that run; the top level
# simulates its own netlist with the banks as RTL.
design_list = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["bench"]["files"] if sys.argv[2] == "bench" else d["files"]))' designs/$(1).json $(2))
top_sources = $(call design_list,meander_btb,files)
bank_sources = $(call design_list,btb_bank,files)
bench_sources = $(call design_list,meander_btb,bench)
macro_models = $(wildcard macros/*.sv)
workload = +test=workload +period_ns=0.851

power_copies := u_bank0 u_bank1 u_bank2 u_bank3
power_sources_btb_bank = $(filter-out rtl/btb_bank.sv rtl/bank_%.sv,$(top_sources))
power_sources_meander_btb = $(bank_sources)
power_dump_btb_bank = +power_banks
power_scope_meander_btb = power_bench/bench/dut
power_copy_scope = power_bench/bench/dut/$(1)
power_measured_meander_btb = final netlist of meander_btb with the four banks as RTL
power_measured_copy = final netlist of btb_bank as $(1) with all four copies at gate level and the top as RTL

# the kit's models are RVT only, so each flavor gets a renamed copy
build/checks/models/cells.v: $(wildcard $(kit)/verilog/stdcell/*.v)
	mkdir -p $(dir $@)
	for flavor in R L SL; do \
		for file in $(kit)/verilog/stdcell/asap7sc7p5t_*.v $(kit)/verilog/stdcell/empty.v; do \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $$file; \
		done; \
	done > $@

# the RTL instantiates kit cells (clock gates), so it takes the cell models too
build/checks/workload/workload.log: $(top_sources) $(bench_sources) $(macro_models) build/checks/models/cells.v
	$(call need,SIM_RTL)mkdir -p $(dir $@)
	$(SIM_RTL) meander_btb_tb $^ $(workload) > $@ 2>&1 || { tail -n 20 $@; exit 1; }
	grep -q '^BENCH PASS' $@ || { tail -n 20 $@; echo "the workload does not pass as RTL"; exit 1; }

build/checks/workload/%.span: build/checks/workload/workload.log checks/power_spans.py
	python3 checks/power_spans.py $< $* > $@

.SECONDARY: build/checks/workload/full.span build/checks/workload/idle.span

# A netlist starts from random ones and zeros, as a chip does, since the
# gates' pessimism towards unknowns stops the top's workload otherwise.
define power_rules
build/checks/$(1)/power/netlist.v: build/$(1)/$(POWER_STAGE).odb
	$$(call need,PNR)mkdir -p $$(dir $$@)
	LEVEL=$(1) DESIGN=$$< NETLIST=$$@ $$(PNR) checks/write_netlist.tcl > build/checks/$(1)/power/netlist.log 2>&1 \
		|| { tail -n 20 build/checks/$(1)/power/netlist.log; exit 1; }

build/checks/$(1)/power/%.vcd: build/checks/workload/%.span build/checks/$(1)/power/netlist.v build/checks/models/cells.v checks/power_bench.sv
	$$(call need,SIMULATOR)$$(call sim_gates_from,$(1)) power_bench build/checks/$(1)/power/netlist.v $$(power_sources_$(1)) \
		build/checks/models/cells.v $$(macro_models) $$(bench_sources) checks/power_bench.sv \
		$$(workload) $$(file <$$<) +power_vcd=$$@ $$(power_dump_$(1)) > build/checks/$(1)/power/$$*.log 2>&1 \
		|| { tail -n 20 build/checks/$(1)/power/$$*.log; rm -f $$@; exit 1; }
	python3 checks/power_spans.py build/checks/workload/workload.log $$* build/checks/$(1)/power/$$*.log > /dev/null
endef
$(foreach level,btb_bank meander_btb,$(eval $(call power_rules,$(level))))

# $(call power_check,LEVEL,SCOPE,FOLDER,MEASURED[,VARIABLES])
power_check = $(call check,power_ratio,$(1),build/$(1)/$(POWER_STAGE).odb,$(3)/power_ratio.log,\
	SCOPE=$(2) FULL_VCD=build/checks/$(1)/power/full.vcd IDLE_VCD=build/checks/$(1)/power/idle.vcd \
	REPORTS=$(3) MEASURED="$(4)" $(5))

meander_btb-check-power: build/checks/meander_btb/power/full.vcd build/checks/meander_btb/power/idle.vcd
	@$(call power_check,meander_btb,$(power_scope_meander_btb),build/checks/meander_btb/power,$(power_measured_meander_btb),WHOLE_ONLY=1)

# each copy from the same dump of the four
define power_copy_rules
btb_bank-check-power-$(1): build/checks/btb_bank/power/full.vcd build/checks/btb_bank/power/idle.vcd
	@$$(call power_check,btb_bank,$$(call power_copy_scope,$(1)),build/checks/btb_bank/power/$(1),$$(call power_measured_copy,$(1)))

.PHONY: btb_bank-check-power-$(1)
endef
$(foreach copy,$(power_copies),$(eval $(call power_copy_rules,$(copy))))

btb_bank-check-power: $(foreach copy,$(power_copies),btb_bank-check-power-$(copy))

checks-layout: $(foreach level,btb_bank meander_btb,$(level)-check-floorplan $(level)-check-utilization $(level)-check-vt)
# the whole block: the top's own cells and each bank copy as measured
checks-power: btb_bank-check-power meander_btb-check-power
	@python3 checks/power_total.py build/checks/meander_btb/power/power_ratio.log \
		$(foreach copy,$(power_copies),build/checks/btb_bank/power/$(copy)/power_ratio.log)
.PHONY: btb_bank-check-power meander_btb-check-power checks-layout checks-power

# bad inputs
# Each check must fail on its own bad input, on every item planted there, and
# by measuring it: an item that cannot be evaluated does not count.
# $(call expect_failure,SCRIPT,LEVEL,DESIGN,ITEMS[,VARIABLES])
expect_failure = $(call need,PNR)mkdir -p build/checks/tests && log=build/checks/tests/$(1)_$(2).log; \
	if LEVEL=$(2) DESIGN=$(3) LEFS="$(check_lefs) $(wildcard tests/cases/*.lef)" $(5) \
		$(PNR) checks/$(1).tcl > $$log 2>&1; \
	then echo "$(1) passed its bad input $(3)"; exit 1; fi; \
	for item in $(4); do \
		grep "^FAIL $$item " $$log | grep -qv "cannot evaluate" \
			|| { echo "$(1) did not fail $$item on $(3)"; tail -n 20 $$log; exit 1; }; \
	done; \
	echo "$(1) fails on $(3) as it must: $(4)"

check-bad-floorplan:
	@$(call expect_failure,floorplan,btb_bank,tests/cases/floorplan_bank_bad.def,utilization keepouts pins srams scan layers)
	@$(call expect_failure,floorplan,meander_btb,tests/cases/floorplan_top_bad.def,channels keepouts pins banks region_srams scan layers)

check-bad-utilization:
	@$(call expect_failure,utilization,btb_bank,tests/cases/floorplan_bank_bad.def,utilization)
	@$(call expect_failure,utilization,meander_btb,tests/cases/floorplan_top_bad.def,channels)

check-bad-vt:
	@$(call expect_failure,vt_share,btb_bank,tests/cases/vt_share_slvt.v,slvt_share)

busy_idle = SCOPE=power_bench/bench/dut/u_bank0 FULL_VCD=tests/cases/power_busy_full.vcd \
	IDLE_VCD=tests/cases/power_busy_idle.vcd REPORTS=build/checks/tests MEASURED="a bad input with idle as busy as full load"

# the logs of the top and three copies, without u_bank2
missing_copy := tests/cases/power_missing_copy
missing_copy_logs := $(foreach unit,top u_bank0 u_bank1 u_bank3,$(missing_copy)/$(unit).log)

# $(call expect_total_failure,LOGS,REASON)
expect_total_failure = mkdir -p build/checks/tests && log=build/checks/tests/power_total.log; \
	if python3 checks/power_total.py $(1) > $$log 2>&1; \
	then echo "power_total passed its bad input $(1)"; exit 1; fi; \
	grep -q "^FAIL idle_power_ratio cannot evaluate: $(2)" $$log \
		|| { echo "power_total did not fail with $(2)"; cat $$log; exit 1; }; \
	echo "power_total fails on $(missing_copy) as it must: $(2)"

check-bad-power:
	@if python3 checks/power_spans.py tests/cases/power_no_idle.log idle; \
	then echo "power_spans passed a log without the idle span"; exit 1; fi
	@$(call expect_failure,power_ratio,btb_bank,tests/cases/floorplan_bank_bad.def,idle_power_ratio,$(busy_idle))
	@$(call expect_total_failure,$(missing_copy_logs),no measurement of u_bank2)
	@$(call expect_total_failure,$(missing_copy_logs) $(missing_copy)/u_bank1.log,u_bank1 is measured twice)

checks-bad: check-bad-floorplan check-bad-utilization check-bad-vt check-bad-power check-bad-partition-budgets
.PHONY: check-bad-floorplan check-bad-utilization check-bad-vt check-bad-power checks-bad
