# ============================================================================
# grade_1100.mk  Speed grade 1100: the block at 909 ps
# ============================================================================

# Every target of the block's own flow, checks and views runs
# again in a sub-make with the grade's settings, so the grade is a set of
# overrides rather than a copy of the scripts.

GRADE_1100_DIR     := build/1100
GRADE_1100_DESIGN  := $(GRADE_1100_DIR)/design.json
GRADE_1100_CONFIG  := signoff/$(DESIGN)_1100.toml
GRADE_1100_FUNC    := constraints/$(DESIGN)_1100.func.sdc
GRADE_1100_LAYOUT  := constraints/$(DESIGN)_1100.layout.sdc
GRADE_1100_FLOW    := flow/config_1100.mk
GRADE_1100_RESULTS := $(GRADE_1100_DIR)/orfs/results/asap7/$(DESIGN)/base
GRADE_1100_FINAL   := $(GRADE_1100_DIR)/final
GRADE_1100_SIGNOFF := build/signoff/1100
GRADE_1100_EXTRACT := build/signoff/1100_extract

# ----------------------------------------------------------------------------
# Design description
# ----------------------------------------------------------------------------

$(GRADE_1100_DESIGN): design.json flow/grade_design_json.py
	mkdir -p $(GRADE_1100_DIR)
	$(PYTHON) flow/grade_design_json.py design.json $@.partial --period-ns 0.909 \
	  --config $(GRADE_1100_FLOW) --sdc $(GRADE_1100_FUNC)
	mv $@.partial $@

.PHONY: grade-1100-src
grade-1100-src: $(GRADE_1100_DESIGN)

# ----------------------------------------------------------------------------
# Overrides
# ----------------------------------------------------------------------------

GRADE_1100_OVERRIDES = BUILD=$(GRADE_1100_DIR) \
  FUNC_SDC=$(GRADE_1100_FUNC) LAYOUT_SDC=$(abspath $(GRADE_1100_LAYOUT)) FLOW_CONFIG=$(GRADE_1100_FLOW) \
  FLOW_EXTRA_FILES="flow/config.mk" \
  CLOCK_PERIOD_PS=909 SIGNOFF_CONFIG=$(GRADE_1100_CONFIG) GRADE_VIEWS=no \
  PLACED_NETLIST=$(GRADE_1100_DIR)/place/$(DESIGN).v FINAL_NETLIST=$(GRADE_1100_FINAL)/$(DESIGN).v \
  FINAL_DEF=$(GRADE_1100_FINAL)/$(DESIGN).def SCAN_RECORD=$(GRADE_1100_RESULTS)/scan_chains.txt \
  OWN_DIR=$(GRADE_1100_DIR)/own_checks CLOCK_SDC=$(GRADE_1100_FUNC) CLOCK_SIGNOFF=$(GRADE_1100_SIGNOFF) \
  VIEWS_DIR=$(GRADE_1100_DIR)/views VIEWS_SIGNOFF=$(GRADE_1100_SIGNOFF) VIEWS_EXTRACT=$(GRADE_1100_EXTRACT) \
  LONG_DIR=$(GRADE_1100_DIR)/long \
  PATHS_DIR=$(GRADE_1100_DIR)/paths PATHS_SIGNOFF=$(GRADE_1100_SIGNOFF) CLASSES_LABEL=$(DESIGN)_1100 \
  ECO2_GRADE=1100 ECO2_SYNTH_BUILD=build/eco2_1100 ECO2_CONFIG=signoff/$(DESIGN)_1100_eco2.toml \
  ECO2_SIGNOFF=build/signoff/1100_eco2 ECO2_EXTRACT=build/signoff/1100_eco2_extract ECO2_VIEWS_COMMITTED=views/1100_eco2

GRADE_1100_MAKE = $(MAKE) --no-print-directory $(GRADE_1100_OVERRIDES)

# ----------------------------------------------------------------------------
# Flow, checks and reports of the grade
# ----------------------------------------------------------------------------

