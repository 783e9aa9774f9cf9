# ============================================================================
# spares.mk  Own checks of the spare cells and their name rule
# ============================================================================

PYTHON        ?= python3
OWN_DIR       ?= build/own_checks
OWN_SCRIPTS   ?= scripts/signoff_checks
OWN_THREADS   ?= 4
FINAL_DEF     ?= build/flow/final/dowagiac_hdr.def
FINAL_NETLIST ?= build/flow/final/dowagiac_hdr.v

# The name rule as the flow settings give it
SPARE_NAME_PATTERN ?= $(shell sed -n 's/^export *SPARE_NAME_PATTERN *= *//p' flow/config.mk)

SPARE_DIR          ?= $(OWN_DIR)/spares
SPARE_DEF          ?= $(FINAL_DEF)
SPARE_NETLIST      ?= $(FINAL_NETLIST)
SPARE_LEFS         ?= $(PICTURE_LEFS)
SPARE_LIBS         ?= $(call std_libs,TT)
SPARE_CLUSTERS     ?= 35 60
SPARE_MAX_DISTANCE ?= 30

# The block's leakage comes from the power report of this sign-off run.
SPARE_SIGNOFF ?= $(CLOCK_SIGNOFF)

# After a metal-only ECO, SPARE_TAKEN names its committed spares report.
# Each taken cell is then looked up under its new name at the place that
# the release's own layout of the level gives its spare.
SPARE_TAKEN ?=
SPARE_START ?= $(BUILD)/final/$(DESIGN).def

spare-targets-bad: TOOL_THREADS = $(OWN_THREADS)

# ----------------------------------------------------------------------------
# Clusters, reach and leakage
# ----------------------------------------------------------------------------

# $(call spare_run,DEF,LIBS,LOG[,TAKEN])
spare_run = $(PYTHON) $(OWN_SCRIPTS)/spare_cells.py --def $(1) $(foreach lef,$(SPARE_LEFS),--lef $(lef)) \
  $(foreach lib,$(2),--liberty $(lib)) --pattern '$(SPARE_NAME_PATTERN)' --clusters $(SPARE_CLUSTERS) \
  --reach $(SPARE_MAX_DISTANCE) --signoff-report $(SPARE_SIGNOFF)/report.json \
  $(if $(or $(4),$(SPARE_TAKEN)),--taken $(or $(4),$(SPARE_TAKEN)) --start $(SPARE_START)) > $(3) 2>&1

.PHONY: spare-check
spare-check:
	@mkdir -p $(SPARE_DIR)
	@$(call spare_run,$(SPARE_DEF),$(SPARE_LIBS),$(SPARE_DIR)/spares.log); \
	  status=0; sed -n '/^Taken cells by/,/^$$/p; /^Reach of the spares left/,/^$$/p' $(SPARE_DIR)/spares.log; \
	  sed -n '/^Cells /,/^Standard cells/p' $(SPARE_DIR)/spares.log; \
	  $(call verdict,$(SPARE_DIR)/spares.log,Spare clusters); \
	  $(call verdict,$(SPARE_DIR)/spares.log,Spare reach); \
	  $(call verdict,$(SPARE_DIR)/spares.log,Spare leakage); exit $$status

# ----------------------------------------------------------------------------
# Bad layouts and libraries
# ----------------------------------------------------------------------------

SPARE_BAD_DIR = $(SPARE_DIR)/bad

# $(call spare_drop,NAMES,OUT) copies the layout without the components
# whose names match the regular expression NAMES. With SPARE_TAKEN, a
# taken cell whose spare name matches goes too.
spare_drop = awk -v names='$(1)' -v taken='$(SPARE_TAKEN)' \
  'BEGIN { while (taken != "" && (getline line < taken) > 0) { split(line, field); \
    if (field[1] !~ /^\#/ && field[3] ~ names) dropped[field[4]] = 1 } } \
  /^COMPONENTS /{inside = 1} /^END COMPONENTS/{inside = 0} \
  inside && $$1 == "-" && ($$2 ~ names || $$2 in dropped) {next} {print}' $(SPARE_DEF) > $(2); \
  if cmp -s $(SPARE_DEF) $(2); then echo "Bad input not made: no component matches $(1)"; exit 1; fi

