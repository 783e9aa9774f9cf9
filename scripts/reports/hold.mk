# ============================================================================
# hold.mk  Hold-buffered endpoints of the routed layout
# ============================================================================

# The grade's sub-make builds in build/1100, and its report goes there too.
HOLD_DIR     ?= $(if $(filter build/flow,$(BUILD)),build,$(BUILD))/hold_needs
HOLD_DEF     ?= $(FINAL_DIR)/$(DESIGN).def
HOLD_SIGNOFF ?= $(PATHS_SIGNOFF)
HOLD_SPEF    ?= $(HOLD_SIGNOFF)/parasitics/FF.spef
HOLD_RESULTS ?= $(ORFS_RESULTS)
HOLD_SCRIPT  := $(PATHS_SCRIPTS)/hold_needs.tcl
HOLD_BAD_DIR  = $(HOLD_DIR)/bad

# Repair margin as HOLD_SLACK_MARGIN in flow/config.mk, and the hold that a
# top keeps at FF (Dowagiac-HDR Specification, section 7.1), in ps
HOLD_MARGIN_PS ?= 10
HOLD_BUDGET_PS ?= 6

# Another layout's parasitics, which the script must refuse
HOLD_OTHER_SPEF ?= $(if $(filter build/signoff/full,$(HOLD_SIGNOFF)),build/signoff/1100,build/signoff/full)/parasitics/FF.spef

hold-needs hold-needs-bad: TOOL_THREADS = $(REPORT_THREADS)

# $(call hold_run,STAGE,OUT,LAYOUT,SDC[,SPEF[,PATHS]]) runs one stage of the
# script at FF. The layout tool reads its own databases, and openroad times
# the DEF with sign-off's parasitics.
hold_run = HOLD_STAGE=$(1) HOLD_OUT=$(2) HOLD_LAYOUT=$(3) HOLD_SDC=$(4) HOLD_SPEF=$(5) \
  $(if $(6),HOLD_PATHS=$(6)) HOLD_LIBS="$(call summary_libs,FF)" PLATFORM_DIR=$(PATHS_PLATFORM)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Global routing is timed with the layout constraints as repair saw them and
