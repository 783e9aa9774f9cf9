# ============================================================================
# views.mk  Hand-off views of the routed block and their check
# ============================================================================

# Included from the Makefile after the layout flow, whose names it uses.

TCLSH ?= tclsh

VIEWS_DIR     := build/views
VIEWS_THREADS ?= 4
VIEWS_CORNERS := SS TT FF
VIEWS_LIMIT   ?= 10

VIEWS_DB       = $(ORFS_RESULTS)/6_final.odb
VIEWS_SIGNOFF := build/signoff/full
VIEWS_SPEF     = $(VIEWS_SIGNOFF)/parasitics/$(1).spef
VIEWS_MODEL    = $(VIEWS_DIR)/$(DESIGN)_$(1).lib
VIEWS_SDC     := $(VIEWS_DIR)/$(DESIGN).func.model.sdc

$(VIEWS_DIR)/%: TOOL_THREADS = $(VIEWS_THREADS)
views views-check views-check-bad: TOOL_THREADS = $(VIEWS_THREADS)

# ----------------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------------

# The views only read the signed-off layout. Its files are not named as
# prerequisites, because make would then rebuild the layout from any newer
# placement. A stamp of their content stands in for them.
VIEWS_INPUTS  = $(VIEWS_DB) $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).gds \
                $(foreach corner,$(VIEWS_CORNERS),$(call VIEWS_SPEF,$(corner)))
VIEWS_LAYOUT := $(VIEWS_DIR)/layout.stamp

$(VIEWS_LAYOUT): FORCE
	@$(STAMP) $@ $(VIEWS_INPUTS)

# The extracted corners belong to the layout that sign-off read, and the
# views are refused for a layout built since then.
$(VIEWS_DIR)/parasitics.pass: $(VIEWS_LAYOUT)
	@layout=$$($(PYTHON) scripts/signoff_checks/same_layout.py $(VIEWS_SIGNOFF)/report.json $(FINAL_DIR)/$(DESIGN).def); \
	  if [ "$$layout" != same ]; then \
	    echo "Parasitics of $(VIEWS_SIGNOFF) are not those of $(FINAL_DIR)/$(DESIGN).def ($$layout)"; exit 1; fi
	touch $@

# ----------------------------------------------------------------------------
# Copies of the layout and constraints
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/$(DESIGN).v: $(VIEWS_LAYOUT)
	cp $(FINAL_DIR)/$(DESIGN).v $@

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_LAYOUT)
	cp $(FINAL_DIR)/$(DESIGN).gds $@

$(VIEWS_DIR)/$(DESIGN).%.sdc: constraints/$(DESIGN).%.sdc
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# The driving cell of the clock port would enter every arc of the models
# (25 ps), so the models are written without any driving cell.
$(VIEWS_SDC): $(FUNC_SDC)
	mkdir -p $(VIEWS_DIR)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@.partial
	@if grep -q set_driving_cell $@.partial || cmp -s $< $@.partial; then \
	  echo "$<: driving cells not removed"; rm -f $@.partial; exit 1; fi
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

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/parasitics.pass $(VIEWS_SDC) flow/write_models.tcl
	@echo "Liberty model at $*: $@"
	@MODEL_LIBS="$(call summary_libs,$*)" MODEL_DB=$(VIEWS_DB) MODEL_SDC=$(VIEWS_SDC) \
	MODEL_SPEF=$(call VIEWS_SPEF,$*) MODEL_CORNER=$* MODEL_CELL=$(DESIGN) MODEL_OUT=$@.partial \
	  $(LAYOUT_SCRIPT) flow/write_models.tcl > $(VIEWS_DIR)/model.$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/model.$*.log; exit 1; }
	mv $@.partial $@
	@grep -E "^worst slack" $(VIEWS_DIR)/model.$*.log | sed 's/^/$*: /'

VIEWS_FILES := $(VIEWS_DIR)/$(DESIGN).lef $(foreach corner,$(VIEWS_CORNERS),$(call VIEWS_MODEL,$(corner))) \
               $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).gds \
               $(VIEWS_DIR)/$(DESIGN).func.sdc $(VIEWS_DIR)/$(DESIGN).shift.sdc \
               $(VIEWS_DIR)/$(DESIGN).pin_order.txt

.PHONY: views
views: $(VIEWS_FILES)
	@ls -l $(VIEWS_FILES) | awk '{printf "%12d  %s\n", $$5, $$9}'

# ----------------------------------------------------------------------------
# Models against flat timing
# ----------------------------------------------------------------------------

CHECK_DIR := $(VIEWS_DIR)/check

# Port tables of the routed block with its SPEF, and of a wrapper around
# the model, both under the model SDC
$(CHECK_DIR)/flat.%.txt: $(VIEWS_DIR)/parasitics.pass $(VIEWS_SDC) scripts/views/port_timing.tcl
	@mkdir -p $(CHECK_DIR)
	@echo "Flat port timing at $*: $@"
	@PORT_SIDE=flat PORT_LIBS="$(call summary_libs,$*)" PORT_DB=$(VIEWS_DB) PORT_SDC=$(VIEWS_SDC) \
	PORT_SPEF=$(call VIEWS_SPEF,$*) PORT_TABLE=$@.partial \
	  $(LAYOUT_SCRIPT) scripts/views/port_timing.tcl > $(CHECK_DIR)/flat.$*.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/flat.$*.log; exit 1; }
	mv $@.partial $@

