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

# The grade's clock-sink ECO on its routed database (flow/clock_sinks.tcl):
# sign-off holds every clock pin to 60 ps of slew at the typical corner, and
# the tree builder had put a few registers on a leaf buffer of their gated
# clock across the block. The slew of every clock pin at the typical corner
# is read from the routed database, in a session at that corner alone
# (flow/clock_slew.tcl); the ECO moves the far sinks of each leaf net above
# the target, and the same report on its result fails above the limit. The
# grade's database is the ECO's: build/flow_900/clock_eco/final.
CLOCK_ECO_DIR = $(FLOW_DIR)/clock_eco
export ECO_HOOKS = tools/eco_hooks.tcl
export CLOCK_SLEW_LIMIT_PS = 60
export CLOCK_SLEW_TARGET_PS = 54
export CLOCK_SINK_REACH_UM = 20
clock_slew = @mkdir -p $(dir $(2)); SLEW_LIBS="$(TYPICAL_LIBS)" SLEW_CORNER=TT SLEW_REPORT=$(2) STAGE_INPUT=$(1) $(3) \
  $(call layout,flow/clock_slew.tcl,$(dir $(2))clock_slew.log); tail -1 $(dir $(2))clock_slew.log

.PHONY: clock-eco clock-eco-views
$(CLOCK_ECO_DIR)/select/slew.txt: $(call stamps,flow/clock_slew.tcl $(FLOW_DIR)/final/$(DESIGN).odb $(FLOW_COMMON))
	$(call clock_slew,$(FLOW_DIR)/final/$(DESIGN).odb,$@)
$(CLOCK_ECO_DIR)/route/$(DESIGN).odb: $(call stamps,flow/clock_sinks.tcl flow/eco_util.tcl $(ECO_HOOKS) \
  $(CLOCK_ECO_DIR)/select/slew.txt $(FLOW_DIR)/final/$(DESIGN).odb $(FLOW_COMMON) $(BACKEND_COMMON))
	@mkdir -p $(@D)
	CLOCK_SLEW_REPORT=$(CLOCK_ECO_DIR)/select/slew.txt STAGE_INPUT=$(FLOW_DIR)/final/$(DESIGN).odb STAGE_DIR=$(@D) \
	  $(call layout,flow/clock_sinks.tcl,$(@D)/clock_sinks.log)
	@grep -v '^net \|^route_violations' $(@D)/clock_sinks.txt | head -20
$(eval $(call eco_final,$(CLOCK_ECO_DIR)))
$(CLOCK_ECO_DIR)/check/slew.txt: $(call stamps,flow/clock_slew.tcl $(CLOCK_ECO_DIR)/final/$(DESIGN).odb $(FLOW_COMMON))
	$(call clock_slew,$(CLOCK_ECO_DIR)/final/$(DESIGN).odb,$@,SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS))

clock-eco: $(CLOCK_ECO_DIR)/final/$(DESIGN).gds $(CLOCK_ECO_DIR)/final/cell_mix.txt $(CLOCK_ECO_DIR)/check/slew.txt

# Hand-off views of the grade's database
clock-eco-views: clock-eco
	$(MAKE) --no-print-directory views FINAL=$(CLOCK_ECO_DIR)/final/$(DESIGN) VIEWS_DIR=$(CLOCK_ECO_DIR)/views

# The report seen failing: the grade's routed database before the ECO has
# clock pins above the limit
.PHONY: test-check-clock-slew
test-check-clock-slew: $(FLOW_DIR)/final/$(DESIGN).odb
	@if $(MAKE) --no-print-directory -s $(CLOCK_ECO_DIR)/test/slew.txt > $(CLOCK_ECO_DIR)/test.log 2>&1; then \
	  echo "check-clock-slew passed the routed database before the ECO, which has pins above $(CLOCK_SLEW_LIMIT_PS) ps"; exit 1; \
	else grep -o '[0-9]* clock pins above.*' $(CLOCK_ECO_DIR)/test.log; echo "check-clock-slew failed as it should"; fi
$(CLOCK_ECO_DIR)/test/slew.txt: FORCE
	$(call clock_slew,$(FLOW_DIR)/final/$(DESIGN).odb,$@,SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS))
