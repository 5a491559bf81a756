# spare cells
# A level's spares are checked on its layout of CHECK_STAGE against its
# committed spare table, which is the plan. The scan checks count the
# table's flip-flops apart from the chains. Each table and layout can be
# pointed elsewhere.
SPARE_TABLE_btb_bank ?= views/btb_bank/btb_bank.spares.csv
SPARE_TABLE_meander_btb ?= views/meander_btb/meander_btb.spares.csv
export SPARE_TABLE_btb_bank SPARE_TABLE_meander_btb
SPARE_DEF_btb_bank ?= build/btb_bank/$(CHECK_STAGE).def
SPARE_DEF_meander_btb ?= build/meander_btb/$(CHECK_STAGE).def

# $(call spare_check,LEVEL,DEF,TABLE,LOG)
spare_check = mkdir -p $(dir $(4)) && \
	python3 checks/spares.py $(2) $(3) --settings flow/levels/$(1).tcl --lef $(check_lefs) > $(4) 2>&1

define spare_rules
$(1)-check-spares: $(SPARE_DEF_$(1))
	@$$(call spare_check,$(1),$$<,$$(SPARE_TABLE_$(1)),build/checks/$(1)/spares_$(CHECK_STAGE).log); \
		status=$$$$?; cat build/checks/$(1)/spares_$(CHECK_STAGE).log; exit $$$$status

.PHONY: $(1)-check-spares
endef
$(foreach level,btb_bank meander_btb,$(eval $(call spare_rules,$(level))))

# bad inputs, made from the bank's placed DEF: one spare input taken off its
# tie net, and the group whose loss leaves the widest gap taken out of the
# components and the nets
# Each transform names what it took out in the first line of its DEF, and
# the first item that must fail must name it too.
spare_bad := build/checks/tests/spares

$(spare_bad)/open_input.def: $(SPARE_DEF_btb_bank) tests/cases/spares_open_input.awk
	mkdir -p $(dir $@)
	awk -f tests/cases/spares_open_input.awk $< $< > $@

$(spare_bad)/group_removed.def: $(SPARE_DEF_btb_bank) tests/cases/spares_group_removed.awk
	mkdir -p $(dir $@)
	awk -f tests/cases/spares_group_removed.awk $< $< > $@

check-bad-spares: $(spare_bad)/open_input.def $(spare_bad)/group_removed.def
	@expect() { case=$$1; shift; def=$(spare_bad)/$$case.def; log=$(spare_bad)/$$case.log; \
		taken=$$(sed -n '1s/^# \(.*\) taken out by .*/\1/p' $$def); \
		test -n "$$taken" || { echo "$$def does not name what its transform took out"; exit 1; }; \
		if $(call spare_check,btb_bank,$$def,$(SPARE_TABLE_btb_bank),$$log); \
		then echo "spares passed its bad input $$def"; exit 1; fi; \
		grep "^FAIL $$1 " $$log | grep -qF "$$taken" \
			|| { echo "spares did not fail $$1 on $$taken in $$def"; cat $$log; exit 1; }; \
		for item in "$$@"; do grep "^FAIL $$item " $$log | grep -qv "cannot evaluate" \
			|| { echo "spares did not fail $$item on $$def"; cat $$log; exit 1; }; done; \
		grep "^FAIL" $$log; echo "spares fails on $$def as it must: $$*, without $$taken"; }; \
	expect open_input tied; \
	expect group_removed placed pitch

.PHONY: check-bad-spares
