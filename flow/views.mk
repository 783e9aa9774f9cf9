# ============================================================================
# views.mk  Hand-off views of the routed block and their checks
# ============================================================================

# Included from the Makefile after the layout flow, whose names it uses.

TCLSH ?= tclsh

VIEWS_DIR     := build/views
VIEWS_THREADS ?= 4
VIEWS_CORNERS := SS TT FF
VIEWS_LIMIT   ?= 10

VIEWS_DB    = $(ORFS_RESULTS)/6_final.odb
VIEWS_MODEL = $(VIEWS_DIR)/$(DESIGN)_$(1).lib
VIEWS_SDC  := $(VIEWS_DIR)/$(DESIGN).func.model.sdc

$(VIEWS_DIR)/%: TOOL_THREADS = $(VIEWS_THREADS)
views views-check views-check-bad views-check-driven: TOOL_THREADS = $(VIEWS_THREADS)

# ----------------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------------

# The views are built from the layout whose digests VIEWS_SIGNOFF recorded,
# with the parasitics that sign-off extracted into VIEWS_EXTRACT. make
# signoff builds them ahead of its full run against the extraction alone,
# which reads the DEF and not the GDS, and holds both files to the full
# run's report afterwards (views-signed).
VIEWS_SIGNOFF ?= build/signoff/full
VIEWS_EXTRACT ?= build/signoff/extract
VIEWS_SIGNED  ?= $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).gds

# $(call layout_check,SIGNOFF_DIR,PATH[=FILE]...)
layout_check = $(PYTHON) scripts/views/signed_layout.py $(1)/report.json $(2)

# Sign-off extracts every corner with the kit's one set of rules, so
# SS.spef, TT.spef and FF.spef are the same file. One copy is delivered and
# read at every corner, and the build stops if the three ever differ.
VIEWS_PARASITICS = $(VIEWS_EXTRACT)/parasitics
VIEWS_SPEF      := $(VIEWS_DIR)/$(DESIGN).spef

# The layout's files are not named as prerequisites, because make would
# then rebuild the layout from any newer placement. A stamp of their
# content stands in for them, renewed only after the digests agree.
VIEWS_INPUTS  = $(VIEWS_DB) $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).gds \
                $(VIEWS_PARASITICS)/SS.spef
VIEWS_LAYOUT := $(VIEWS_DIR)/layout.stamp

$(VIEWS_LAYOUT): FORCE
	@mkdir -p $(VIEWS_DIR)
	@$(call layout_check,$(VIEWS_SIGNOFF),$(VIEWS_SIGNED)) > $(VIEWS_DIR)/layout.log 2>&1 \
	  || { cat $(VIEWS_DIR)/layout.log; echo "Views refused: the layout is not the one $(VIEWS_SIGNOFF) signed off"; exit 1; }
	@$(call layout_check,$(VIEWS_EXTRACT),$(FINAL_DIR)/$(DESIGN).def) >> $(VIEWS_DIR)/layout.log 2>&1 \
	  || { tail -1 $(VIEWS_DIR)/layout.log; echo "Views refused: $(VIEWS_EXTRACT) holds no extraction of this layout"; exit 1; }
	@for corner in TT FF; do \
	  cmp -s $(VIEWS_PARASITICS)/SS.spef $(VIEWS_PARASITICS)/$$corner.spef \
	    || { echo "Views refused: $(VIEWS_PARASITICS)/SS.spef and $$corner.spef differ"; exit 1; }; \
	done
	@grep "PASS" $(VIEWS_DIR)/layout.log
	@$(STAMP) $@ $(VIEWS_INPUTS)

# ----------------------------------------------------------------------------
# Copies of the layout and parasitics
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/$(DESIGN).v: $(VIEWS_LAYOUT)
	cp $(FINAL_DIR)/$(DESIGN).v $@

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_LAYOUT)
	cp $(FINAL_DIR)/$(DESIGN).gds $@.partial
	mv $@.partial $@

$(VIEWS_SPEF): $(VIEWS_LAYOUT)
	cp $(VIEWS_PARASITICS)/SS.spef $@.partial
	mv $@.partial $@

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The driving cell of the clock port would enter every arc of the models
# (25 ps), so the models are written without any driving cell.
$(VIEWS_SDC): $(FUNC_SDC)
	mkdir -p $(VIEWS_DIR)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@.partial
	@if grep -q set_driving_cell $@.partial || cmp -s $< $@.partial; then \
	  echo "$<: driving cells not removed"; rm -f $@.partial; exit 1; fi
	mv $@.partial $@

