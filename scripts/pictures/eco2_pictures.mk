# ============================================================================
# eco2_pictures.mk  Placement of both ECO 2 layouts, spares taken marked
# ============================================================================

# Runs whose layouts the pictures show, named in their titles
ECO2_PICTURE_RUN_ID      ?= 054
ECO2_1100_PICTURE_RUN_ID ?= 055
ECO2_PICTURE_DIR         := build/pictures_eco2

# Both levels' ECO layouts lie at fixed paths, so one make draws the two.
ECO2_PICTURE_DEF      := build/flow/eco2/final/$(DESIGN).def
ECO2_1100_PICTURE_DEF := build/1100/eco2/final/$(DESIGN).def

# Arguments: DEF, spares report, picture name, run
eco2_picture = $(PYTHON) scripts/pictures/placed_units.py --def $(1) \
  $(foreach lef,$(PICTURE_LEFS),--lef $(lef)) --spare-pattern '$(SPARE_NAME_PATTERN)' --taken $(2) \
  --out doc/images/$(3).png \
  --title "Dowagiac-HDR ECO 2, run $(4): routed placement, standard cells by unit, spares taken marked" \
  > $(ECO2_PICTURE_DIR)/$(3).log 2>&1 || { cat $(ECO2_PICTURE_DIR)/$(3).log; exit 1; }; \
  cat $(ECO2_PICTURE_DIR)/$(3).log

.PHONY: eco2-pictures eco2-pictures-1000 eco2-pictures-1100 eco2-pictures-bad
eco2-pictures: eco2-pictures-1000 eco2-pictures-1100

eco2-pictures-1000:
	mkdir -p $(ECO2_PICTURE_DIR)
	$(call eco2_picture,$(ECO2_PICTURE_DEF),eco/eco2/spares_1000.txt,placed_eco2,$(ECO2_PICTURE_RUN_ID))

eco2-pictures-1100:
	mkdir -p $(ECO2_PICTURE_DIR)
	$(call eco2_picture,$(ECO2_1100_PICTURE_DEF),eco/eco2/spares_1100.txt,placed_1100_eco2,$(ECO2_1100_PICTURE_RUN_ID))

# The ECO's spares report against release 2.1's own layout, where none of
# its new names exists, must stop the drawing.
eco2-pictures-bad:
	@mkdir -p $(ECO2_PICTURE_DIR)/bad
	@if $(PYTHON) scripts/pictures/placed_units.py --def $(FINAL_DIR)/$(DESIGN).def \
	  $(foreach lef,$(PICTURE_LEFS),--lef $(lef)) --spare-pattern '$(SPARE_NAME_PATTERN)' \
	  --taken eco/eco2/spares_1000.txt --out $(ECO2_PICTURE_DIR)/bad/placed.png \
	  --title "ECO 2 spares on release 2.1" > $(ECO2_PICTURE_DIR)/bad/placed.log 2>&1; then \
	  cat $(ECO2_PICTURE_DIR)/bad/placed.log; \
	  echo "ECO 2 pictures: release 2.1's layout was drawn with the ECO's spares"; exit 1; fi
	@cat $(ECO2_PICTURE_DIR)/bad/placed.log
	@grep -q 'eco2_c[0-9]*_[a-z0-9]*_[0-9]* is not in' $(ECO2_PICTURE_DIR)/bad/placed.log \
	  || { echo "ECO 2 pictures: the drawing stopped for another reason"; exit 1; }
	@echo "ECO 2 pictures: refused as expected"
