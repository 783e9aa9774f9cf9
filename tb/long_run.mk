# ============================================================================
# long_run.mk  Long back-to-back frame run of the bench
# ============================================================================

PYTHON ?= python3

LONG_DIR       := build/long
LONG_CASES     := $(LONG_DIR)/cases
LONG_GENERATOR := model/make_long_case.py
LONG_MODEL     := model/hdr_model.py
LONG_BENCH     := tb/bench.f

# A frame of 128 x 96 blocks holds 12,288 blocks, 48 more than 17 turns of
# the 720-entry vector ring, so the ring wraps 17 times inside every frame and
# each later frame starts at another entry (48, then 96). The pixel path's lag
# of 130 blocks and the filter's reach of 129 blocks cross every wrap, and the
# last block row of a frame is filtered while the next frame writes the
# entries after it. Any other size must keep its block count off a multiple
# of 720 and above it.
LONG_WIDTH   ?= 128
LONG_HEIGHT  ?= 96
LONG_FRAMES  ?= 3
LONG_TIMEOUT ?= 900

# The simulator runs on four threads here.
LONG_THREADS ?= 4
long-%: TOOL_THREADS = $(LONG_THREADS)

# ----------------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------------

LONG_CASE     := $(LONG_CASES)/long
LONG_BAD_CASE := $(LONG_CASES)/long_bad

define long_generate
rm -rf $(LONG_CASE) && mkdir -p $(LONG_CASES); \
$(PYTHON) $(LONG_GENERATOR) --out $(LONG_CASES) --name long --width $(LONG_WIDTH) \
  --height $(LONG_HEIGHT) --frames $(LONG_FRAMES) > $(LONG_DIR)/generate.log 2>&1 \
  || { cat $(LONG_DIR)/generate.log; rm -f $(LONG_CASE)/case.txt; exit 1; }
endef

$(LONG_DIR)/case.stamp: FORCE
	@scripts/content_stamp.sh $@ $(LONG_GENERATOR) $(LONG_MODEL) -- $(LONG_WIDTH) $(LONG_HEIGHT) $(LONG_FRAMES)

$(LONG_CASE)/case.txt: $(LONG_DIR)/case.stamp
	@$(long_generate)