# The layout tool's timer puts the mean clock arrival at SS 0.07 ps away
# from sign-off's and picks another register, so OpenROAD, which sign-off
# runs, reads the routed DEF here. Macro views go last.
VIEWS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach flavour,L R SL SRAM,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
              $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
VIEWS_OPENROAD := openroad -no_init -threads 1 -exit

# Port budgets count from the mean clock arrival at the registers. Sign-off
# times each corner in a run of its own and takes the register nearest
# that corner's mean, a different one at SS, TT and FF. The hand-off SDC
# serves every corner, so its reference is resolved with all three loaded,
# which gives the register nearest the mean at all of them.
#
# The functional constraints resolve it for both modes, because the tree is
# the same and sign-off picks the same registers in shift mode. There the
# kit's clock gate views (enable condition with SE at 1) leave the gated
# registers without a clock in OpenROAD, which would move the mean.
VIEWS_REFERENCE := $(VIEWS_DIR)/reference.txt

$(VIEWS_REFERENCE): $(VIEWS_LAYOUT) $(VIEWS_SPEF) $(FUNC_SDC) scripts/views/reference_pin.tcl
	@echo "Reference pin at $(VIEWS_CORNERS): $@"
	@REFERENCE_CORNERS="$(VIEWS_CORNERS)" \
	$(foreach corner,$(VIEWS_CORNERS),REFERENCE_LIBS_$(corner)="$(call summary_libs,$(corner))") \
	REFERENCE_LEFS="$(VIEWS_LEFS)" REFERENCE_DEF=$(FINAL_DIR)/$(DESIGN).def REFERENCE_SPEF=$(VIEWS_SPEF) \
	REFERENCE_SDC=$(FUNC_SDC) REFERENCE_OUT=$@.partial \
	  $(VIEWS_OPENROAD) scripts/views/reference_pin.tcl > $(VIEWS_DIR)/reference.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/reference.log; exit 1; }
	mv $@.partial $@
	@grep -E "^Reference pin" $(VIEWS_DIR)/reference.log

$(VIEWS_DIR)/$(DESIGN).func.sdc: $(FUNC_SDC)
$(VIEWS_DIR)/$(DESIGN).shift.sdc: $(SHIFT_SDC)
$(VIEWS_DIR)/$(DESIGN).%.sdc: $(VIEWS_REFERENCE) scripts/views/handoff_sdc.py
	$(PYTHON) scripts/views/handoff_sdc.py $(filter %.sdc,$^) $(VIEWS_REFERENCE) $@.partial
	mv $@.partial $@

# ----------------------------------------------------------------------------
# Abstract and pin order
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_LAYOUT) flow/write_abstract.tcl
	ABSTRACT_DB=$(VIEWS_DB) ABSTRACT_LEF=$@.partial \
	  $(LAYOUT_SCRIPT) flow/write_abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }
	mv $@.partial $@

$(VIEWS_DIR)/$(DESIGN).pin_order.txt: $(VIEWS_LAYOUT) flow/pin_order.tcl
	$(TCLSH) flow/pin_order.tcl $(FINAL_DIR)/$(DESIGN).def $@.partial
	mv $@.partial $@

# ----------------------------------------------------------------------------
# Liberty models
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_SPEF) $(VIEWS_SDC) flow/write_models.tcl
	@echo "Liberty model at $*: $@"
	@MODEL_LIBS="$(call summary_libs,$*)" MODEL_DB=$(VIEWS_DB) MODEL_SDC=$(VIEWS_SDC) \
	MODEL_SPEF=$(VIEWS_SPEF) MODEL_CORNER=$* MODEL_CELL=$(DESIGN) MODEL_OUT=$@.partial \
	  $(LAYOUT_SCRIPT) flow/write_models.tcl > $(VIEWS_DIR)/model.$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/model.$*.log; exit 1; }
	mv $@.partial $@
	@grep -E "^worst slack" $(VIEWS_DIR)/model.$*.log | sed 's/^/$*: /'

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

VIEWS_FILES := $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).lef \
               $(foreach corner,$(VIEWS_CORNERS),$(call VIEWS_MODEL,$(corner))) \
               $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).pin_order.txt $(VIEWS_SPEF) \
               $(VIEWS_DIR)/$(DESIGN).func.sdc $(VIEWS_DIR)/$(DESIGN).shift.sdc