# $(call model_table,CORNER,LIBERTY,DIR)
model_table = echo "Model port timing at $(1): $(3)/model.$(1).txt" && mkdir -p $(3) && \
  PORT_SIDE=model PORT_LIBS="$(call summary_libs,$(1))" PORT_MODEL=$(2) PORT_CELL=$(DESIGN) \
  PORT_WRAPPER=$(3)/wrapper.$(1).v PORT_SDC=$(VIEWS_SDC) PORT_TABLE=$(3)/model.$(1).txt \
  $(LAYOUT_SCRIPT) scripts/views/port_timing.tcl > $(3)/model.$(1).log 2>&1 \
  || { tail -20 $(3)/model.$(1).log; exit 1; }

$(CHECK_DIR)/model.%.txt: $(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_SDC) scripts/views/port_timing.tcl
	@$(call model_table,$*,$<,$(CHECK_DIR))

.PHONY: views-check
views-check: $(foreach corner,$(VIEWS_CORNERS),$(CHECK_DIR)/flat.$(corner).txt $(CHECK_DIR)/model.$(corner).txt)
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  $(TCLSH) scripts/views/compare_models.tcl $$corner $(VIEWS_LIMIT) \
	    $(CHECK_DIR)/flat.$$corner.txt $(CHECK_DIR)/model.$$corner.txt > $(CHECK_DIR)/compare.$$corner.log 2>&1 \
	    || status=1; \
	  grep -E "^(Worst|Model|  )" $(CHECK_DIR)/compare.$$corner.log \
	    || { tail -5 $(CHECK_DIR)/compare.$$corner.log; status=1; }; \
	done; \
	exit $$status

# Every delay of a copy of the SS model is made 20 ps later, which the
# check must reject on its figure.
BAD_VIEWS_DIR := $(VIEWS_DIR)/bad

.PHONY: views-check-bad
views-check-bad: $(CHECK_DIR)/flat.SS.txt $(call VIEWS_MODEL,SS)
	mkdir -p $(BAD_VIEWS_DIR)
	$(PYTHON) scripts/views/shift_liberty.py $(call VIEWS_MODEL,SS) $(BAD_VIEWS_DIR)/$(DESIGN)_SS.lib 20
	@$(call model_table,SS,$(BAD_VIEWS_DIR)/$(DESIGN)_SS.lib,$(BAD_VIEWS_DIR))
	@$(TCLSH) scripts/views/compare_models.tcl SS $(VIEWS_LIMIT) \
	  $(CHECK_DIR)/flat.SS.txt $(BAD_VIEWS_DIR)/model.SS.txt > $(BAD_VIEWS_DIR)/compare.SS.log 2>&1; \
	  grep "^Worst" $(BAD_VIEWS_DIR)/compare.SS.log; \
	  line=$$(grep -E "^Model SS: FAIL, worst difference" $(BAD_VIEWS_DIR)/compare.SS.log); \
	  if [ -n "$$line" ]; then echo "Expected failure: $$line"; \
	  else tail -5 $(BAD_VIEWS_DIR)/compare.SS.log; echo "Bad model not caught (see $(BAD_VIEWS_DIR))"; exit 1; fi

# The same comparison at SS with the specification's driver on every input
# on both sides, where the model's lumped pin capacitance meets a real
# driver.
DRIVEN_DIR := $(VIEWS_DIR)/driven

$(DRIVEN_DIR)/flat.SS.txt: $(VIEWS_DIR)/parasitics.pass $(FUNC_SDC) scripts/views/port_timing.tcl
	@mkdir -p $(DRIVEN_DIR)
	@PORT_SIDE=flat PORT_LIBS="$(call summary_libs,SS)" PORT_DB=$(VIEWS_DB) PORT_SDC=$(FUNC_SDC) \
	PORT_SPEF=$(call VIEWS_SPEF,SS) PORT_TABLE=$@.partial \
	  $(LAYOUT_SCRIPT) scripts/views/port_timing.tcl > $(DRIVEN_DIR)/flat.SS.log 2>&1 \
	  || { tail -20 $(DRIVEN_DIR)/flat.SS.log; exit 1; }
	mv $@.partial $@

$(DRIVEN_DIR)/model.SS.txt: $(call VIEWS_MODEL,SS) $(FUNC_SDC) scripts/views/port_timing.tcl
	@mkdir -p $(DRIVEN_DIR)
	@PORT_SIDE=model PORT_LIBS="$(call summary_libs,SS)" PORT_MODEL=$< PORT_CELL=$(DESIGN) \
	PORT_WRAPPER=$(DRIVEN_DIR)/wrapper.SS.v PORT_SDC=$(FUNC_SDC) PORT_TABLE=$@ \
	  $(LAYOUT_SCRIPT) scripts/views/port_timing.tcl > $(DRIVEN_DIR)/model.SS.log 2>&1 \
	  || { tail -20 $(DRIVEN_DIR)/model.SS.log; exit 1; }

.PHONY: views-check-driven
views-check-driven: $(DRIVEN_DIR)/flat.SS.txt $(DRIVEN_DIR)/model.SS.txt
	@$(TCLSH) scripts/views/compare_models.tcl SS $(VIEWS_LIMIT) $^ > $(DRIVEN_DIR)/compare.SS.log 2>&1; \
	  status=$$?; grep -E "^(Worst|Model|  )" $(DRIVEN_DIR)/compare.SS.log; exit $$status
