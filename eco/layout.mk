# The fix is made in metal alone on the released top's final layout. The
# stage connects the used spares that its change names, routes the changed
# nets again on the lower metals with every other wire held, and splices
# their wiring into the released layout. Its build folder is its own, so
# the released layout stays as it is.
ECO_LAYOUT := build/meander_btb_eco
ECO_DESIGN := meander_btb
eco_layout_inputs := flow/stages/metal_eco.tcl flow/stages/metal_eco_finish.tcl flow/stages/open.tcl flow/stages/gds.py \
	scripts/metal_eco_splice.py eco/bank_gate_ready.tcl eco/used_spares.csv \
	$(call level_inputs,meander_btb) $(call level_inputs,meander_btb_eco)

$(ECO_LAYOUT)/stamps/metal_eco.sum: build/meander_btb/finish.odb build/btb_bank/final.gds FORCE
	@$(call stamp,$@,$(eco_layout_inputs) build/meander_btb/final.def build/btb_bank/final.gds)

# the stage writes the final DEF, GDS and netlist beside its database
$(ECO_LAYOUT)/metal_eco.odb $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/final.v &: \
		$(ECO_LAYOUT)/stamps/metal_eco.sum
	$(call layout_stage,meander_btb_eco,metal_eco)
	$(call layout_stage,meander_btb_eco,metal_eco_finish)

meander_btb_eco: $(ECO_LAYOUT)/metal_eco.odb
.PHONY: meander_btb_eco

# sign-off extraction of the fix, in a run of its parasitics alone
eco_extraction := $(foreach corner,$(CORNERS),build/signoff/meander_btb_eco.parasitics/parasitics/$(corner).spef)

build/signoff/stamps/meander_btb_eco_parasitics.sum: $(ECO_LAYOUT)/metal_eco.odb $(extraction_reads_meander_btb) FORCE
	@$(call stamp,$@,signoff/meander_btb_eco.toml signoff/meander_btb.limits.toml $(ECO_LAYOUT)/final.def \
		$(ECO_LAYOUT)/final.gds $(extraction_reads_meander_btb))

$(eco_extraction) &: build/signoff/stamps/meander_btb_eco_parasitics.sum
	signoff run signoff/meander_btb_eco.toml --only parasitics -j 4 --out build/signoff/meander_btb_eco.parasitics

# hand-off views of the fixed top
# They are built as the released top's are, from the fix's layout, in a
# folder of their own: each corner's Liberty view from the sign-off
# extraction in a session of its own with the bank's hand-off views, the
# netlist and the GDS alone and assembled, the SPEF, the plain SDC of each
# mode and corner, the pin table, the spare table without the used spares,
# and the list of used spares. The bank's views are the released ones.
ECO_HANDOFF := $(HANDOFF)/meander_btb_eco
eco_level_inputs := $(call level_inputs,meander_btb) $(call level_inputs,meander_btb_eco)

# $(call eco_view_rules,CORNER)
define eco_view_rules
$(ECO_LAYOUT)/stamps/handoff_views_$(1).sum: $(ECO_LAYOUT)/metal_eco.odb \
		build/signoff/meander_btb_eco.parasitics/parasitics/$(1).spef $(handoff_blocks_meander_btb) FORCE
	@$$(call stamp,$$@,flow/stages/abstract.tcl $(eco_level_inputs) $(ECO_LAYOUT)/final.def \
		build/signoff/meander_btb_eco.parasitics/parasitics/$(1).spef $(handoff_blocks_meander_btb))

$(ECO_HANDOFF)/meander_btb_$(1).lib $(if $(filter SS,$(1)),$(ECO_HANDOFF)/meander_btb.lef) &: \
		$(ECO_LAYOUT)/stamps/handoff_views_$(1).sum
	$$(call layout_stage,meander_btb_eco,abstract,CORNER=$(1) SOURCE=metal_eco OUTPUT=$(ECO_HANDOFF) \
		SPEF=build/signoff/meander_btb_eco.parasitics/parasitics/$(1).spef $(handoff_block_views_meander_btb) \
		GENERATOR="make meander_btb_eco-handoff with flow/stages/abstract.tcl from the fixed layout of meander_btb",_handoff_$(1))
endef
$(foreach corner,$(CORNERS),$(eval $(call eco_view_rules,$(corner))))

