# ============================================================================
# Makefile  Build, place and check the Dowagiac-HDR block
# ============================================================================

include tools/tools.mk

DESIGN    := dowagiac_hdr
BUILD     := build/flow
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
STAMP     := scripts/content_stamp.sh

.DEFAULT_GOAL := all

# ----------------------------------------------------------------------------
# Sources and libraries
# ----------------------------------------------------------------------------

RTL_FILES ?= $(shell $(PYTHON) scripts/rtl_files.py)
FUNC_SDC  := constraints/$(DESIGN).func.sdc
SHIFT_SDC := constraints/$(DESIGN).shift.sdc
MODE_SDCS  = func=$(FUNC_SDC) shift=$(SHIFT_SDC)

# Functional period (ps) that every constraint file a stage writes must carry
CLOCK_PERIOD_PS ?= 1000
SIGNOFF_CONFIG  ?= signoff/$(DESIGN).toml

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

# Flops come from the LVT library alone. Logic mixes LVT, RVT and SLVT, and
# the SRAM views go last.
cell_libs = $(foreach group,AO_$(1)_SS_nldm_211120.lib.gz INVBUF_$(1)_SS_nldm_220122.lib.gz \
              OA_$(1)_SS_nldm_211120.lib.gz SIMPLE_$(1)_SS_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(group))
SLOW_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
             $(call cell_libs,LVT) $(call cell_libs,RVT) $(call cell_libs,SLVT) \
             $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib

# Flops without a scan twin and cells that repair reserves stay out.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* ASYNC_DFF* DHL* DLL* SDF*

# Register enables become clock gates where 16 bits or more share one
# (specification 6.1); an empty cell leaves every enable as a multiplexer.
SYNTH_CLOCK_GATE          ?= ICGx1_ASAP7_75t_L
SYNTH_CLOCK_GATE_MIN_BITS ?= 16

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).synth.v

$(SYNTH_DIR)/inputs.stamp: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(FUNC_SDC) $(SYNTH_TOOL_FILES) -- $(RTL_FILES) $(SLOW_LIBS) $(SYNTH_DONT_USE) \
	  gate $(SYNTH_CLOCK_GATE) $(SYNTH_CLOCK_GATE_MIN_BITS)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp
	mkdir -p $(SYNTH_DIR)
	DESIGN_TOP=$(DESIGN) SYNTH_SOURCES="$(RTL_FILES)" SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_CLOCK_GATE="$(SYNTH_CLOCK_GATE)" SYNTH_CLOCK_GATE_MIN_BITS=$(SYNTH_CLOCK_GATE_MIN_BITS) \
	SYNTH_STAGES=$(SYNTH_DIR)/stages SYNTH_NETLIST=$@.partial \
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	mv $@.partial $@
	grep -E "cells|registers|area|slack" $(SYNTH_DIR)/synth.log | head -8

.PHONY: synth
synth: $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Layout flow
# ----------------------------------------------------------------------------

