# ============================================================================
# metal.mk  Metal-only ECO with spare cells, its checks and bad inputs
# ============================================================================

# Included from eco/eco.mk, after the flow and check variables it uses.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

METAL_NAME         ?= metal_demo
METAL_EDITS        ?= eco/metal_demo.txt
METAL_BASE_RESULTS ?= $(ORFS_RESULTS)
METAL_THREADS      ?= 4

METAL_DIR     := build/eco/metal
METAL_START   := $(METAL_DIR)/start
METAL_LAYOUT  := $(METAL_DIR)/layout
METAL_FINAL   := $(METAL_DIR)/final
METAL_BAD_DIR := $(METAL_DIR)/bad
METAL_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/$(METAL_NAME)
METAL_LOGS    := $(ORFS_WORK)/logs/asap7/$(DESIGN)/$(METAL_NAME)

METAL_START_FILES := $(foreach file,6_final.odb 6_final.def 6_final.sdc 6_1_fill.sdc,$(METAL_START)/$(file))

METAL_TARGETS := metal-start metal-stage metal-final metal-demo metal-signoff metal-stage-bad \
                 metal-slack metal-equiv metal-equiv-bad
$(METAL_TARGETS): TOOL_THREADS = $(METAL_THREADS)

.PHONY: $(METAL_TARGETS)

# ----------------------------------------------------------------------------
# Start layout
# ----------------------------------------------------------------------------

# The signed-off results are copied once and only read from the copy, so a
# later build cannot change the start under the ECO.
$(METAL_START)/source.stamp: FORCE
	@mkdir -p $(METAL_START)
	@$(STAMP) $@ $(foreach file,$(notdir $(METAL_START_FILES)),$(METAL_BASE_RESULTS)/$(file))

$(METAL_START_FILES) &: $(METAL_START)/source.stamp
	cp $(foreach file,$(notdir $(METAL_START_FILES)),$(METAL_BASE_RESULTS)/$(file)) $(METAL_START)/

metal-start: $(METAL_START_FILES)

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------

METAL_ORFS = $(ORFS) FLOW_VARIANT=$(METAL_NAME)

# $(call metal_run,ORFS,EDITS,LOG) runs the stage on the start copy.
metal_run = METAL_START_DB=$(abspath $(METAL_START)/6_final.odb) METAL_EDITS=$(abspath $(2)) \
  $(1) run RUN_SCRIPT=$(abspath eco/metal.tcl) RUN_LOG_NAME_STEM=metal > $(3) 2>&1

$(METAL_LAYOUT)/inputs.stamp: $(METAL_START_FILES) FORCE
	@mkdir -p $(METAL_LAYOUT)
	@$(STAMP) $@ $(METAL_EDITS) eco/metal.tcl $(METAL_START)/6_final.odb $(FLOW_CONFIG) tools/tools.mk -- $(METAL_NAME)

$(METAL_RESULTS)/6_1_fill.odb: $(METAL_LAYOUT)/inputs.stamp
	rm -rf $(METAL_RESULTS) && mkdir -p $(METAL_RESULTS)
	cp $(METAL_START)/6_1_fill.sdc $(METAL_START)/6_final.sdc $(METAL_RESULTS)/
	$(call metal_run,$(METAL_ORFS),$(METAL_EDITS),$(METAL_LAYOUT)/metal.log) \
	  || { tail -30 $(METAL_LAYOUT)/metal.log; exit 1; }
	grep -E "^ECO metal" $(METAL_LAYOUT)/metal.log

metal-stage: $(METAL_RESULTS)/6_1_fill.odb

# ----------------------------------------------------------------------------
# Final report and GDS
# ----------------------------------------------------------------------------

$(METAL_DIR)/final.stamp: $(METAL_RESULTS)/6_1_fill.odb
	rm -f $(METAL_RESULTS)/6_final.* $(METAL_RESULTS)/6_1_merged.gds
	cp $(METAL_START)/6_final.sdc $(METAL_RESULTS)/6_final.sdc
	$(METAL_ORFS) do-6_report do-gds > $(METAL_LAYOUT)/final.log 2>&1 \
	  || { tail -30 $(METAL_LAYOUT)/final.log; exit 1; }
	$(PYTHON) scripts/flow_checks/sdc_period.py --period $(CLOCK_PERIOD_PS) $(METAL_RESULTS)/6_final.sdc
	mkdir -p $(METAL_FINAL)
	cp $(METAL_RESULTS)/6_final.def $(METAL_FINAL)/$(DESIGN).def
	cp $(METAL_RESULTS)/6_final.v $(METAL_FINAL)/$(DESIGN).v
	cp $(METAL_RESULTS)/6_final.gds $(METAL_FINAL)/$(DESIGN).gds
	touch $@

metal-final: $(METAL_DIR)/final.stamp

