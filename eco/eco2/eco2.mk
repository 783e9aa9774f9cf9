# ============================================================================
# eco2.mk  ECO 2 as a metal-only change of one level
# ============================================================================

# Included from the Makefile after eco/eco.mk. Every rule works on the
# level of the current make (BUILD, ORFS_RESULTS, FINAL_DIR), so the speed
# grade runs the same rules in its sub-make with ECO2_GRADE=1100.

ECO2_GRADE   ?= 1000
ECO2_DIR     := $(BUILD)/eco2
ECO2_START   := $(ECO2_DIR)/start
ECO2_LAYOUT  := $(ECO2_DIR)/layout
ECO2_FINAL   := $(ECO2_DIR)/final
ECO2_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/eco2
ECO2_LOGS    := $(ORFS_WORK)/logs/asap7/$(DESIGN)/eco2
ECO2_ORFS     = $(ORFS) FLOW_VARIANT=eco2

ECO2_DESCRIPTION := eco/eco2/blend_occluded.eco
ECO2_EDITS       := eco/eco2/edits_$(ECO2_GRADE).txt
ECO2_SPARES      := eco/eco2/spares_$(ECO2_GRADE).txt
ECO2_MAP         := eco/eco2/spare_map.py

# Synthesized netlist of the patched RTL for this level's clock
ECO2_SYNTH_BUILD ?= build/eco2
ECO2_SYNTH       := $(ECO2_SYNTH_BUILD)/synth/$(DESIGN).synth.v

ECO2_START_FILES := $(foreach file,6_final.odb 6_final.def 6_final.sdc 6_1_fill.sdc scan_chains.txt,$(ECO2_START)/$(file))

# ----------------------------------------------------------------------------
# Start layout
# ----------------------------------------------------------------------------

# The signed-off results are copied and only read from the copy, so a later
# build cannot change the start under the ECO.
$(ECO2_START)/source.stamp: FORCE
	@mkdir -p $(ECO2_START)
	@$(STAMP) $@ $(foreach file,$(notdir $(ECO2_START_FILES)),$(ORFS_RESULTS)/$(file))

$(ECO2_START_FILES) &: $(ECO2_START)/source.stamp
	cp $(foreach file,$(notdir $(ECO2_START_FILES)),$(ORFS_RESULTS)/$(file)) $(ECO2_START)/

.PHONY: eco2-start
eco2-start: $(ECO2_START_FILES)

# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------

# The generator maps the description onto the start layout. Its edit list
# and spare report are committed; the chain record stays in the build.
ECO2_MAPPED := $(ECO2_DIR)/map/edits.txt $(ECO2_DIR)/map/spares.txt $(ECO2_DIR)/map/scan_chains.txt

$(ECO2_DIR)/map/inputs.stamp: $(ECO2_START_FILES) FORCE
	@$(MAKE) --no-print-directory eco2-synth > $(ECO2_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO2_DIR)/synth.log; echo "ECO 2: synthesis of the patched RTL failed"; exit 1; }
	@mkdir -p $(ECO2_DIR)/map
	@$(STAMP) $@ $(ECO2_DESCRIPTION) $(ECO2_MAP) $(ECO2_START)/6_final.def $(ECO2_START)/scan_chains.txt \
	  $(ECO2_SYNTH) -- $(ECO2_GRADE)

$(ECO2_MAPPED) &: $(ECO2_DIR)/map/inputs.stamp
	$(PYTHON) $(ECO2_MAP) --description $(ECO2_DESCRIPTION) --def $(ECO2_START)/6_final.def \
	  --chains $(ECO2_START)/scan_chains.txt --synth $(ECO2_SYNTH) --prefix eco2 \
	  --spare-pattern '$(SPARE_NAME_PATTERN)' --label "grade $(ECO2_GRADE)" \
	  --out $(ECO2_DIR)/map/edits.txt --chains-out $(ECO2_DIR)/map/scan_chains.txt \
	  --report $(ECO2_DIR)/map/spares.txt

