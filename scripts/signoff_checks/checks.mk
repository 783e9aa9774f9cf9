# ============================================================================
# checks.mk  Own sign-off checks of the layout and the RTL
# ============================================================================

PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow
RTL_FILES ?= $(shell $(PYTHON) scripts/rtl_files.py)

OWN_DIR      := build/own_checks
OWN_SCRIPTS  := scripts/signoff_checks
OWN_PLATFORM  = $(FLOW_HOME)/platforms/asap7
OWN_LIB_DIR   = $(OWN_PLATFORM)/lib/NLDM
OWN_MODELS   := tb/models/icg_cell.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv
SCAN_CHECKER := tb/scan_enable_check.sv

# Sub-makes read the same top file, which includes this one.
OWN_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Tools run on four threads in these checks.
OWN_THREADS ?= 4
own-%: TOOL_THREADS = $(OWN_THREADS)

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

PLACED_NETLIST := build/flow/place/dowagiac_hdr.v
FINAL_NETLIST  := build/flow/final/dowagiac_hdr.v
FINAL_DEF      := build/flow/final/dowagiac_hdr.def
SCAN_RECORD    ?= build/flow/orfs/results/asap7/dowagiac_hdr/base/scan_chains.txt

# NETLIST is simulated. LAYOUT is a DEF or database for the clock and area
# checks, and a DEF or netlist for the threshold mix.
NETLIST ?= $(PLACED_NETLIST)
LAYOUT  ?= $(FINAL_DEF)

