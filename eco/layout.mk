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

.PHONY: meander_btb_eco-scan-shift check-bad-eco-scan-shift