# The committed lists must be what the generator writes now.
.PHONY: eco2-edits eco2-edits-update
eco2-edits: $(ECO2_MAPPED)
	@status=0; for pair in $(ECO2_EDITS):edits.txt $(ECO2_SPARES):spares.txt; do \
	  if cmp -s $${pair%%:*} $(ECO2_DIR)/map/$${pair#*:}; then echo "ECO 2 edit list: $${pair%%:*} is current"; \
	  else echo "ECO 2 edit list: FAIL, $${pair%%:*} differs from the generator's $(ECO2_DIR)/map/$${pair#*:}"; status=1; fi; \
	done; exit $$status

eco2-edits-update: $(ECO2_MAPPED)
	cp $(ECO2_DIR)/map/edits.txt $(ECO2_EDITS)
	cp $(ECO2_DIR)/map/spares.txt $(ECO2_SPARES)

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------

$(ECO2_LAYOUT)/inputs.stamp: $(ECO2_START_FILES) $(ECO2_MAPPED) FORCE
	@mkdir -p $(ECO2_LAYOUT)
	@$(STAMP) $@ $(ECO2_EDITS) $(ECO2_DIR)/map/scan_chains.txt eco/metal.tcl $(ECO2_START)/6_final.odb \
	  $(FLOW_CONFIG) tools/tools.mk

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_LAYOUT)/inputs.stamp
	$(MAKE) --no-print-directory eco2-edits
	rm -rf $(ECO2_RESULTS) && mkdir -p $(ECO2_RESULTS)
	cp $(ECO2_START)/6_1_fill.sdc $(ECO2_START)/6_final.sdc $(ECO2_RESULTS)/
	cp $(ECO2_DIR)/map/scan_chains.txt $(ECO2_RESULTS)/scan_chains.txt
	METAL_START_DB=$(abspath $(ECO2_START)/6_final.odb) METAL_EDITS=$(abspath $(ECO2_EDITS)) \
	  $(ECO2_ORFS) run RUN_SCRIPT=$(abspath eco/metal.tcl) RUN_LOG_NAME_STEM=metal > $(ECO2_LAYOUT)/metal.log 2>&1 \
	  || { tail -30 $(ECO2_LAYOUT)/metal.log; exit 1; }
	grep -E "^ECO metal" $(ECO2_LAYOUT)/metal.log | grep -v "take:"

.PHONY: eco2-stage
eco2-stage: $(ECO2_RESULTS)/6_1_fill.odb

# ----------------------------------------------------------------------------
# Final report and GDS
# ----------------------------------------------------------------------------

$(ECO2_DIR)/final.stamp: $(ECO2_RESULTS)/6_1_fill.odb
	rm -f $(ECO2_RESULTS)/6_final.* $(ECO2_RESULTS)/6_1_merged.gds
	cp $(ECO2_START)/6_final.sdc $(ECO2_RESULTS)/6_final.sdc
	$(ECO2_ORFS) do-6_report do-gds > $(ECO2_LAYOUT)/final.log 2>&1 \
	  || { tail -30 $(ECO2_LAYOUT)/final.log; exit 1; }
	$(PYTHON) scripts/flow_checks/sdc_period.py --period $(CLOCK_PERIOD_PS) $(ECO2_RESULTS)/6_final.sdc
	mkdir -p $(ECO2_FINAL)
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_FINAL)/$(DESIGN).def
	cp $(ECO2_RESULTS)/6_final.v $(ECO2_FINAL)/$(DESIGN).v
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_FINAL)/$(DESIGN).gds
	touch $@

.PHONY: eco2-final
eco2-final: $(ECO2_DIR)/final.stamp
	@$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  print("ECO 2 final report: setup %.2f ps, hold %.2f ps" % (report["finish__timing__setup__ws"], \
	  report["finish__timing__hold__ws"]))' $(ECO2_LOGS)/6_report.json

# ----------------------------------------------------------------------------
# Patched sources and their synthesis
# ----------------------------------------------------------------------------

# The grade's sub-make points ECO2_SYNTH_BUILD at build/eco2_1100, whose
# design.json carries the grade's period and constraints.
ECO2_DESIGN = $(ECO2_SYNTH_BUILD)/design.json
ECO2_RTL    = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO2_DESIGN)'))['files']))")