ORFS_WORK    := $(abspath $(BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/base
ORFS_LOGS    := $(ORFS_WORK)/logs/asap7/$(DESIGN)/base
FLOW_CONFIG  := flow/config.mk

# $(call stage_sdc,FILES) fails the stage if a constraint file it wrote
# carries another functional period.
stage_sdc = $(PYTHON) scripts/flow_checks/sdc_period.py --period $(CLOCK_PERIOD_PS) \
  $(foreach file,$(1),$(ORFS_RESULTS)/$(file))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(ORFS_WORK) FLOW_HOME=$(FLOW_HOME) \
         SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(abspath $(FUNC_SDC)) \
         $(LAYOUT_TOOL_ARGS)

# A grade adds the files that its settings load (FLOW_EXTRA_FILES).
FLOW_EXTRA_FILES ?=
FLOORPLAN_FILES  := $(FLOW_CONFIG) flow/outline.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl \
                    $(FLOW_EXTRA_FILES)
PLACE_FILES     := flow/scan_stitch.tcl flow/sync_place.tcl flow/port_place.tcl flow/spare_cells.tcl \
                   flow/scan_enable.tcl
CHECK_FILES     := flow/place_checks.tcl flow/write_views.tcl

# Every stage also writes a DEF and a netlist beside its database.
VIEWS = $(LAYOUT_SCRIPT) flow/write_views.tcl

# Floorplan, macros, taps, power grid and scan swap
$(BUILD)/floorplan/inputs.stamp: $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ $(SYNTH_NETLIST) $(FUNC_SDC) $(FLOORPLAN_FILES) tools/tools.mk

$(ORFS_RESULTS)/2_floorplan.odb: $(BUILD)/floorplan/inputs.stamp $(SYNTH_NETLIST)
	rm -f $(ORFS_RESULTS)/1_* $(ORFS_RESULTS)/2_*
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth do-floorplan
	$(call stage_sdc,1_synth.sdc 2_floorplan.sdc)
	mkdir -p $(BUILD)/floorplan
	VIEW_DB=$@ VIEW_DEF=$(BUILD)/floorplan/$(DESIGN).def VIEW_NETLIST=$(BUILD)/floorplan/$(DESIGN).v \
	  $(VIEWS) > $(BUILD)/floorplan/views.log 2>&1

.PHONY: floorplan
floorplan: $(ORFS_RESULTS)/2_floorplan.odb

# Global placement with the scan chains stitched after it, then repair and
# legalization
PLACE_DIR := $(BUILD)/place
GLOBAL_DB := $(ORFS_RESULTS)/3_3_place_gp.odb
PLACED_DB := $(ORFS_RESULTS)/3_5_place_dp.odb

$(PLACE_DIR)/inputs.stamp: $(ORFS_RESULTS)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(ORFS_RESULTS)/2_floorplan.odb $(PLACE_FILES) $(FLOORPLAN_FILES) tools/tools.mk

$(PLACED_DB): $(PLACE_DIR)/inputs.stamp $(ORFS_RESULTS)/2_floorplan.odb
	rm -f $(ORFS_RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp
	mkdir -p $(PLACE_DIR)
	VIEW_DB=$@ VIEW_DEF=$(PLACE_DIR)/$(DESIGN).def VIEW_NETLIST=$(PLACE_DIR)/$(DESIGN).v \
	  $(VIEWS) > $(PLACE_DIR)/views.log 2>&1

# The globally placed design must be fully constrained in both modes, with
# legal macros and a connected grid, or the stage fails.
$(PLACE_DIR)/checks.pass: $(PLACED_DB) $(CHECK_FILES) $(FUNC_SDC) $(SHIFT_SDC)
	rm -f $@
	for pair in $(MODE_SDCS); do mode=$${pair%%=*}; \
	  CHECK_DB=$(GLOBAL_DB) CHECK_SDC=$${pair#*=} CHECK_MODE=$$mode \
	  CHECK_REPORT=$(PLACE_DIR)/setup.$$mode.txt \
	  CHECK_LIBS="$(SLOW_LIBS)" \
	    $(LAYOUT_SCRIPT) flow/place_checks.tcl > $(PLACE_DIR)/checks.$$mode.log 2>&1; \
	  status=$$?; \
	  if grep -E "$(LAYOUT_UNMATCHED_MESSAGES)" $(PLACE_DIR)/checks.$$mode.log; then \
	    echo "$$mode: a constraint matches nothing"; status=1; fi; \
	  grep "^Check" $(PLACE_DIR)/checks.$$mode.log; \
	  [ $$status -eq 0 ] || { tail -20 $(PLACE_DIR)/checks.$$mode.log; exit 1; }; \
	done
	touch $@

# Slow corner timing, area and the scan enable tree after legalization
$(PLACE_DIR)/summary.txt: $(PLACED_DB) flow/place_summary.tcl $(FUNC_SDC)
	SUMMARY_DB=$(PLACED_DB) SUMMARY_LIBS="$(SLOW_LIBS)" SUMMARY_OUT=$@.partial \
	FUNC_SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_SCRIPT) flow/place_summary.tcl > $(PLACE_DIR)/summary.log 2>&1 || { tail -20 $(PLACE_DIR)/summary.log; exit 1; }
	mv $@.partial $@
	cat $@

.PHONY: place
place: $(PLACED_DB) $(PLACE_DIR)/checks.pass $(PLACE_DIR)/summary.txt

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

LAYOUT_SDC := constraints/$(DESIGN).layout.sdc
CTS_DIR    := $(BUILD)/cts
CTS_DB     := $(ORFS_RESULTS)/4_cts.odb
CTS_FILES  := flow/cts_setup.tcl flow/cts_repair.tcl flow/scan_reorder.tcl $(LAYOUT_SDC) $(FUNC_SDC)

$(CTS_DIR)/inputs.stamp: $(PLACED_DB) FORCE
	@$(STAMP) $@ $(PLACED_DB) $(CTS_FILES) $(FLOW_CONFIG) tools/tools.mk

$(CTS_DB): $(CTS_DIR)/inputs.stamp $(PLACED_DB)
	rm -f $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	$(ORFS) do-3_place do-3_place.sdc do-cts
	$(call stage_sdc,3_place.sdc 4_cts.sdc)
	mkdir -p $(CTS_DIR)
	VIEW_DB=$@ VIEW_DEF=$(CTS_DIR)/$(DESIGN).def VIEW_NETLIST=$(CTS_DIR)/$(DESIGN).v \
	  $(VIEWS) > $(CTS_DIR)/views.log 2>&1

.PHONY: cts
cts: $(CTS_DB)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Global routing is a target of its own, so that a change is judged there
# before detailed routing starts.
ROUTE_DIR := $(BUILD)/route
GRT_DB    := $(ORFS_RESULTS)/5_1_grt.odb
ROUTED_DB := $(ORFS_RESULTS)/5_route.odb

$(ROUTE_DIR)/inputs.stamp: $(CTS_DB) FORCE
	@$(STAMP) $@ $(CTS_DB) $(FLOW_CONFIG) tools/tools.mk

$(GRT_DB): $(ROUTE_DIR)/inputs.stamp $(CTS_DB)
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	$(ORFS) do-5_1_grt
	$(call stage_sdc,5_1_grt.sdc)

# DEF and netlist of the global-route stage, for the count of its repair
GRT_DIR := $(BUILD)/grt

$(GRT_DIR)/$(DESIGN).def: $(GRT_DB)
	mkdir -p $(GRT_DIR)
	VIEW_DB=$(GRT_DB) VIEW_DEF=$@ VIEW_NETLIST=$(GRT_DIR)/$(DESIGN).v \
	  $(VIEWS) > $(GRT_DIR)/views.log 2>&1 || { tail -20 $(GRT_DIR)/views.log; exit 1; }

.PHONY: grt
grt: $(GRT_DB) $(GRT_DIR)/$(DESIGN).def

$(ROUTED_DB): $(GRT_DB)
	rm -f $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route.* $(ORFS_RESULTS)/6_*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stage_sdc,5_route.sdc)
	mkdir -p $(ROUTE_DIR)
	VIEW_DB=$@ VIEW_DEF=$(ROUTE_DIR)/$(DESIGN).def VIEW_NETLIST=$(ROUTE_DIR)/$(DESIGN).v \
	  $(VIEWS) > $(ROUTE_DIR)/views.log 2>&1

.PHONY: route
route: $(ROUTED_DB)

# ----------------------------------------------------------------------------
# Final report, GDS and sign-off views
# ----------------------------------------------------------------------------

FINAL_DIR   := $(BUILD)/final
FINAL_FILES := flow/final_setup.tcl

$(FINAL_DIR)/inputs.stamp: $(ROUTED_DB) FORCE
	@$(STAMP) $@ $(ROUTED_DB) $(FINAL_FILES) $(FLOW_CONFIG) tools/tools.mk

$(FINAL_DIR)/$(DESIGN).gds: $(FINAL_DIR)/inputs.stamp $(ROUTED_DB)
	rm -f $(ORFS_RESULTS)/6_*
	$(ORFS) do-finish do-gds
	$(call stage_sdc,6_1_fill.sdc 6_final.sdc)
	mkdir -p $(FINAL_DIR)
	cp $(ORFS_RESULTS)/6_final.def $(FINAL_DIR)/$(DESIGN).def
	cp $(ORFS_RESULTS)/6_final.v $(FINAL_DIR)/$(DESIGN).v
	cp $(ORFS_RESULTS)/6_final.gds $@

.PHONY: final
final: $(FINAL_DIR)/$(DESIGN).gds

# Extracted timing of each mode at the slow and fast corners, one session
# each, as sign-off reads them
summary_libs = $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
              $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib

$(FINAL_DIR)/timing.txt: $(FINAL_DIR)/$(DESIGN).gds flow/timing_summary.tcl $(FUNC_SDC) $(SHIFT_SDC)
	rm -f $@ $@.partial
	for pair in $(MODE_SDCS); do mode=$${pair%%=*}; for corner in SS FF; do \
	  SUMMARY_DB=$(ORFS_RESULTS)/6_final.odb SUMMARY_SDC=$${pair#*=} \
	  SUMMARY_MODE=$$mode SUMMARY_CORNER=$$corner SUMMARY_OUT=$(FINAL_DIR)/timing.$$mode.$$corner.txt \
	  SUMMARY_LIBS="$$(if [ $$corner = SS ]; then echo '$(call summary_libs,SS)'; else echo '$(call summary_libs,FF)'; fi)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(LAYOUT_SCRIPT) flow/timing_summary.tcl > $(FINAL_DIR)/timing.$$mode.$$corner.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/timing.$$mode.$$corner.log; exit 1; }; \
	  cat $(FINAL_DIR)/timing.$$mode.$$corner.txt >> $@.partial; echo >> $@.partial; \
	done; done
	mv $@.partial $@
	grep -E "^Mode|slack|Insertion|Skew|slew|SLVT" $@

.PHONY: timing
timing: $(FINAL_DIR)/timing.txt

# At most two whole sign-offs run at a time on this machine. SIGNOFF_ARGS takes
# further options, such as --record after a change that moves the figures.
# The 1.0 GHz level and then its ECO 2 level are signed off beside speed
# grade 1100 and then its ECO 2 level, two whole sign-offs at a time. The
# patched sources, which both ECO levels read, are made once before.
SIGNOFF_ARGS ?=

# $(call own_open,MAKE,TARGET) runs an own check. A failure whose target
# is listed in signoff/pending stands open, and a listed target that
# passes fails, since its row must go.
own_open = if $(1) $(2); then \
    if grep -qE "^$(2)[[:space:]]" signoff/pending 2>/dev/null; then \
      echo "Own check $(2): FAIL, it passes but signoff/pending still lists it"; status=1; fi; \
  elif grep -qE "^$(2)[[:space:]]" signoff/pending 2>/dev/null; then \
    echo "Own check $(2): OPEN, listed in signoff/pending"; \
  else status=1; fi;

.PHONY: signoff
signoff:
	@$(MAKE) --no-print-directory eco2-src grade-1100-src
	@mkdir -p build/signoff
	@( $(MAKE) --no-print-directory signoff-1000 > build/signoff/signoff-1000.log 2>&1; \
	   echo $$? > build/signoff/signoff-1000.status ) & \
	( $(MAKE) --no-print-directory grade-1100-signoff > build/signoff/signoff-1100.log 2>&1; \
	   echo $$? > build/signoff/signoff-1100.status ) & \
	wait; status=0; \
	for grade in 1000 1100; do \
	  echo "=== make signoff, grade $$grade (build/signoff/signoff-$$grade.log)"; \
	  cat build/signoff/signoff-$$grade.log; \
	  [ "$$(cat build/signoff/signoff-$$grade.status 2>/dev/null)" = 0 ] || status=1; \
	done; exit $$status

.PHONY: signoff-1000
signoff-1000: final
	@status=0; \
	signoff run signoff/$(DESIGN).toml --only parasitics --out $(VIEWS_EXTRACT) || status=1; \
	$(MAKE) --no-print-directory views GRADE_VIEWS=no VIEWS_SIGNOFF=$(VIEWS_EXTRACT) VIEWS_SIGNED=$(FINAL_DIR)/$(DESIGN).def || status=1; \
	signoff run signoff/$(DESIGN).toml --out build/signoff/full $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory long-run long-run-bad || status=1; \
	$(MAKE) --no-print-directory views-check views-check-driven views-check-sdc views-abutment || status=1; \
	$(MAKE) --no-print-directory views-signed GRADE_VIEWS=no || status=1; \
	$(MAKE) --no-print-directory ir-check slot-checks spare-checks || status=1; \
	$(MAKE) --no-print-directory cell-classes cell-classes-power-bad || status=1; \
	$(call own_open,$(MAKE) --no-print-directory,port-chains) \
	$(MAKE) --no-print-directory port-chains-bad || status=1; \
	$(MAKE) --no-print-directory eco2-signoff || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

TARGETS_SCRIPT := scripts/flow_checks/floorplan_targets.tcl
BAD_SETTINGS   := tests/cases/flow_settings_bad.mk

.PHONY: check
check: $(PLACE_DIR)/checks.pass
	TARGET_DB=$(PLACED_DB) TARGET_SETTINGS=$(FLOW_CONFIG) \
	  $(LAYOUT_SCRIPT) $(TARGETS_SCRIPT) > $(PLACE_DIR)/targets.log 2>&1 || { cat $(PLACE_DIR)/targets.log; exit 1; }
	grep -E "^(Target|Utilization|Chains)" $(PLACE_DIR)/targets.log

# The check must reject settings that break the targets, and a frozen
# outline of another size.
.PHONY: check-bad
check-bad: $(PLACED_DB)
	if TARGET_DB=$(PLACED_DB) TARGET_SETTINGS=$(BAD_SETTINGS) \
	  $(LAYOUT_SCRIPT) $(TARGETS_SCRIPT) > $(PLACE_DIR)/targets_bad.log 2>&1; then \
	  echo "bad settings passed the target check"; exit 1; fi
	grep "FAIL" $(PLACE_DIR)/targets_bad.log
	printf 'include %s\nexport FLOORPLAN_FROZEN_STEP = 180\n' $(abspath $(FLOW_CONFIG)) > $(PLACE_DIR)/outline_bad.mk
	if TARGET_DB=$(PLACED_DB) TARGET_SETTINGS=$(PLACE_DIR)/outline_bad.mk \
	  $(LAYOUT_SCRIPT) $(TARGETS_SCRIPT) > $(PLACE_DIR)/targets_outline_bad.log 2>&1; then \
	  echo "another frozen outline passed the target check"; exit 1; fi
	grep "is not the frozen outline of 180 steps" $(PLACE_DIR)/targets_outline_bad.log

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the resolved folder with its inputs one level down.
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_IGNORED := TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL

# Repair in the layout may swap flops to other thresholds.
EQUIV_LIBS := $(SLOW_LIBS) $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
              $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

# $(call equiv_proof,NETLIST,DIR) proves NETLIST against the RTL in DIR and
# leaves the checker's exit status in status. A step before the checker
# that fails exits with 3, which no bad input may take for a caught fault.
equiv_proof = test -d $(SYNTH_DIR)/stages || { echo "Equivalence: no synthesis stages in $(SYNTH_DIR)"; exit 3; }; \
  rm -rf $(2) && mkdir -p $(2)/in && cp -r $(SYNTH_DIR)/stages $(2)/in/stages && \
  $(REF_EXE) --top $(DESIGN) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
    --findings $(2)/findings.txt -o $(2)/in/reference.v $(RTL_FILES) > $(2)/reference.log 2>&1 && \
  $(PYTHON) scripts/remove_ports.py $(1) $(2)/in/netlist.v scan_out && \
  sed -e "s|@TOP@|$(DESIGN)|g" \
      -e "s|@LIBS@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))|" \
      -e "s|@IGNORED@|$(subst $(eval) ,$(comma) ,$(EQUIV_IGNORED))|" \
      -e "s|@THREADS@|$(TOOL_THREADS)|" \
      $(EQUIV_JOB_TEMPLATE) > $(2)/job.yaml || exit 3; \
  cd $(2) || exit 3; $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; cd - > /dev/null; tail -5 $(2)/run.log

.PHONY: equiv
equiv: $(PLACED_DB) $(SYNTH_NETLIST) $(EQUIV_TOOL_FILES)
	@$(call equiv_proof,$(PLACE_DIR)/$(DESIGN).v,$(EQUIV_DIR)); exit $$status

comma := ,

# ----------------------------------------------------------------------------
# Early sign-off and CI
# ----------------------------------------------------------------------------

.PHONY: early
early: $(PLACED_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/$(DESIGN).def

# Lint, sources, bench and the RTL proof first, then for each level the flow
# through placement with its checks and the proof of the placed netlist (at
# 1.0 GHz also ECO 2's patched bench and its generator on the placed layout), and
# last the two levels' early sign-off side by side. The proof and its bad
# inputs also run side by side; each is one Yosys process.
.PHONY: ci
ci:
	$(MAKE) --no-print-directory lint lint-bad
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) --no-print-directory bench-faults bench-bad
	$(MAKE) --no-print-directory -j2 --output-sync=target rtl-proof rtl-proof-bad
	$(MAKE) --no-print-directory grade-1100-src
	signoff run $(GRADE_1100_CONFIG) --only lock,design --out build/signoff/ci_1100
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check check-bad spare-targets-bad cell-classes-bad
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory eco2-src eco2-bench eco2-bench-faults
	$(MAKE) --no-print-directory eco2-synth eco2-map-placed eco2-map-bad
	$(MAKE) --no-print-directory grade-1100-place grade-1100-sdc-bad
	$(MAKE) --no-print-directory grade-1100-check grade-1100-check-bad grade-1100-spare-targets-bad
	$(MAKE) --no-print-directory grade-1100-equiv
	$(MAKE) --no-print-directory -j2 --output-sync=target early grade-1100-early

FORCE:

.PHONY: all
all: place check

# RTL lint and the proof against release 1.1
include scripts/rtl_checks/rtl_checks.mk

# Own sign-off scripts
include scripts/signoff_checks/checks.mk
include scripts/signoff_checks/spares.mk
include scripts/signoff_checks/mask_list.mk

# Long back-to-back frame run, outside CI
include tb/long_run.mk

# Bench faults, bad corner counts and the extra mutant draws
include tb/bench.mk

# Worst paths of the signed-off layout by class, for the run records
include scripts/reports/reports.mk
include scripts/reports/classes.mk
include scripts/reports/hold.mk

# ----------------------------------------------------------------------------
# Layout pictures for the documents
# ----------------------------------------------------------------------------

# Run whose layout the pictures show, named in their titles
PICTURE_RUN_ID ?= 045
PICTURE_DIR    := build/pictures
PICTURE_LEFS   := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# The layout tool draws no picture, so OpenROAD renders the routed DEF
# offscreen, and KLayout draws the placement by unit and the congestion map.
PICTURE_RUN = QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_RESOLUTION=0.3 \
              openroad -no_init -exit flow/picture.tcl

# A grade draws its own layout under its own name and title.
PICTURE_TITLE  ?= Dowagiac-HDR
PICTURE_SUFFIX ?=

.PHONY: pictures pictures-layout
pictures: congestion pictures-layout

pictures-layout:
	mkdir -p $(PICTURE_DIR)
	$(PYTHON) scripts/pictures/placed_units.py --def $(FINAL_DIR)/$(DESIGN).def \
	  $(foreach lef,$(PICTURE_LEFS),--lef $(lef)) --spare-pattern '$(SPARE_NAME_PATTERN)' \
	  --out doc/images/placed$(PICTURE_SUFFIX).png \
	  --title "$(PICTURE_TITLE), run $(PICTURE_RUN_ID): routed placement, standard cells by unit" \
	  > $(PICTURE_DIR)/placed$(PICTURE_SUFFIX).log 2>&1 || { cat $(PICTURE_DIR)/placed$(PICTURE_SUFFIX).log; exit 1; }
	cat $(PICTURE_DIR)/placed$(PICTURE_SUFFIX).log
	PICTURE_DEF=$(FINAL_DIR)/$(DESIGN).def PICTURE_FILE=doc/images/routed$(PICTURE_SUFFIX).png \
	  $(PICTURE_RUN) > $(PICTURE_DIR)/routed$(PICTURE_SUFFIX).log 2>&1 || { tail -20 $(PICTURE_DIR)/routed$(PICTURE_SUFFIX).log; exit 1; }

# Usage and capacity of every gcell as global routing left them
.PHONY: congestion
congestion:
	mkdir -p $(PICTURE_DIR)
	CONGESTION_DB=$(GRT_DB) CONGESTION_FILE=$(PICTURE_DIR)/congestion.txt \
	  $(LAYOUT_SCRIPT) scripts/pictures/congestion_dump.tcl > $(PICTURE_DIR)/congestion_dump.log 2>&1 \
	  || { tail -20 $(PICTURE_DIR)/congestion_dump.log; exit 1; }
	$(PYTHON) scripts/pictures/congestion_map.py --grid $(PICTURE_DIR)/congestion.txt \
	  --out runs/$(PICTURE_RUN_ID)-congestion.png \
	  --title "Dowagiac-HDR, run $(PICTURE_RUN_ID): global-route usage per gcell" \
	  > $(PICTURE_DIR)/congestion.log 2>&1 || { cat $(PICTURE_DIR)/congestion.log; exit 1; }
	cat $(PICTURE_DIR)/congestion.log

# Pictures of the ECO 2 layouts with the spares they took
include scripts/pictures/eco2_pictures.mk

# Hand-off views
include flow/views.mk

# Same slot and supply share as release 1.0
include flow/slot.mk

# Speed grade 1100 from the same sources
include flow/grade_1100.mk

# Scripted ECO stage for a later change of the RTL
include eco/eco.mk

# ECO 2, metal-only on both grades
include eco/eco2/src.mk
include eco/eco2/eco2.mk