eco_handoff_views := $(ECO_HANDOFF)/meander_btb.lef $(foreach corner,$(CORNERS),$(ECO_HANDOFF)/meander_btb_$(corner).lib)
eco_handoff_layout := $(ECO_HANDOFF)/meander_btb.v $(ECO_HANDOFF)/meander_btb.gds $(ECO_HANDOFF)/meander_btb_alone.gds
eco_handoff_spef := $(foreach corner,$(CORNERS),$(ECO_HANDOFF)/meander_btb_$(corner).spef)
eco_handoff_sdc = $(foreach mode,func shift,$(or $(strip $(file <$(ECO_LAYOUT)/handoff_sdc/$(mode).files)),$(ECO_HANDOFF)/meander_btb.$(mode).sdc))
eco_handoff_pins := $(ECO_HANDOFF)/meander_btb.pins.csv
eco_handoff_spares := $(ECO_HANDOFF)/meander_btb.spares.csv $(ECO_HANDOFF)/used_spares.csv

$(ECO_LAYOUT)/stamps/handoff.sum: $(ECO_LAYOUT)/metal_eco.odb $(handoff_layout_inputs_meander_btb) FORCE
	@$(call stamp,$@,flow/stages/handoff.tcl flow/stages/gds.py $(eco_level_inputs) $(ECO_LAYOUT)/final.def \
		$(handoff_layout_inputs_meander_btb))

$(eco_handoff_layout) &: $(ECO_LAYOUT)/stamps/handoff.sum
	$(call layout_stage,meander_btb_eco,handoff,SOURCE=metal_eco OUTPUT=$(ECO_HANDOFF))

$(ECO_HANDOFF)/meander_btb_%.spef: build/signoff/meander_btb_eco.parasitics/parasitics/%.spef
	mkdir -p $(dir $@) && cp $< $@

# The plain SDC of each mode and corner is chosen by the released top's
# stage, on the fix's netlist and SPEF.
$(foreach mode,func shift,$(foreach corner,$(CORNERS),$(eval \
$(ECO_LAYOUT)/handoff_sdc/$(mode)_$(corner).pins: constraints/meander_btb.$(mode).sdc flow/stages/handoff_sdc.tcl \
		build/signoff/meander_btb_eco.parasitics/parasitics/$(corner).spef $(handoff_blocks_meander_btb) $(handoff_block_lefs_meander_btb) ; \
	$$(call handoff_sdc_stage,meander_btb_eco,MODE=$(mode) CORNER=$(corner) \
		NETLIST=build/signoff/meander_btb_eco.parasitics/layout/final.v \
		SIGNOFF_LIBERTY=build/signoff/meander_btb_eco.parasitics/liberty \
		SPEF=build/signoff/meander_btb_eco.parasitics/parasitics/$(corner).spef $(handoff_block_views_meander_btb),_$(mode)_$(corner)))))

$(foreach mode,func shift,$(eval \
$(ECO_LAYOUT)/handoff_sdc/$(mode).files: $(foreach corner,$(CORNERS),$(ECO_LAYOUT)/handoff_sdc/$(mode)_$(corner).pins) ; \
	$$(call handoff_sdc_stage,meander_btb_eco,MODE=$(mode) OUTPUT=$(ECO_HANDOFF) GENERATOR="make meander_btb_eco-handoff-sdc",_$(mode)) \
	&& grep -h '^handoff sdc\|^  ' $(ECO_LAYOUT)/logs/handoff_sdc_$(mode).log))

$(foreach mode,func shift,$(eval \
$(ECO_HANDOFF)/meander_btb.$(mode).sdc $(foreach corner,$(CORNERS),$(ECO_HANDOFF)/meander_btb.$(mode).$(corner).sdc): \
	$(ECO_LAYOUT)/handoff_sdc/$(mode).files ;))

$(eco_handoff_pins): $(ECO_LAYOUT)/final.def scripts/pin_table.py
	mkdir -p $(dir $@) && python3 scripts/pin_table.py $< $@ $(pin_order_meander_btb)

$(ECO_HANDOFF)/meander_btb.spares.csv: $(ECO_LAYOUT)/final.def scripts/spare_table.py eco/used_spares.csv
	mkdir -p $(dir $@) && python3 scripts/spare_table.py $< $@ --used eco/used_spares.csv

$(ECO_HANDOFF)/used_spares.csv: eco/used_spares.csv
	mkdir -p $(dir $@) && cp $< $@

$(foreach group,$(handoff_groups),$(eval meander_btb_eco-handoff-$(group): $(eco_handoff_$(group))))
.PHONY: $(foreach group,$(handoff_groups),meander_btb_eco-handoff-$(group))

# the manifest is written anew at every call, since it names the commit
$(ECO_HANDOFF)/manifest.csv: $(foreach group,$(handoff_groups),$(eco_handoff_$(group))) FORCE
	python3 scripts/manifest.py $@ $(foreach group,$(handoff_groups),meander_btb_eco-handoff-$(group) $(eco_handoff_$(group)))

# The fix's assembled GDS is read back against its final DEF, as the
# released top's is.
check-eco-gds: $(ECO_HANDOFF)/meander_btb.gds $(HANDOFF)/btb_bank/btb_bank.gds
	@mkdir -p build/checks && $(call gds_readback,$<,$(ECO_LAYOUT)/final.def) > build/checks/gds_readback_eco.log; \
		status=$$?; cat build/checks/gds_readback_eco.log; exit $$status