.PHONY: eco2-synth
eco2-synth: eco2-src
	$(MAKE) --no-print-directory BUILD=$(ECO2_SYNTH_BUILD) RTL_FILES="$(ECO2_RTL)" synth

# ----------------------------------------------------------------------------
# Sign-off and own checks of the ECO layout
# ----------------------------------------------------------------------------

ECO2_CONFIG  ?= signoff/$(DESIGN)_eco2.toml
ECO2_SIGNOFF ?= build/signoff/eco2
ECO2_EXTRACT ?= build/signoff/eco2_extract
ECO2_BENCH_F  = $(ECO2_BENCH_LIST)
ECO2_SRC     := build/eco2/src

# Release 2.1's targets run again with the ECO's files. Overrides on the
# command line reach every sub-make.
ECO2_OVERRIDES = FINAL_DIR=$(ECO2_FINAL) FINAL_NETLIST=$(ECO2_FINAL)/$(DESIGN).v FINAL_DEF=$(ECO2_FINAL)/$(DESIGN).def \
  SCAN_RECORD=$(ECO2_RESULTS)/scan_chains.txt RTL_FILES="$(ECO2_RTL)" OWN_DIR=$(ECO2_DIR)/own_checks \
  CLOCK_SIGNOFF=$(ECO2_SIGNOFF) GRADE_VIEWS=no SIGNOFF_CONFIG=$(ECO2_CONFIG) \
  VIEWS_DIR=$(ECO2_DIR)/views VIEWS_DB=$(ECO2_RESULTS)/6_final.odb \
  VIEWS_SIGNOFF=$(ECO2_SIGNOFF) VIEWS_EXTRACT=$(ECO2_EXTRACT) \
  LONG_DIR=$(ECO2_DIR)/long LONG_BENCH=$(ECO2_BENCH_F) \
  LONG_GENERATOR=$(ECO2_SRC)/model/make_long_case.py LONG_MODEL=$(ECO2_SRC)/model/hdr_model.py \
  PATHS_DIR=$(ECO2_DIR)/paths PATHS_SIGNOFF=$(ECO2_SIGNOFF) SPARE_TAKEN=$(ECO2_SPARES) \
  SPARE_START=$(ECO2_START)/6_final.def CLASSES_BUILT=

ECO2_MAKE = $(MAKE) --no-print-directory $(ECO2_OVERRIDES)


.PHONY: eco2-own-checks eco2-long-run eco2-views eco2-views-checks eco2-views-update
eco2-own-checks: eco2-src
	$(ECO2_MAKE) own-checks

eco2-long-run: $(ECO2_BENCH_F)
	$(ECO2_MAKE) long-run long-run-bad

# Views come from the extraction run, as in eco2-signoff.
ECO2_VIEWS_FROM = VIEWS_SIGNOFF=$(ECO2_EXTRACT) VIEWS_SIGNED=$(ECO2_FINAL)/$(DESIGN).def

eco2-views: eco2-src
	$(ECO2_MAKE) views $(ECO2_VIEWS_FROM)

eco2-views-checks: eco2-src
	$(ECO2_MAKE) views-check views-check-driven views-check-sdc views-abutment views-signed

# The views of each ECO level are committed beside its base's.
ECO2_VIEWS_COMMITTED ?= views/eco2

eco2-views-update: eco2-src
	$(ECO2_MAKE) views-update VIEWS_COMMITTED_DIR=$(ECO2_VIEWS_COMMITTED) $(ECO2_VIEWS_FROM)

# Own checks that follow the views in eco2-signoff, for a rerun after it
.PHONY: eco2-rest
eco2-rest:
	@status=0; \
	$(ECO2_MAKE) ir-check slot-checks spare-checks || status=1; \
	$(ECO2_MAKE) cell-classes cell-classes-power-bad || status=1; \
	$(call own_open,$(ECO2_MAKE),port-chains) \
	$(ECO2_MAKE) port-chains-bad || status=1; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	exit $$status