.PHONY: views
views: $(VIEWS_FILES)
	@echo "Views of $(DESIGN) in $(VIEWS_DIR) (bytes)"
	@ls -l $(VIEWS_FILES) | awk '{printf "%12d  %s\n", $$5, $$9}'

# The text views that integration reads are committed in views/, and
# sign-off's rebuilt check holds them equal to these. After a change of the
# layout they are copied there again.
VIEWS_COMMITTED := $(VIEWS_DIR)/$(DESIGN).lef $(foreach corner,$(VIEWS_CORNERS),$(call VIEWS_MODEL,$(corner))) \
                   $(VIEWS_DIR)/$(DESIGN).pin_order.txt $(VIEWS_DIR)/$(DESIGN).func.sdc $(VIEWS_DIR)/$(DESIGN).shift.sdc

VIEWS_COMMITTED_DIR ?= views

.PHONY: views-update
views-update: $(VIEWS_COMMITTED)
	mkdir -p $(VIEWS_COMMITTED_DIR)
	cp $(VIEWS_COMMITTED) $(VIEWS_COMMITTED_DIR)/

# After the full sign-off, the views' GDS and the DEF they were built from
# must carry the digests of its report.
.PHONY: views-signed
views-signed: views
	@$(call layout_check,$(VIEWS_SIGNOFF),$(FINAL_DIR)/$(DESIGN).def \
	  $(FINAL_DIR)/$(DESIGN).gds=$(VIEWS_DIR)/$(DESIGN).gds) > $(VIEWS_DIR)/signed.log 2>&1; \
	  status=$$?; grep "^Layout" $(VIEWS_DIR)/signed.log; exit $$status

# A copy of the signed-off GDS with one byte changed must be refused.
BAD_VIEWS_DIR := $(VIEWS_DIR)/bad

.PHONY: views-check-bad-gds
views-check-bad-gds:
	@mkdir -p $(BAD_VIEWS_DIR)
	@cp $(FINAL_DIR)/$(DESIGN).gds $(BAD_VIEWS_DIR)/$(DESIGN).gds
	@printf 'Z' | dd of=$(BAD_VIEWS_DIR)/$(DESIGN).gds bs=1 seek=4096 conv=notrunc status=none
	@if cmp -s $(FINAL_DIR)/$(DESIGN).gds $(BAD_VIEWS_DIR)/$(DESIGN).gds; then \
	  echo "The copy of $(FINAL_DIR)/$(DESIGN).gds did not change"; exit 1; fi
	@$(call layout_check,$(VIEWS_SIGNOFF),$(FINAL_DIR)/$(DESIGN).def \
	  $(FINAL_DIR)/$(DESIGN).gds=$(BAD_VIEWS_DIR)/$(DESIGN).gds) > $(BAD_VIEWS_DIR)/layout.log 2>&1; \
	  rm -f $(BAD_VIEWS_DIR)/$(DESIGN).gds; \
	  status=0; $(call expect_fail,$(BAD_VIEWS_DIR)/layout.log,Layout,$(BAD_VIEWS_DIR)/$(DESIGN).gds has digest); exit $$status

# ----------------------------------------------------------------------------
# Hand-off SDC against the source
# ----------------------------------------------------------------------------

# Port slacks of each mode on the routed layout, under the constraints as
# committed and under the hand-off SDC, each corner in a run of its own as
# sign-off times them. The source takes the register nearest each corner's
# own mean, the hand-off SDC one register for all three. Their midway
# arrivals differ by 0.16 ps at most on this layout, but their early and
# late arrivals by up to 1.15 ps (TT), which moves every port's slack by
# that much. The limit leaves room for this and still refuses a budget
# counted from another reference.
SDC_CHECK_DIR := $(VIEWS_DIR)/sdc
SDC_LIMIT     ?= 2
SDC_MODES     := $(foreach pair,$(MODE_SDCS),$(firstword $(subst =, ,$(pair))))

# $(call mode_sdc,MODE)
mode_sdc = $(patsubst $(1)=%,%,$(filter $(1)=%,$(MODE_SDCS)))

# With scan_en held at 1, OpenSTA passes no rising edge through the kit's
# clock gates, so the registers behind the three gates would have no clock
# in the shift tables, and a hand-off SDC whose reference is one of them
# would time no port. Sign-off times shift with its own copy of the
# sequential libraries, in which the gates' clock arcs carry no condition,
# and the shift tables read that copy.
sdc_libs_func  = $(call summary_libs,$(1))
sdc_libs_shift = $(patsubst $(LIB_DIR)/asap7sc7p5t_SEQ_%,$(VIEWS_SIGNOFF)/liberty$(LIB_DIR)/asap7sc7p5t_SEQ_%, \
                   $(call summary_libs,$(1)))