# Cell libraries of a corner (SS, TT or FF), macros last
std_libs = $(foreach vt,LVT RVT SLVT,$(OWN_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
             $(foreach group,AO OA SIMPLE,$(OWN_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz) \
             $(OWN_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz)
corner_libs = $(call std_libs,$(1)) $(OWN_LIB_DIR)/fakeram_256x64.lib $(OWN_LIB_DIR)/fakeram_256x128.lib

# $(call verdict,LOG,NAME) prints the check's verdict line, a failure before
# a pass, and sets status. A log without a verdict fails the check.
verdict = line=$$(grep -E "^$(2): FAIL" $(1) | tail -1); \
  [ -n "$$line" ] || line=$$(grep -E "^$(2): PASS" $(1) | tail -1); \
  if [ -z "$$line" ]; then tail -15 $(1); line="$(2): FAIL, no verdict (see $(1))"; fi; \
  echo "$$line"; case "$$line" in *": PASS"*) ;; *) status=1 ;; esac

# $(call expect_fail,LOG,NAME,FIGURE) passes only if the check failed on
# its figure, not for want of a run.
expect_fail = line=$$(grep -E "^$(2): FAIL, $(3)" $(1) | tail -1); \
  if [ -n "$$line" ]; then echo "Expected failure: $$line"; \
  else tail -15 $(1); echo "Bad input not caught: $(2) (see $(1))"; status=1; fi

require_sim = if [ -z "$(SIM_RUN)" ]; then echo "$(1): FAIL, SIM_RUN is not set (tools/tools.mk)"; exit 1; fi

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

CELL_MODELS := $(OWN_DIR)/cells/asap7_cells.v

# The integrated clock gate has no function in Liberty, so read_liberty
# skips it and tb/models supplies it.
$(CELL_MODELS): $(OWN_SCRIPTS)/checks.mk
	@mkdir -p $(dir $@)
	@echo "Cell models from the TT Liberty: $@"
	@yosys -q -l $(dir $@)cells.log \
	  -p "$(foreach lib,$(call std_libs,TT),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.partial"
	@mv $@.partial $@

# $(call scan_run,NETLIST,DIR,PLUSARGS) traces the chains, then shifts them.
define scan_run
mkdir -p $(2); \
for input in $(1) $(SCAN_RECORD); do \
  [ -r $$input ] || { echo "Scan shift: FAIL, missing $$input" | tee $(2)/sim.log; exit 1; }; done; \
$(PYTHON) $(OWN_SCRIPTS)/scan_chains.py expect --netlist $(1) --chains $(SCAN_RECORD) \
  --header $(2)/chains.svh --stubs $(2)/stubs.v --spare-pattern '$(SPARE_NAME_PATTERN)' \
  $(CELL_MODELS) $(OWN_MODELS) > $(2)/trace.log 2>&1; \
trace=$$?; tail -2 $(2)/trace.log; \
[ $$trace -eq 0 ] || echo "Scan shift: FAIL, chains do not trace as $(SCAN_RECORD) records or break the spare name rule" > $(2)/sim.log; \
printf '%s\n' "--timescale 1ns/1ps" "+incdir+$(2)" $(CELL_MODELS) $(2)/stubs.v $(OWN_MODELS) $(1) \
  $(SCAN_CHECKER) $(OWN_SCRIPTS)/scan_shift_tb.sv > $(2)/scan.f; \
[ $$trace -ne 0 ] || : > $(2)/sim.log; \
$(SIM_RUN) -f $(2)/scan.f --top scan_shift_tb $(3) >> $(2)/sim.log 2>&1; true
endef

.PHONY: own-scan
own-scan: $(CELL_MODELS)
	@$(call require_sim,Scan shift)
	@$(call scan_run,$(NETLIST),$(OWN_DIR)/scan)
	@status=0; $(call verdict,$(OWN_DIR)/scan/sim.log,Scan shift); \
	  $(call verdict,$(OWN_DIR)/scan/sim.log,Scan enable); exit $$status

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

# $(call xprop_run,SOURCES,DIR)
define xprop_run
mkdir -p $(2); \
printf '%s\n' "--timescale 1ns/1ps" $(OWN_MODELS) $(1) $(SCAN_CHECKER) $(OWN_SCRIPTS)/reset_xprop_tb.sv > $(2)/xprop.f; \
$(SIM_RUN) -f $(2)/xprop.f --top reset_xprop_tb > $(2)/sim.log 2>&1; true
endef

.PHONY: own-xprop
own-xprop:
	@$(call require_sim,Reset X check)
	@$(call xprop_run,$(RTL_FILES),$(OWN_DIR)/xprop)
	@status=0; $(call verdict,$(OWN_DIR)/xprop/sim.log,Reset X check); exit $$status

# ----------------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------------

VT_LIMIT ?= 32

.PHONY: own-vt
own-vt:
	@mkdir -p $(OWN_DIR)/vt
	@$(PYTHON) $(OWN_SCRIPTS)/vt_share.py --limit $(VT_LIMIT) $(LAYOUT) > $(OWN_DIR)/vt/vt.log 2>&1; \
	  status=$$?; grep -v "^VT share" $(OWN_DIR)/vt/vt.log | head -5; $(call verdict,$(OWN_DIR)/vt/vt.log,VT share); exit $$status

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

CLOCK_SDC           ?= constraints/dowagiac_hdr.func.sdc
CLOCK_SIGNOFF       ?= build/signoff/full
CLOCK_PARASITICS    ?= $(if $(filter $(FINAL_DEF),$(LAYOUT)),$(CLOCK_SIGNOFF)/parasitics)
CLOCK_MAX_INSERTION ?= 350
CLOCK_MAX_SKEW      ?= 80
CLOCK_MAX_FANOUT    ?= 200
CLOCK_SKEW_KINDS    ?= flop sram
CLOCK_CORNERS       := slow:SS typical:TT fast:FF

# The sign-off extraction belongs to the final layout, so another layout is
# estimated unless CLOCK_PARASITICS names its own folder. A corner takes its
# own SPEF where there is one for each corner, and the single file otherwise.
clock_spefs = $(if $(CLOCK_PARASITICS),$(wildcard $(CLOCK_PARASITICS)/*.spef))
corner_spef = $(firstword $(filter %$(1).spef %/$(2).spef %_$(2).spef,$(clock_spefs)) $(clock_spefs))

# $(call clock_run,CORNER,TAG,DIR,LAYOUT,INSERTION,SKEW)
clock_run = CLOCK_SPEF_LAYOUT=$$($(PYTHON) scripts/views/signed_layout.py $(CLOCK_SIGNOFF)/report.json $(4) > /dev/null && echo same || echo other) \
  CLOCK_CORNER=$(1) CLOCK_LIBS="$(call corner_libs,$(2))" CLOCK_LAYOUT=$(4) \
  CLOCK_SDC=$(CLOCK_SDC) CLOCK_SPEF="$(call corner_spef,$(1),$(2))" CLOCK_REPORT=$(3)/latency.$(1).txt \
  CLOCK_MAX_INSERTION=$(5) CLOCK_MAX_SKEW=$(6) CLOCK_MAX_FANOUT=$(CLOCK_MAX_FANOUT) \
  CLOCK_SKEW_KINDS="$(CLOCK_SKEW_KINDS)" PLATFORM_DIR=$(OWN_PLATFORM) \
  $(LAYOUT_SCRIPT) $(OWN_SCRIPTS)/clock_tree.tcl > $(3)/$(1).log 2>&1

.PHONY: own-clock
own-clock:
	@mkdir -p $(OWN_DIR)/clock
	@status=0; \
	$(foreach corner,$(CLOCK_CORNERS), \
	  $(call clock_run,$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner))),$(OWN_DIR)/clock,$(LAYOUT),$(CLOCK_MAX_INSERTION),$(CLOCK_MAX_SKEW)); \
	  sed -n '/^Clock sinks/,/^Clock tree/p' $(OWN_DIR)/clock/$(word 1,$(subst :, ,$(corner))).log | grep -v "^Clock tree"; \
	  $(call verdict,$(OWN_DIR)/clock/$(word 1,$(subst :, ,$(corner))).log,Clock tree $(word 1,$(subst :, ,$(corner))));) \
	exit $$status

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

.PHONY: own-util
own-util:
	@mkdir -p $(OWN_DIR)/util
	@UTIL_LAYOUT=$(LAYOUT) PLATFORM_DIR=$(OWN_PLATFORM) \
	  $(LAYOUT_SCRIPT) $(OWN_SCRIPTS)/utilization.tcl > $(OWN_DIR)/util/util.log 2>&1; \
	  status=$$?; sed -n '/^Area of/,/^Utilization:/p' $(OWN_DIR)/util/util.log | grep -v "^Utilization:"; \
	  $(call verdict,$(OWN_DIR)/util/util.log,Utilization); exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

BAD_DIR := $(OWN_DIR)/bad

# Chain 5 is cut at its middle stage, whose scan input is tied low.
.PHONY: own-bad-scan
own-bad-scan: $(CELL_MODELS)
	@$(call require_sim,Scan shift)
	@mkdir -p $(BAD_DIR)/scan
	@$(PYTHON) $(OWN_SCRIPTS)/scan_chains.py cut --netlist $(NETLIST) --chains $(SCAN_RECORD) \
	  --chain 5 --out $(BAD_DIR)/scan/cut_chain.v
	@$(call scan_run,$(BAD_DIR)/scan/cut_chain.v,$(BAD_DIR)/scan)
	@grep -E "^chain 5: edge" $(BAD_DIR)/scan/sim.log | head -2
	@status=0; $(call expect_fail,$(BAD_DIR)/scan/sim.log,Scan shift,[0-9]+ of [0-9]+ bits wrong); exit $$status

# scan_en rises 2 ns before the first shift edge, inside the 10 ns window.
.PHONY: own-bad-scan-enable
own-bad-scan-enable: $(CELL_MODELS)
	@$(call require_sim,Scan enable)
	@$(call scan_run,$(NETLIST),$(BAD_DIR)/scan_enable,+scan_enable_lead_ns=2)
	@grep -E "^Scan shift: " $(BAD_DIR)/scan_enable/sim.log | tail -1
	@status=0; $(call expect_fail,$(BAD_DIR)/scan_enable/sim.log,Scan enable,scan_en changed [0-9.]+ ns before); exit $$status

# The reset of m_axis_tvalid is removed from a copy of the RTL.
.PHONY: own-bad-xprop
own-bad-xprop:
	@$(call require_sim,Reset X check)
	@rm -rf $(BAD_DIR)/xprop && mkdir -p $(BAD_DIR)/xprop/rtl
	@cp $(RTL_FILES) $(BAD_DIR)/xprop/rtl/
	@sed -i '0,/m_axis_tvalid <= 1.b0;/{//d}' $(BAD_DIR)/xprop/rtl/hdr_merge.sv
	@if cmp -s $(filter %/hdr_merge.sv,$(RTL_FILES)) $(BAD_DIR)/xprop/rtl/hdr_merge.sv; then \
	  echo "Bad input not made: no reset of m_axis_tvalid in $(filter %/hdr_merge.sv,$(RTL_FILES))"; exit 1; fi
	@$(call xprop_run,$(addprefix $(BAD_DIR)/xprop/rtl/,$(notdir $(RTL_FILES))),$(BAD_DIR)/xprop)
	@grep -E "^edge " $(BAD_DIR)/xprop/sim.log | head -2
	@status=0; $(call expect_fail,$(BAD_DIR)/xprop/sim.log,Reset X check,[1-9][0-9]* unknown); exit $$status

# Every RVT cell of a copy of the layout is turned into its SLVT twin.
.PHONY: own-bad-vt
own-bad-vt:
	@mkdir -p $(BAD_DIR)/vt
	@sed -E 's/(_ASAP7_75t_)R([[:space:]])/\1SL\2/g' $(LAYOUT) > $(BAD_DIR)/vt/slvt$(suffix $(LAYOUT))
	@$(PYTHON) $(OWN_SCRIPTS)/vt_share.py --limit $(VT_LIMIT) $(BAD_DIR)/vt/slvt$(suffix $(LAYOUT)) \
	  > $(BAD_DIR)/vt/vt.log 2>&1; status=0; $(call expect_fail,$(BAD_DIR)/vt/vt.log,VT share,SLVT); exit $$status

# The slow corner is held to an insertion limit of 100 ps.
.PHONY: own-bad-clock
own-bad-clock:
	@mkdir -p $(BAD_DIR)/clock
	@$(call clock_run,slow,SS,$(BAD_DIR)/clock,$(LAYOUT),100,$(CLOCK_MAX_SKEW)); \
	  status=0; $(call expect_fail,$(BAD_DIR)/clock/slow.log,Clock tree slow,insertion); exit $$status

# A layout that is not there
.PHONY: own-bad-util
own-bad-util:
	@mkdir -p $(BAD_DIR)/util
	@UTIL_LAYOUT=$(BAD_DIR)/util/missing.def PLATFORM_DIR=$(OWN_PLATFORM) \
	  $(LAYOUT_SCRIPT) $(OWN_SCRIPTS)/utilization.tcl > $(BAD_DIR)/util/util.log 2>&1; \
	  status=0; $(call expect_fail,$(BAD_DIR)/util/util.log,Utilization,cannot read); exit $$status

.PHONY: own-bad
own-bad:
	@status=0; \
	for check in scan scan-enable xprop vt clock util; do \
	  $(OWN_MAKE) own-bad-$$check || status=1; done; \
	exit $$status

# ----------------------------------------------------------------------------
# All checks on the final layout
# ----------------------------------------------------------------------------

.PHONY: own-checks
own-checks:
	@status=0; \
	for check in scan xprop vt clock util bad; do \
	  $(OWN_MAKE) own-$$check NETLIST=$(FINAL_NETLIST) LAYOUT=$(FINAL_DEF) || status=1; done; \
	exit $$status
