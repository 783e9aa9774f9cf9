# ============================================================================
# reports.mk  Worst paths and near endpoints of the signed-off layouts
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

# $(call paths_run,CORNER,DIR,LAYOUT,TIMER[,SIGNOFF]) times the func mode at
# one corner with the parasitics of that corner from a sign-off folder, or
# with estimated wires where SIGNOFF is placement.
paths_run = PATHS_CORNER=$(1) PATHS_OUT=$(2)/paths.$(1).tsv \
  PATHS_LIBS="$(call summary_libs,$(1))" PATHS_LAYOUT=$(3) PLATFORM_DIR=$(PATHS_PLATFORM) \
  PATHS_SPEF=$(if $(filter placement,$(5)),placement,$(or $(5),$(PATHS_SIGNOFF))/parasitics/$(1).spef) PATHS_SDC=$(FUNC_SDC) \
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

# The same classes on the legalized placement, with estimated wires and
# ideal clocks, to judge a trial before the tree and routing.
PLACED_PATHS_DIR = $(PATHS_DIR)/placed

.PHONY: placed-paths
placed-paths:
	@mkdir -p $(PLACED_PATHS_DIR)
	@$(foreach corner,$(PATHS_CORNERS),$(call paths_run,$(corner),$(PLACED_PATHS_DIR),$(PLACE_DIR)/$(DESIGN).def,$(PATHS_OPENROAD),placement) \
	  || { tail -5 $(PLACED_PATHS_DIR)/paths.$(corner).log; exit 1; }; grep "^Worst paths" $(PLACED_PATHS_DIR)/paths.$(corner).log;)
	@$(PYTHON) $(PATHS_SCRIPTS)/classify_paths.py --setup $(PLACED_PATHS_DIR)/paths.SS.tsv \
	  --hold $(PLACED_PATHS_DIR)/paths.FF.tsv --typical $(PLACED_PATHS_DIR)/paths.TT.tsv \
	  --out $(PLACED_PATHS_DIR)/worst_paths.rst --sram $(PLACED_PATHS_DIR)/sram_hold.txt \
	  > $(PLACED_PATHS_DIR)/classify.log 2>&1; status=$$?; tail -1 $(PLACED_PATHS_DIR)/classify.log; exit $$status

.PHONY: worst-paths-db
worst-paths-db:
	$(call paths_report,$(PATHS_DIR)/db,$(PATHS_DB),$(LAYOUT_SCRIPT))

# ----------------------------------------------------------------------------
# Endpoints near the limit
# ----------------------------------------------------------------------------

NEAR_DIR       ?= build/near
NEAR_SIGNOFF   ?= build/signoff/full
NEAR_LAYOUT    ?= $(FINAL_DIR)/$(DESIGN).def
NEAR_THRESHOLD ?= 101
NEAR_PATHS      = $(NEAR_DIR)/paths.SS.tsv
NEAR_BAD_DIR    = $(NEAR_DIR)/bad

# $(call near_run,PATHS,OUT) lists the setup endpoints under the threshold.
near_run = $(PYTHON) $(PATHS_SCRIPTS)/near_endpoints.py --paths $(1) --def $(NEAR_LAYOUT) \
  --report $(NEAR_SIGNOFF)/report.json --threshold $(NEAR_THRESHOLD) --out $(2).rst > $(2).log 2>&1

# SS only, with the parasitics that sign-off extracted from this DEF
$(NEAR_PATHS): $(NEAR_LAYOUT) $(NEAR_SIGNOFF)/parasitics/SS.spef $(FUNC_SDC) $(PATHS_SCRIPTS)/worst_paths.tcl
	@mkdir -p $(NEAR_DIR)
	@$(PYTHON) scripts/views/signed_layout.py $(NEAR_SIGNOFF)/report.json $(NEAR_LAYOUT) > $(NEAR_DIR)/layout.log 2>&1 \
	  || { cat $(NEAR_DIR)/layout.log; exit 1; }
	@$(call paths_run,SS,$(NEAR_DIR),$(NEAR_LAYOUT),$(PATHS_OPENROAD),$(NEAR_SIGNOFF)) \
	  || { tail -5 $(NEAR_DIR)/paths.SS.log; exit 1; }
	@grep "^Worst paths" $(NEAR_DIR)/paths.SS.log

.PHONY: grade-endpoints
grade-endpoints: $(NEAR_PATHS)
	@$(call near_run,$(NEAR_PATHS),$(NEAR_DIR)/near_endpoints); status=$$?; \
	  cat $(NEAR_DIR)/near_endpoints.log; exit $$status

