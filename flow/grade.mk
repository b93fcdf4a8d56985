# rce: a speed grade's gap, release 1.0's database and its kit-update ECO
# timed at the grade's constraints. Included by the Makefile; run with GRADE set.

GAP_DIR = $(FLOW_DIR)/gap
GAP_INPUTS = flow/grade_gap.tcl flow/path_summary.py $(FLOW_COMMON) $(BACKEND_COMMON)
gap_timing = @mkdir -p $(1); THREADS=4 STAGE_INPUT=$(2) STAGE_DIR=$(1) $(call layout,flow/grade_gap.tcl,$(1)/grade_gap.log); \
  python3 flow/path_summary.py $(1)/paths_func_ss.txt $(1)/paths_shift_ss.txt --out $(1)/worst_paths.txt

.PHONY: grade-gap
grade-gap: $(GAP_DIR)/release/worst_paths.txt $(GAP_DIR)/eco/worst_paths.txt
	@for database in release eco; do echo "== $$database"; cat $(GAP_DIR)/$$database/units.txt; \
	  grep " setup " $(GAP_DIR)/$$database/timing.txt; done

$(GAP_DIR)/release/worst_paths.txt: private export RC_SCRIPT = $(KIT_OWN_RC_SCRIPT)
$(GAP_DIR)/release/worst_paths.txt: private export EXTRACTION_RULES = $(KIT_OWN_RULES)
$(GAP_DIR)/release/worst_paths.txt: $(call stamps,$(GAP_INPUTS) build/flow/final/$(DESIGN).odb)
	$(call gap_timing,$(@D),build/flow/final/$(DESIGN).odb)

$(GAP_DIR)/eco/worst_paths.txt: $(call stamps,$(GAP_INPUTS) build/flow/eco/final/$(DESIGN).odb)
	$(call gap_timing,$(@D),build/flow/eco/final/$(DESIGN).odb)

# The grade's design description for sign-off: design.json with the grade's
# core clock and functional constraints, so that the bench runs at that clock
.PHONY: design
design: $(FLOW_DIR)/design.json
$(FLOW_DIR)/design.json: design.json flow/grade.mk flow/config.mk
	@mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  clock = next(c for c in design["clocks"] if c["port"] == "core_clk"); \
	  clock["period_ns"] = clock["target_ns"] = float(sys.argv[1]); \
	  design["flow"]["sdc"] = [sys.argv[2]]; \
	  json.dump(design, open("$@", "w"), indent=2)' $(CORE_PERIOD_NS_$(GRADE)) $(FUNC_SDC)
