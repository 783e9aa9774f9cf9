# ============================================================================
# classes.mk  Standard cells by class against release 2.0
# ============================================================================

CLASSES_DIR      = $(PATHS_DIR)/classes
CLASSES_SIGNOFF  = $(PATHS_SIGNOFF)
CLASSES_DEF      = $(FINAL_DIR)/$(DESIGN).def
CLASSES_LABEL   ?= $(DESIGN)
CLASSES_BASELINE = runs/043-classes-$(CLASSES_LABEL).json
CLASSES_LEFS     = $(PICTURE_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CLASSES_STAGES   = cts=$(CTS_DIR)/$(DESIGN).def grt=$(GRT_DIR)/$(DESIGN).def
CLASSES_TAKEN    = $(SPARE_TAKEN)

# $(call classes_run,DEF,POWER,REPORT,OUT[,OPTIONS]) sorts one layout's cells.
classes_run = $(PYTHON) $(PATHS_SCRIPTS)/cell_classes.py --def $(1) \
  $(foreach lef,$(CLASSES_LEFS),--lef $(lef)) --power $(2) --signoff-report $(3) \
  $(foreach stage,$(CLASSES_STAGES),--stage $(stage)) --spare-pattern '$(SPARE_NAME_PATTERN)' \
  $(if $(CLASSES_TAKEN),--taken $(CLASSES_TAKEN)) --label "$(CLASSES_LABEL)" --json $(4).json $(5) > $(4).txt 2>&1

# $(call classes_cells,DEF,OUT[,OPTIONS]) counts one layout's cells without power.
classes_cells = $(PYTHON) $(PATHS_SCRIPTS)/cell_classes.py --def $(1) $(foreach lef,$(CLASSES_LEFS),--lef $(lef)) \
  --cells-only --spare-pattern '$(SPARE_NAME_PATTERN)' --label "$(CLASSES_LABEL)" --json $(2).json $(3) > $(2).txt 2>&1

# The global-route DEF is made here for a base level. An ECO level's
# sub-make sets other sources, whose rules would build the base layout
# again, so it empties CLASSES_BUILT and the DEFs are only read.
CLASSES_BUILT ?= $(GRT_DIR)/$(DESIGN).def
classes_stage_defs = for stage in $(CLASSES_STAGES); do [ -r "$${stage\#*=}" ] \
  || { echo "Cell classes: FAIL, no $${stage\#*=}"; exit 1; }; done

# The sign-off power must be that of this DEF. The release targets are the
# pass condition, against the committed figures of release 2.0.
.PHONY: cell-classes
cell-classes: $(CLASSES_BUILT)
	@$(classes_stage_defs)
	@mkdir -p $(CLASSES_DIR)
	@$(PYTHON) scripts/views/signed_layout.py $(CLASSES_SIGNOFF)/report.json $(CLASSES_DEF) \
	  > $(CLASSES_DIR)/layout.log 2>&1 || { cat $(CLASSES_DIR)/layout.log; exit 1; }
	@$(call classes_run,$(CLASSES_DEF),$(CLASSES_SIGNOFF)/power/instances.tsv,$(CLASSES_SIGNOFF)/report.json,$(CLASSES_DIR)/classes,--baseline $(CLASSES_BASELINE)); \
	  status=$$?; cat $(CLASSES_DIR)/classes.txt; exit $$status

# Figures of the layout as it stands, without targets: the baseline's run
.PHONY: cell-classes-figures
cell-classes-figures: $(CLASSES_BUILT)
	@$(classes_stage_defs)
	@mkdir -p $(CLASSES_DIR)
	@$(PYTHON) scripts/views/signed_layout.py $(CLASSES_SIGNOFF)/report.json $(CLASSES_DEF) \
	  > $(CLASSES_DIR)/layout.log 2>&1 || { cat $(CLASSES_DIR)/layout.log; exit 1; }
	@$(call classes_run,$(CLASSES_DEF),$(CLASSES_SIGNOFF)/power/instances.tsv,$(CLASSES_SIGNOFF)/report.json,$(CLASSES_DIR)/figures); \
	  status=$$?; cat $(CLASSES_DIR)/figures.txt; exit $$status

# Cells and area of the layout without its power, as for an ECO layout
# ahead of its own sign-off. Every cell must still have its class.
.PHONY: cell-classes-cells
cell-classes-cells: $(CLASSES_BUILT)
	@$(classes_stage_defs)
	@mkdir -p $(CLASSES_DIR)
	@$(call classes_cells,$(CLASSES_DEF),$(CLASSES_DIR)/cells,$(foreach stage,$(CLASSES_STAGES),--stage $(stage)) \
	  $(if $(CLASSES_TAKEN),--taken $(CLASSES_TAKEN))); status=$$?; cat $(CLASSES_DIR)/cells.txt; exit $$status

# A cell under a name that no rule claims must be refused. The placed DEF
# serves, so that the check runs without a sign-off. With an ECO's taken
# spares, its layout must pass with the whole report and fail without the
# first taken gate.
.PHONY: cell-classes-bad
cell-classes-bad:
	@mkdir -p $(CLASSES_DIR)/bad
	@cell=$$(awk '/^COMPONENTS/ { on = 1; next } on && $$2 ~ /^input[0-9]+$$/ { print $$2; exit }' $(PLACE_DIR)/$(DESIGN).def); \
	  [ -n "$$cell" ] || { echo "Cell classes: no port buffer to rename in $(PLACE_DIR)/$(DESIGN).def"; exit 1; }; \
	  sed -e "s/\b$$cell\b/stray_$$cell/g" $(PLACE_DIR)/$(DESIGN).def > $(CLASSES_DIR)/bad/stray.def
	@status=0; \
	cmp -s $(PLACE_DIR)/$(DESIGN).def $(CLASSES_DIR)/bad/stray.def && { echo "Bad input not made: stray.def"; status=1; }; \
	$(PYTHON) $(PATHS_SCRIPTS)/cell_classes.py --def $(PLACE_DIR)/$(DESIGN).def $(foreach lef,$(CLASSES_LEFS),--lef $(lef)) \
	  --cells-only --label placed --json $(CLASSES_DIR)/bad/placed.json > $(CLASSES_DIR)/bad/placed.txt 2>&1 \
	  || { tail -3 $(CLASSES_DIR)/bad/placed.txt; echo "Cell classes: the placed DEF itself fails"; status=1; }; \
	$(PYTHON) $(PATHS_SCRIPTS)/cell_classes.py --def $(CLASSES_DIR)/bad/stray.def $(foreach lef,$(CLASSES_LEFS),--lef $(lef)) \
	  --cells-only --label stray --json $(CLASSES_DIR)/bad/stray.json > $(CLASSES_DIR)/bad/stray.txt 2>&1 \
	  && { echo "Cell classes: stray.def exited with 0"; status=1; }; \
	$(call expect_fail,$(CLASSES_DIR)/bad/stray.txt,Cell classes,no class claims stray_input); \
	exit $$status
	@if [ -n "$(CLASSES_TAKEN)" ]; then \
	  awk '!done && $$1 !~ /^#/ && $$1 != "type" && $$1 != "SDFH" && NF == 4 { done = 1; next } { print }' \
	    $(CLASSES_TAKEN) > $(CLASSES_DIR)/bad/spares_short.txt; \
	  status=0; \
	  cmp -s $(CLASSES_TAKEN) $(CLASSES_DIR)/bad/spares_short.txt && { echo "Bad input not made: spares_short.txt"; status=1; }; \
	  gate=$$(awk '$$1 !~ /^#/ && $$1 != "type" && $$1 != "SDFH" && NF == 4 { print $$4; exit }' $(CLASSES_TAKEN)); \
	  $(call classes_cells,$(CLASSES_DEF),$(CLASSES_DIR)/bad/taken,--taken $(CLASSES_TAKEN)) \
	    || { tail -3 $(CLASSES_DIR)/bad/taken.txt; echo "Cell classes: the ECO layout fails with its taken spares"; status=1; }; \
	  $(call classes_cells,$(CLASSES_DEF),$(CLASSES_DIR)/bad/taken_short,--taken $(CLASSES_DIR)/bad/spares_short.txt) \
	    && { echo "Cell classes: spares_short.txt exited with 0"; status=1; }; \
	  $(call expect_fail,$(CLASSES_DIR)/bad/taken_short.txt,Cell classes,no class claims $$gate); \
	  exit $$status; fi

# The power of a layout with one cell fewer must be refused too.
.PHONY: cell-classes-power-bad
cell-classes-power-bad:
	@mkdir -p $(CLASSES_DIR)/bad
	@awk -F'\t' 'NR == 1 || $$1 !~ /^rebuffer[0-9]+$$/ || dropped++' $(CLASSES_SIGNOFF)/power/instances.tsv \
	  > $(CLASSES_DIR)/bad/short.tsv
	@status=0; \
	cmp -s $(CLASSES_SIGNOFF)/power/instances.tsv $(CLASSES_DIR)/bad/short.tsv && { echo "Bad input not made: short.tsv"; status=1; }; \
	$(call classes_run,$(CLASSES_DEF),$(CLASSES_DIR)/bad/short.tsv,$(CLASSES_SIGNOFF)/report.json,$(CLASSES_DIR)/bad/short) \
	  && { echo "Cell classes: short.tsv exited with 0"; status=1; }; \
	$(call expect_fail,$(CLASSES_DIR)/bad/short.txt,Cell classes,1 cells have no power in); \
	exit $$status