# Copies of the path rows with the points of the worst row cut off, with no
# rows, and no file at all must each be refused with a non-zero exit.
.PHONY: grade-endpoints-bad
grade-endpoints-bad: $(NEAR_PATHS)
	@mkdir -p $(NEAR_BAD_DIR)
	@awk -F'\t' -v OFS='\t' 'NR == 3 { NF = 7 } { print }' $(NEAR_PATHS) > $(NEAR_BAD_DIR)/cut.tsv
	@awk -F'\t' '$$1 != "max" && $$1 != "min"' $(NEAR_PATHS) > $(NEAR_BAD_DIR)/empty.tsv
	@rm -f $(NEAR_BAD_DIR)/missing.tsv
	@for copy in cut empty; do if cmp -s $(NEAR_PATHS) $(NEAR_BAD_DIR)/$$copy.tsv; then \
	  echo "Bad input not made: $(NEAR_BAD_DIR)/$$copy.tsv equals $(NEAR_PATHS)"; exit 1; fi; done
	@status=0; \
	for copy in cut empty missing; do \
	  if $(call near_run,$(NEAR_BAD_DIR)/$$copy.tsv,$(NEAR_BAD_DIR)/$$copy); then \
	    echo "Near endpoints: $$copy.tsv exited with 0"; status=1; fi; \
	done; \
	$(call expect_fail,$(NEAR_BAD_DIR)/cut.log,Near endpoints,.*cut.tsv:3: unparsed line); \
	$(call expect_fail,$(NEAR_BAD_DIR)/empty.log,Near endpoints,.*empty.tsv: no setup rows); \
	$(call expect_fail,$(NEAR_BAD_DIR)/missing.log,Near endpoints,cannot read .*missing.tsv); \
	exit $$status

# ----------------------------------------------------------------------------
# Port nets
# ----------------------------------------------------------------------------

PORT_NETS_DIR = $(PATHS_DIR)/port_nets
PORT_NETS_DEF = $(FINAL_DIR)/$(DESIGN).def

# The longest routed port nets with their cells, from the final DEF
.PHONY: port-nets port-nets-bad
port-nets:
	@mkdir -p $(PORT_NETS_DIR)
	@$(PYTHON) $(PATHS_SCRIPTS)/port_nets.py $(PORT_NETS_DEF) --count 20 > $(PORT_NETS_DIR)/port_nets.txt \
	  || { cat $(PORT_NETS_DIR)/port_nets.txt; exit 1; }
	@cat $(PORT_NETS_DIR)/port_nets.txt

# A copy without its NETS section and one with a port net's wiring cut
# must each be refused.
port-nets-bad:
	@mkdir -p $(PORT_NETS_DIR)/bad
	@sed '/^NETS /,/^END NETS/d' $(PORT_NETS_DEF) > $(PORT_NETS_DIR)/bad/no_nets.def
	@awk '/^NETS / { nets = 1 } nets && /^ *- sync_in\[0\] / { cut = 1 } \
	  cut && /\+ ROUTED/ { ended = /;/; sub(/\+ ROUTED.*/, ";"); print; skip = !ended; cut = 0; next } \
	  skip { if (/;/) skip = 0; next } { print }' $(PORT_NETS_DEF) > $(PORT_NETS_DIR)/bad/unrouted.def
	@status=0; for copy in no_nets unrouted; do \
	  if cmp -s $(PORT_NETS_DEF) $(PORT_NETS_DIR)/bad/$$copy.def; then echo "Bad input not made: $$copy.def"; status=1; continue; fi; \
	  if $(PYTHON) $(PATHS_SCRIPTS)/port_nets.py $(PORT_NETS_DIR)/bad/$$copy.def > $(PORT_NETS_DIR)/bad/$$copy.log 2>&1; then \
	    echo "Port nets: $$copy.def exited with 0"; status=1; fi; \
	done; \
	$(call expect_fail,$(PORT_NETS_DIR)/bad/no_nets.log,Port nets,no NETS section); \
	$(call expect_fail,$(PORT_NETS_DIR)/bad/unrouted.log,Port nets,port net sync_in\[0\] is not routed); \
	exit $$status

# ----------------------------------------------------------------------------
# Port chains
# ----------------------------------------------------------------------------

PORT_CHAINS_DIR  = $(PATHS_DIR)/port_chains
PORT_CHAINS_BAD  = $(PORT_CHAINS_DIR)/bad
PORT_CHAINS_RULE = 20
PORT_CHAINS_LEFS = $(addprefix $(PATHS_PLATFORM)/lef/,asap7_tech_1x_201209.lef \
                     asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                     asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram_256x128.lef)