# The last frame's block at its first ring wrap gets one altered pixel. The
# copy shares the stimulus and keeps the banner, so only that beat differs.
$(LONG_BAD_CASE)/altered.txt: $(LONG_CASE)/case.txt
	@$(PYTHON) $(LONG_GENERATOR) --out $(LONG_CASES) --name long_bad --damage $(LONG_CASE) \
	  > $(LONG_DIR)/damage.log 2>&1 || { cat $(LONG_DIR)/damage.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Bench run
# ----------------------------------------------------------------------------

# $(call long_bench,TEST,DIR) runs the bench on one case and keeps its log,
# exit status and wall time in DIR.
define long_bench
if [ -z "$(SIM_RUN)" ]; then echo "Long run: FAIL, SIM_RUN is not set (tools/tools.mk)"; exit 1; fi; \
rm -rf $(2) && mkdir -p $(2); \
start=$$(date +%s.%N); \
timeout $(LONG_TIMEOUT) $(SIM_RUN) -f $(LONG_BENCH) --top hdr_tb +cases=$(LONG_CASES) +test=$(1) \
  > $(2)/sim.log 2>&1; \
echo $$? > $(2)/status; \
end=$$(date +%s.%N); \
awk -v start=$$start -v end=$$end 'BEGIN { printf "%.1f\n", end - start }' > $(2)/seconds
endef

# $(call long_summary,DIR,CASE) prints the bench's own lines and sets
# cycles, errors and summary from its closing line. A log without that line
# leaves them empty.
define long_summary
status=$$(cat $(1)/status); seconds=$$(cat $(1)/seconds); \
grep -E "^hdr_tb: test |^hdr_tb: [0-9]+ cycles, |^BENCH " $(1)/sim.log; \
summary=$$(grep -E "^hdr_tb: [0-9]+ cycles, " $(1)/sim.log | tail -1); \
cycles=$$(echo "$$summary" | sed -nE 's/^hdr_tb: ([0-9]+) cycles, .*/\1/p'); \
errors=$$(echo "$$summary" | sed -nE 's/.*after the last reset, ([0-9]+) errors$$/\1/p'); \
beats=$$(grep -v "^//" $(2)/case.txt | head -1 | awk '{ print $$1 " input beats, 0 output beats before and " $$2 " after" }'); \
rate=$$(awk -v cycles="$$cycles" -v seconds=$$seconds 'BEGIN { if (cycles > 0 && seconds > 0) printf "%.0f", cycles / seconds }')
endef

# The case is written again on every run, so that the figures belong to the
# run. A pass needs exit status 0, BENCH PASS and no BENCH FAIL, the
# requested frames, every beat in and out, and no error.
.PHONY: long-run
long-run: $(LONG_DIR)/case.stamp
	@$(long_generate)
	@grep -E "^(long|frame|pixel|generation)" $(LONG_DIR)/generate.log
	@$(call long_bench,long,$(LONG_DIR)/run)
	@$(call long_summary,$(LONG_DIR)/run,$(LONG_CASE)); \
	line=""; \
	if [ "$$status" = 124 ]; then line="the simulator was stopped after $(LONG_TIMEOUT) s"; \
	elif [ -z "$$summary" ]; then line="no closing line from the bench"; \
	elif ! grep -q "^BENCH PASS$$" $(LONG_DIR)/run/sim.log; then line="no BENCH PASS"; \
	elif grep -q "^BENCH FAIL" $(LONG_DIR)/run/sim.log; then line="BENCH FAIL"; \
	elif [ "$$status" != 0 ]; then line="simulator exit status $$status"; \
	elif ! grep -qE "^hdr_tb: test long, .* $(LONG_FRAMES) frames of $(LONG_WIDTH) x $(LONG_HEIGHT) blocks$$" $(LONG_DIR)/run/sim.log; then \
	  line="the bench did not load $(LONG_FRAMES) frames of $(LONG_WIDTH) x $(LONG_HEIGHT) blocks"; \
	elif ! echo "$$summary" | grep -qF "$$beats"; then line="beats short of case.txt ($$beats)"; \
	elif [ "$$errors" != 0 ]; then line="$$errors errors"; fi; \
	if [ -n "$$line" ]; then \
	  tail -15 $(LONG_DIR)/run/sim.log; \
	  echo "Long run: FAIL, $$line, $${cycles:+$$cycles cycles, }simulation $$seconds s (see $(LONG_DIR)/run/sim.log)"; exit 1; fi; \
	echo "Long run: PASS, $(LONG_FRAMES) frames of $(LONG_WIDTH) x $(LONG_HEIGHT) blocks," \
	  "$$cycles cycles, simulation $$seconds s ($$rate cycles/s), $$(grep "^generation" $(LONG_DIR)/generate.log)"

# The bench must stop on the altered beat alone: one error, at that beat.
.PHONY: long-run-bad
long-run-bad: $(LONG_BAD_CASE)/altered.txt
	@cat $(LONG_DIR)/damage.log
	@$(call long_bench,long_bad,$(LONG_DIR)/run_bad)
	@$(call long_summary,$(LONG_DIR)/run_bad,$(LONG_BAD_CASE)); \
	beat=$$(grep -v "^//" $(LONG_BAD_CASE)/altered.txt | awk '{ print $$1 }'); \
	caught=$$(grep -E "^hdr_tb: error at cycle [0-9]+: output beat $$beat \(" $(LONG_DIR)/run_bad/sim.log | head -1); \
	echo "Simulation $$seconds s, $$cycles cycles, exit status $$status"; \
	if [ -n "$$beat" ] && [ -n "$$caught" ] && [ "$$errors" = 1 ] && [ "$$status" != 0 ] && [ "$$status" != 124 ] \
	   && grep -q "^BENCH FAIL" $(LONG_DIR)/run_bad/sim.log && ! grep -q "^BENCH PASS" $(LONG_DIR)/run_bad/sim.log; then \
	  echo "Expected failure: $$caught"; \
	else \
	  tail -15 $(LONG_DIR)/run_bad/sim.log; \
	  echo "Bad input not caught: altered beat $$beat, $$errors errors (see $(LONG_DIR)/run_bad/sim.log)"; exit 1; fi

# ----------------------------------------------------------------------------
# Generator against the reference model
# ----------------------------------------------------------------------------

# The long case comes from array code in the generator. On a strip of the
# same width, which also wraps the ring in both frames, it must write the same
# files as the reference model alone.
LONG_CHECK_DIR    := $(LONG_DIR)/model
LONG_CHECK_HEIGHT ?= 8
LONG_CHECK_FILES  := case.txt stimulus.hex expected.hex

long_check_case = $(PYTHON) $(LONG_GENERATOR) --out $(LONG_CHECK_DIR)/$(1) --name strip --width $(LONG_WIDTH) \
  --height $(LONG_CHECK_HEIGHT) --frames 2 $(2) > $(LONG_CHECK_DIR)/$(1).log 2>&1 \
  || { cat $(LONG_CHECK_DIR)/$(1).log; exit 1; }

# $(call long_compare,DIR) compares DIR with the reference case and sets
# differences to the files that differ, with cmp's line.
long_compare = differences=""; for file in $(LONG_CHECK_FILES); do \
  [ -r $(1)/$$file ] && [ -r $(LONG_CHECK_DIR)/reference/strip/$$file ] \
    || { differences="$$differences $$file: missing;"; continue; }; \
  result=$$(cmp $(1)/$$file $(LONG_CHECK_DIR)/reference/strip/$$file 2>&1) \
    || differences="$$differences $$file: $${result:-cmp failed};"; done

$(LONG_CHECK_DIR)/reference.stamp: FORCE
	@scripts/content_stamp.sh $@ $(LONG_GENERATOR) $(LONG_MODEL) -- $(LONG_WIDTH) $(LONG_CHECK_HEIGHT)

$(LONG_CHECK_DIR)/reference/strip/case.txt: $(LONG_CHECK_DIR)/reference.stamp
	@rm -rf $(LONG_CHECK_DIR)/reference && mkdir -p $(LONG_CHECK_DIR)
	@$(call long_check_case,reference,--reference)
	@grep "^generation" $(LONG_CHECK_DIR)/reference.log | sed "s/^/reference /"

.PHONY: long-model-check
long-model-check: $(LONG_CHECK_DIR)/reference/strip/case.txt
	@rm -rf $(LONG_CHECK_DIR)/fast
	@$(call long_check_case,fast,)
	@grep -E "^(strip|generation)" $(LONG_CHECK_DIR)/fast.log
	@$(call long_compare,$(LONG_CHECK_DIR)/fast/strip); \
	if [ -n "$$differences" ]; then echo "Long case model: FAIL,$$differences"; exit 1; fi; \
	echo "Long case model: PASS, $(LONG_CHECK_FILES) equal to the reference model's"

# A copy of the generator's case with one altered pixel must differ from the
# reference in expected.hex alone, at the altered beat.
.PHONY: long-model-check-bad
long-model-check-bad: long-model-check
	@rm -rf $(LONG_CHECK_DIR)/bad
	@$(PYTHON) $(LONG_GENERATOR) --out $(LONG_CHECK_DIR)/bad --name strip \
	  --damage $(LONG_CHECK_DIR)/fast/strip
	@$(call long_compare,$(LONG_CHECK_DIR)/bad/strip); \
	beat=$$(grep -v "^//" $(LONG_CHECK_DIR)/bad/strip/altered.txt | awk '{ print $$1 }'); \
	if echo "$$differences" | grep -qE "^ expected.hex: .* line $$((beat + 2));$$"; then \
	  echo "Expected failure: Long case model: FAIL,$$differences"; \
	else echo "Bad input not caught: altered beat $$beat, differences:$${differences:- none}"; exit 1; fi

FORCE:
