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

# $(call spare_check,LEVEL,DEF,TABLE,LOG[,SETTINGS[,FLAGS]])
spare_check = mkdir -p $(dir $(4)) && \
	python3 checks/spares.py $(2) $(3) --settings $(or $(5),flow/levels/$(1).tcl) --lef $(check_lefs) $(6) > $(4) 2>&1

define spare_rules
$(1)-check-spares: $(SPARE_DEF_$(1))
	@$$(call spare_check,$(1),$$<,$$(SPARE_TABLE_$(1)),build/checks/$(1)/spares_$(CHECK_STAGE).log); \
		status=$$$$?; cat build/checks/$(1)/spares_$(CHECK_STAGE).log; exit $$$$status

.PHONY: $(1)-check-spares
endef
$(foreach level,btb_bank meander_btb,$(eval $(call spare_rules,$(level))))

# bad inputs, made from the bank's placed DEF and settings: one spare input
# taken off its tie net, the group whose loss leaves the widest gap taken
# out of the components and the nets, and a spare member written outside
# its list in the settings
# Each transform names what it took out or planted in the first line of its
# output, and the first item that must fail must name it too.
spare_bad := build/checks/tests/spares

$(spare_bad)/open_input.def: $(SPARE_DEF_btb_bank) tests/cases/spares_open_input.awk
	mkdir -p $(dir $@)
	awk -f tests/cases/spares_open_input.awk $< $< > $@

$(spare_bad)/group_removed.def: $(SPARE_DEF_btb_bank) tests/cases/spares_group_removed.awk
	mkdir -p $(dir $@)
	awk -f tests/cases/spares_group_removed.awk $< $< > $@

$(spare_bad)/settings_stray.tcl: flow/levels/btb_bank.tcl tests/cases/spares_settings_stray.awk
	mkdir -p $(dir $@)
	awk -f tests/cases/spares_settings_stray.awk $< > $@

# $(call spare_expect,CHECK) defines expect BAD DEF SETTINGS ITEM..., in
# which CHECK runs the check on $def and $settings into $log
spare_expect = expect() { bad=$$1; def=$$2; settings=$$3; shift 3; log=$${bad%.*}.log; \
	taken=$$(sed -n '1s/^\# \(.*\) \(taken out\|planted\) by tests\/cases\/.*/\1/p' $$bad); \
	test -n "$$taken" || { echo "$$bad does not name what its transform changed"; exit 1; }; \
	if $(1); then echo "spares passed its bad input $$bad"; exit 1; fi; \
	grep "^FAIL $$1 " $$log | grep -qF "$$taken" \
		|| { echo "spares did not fail $$1 on $$taken in $$bad"; cat $$log; exit 1; }; \
	for item in "$$@"; do grep "^FAIL $$item " $$log | grep -qv "cannot evaluate" \
		|| { echo "spares did not fail $$item on $$bad"; cat $$log; exit 1; }; done; \
	grep "^FAIL" $$log; echo "spares fails on $$bad as it must: $$*, on $$taken"; }

check-bad-spares: $(spare_bad)/open_input.def $(spare_bad)/group_removed.def $(spare_bad)/settings_stray.tcl \
		$(SPARE_DEF_btb_bank)
	@$(call spare_expect,$(call spare_check,btb_bank,$$def,$(SPARE_TABLE_btb_bank),$$log,$$settings)); \
	expect $(spare_bad)/open_input.def $(spare_bad)/open_input.def flow/levels/btb_bank.tcl tied; \
	expect $(spare_bad)/group_removed.def $(spare_bad)/group_removed.def flow/levels/btb_bank.tcl placed pitch; \
	expect $(spare_bad)/settings_stray.tcl $(SPARE_DEF_btb_bank) $(spare_bad)/settings_stray.tcl settings

.PHONY: check-bad-spares