# The AO library of RVT, which holds AO21, AO32 and AOI22
SPARE_AO_LIB = $(filter %/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz,$(SPARE_LIBS))

# Without clusters 0 and 4, in the south-west, the cells between their
# sites are farther than the limit from every other cluster, so that copy
# must fail on reach. Cluster 0 alone no longer served: in release 2.1's
# layouts its neighbours still reach every cell around its site. The other
# copies lack one XOR2 and keep only ten clusters. The libraries miss the AO
# cells, once by a path that is not there. After an ECO that took the XOR2
# of cluster 05, its copy fails on the taken cell that is gone.
.PHONY: spare-check-bad
spare-check-bad:
	@mkdir -p $(SPARE_BAD_DIR)
	@if [ -z "$(SPARE_AO_LIB)" ]; then echo "Bad input not made: no RVT AO library in SPARE_LIBS"; exit 1; fi
	@$(call spare_drop,^spare_c0[04]_,$(SPARE_BAD_DIR)/no_cluster.def)
	@$(call spare_drop,^spare_c05_xor2_,$(SPARE_BAD_DIR)/no_xor2.def)
	@$(call spare_drop,^spare_c([1-9][0-9]|[0-9][0-9][0-9]+)_,$(SPARE_BAD_DIR)/ten_clusters.def)
	@status=0; \
	$(call spare_run,$(SPARE_BAD_DIR)/no_cluster.def,$(SPARE_LIBS),$(SPARE_BAD_DIR)/no_cluster.log); \
	$(call expect_fail,$(SPARE_BAD_DIR)/no_cluster.log,Spare reach,[a-z0-9]+ [0-9.]+ um from); \
	$(call spare_run,$(SPARE_BAD_DIR)/no_xor2.def,$(SPARE_LIBS),$(SPARE_BAD_DIR)/no_xor2.log); \
	$(call expect_fail,$(SPARE_BAD_DIR)/no_xor2.log,Spare clusters,$(if $(SPARE_TAKEN),(spare_c05 lacks xor2|[^ ]+$(comma) taken from spare_c05_xor2_0$(comma) is not in the layout),spare_c05 lacks xor2)); \
	$(call spare_run,$(SPARE_BAD_DIR)/ten_clusters.def,$(SPARE_LIBS),$(SPARE_BAD_DIR)/ten_clusters.log); \
	$(call expect_fail,$(SPARE_BAD_DIR)/ten_clusters.log,Spare clusters,10 clusters$(comma) outside); \
	$(call spare_run,$(SPARE_DEF),$(filter-out $(SPARE_AO_LIB),$(SPARE_LIBS)) $(SPARE_BAD_DIR)/missing.lib.gz,$(SPARE_BAD_DIR)/missing_lib.log); \
	$(call expect_fail,$(SPARE_BAD_DIR)/missing_lib.log,Spare leakage,cannot read); \
	$(call spare_run,$(SPARE_DEF),$(filter-out $(SPARE_AO_LIB),$(SPARE_LIBS)),$(SPARE_BAD_DIR)/no_ao.log); \
	$(call expect_fail,$(SPARE_BAD_DIR)/no_ao.log,Spare leakage,no TT Liberty model of AO); \
	exit $$status

# ----------------------------------------------------------------------------
# Taken cells of a metal-only ECO
# ----------------------------------------------------------------------------

# The first taken cell of the report is moved by one site (54 nm) in one
# copy and made SLVT in another, and a copy of the report names another
# start layout. Each must fail.
SPARE_TAKEN_FIRST = $(if $(SPARE_TAKEN),$(shell awk '$$1 !~ /^\#/ && $$1 != "type" && NF == 4 { print $$4; exit }' $(SPARE_TAKEN)))