GRADE_1100_STEPS := synth floorplan place check check-bad cts grt route final timing equiv early \
                    own-checks long-run long-run-bad worst-paths worst-paths-db placed-paths port-nets port-nets-bad port-chains port-chains-bad ir-check slot-checks \
                    spare-checks spare-targets-bad \
                    cell-classes cell-classes-figures cell-classes-bad cell-classes-power-bad hold-needs hold-needs-bad \
                    views views-check views-check-driven views-check-sdc views-abutment views-signed \
                    views-check-bad views-check-sdc-bad views-abutment-bad views-check-bad-gds \
                    eco2-start eco2-edits eco2-edits-update eco2-stage eco2-final eco2-synth eco2-signoff \
                    eco2-own-checks eco2-long-run eco2-views eco2-views-checks eco2-views-update eco2-checks eco2-checks-bad \
                    eco2-mask-list eco2-mask-list-bad eco2-stage-bad eco2-map-placed eco2-map-bad eco2-rest

.PHONY: $(addprefix grade-1100-,$(GRADE_1100_STEPS))
$(addprefix grade-1100-,$(GRADE_1100_STEPS)): grade-1100-%: grade-1100-src
	$(GRADE_1100_MAKE) $*

.PHONY: grade-1100
grade-1100: grade-1100-final

# The text views of the grade are committed in views/1100/.
.PHONY: grade-1100-views-update
grade-1100-views-update: grade-1100-src
	$(GRADE_1100_MAKE) views-update VIEWS_COMMITTED_DIR=views/1100

# ----------------------------------------------------------------------------
# Stage period
# ----------------------------------------------------------------------------

GRADE_1100_CHECK_DIR := $(GRADE_1100_DIR)/checks

# The stage check must refuse release 1.0's functional constraints.
.PHONY: grade-1100-sdc-bad
grade-1100-sdc-bad:
	@mkdir -p $(GRADE_1100_CHECK_DIR)/bad
	@if $(PYTHON) scripts/flow_checks/sdc_period.py --period 909 $(FUNC_SDC) $(GRADE_1100_FUNC) \
	  > $(GRADE_1100_CHECK_DIR)/bad/sdc_period.log 2>&1; then \
	  cat $(GRADE_1100_CHECK_DIR)/bad/sdc_period.log; echo "Stage SDC: the 1.0 GHz file passed"; exit 1; fi
	@cat $(GRADE_1100_CHECK_DIR)/bad/sdc_period.log

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The grade's routed layout and its placement by unit, for the documents
GRADE_1100_RUN_ID ?= 046

.PHONY: grade-1100-pictures
grade-1100-pictures: grade-1100-src
	$(GRADE_1100_MAKE) pictures-layout PICTURE_SUFFIX=_1100 PICTURE_RUN_ID=$(GRADE_1100_RUN_ID) \
	  PICTURE_TITLE="Dowagiac-HDR speed grade 1100"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The same order as release 1.0's: extraction, views, the whole sign-off,
# then the own checks and the view checks against its report.
.PHONY: grade-1100-signoff
grade-1100-signoff: grade-1100-final
	@status=0; \
	signoff run $(GRADE_1100_CONFIG) --only parasitics --out $(GRADE_1100_EXTRACT) || status=1; \
	$(GRADE_1100_MAKE) views VIEWS_SIGNOFF=$(GRADE_1100_EXTRACT) \
	  VIEWS_SIGNED=$(GRADE_1100_FINAL)/$(DESIGN).def || status=1; \
	signoff run $(GRADE_1100_CONFIG) --out $(GRADE_1100_SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	$(GRADE_1100_MAKE) own-checks || status=1; \
	$(GRADE_1100_MAKE) long-run long-run-bad || status=1; \
	$(GRADE_1100_MAKE) views-check views-check-driven views-check-sdc views-abutment || status=1; \
	$(GRADE_1100_MAKE) views-signed || status=1; \
	$(GRADE_1100_MAKE) ir-check slot-checks spare-checks || status=1; \
	$(GRADE_1100_MAKE) cell-classes cell-classes-power-bad || status=1; \
	$(call own_open,$(GRADE_1100_MAKE),port-chains) \
	$(GRADE_1100_MAKE) port-chains-bad || status=1; \
	$(MAKE) --no-print-directory grade-1100-sdc-bad || status=1; \
	$(GRADE_1100_MAKE) eco2-signoff || status=1; \
	exit $$status

# make views builds the grade's views beside the 1.0 GHz level's. Every
# sub-make that builds one layout's views sets GRADE_VIEWS=no, which leaves
# this out.
GRADE_VIEWS ?= yes
ifeq ($(GRADE_VIEWS),yes)
views: grade-1100-views
endif