# Worst setup and hold slack of the final report, start against ECO
metal-slack: $(METAL_DIR)/final.stamp
	@for variant in $(ORFS_LOGS)/6_report.json $(METAL_LOGS)/6_report.json; do \
	  $(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    print("Final report %-12s setup %8.2f ps, hold %8.2f ps" % (sys.argv[2], \
	      report["finish__timing__setup__ws"], report["finish__timing__hold__ws"]))' \
	    $$variant $$(basename $$(dirname $$variant)) || exit 1; \
	done

metal-demo: metal-slack

# ----------------------------------------------------------------------------
# Sign-off of the result
# ----------------------------------------------------------------------------

# The configuration names build/eco/metal/final and the start copy, whose
# [frozen] entry holds the base layers, the logic and the clock tree to the
# start.
METAL_SIGNOFF_CONFIG ?= signoff/dowagiac_hdr_metal_demo.toml
METAL_SIGNOFF_OUT    ?= build/signoff/metal_demo

metal-signoff: $(METAL_DIR)/final.stamp
	signoff run $(METAL_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(METAL_SIGNOFF_OUT)

# ----------------------------------------------------------------------------
# Bad edit lists
# ----------------------------------------------------------------------------

# Each list must stop the stage with its message before any routing. They
# run in a work folder of their own, so the ECO's variant stays as it is.
METAL_BAD_ORFS = $(ORFS) WORK_HOME=$(abspath $(METAL_BAD_DIR)/orfs) FLOW_VARIANT=metal_bad

METAL_BAD_LISTS := take_functional:ECO-0017 driver_left:ECO-0022 driven_output:ECO-0021

$(METAL_BAD_DIR)/take_functional.txt:
	@mkdir -p $(dir $@)
	@printf 'take _084852_ metal_bad_inv\n' > $@

$(METAL_BAD_DIR)/driver_left.txt:
	@mkdir -p $(dir $@)
	@printf 'net metal_bad_n0\nconnect _084852_/Y metal_bad_n0\n' > $@

$(METAL_BAD_DIR)/driven_output.txt:
	@mkdir -p $(dir $@)
	@printf 'take spare_c08_inv_0 metal_bad_c08_inv_0\nconnect metal_bad_c08_inv_0/Y _044881_\n' > $@

# $(call metal_bad_case,CASE,MESSAGE)
metal_bad_case = if $(call metal_run,$(METAL_BAD_ORFS),$(METAL_BAD_DIR)/$(1).txt,$(METAL_BAD_DIR)/$(1).log); then \
    echo "Metal stage: bad edit list $(1) passed"; status=1; fi; \
  line=$$(grep -m1 -F "[ERROR $(2)]" $(METAL_BAD_DIR)/$(1).log); \
  if [ -n "$$line" ]; then echo "Expected failure: $$line"; \
  else tail -15 $(METAL_BAD_DIR)/$(1).log; echo "Bad input not caught: $(1) (see $(METAL_BAD_DIR)/$(1).log)"; status=1; fi;

metal-stage-bad: $(METAL_START_FILES) $(foreach entry,$(METAL_BAD_LISTS),$(METAL_BAD_DIR)/$(firstword $(subst :, ,$(entry))).txt)
	@status=0; \
	$(foreach entry,$(METAL_BAD_LISTS),$(call metal_bad_case,$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))))) \
	exit $$status

# ----------------------------------------------------------------------------
# Equivalence of the ECO netlist against the RTL
# ----------------------------------------------------------------------------

# The Makefile's equiv_proof on the ECO's routed netlist. The synthesis
# stages are read as they are, never remade from here.
METAL_EQUIV_DIR = $(realpath build)/eco/metal/equiv

metal-equiv: $(METAL_DIR)/final.stamp $(EQUIV_TOOL_FILES)
	@$(call equiv_proof,$(METAL_FINAL)/$(DESIGN).v,$(METAL_EQUIV_DIR)); exit $$status

# Bad netlists: _084854_/A2 fed from the first inverter alone, which
# inverts the net behind a register, and the buffer of port m_axis_tvalid
# swapped for an inverter. Each counts as caught when the checker ends
# with exit 1 (a difference) or 2 (no answer), since only a proof passes.
# The first took 13 minutes and ended with exit 2.
METAL_EQUIV_FAULTS := one_inverter inverted_output

metal_equiv_edit_one_inverter    := s/\.A2(metal_demo_n1)/.A2(metal_demo_n0)/
metal_equiv_edit_inverted_output := s/^\( *\)BUFx2_ASAP7_75t_R output316 (/\1INVx2_ASAP7_75t_R output316 (/

# $(call metal_equiv_case,CASE)
metal_equiv_case = sed '$(metal_equiv_edit_$(1))' $(METAL_FINAL)/$(DESIGN).v > $(METAL_BAD_DIR)/$(1).v; \
  if cmp -s $(METAL_FINAL)/$(DESIGN).v $(METAL_BAD_DIR)/$(1).v; then echo "Bad input not made: $(1)"; exit 1; fi; \
  ( $(call equiv_proof,$(METAL_BAD_DIR)/$(1).v,$(METAL_EQUIV_DIR)_$(1)) > /dev/null; exit $$status ); code=$$?; \
  [ -s $(METAL_EQUIV_DIR)_$(1)/run.log ] || code="$$code, no log"; \
  case $$code in \
    1|2) echo "Expected failure: $(1), no proof (exit $$code)" ;; \
    *) echo "Bad input not caught: $(1) ended with exit $$code (see $(METAL_EQUIV_DIR)_$(1)/run.log)"; status=1 ;; \
  esac;

metal-equiv-bad: $(METAL_DIR)/final.stamp $(EQUIV_TOOL_FILES)
	@mkdir -p $(METAL_BAD_DIR)
	@status=0; \
	$(foreach case,$(METAL_EQUIV_FAULTS),$(call metal_equiv_case,$(case))) \
	exit $$status
