# ============================================================================
# rtl_checks.mk  RTL lint and the proof against release 1.1
# ============================================================================

PYTHON    ?= python3
DESIGN    ?= dowagiac_hdr
RTL_FILES ?= $(shell $(PYTHON) scripts/rtl_files.py)

RTL_CHECK_DIR     := build/rtl_checks
RTL_CHECK_SCRIPTS := scripts/rtl_checks
RTL_CHECK_THREADS ?= 4

# Release 1.1's patched RTL, file for file beside rtl/
RELEASE_1_1_RTL   := tests/formal/release_1_1/rtl
RELEASE_1_1_FILES  = $(addprefix $(RELEASE_1_1_RTL)/,$(notdir $(RTL_FILES)))

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

LINT_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv tb/models/icg_cell.sv
LINT_DEMUX  := rtl/hdr_stream_demux.sv

# $(call rtl_lint,DIR,FILES) lints FILES with the bench's macro models and
# leaves the log in DIR/lint.log.
rtl_lint = mkdir -p $(1) && $(PYTHON) $(RTL_CHECK_SCRIPTS)/lint.py --top $(DESIGN) --out $(1) \
  --threads $(RTL_CHECK_THREADS) $(2) $(LINT_MODELS) > $(1)/lint.log 2>&1

.PHONY: lint
lint:
	@$(call rtl_lint,$(RTL_CHECK_DIR)/lint,$(RTL_FILES)); status=$$?; \
	  cat $(RTL_CHECK_DIR)/lint/lint.log; exit $$status

# Release 1.1's demultiplexer writes header_table from two always_ff
# processes on one clock, which Verilator's MULTIDRIVEN does not report,
# so the shared writer check must fail it. The same demultiplexer with the
# second process on the falling edge must fail Verilator's MULTIDRIVEN.
LINT_BAD_DIR  := $(RTL_CHECK_DIR)/lint_bad
LINT_BAD_EDGE := $(LINT_BAD_DIR)/edge/hdr_stream_demux.sv

