include tools/tools.mk
include flow/period.mk

THREADS ?= 8
LEVELS := btb_bank meander_btb
STAGES := floorplan pdn place cts grt route eco finish
CORNERS := SS TT FF

# the abstract of a partition is written from this stage of its layout
ABSTRACT_FROM := eco

.DELETE_ON_ERROR:
.PHONY: all synth $(STAGES) abstract signoff ci FORCE

all: finish

# sources of a level, as its design description lists them
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# A stamp holds the hash of a step's inputs and is rewritten only when that
# hash changes, so a step is redone when the content of its inputs changes,
# not their dates. The inputs of a layout step include the database of the
# step before it.
# $(call stamp,FILE,INPUTS)
stamp = mkdir -p $(dir $(1)) && sha256sum $(2) | sha256sum > $(1).new && \
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# the top takes the partition's views
btb_bank_VIEWS := build/btb_bank/abstract/btb_bank.lef $(foreach corner,$(CORNERS),build/btb_bank/abstract/btb_bank_$(corner).lib)
meander_btb_INPUTS := $(btb_bank_VIEWS)

level_inputs = tools/tools.mk flow/period.mk $(sort $(wildcard tools/$(1)_*.tcl)) flow/stages/open.tcl flow/levels/$(1).tcl \
	$(sort $(wildcard flow/levels/$(1)/*.tcl)) $(sort $(wildcard constraints/$(1).*.sdc)) $($(1)_INPUTS)
scan_inputs = $(if $(filter floorplan place cts,$(1)),$(sort $(wildcard flow/scan/*.tcl)))
# scripts that a stage sources beside its own
place_stage_inputs := flow/stages/spares.tcl

define synthesis_rules
build/$(1)/stamps/synth.sum: $$($(1)_INPUTS) FORCE
	@$$(call stamp,$$@,tools/synth.tcl $$(call level_inputs,$(1)) $$(call rtl_files,$(1)))

build/$(1)/synth.v: build/$(1)/stamps/synth.sum
	$$(call synthesize,$(1),$$(call rtl_files,$(1)))

$(1)-synth: build/$(1)/synth.v
.PHONY: $(1)-synth
endef

# $(call stage_rules,LEVEL,STAGE,PREVIOUS_PRODUCT)
define stage_rules
build/$(1)/stamps/$(2).sum: $(3) FORCE
	@$$(call stamp,$$@,flow/stages/$(2).tcl $$(call level_inputs,$(1)) $$(call scan_inputs,$(2)) $$($(2)_stage_inputs) $(3))

build/$(1)/$(2).odb: build/$(1)/stamps/$(2).sum
	$$(call layout_stage,$(1),$(2))

$(1)-$(2): build/$(1)/$(2).odb
.PHONY: $(1)-$(2)
endef

# each corner's view is written in a session of its own
define abstract_rules
build/$(1)/stamps/abstract_$(2).sum: build/$(1)/$(ABSTRACT_FROM).odb FORCE
	@$$(call stamp,$$@,flow/stages/abstract.tcl $$(call level_inputs,$(1)) $$<)

build/$(1)/abstract/$(1)_$(2).lib: build/$(1)/stamps/abstract_$(2).sum
	$$(call layout_stage,$(1),abstract,CORNER=$(2) SOURCE=$(ABSTRACT_FROM),_$(2))
endef

$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),floorplan,build/$(level)/synth.v)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),pdn,build/$(level)/floorplan.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),place,build/$(level)/pdn.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),cts,build/$(level)/place.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),grt,build/$(level)/cts.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),route,build/$(level)/grt.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),eco,build/$(level)/route.odb)))
# the top's final stage merges the bank's layout into its GDS
finish_reads_meander_btb := build/btb_bank/final.gds
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),finish,build/$(level)/eco.odb $(finish_reads_$(level)))))
$(foreach corner,$(CORNERS),$(eval $(call abstract_rules,btb_bank,$(corner))))

# the LEF comes out of the slow corner's session
build/btb_bank/abstract/btb_bank.lef: build/btb_bank/abstract/btb_bank_SS.lib

btb_bank-abstract: $(btb_bank_VIEWS)
.PHONY: btb_bank-abstract

# hand-off
# The netlist, GDS and LEF are written from the final layout of each level.
# The SPEF of each corner is the sign-off command's, and each corner's
# Liberty view is written from it in a session of its own. The partition's
# views that the top's own layout reads stay under build/btb_bank/abstract.
HANDOFF := build/handoff
handoff_views = $(HANDOFF)/$(1)/$(1).lef $(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib)
handoff_layout = $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).gds \
	$(if $(handoff_layout_inputs_$(1)),$(HANDOFF)/$(1)/$(1)_alone.gds)
handoff_spef = $(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef)
# A mode's SDC is one file, or one a corner where the corners chose
# different reference registers; its list is written with it. Each grade
# has its own, at its core period: the mission's grade keeps the level's
# name, and the 1.25 GHz grade's takes the suffix of its configurations.
handoff_grade_851 :=
handoff_grade_800 := _1250
$(foreach period,$(GRADE_PERIODS_PS),$(if $(filter undefined,$(origin handoff_grade_$(period))),\
	$(error no hand-off SDC name for the grade of $(period) ps)))
handoff_sdc_choices = build/$(1)/handoff_sdc/$(2)
handoff_sdc = $(foreach period,$(GRADE_PERIODS_PS),$(foreach mode,func shift,\
	$(or $(strip $(file <$(call handoff_sdc_choices,$(1),$(period))/$(mode).files)),$(HANDOFF)/$(1)/$(1)$(handoff_grade_$(period)).$(mode).sdc)))
handoff_pins = $(HANDOFF)/$(1)/$(1).pins.csv
handoff_spares = $(HANDOFF)/$(1)/$(1).spares.csv
handoff_groups := views layout spef sdc pins spares

# the final stage writes the final DEF and GDS beside its database
$(foreach level,$(LEVELS),$(eval build/$(level)/final.def build/$(level)/final.gds: build/$(level)/finish.odb))

# the top's GDS takes the bank's layout in
handoff_layout_inputs_meander_btb := build/btb_bank/final.gds

# the floorplans lay the bank's pins outward from the middle of its north
# edge, and the top's along its west and east edges from the south
pin_order_btb_bank := --edges north --start middle
pin_order_meander_btb := --edges west east --start end

# sign-off extraction
# The hand-off SPEF and Liberty views come from the sign-off command's own
# extraction, in a run of its parasitics alone ahead of the whole runs, so
# that the whole runs can compare the committed views with them. The top's
# configuration names the bank's hand-off views, so the bank's come first.
signoff_extraction = $(foreach corner,$(CORNERS),build/signoff/$(1).parasitics/parasitics/$(corner).spef)
extraction_reads_meander_btb := $(foreach corner,$(CORNERS),$(HANDOFF)/btb_bank/btb_bank_$(corner).lib)

define extraction_rules
build/signoff/stamps/$(1)_parasitics.sum: build/$(1)/finish.odb $(extraction_reads_$(1)) FORCE
	@$$(call stamp,$$@,signoff/$(1).toml signoff/$(1).limits.toml build/$(1)/final.def build/$(1)/final.gds \
		$(extraction_reads_$(1)))

$(call signoff_extraction,$(1)) &: build/signoff/stamps/$(1)_parasitics.sum
	signoff run signoff/$(1).toml --only parasitics -j 4 --out build/signoff/$(1).parasitics
endef

$(foreach level,$(LEVELS),$(eval $(call extraction_rules,$(level))))

# the top's views take the bank's hand-off views, as its sign-off does
handoff_blocks_meander_btb := $(foreach corner,$(CORNERS),$(HANDOFF)/btb_bank/btb_bank_$(corner).lib)
handoff_block_views_meander_btb := BLOCK_VIEWS=$(HANDOFF)/btb_bank
handoff_block_lefs_meander_btb := $(HANDOFF)/btb_bank/btb_bank.lef

# $(call handoff_sdc_stage,LEVEL,VARIABLES,LOG_SUFFIX)
handoff_sdc_stage = mkdir -p build/$(1)/logs && LEVEL=$(1) BUILD=build/$(1) $(2) \
	$(STA_SESSION) flow/stages/handoff_sdc.tcl > build/$(1)/logs/handoff_sdc$(3).log 2>&1 \
	|| { tail -n 20 build/$(1)/logs/handoff_sdc$(3).log; exit 1; }

# $(call handoff_view_rules,LEVEL,CORNER)
define handoff_view_rules
build/$(1)/stamps/handoff_views_$(2).sum: build/$(1)/finish.odb build/signoff/$(1).parasitics/parasitics/$(2).spef \
		$(handoff_blocks_$(1)) FORCE
	@$$(call stamp,$$@,flow/stages/abstract.tcl $$(call level_inputs,$(1)) $$< build/signoff/$(1).parasitics/parasitics/$(2).spef \
		$(handoff_blocks_$(1)))

$(HANDOFF)/$(1)/$(1)_$(2).lib $(if $(filter SS,$(2)),$(HANDOFF)/$(1)/$(1).lef) &: build/$(1)/stamps/handoff_views_$(2).sum
	$$(call layout_stage,$(1),abstract,CORNER=$(2) SOURCE=finish OUTPUT=$(HANDOFF)/$(1) \
		SPEF=build/signoff/$(1).parasitics/parasitics/$(2).spef $(handoff_block_views_$(1)) \
		GENERATOR="make handoff with flow/stages/abstract.tcl from the final layout of $(1)",_handoff_$(2))
endef

define handoff_rules
build/$(1)/stamps/handoff.sum: build/$(1)/finish.odb $$(handoff_layout_inputs_$(1)) FORCE
	@$$(call stamp,$$@,flow/stages/handoff.tcl flow/stages/gds.py $$(call level_inputs,$(1)) $$< \
		build/$(1)/final.def $$(handoff_layout_inputs_$(1)))

$$(call handoff_layout,$(1)) &: build/$(1)/stamps/handoff.sum
	$$(call layout_stage,$(1),handoff,OUTPUT=$(HANDOFF)/$(1))

$(HANDOFF)/$(1)/$(1)_%.spef: build/signoff/$(1).parasitics/parasitics/%.spef
	mkdir -p $$(dir $$@) && cp $$< $$@

# The hand-off SDC is plain: each reference register that the sign-off
# command's SDC procedures would take is chosen in a timing session of one corner, as the sign-off
# command times it, on the netlist and SPEF of its extraction, and written
# out by name, for each grade at its own period.
$(foreach period,$(GRADE_PERIODS_PS),$(foreach mode,func shift,$(foreach corner,$(CORNERS),
$(call handoff_sdc_choices,$(1),$(period))/$(mode)_$(corner).pins: constraints/$(1).$(mode).sdc flow/stages/handoff_sdc.tcl \
		build/signoff/$(1).parasitics/parasitics/$(corner).spef $(handoff_blocks_$(1)) $(handoff_block_lefs_$(1))
	$$(call handoff_sdc_stage,$(1),CLK_PERIOD_PS=$(period) CHOICES=$(call handoff_sdc_choices,$(1),$(period)) \
		MODE=$(mode) CORNER=$(corner) NETLIST=build/signoff/$(1).parasitics/layout/final.v \
		SIGNOFF_LIBERTY=build/signoff/$(1).parasitics/liberty SPEF=build/signoff/$(1).parasitics/parasitics/$(corner).spef \
		$(handoff_block_views_$(1)),_$(period)_$(mode)_$(corner)))

$(call handoff_sdc_choices,$(1),$(period))/$(mode).files: \
		$(foreach corner,$(CORNERS),$(call handoff_sdc_choices,$(1),$(period))/$(mode)_$(corner).pins)
	$$(call handoff_sdc_stage,$(1),CLK_PERIOD_PS=$(period) CHOICES=$(call handoff_sdc_choices,$(1),$(period)) \
		HANDOFF_NAME=$(1)$(handoff_grade_$(period)) MODE=$(mode) OUTPUT=$(HANDOFF)/$(1) \
		GENERATOR="make $(1)-handoff-sdc",_$(period)_$(mode))
	@grep -h '^handoff sdc\|^  ' build/$(1)/logs/handoff_sdc_$(period)_$(mode).log

$(HANDOFF)/$(1)/$(1)$(handoff_grade_$(period)).$(mode).sdc \
		$(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(1)$(handoff_grade_$(period)).$(mode).$(corner).sdc): \
		$(call handoff_sdc_choices,$(1),$(period))/$(mode).files ;))

$(HANDOFF)/$(1)/$(1).pins.csv: build/$(1)/finish.odb scripts/pin_table.py
	mkdir -p $$(dir $$@) && python3 scripts/pin_table.py build/$(1)/final.def $$@ $$(pin_order_$(1))

$(HANDOFF)/$(1)/$(1).spares.csv: build/$(1)/final.def scripts/spare_table.py
	mkdir -p $$(dir $$@) && python3 scripts/spare_table.py $$< $$@

$(foreach group,$(handoff_groups),
$(1)-handoff-$(group): $$(call handoff_$(group),$(1))
.PHONY: $(1)-handoff-$(group))

# the manifest is written anew at every call, since it names the commit
$(HANDOFF)/$(1)/manifest.csv: $(foreach group,$(handoff_groups),$$(call handoff_$(group),$(1))) FORCE
	python3 scripts/manifest.py $$@ $(foreach group,$(handoff_groups),$(1)-handoff-$(group) $$(call handoff_$(group),$(1)))

$(1)-handoff: $(HANDOFF)/$(1)/manifest.csv
.PHONY: $(1)-handoff
endef

$(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),$(eval $(call handoff_view_rules,$(level),$(corner)))))
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# The assembled GDS is read back: every cell but the SRAM abstracts has a
# layout, and the outline and the banks' placements are those of the top's
# final DEF.
gds_readback = python3 checks/gds_readback.py $(1) $(2) --block btb_bank --block-gds $(HANDOFF)/btb_bank/btb_bank.gds \
	--abstract fakeram7_128x64 fakeram7_256x34

check-gds: $(HANDOFF)/meander_btb/meander_btb.gds $(HANDOFF)/btb_bank/btb_bank.gds
	@mkdir -p build/checks && $(call gds_readback,$<,build/meander_btb/final.def) > build/checks/gds_readback.log; \
		status=$$?; cat build/checks/gds_readback.log; exit $$status

# bad inputs: a DEF with u_bank3 moved by one track and turned, and the top's
# own GDS, whose banks are empty cells
check-bad-gds: $(HANDOFF)/meander_btb/meander_btb.gds $(HANDOFF)/meander_btb/meander_btb_alone.gds $(HANDOFF)/btb_bank/btb_bank.gds
	@mkdir -p build/checks/tests; \
	expect() { log=build/checks/tests/gds_readback_$$1.log; shift; gds=$$1; def=$$2; shift 2; \
		if $(call gds_readback,$$gds,$$def) > $$log 2>&1; then echo "gds_readback passed $$gds against $$def"; exit 1; fi; \
		for item in "$$@"; do grep -q "^FAIL $$item " $$log \
			|| { echo "gds_readback did not fail $$item on $$gds against $$def"; tail -n 20 $$log; exit 1; }; done; \
		grep "^FAIL" $$log; echo "gds_readback fails on $$gds against $$def as it must: $$*"; }; \
	expect moved $(HANDOFF)/meander_btb/meander_btb.gds tests/cases/gds_readback_moved_bank.def placements; \
	expect alone $(HANDOFF)/meander_btb/meander_btb_alone.gds build/meander_btb/final.def cells block_layout

handoff: finish abstract $(foreach level,$(LEVELS),$(level)-handoff) check-gds
.PHONY: handoff check-gds check-bad-gds

# Committed views for chip integration: the LEF and Liberty views and the
# pin order of each level, and the pictures of the assembled layout. They
# are refreshed from the built ones after each final layout.
committed_views := $(foreach level,$(LEVELS),$(patsubst $(HANDOFF)/%,views/%,$(call handoff_views,$(level)) $(call handoff_pins,$(level)) \
	$(call handoff_spares,$(level))))
$(committed_views): views/%: $(HANDOFF)/% FORCE
	mkdir -p $(dir $@) && cp $< $@

doc/images/meander_btb_assembled.png: $(HANDOFF)/meander_btb/meander_btb.gds flow/stages/gds_picture.py
	python3 flow/stages/gds_picture.py $< $@ --width 1000

doc/images/meander_btb_assembled_small.png: $(HANDOFF)/meander_btb/meander_btb.gds flow/stages/gds_picture.py
	python3 flow/stages/gds_picture.py $< $@ --width 480

views: $(committed_views) doc/images/meander_btb_assembled.png doc/images/meander_btb_assembled_small.png
.PHONY: views

# pictures of a layout, from its DEF
build/%.png: build/%.def
	$(call picture,$(firstword $(subst /, ,$*)),$<,$@)

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),build/$(level)/$(stage).def)): build/%.def: build/%.odb

# the README's pictures, of each level's final layout
doc/images/%.png: build/%/final.def flow/stages/picture.tcl
	WIDTH=640 $(call picture,$*,$<,$@)

# worst setup slack at SS by path class, and the threshold voltage shares,
# of one stage's database: make LEVEL-classes-STAGE
CLASS_STAGES := place cts grt route eco finish
$(foreach level,$(LEVELS),$(foreach stage,$(CLASS_STAGES),$(eval $(level)-classes-$(stage): build/$(level)/$(stage).odb ; \
	$$(call layout_stage,$(level),classes,STAGE=$(stage),_$(stage)) && cat build/$(level)/reports/classes_$(stage).tsv)))
.PHONY: $(foreach level,$(LEVELS),$(foreach stage,$(CLASS_STAGES),$(level)-classes-$(stage)))

synth: $(foreach level,$(LEVELS),$(level)-synth)
$(STAGES): %: $(foreach level,$(LEVELS),$(level)-%)
abstract: btb_bank-abstract

include checks/checks.mk
include checks/spares.mk
include checks/flat_timing.mk
include checks/handoff_sdc.mk
include checks/simulation.mk
include checks/gate_states.mk
include checks/directed.mk
include checks/contract.mk
include checks/mask_compare.mk
include checks/grade_configs.mk
include checks/clock_tree.mk
include scripts/ci.mk
include scripts/ci_gates.mk

# The rules of a fix of the routed top in metal are read once its sign-off
# configuration is there. eco/eco.mk says what configures such a fix.
ifneq ($(wildcard signoff/meander_btb_eco.toml),)
include eco/eco.mk
endif