# $(call slack_table,CORNER,SDC,TABLE,MODE)
slack_table = echo "Port slacks at $(1) under $(2): $(3)" && mkdir -p $(dir $(3)) && \
  SLACK_LIBS="$(strip $(call sdc_libs_$(4),$(1)))" SLACK_LEFS="$(VIEWS_LEFS)" SLACK_DEF=$(FINAL_DIR)/$(DESIGN).def \
  SLACK_SPEF=$(VIEWS_SPEF) SLACK_SDC=$(2) SLACK_TABLE=$(3).partial \
  $(VIEWS_OPENROAD) scripts/views/port_slack.tcl > $(basename $(3)).log 2>&1 \
  || { tail -20 $(basename $(3)).log; exit 1; }; \
  mv $(3).partial $(3)

# Tables of one mode
define sdc_tables
$(SDC_CHECK_DIR)/$(1)/source.%.txt: $(VIEWS_LAYOUT) $(VIEWS_SPEF) $(call mode_sdc,$(1)) scripts/views/port_slack.tcl
	@$$(call slack_table,$$*,$(call mode_sdc,$(1)),$$@,$(1))

$(SDC_CHECK_DIR)/$(1)/handoff.%.txt: $(VIEWS_DIR)/$(DESIGN).$(1).sdc scripts/views/port_slack.tcl
	@$$(call slack_table,$$*,$$<,$$@,$(1))
endef
$(foreach mode,$(SDC_MODES),$(eval $(call sdc_tables,$(mode))))

SDC_TABLES := $(foreach mode,$(SDC_MODES),$(foreach corner,$(VIEWS_CORNERS), \
                $(SDC_CHECK_DIR)/$(mode)/source.$(corner).txt $(SDC_CHECK_DIR)/$(mode)/handoff.$(corner).txt))

# Each table is a single-threaded OpenROAD run, so VIEWS_THREADS of them
# run at once.
.PHONY: views-check-sdc
views-check-sdc: $(VIEWS_SPEF) $(foreach mode,$(SDC_MODES),$(VIEWS_DIR)/$(DESIGN).$(mode).sdc)
	@$(MAKE) --no-print-directory -j $(VIEWS_THREADS) $(SDC_TABLES)
	@status=0; \
	for mode in $(SDC_MODES); do \
	  for corner in $(VIEWS_CORNERS); do \
	    log=$(SDC_CHECK_DIR)/$$mode/compare.$$corner.log; \
	    $(PYTHON) scripts/views/compare_slacks.py "$$mode $$corner" $(SDC_LIMIT) \
	      $(SDC_CHECK_DIR)/$$mode/source.$$corner.txt $(SDC_CHECK_DIR)/$$mode/handoff.$$corner.txt \
	      > $$log 2>&1 || status=1; \
	    grep -E "^(Worst|Hand-off|  )" $$log || { tail -5 $$log; status=1; }; \
	  done; \
	done; \
	exit $$status

# Bad copies of the hand-off SDCs
BAD_SDC_DIR := $(BAD_VIEWS_DIR)/sdc

# The budgets lose their reference pin and count from the clock edge.
SDC_BAD_EDIT_func := s/ -reference_pin \[get_pins {[^}]*}\]//
SDC_BAD_GONE_func := -reference_pin