.PHONY: spare-taken-bad
spare-taken-bad:
	@if [ -z "$(SPARE_TAKEN)" ] || [ -z "$(SPARE_TAKEN_FIRST)" ]; then \
	  echo "Bad input not made: no taken cell, SPARE_TAKEN is '$(SPARE_TAKEN)'"; exit 1; fi
	@mkdir -p $(SPARE_BAD_DIR)
	@awk -v name='$(SPARE_TAKEN_FIRST)' '$$1 == "-" && $$2 == name && $$6 == "(" { $$7 += 54 } { print }' \
	  $(SPARE_DEF) > $(SPARE_BAD_DIR)/taken_moved.def
	@awk -v name='$(SPARE_TAKEN_FIRST)' '$$1 == "-" && $$2 == name { sub(/_ASAP7_75t_[A-Z]+$$/, "_ASAP7_75t_SL", $$3) } { print }' \
	  $(SPARE_DEF) > $(SPARE_BAD_DIR)/taken_slvt.def
	@sed -E 's/DEF digest [0-9a-f]+/DEF digest 00000000/' $(SPARE_TAKEN) > $(SPARE_BAD_DIR)/taken_other_start.txt
	@for copy in taken_moved.def taken_slvt.def; do if cmp -s $(SPARE_DEF) $(SPARE_BAD_DIR)/$$copy; then \
	  echo "Bad input not made: $$copy"; exit 1; fi; done
	@if cmp -s $(SPARE_TAKEN) $(SPARE_BAD_DIR)/taken_other_start.txt; then \
	  echo "Bad input not made: taken_other_start.txt"; exit 1; fi
	@status=0; \
	$(call spare_run,$(SPARE_BAD_DIR)/taken_moved.def,$(SPARE_LIBS),$(SPARE_BAD_DIR)/taken_moved.log); \
	$(call expect_fail,$(SPARE_BAD_DIR)/taken_moved.log,Spare clusters,[^ ]+ is at \([0-9.]+$(comma) [0-9.]+\) [A-Z]+$(comma) spare_c); \
	$(call spare_run,$(SPARE_BAD_DIR)/taken_slvt.def,$(SPARE_LIBS),$(SPARE_BAD_DIR)/taken_slvt.log); \
	$(call expect_fail,$(SPARE_BAD_DIR)/taken_slvt.log,Spare clusters,[^ ]+ is [A-Za-z0-9]+_ASAP7_75t_SL$(comma) spare_c); \
	$(call spare_run,$(SPARE_DEF),$(SPARE_LIBS),$(SPARE_BAD_DIR)/taken_other_start.log,$(SPARE_BAD_DIR)/taken_other_start.txt); \
	$(call expect_fail,$(SPARE_BAD_DIR)/taken_other_start.log,Spare cells,[^ ]+ was taken from layout 00000000); \
	exit $$status

# ----------------------------------------------------------------------------
# Name rule in the scan checks
# ----------------------------------------------------------------------------

# $(call target_run,DB,PATTERN,LOG) runs the floorplan and scan target check
# with the spare name rule replaced.
target_run = if [ -r $(1) ]; then \
  TARGET_DB=$(1) TARGET_SETTINGS=$(FLOW_CONFIG) TARGET_SPARE_PATTERN='$(2)' \
  $(LAYOUT_SCRIPT) $(TARGETS_SCRIPT) > $(3) 2>&1; else echo "missing $(1)" > $(3); fi

# $(call target_fail,LOG,PROBLEM) passes only if the chains target failed
# with the problem.
target_fail = if grep -q "^Target chains: FAIL" $(1) && grep -Eq "^  $(2)" $(1); then \
  echo "Expected failure: chains, $$(grep -E -m1 "^  $(2)" $(1) | sed 's/^ *//')"; \
  else tail -15 $(1); echo "Bad input not caught: chains (see $(1))"; status=1; fi

