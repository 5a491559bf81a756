# The patched top is laid out as an ECO on the released top's final layout.
# The stage takes the changed registers' cones from the patched netlist into
# that layout and routes again only the nets that it changes. Its build
# folder is its own, so the released layout stays as it is.
ECO_LAYOUT := build/meander_btb_eco
meander_btb_eco_INPUTS := $(meander_btb_INPUTS) build/btb_bank/final.gds
eco_layout_inputs := flow/stages/functional_eco.tcl flow/stages/gds.py $(sort $(wildcard flow/eco/*.tcl)) \
	$(call level_inputs,meander_btb) $(call level_inputs,meander_btb_eco)

$(ECO_LAYOUT)/stamps/functional_eco.sum: build/meander_btb/finish.odb $(ECO)/synth.v build/btb_bank/final.gds FORCE
	@$(call stamp,$@,$(eco_layout_inputs) build/meander_btb/finish.odb $(ECO)/synth.v)

$(ECO_LAYOUT)/functional_eco.odb: $(ECO_LAYOUT)/stamps/functional_eco.sum
	$(call layout_stage,meander_btb_eco,functional_eco)

# the stage writes the final DEF, GDS and netlist beside its database
$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/final.v: $(ECO_LAYOUT)/functional_eco.odb

meander_btb_eco-functional_eco: $(ECO_LAYOUT)/functional_eco.odb
meander_btb_eco: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/final.v
.PHONY: meander_btb_eco-functional_eco meander_btb_eco

# scan shift of the ECO's netlist
# The plan is the released top's, with the patched netlist's flip-flops and
# the flip-flops and chains that the ECO's log states it added. Its bad
# input is the released top's netlist, whose chain on ahb_clk lacks the new
# flip-flops.
ECO_NETLIST ?= build/signoff/meander_btb_eco/layout/final.v
eco_scan_plan := --top-synth $(ECO)/synth.v --eco-log $(ECO_LAYOUT)/logs/functional_eco.log

meander_btb_eco-scan-shift: SCAN_PLAN_FLAGS = $(eco_scan_plan)
meander_btb_eco-scan-shift: $(ECO_NETLIST) $(BANK_NETLIST) $(simulation_models)
	@$(call scan_shift,meander_btb,$(simulation)/meander_btb_eco,$(BANK_NETLIST),$(ECO_NETLIST))

check-bad-eco-scan-shift: SCAN_PLAN_FLAGS = $(eco_scan_plan)
check-bad-eco-scan-shift: $(TOP_NETLIST) $(BANK_NETLIST) $(simulation_models)
	@mkdir -p $(bad) && if ( $(call scan_shift,meander_btb,$(bad)/eco_scan,$(BANK_NETLIST),$(TOP_NETLIST)) ) > $(bad)/eco_scan.log 2>&1; \
	then echo "the scan shift check of the ECO passed the released netlist $(TOP_NETLIST)"; exit 1; fi; \
	$(call expect_simulation_failure,scan shift of the ECO on the released netlist,$(bad)/eco_scan.log,\
		'structure chain 16 holds 50 flip-flops in the netlist where the plan has 78' \
		'structure the netlist holds [0-9]+ scan flip-flops where the plan has ')

# reset simulation of the ECO's netlist with its banks in place
meander_btb_eco-reset-x: $(ECO_NETLIST) $(BANK_NETLIST) $(simulation_models)
	@$(call reset_x,meander_btb,$(simulation)/meander_btb_eco,$(ECO_NETLIST) $(BANK_NETLIST))

.PHONY: meander_btb_eco-scan-shift check-bad-eco-scan-shift meander_btb_eco-reset-x

# idle power of the ECO's top
# The workload runs on the patched RTL and bench, and the ECO's layout is
# measured with the four banks as RTL, as the released top is. The banks'
# layout is unchanged, so checks-power's bank copies stand for them.
eco_power := build/checks/meander_btb_eco/power
eco_workload := build/checks/eco_workload
eco_bench_sources = $(call design_list,meander_btb_eco,bench)

$(eco_workload)/workload.log: $(eco_rtl) $(eco_bench_sources) $(macro_models) build/checks/models/cells.v
	$(call need,SIM_RTL)mkdir -p $(dir $@)
	$(SIM_RTL) meander_btb_tb $^ $(workload) > $@ 2>&1 || { tail -n 20 $@; exit 1; }
	grep -q '^BENCH PASS' $@ || { tail -n 20 $@; echo "the workload does not pass on the patched RTL"; exit 1; }

$(eco_workload)/%.span: $(eco_workload)/workload.log checks/power_spans.py
	python3 checks/power_spans.py $< $* > $@

.SECONDARY: $(eco_workload)/full.span $(eco_workload)/idle.span

$(eco_power)/netlist.v: $(ECO_LAYOUT)/functional_eco.odb
	$(call need,PNR)mkdir -p $(dir $@)
	LEVEL=meander_btb_eco DESIGN=$< NETLIST=$@ $(PNR) checks/write_netlist.tcl > $(eco_power)/netlist.log 2>&1 \
		|| { tail -n 20 $(eco_power)/netlist.log; exit 1; }

$(eco_power)/%.vcd: $(eco_workload)/%.span $(eco_power)/netlist.v build/checks/models/cells.v checks/power_bench.sv
	$(call need,SIMULATOR)$(call sim_gates_from,meander_btb) power_bench $(eco_power)/netlist.v $(power_sources_meander_btb) \
		build/checks/models/cells.v $(macro_models) $(eco_bench_sources) checks/power_bench.sv \
		$(workload) $(file <$<) +power_vcd=$@ > $(eco_power)/$*.log 2>&1 \
		|| { tail -n 20 $(eco_power)/$*.log; rm -f $@; exit 1; }
	python3 checks/power_spans.py $(eco_workload)/workload.log $* $(eco_power)/$*.log > /dev/null

meander_btb_eco-check-power: $(eco_power)/full.vcd $(eco_power)/idle.vcd
	@$(call check,power_ratio,meander_btb_eco,$(ECO_LAYOUT)/functional_eco.odb,$(eco_power)/power_ratio.log,\
		SCOPE=$(power_scope_meander_btb) FULL_VCD=$(eco_power)/full.vcd IDLE_VCD=$(eco_power)/idle.vcd \
		REPORTS=$(eco_power) MEASURED="ECO layout of meander_btb with the four banks as RTL" WHOLE_ONLY=1)

# the whole block, with the bank copies that checks-power measured
eco-checks-power: meander_btb_eco-check-power btb_bank-check-power
	@python3 checks/power_total.py $(eco_power)/power_ratio.log \
		$(foreach copy,$(power_copies),build/checks/btb_bank/power/$(copy)/power_ratio.log)

.PHONY: meander_btb_eco-check-power eco-checks-power
