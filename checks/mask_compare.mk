# masks of the ECO
# The ECO's assembled GDS is compared with the release's, layer by layer, on
# the flattened geometry of the top. The comparison fails where a base layer,
# a master cell or a placement changes, or a layer of MASK_HOLD, which names
# the layers that the ECO's configuration holds.
MASK_RELEASED ?= $(HANDOFF)/meander_btb/meander_btb.gds
MASK_ECO ?= $(HANDOFF)/meander_btb_eco/meander_btb.gds
MASK_HOLD ?=
MASK_THREADS ?= 4
MASK_REPORTS := build/checks/mask_compare
mask_layer_map := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

# $(call mask_compare,RELEASED,ECO,OPTIONS)
mask_compare = python3 checks/mask_compare.py $(1) $(2) --top meander_btb --layer-map $(mask_layer_map) \
	--threads $(MASK_THREADS) $(3)

mask-compare: $(MASK_RELEASED) $(MASK_ECO) checks/mask_compare.py
	@test -n "$(strip $(MASK_HOLD))" || { echo "FAIL inputs MASK_HOLD names no layer, so nothing above the base layers is held"; exit 1; }
	@mkdir -p $(MASK_REPORTS) && rm -f $(MASK_REPORTS)/masks.csv && \
	$(call mask_compare,$(MASK_RELEASED),$(MASK_ECO),--hold $(MASK_HOLD) --csv $(MASK_REPORTS)/masks.csv) \
		> $(MASK_REPORTS)/masks.log 2>&1; status=$$?; cat $(MASK_REPORTS)/masks.log; exit $$status

# bad inputs, made from the released GDS: one Gate shape of a standard cell
# moved by one manufacturing grid step, one spare cell moved by one site, one
# M5 stripe of the top moved by one grid step under a hold of M4 and up, and
# an ECO GDS that is not there. The released GDS against itself must pass.
mask_bad := build/checks/tests/mask_compare
mask_bad_hold := M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
mask_moved = mkdir -p $(dir $(2)) && python3 tests/cases/mask_compare_moved.py $(1) $(2) $(3) > $(2:.gds=.txt)

$(mask_bad)/gate_shape.gds: $(MASK_RELEASED) tests/cases/mask_compare_moved.py
	$(call mask_moved,$<,$@,--shape AOI211x1_ASAP7_75t_R 7/0 --step 0.001)

$(mask_bad)/spare_moved.gds: $(MASK_RELEASED) tests/cases/mask_compare_moved.py
	$(call mask_moved,$<,$@,--instance meander_btb spare_band_01_aoi21 --step 0.054)

$(mask_bad)/held_metal.gds: $(MASK_RELEASED) tests/cases/mask_compare_moved.py
	$(call mask_moved,$<,$@,--shape meander_btb 50/0 --step 0.001)

check-bad-mask-compare: $(MASK_RELEASED) $(mask_bad)/gate_shape.gds $(mask_bad)/spare_moved.gds $(mask_bad)/held_metal.gds \
		checks/mask_compare.py
	@log=$(mask_bad)/self.log; \
	$(call mask_compare,$(MASK_RELEASED),$(MASK_RELEASED),--hold $(mask_bad_hold) --csv $(mask_bad)/self.csv) > $$log 2>&1 \
		|| { cat $$log; echo "mask_compare failed $(MASK_RELEASED) against itself"; exit 1; }; \
	[ "$$(tail -n 1 $$log)" = "masks changed: none" ] || { cat $$log; echo "mask_compare found a change in $(MASK_RELEASED) against itself"; exit 1; }; \
	grep '^time' $$log; echo "mask_compare passes $(MASK_RELEASED) against itself as it must"; \
	expect() { case=$$1; eco=$$2; masks=$$3; shift 3; log=$(mask_bad)/$$case.log; \
		if $(call mask_compare,$(MASK_RELEASED),$$eco,--hold $(mask_bad_hold)) > $$log 2>&1; then \
			cat $$log; echo "mask_compare passed $$eco"; exit 1; fi; \
		tail -n 1 $$log | grep -qE "^masks changed: $$masks$$" \
			|| { cat $$log; echo "mask_compare did not name the masks $$masks on $$eco"; exit 1; }; \
		failed=""; while [ $$# -gt 0 ]; do failed="$$failed $$1"; grep "^FAIL $$1 " $$log | grep -qE "$$2" \
			|| { cat $$log; echo "mask_compare did not fail $$1 with $$2 on $$eco"; exit 1; }; shift 2; done; \
		found=$$(sed -n 's/^FAIL \([a-z]*\) .*/ \1/p' $$log | grep -vx ' mask_compare' | tr -d '\n'); \
		[ "$$found" = "$$failed" ] || { cat $$log; echo "mask_compare failed$$found on $$eco, not$$failed"; exit 1; }; \
		grep '^FAIL\|^masks\|^time' $$log; echo "mask_compare fails on $$eco as it must:$$failed"; }; \
	expect gate_shape $(mask_bad)/gate_shape.gds Gate \
		base 'base layers changed: Gate drawing \(7/0\)$$' \
		masters '^FAIL masters AOI211x1_ASAP7_75t_R has 1 shape only in ECO on Gate drawing \(7/0\)'; \
	expect spare_moved $(mask_bad)/spare_moved.gds '.*LISD V0 M1.*' \
		base 'base layers changed: .*LISD drawing \(17/0\)' \
		placements 'only in released: 1, only in ECO: 1; released spare_band_01_aoi21 AOI21x1_ASAP7_75t_R at .*; ECO spare_band_01_aoi21 AOI21x1_ASAP7_75t_R at '; \
	expect held_metal $(mask_bad)/held_metal.gds M5 \
		hold 'held layers changed: M5 drawing \(50/0\)$$'; \
	rm -f $(mask_bad)/missing.gds; \
	expect missing $(mask_bad)/missing.gds unknown \
		inputs 'cannot read .*missing\.gds'

.PHONY: mask-compare check-bad-mask-compare