# The base's order: extraction, views, the whole sign-off, then the own
# checks and the view checks against its report, and last the checks that
# only a metal-only change has.
.PHONY: eco2-signoff
eco2-signoff: eco2-final $(ECO2_BENCH_F)
	@status=0; \
	signoff run $(ECO2_CONFIG) --only parasitics --out $(ECO2_EXTRACT) || status=1; \
	$(ECO2_MAKE) views $(ECO2_VIEWS_FROM) || status=1; \
	signoff run $(ECO2_CONFIG) --out $(ECO2_SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	$(ECO2_MAKE) own-checks || status=1; \
	$(ECO2_MAKE) long-run long-run-bad || status=1; \
	$(ECO2_MAKE) views-check views-check-driven views-check-sdc views-abutment || status=1; \
	$(ECO2_MAKE) views-signed || status=1; \
	$(MAKE) --no-print-directory eco2-rest || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Checks of a metal-only change
# ----------------------------------------------------------------------------

ECO2_CHECK_DIR := $(ECO2_DIR)/checks

# $(call eco2_same,NAME,RELEASE_FILE,ECO_FILE,LOG)
eco2_same = mkdir -p $(dir $(4)); \
  if [ ! -r $(2) ] || [ ! -r $(3) ]; then echo "ECO 2 $(1): FAIL, missing $(2) or $(3)" > $(4); \
  elif result=$$(cmp $(2) $(3) 2>&1); then echo "ECO 2 $(1): PASS, $(3) is byte-identical to $(2)" > $(4); \
  else echo "ECO 2 $(1): FAIL, $$result" > $(4); fi

.PHONY: eco2-checks eco2-checks-bad
# The pin order files differ in their first comment line, which names the
# DEF they were written from, so comment lines are left out.
$(ECO2_CHECK_DIR)/pin_order.%.txt: FORCE
	@mkdir -p $(dir $@)
	@grep -v '^#' $(if $(filter base,$*),$(VIEWS_DIR),$(ECO2_DIR)/views)/$(DESIGN).pin_order.txt > $@ || true

eco2-checks: $(ECO2_CHECK_DIR)/pin_order.base.txt $(ECO2_CHECK_DIR)/pin_order.eco.txt
	@$(call eco2_same,LEF,$(VIEWS_DIR)/$(DESIGN).lef,$(ECO2_DIR)/views/$(DESIGN).lef,$(ECO2_CHECK_DIR)/lef.log)
	@if [ ! -s $(ECO2_CHECK_DIR)/pin_order.base.txt ]; then echo "ECO 2 pin order: FAIL, no pins in $(VIEWS_DIR)" > $(ECO2_CHECK_DIR)/pin_order.log; \
	else $(call eco2_same,pin order,$(ECO2_CHECK_DIR)/pin_order.base.txt,$(ECO2_CHECK_DIR)/pin_order.eco.txt,$(ECO2_CHECK_DIR)/pin_order.log); fi
	@status=0; \
	$(call verdict,$(ECO2_CHECK_DIR)/lef.log,ECO 2 LEF); \
	$(call verdict,$(ECO2_CHECK_DIR)/pin_order.log,ECO 2 pin order); \
	$(MAKE) --no-print-directory eco2-edits || status=1; \
	$(MAKE) --no-print-directory eco2-mask-list eco2-mask-list-bad || status=1; \
	$(MAKE) --no-print-directory eco2-stage-bad eco2-map-bad || status=1; \
	$(MAKE) --no-print-directory eco2-checks-bad || status=1; \
	exit $$status

# The mask list: the ECO's GDS against the base level's, layer by layer.
# The bad copies of the base GDS (a poly square, a removed OA332, an
# unknown layer, a missing file) must each fail it.
.PHONY: eco2-mask-list eco2-mask-list-bad
eco2-mask-list:
	@$(MAKE) --no-print-directory mask-list MASK_START=$(FINAL_DIR)/$(DESIGN).gds \
	  MASK_ECO=$(ECO2_FINAL)/$(DESIGN).gds MASK_OUT=$(ECO2_CHECK_DIR)/mask

eco2-mask-list-bad:
	@$(MAKE) --no-print-directory mask-list-bad MASK_START=$(FINAL_DIR)/$(DESIGN).gds \
	  MASK_WORK=$(ECO2_CHECK_DIR)/mask_bad

# A copy of the ECO's abstract with one pin moved by a grid step, and its
# pin order with two pins swapped, must fail.
eco2-checks-bad: $(ECO2_CHECK_DIR)/pin_order.eco.txt
	@mkdir -p $(ECO2_CHECK_DIR)/bad
	@awk '/^ *RECT/ && !done { $$2 = $$2 + 0.001; done = 1 } { print }' $(ECO2_DIR)/views/$(DESIGN).lef \
	  > $(ECO2_CHECK_DIR)/bad/$(DESIGN).lef
	@$(call eco2_same,LEF,$(VIEWS_DIR)/$(DESIGN).lef,$(ECO2_CHECK_DIR)/bad/$(DESIGN).lef,$(ECO2_CHECK_DIR)/bad/lef.log)
	@awk 'NR == 4 { held = $$0; next } NR == 5 { print; print held; next } { print }' \
	  $(ECO2_CHECK_DIR)/pin_order.eco.txt > $(ECO2_CHECK_DIR)/bad/pin_order.txt
	@$(call eco2_same,pin order,$(ECO2_CHECK_DIR)/pin_order.base.txt,$(ECO2_CHECK_DIR)/bad/pin_order.txt,$(ECO2_CHECK_DIR)/bad/pin_order.log)
	@status=0; $(call expect_fail,$(ECO2_CHECK_DIR)/bad/lef.log,ECO 2 LEF,); \
	$(call expect_fail,$(ECO2_CHECK_DIR)/bad/pin_order.log,ECO 2 pin order,); exit $$status

# ----------------------------------------------------------------------------
# Bad edit lists
# ----------------------------------------------------------------------------

# Each list must stop the stage with its message before any routing. The
# names come from the taps at the top of ECO 2's list, and the lists run
# in a work folder of their own, so the ECO's variant stays as it is.
ECO2_BAD_DIR  := $(ECO2_DIR)/bad
ECO2_BAD_ORFS  = $(ORFS) WORK_HOME=$(abspath $(ECO2_BAD_DIR)/orfs) FLOW_VARIANT=eco2_bad
ECO2_BAD_LISTS := take_functional:ECO-0017 driver_left:ECO-0022 driven_output:ECO-0021

# Clock gate of the header flag's enable, head_data[49]'s register and the
# net of its QN, from the list's taps
eco2_tap = $$(sed -n 's/^\#   $(1): .*$(2) \([^ ,]*\).*/\1/p' $(ECO2_EDITS) | head -1)

$(ECO2_BAD_DIR)/lists.stamp: SHELL := /bin/bash
$(ECO2_BAD_DIR)/lists.stamp: $(ECO2_EDITS)
	@mkdir -p $(ECO2_BAD_DIR)
	@gate=$(call eco2_tap,en_header,pin ENA of); register=$(call eco2_tap,bit49,output of); \
	net=$(call eco2_tap,bit49,net); spare=$$(grep -m1 -o 'spare_c[0-9]*_inv_[0-9]' $(ECO2_START)/6_final.def \
	  | grep -v -F -f <(grep -o 'spare_c[0-9]*_inv_[0-9]' $(ECO2_EDITS)) | head -1); \
	[ -n "$$gate" ] && [ -n "$$register" ] && [ -n "$$net" ] && [ -n "$$spare" ] \
	  || { echo "Bad input not made: taps missing in $(ECO2_EDITS)"; exit 1; }; \
	printf 'take %s eco2_bad_gate\n' "$$gate" > $(ECO2_BAD_DIR)/take_functional.txt; \
	printf 'net eco2_bad_n0\nconnect %s/QN eco2_bad_n0\n' "$$(echo $$register | sed 's/\[/\\[/g; s/\]/\\]/g')" \
	  > $(ECO2_BAD_DIR)/driver_left.txt; \
	printf 'take %s eco2_bad_inv\nconnect eco2_bad_inv/Y %s\n' "$$spare" "$$net" > $(ECO2_BAD_DIR)/driven_output.txt
	@touch $@

# $(call eco2_bad_case,CASE,MESSAGE)
eco2_bad_case = if METAL_START_DB=$(abspath $(ECO2_START)/6_final.odb) METAL_EDITS=$(abspath $(ECO2_BAD_DIR)/$(1).txt) \
    $(ECO2_BAD_ORFS) run RUN_SCRIPT=$(abspath eco/metal.tcl) RUN_LOG_NAME_STEM=metal > $(ECO2_BAD_DIR)/$(1).log 2>&1; then \
    echo "Metal stage: bad edit list $(1) passed"; status=1; fi; \
  line=$$(grep -m1 -F "[ERROR $(2)]" $(ECO2_BAD_DIR)/$(1).log); \
  if [ -n "$$line" ]; then echo "Expected failure: $$line"; \
  else tail -15 $(ECO2_BAD_DIR)/$(1).log; echo "Bad input not caught: $(1) (see $(ECO2_BAD_DIR)/$(1).log)"; status=1; fi;

.PHONY: eco2-stage-bad
eco2-stage-bad: SHELL := /bin/bash
eco2-stage-bad: $(ECO2_START_FILES) $(ECO2_BAD_DIR)/lists.stamp
	@status=0; \
	$(foreach entry,$(ECO2_BAD_LISTS),$(call eco2_bad_case,$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))))) \
	exit $$status

