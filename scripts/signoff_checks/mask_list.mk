# ============================================================================
# mask_list.mk  Mask list of a metal-only ECO against its start GDS
# ============================================================================

PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow
STAMP     ?= scripts/content_stamp.sh

MASK_START   ?= build/flow/final/dowagiac_hdr.gds
MASK_ECO     ?=
MASK_OUT     ?= build/mask/check
MASK_WORK    ?= build/mask/1000
MASK_THREADS ?= 4

# Layer names come from the kit's layer properties, and the DEF layer map
# of its technology file names the rest.
MASK_KLAYOUT  = $(FLOW_HOME)/platforms/asap7/KLayout
MASK_LAYERS   = --layer-properties $(MASK_KLAYOUT)/asap7.lyp --technology $(MASK_KLAYOUT)/asap7.lyt
MASK_SCRIPT  := scripts/signoff_checks/mask_list.py

# $(call mask_run,START,ECO,LOG)
mask_run = mkdir -p $(dir $(3)) && \
  $(PYTHON) $(MASK_SCRIPT) compare --start $(1) --eco $(2) $(MASK_LAYERS) --threads $(MASK_THREADS) > $(3) 2>&1

# $(call mask_expect,LOG,LINE) passes only on exactly this verdict line.
mask_expect = line=$$(grep -E "^Mask list: (PASS|FAIL)" $(1) | tail -1); \
  if [ "$$line" = "$(2)" ]; then echo "Expected result: $$line"; \
  else tail -15 $(1); echo "Mask list: unexpected result on $(1), wanted \"$(2)\""; status=1; fi

.PHONY: mask-list mask-list-self mask-list-metal mask-list-bad mask-list-grades

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

mask-list:
	@[ -n "$(MASK_ECO)" ] || { echo "Mask list: FAIL, MASK_ECO names no ECO GDS"; exit 1; }
	@status=0; $(call mask_run,$(MASK_START),$(MASK_ECO),$(MASK_OUT)/mask_list.txt) || status=1; \
	  grep -E "^(Start|ECO|Top-cell|Compared|Layers that differ)" $(MASK_OUT)/mask_list.txt; \
	  $(call verdict,$(MASK_OUT)/mask_list.txt,Mask list); exit $$status

# ----------------------------------------------------------------------------
# Start copy and the layouts made from it
# ----------------------------------------------------------------------------

# The start GDS is copied before any edit, so a build cannot change it
# under the tests.
$(MASK_WORK)/source.stamp: FORCE
	@$(STAMP) $@ $(MASK_START)

$(MASK_WORK)/start.gds: $(MASK_WORK)/source.stamp
	cp $(MASK_START) $@

# $(call mask_edit,OUTPUT,OPTIONS)
mask_edit = $(PYTHON) $(MASK_SCRIPT) edit $(MASK_WORK)/start.gds $(1).partial $(2) && mv $(1).partial $(1)

$(MASK_WORK)/metal_m3.gds: $(MASK_WORK)/start.gds $(MASK_SCRIPT)
	$(call mask_edit,$@,--add 30/0)

$(MASK_WORK)/poly_added.gds: $(MASK_WORK)/start.gds $(MASK_SCRIPT)
	$(call mask_edit,$@,--add 7/0)

$(MASK_WORK)/cell_removed.gds: $(MASK_WORK)/start.gds $(MASK_SCRIPT)
	$(call mask_edit,$@,--remove OA332x1_ASAP7_75t_R)

$(MASK_WORK)/unknown_layer.gds: $(MASK_WORK)/start.gds $(MASK_SCRIPT)
	$(call mask_edit,$@,--add 255/0)

# ----------------------------------------------------------------------------
# Good inputs
# ----------------------------------------------------------------------------

# The start against itself, and against a copy with one M3 square added
mask-list-self: $(MASK_WORK)/start.gds
	@status=0; $(call mask_run,$<,$<,$(MASK_WORK)/self.txt) || status=1; \
	  grep "^Compared" $(MASK_WORK)/self.txt; \
	  $(call mask_expect,$(MASK_WORK)/self.txt,Mask list: PASS$(comma) 0 layers differ); exit $$status

mask-list-metal: $(MASK_WORK)/start.gds $(MASK_WORK)/metal_m3.gds
	@status=0; $(call mask_run,$<,$(MASK_WORK)/metal_m3.gds,$(MASK_WORK)/metal_m3.txt) || status=1; \
	  grep "^Compared" $(MASK_WORK)/metal_m3.txt; \
	  $(call mask_expect,$(MASK_WORK)/metal_m3.txt,Mask list: PASS$(comma) 1 layers differ: M3); exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# A poly square added, a placed cell removed, a shape on a layer that the
# kit does not have, and an ECO GDS that does not exist
MASK_BAD_CASES := poly_added cell_removed unknown_layer

mask_bad_figure_poly_added    := base layer\(s\) differ: .*Gate
mask_bad_figure_cell_removed  := base layer\(s\) differ: .*fin
mask_bad_figure_unknown_layer := unknown layer\(s\) 255/0
mask_bad_figure_missing       := cannot read

# $(call mask_bad_case,CASE,ECO)
mask_bad_case = if $(call mask_run,$(MASK_WORK)/start.gds,$(2),$(MASK_WORK)/bad_$(1).txt); then \
    echo "Mask list: bad input $(1) passed"; status=1; fi; \
  $(call expect_fail,$(MASK_WORK)/bad_$(1).txt,Mask list,$(mask_bad_figure_$(1)));

mask-list-bad: $(MASK_WORK)/start.gds $(foreach case,$(MASK_BAD_CASES),$(MASK_WORK)/$(case).gds)
	@status=0; \
	$(foreach case,$(MASK_BAD_CASES),$(call mask_bad_case,$(case),$(MASK_WORK)/$(case).gds)) \
	$(call mask_bad_case,missing,$(MASK_WORK)/missing.gds) \
	exit $$status

# ----------------------------------------------------------------------------
# Both grades of release 2.1
# ----------------------------------------------------------------------------

MASK_GRADES := 1000:build/flow/final/dowagiac_hdr.gds 1100:build/1100/final/dowagiac_hdr.gds
MASK_MAKE    = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

mask-list-grades:
	@status=0; \
	$(foreach grade,$(MASK_GRADES),echo "Mask list tests on $(word 2,$(subst :, ,$(grade)))"; \
	  $(MASK_MAKE) -k mask-list-self mask-list-metal mask-list-bad \
	    MASK_WORK=build/mask/$(word 1,$(subst :, ,$(grade))) MASK_START=$(word 2,$(subst :, ,$(grade))) || status=1;) \
	exit $$status
