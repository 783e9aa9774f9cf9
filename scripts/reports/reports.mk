# ============================================================================
# reports.mk  Worst paths of the signed-off layout by class
# ============================================================================

PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow

PATHS_DIR      := build/paths
PATHS_SCRIPTS  := scripts/reports
PATHS_SIGNOFF  := build/signoff/full
PATHS_CORNERS  := SS TT FF
PATHS_PLATFORM  = $(FLOW_HOME)/platforms/asap7
PATHS_DB        = $(ORFS_RESULTS)/6_final.odb
PATHS_DEF       = $(FINAL_DIR)/$(DESIGN).def

# Tools run on four threads in these reports.
REPORT_THREADS ?= 4
worst-paths-db: TOOL_THREADS = $(REPORT_THREADS)

# The tables come from openroad on the DEF, which is how sign-off times the
# block. The layout tool's timer on its database agrees with sign-off on the
# worst slacks but reads some single paths up to 33 ps low, so its run
# (worst-paths-db) serves as a quick look only.
PATHS_OPENROAD = openroad -no_init -no_splash -threads $(REPORT_THREADS) -exit

# $(call paths_run,CORNER,DIR,LAYOUT,TIMER) times the func mode at one
# corner with the sign-off parasitics of that corner.
paths_run = PATHS_CORNER=$(1) PATHS_OUT=$(2)/paths.$(1).tsv \
  PATHS_LIBS="$(call summary_libs,$(1))" PATHS_LAYOUT=$(3) PLATFORM_DIR=$(PATHS_PLATFORM) \
  PATHS_SPEF=$(PATHS_SIGNOFF)/parasitics/$(1).spef PATHS_SDC=$(FUNC_SDC) \
  $(4) $(PATHS_SCRIPTS)/worst_paths.tcl > $(2)/paths.$(1).log 2>&1

# $(call paths_report,DIR,LAYOUT,TIMER) runs every corner, then the classes.
# The parasitics belong to the layout only if sign-off read this DEF and the
# database was written beside it.
define paths_report
@mkdir -p $(1)
@rm -f $(1)/paths.*.tsv $(1)/worst_paths.rst $(1)/sram_hold.txt
@$(PYTHON) scripts/views/signed_layout.py $(PATHS_SIGNOFF)/report.json $(PATHS_DEF) > $(1)/layout.log 2>&1 \
  && cmp -s $(PATHS_DEF) $(ORFS_RESULTS)/6_final.def \
  || { echo "Worst paths: FAIL, the sign-off parasitics are not from $(2)"; exit 1; }
@$(foreach corner,$(PATHS_CORNERS),$(call paths_run,$(corner),$(1),$(2),$(3)) \
  || { tail -5 $(1)/paths.$(corner).log; exit 1; }; grep "^Worst paths" $(1)/paths.$(corner).log;)
@$(PYTHON) $(PATHS_SCRIPTS)/classify_paths.py \
  --setup $(1)/paths.SS.tsv --hold $(1)/paths.FF.tsv --typical $(1)/paths.TT.tsv \
  --report $(PATHS_SIGNOFF)/report.json --out $(1)/worst_paths.rst --sram $(1)/sram_hold.txt \
  > $(1)/classify.log 2>&1; status=$$?; tail -1 $(1)/classify.log; exit $$status
endef

.PHONY: worst-paths
worst-paths:
	$(call paths_report,$(PATHS_DIR),$(PATHS_DEF),$(PATHS_OPENROAD))

.PHONY: worst-paths-db
worst-paths-db:
	$(call paths_report,$(PATHS_DIR)/db,$(PATHS_DB),$(LAYOUT_SCRIPT))
