# ============================================================================
# eco1.mk  ECO 1 (black level) on the routed release 1.0 database
# ============================================================================

# Included from the Makefile after the layout flow and the views, whose
# names it uses.

ECO1_DIR    := build/eco1
ECO1_SRC    := $(ECO1_DIR)/src
ECO1_PATCH  := eco/eco1/black_level.patch
ECO1_DESIGN := $(ECO1_DIR)/design.json
ECO1_COPIED := rtl tb model tests design.json

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

$(ECO1_DIR)/src.stamp: FORCE
	@mkdir -p $(ECO1_DIR)
	@$(STAMP) $@ $(ECO1_PATCH) eco/eco1/design_json.py $$(find $(ECO1_COPIED) -type f | sort)

$(ECO1_DESIGN): $(ECO1_DIR)/src.stamp
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	patch -p1 -s -d $(ECO1_SRC) < $(ECO1_PATCH)
	$(PYTHON) eco/eco1/design_json.py $(ECO1_SRC) $@

ECO1_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO1_DESIGN)'))['files']))")

.PHONY: eco1-src
eco1-src: $(ECO1_DESIGN)

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

ECO1_SYNTH := $(ECO1_DIR)/synth/$(DESIGN).synth.v

.PHONY: eco1-synth
eco1-synth: $(ECO1_DESIGN)
	$(MAKE) --no-print-directory BUILD=$(ECO1_DIR) RTL_FILES="$(ECO1_RTL)" synth

# ----------------------------------------------------------------------------
# Cone edits
# ----------------------------------------------------------------------------

ECO1_EDITS  := $(ECO1_DIR)/edits.txt
ECO1_MODELS := $(CELL_MODELS) $(OWN_MODELS)

$(ECO1_EDITS): eco1-synth $(SYNTH_NETLIST) $(CELL_MODELS) eco/eco1/cone_edits.py
	$(PYTHON) eco/eco1/cone_edits.py --new $(ECO1_SYNTH) --old $(SYNTH_NETLIST) \
	  --models $(ECO1_MODELS) --out $@.partial
	mv $@.partial $@

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The ECO runs as a flow variant of its own beside the frozen results, so
# that the final report and the GDS steps of the flow serve it unchanged.
ECO1_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/eco1
ECO1_REPORTS := $(abspath $(ECO1_DIR))/layout
ECO1_FINAL   := $(ECO1_DIR)/final
ECO1_ORFS     = $(ORFS) FLOW_VARIANT=eco1

$(ECO1_DIR)/layout/inputs.stamp: $(ECO1_EDITS) FORCE
	@mkdir -p $(ECO1_DIR)/layout
	@$(STAMP) $@ $(ECO1_EDITS) eco/eco1/eco.tcl $(ORFS_RESULTS)/6_final.odb $(LAYOUT_SDC) $(FLOW_CONFIG) tools/tools.mk

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_DIR)/layout/inputs.stamp $(FINAL_DIR)/$(DESIGN).gds
	rm -rf $(ECO1_RESULTS) && mkdir -p $(ECO1_RESULTS)
	cp $(ORFS_RESULTS)/6_1_fill.sdc $(ORFS_RESULTS)/6_final.sdc $(ECO1_RESULTS)/
	ECO_START_DB=$(ORFS_RESULTS)/6_final.odb ECO_EDITS=$(abspath $(ECO1_EDITS)) ECO_PREFIX=eco1 \
	ECO_SCAN_RECORD=$(ORFS_RESULTS)/scan_chains.txt ECO_REPORTS=$(ECO1_REPORTS) \
	  $(ECO1_ORFS) run RUN_SCRIPT=$(abspath eco/eco1/eco.tcl) RUN_LOG_NAME_STEM=eco1 \
	  > $(ECO1_DIR)/layout/eco.log 2>&1 || { tail -30 $(ECO1_DIR)/layout/eco.log; exit 1; }
	grep -E "^ECO" $(ECO1_DIR)/layout/eco.log

# The final files are copied by a stamp rather than named as targets, so
# that sub-makes which point FINAL_DIR here for the views and checks meet
# no second rule for them.
$(ECO1_DIR)/final.stamp: $(ECO1_RESULTS)/6_1_fill.odb
	rm -f $(ECO1_RESULTS)/6_final.* $(ECO1_RESULTS)/6_1_merged.gds
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_final.sdc
	$(ECO1_ORFS) do-6_report do-gds
	mkdir -p $(ECO1_FINAL)
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_FINAL)/$(DESIGN).def
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_FINAL)/$(DESIGN).v
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_FINAL)/$(DESIGN).gds
	touch $@

.PHONY: eco1
eco1: $(ECO1_DIR)/final.stamp

# ----------------------------------------------------------------------------
# Sign-off and own checks of the ECO's layout
# ----------------------------------------------------------------------------

ECO1_CONFIG  := signoff/$(DESIGN)_eco1.toml
ECO1_SIGNOFF := build/signoff/eco1
ECO1_EXTRACT := build/signoff/eco1_extract
ECO1_BENCH_F := $(ECO1_DIR)/bench.f

