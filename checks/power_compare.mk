# The own power check's runs again, apart from its outputs, with the
# settings that the sign-off command's power check uses as options.
include tools/tools.mk
include checks/checks.mk

THREADS ?= 3
LEVEL ?= btb_bank
# the bank copy that a bank session measures
COPY ?= u_bank0
power_scope_btb_bank = $(call power_copy_scope,$(COPY))
compare := build/checks/power_compare
signoff_run = build/signoff/$(1).power

# the command's span is the whole workload run, which ends by itself
span_whole := +power_from_ns=0.000 +power_to_ns=100000.000

$(compare)/models/cells.v: $(wildcard $(kit)/verilog/stdcell/*.v)
	mkdir -p $(dir $@)
	for flavor in R L SL; do \
		for file in $(kit)/verilog/stdcell/asap7sc7p5t_*.v $(kit)/verilog/stdcell/empty.v; do \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $$file; \
		done; \
	done > $@

$(compare)/workload/workload.log: $(top_sources) $(bench_sources) $(macro_models) $(compare)/models/cells.v
	$(call need,SIM_RTL)mkdir -p $(dir $@)
	$(SIM_RTL) meander_btb_tb $^ $(workload) > $@ 2>&1 || { tail -n 20 $@; exit 1; }
	grep -q '^BENCH PASS' $@ || { tail -n 20 $@; echo "the workload does not pass as RTL"; exit 1; }

$(compare)/workload/full.span $(compare)/workload/idle.span: $(compare)/workload/%.span: $(compare)/workload/workload.log
	python3 checks/power_spans.py $< $* > $@

$(compare)/workload/whole.span:
	mkdir -p $(dir $@)
	echo "$(span_whole)" > $@

# the netlist that the own check reads, from the finished layout
$(compare)/$(LEVEL)/netlist.v: build/$(LEVEL)/finish.odb
	$(call need,PNR)mkdir -p $(dir $@)
	LEVEL=$(LEVEL) DESIGN=$< NETLIST=$@ $(PNR) checks/write_netlist.tcl > $(compare)/$(LEVEL)/netlist.log 2>&1 \
		|| { tail -n 20 $(compare)/$(LEVEL)/netlist.log; exit 1; }

$(compare)/$(LEVEL)/%.vcd: $(compare)/workload/%.span $(compare)/$(LEVEL)/netlist.v $(compare)/models/cells.v checks/power_bench.sv
	$(call need,SIMULATOR)$(call sim_gates_from,$(LEVEL)) power_bench $(compare)/$(LEVEL)/netlist.v $(power_sources_$(LEVEL)) \
		$(compare)/models/cells.v $(macro_models) $(bench_sources) checks/power_bench.sv \
		$(workload) $(file <$<) +power_vcd=$@ $(power_dump_$(LEVEL)) > $(compare)/$(LEVEL)/$*.log 2>&1 \
		|| { tail -n 20 $(compare)/$(LEVEL)/$*.log; rm -f $@; exit 1; }

.SECONDARY:

# One power session. SPAN is full, idle or whole; CORNER is SS or TT;
# PARASITICS is "estimated" (from the placement, as the own check does) or
# "extracted" (the command's SPEF); CLOCKS is "deleted" (as
# the own check does) or "kept" (the SDC's clocks, propagated).
SPAN ?= full
CORNER ?= SS
PARASITICS ?= estimated
CLOCKS ?= deleted
case = $(SPAN)_$(CORNER)_$(PARASITICS)_$(CLOCKS)
# the kit has one extraction corner, so the command's SS extraction serves TT too
spef_extracted = $(call signoff_run,$(LEVEL))/parasitics/SS.spef

power: $(compare)/$(LEVEL)/$(SPAN).vcd
	$(call need,PNR)mkdir -p $(compare)/$(LEVEL)/sessions
	LEVEL=$(LEVEL) DESIGN=build/$(LEVEL)/finish.odb LEFS="$(check_lefs)" SCOPE=$(power_scope_$(LEVEL)) \
		VCD=$< CORNER=$(CORNER) CLOCKS=$(CLOCKS) SPEF=$(if $(filter extracted,$(PARASITICS)),$(spef_extracted)) \
		REPORTS=$(compare)/$(LEVEL)/sessions/$(case) \
		$(PNR) checks/power_compare.tcl > $(compare)/$(LEVEL)/sessions/$(case).log 2>&1; \
	status=$$?; grep -E '^(     |FIGURE)' $(compare)/$(LEVEL)/sessions/$(case).log || tail -n 20 $(compare)/$(LEVEL)/sessions/$(case).log; exit $$status

.PHONY: power