.PHONY: lint-bad
lint-bad:
	@status=0; \
	$(call rtl_lint,$(LINT_BAD_DIR)/release_1_1,$(patsubst $(LINT_DEMUX),$(RELEASE_1_1_RTL)/hdr_stream_demux.sv,$(RTL_FILES))); \
	  lint=$$?; grep -E "^(Shared writer|RTL lint)" $(LINT_BAD_DIR)/release_1_1/lint.log; \
	  if [ $$lint -eq 1 ] && grep -q "^Shared writer: hdr_stream_demux.header_table " $(LINT_BAD_DIR)/release_1_1/lint.log; \
	  then echo "Expected failure: release 1.1's demultiplexer, shared writers of header_table"; \
	  else echo "Bad input not caught: release 1.1's demultiplexer (see $(LINT_BAD_DIR)/release_1_1/lint.log)"; status=1; fi; \
	mkdir -p $(dir $(LINT_BAD_EDGE)); \
	sed '/always_ff @(posedge clk) begin/{N;s/posedge\( clk) begin\n *if (pop & header_second) begin\)/negedge\1/}' \
	  $(RELEASE_1_1_RTL)/hdr_stream_demux.sv > $(LINT_BAD_EDGE); \
	changed=$$(diff $(RELEASE_1_1_RTL)/hdr_stream_demux.sv $(LINT_BAD_EDGE) | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then echo "Bad input not made: $$changed lines changed in $(LINT_BAD_EDGE)"; exit 1; fi; \
	$(call rtl_lint,$(LINT_BAD_DIR)/edge,$(patsubst $(LINT_DEMUX),$(LINT_BAD_EDGE),$(RTL_FILES))); \
	  lint=$$?; grep -E "^(Error MULTIDRIVEN|RTL lint)" $(LINT_BAD_DIR)/edge/lint.log; \
	  if [ $$lint -eq 1 ] && grep -q "^Error MULTIDRIVEN: .*[.']header_table'" $(LINT_BAD_DIR)/edge/lint.log; \
	  then echo "Expected failure: second header process on the falling edge, MULTIDRIVEN on header_table"; \
	  else echo "Bad input not caught: falling-edge demultiplexer (see $(LINT_BAD_DIR)/edge/lint.log)"; status=1; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Equivalence with release 1.1
# ----------------------------------------------------------------------------

PROOF_DIR        := $(RTL_CHECK_DIR)/proof
PROOF_BLACKBOXES := $(RTL_CHECK_SCRIPTS)/blackboxes.sv
PROOF_TIMEOUT    ?= 1800

# $(call rtl_proof,DIR,REFERENCE,REVISED) proves REVISED equal to REFERENCE
# register for register and leaves the verdict in DIR/verdict.txt.
rtl_proof = rm -rf $(1) && mkdir -p $(1) && start=$$(date +%s) && \
  { PROOF_TOP=$(DESIGN) PROOF_OUT=$(1) PROOF_BLACKBOXES=$(PROOF_BLACKBOXES) \
    PROOF_REFERENCE="$(2)" PROOF_REVISED="$(3)" \
    timeout $(PROOF_TIMEOUT) yosys -q -l $(1)/yosys.log -c $(RTL_CHECK_SCRIPTS)/rtl_proof.tcl \
    > $(1)/yosys.out 2>&1 || echo "Proof run ended with exit $$? (see $(1)/yosys.log)" > $(1)/verdict.txt; } && \
  $(PYTHON) $(RTL_CHECK_SCRIPTS)/proof_verdict.py --rtl-registers $(1)/rtl_registers.json \
    --registers $(1)/registers.json --points $(1)/points.txt --status $(1)/status.txt >> $(1)/verdict.txt 2>&1; \
  verdict=$$?; echo "Proof time: $$(( $$(date +%s) - start )) s" >> $(1)/verdict.txt; \
  grep -q "^Proof run ended" $(1)/verdict.txt && verdict=2; (exit $$verdict)

.PHONY: rtl-proof
rtl-proof:
	@$(call rtl_proof,$(PROOF_DIR)/release_1_1,$(RELEASE_1_1_FILES),$(RTL_FILES)); status=$$?; \
	  cat $(PROOF_DIR)/release_1_1/verdict.txt; exit $$status

# Two copies of the reference must fail the proof. In the first, the rounding
# constant of the merge's partial sum is one higher, which must leave the
# points of sum_low_5 unproven. In the second, occluded_out_5 is renamed and
# the final stage runs on clk instead of pixel_clk, which no point can see,
# so the register match must fail on both.
PROOF_BAD_DIR := $(PROOF_DIR)/bad

# Edits of hdr_merge.sv
PROOF_BAD_ROUNDING := 's/d2048;$$/d2049;/'
PROOF_BAD_RENAME   := -e 's/\<occluded_out_5\>/occluded_late_5/g' \
  -e '/always_ff @(posedge pixel_clk) begin/{N;s/pixel_clk\() begin\n *if (stage_valid\[5\]) begin\)/clk\1/}'

# Verdict lines that each copy must produce
PROOF_BAD_CONSTANT  := ^RTL proof: FAIL, .*points unproven ([^)]*u_merge.sum_low_5
PROOF_BAD_REFERENCE := reference registers without a match ([^)]*u_merge.occluded_late_5
PROOF_BAD_REVISED   := revised registers without a match ([^)]*u_merge.occluded_out_5
PROOF_BAD_CLOCK     := registers on another clock[^(]*([^)]*u_merge.out_6

# $(call proof_bad_copy,CASE,SED) copies the reference to CASE/rtl with
# hdr_merge.sv edited by SED.
proof_bad_copy = rm -rf $(PROOF_BAD_DIR)/$(1) && mkdir -p $(PROOF_BAD_DIR)/$(1)/rtl && \
  cp $(RELEASE_1_1_FILES) $(PROOF_BAD_DIR)/$(1)/rtl/ && \
  sed $(2) $(RELEASE_1_1_RTL)/hdr_merge.sv > $(PROOF_BAD_DIR)/$(1)/rtl/hdr_merge.sv && \
  echo "Bad input $(1): $$(diff $(RELEASE_1_1_RTL)/hdr_merge.sv $(PROOF_BAD_DIR)/$(1)/rtl/hdr_merge.sv | grep -c '^>') lines of hdr_merge.sv changed"

# $(call proof_bad_run,CASE,CONDITION) proves CASE and passes only on a
# failed proof whose verdict file ($$verdict) meets CONDITION.
proof_bad_run = $(call rtl_proof,$(PROOF_BAD_DIR)/$(1)/run,$(addprefix $(PROOF_BAD_DIR)/$(1)/rtl/,$(notdir $(RTL_FILES))),$(RTL_FILES)); \
  proof=$$?; verdict=$(PROOF_BAD_DIR)/$(1)/run/verdict.txt; cat $$verdict; \
  if [ $$proof -eq 1 ] && $(2); then echo "Expected failure: $(1)"; \
  else echo "Bad input not caught: $(1) (see $$verdict)"; status=1; fi

.PHONY: rtl-proof-bad
rtl-proof-bad:
	@status=0; \
	$(call proof_bad_copy,constant,$(PROOF_BAD_ROUNDING)); \
	$(call proof_bad_run,constant,grep -q "$(PROOF_BAD_CONSTANT)" $$verdict); \
	$(call proof_bad_copy,register,$(PROOF_BAD_RENAME)); \
	$(call proof_bad_run,register,grep -q "$(PROOF_BAD_REFERENCE)" $$verdict \
	  && grep -q "$(PROOF_BAD_REVISED)" $$verdict && grep -q "$(PROOF_BAD_CLOCK)" $$verdict); \
	exit $$status
