include tools/tools.mk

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

level_inputs = tools/tools.mk flow/stages/open.tcl flow/levels/$(1).tcl \
	$(sort $(wildcard flow/levels/$(1)/*.tcl)) $(sort $(wildcard constraints/$(1).*.sdc)) $($(1)_INPUTS)
scan_inputs = $(if $(filter floorplan place cts,$(1)),$(sort $(wildcard flow/scan/*.tcl)))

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
	@$$(call stamp,$$@,flow/stages/$(2).tcl $$(call level_inputs,$(1)) $$(call scan_inputs,$(2)) $(3))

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
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),finish,build/$(level)/eco.odb)))
$(foreach corner,$(CORNERS),$(eval $(call abstract_rules,btb_bank,$(corner))))

# the LEF comes out of the slow corner's session
build/btb_bank/abstract/btb_bank.lef: build/btb_bank/abstract/btb_bank_SS.lib

btb_bank-abstract: $(btb_bank_VIEWS)
.PHONY: btb_bank-abstract

# hand-off views of each level: GDS, netlist, SPEF and constraints, and the
# bank's LEF and Liberty for each corner
handoff: finish abstract
	$(foreach level,$(LEVELS),$(call layout_stage,$(level),handoff) && \
		mkdir -p build/handoff/$(level) && \
		cp build/$(level)/final.gds build/handoff/$(level)/$(level).gds && \
		cp build/$(level)/handoff/$(level).v build/$(level)/handoff/$(level).spef \
			constraints/$(level).*.sdc build/handoff/$(level)/ && ) \
	cp $(btb_bank_VIEWS) build/handoff/btb_bank/
.PHONY: handoff

# pictures of a layout, from its DEF
build/%.png: build/%.def
	$(call picture,$(firstword $(subst /, ,$*)),$<,$@)

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),build/$(level)/$(stage).def)): build/%.def: build/%.odb

# the README's pictures, of each level's final layout
doc/images/%.png: build/%/final.def flow/stages/picture.tcl
	WIDTH=640 $(call picture,$*,$<,$@)

synth: $(foreach level,$(LEVELS),$(level)-synth)
$(STAGES): %: $(foreach level,$(LEVELS),$(level)-%)
abstract: btb_bank-abstract

include checks/checks.mk
include checks/flat_timing.mk
include checks/simulation.mk
include scripts/ci.mk
include scripts/ci_gates.mk