meander_btb_eco-handoff: $(ECO_HANDOFF)/manifest.csv check-eco-gds
eco-handoff: meander_btb_eco-handoff
.PHONY: check-eco-gds meander_btb_eco-handoff eco-handoff

# Committed views of the fixed top for chip integration, beside the
# released top's, which its own configuration still compares.
eco_committed_views := $(patsubst $(HANDOFF)/%,views/%,$(eco_handoff_views) $(eco_handoff_pins) $(ECO_HANDOFF)/meander_btb.spares.csv)
$(eco_committed_views): views/%: $(HANDOFF)/% FORCE
	mkdir -p $(dir $@) && cp $< $@

doc/images/meander_btb_eco_assembled_small.png: $(ECO_HANDOFF)/meander_btb.gds flow/stages/gds_picture.py
	python3 flow/stages/gds_picture.py $< $@ --width 480

views: $(eco_committed_views)

# scan shift and four-state reset of the fix's netlist with its banks in
# place; the fix adds no flip-flop, so the plan is the released top's
ECO_NETLIST ?= build/signoff/meander_btb_eco/layout/final.v

meander_btb_eco-scan-shift: $(ECO_NETLIST) $(BANK_NETLIST) $(simulation_models)
	@$(call scan_shift,meander_btb,$(simulation)/meander_btb_eco,$(BANK_NETLIST),$(ECO_NETLIST))

meander_btb_eco-reset-x: $(ECO_NETLIST) $(BANK_NETLIST) $(simulation_models)
	@$(call reset_x,meander_btb,$(simulation)/meander_btb_eco,$(ECO_NETLIST) $(BANK_NETLIST))

.PHONY: meander_btb_eco-scan-shift meander_btb_eco-reset-x

# idle power of the fixed top
# The workload runs on the patched RTL and the locked bench, and the fix's
# layout is measured with the four banks as RTL, as the released top is. The
# banks' layout is unchanged, so checks-power's bank copies stand for them.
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

$(eco_power)/netlist.v: $(ECO_LAYOUT)/metal_eco.odb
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
	@$(call check,power_ratio,meander_btb_eco,$(ECO_LAYOUT)/metal_eco.odb,$(eco_power)/power_ratio.log,\
		SCOPE=$(power_scope_meander_btb) FULL_VCD=$(eco_power)/full.vcd IDLE_VCD=$(eco_power)/idle.vcd \
		REPORTS=$(eco_power) MEASURED="fixed layout of meander_btb with the four banks as RTL" WHOLE_ONLY=1)

# the whole block, with the bank copies that checks-power measured
eco-checks-power: meander_btb_eco-check-power btb_bank-check-power
	@python3 checks/power_total.py $(eco_power)/power_ratio.log \
		$(foreach copy,$(power_copies),build/checks/btb_bank/power/$(copy)/power_ratio.log)

.PHONY: meander_btb_eco-check-power eco-checks-power

# The own checks on the fixed layout read its whole run's outputs, with the
# released banks': flat timing in both modes at SS and FF, the partition
# budgets, scan shift, four-state reset and the idle power ratio.
ECO_FLAT_REPORTS := build/checks/flat_timing_eco
eco_flat := FLAT_TOP=build/signoff/meander_btb_eco FLAT_REPORTS=$(ECO_FLAT_REPORTS)

eco-flat-timing:
	@$(MAKE) --no-print-directory flat-timing $(eco_flat)

eco-partition-budgets:
	@$(MAKE) --no-print-directory partition-budgets $(eco_flat) PARTITION_BUDGETS=$(ECO_FLAT_REPORTS)/partition_budgets.rst

eco-checks: eco-flat-timing eco-partition-budgets meander_btb_eco-scan-shift meander_btb_eco-reset-x eco-checks-power
.PHONY: eco-flat-timing eco-partition-budgets eco-checks

# The masks that the fix may change are V1 to M3. The configuration's
# frozen table holds V3 and up; M1 is held here too, since the new vias'
# M1 enclosures lie inside the cells' pins and leave its mask as it was.
MASK_HOLD := M1 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9

# the fix's changed wires, in the window that holds them
doc/images/meander_btb_eco_changes.png: $(HANDOFF)/meander_btb/meander_btb.gds $(ECO_HANDOFF)/meander_btb.gds scripts/eco_picture.py
	python3 scripts/eco_picture.py $(HANDOFF)/meander_btb/meander_btb.gds $(ECO_HANDOFF)/meander_btb.gds $@ \
		--box 124 108 160 130 --width 1000

views: doc/images/meander_btb_eco_changes.png