# ----------------------------------------------------------------------------
# Generator on a placed layout, and its stop on a missing tap
# ----------------------------------------------------------------------------

# CI has no routed layout, so the generator maps the description onto the
# placed one, whose spares and chains are already there. The bad copy asks
# for the enable of u_demux.hunting, whose hold mux synthesis merged into
# logic, and the generator must stop on it.
ECO2_MAP_DEF    ?= $(PLACE_DIR)/$(DESIGN).def
ECO2_MAP_CHAINS ?= $(ORFS_RESULTS)/scan_chains.txt
ECO2_MAP_DIR    := $(ECO2_DIR)/map_check

# $(call eco2_map,DESCRIPTION,OUT)
eco2_map = $(PYTHON) $(ECO2_MAP) --description $(1) --def $(ECO2_MAP_DEF) --chains $(ECO2_MAP_CHAINS) \
  --synth $(ECO2_SYNTH) --prefix eco2 --spare-pattern '$(SPARE_NAME_PATTERN)' --label "placed, grade $(ECO2_GRADE)" \
  --out $(2)/edits.txt --chains-out $(2)/scan_chains.txt --report $(2)/spares.txt > $(2)/map.log 2>&1

.PHONY: eco2-map-placed eco2-map-bad
eco2-map-placed:
	@mkdir -p $(ECO2_MAP_DIR)/good
	@if $(call eco2_map,$(ECO2_DESCRIPTION),$(ECO2_MAP_DIR)/good); then head -1 $(ECO2_MAP_DIR)/good/map.log; \
	else cat $(ECO2_MAP_DIR)/good/map.log; echo "ECO 2 generator: FAIL on the placed layout"; exit 1; fi

eco2-map-bad:
	@mkdir -p $(ECO2_MAP_DIR)/bad
	@sed 's/^\(signal en_header *enable \)u_demux\.header_long$$/\1u_demux.hunting/' $(ECO2_DESCRIPTION) \
	  > $(ECO2_MAP_DIR)/bad/description.eco
	@if cmp -s $(ECO2_DESCRIPTION) $(ECO2_MAP_DIR)/bad/description.eco; then echo "Bad input not made: no en_header tap"; exit 1; fi
	@if $(call eco2_map,$(ECO2_MAP_DIR)/bad/description.eco,$(ECO2_MAP_DIR)/bad); then \
	  cat $(ECO2_MAP_DIR)/bad/map.log; echo "Bad input not caught: the generator mapped a tap without a clock gate"; exit 1; fi
	@line=$$(grep -m1 "^Spare map: STOP, .*u_demux.hunting.*no clock gate enable" $(ECO2_MAP_DIR)/bad/map.log); \
	if [ -n "$$line" ]; then echo "Expected failure: $$line"; \
	else cat $(ECO2_MAP_DIR)/bad/map.log; echo "Bad input not caught: the generator failed for another reason"; exit 1; fi
