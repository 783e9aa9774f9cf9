# ============================================================================
# src.mk  ECO 2 (blend_occluded) sources, cases and bench
# ============================================================================

ECO2_SRC_ROOT         := build/eco2
ECO2_SRC              := $(ECO2_SRC_ROOT)/src
ECO2_SRC_PATCH        := eco/eco2/blend_occluded.patch
ECO2_SRC_DESIGN       := $(ECO2_SRC_ROOT)/design.json
ECO2_SRC_GRADE_DESIGN := build/eco2_1100/design.json
ECO2_SRC_COPIED       := rtl tb model tests doc design.json
ECO2_SRC_CASES        := $(ECO2_SRC)/tests/cases
ECO2_SRC_THREADS      ?= 4
ECO2_BENCH_LIST       := $(ECO2_SRC_ROOT)/bench.f

# Cases written by the patched generator
ECO2_SRC_NEW_CASES  := malformed blend_frames blend_queue blend_reset
ECO2_SRC_FLAG_CASES := blend_frames blend_queue blend_reset

# Every other case of release 2.1 must come out of the patched generator
# byte for byte.
ECO2_SRC_KEPT_CASES := $(filter-out $(ECO2_SRC_NEW_CASES),$(notdir $(patsubst %/,%,$(wildcard tests/cases/*/))))

eco2-bench eco2-bench-faults eco2-bench-release: TOOL_THREADS = $(ECO2_SRC_THREADS)

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# $(call eco2_src_generate,OUT,NAMES,LOGS)
define eco2_src_generate
mkdir -p $(1) $(3) && printf '%s\n' $(2) | xargs -P $(ECO2_SRC_THREADS) -I{} \
  sh -c '$(PYTHON) $(ECO2_SRC)/model/make_cases.py --out $(1) {} > $(3)/{}.log 2>&1 || { tail -5 $(3)/{}.log; exit 1; }'
endef

# $(call eco2_src_compare,OUT,NAMES) sets differ
define eco2_src_compare
differ=""; \
for name in $(2); do \
  if [ ! -d $(ECO2_SRC_CASES)/$$name ] || ! diff -r -q $(ECO2_SRC_CASES)/$$name $(1)/$$name > /dev/null; then \
    differ="$$differ $$name"; fi; \
done
endef

$(ECO2_SRC_ROOT)/src.stamp: FORCE
	@mkdir -p $(ECO2_SRC_ROOT)
	@$(STAMP) $@ $(ECO2_SRC_PATCH) eco/eco2/design_json.py eco/eco2/src.mk $$(find $(ECO2_SRC_COPIED) -type f | sort)

$(ECO2_SRC_DESIGN): $(ECO2_SRC_ROOT)/src.stamp
	rm -rf $(ECO2_SRC) $(ECO2_SRC_ROOT)/generated $(ECO2_SRC_ROOT)/generator && mkdir -p $(ECO2_SRC)
	cp -r $(ECO2_SRC_COPIED) $(ECO2_SRC)/
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO2_SRC) < $(ECO2_SRC_PATCH)
	@$(call eco2_src_generate,$(ECO2_SRC_CASES),$(ECO2_SRC_NEW_CASES),$(ECO2_SRC_ROOT)/generator) \
	  || { echo "ECO 2 cases: FAIL, the generator stopped"; exit 1; }
	@[ -n "$(ECO2_SRC_KEPT_CASES)" ] || { echo "ECO 2 cases: FAIL, no case of release 2.1 in tests/cases"; exit 1; }
	@$(call eco2_src_generate,$(ECO2_SRC_ROOT)/generated,$(ECO2_SRC_KEPT_CASES),$(ECO2_SRC_ROOT)/generator) \
	  || { echo "ECO 2 cases: FAIL, the generator stopped"; exit 1; }
	@$(call eco2_src_compare,$(ECO2_SRC_ROOT)/generated,$(ECO2_SRC_KEPT_CASES)); \
	  if [ -n "$$differ" ]; then echo "ECO 2 cases: FAIL, the patched generator changes$$differ"; exit 1; fi; \
	  malformed=changed; diff -r -q tests/cases/malformed $(ECO2_SRC_CASES)/malformed > /dev/null && malformed=unchanged; \
	  blended=$$(for name in $(ECO2_SRC_NEW_CASES); do printf ' %s %s,' $$name $$(sed -n 's/^blended //p' $(ECO2_SRC_CASES)/$$name/case.txt | grep . || echo 0); done); \
	  echo "ECO 2 cases: PASS, $(words $(ECO2_SRC_KEPT_CASES)) cases of release 2.1 byte-identical, malformed $$malformed, occluded blocks blended:$${blended%,}"
	$(PYTHON) eco/eco2/design_json.py $(ECO2_SRC) $@.partial
	mv $@.partial $@

$(ECO2_SRC_GRADE_DESIGN): $(ECO2_SRC_DESIGN) flow/grade_design_json.py
	mkdir -p $(dir $@)
	$(PYTHON) flow/grade_design_json.py $(ECO2_SRC_DESIGN) $@.partial --period-ns 0.909 \
	  --config $(GRADE_1100_FLOW) --sdc $(GRADE_1100_FUNC)
	mv $@.partial $@

.PHONY: eco2-src
eco2-src: $(ECO2_SRC_DESIGN) $(ECO2_SRC_GRADE_DESIGN)

# A model that blends every occluded block must change a case of release
# 2.1, and the flag case with every flag cleared must stop the generator.
ECO2_SRC_BAD_DIR := $(ECO2_SRC_ROOT)/bad

.PHONY: eco2-src-bad
eco2-src-bad: $(ECO2_SRC_DESIGN)
	@rm -rf $(ECO2_SRC_BAD_DIR)/model $(ECO2_SRC_BAD_DIR)/cases && mkdir -p $(ECO2_SRC_BAD_DIR)/cases
	@cp -r $(ECO2_SRC)/model $(ECO2_SRC_BAD_DIR)/model
	@sed -i "s/occluded_block = motion\['occluded'\] and not header.blend_occluded/occluded_block = False/" \
	  $(ECO2_SRC_BAD_DIR)/model/hdr_model.py
	@bad=0; \
	if cmp -s $(ECO2_SRC)/model/hdr_model.py $(ECO2_SRC_BAD_DIR)/model/hdr_model.py; then \
	  echo "ECO 2 bad model: FAIL, the edit changed nothing"; exit 1; fi; \
	$(PYTHON) $(ECO2_SRC_BAD_DIR)/model/make_cases.py --out $(ECO2_SRC_BAD_DIR)/cases gaps workload > $(ECO2_SRC_BAD_DIR)/model.log 2>&1 \
	  || { tail -5 $(ECO2_SRC_BAD_DIR)/model.log; echo "ECO 2 bad model: FAIL, the generator stopped"; exit 1; }; \
	$(call eco2_src_compare,$(ECO2_SRC_BAD_DIR)/cases,gaps workload); \
	if [ -n "$$differ" ]; then echo "Expected failure: bad model: the patched generator changes$$differ"; \
	else echo "Bad input not caught: bad model: gaps and workload unchanged"; bad=1; fi; \
	$(PYTHON) -c "import sys; sys.path.insert(0, '$(ECO2_SRC)/model'); import make_cases as cases; \
spec = cases.case_blend_frames(); [setattr(frame.header, 'blend_occluded', 0) for frame in spec['frames']]; \
cases.write_case('blend_frames', spec, '$(ECO2_SRC_BAD_DIR)/cases')" > $(ECO2_SRC_BAD_DIR)/flags.log 2>&1; status=$$?; \
	found=$$(grep -m1 -o "no occluded block is merged with blend_occluded set" $(ECO2_SRC_BAD_DIR)/flags.log); \
	if [ $$status != 0 ] && [ -n "$$found" ]; then echo "Expected failure: flags cleared: blend_frames: $$found"; \
	else tail -5 $(ECO2_SRC_BAD_DIR)/flags.log; echo "Bad input not caught: flags cleared, exit status $$status"; bad=1; fi; \
	if [ $$bad != 0 ]; then echo "ECO 2 source bad inputs: FAIL"; exit 1; fi; \
	echo "ECO 2 source bad inputs: PASS, both fail as expected"

# ----------------------------------------------------------------------------
# Bench runs on the patched RTL
# ----------------------------------------------------------------------------

$(ECO2_BENCH_LIST): $(ECO2_SRC_DESIGN)
	{ echo "// generated by eco/eco2/src.mk from $(ECO2_SRC)/tb/bench.f"; \
	  sed -E 's|^([^-/[:space:]])|$(ECO2_SRC)/\1|' $(ECO2_SRC)/tb/bench.f; } > $@

# Sign-off's runs
ECO2_BENCH_RUNS = $(PYTHON) -c 'import json; print("\n".join(json.load(open("$(ECO2_SRC_DESIGN)"))["bench"]["plusargs"]))'

# $(call eco2_bench_runs,LIST,FOLDER,RUNS) sets passed, failed, caught (runs
# failed on an output beat), first (its first error) and total.
define eco2_bench_runs
rm -rf $(2) && mkdir -p $(2); \
passed=0; failed=0; caught=""; first=""; total=0; \
while IFS= read -r plusargs; do \
  name=$$(echo "$$plusargs" | sed -e 's/ +cases=[^ ]*//' -e 's/^+//' -e 's/ +/,/g'); \
  log=$(2)/$$name.log; \
  $(call bench_sim,$(1),$$plusargs,$$log); \
  total=$$(awk -v total=$$total -v seconds=$$seconds 'BEGIN { printf "%.1f", total + seconds }'); \
  if [ "$$status" = 0 ] && [ "$$closing" = "BENCH PASS" ]; then passed=$$((passed + 1)); \
  else \
    failed=$$((failed + 1)); \
    error=$$(grep -m1 -E "^hdr_tb: error at cycle [0-9]+: output beat " $$log); \
    if [ "$$status" != 124 ] && [ "$$closing" = "BENCH FAIL" ] && [ -n "$$error" ]; then \
      caught="$$caught $$name"; [ -n "$$first" ] || first="$$name: $${error#hdr_tb: }"; fi; \
  fi; \
done < $(3)
endef

.PHONY: eco2-bench
eco2-bench: $(ECO2_BENCH_LIST)
	@if [ -z "$(SIM_RUN)" ]; then echo "ECO 2 bench: FAIL, SIM_RUN is not set (tools/tools.mk)"; exit 1; fi
	@$(ECO2_BENCH_RUNS) > $(ECO2_SRC_ROOT)/runs.txt && [ -s $(ECO2_SRC_ROOT)/runs.txt ] \
	  || { echo "ECO 2 bench: FAIL, no runs in $(ECO2_SRC_DESIGN)"; exit 1; }
	@$(call eco2_bench_runs,$(ECO2_BENCH_LIST),$(ECO2_SRC_ROOT)/bench,$(ECO2_SRC_ROOT)/runs.txt); \
	for log in $(ECO2_SRC_ROOT)/bench/*.log; do \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); echo "  $$(basename $$log .log): $${verdict:-no verdict}"; done; \
	awk '/^hdr_tb: test / { name = $$3; sub(",", "", name) } \
	     /^hdr_tb: blend: / { print name, $$3 }' $(ECO2_SRC_ROOT)/bench/*.log > $(ECO2_SRC_ROOT)/blended.txt; \
	bad=0; counts=""; \
	for name in $(ECO2_SRC_FLAG_CASES); do \
	  count=$$(awk -v name=$$name '$$1 == name { print $$2 }' $(ECO2_SRC_ROOT)/blended.txt | head -1); \
	  counts="$$counts $$name $${count:-none},"; \
	  if [ -z "$$count" ] || [ "$$count" -lt 1 ]; then \
	    echo "ECO 2 bench: no run reports an occluded block blended in $$name"; bad=1; fi; \
	done; \
	if [ $$failed != 0 ] || [ $$passed = 0 ] || [ $$bad != 0 ]; then \
	  echo "ECO 2 bench: FAIL, $$passed runs passed, $$failed failed, simulation $$total s (see $(ECO2_SRC_ROOT)/bench)"; exit 1; fi; \
	echo "ECO 2 bench: PASS, $$passed runs passed, simulation $$total s, occluded blocks blended:$${counts%,}"

# ----------------------------------------------------------------------------
# Bench faults of the patched RTL
# ----------------------------------------------------------------------------

# Flag ignored, flag of the next frame in the queue, flag inverted
ECO2_BENCH_FAULTS := flag_ignored next_frame flag_inverted
eco2_bench_edit_flag_ignored  := s/occluded_1 <= pixel_occluded & ~current_blend;/occluded_1 <= pixel_occluded;/
eco2_bench_edit_next_frame    := /assign current_blend =/s/queue_blend\[2\] : \(.*\) ? queue_blend\[1\] : queue_blend\[0\];/queue_blend[0] : \1 ? queue_blend[2] : queue_blend[1];/
eco2_bench_edit_flag_inverted := s/occluded_1 <= pixel_occluded & ~current_blend;/occluded_1 <= pixel_occluded \& current_blend;/

ECO2_BENCH_MERGE := $(ECO2_SRC)/rtl/hdr_merge.sv

$(ECO2_SRC_ROOT)/faults/%/bench.f: $(ECO2_BENCH_LIST) eco/eco2/src.mk
	@mkdir -p $(dir $@)
	@sed '$(eco2_bench_edit_$*)' $(ECO2_BENCH_MERGE) > $(dir $@)hdr_merge.sv.partial
	@removed=$$(diff $(ECO2_BENCH_MERGE) $(dir $@)hdr_merge.sv.partial | grep -c '^<'); \
	  added=$$(diff $(ECO2_BENCH_MERGE) $(dir $@)hdr_merge.sv.partial | grep -c '^>'); \
	  if [ "$$removed" != 1 ] || [ "$$added" != 1 ]; then \
	    echo "ECO 2 bench fault $*: FAIL, the edit changed $$removed lines of $(ECO2_BENCH_MERGE), not 1"; exit 1; fi
	@{ echo "// generated by eco/eco2/src.mk from $(ECO2_BENCH_MERGE), fault $*"; \
	  cat $(dir $@)hdr_merge.sv.partial; } > $(dir $@)hdr_merge.sv
	@rm $(dir $@)hdr_merge.sv.partial
	@{ echo "// generated by eco/eco2/src.mk from $(ECO2_BENCH_LIST), fault $*"; \
	  sed 's|^$(ECO2_BENCH_MERGE)$$|$(dir $@)hdr_merge.sv|' $(ECO2_BENCH_LIST) | grep -v '^//'; } > $@.partial
	@grep -qx '$(dir $@)hdr_merge.sv' $@.partial \
	  || { echo "ECO 2 bench fault $*: FAIL, $(ECO2_BENCH_LIST) names no $(ECO2_BENCH_MERGE)"; rm -f $@.partial; exit 1; }
	@mv $@.partial $@

# The 4 x 3 frames of blend_frames never have three in flight, so a copy
# of the case that needs that corner must fail.
ECO2_BENCH_BAD_CASES   := $(ECO2_SRC_ROOT)/faults/cases
ECO2_BENCH_BAD_MESSAGE := cover: 0 headers with three frames in flight, 4 needed

# The patched RTL must pass every run first (eco2-bench). Each fault must
# then fail at least one run on a wrong output beat, and the bad case
# must fail with its message. All runs go on after a failure.
.PHONY: eco2-bench-faults
eco2-bench-faults: eco2-bench $(foreach fault,$(ECO2_BENCH_FAULTS),$(ECO2_SRC_ROOT)/faults/$(fault)/bench.f)
	@bad=0; \
	for fault in $(ECO2_BENCH_FAULTS); do \
	  $(call eco2_bench_runs,$(ECO2_SRC_ROOT)/faults/$$fault/bench.f,$(ECO2_SRC_ROOT)/faults/$$fault/runs,$(ECO2_SRC_ROOT)/runs.txt); \
	  if [ -n "$$caught" ]; then \
	    echo "Expected failure: fault $$fault: $$failed of $$((passed + failed)) runs fail on output beats ($${caught# }), first $$first, simulation $$total s"; \
	  else \
	    echo "Bad input not caught: fault $$fault: $$passed runs passed, $$failed failed, none on an output beat"; bad=1; fi; \
	done; \
	folder=$(ECO2_BENCH_BAD_CASES)/blend_frames; log=$(ECO2_SRC_ROOT)/faults/three_frames.log; \
	rm -rf $$folder && mkdir -p $$folder && cp $(ECO2_SRC_CASES)/blend_frames/* $$folder/ \
	  && sed -i '1s|^// generated by .*|// generated by eco/eco2/src.mk from $(ECO2_SRC_CASES)/blend_frames, bad case three_frames|' $$folder/case.txt \
	  && echo "need three_frames 4" >> $$folder/case.txt \
	  || { echo "ECO 2 bad case three_frames: FAIL, cannot write $$folder"; exit 1; }; \
	$(call bench_sim,$(ECO2_BENCH_LIST),+test=blend_frames +cases=$(ECO2_BENCH_BAD_CASES),$$log); \
	found=$$(grep -m1 -F "$(ECO2_BENCH_BAD_MESSAGE)" $$log); \
	if [ "$$status" != 0 ] && [ "$$status" != 124 ] && [ "$$closing" = "BENCH FAIL" ] && [ -n "$$found" ]; then \
	  echo "Expected failure: bad case three_frames: $${found#hdr_tb: error at cycle * }, $$seconds s"; \
	else \
	  echo "Bad input not caught: bad case three_frames, exit status $$status, $${closing:-no verdict} (see $$log)"; bad=1; fi; \
	if [ $$bad != 0 ]; then echo "ECO 2 bench faults: FAIL"; exit 1; fi; \
	echo "ECO 2 bench faults: PASS, each of the $(words $(ECO2_BENCH_FAULTS)) faults and the bad case fails"

# ----------------------------------------------------------------------------
# Release 2.1's RTL against the flag cases
# ----------------------------------------------------------------------------

# The copy's bench, because the release bench cannot read the blended lines
ECO2_BENCH_RELEASE_LIST := $(ECO2_SRC_ROOT)/release/bench.f

$(ECO2_BENCH_RELEASE_LIST): $(ECO2_BENCH_LIST) tb/bench.f
	@mkdir -p $(dir $@)
	{ echo "// generated by eco/eco2/src.mk from tb/bench.f, release RTL with the bench of $(ECO2_SRC)"; \
	  sed -E 's|^(tb/[^[:space:]]*)$$|$(ECO2_SRC)/\1|' tb/bench.f; } > $@

.PHONY: eco2-bench-release
eco2-bench-release: eco2-bench $(ECO2_BENCH_RELEASE_LIST)
	@printf '+test=%s +cases=$(ECO2_SRC_CASES)\n' $(ECO2_SRC_FLAG_CASES) > $(ECO2_SRC_ROOT)/release/runs.txt
	@$(call eco2_bench_runs,$(ECO2_BENCH_RELEASE_LIST),$(ECO2_SRC_ROOT)/release/runs,$(ECO2_SRC_ROOT)/release/runs.txt); \
	missed=$$(for name in $(ECO2_SRC_FLAG_CASES); do echo " $$caught " | grep -q " test=$$name " || printf ' %s' $$name; done); \
	if [ -n "$$missed" ]; then \
	  echo "Bad input not caught: release 2.1 RTL passes or fails off an output beat in$$missed"; \
	  echo "ECO 2 release RTL: FAIL"; exit 1; fi; \
	echo "Expected failure: release 2.1 RTL fails every flag case on an output beat ($${caught# }), first $$first, simulation $$total s"; \
	echo "ECO 2 release RTL: PASS"
