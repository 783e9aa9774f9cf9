# ============================================================================
# eco.mk  Functional ECO on a routed database, and its dry run
# ============================================================================

# Included from the Makefile after the layout flow and the own checks,
# whose names it uses.

# ----------------------------------------------------------------------------
# ECO settings
# ----------------------------------------------------------------------------

ECO_NAME         ?= eco3
ECO_DIR          := build/eco/$(ECO_NAME)
ECO_RTL          ?= $(RTL_FILES)
ECO_BASE_RESULTS ?= $(ORFS_RESULTS)
ECO_START_DB     ?= $(ECO_BASE_RESULTS)/6_final.odb
ECO_SCAN_RECORD  ?= $(ECO_BASE_RESULTS)/scan_chains.txt
ECO_OLD_NETLIST  ?= $(SYNTH_NETLIST)
ECO_NEW_NETLIST  ?= $(ECO_DIR)/synth/$(DESIGN).synth.v
ECO_EDITS        ?= $(ECO_DIR)/edits.txt
ECO_REPORTS      ?= $(ECO_DIR)/layout
ECO_RESULTS      := $(ORFS_WORK)/results/asap7/$(DESIGN)/$(ECO_NAME)
ECO_FINAL        := $(ECO_DIR)/final

ECO_STAGE_FILES := eco/eco.tcl eco/procs.tcl eco/hookup.tcl flow/clock_root.tcl

# ----------------------------------------------------------------------------
# Synthesis of the changed RTL
# ----------------------------------------------------------------------------

$(ECO_DIR)/synth/$(DESIGN).synth.v: FORCE
	$(MAKE) --no-print-directory BUILD=$(ECO_DIR) RTL_FILES="$(ECO_RTL)" synth

.PHONY: eco-synth
eco-synth: $(ECO_DIR)/synth/$(DESIGN).synth.v

# ----------------------------------------------------------------------------
# Cone edits
# ----------------------------------------------------------------------------

# The netlist of the start database is read but never a prerequisite,
# because its own rule would synthesize the changed RTL over it.
$(ECO_EDITS): $(ECO_NEW_NETLIST) $(CELL_MODELS) eco/cone_edits.py
	@test -r $(ECO_OLD_NETLIST) || { echo "ECO: no netlist $(ECO_OLD_NETLIST) of the start database"; exit 1; }
	mkdir -p $(dir $@)
	$(PYTHON) eco/cone_edits.py --new $(ECO_NEW_NETLIST) --old $(ECO_OLD_NETLIST) \
	  --models $(CELL_MODELS) $(OWN_MODELS) --prefix $(ECO_NAME) --out $@.partial
	mv $@.partial $@

.PHONY: eco-edits
eco-edits: $(ECO_EDITS)

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

# The ECO runs as a flow variant of its own beside the start results, so
# that the final report and the GDS steps of the flow serve it unchanged.
# The start database is a plain input, never remade here.
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_NAME)

$(ECO_DIR)/layout/inputs.stamp: $(ECO_EDITS) FORCE
	@$(STAMP) $@ $(ECO_EDITS) $(ECO_STAGE_FILES) $(ECO_START_DB) $(ECO_SCAN_RECORD) $(LAYOUT_SDC) \
	  $(FLOW_CONFIG) tools/tools.mk -- $(ECO_NAME)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_DIR)/layout/inputs.stamp
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(ECO_BASE_RESULTS)/6_1_fill.sdc $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/
	ECO_NAME=$(ECO_NAME) ECO_START_DB=$(abspath $(ECO_START_DB)) ECO_EDITS=$(abspath $(ECO_EDITS)) \
	ECO_SCAN_RECORD=$(abspath $(ECO_SCAN_RECORD)) ECO_REPORTS=$(abspath $(ECO_REPORTS)) \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/eco.tcl) RUN_LOG_NAME_STEM=$(ECO_NAME) \
	  > $(ECO_DIR)/layout/eco.log 2>&1 || { tail -30 $(ECO_DIR)/layout/eco.log; exit 1; }
	grep -E "^ECO" $(ECO_DIR)/layout/eco.log

.PHONY: eco-stage
eco-stage: $(ECO_RESULTS)/6_1_fill.odb

# ----------------------------------------------------------------------------
# Final report and GDS
# ----------------------------------------------------------------------------

# The final files are copied by a stamp rather than named as targets, so
# that sub-makes which point FINAL_DIR here meet no second rule for them.
$(ECO_DIR)/final.stamp: $(ECO_RESULTS)/6_1_fill.odb
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds
	$(PYTHON) scripts/flow_checks/sdc_period.py --period $(CLOCK_PERIOD_PS) $(ECO_RESULTS)/6_final.sdc
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/$(DESIGN).def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/$(DESIGN).v
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/$(DESIGN).gds
	touch $@

.PHONY: eco
eco: $(ECO_DIR)/final.stamp

# ----------------------------------------------------------------------------
# Dry run of the clock and scan hook-up
# ----------------------------------------------------------------------------

