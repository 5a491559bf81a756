# A fix of the routed top in metal alone is configured by its sign-off
# configuration signoff/meander_btb_eco.toml (the released limits, a
# [frozen] table and its own targets), its design description
# designs/meander_btb_eco.json over the patched copy under build/eco, its
# level settings flow/levels/meander_btb_eco.tcl (the start layout, the
# change script, the list of used spares and the layers), and in eco/ the
# change script, that list and any RTL, model or bench change as a patch.
# The Makefile reads this file only while the configuration is there.
ECO := build/eco
ECO_LEVEL := meander_btb_eco
ECO_FOLDERS := rtl model tb
eco_patches := $(sort $(wildcard eco/*.patch))
eco_sources := $(sort $(wildcard $(addsuffix /*,$(ECO_FOLDERS))))
eco_copies := $(addprefix $(ECO)/,$(eco_sources))
eco_rtl := $(call rtl_files,$(ECO_LEVEL))

# The released sources stay as they are, so that make still rebuilds the
# released database. The patches of eco/ are applied in name order, with
# patch -p1, to a copy under build/eco, which is moved in only when every
# patch has applied exactly.
$(ECO)/stamps/sources.sum: FORCE
	@$(call stamp,$@,eco/eco.mk $(eco_sources) $(eco_patches))

$(eco_copies) &: $(ECO)/stamps/sources.sum
	rm -rf $(ECO)/patching $(ECO)/logs/patch_*.log && mkdir -p $(ECO)/patching $(ECO)/logs && \
	cp -r $(ECO_FOLDERS) $(ECO)/patching/ && \
	for patch in $(eco_patches); do \
		patch -d $(ECO)/patching -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
			< $$patch > $(ECO)/logs/patch_$$(basename $$patch .patch).log 2>&1 \
		|| { cat $(ECO)/logs/patch_$$(basename $$patch .patch).log; exit 1; }; \
	done && \
	rm -rf $(addprefix $(ECO)/,$(ECO_FOLDERS)) && mv $(addprefix $(ECO)/patching/,$(ECO_FOLDERS)) $(ECO)/ && \
	rmdir $(ECO)/patching

# the patched top, with the released top's synthesis script and settings
$(ECO)/stamps/synth.sum: $(meander_btb_INPUTS) $(eco_rtl) FORCE
	@$(call stamp,$@,eco/eco.mk tools/synth.tcl $(call level_inputs,meander_btb) $(eco_rtl))

$(ECO)/synth.v: $(ECO)/stamps/synth.sum
	mkdir -p $(ECO)/logs && LEVEL=meander_btb BUILD=$(ECO) THREADS=$(THREADS) \
	$(SYNTHESIS) tools/synth.tcl meander_btb $(eco_rtl) > $(ECO)/logs/synth.log 2>&1 \
	|| { tail -n 20 $(ECO)/logs/synth.log; exit 1; }

eco-sources: $(eco_copies)
eco-synth: $(ECO)/synth.v
.PHONY: eco-sources eco-synth

# The metal stage works on the released top's final layout in a build
# folder of its own, so the released layout stays as it is. It connects
# the used spares that the change names, routes the changed nets again with
# every other wire held, and splices their wiring into the released layout.
ECO_LAYOUT := build/$(ECO_LEVEL)
eco_layout_inputs = flow/stages/metal_eco.tcl flow/stages/metal_eco_finish.tcl flow/stages/open.tcl flow/stages/gds.py \
	scripts/metal_eco_splice.py $(sort $(wildcard eco/*.tcl eco/*.csv)) \
	$(call level_inputs,meander_btb) $(call level_inputs,$(ECO_LEVEL))

$(ECO_LAYOUT)/stamps/metal_eco.sum: build/meander_btb/finish.odb build/btb_bank/final.gds FORCE
	@$(call stamp,$@,$(eco_layout_inputs) build/meander_btb/final.def build/btb_bank/final.gds)

# the stage writes the final DEF, GDS and netlist beside its database
$(ECO_LAYOUT)/metal_eco.odb $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/final.v &: \
		$(ECO_LAYOUT)/stamps/metal_eco.sum
	$(call layout_stage,$(ECO_LEVEL),metal_eco)
	$(call layout_stage,$(ECO_LEVEL),metal_eco_finish)

eco-layout: $(ECO_LAYOUT)/metal_eco.odb
.PHONY: eco-layout
