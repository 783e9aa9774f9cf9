# ============================================================================
# slot.mk  Same slot and supply share as release 1.0
# ============================================================================

# Included from the Makefile after the views and the own checks, whose names
# it uses. Every level runs these targets with its own VIEWS_DIR and
# VIEWS_SIGNOFF.

SLOT_REFERENCE := views/slot
SLOT_DIR        = $(VIEWS_DIR)/slot

# ----------------------------------------------------------------------------
# Abstract and pin order
# ----------------------------------------------------------------------------

# A chip places either level in the slot of release 1.0, whose LEF and pin
# order are kept in views/slot, since a checkout may be shallow.

# $(call slot_compare,SCRIPT,REFERENCE,CANDIDATE,LOG)
slot_compare = mkdir -p $(dir $(4)); $(PYTHON) $(1) $(2) $(3) > $(4) 2>&1

.PHONY: slot-checks slot-checks-bad
slot-checks:
	@status=0; \
	$(call slot_compare,scripts/views/compare_abstract.py,$(SLOT_REFERENCE)/$(DESIGN).lef,$(VIEWS_DIR)/$(DESIGN).lef,$(SLOT_DIR)/abstract.log); \
	$(call verdict,$(SLOT_DIR)/abstract.log,Abstract); \
	$(call slot_compare,scripts/views/compare_pin_order.py,$(SLOT_REFERENCE)/$(DESIGN).pin_order.txt,$(VIEWS_DIR)/$(DESIGN).pin_order.txt,$(SLOT_DIR)/pin_order.log); \
	$(call verdict,$(SLOT_DIR)/pin_order.log,Pin order); \
	$(MAKE) --no-print-directory slot-checks-bad || status=1; \
	exit $$status

# A copy of the level's abstract with one pin moved by 1 nm, and a copy of
# its pin order with one offset changed, must each fail.
slot-checks-bad:
	@mkdir -p $(SLOT_DIR)/bad
	@awk '/^ *RECT/ && !done { $$2 = $$2 + 0.001; done = 1 } { print }' $(VIEWS_DIR)/$(DESIGN).lef \
	  > $(SLOT_DIR)/bad/$(DESIGN).lef
	@awk '/^[0-9]+ / && !done { $$NF = sprintf("%.3f", $$NF + 0.001); done = 1 } { print }' \
	  $(VIEWS_DIR)/$(DESIGN).pin_order.txt > $(SLOT_DIR)/bad/$(DESIGN).pin_order.txt
	@status=0; \
	$(call slot_compare,scripts/views/compare_abstract.py,$(SLOT_REFERENCE)/$(DESIGN).lef,$(SLOT_DIR)/bad/$(DESIGN).lef,$(SLOT_DIR)/bad/abstract.log); \
	$(call expect_fail,$(SLOT_DIR)/bad/abstract.log,Abstract,); \
	$(call slot_compare,scripts/views/compare_pin_order.py,$(SLOT_REFERENCE)/$(DESIGN).pin_order.txt,$(SLOT_DIR)/bad/$(DESIGN).pin_order.txt,$(SLOT_DIR)/bad/pin_order.log); \
	$(call expect_fail,$(SLOT_DIR)/bad/pin_order.log,Pin order,); \
	exit $$status

# ----------------------------------------------------------------------------
# Supply share
# ----------------------------------------------------------------------------

# Release 1.0's datasheet gives the block 8.20 mV of static drop on VDD and
# 9.38 mV on VSS. Each configuration's goal holds the worse rail, and this
# check holds VDD from the same sign-off run's report.
VDD_BUDGET_MV := 8.20
IR_SIGNOFF    ?= $(VIEWS_SIGNOFF)

.PHONY: ir-check ir-check-bad
ir-check:
	@status=0; mkdir -p $(SLOT_DIR); \
	$(PYTHON) scripts/signoff_checks/ir_rail.py VDD $(IR_SIGNOFF)/ir/VDD.log $(VDD_BUDGET_MV) \
	  > $(SLOT_DIR)/ir_vdd.log 2>&1; \
	$(call verdict,$(SLOT_DIR)/ir_vdd.log,IR drop VDD); \
	$(MAKE) --no-print-directory ir-check-bad || status=1; \
	exit $$status

# The same report against a budget 0.01 mV under its own figure must fail.
ir-check-bad:
	@mkdir -p $(SLOT_DIR)/bad
	@drop=$$(sed -n 's/^Worstcase IR drop *: *\([0-9.eE+-]*\) *V *$$/\1/p' $(IR_SIGNOFF)/ir/VDD.log); \
	budget=$$($(PYTHON) -c "print(f'{1000 * float(\"$$drop\") - 0.01:.2f}')"); \
	$(PYTHON) scripts/signoff_checks/ir_rail.py VDD $(IR_SIGNOFF)/ir/VDD.log $$budget \
	  > $(SLOT_DIR)/bad/ir_vdd.log 2>&1; \
	status=0; $(call expect_fail,$(SLOT_DIR)/bad/ir_vdd.log,IR drop VDD,.* over the budget); exit $$status
