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
# level's placed netlist, at the core period of each grade. The bank level
# simulates all four copies as gates inside the top's RTL and measures each
# copy from that run; the top level simulates its own netlist with the
# banks as RTL.
POWER_PERIODS ?= $(GRADE_PERIODS_PS)
design_list = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["bench"]["files"] if sys.argv[2] == "bench" else d["files"]))' designs/$(1).json $(2))
top_sources = $(call design_list,meander_btb,files)
bank_sources = $(call design_list,btb_bank,files)
bench_sources = $(call design_list,meander_btb,bench)
macro_models = $(wildcard macros/*.sv)
# the workload's plusargs at a core period in ps, and at the mission's
period_ns = $(shell printf '%d.%03d' $$(( $(1) / 1000 )) $$(( $(1) % 1000 )))
workload_at = +test=workload +period_ns=$(call period_ns,$(1))
workload = $(call workload_at,851)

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
define workload_rules
build/checks/workload/$(1)/workload.log: $(top_sources) $(bench_sources) $(macro_models) build/checks/models/cells.v
	$$(call need,SIM_RTL)mkdir -p $$(dir $$@)
	$$(SIM_RTL) meander_btb_tb $$^ $$(call workload_at,$(1)) > $$@ 2>&1 || { tail -n 20 $$@; exit 1; }
	grep -q '^BENCH PASS' $$@ || { tail -n 20 $$@; echo "the workload does not pass as RTL at $(1) ps"; exit 1; }

build/checks/workload/$(1)/%.span: build/checks/workload/$(1)/workload.log checks/power_spans.py
	python3 checks/power_spans.py $$< $$* > $$@

.SECONDARY: build/checks/workload/$(1)/full.span build/checks/workload/$(1)/idle.span
endef
$(foreach period,$(POWER_PERIODS),$(eval $(call workload_rules,$(period))))

# A netlist starts from random ones and zeros, as a chip does, since the
# gates' pessimism towards unknowns stops the top's workload otherwise.
define power_netlist_rules
build/checks/$(1)/power/netlist.v: build/$(1)/$(POWER_STAGE).odb
	$$(call need,PNR)mkdir -p $$(dir $$@)
	LEVEL=$(1) DESIGN=$$< NETLIST=$$@ $$(PNR) checks/write_netlist.tcl > build/checks/$(1)/power/netlist.log 2>&1 \
		|| { tail -n 20 build/checks/$(1)/power/netlist.log; exit 1; }
endef
$(foreach level,btb_bank meander_btb,$(eval $(call power_netlist_rules,$(level))))

# $(call power_rules,LEVEL,PERIOD)
define power_rules
build/checks/$(1)/power/$(2)/%.vcd: build/checks/workload/$(2)/%.span build/checks/$(1)/power/netlist.v build/checks/models/cells.v \
		checks/power_bench.sv
	$$(call need,SIMULATOR)mkdir -p $$(dir $$@)
	$$(call sim_gates_from,$(1)) power_bench build/checks/$(1)/power/netlist.v $$(power_sources_$(1)) \
		build/checks/models/cells.v $$(macro_models) $$(bench_sources) checks/power_bench.sv \
		$$(call workload_at,$(2)) $$(file <$$<) +power_vcd=$$@ $$(power_dump_$(1)) > build/checks/$(1)/power/$(2)/$$*.log 2>&1 \
		|| { tail -n 20 build/checks/$(1)/power/$(2)/$$*.log; rm -f $$@; exit 1; }
	python3 checks/power_spans.py build/checks/workload/$(2)/workload.log $$* build/checks/$(1)/power/$(2)/$$*.log > /dev/null
endef
$(foreach level,btb_bank meander_btb,$(foreach period,$(POWER_PERIODS),$(eval $(call power_rules,$(level),$(period)))))

# $(call power_check,LEVEL,SCOPE,FOLDER,MEASURED,PERIOD[,VARIABLES])
power_check = $(call check,power_ratio,$(1),build/$(1)/$(POWER_STAGE).odb,$(3)/power_ratio.log,\
	SCOPE=$(2) FULL_VCD=build/checks/$(1)/power/$(5)/full.vcd IDLE_VCD=build/checks/$(1)/power/$(5)/idle.vcd \
	REPORTS=$(3) MEASURED="$(4)" PERIOD_PS=$(5) CLK_PERIOD_PS=$(5) $(6))

# the top's own cells, and each copy from the same dump of the four
define power_period_rules
meander_btb-check-power-$(1): build/checks/meander_btb/power/$(1)/full.vcd build/checks/meander_btb/power/$(1)/idle.vcd
	@$$(call power_check,meander_btb,$$(power_scope_meander_btb),build/checks/meander_btb/power/$(1),$$(power_measured_meander_btb),$(1),WHOLE_ONLY=1)

$(foreach copy,$(power_copies),
btb_bank-check-power-$(copy)-$(1): build/checks/btb_bank/power/$(1)/full.vcd build/checks/btb_bank/power/$(1)/idle.vcd
	@$$(call power_check,btb_bank,$$(call power_copy_scope,$(copy)),build/checks/btb_bank/power/$(1)/$(copy),$$(call power_measured_copy,$(copy)),$(1))

.PHONY: btb_bank-check-power-$(copy)-$(1))

btb_bank-check-power-$(1): $(foreach copy,$(power_copies),btb_bank-check-power-$(copy)-$(1))

# the whole block at this period: the top's own cells and each bank copy as measured
checks-power-$(1): btb_bank-check-power-$(1) meander_btb-check-power-$(1)
	@python3 checks/power_total.py --period-ps $(1) build/checks/meander_btb/power/$(1)/power_ratio.log \
		$(foreach copy,$(power_copies),build/checks/btb_bank/power/$(1)/$(copy)/power_ratio.log) \
		> build/checks/power_total_$(1).log 2>&1; status=$$$$?; cat build/checks/power_total_$(1).log; exit $$$$status

.PHONY: meander_btb-check-power-$(1) btb_bank-check-power-$(1) checks-power-$(1)
endef
$(foreach period,$(POWER_PERIODS),$(eval $(call power_period_rules,$(period))))

btb_bank-check-power: $(foreach period,$(POWER_PERIODS),btb_bank-check-power-$(period))
meander_btb-check-power: $(foreach period,$(POWER_PERIODS),meander_btb-check-power-$(period))

# The ratio holds at the clock of each grade, and the last line gives both.
checks-power: $(foreach period,$(POWER_PERIODS),checks-power-$(period))
	@summary=""; \
	for period in $(POWER_PERIODS); do \
		ratio=$$(sed -n 's/^FIGURE idle_power_ratio //p' build/checks/power_total_$$period.log); \
		summary="$$summary$${summary:+, }$$ratio at $$period ps"; \
	done; \
	echo "PASS checks-power: idle to full ratio $$summary (limit 0.15 at each)"

checks-layout: $(foreach level,btb_bank meander_btb,$(level)-check-floorplan $(level)-check-utilization $(level)-check-vt)
checks-vt: btb_bank-check-vt meander_btb-check-vt
.PHONY: btb_bank-check-power meander_btb-check-power checks-layout checks-power checks-vt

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
	IDLE_VCD=tests/cases/power_busy_idle.vcd REPORTS=build/checks/tests MEASURED="a bad input with idle as busy as full load" \
	PERIOD_PS=851

# the logs of the top and three copies at 851 ps, without u_bank2, and a
# log of u_bank2 whose workload ran at 800 ps
missing_copy := tests/cases/power_missing_copy
missing_copy_logs := $(foreach unit,top u_bank0 u_bank1 u_bank3,$(missing_copy)/$(unit).log)
other_period_log := tests/cases/power_other_period/u_bank2.log

# $(call expect_total_failure,LOGS,REASON)
expect_total_failure = mkdir -p build/checks/tests && log=build/checks/tests/power_total.log; \
	if python3 checks/power_total.py --period-ps 851 $(1) > $$log 2>&1; \
	then echo "power_total passed its bad input $(1)"; exit 1; fi; \
	grep -q "^FAIL idle_power_ratio cannot evaluate: $(2)" $$log \
		|| { echo "power_total did not fail with $(2)"; cat $$log; exit 1; }; \
	echo "power_total fails as it must: $(2)"

check-bad-power:
	@if python3 checks/power_spans.py tests/cases/power_no_idle.log idle; \
	then echo "power_spans passed a log without the idle span"; exit 1; fi
	@$(call expect_failure,power_ratio,btb_bank,tests/cases/floorplan_bank_bad.def,idle_power_ratio,$(busy_idle))
	@$(call expect_total_failure,$(missing_copy_logs),no measurement of u_bank2)
	@$(call expect_total_failure,$(missing_copy_logs) $(missing_copy)/u_bank1.log,u_bank1 is measured twice)
	@$(call expect_total_failure,$(missing_copy_logs) $(other_period_log),$(other_period_log) measured the workload at 800 ps)

checks-bad: check-bad-floorplan check-bad-utilization check-bad-vt check-bad-power check-bad-partition-budgets
.PHONY: check-bad-floorplan check-bad-utilization check-bad-vt check-bad-power checks-bad