# $(call port_chains_run,DEF,LOG[,OPTIONS]) checks every register path of the
# ports against the rule.
port_chains_run = $(PYTHON) $(PATHS_SCRIPTS)/port_nets.py $(1) --rule-um $(PORT_CHAINS_RULE) \
  $(addprefix --lef ,$(PORT_CHAINS_LEFS)) $(3) > $(2) 2>&1

# The lines of one net's entry in the NETS section of a DEF
port_chains_net = /^ *- $(1) \(/,/;[[:space:]]*$$/

# Routed path from each input pin to its first registers and from each last
# register to its output pin, against the Manhattan distance plus the rule
.PHONY: port-chains port-chains-bad
port-chains:
	@mkdir -p $(PORT_CHAINS_DIR)
	@$(call port_chains_run,$(PORT_NETS_DEF),$(PORT_CHAINS_DIR)/port_chains.txt); status=$$?; \
	  head -21 $(PORT_CHAINS_DIR)/port_chains.txt | grep -v "^Port chains"; \
	  grep "^Port chains" $(PORT_CHAINS_DIR)/port_chains.txt; exit $$status

# Copies with the horizontal wires of sync_in[0] bent out to y = 140 um, with
# its wiring cut, and with its vias removed, and the DEF itself with a depth
# bound of two cells, must each be refused with their own message. sync_in[0]
# must pass on the DEF itself, or the first copy proves nothing.
port-chains-bad:
	@mkdir -p $(PORT_CHAINS_BAD)
	@sed -E '$(call port_chains_net,sync_in\[0\]) s/\( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) \* \)/( \1 \2 ) ( * 140000 ) ( \3 * ) ( * \2 )/' \
	  $(PORT_NETS_DEF) > $(PORT_CHAINS_BAD)/detour.def
	@awk '/^NETS / { nets = 1 } nets && /^ *- sync_in\[0\] / { cut = 1 } \
	  cut && /\+ ROUTED/ { ended = /;/; sub(/\+ ROUTED.*/, ";"); print; skip = !ended; cut = 0; next } \
	  skip { if (/;/) skip = 0; next } { print }' $(PORT_NETS_DEF) > $(PORT_CHAINS_BAD)/unrouted.def
	@sed -E '$(call port_chains_net,sync_in\[0\]) { /^ *NEW \S+ \( -?[0-9]+ -?[0-9]+ \) \S+ *$$/d }' \
	  $(PORT_NETS_DEF) > $(PORT_CHAINS_BAD)/novias.def
	@status=0; for copy in detour unrouted novias; do \
	  if cmp -s $(PORT_NETS_DEF) $(PORT_CHAINS_BAD)/$$copy.def; then echo "Bad input not made: $$copy.def"; status=1; continue; fi; \
	  if $(call port_chains_run,$(PORT_CHAINS_BAD)/$$copy.def,$(PORT_CHAINS_BAD)/$$copy.log); then \
	    echo "Port chains: $$copy.def exited with 0"; status=1; fi; \
	done; \
	if $(call port_chains_run,$(PORT_NETS_DEF),$(PORT_CHAINS_BAD)/depth.log,--depth 2); then \
	  echo "Port chains: a depth of 2 exited with 0"; status=1; fi; \
	$(call port_chains_run,$(PORT_NETS_DEF),$(PORT_CHAINS_BAD)/base.log); \
	if ! grep -q "^Port chains: [0-9]* register paths" $(PORT_CHAINS_BAD)/base.log \
	  || grep -E "^Port chains: FAIL, .*sync_in\[0\]" $(PORT_CHAINS_BAD)/base.log; then \
	  echo "Bad input proves nothing: sync_in[0] is not followed within the rule on $(PORT_NETS_DEF)"; status=1; fi; \
	$(call expect_fail,$(PORT_CHAINS_BAD)/detour.log,Port chains,sync_in\[0\] is [0-9.]+ um over Manhattan); \
	$(call expect_fail,$(PORT_CHAINS_BAD)/unrouted.log,Port chains,net sync_in\[0\] is not routed); \
	$(call expect_fail,$(PORT_CHAINS_BAD)/novias.log,Port chains,wiring of net sync_in\[0\] does not); \
	$(call expect_fail,$(PORT_CHAINS_BAD)/depth.log,Port chains,.* does not reach its registers within 2 cells); \
	exit $$status