# The late budget of rst_n and scan_in grows from 3,000 to 3,005 ps, which
# takes 5 ps of setup slack from those ports, more than twice the limit.
SDC_BAD_EDIT_shift := s/-max 3000 \(\[get_ports {rst_n \)/-max 3005 \1/
SDC_BAD_GONE_shift := -max 3000 [get_ports {rst_n

# Timed again on every run, from the copy written just before
$(BAD_SDC_DIR)/%/handoff.SS.txt: FORCE
	@$(call slack_table,SS,$(BAD_VIEWS_DIR)/$(DESIGN).$*.sdc,$@,$*)

# Each mode's bad copy must fail at SS on its figure.
.PHONY: views-check-sdc-bad
views-check-sdc-bad: $(foreach mode,$(SDC_MODES),$(VIEWS_DIR)/$(DESIGN).$(mode).sdc)
	@mkdir -p $(BAD_VIEWS_DIR)
	@$(foreach mode,$(SDC_MODES), \
	  sed '$(SDC_BAD_EDIT_$(mode))' $(VIEWS_DIR)/$(DESIGN).$(mode).sdc > $(BAD_VIEWS_DIR)/$(DESIGN).$(mode).sdc; \
	  if ! grep -qF -- '$(SDC_BAD_GONE_$(mode))' $(VIEWS_DIR)/$(DESIGN).$(mode).sdc \
	     || grep -qF -- '$(SDC_BAD_GONE_$(mode))' $(BAD_VIEWS_DIR)/$(DESIGN).$(mode).sdc; then \
	    echo "Bad copy of $(VIEWS_DIR)/$(DESIGN).$(mode).sdc not made: '$(SDC_BAD_GONE_$(mode))'"; exit 1; fi;)
	@$(MAKE) --no-print-directory -s -j $(VIEWS_THREADS) \
	  $(foreach mode,$(SDC_MODES),$(SDC_CHECK_DIR)/$(mode)/source.SS.txt $(BAD_SDC_DIR)/$(mode)/handoff.SS.txt)
	@status=0; \
	for mode in $(SDC_MODES); do \
	  log=$(BAD_SDC_DIR)/$$mode/compare.SS.log; \
	  $(PYTHON) scripts/views/compare_slacks.py "$$mode SS" $(SDC_LIMIT) \
	    $(SDC_CHECK_DIR)/$$mode/source.SS.txt $(BAD_SDC_DIR)/$$mode/handoff.SS.txt > $$log 2>&1; \
	  grep "^Worst" $$log; \
	  $(call expect_fail,$$log,Hand-off SDC $$mode SS,worst difference); \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Models against flat timing
# ----------------------------------------------------------------------------

CHECK_DIR  := $(VIEWS_DIR)/check
DRIVEN_DIR := $(VIEWS_DIR)/driven

# Port tables of the routed block with its SPEF, and of a wrapper around
# the model. The check compares them under the model SDC, without any
# driving cell, and the driven check under the functional SDC, with its
# BUFx4 driver on every input on both sides, where the model's lumped pin
# capacitance meets a real driver.

# $(call flat_table,CORNER,SDC,DIR)
flat_table = echo "Flat port timing at $(1): $(3)/flat.$(1).txt" && mkdir -p $(3) && \
  PORT_SIDE=flat PORT_LIBS="$(call summary_libs,$(1))" PORT_DB=$(VIEWS_DB) PORT_SDC=$(2) \
  PORT_SPEF=$(VIEWS_SPEF) PORT_TABLE=$(3)/flat.$(1).txt.partial \
  $(LAYOUT_SCRIPT) scripts/views/port_timing.tcl > $(3)/flat.$(1).log 2>&1 \
  || { tail -20 $(3)/flat.$(1).log; exit 1; }; \
  mv $(3)/flat.$(1).txt.partial $(3)/flat.$(1).txt

# $(call model_table,CORNER,LIBERTY,SDC,DIR)
model_table = echo "Model port timing at $(1): $(4)/model.$(1).txt" && mkdir -p $(4) && \
  PORT_SIDE=model PORT_LIBS="$(call summary_libs,$(1))" PORT_MODEL=$(2) PORT_CELL=$(DESIGN) \
  PORT_WRAPPER=$(4)/wrapper.$(1).v PORT_SDC=$(3) PORT_TABLE=$(4)/model.$(1).txt \
  $(LAYOUT_SCRIPT) scripts/views/port_timing.tcl > $(4)/model.$(1).log 2>&1 \
  || { tail -20 $(4)/model.$(1).log; exit 1; }

# $(call compare_corners,DIR) compares every corner and sets status.
compare_corners = for corner in $(VIEWS_CORNERS); do \
  $(TCLSH) scripts/views/compare_models.tcl $$corner $(VIEWS_LIMIT) \
    $(1)/flat.$$corner.txt $(1)/model.$$corner.txt > $(1)/compare.$$corner.log 2>&1 \
    || status=1; \
  grep -E "^(Worst|Model|  )" $(1)/compare.$$corner.log \
    || { tail -5 $(1)/compare.$$corner.log; status=1; }; \
  done

$(CHECK_DIR)/flat.%.txt: $(VIEWS_SPEF) $(VIEWS_SDC) scripts/views/port_timing.tcl
	@$(call flat_table,$*,$(VIEWS_SDC),$(CHECK_DIR))

$(CHECK_DIR)/model.%.txt: $(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_SDC) scripts/views/port_timing.tcl
	@$(call model_table,$*,$<,$(VIEWS_SDC),$(CHECK_DIR))

$(DRIVEN_DIR)/flat.%.txt: $(VIEWS_SPEF) $(FUNC_SDC) scripts/views/port_timing.tcl
	@$(call flat_table,$*,$(FUNC_SDC),$(DRIVEN_DIR))

$(DRIVEN_DIR)/model.%.txt: $(VIEWS_DIR)/$(DESIGN)_%.lib $(FUNC_SDC) scripts/views/port_timing.tcl
	@$(call model_table,$*,$<,$(FUNC_SDC),$(DRIVEN_DIR))

.PHONY: views-check
views-check: $(foreach corner,$(VIEWS_CORNERS),$(CHECK_DIR)/flat.$(corner).txt $(CHECK_DIR)/model.$(corner).txt)
	@status=0; $(call compare_corners,$(CHECK_DIR)); exit $$status

.PHONY: views-check-driven
views-check-driven: $(foreach corner,$(VIEWS_CORNERS),$(DRIVEN_DIR)/flat.$(corner).txt $(DRIVEN_DIR)/model.$(corner).txt)
	@status=0; $(call compare_corners,$(DRIVEN_DIR)); exit $$status

# Every delay of a copy of the SS model is made 20 ps later, which the
# check must reject on its figure.
.PHONY: views-check-bad
views-check-bad: $(CHECK_DIR)/flat.SS.txt $(call VIEWS_MODEL,SS)
	mkdir -p $(BAD_VIEWS_DIR)
	$(PYTHON) scripts/views/shift_liberty.py $(call VIEWS_MODEL,SS) $(BAD_VIEWS_DIR)/$(DESIGN)_SS.lib 20
	@$(call model_table,SS,$(BAD_VIEWS_DIR)/$(DESIGN)_SS.lib,$(VIEWS_SDC),$(BAD_VIEWS_DIR))
	@$(TCLSH) scripts/views/compare_models.tcl SS $(VIEWS_LIMIT) \
	  $(CHECK_DIR)/flat.SS.txt $(BAD_VIEWS_DIR)/model.SS.txt > $(BAD_VIEWS_DIR)/compare.SS.log 2>&1; \
	  grep "^Worst" $(BAD_VIEWS_DIR)/compare.SS.log; \
	  status=0; $(call expect_fail,$(BAD_VIEWS_DIR)/compare.SS.log,Model SS,worst difference); exit $$status

# ----------------------------------------------------------------------------
# Two abutted instances
# ----------------------------------------------------------------------------

# The sync chain of two instances side by side, timed with the models of
# each corner. Each corner fails on a negative slack or on a slew at the east
# instance's sync_in above the limit of its model.
ABUTMENT_DIR := $(VIEWS_DIR)/abutment
ABUTMENT_STA := sta -no_init -exit

# $(call abutment_run,CORNER,MODEL,DIR)
abutment_run = mkdir -p $(3) && ABUTMENT_CORNER=$(1) ABUTMENT_MODEL=$(2) ABUTMENT_CELL=$(DESIGN) \
  ABUTMENT_PERIOD=$(CLOCK_PERIOD_PS) \
  ABUTMENT_DIR=$(3) $(ABUTMENT_STA) scripts/views/abutment.tcl > $(3)/$(1).log 2>&1

.PHONY: views-abutment
views-abutment: $(foreach corner,$(VIEWS_CORNERS),$(call VIEWS_MODEL,$(corner)))
	@status=0; \
	$(foreach corner,$(VIEWS_CORNERS), \
	  $(call abutment_run,$(corner),$(call VIEWS_MODEL,$(corner)),$(ABUTMENT_DIR)); \
	  $(call verdict,$(ABUTMENT_DIR)/$(corner).log,Abutment $(corner));) \
	exit $$status

# A copy of the SS model whose sync_in pins allow only 20 ps of slew must be
# refused on the slew.
.PHONY: views-abutment-bad
views-abutment-bad: $(call VIEWS_MODEL,SS)
	@mkdir -p $(BAD_VIEWS_DIR)/abutment
	@$(PYTHON) scripts/views/limit_slew.py $(call VIEWS_MODEL,SS) $(BAD_VIEWS_DIR)/abutment/$(DESIGN)_SS.lib sync_in 20
	@$(call abutment_run,SS,$(BAD_VIEWS_DIR)/abutment/$(DESIGN)_SS.lib,$(BAD_VIEWS_DIR)/abutment); \
	  status=0; $(call expect_fail,$(BAD_VIEWS_DIR)/abutment/SS.log,Abutment SS,.*slew .* of 20.0 ps); exit $$status
