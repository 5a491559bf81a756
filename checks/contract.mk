# integration contract
# The ports, pin shapes, pin order and outline of each level stay those of
# release 1.1, whose LEF views and pin tables are kept in views/release_1.1.
# The built views are read as they are, so make handoff comes first.
CONTRACT_REFERENCE ?= views/release_1.1
CONTRACT_BUILT ?= $(HANDOFF)
CONTRACT_COMMITTED ?= views
CONTRACT_CASES ?= build/checks/contract
contract_levels := btb_bank meander_btb

# $(call contract,LEF,PINS,LEVEL)
contract = python3 checks/contract.py $(1) $(2) \
	--reference-lef $(CONTRACT_REFERENCE)/$(3).lef --reference-pins $(CONTRACT_REFERENCE)/$(3).pins.csv

# $(call contract_levels_in,FOLDER)
contract_levels_in = failed=""; \
	for level in $(contract_levels); do \
		$(call contract,$(1)/$$level/$$level.lef,$(1)/$$level/$$level.pins.csv,$$level) || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL contract of $(1):$$failed"; exit 1; fi

check-contract:
	@$(call contract_levels_in,$(CONTRACT_BUILT))

check-contract-committed:
	@$(call contract_levels_in,$(CONTRACT_COMMITTED))

# bad inputs
# The bank's LEF with lk0_block[10] moved by one track along its edge, the
# bank's pin table with two adjacent rows swapped, the bank's LEF with a
# statement inside a pin that the check does not read, and a pin table that
# is not there. Each fails on its own items only.
$(CONTRACT_CASES)/btb_bank_moved_pin.lef: $(CONTRACT_REFERENCE)/btb_bank.lef tests/cases/contract_moved_pin.sed
	mkdir -p $(dir $@) && sed -f tests/cases/contract_moved_pin.sed $< > $@

$(CONTRACT_CASES)/btb_bank_swapped_rows.pins.csv: $(CONTRACT_REFERENCE)/btb_bank.pins.csv tests/cases/contract_swapped_rows.awk
	mkdir -p $(dir $@) && awk -f tests/cases/contract_swapped_rows.awk $< > $@

$(CONTRACT_CASES)/btb_bank_antenna.lef: $(CONTRACT_REFERENCE)/btb_bank.lef tests/cases/contract_antenna.sed
	mkdir -p $(dir $@) && sed -f tests/cases/contract_antenna.sed $< > $@

contract_reference_lef := $(CONTRACT_REFERENCE)/btb_bank.lef
contract_reference_pins := $(CONTRACT_REFERENCE)/btb_bank.pins.csv

check-bad-contract: $(CONTRACT_CASES)/btb_bank_moved_pin.lef $(CONTRACT_CASES)/btb_bank_swapped_rows.pins.csv \
		$(CONTRACT_CASES)/btb_bank_antenna.lef
	@expect() { log=$(CONTRACT_CASES)/$$1.log; lef=$$2; pins=$$3; pattern=$$4; shift 4; \
		if $(call contract,$$lef,$$pins,btb_bank) > $$log 2>&1; then echo "contract passed $$lef and $$pins"; exit 1; fi; \
		failed=$$(sed -n 's/^FAIL \([a-z_]*\) .*/\1/p' $$log | grep -vx contract | tr '\n' ' '); \
		[ "$$failed" = "$$* " ] || { echo "contract failed $$failed on $$lef and $$pins, not $$*"; cat $$log; exit 1; }; \
		for item in "$$@"; do grep "^FAIL $$item " $$log | grep -qE "$$pattern" \
			|| { echo "contract did not fail $$item with $$pattern on $$lef and $$pins"; cat $$log; exit 1; }; done; \
		grep "^FAIL" $$log; echo "contract fails on $$lef and $$pins as it must: $$*"; }; \
	expect moved_pin $(CONTRACT_CASES)/btb_bank_moved_pin.lef $(contract_reference_pins) \
		'first lk0_block\[10\]: old M5 \(70\.128 100\.356\) \(70\.152 100\.44\), new M5 \(70\.176 100\.356\) \(70\.2 100\.44\)' \
		pin_shapes; \
	expect swapped_rows $(contract_reference_lef) $(CONTRACT_CASES)/btb_bank_swapped_rows.pins.csv \
		'first at row 13: old 13,lk0_block\[10\], new 14,lk1_block\[10\]$$' pin_order; \
	expect antenna $(CONTRACT_CASES)/btb_bank_antenna.lef $(contract_reference_pins) \
		'cannot evaluate: line [0-9]+ of .*: unparsed statement inside PIN trn_done: ANTENNADIFFAREA' \
		outline pins pin_directions pin_shapes; \
	expect missing $(contract_reference_lef) $(CONTRACT_CASES)/missing.pins.csv \
		'cannot evaluate: cannot read .*missing\.pins\.csv' pin_table pin_order

.PHONY: check-contract check-contract-committed check-bad-contract