# again with the functional ones, and the routed layout in the layout tool
# and in openroad, so that the estimate error splits into constraints, wire
# estimate and timer.
.PHONY: hold-needs
hold-needs:
	@mkdir -p $(HOLD_DIR)
	@rm -f $(HOLD_DIR)/*.tsv $(HOLD_DIR)/*.txt $(HOLD_DIR)/hold_needs.rst
	@$(PYTHON) scripts/views/signed_layout.py $(HOLD_SIGNOFF)/report.json $(FINAL_DIR)/$(DESIGN).def=$(HOLD_DEF) \
	  > $(HOLD_DIR)/layout.log 2>&1 || { cat $(HOLD_DIR)/layout.log; exit 1; }
	@cmp -s $(HOLD_DEF) $(HOLD_RESULTS)/6_final.def \
	  || { echo "Hold needs: FAIL, $(HOLD_DEF) is not the 6_final.def of $(HOLD_RESULTS)"; exit 1; }
	@$(call hold_run,tree,$(HOLD_DIR)/tree.txt,$(HOLD_RESULTS)/4_cts.odb) \
	  $(LAYOUT_SCRIPT) $(HOLD_SCRIPT) > $(HOLD_DIR)/tree.log 2>&1 || { tail -5 $(HOLD_DIR)/tree.log; exit 1; }
	@$(call hold_run,estimate,$(HOLD_DIR)/estimate.layout.tsv,$(HOLD_RESULTS)/5_1_grt.odb,$(LAYOUT_SDC)) \
	  $(LAYOUT_SCRIPT) $(HOLD_SCRIPT) > $(HOLD_DIR)/estimate.layout.log 2>&1 || { tail -5 $(HOLD_DIR)/estimate.layout.log; exit 1; }
	@$(call hold_run,estimate,$(HOLD_DIR)/estimate.func.tsv,$(HOLD_RESULTS)/5_1_grt.odb,$(FUNC_SDC)) \
	  $(LAYOUT_SCRIPT) $(HOLD_SCRIPT) > $(HOLD_DIR)/estimate.func.log 2>&1 || { tail -5 $(HOLD_DIR)/estimate.func.log; exit 1; }
	@$(call hold_run,extracted,$(HOLD_DIR)/routed.tsv,$(HOLD_RESULTS)/6_final.odb,$(FUNC_SDC),$(HOLD_SPEF)) \
	  $(LAYOUT_SCRIPT) $(HOLD_SCRIPT) > $(HOLD_DIR)/routed.log 2>&1 || { tail -5 $(HOLD_DIR)/routed.log; exit 1; }
	@$(call hold_run,extracted,$(HOLD_DIR)/extracted.tsv,$(HOLD_DEF),$(FUNC_SDC),$(HOLD_SPEF),$(HOLD_DIR)/paths.tsv) \
	  $(PATHS_OPENROAD) $(HOLD_SCRIPT) > $(HOLD_DIR)/extracted.log 2>&1 || { tail -5 $(HOLD_DIR)/extracted.log; exit 1; }
	@grep -h "^Hold needs" $(HOLD_DIR)/tree.log $(HOLD_DIR)/estimate.*.log $(HOLD_DIR)/routed.log $(HOLD_DIR)/extracted.log
	@$(PYTHON) $(PATHS_SCRIPTS)/hold_needs.py --paths $(HOLD_DIR)/paths.tsv --extracted $(HOLD_DIR)/extracted.tsv \
	  --routed $(HOLD_DIR)/routed.tsv --estimate $(HOLD_DIR)/estimate.layout.tsv \
	  --estimate-func $(HOLD_DIR)/estimate.func.tsv --tree $(HOLD_DIR)/tree.txt \
	  --margin $(HOLD_MARGIN_PS) --budget $(HOLD_BUDGET_PS) --title "Hold needs of $(DESIGN) at $(CLOCK_PERIOD_PS) ps" \
	  --inputs "$(HOLD_DEF) with $(HOLD_SPEF) and $(HOLD_RESULTS)/5_1_grt.odb" \
	  --out $(HOLD_DIR)/hold_needs.rst --rows $(HOLD_DIR)/endpoints.tsv > $(HOLD_DIR)/summary.log 2>&1; \
	  status=$$?; cat $(HOLD_DIR)/summary.log; exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each must end in the script's own failure: an SDC without clocks, a
# missing database, a path delay that ends at the input of a chained hold
# cell (an endpoint of no class), another layout's parasitics, and a global
# routing table that lacks an endpoint. The last three spoil the report of
# hold-needs.
.PHONY: hold-needs-bad
hold-needs-bad:
	@mkdir -p $(HOLD_BAD_DIR)
	@test -s $(HOLD_DIR)/estimate.layout.tsv -a -s $(HOLD_DIR)/paths.tsv \
	  || { echo "Hold needs: FAIL, no report in $(HOLD_DIR) to spoil (make hold-needs)"; exit 1; }
	@grep -v "^create_clock" $(FUNC_SDC) > $(HOLD_BAD_DIR)/no_clock.sdc
	@cp $(FUNC_SDC) $(HOLD_BAD_DIR)/unclassified.sdc
	@awk -F'\t' 'NR > 2 && split($$12, cells, ",") > 1 { print "set_min_delay 0 -to [get_pins " cells[2] "/A]"; exit }' \
	  $(HOLD_DIR)/paths.tsv >> $(HOLD_BAD_DIR)/unclassified.sdc
	@grep -v -F "$$(awk -F'\t' 'NR > 2 { print $$1; exit }' $(HOLD_DIR)/paths.tsv)" $(HOLD_DIR)/estimate.layout.tsv \
	  > $(HOLD_BAD_DIR)/estimate.short.tsv
	@for pair in no_clock.sdc=$(FUNC_SDC) unclassified.sdc=$(FUNC_SDC) estimate.short.tsv=$(HOLD_DIR)/estimate.layout.tsv; do \
	  if cmp -s $(HOLD_BAD_DIR)/$${pair%%=*} $${pair#*=}; then echo "Bad input not made: $${pair%%=*}"; exit 1; fi; done
	@status=0; \
	if $(call hold_run,estimate,$(HOLD_BAD_DIR)/no_clock.tsv,$(HOLD_RESULTS)/5_1_grt.odb,$(HOLD_BAD_DIR)/no_clock.sdc) \
	  $(LAYOUT_SCRIPT) $(HOLD_SCRIPT) > $(HOLD_BAD_DIR)/no_clock.log 2>&1; then echo "Hold needs: no_clock.sdc passed"; status=1; fi; \
	if $(call hold_run,estimate,$(HOLD_BAD_DIR)/missing.tsv,$(HOLD_BAD_DIR)/missing.odb,$(LAYOUT_SDC)) \
	  $(LAYOUT_SCRIPT) $(HOLD_SCRIPT) > $(HOLD_BAD_DIR)/missing.log 2>&1; then echo "Hold needs: missing.odb passed"; status=1; fi; \
	if $(call hold_run,estimate,$(HOLD_BAD_DIR)/unclassified.tsv,$(HOLD_RESULTS)/5_1_grt.odb,$(HOLD_BAD_DIR)/unclassified.sdc,,$(HOLD_BAD_DIR)/unclassified.paths.tsv) \
	  $(LAYOUT_SCRIPT) $(HOLD_SCRIPT) > $(HOLD_BAD_DIR)/unclassified.log 2>&1; then echo "Hold needs: unclassified.sdc passed"; status=1; fi; \
	if $(call hold_run,extracted,$(HOLD_BAD_DIR)/other_spef.tsv,$(HOLD_DEF),$(FUNC_SDC),$(HOLD_OTHER_SPEF)) \
	  $(PATHS_OPENROAD) $(HOLD_SCRIPT) > $(HOLD_BAD_DIR)/other_spef.log 2>&1; then echo "Hold needs: $(HOLD_OTHER_SPEF) passed"; status=1; fi; \
	if $(PYTHON) $(PATHS_SCRIPTS)/hold_needs.py --paths $(HOLD_DIR)/paths.tsv --extracted $(HOLD_DIR)/extracted.tsv \
	  --routed $(HOLD_DIR)/routed.tsv --estimate $(HOLD_BAD_DIR)/estimate.short.tsv \
	  --estimate-func $(HOLD_DIR)/estimate.func.tsv --tree $(HOLD_DIR)/tree.txt \
	  --margin $(HOLD_MARGIN_PS) --budget $(HOLD_BUDGET_PS) --title bad --inputs bad \
	  --out $(HOLD_BAD_DIR)/short.rst --rows $(HOLD_BAD_DIR)/short.rows.tsv > $(HOLD_BAD_DIR)/short.log 2>&1; \
	  then echo "Hold needs: estimate.short.tsv passed"; status=1; fi; \
	$(call expect_fail,$(HOLD_BAD_DIR)/no_clock.log,Hold needs estimate,(no clock in|cannot read) no_clock.sdc); \
	$(call expect_fail,$(HOLD_BAD_DIR)/missing.log,Hold needs estimate,missing .*missing.odb); \
	$(call expect_fail,$(HOLD_BAD_DIR)/unclassified.log,Hold needs estimate,[0-9]+ endpoints of no class, first hold[0-9]+/A); \
	$(call expect_fail,$(HOLD_BAD_DIR)/other_spef.log,Hold needs extracted,[0-9]+ loaded nets without parasitics in FF.spef); \
	$(call expect_fail,$(HOLD_BAD_DIR)/short.log,Hold needs,.* has no slack in the estimate run); \
	exit $$status