# The release 1.0 targets run again with the ECO's files. Overrides on the
# command line reach every sub-make.
ECO1_OVERRIDES = FINAL_DIR=$(ECO1_FINAL) FINAL_NETLIST=$(ECO1_FINAL)/$(DESIGN).v FINAL_DEF=$(ECO1_FINAL)/$(DESIGN).def \
  SCAN_RECORD=$(ECO1_RESULTS)/scan_chains.txt RTL_FILES="$(ECO1_RTL)" OWN_DIR=$(ECO1_DIR)/own_checks \
  CLOCK_SIGNOFF=$(ECO1_SIGNOFF) ECO1_VIEWS=no \
  VIEWS_DIR=$(ECO1_DIR)/views VIEWS_DB=$(ECO1_RESULTS)/6_final.odb \
  VIEWS_SIGNOFF=$(ECO1_SIGNOFF) VIEWS_EXTRACT=$(ECO1_EXTRACT) \
  LONG_DIR=$(ECO1_DIR)/long LONG_BENCH=$(ECO1_BENCH_F) \
  LONG_GENERATOR=$(ECO1_SRC)/model/make_long_case.py LONG_MODEL=$(ECO1_SRC)/model/hdr_model.py

$(ECO1_BENCH_F): $(ECO1_DESIGN)
	sed -E 's|^([^-[:space:]])|$(ECO1_SRC)/\1|' $(ECO1_SRC)/tb/bench.f > $@

.PHONY: eco1-own-checks eco1-long-run eco1-views eco1-views-checks
eco1-own-checks: $(ECO1_DESIGN)
	$(MAKE) --no-print-directory own-checks $(ECO1_OVERRIDES)

eco1-long-run: $(ECO1_BENCH_F)
	$(MAKE) --no-print-directory long-run long-run-bad $(ECO1_OVERRIDES)

eco1-views: $(ECO1_DESIGN)
	$(MAKE) --no-print-directory views $(ECO1_OVERRIDES)

eco1-views-checks: $(ECO1_DESIGN)
	$(MAKE) --no-print-directory views-check views-check-driven views-check-sdc views-abutment views-signed \
	  $(ECO1_OVERRIDES)

# The views of release 1.1 are committed in views/eco1/.
.PHONY: eco1-views-update
eco1-views-update: $(ECO1_DESIGN)
	$(MAKE) --no-print-directory views-update VIEWS_COMMITTED_DIR=views/eco1 $(ECO1_OVERRIDES)

# The same order as release 1.0's sign-off: extraction, views, the whole
# sign-off, then the own checks and the view checks against its report.
.PHONY: eco1-signoff
eco1-signoff: eco1 $(ECO1_BENCH_F)
	@status=0; \
	signoff run $(ECO1_CONFIG) --only parasitics --out $(ECO1_EXTRACT) || status=1; \
	$(MAKE) --no-print-directory views $(ECO1_OVERRIDES) VIEWS_SIGNOFF=$(ECO1_EXTRACT) \
	  VIEWS_SIGNED=$(ECO1_FINAL)/$(DESIGN).def || status=1; \
	signoff run $(ECO1_CONFIG) --out $(ECO1_SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks $(ECO1_OVERRIDES) || status=1; \
	$(MAKE) --no-print-directory long-run long-run-bad $(ECO1_OVERRIDES) || status=1; \
	$(MAKE) --no-print-directory views-check views-check-driven views-check-sdc views-abutment $(ECO1_OVERRIDES) || status=1; \
	$(MAKE) --no-print-directory views-signed $(ECO1_OVERRIDES) || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# ECO targets that sign-off does not measure
# ----------------------------------------------------------------------------

ECO1_CHECK_DIR := $(ECO1_DIR)/checks

# $(call lef_compare,RELEASE_LEF,ECO_LEF,LOG)
lef_compare = mkdir -p $(dir $(3)); \
  if [ ! -r $(1) ] || [ ! -r $(2) ]; then echo "ECO LEF: FAIL, missing $(1) or $(2)" > $(3); \
  elif result=$$(cmp $(1) $(2) 2>&1); then echo "ECO LEF: PASS, $(2) is byte-identical to $(1)" > $(3); \
  else echo "ECO LEF: FAIL, $$result" > $(3); fi

.PHONY: eco1-checks eco1-checks-bad
eco1-checks:
	@$(call lef_compare,$(VIEWS_DIR)/$(DESIGN).lef,$(ECO1_DIR)/views/$(DESIGN).lef,$(ECO1_CHECK_DIR)/lef.log)
	@status=0; $(call verdict,$(ECO1_CHECK_DIR)/lef.log,ECO LEF); \
	  $(MAKE) --no-print-directory eco1-checks-bad || status=1; exit $$status

# A copy of the ECO's abstract with one pin moved by a grid step must fail.
eco1-checks-bad:
	@mkdir -p $(ECO1_CHECK_DIR)/bad
	@awk '/^ *RECT/ && !done { $$2 = $$2 + 0.001; done = 1 } { print }' $(ECO1_DIR)/views/$(DESIGN).lef \
	  > $(ECO1_CHECK_DIR)/bad/$(DESIGN).lef
	@$(call lef_compare,$(VIEWS_DIR)/$(DESIGN).lef,$(ECO1_CHECK_DIR)/bad/$(DESIGN).lef,$(ECO1_CHECK_DIR)/bad/lef.log)
	@status=0; $(call expect_fail,$(ECO1_CHECK_DIR)/bad/lef.log,ECO LEF,); exit $$status

# make views builds the views of both releases, unless a sub-make builds
# one release's alone.
ECO1_VIEWS ?= yes
ifeq ($(ECO1_VIEWS),yes)
views: eco1-views
endif