# A rule that matches nothing counts the spare flops as functional ones off
# the chains, and a rule that matches every flop puts spares on the chains.
# Before the stitch, every flop drives a net under that rule.
.PHONY: spare-targets-bad
spare-targets-bad:
	@mkdir -p $(SPARE_BAD_DIR)
	@status=0; \
	$(call target_run,$(PLACED_DB),no_spare_name_*,$(SPARE_BAD_DIR)/targets_no_match.log); \
	$(call target_fail,$(SPARE_BAD_DIR)/targets_no_match.log,[0-9]+ functional scan flops? off the chains); \
	$(call target_run,$(PLACED_DB),*,$(SPARE_BAD_DIR)/targets_every_flop.log); \
	$(call target_fail,$(SPARE_BAD_DIR)/targets_every_flop.log,[0-9]+ spare flops? on a chain); \
	$(call target_run,$(ORFS_RESULTS)/2_floorplan.odb,*,$(SPARE_BAD_DIR)/targets_unstitched.log); \
	$(call target_fail,$(SPARE_BAD_DIR)/targets_unstitched.log,[0-9]+ flops? with a spare name driving a net); \
	exit $$status

# $(call scan_expect,NETLIST,PATTERN,LOG) traces the chains of a netlist.
scan_expect = if [ -r $(1) ] && [ -r $(SCAN_RECORD) ]; then \
  $(PYTHON) $(OWN_SCRIPTS)/scan_chains.py expect --netlist $(1) --chains $(SCAN_RECORD) \
  --header $(basename $(3)).svh --stubs $(basename $(3)).stubs.v --spare-pattern '$(2)' \
  $(CELL_MODELS) $(OWN_MODELS) > $(3) 2>&1; else echo "missing $(1) or $(SCAN_RECORD)" > $(3); fi

# The same two rules on the final netlist, and a copy whose first spare
# flop drives a net from its QN.
.PHONY: spare-scan-bad
spare-scan-bad: $(CELL_MODELS)
	@mkdir -p $(SPARE_BAD_DIR)
	@sed -E '0,/ spare_c[0-9]+_sdfh_[0-9]+ \(/s//&.QN(spare_used_qn),/' $(SPARE_NETLIST) > $(SPARE_BAD_DIR)/spare_used.v
	@if cmp -s $(SPARE_NETLIST) $(SPARE_BAD_DIR)/spare_used.v; then \
	  echo "Bad input not made: no spare flop in $(SPARE_NETLIST)"; exit 1; fi
	@status=0; \
	$(call scan_expect,$(SPARE_NETLIST),no_spare_name_*,$(SPARE_BAD_DIR)/scan_no_match.log); \
	$(call expect_fail,$(SPARE_BAD_DIR)/scan_no_match.log,Scan flops,[0-9]+ functional registers? off the chains); \
	$(call scan_expect,$(SPARE_NETLIST),*,$(SPARE_BAD_DIR)/scan_every_flop.log); \
	$(call expect_fail,$(SPARE_BAD_DIR)/scan_every_flop.log,Scan flops,[0-9]+ spare flops? on a chain); \
	$(call scan_expect,$(SPARE_BAD_DIR)/spare_used.v,$(SPARE_NAME_PATTERN),$(SPARE_BAD_DIR)/scan_spare_used.log); \
	$(call expect_fail,$(SPARE_BAD_DIR)/scan_spare_used.log,Scan flops,1 flop with a spare name driving a net); \
	exit $$status

# ----------------------------------------------------------------------------
# All spare checks
# ----------------------------------------------------------------------------

.PHONY: spare-checks
spare-checks:
	@status=0; \
	for check in spare-check spare-check-bad $(if $(SPARE_TAKEN),spare-taken-bad) spare-targets-bad spare-scan-bad; do \
	  $(OWN_MAKE) $$check || status=1; done; \
	exit $$status