# One register is added beside a spare flop of a routed database, and the
# hook-up must stitch it behind a functional flop. The database and its
# chain record are copied first, because a build may replace them.
ECO_DRY_DIR     ?= build/eco/dry_run
ECO_DRY_SOURCE  ?= $(ORFS_RESULTS)
ECO_DRY_THREADS ?= 4
ECO_DRY_START   := $(ECO_DRY_DIR)/start
ECO_DRY_FILES   := $(ECO_DRY_START)/6_final.odb $(ECO_DRY_START)/scan_chains.txt

# The flow's naming rule, and a rule that matches no cell
ECO_SPARE_RULE := $(shell sed -n 's/^export SPARE_NAME_PATTERN *= *//p' flow/config.mk)
ECO_RULE_OFF   := spare_rule_off

$(ECO_DRY_START)/source.stamp: FORCE
	@$(STAMP) $@ $(ECO_DRY_SOURCE)/6_final.odb $(ECO_DRY_SOURCE)/scan_chains.txt

$(ECO_DRY_FILES) &: $(ECO_DRY_START)/source.stamp
	cp $(ECO_DRY_SOURCE)/6_final.odb $(ECO_DRY_SOURCE)/scan_chains.txt $(ECO_DRY_START)/

# $(call dry_run,CASE,RULE,FAULT) runs the hook-up in build/eco/dry_run/CASE.
dry_run = [ -n "$(ECO_SPARE_RULE)" ] || { echo "ECO dry run: FAIL, no SPARE_NAME_PATTERN in flow/config.mk"; false; } && \
  mkdir -p $(ECO_DRY_DIR)/$(1)/reports $(ECO_DRY_DIR)/$(1)/results && \
  ECO_NAME=dry_run ECO_START_DB=$(ECO_DRY_START)/6_final.odb ECO_SCAN_RECORD=$(ECO_DRY_START)/scan_chains.txt \
  ECO_REPORTS=$(ECO_DRY_DIR)/$(1)/reports RESULTS_DIR=$(ECO_DRY_DIR)/$(1)/results \
  SPARE_NAME_PATTERN='$(2)' DRY_RUN_SPARES='$(ECO_SPARE_RULE)' DRY_RUN_FAULT=$(3) \
    $(LAYOUT_SCRIPT) eco/dry_run.tcl > $(ECO_DRY_DIR)/$(1)/run.log 2>&1

# $(call dry_run_error,CASE,MESSAGE) passes only if the run stopped on the
# message.
dry_run_error = line=$$(grep -m1 -F "[ERROR $(2)]" $(ECO_DRY_DIR)/$(1)/run.log); \
  if [ -n "$$line" ]; then echo "Expected failure: $$line"; \
  else tail -15 $(ECO_DRY_DIR)/$(1)/run.log; echo "Bad input not caught: $(1) (see $(ECO_DRY_DIR)/$(1)/run.log)"; status=1; fi

ECO_DRY_TARGETS := eco-dry-run eco-dry-run-bad eco-dry-run-bad-chains eco-dry-run-grades
$(ECO_DRY_TARGETS): TOOL_THREADS = $(ECO_DRY_THREADS)

.PHONY: $(ECO_DRY_TARGETS)
eco-dry-run: $(ECO_DRY_FILES)
	@status=0; $(call dry_run,good,$(ECO_SPARE_RULE),none) || status=1; \
	grep "^ECO" $(ECO_DRY_DIR)/good/run.log | grep -v "PASS\|FAIL"; \
	$(call verdict,$(ECO_DRY_DIR)/good/run.log,ECO dry run); exit $$status

# With the rule switched off, the spare flop is the nearest scan flop and
# the hook-up must stop on it.
eco-dry-run-bad: $(ECO_DRY_FILES)
	@status=0; \
	if $(call dry_run,rule_off,$(ECO_RULE_OFF),none); then echo "ECO dry run: the run without the rule passed"; status=1; fi; \
	$(call dry_run_error,rule_off,ECO-0008); exit $$status

# Chain faults with the rule on: the neighbour's chain link cut, a spare
# flop driving a net, a functional flop left off the record, a spare flop
# on it, and a flop on it twice
ECO_DRY_FAULTS := link:ECO-0007 driven:ECO-0009 dropped:ECO-0010 spare_on_chain:ECO-0011 twice:ECO-0012

eco-dry-run-bad-chains: $(ECO_DRY_FILES)
	@status=0; \
	$(foreach entry,$(ECO_DRY_FAULTS),$(call dry_run_case,$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))))) \
	exit $$status

dry_run_case = if $(call dry_run,$(1),$(ECO_SPARE_RULE),$(1)); then echo "ECO dry run: fault $(1) passed"; status=1; fi; \
  $(call dry_run_error,$(1),$(2));

# The release databases of both grades, each run in a folder of its own
ECO_DRY_GRADES = $(ORFS_RESULTS):build/eco/dry_run $(GRADE_1100_RESULTS):build/eco/dry_run_1100

eco-dry-run-grades:
	@status=0; \
	$(foreach grade,$(ECO_DRY_GRADES),echo "ECO dry run on $(word 1,$(subst :, ,$(grade)))"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(filter-out $@,$(ECO_DRY_TARGETS)) \
	    ECO_DRY_SOURCE=$(word 1,$(subst :, ,$(grade))) ECO_DRY_DIR=$(word 2,$(subst :, ,$(grade))) || status=1;) \
	exit $$status


