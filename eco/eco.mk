ECO := build/eco
ECO_FOLDERS := rtl model tb
eco_patches := $(sort $(wildcard eco/*.patch))
eco_sources := $(sort $(wildcard $(addsuffix /*,$(ECO_FOLDERS))))
eco_copies := $(addprefix $(ECO)/,$(eco_sources))
eco_rtl := $(call rtl_files,meander_btb_eco)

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
