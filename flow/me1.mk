# rce: the grant hold, a change made in the metal layers of the 900 MHz
# grade's routed database with its spare cells (release 1.2). Included by the
# Makefile; the layout targets run with GRADE=900.

# The change to the RTL, the reference model and the testbench is a patch on
# a copy, so that the released files still build the earlier databases
ME1_SOURCE_PATCH = eco/grant_hold.patch
ME1_SRC = build/grant_hold
ME1_SOURCES = $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))
ME1_RTL := $(addprefix $(ME1_SRC)/,$(RTL_FILES))
ME1_TESTS = +test=hold
ME1_PERIOD_NS = $(CORE_PERIOD_NS_900)

# Its stamps lie in one folder whatever the grade, so that a call with another
# GRADE finds the copy current and leaves it alone
ME1_HASH_DIR = build/grant_hold_hash
$(ME1_HASH_DIR)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi
$(ME1_SRC)/applied: $(patsubst %,$(ME1_HASH_DIR)/%.md5,$(ME1_SOURCE_PATCH) $(ME1_SOURCES) flow/me1.mk)
	rm -rf $(ME1_SRC) && mkdir -p $(ME1_SRC)
	cp --parents $(ME1_SOURCES) $(ME1_SRC)
	patch -p1 --quiet --no-backup-if-mismatch -d $(ME1_SRC) < $(ME1_SOURCE_PATCH)
	@touch $@
$(ME1_RTL): $(ME1_SRC)/applied ;

# The design description of the changed grade: its sources, the new bench
# runs, and the grade's clock and constraints
$(ME1_SRC)/design.json: $(ME1_SRC)/applied design.json flow/config.mk
	python3 -c 'import json, sys; design = json.load(open("design.json")); src = sys.argv[1] + "/"; \
	  design["files"] = [src + f for f in design["files"]]; \
	  design["bench"]["files"] = [src + f for f in design["bench"]["files"]]; \
	  design["bench"]["plusargs"] += sys.argv[4].split(","); \
	  design["model"] = src + design["model"]; \
	  clock = next(c for c in design["clocks"] if c["port"] == "core_clk"); \
	  clock["period_ns"] = clock["target_ns"] = float(sys.argv[2]); \
	  design["flow"]["sdc"] = [sys.argv[3]]; \
	  json.dump(design, open("$@", "w"), indent=2)' $(ME1_SRC) $(ME1_PERIOD_NS) constraints/func_900.sdc "$(ME1_TESTS)"

.PHONY: me1-source me1 me1-views
me1-source: $(ME1_SRC)/design.json

ifneq ($(GRADE),)
ME1_DIR = $(FLOW_DIR)/me1
export ME1_PATCH = eco/grant_hold_me1.txt
export ME1_HOOKS = tools/eco_hooks.tcl

# The changed RTL synthesized at the grade's settings, the reference of the
# equivalence check at sign-off
$(ME1_DIR)/synth/$(DESIGN).v: private export RTL_FILES = $(ME1_RTL)
$(ME1_DIR)/synth/$(DESIGN).v: $(call stamps,$(ME1_RTL) tools/synth.tcl $(SYNTH_SDC) flow/config.mk $(KIT_BANNED))
	@mkdir -p $(@D)
	$(call synthesize,$(@D))

# The patch on the routed database, then fill, DEF, netlist and timing
$(ME1_DIR)/route/$(DESIGN).odb: $(call stamps,flow/me1.tcl flow/eco_util.tcl $(ME1_PATCH) $(ME1_HOOKS) \
  $(FLOW_DIR)/final/$(DESIGN).odb $(FLOW_COMMON) $(BACKEND_COMMON))
	@mkdir -p $(@D)
	STAGE_INPUT=$(FLOW_DIR)/final/$(DESIGN).odb STAGE_DIR=$(@D) $(call layout,flow/me1.tcl,$(@D)/me1.log)
	@cat $(@D)/me1.txt | grep -v '^pin \|^net '
$(eval $(call eco_final,$(ME1_DIR)))

me1: $(ME1_DIR)/final/$(DESIGN).gds $(ME1_DIR)/final/cell_mix.txt $(ME1_DIR)/synth/$(DESIGN).v $(ME1_SRC)/design.json

# The README's picture: the grade's routed layout with the changed nets drawn
# over it (committed, made here)
.PHONY: me1-image
me1-image: $(ME1_DIR)/final/$(DESIGN).def
	awk '$$1 == "net" { print $$2 }' $(ME1_DIR)/route/me1.txt > $(ME1_DIR)/route/changed_nets.txt
	python3 flow/image_routed.py --gds $(FLOW_DIR)/final/$(DESIGN).gds --def $(ME1_DIR)/final/$(DESIGN).def \
	  --nets $(ME1_DIR)/route/changed_nets.txt --out doc/layout_routed_900_me1.png --width 900

me1-views: me1
	$(MAKE) --no-print-directory views FINAL=$(ME1_DIR)/final/$(DESIGN) VIEWS_DIR=$(ME1_DIR)/views

# The grant hold's views against the grade's as released at 1.1, both as
# built; make me1-views and make views write them
.PHONY: me1-views-diff
me1-views-diff:
	@$(call views_diff,$(FLOW_DIR)/views,$(ME1_DIR)/views)
else
me1 me1-views me1-views-diff me1-image:
	@echo "$@ is made on the 900 MHz grade: make $@ GRADE=900"; exit 1
endif

# The hold run on a copy of the changed RTL whose idle count passes over a
# size-0 grant that an entry owes
.PHONY: test-bench-owed-idle
test-bench-owed-idle: $(CELL_MODELS) me1-source
	@rm -rf $(TEST_DIR)/owed_idle_bad && mkdir -p $(TEST_DIR)/owed_idle_bad
	@cp -r $(ME1_SRC)/rtl $(TEST_DIR)/owed_idle_bad/rtl
	@cd $(TEST_DIR)/owed_idle_bad && patch -p1 --quiet < $(CURDIR)/tests/cases/owed_idle_bad/idle_without_owed.patch
	@printf '%s\n' $(SIM_MODELS) $(addprefix $(TEST_DIR)/owed_idle_bad/,$(RTL_FILES)) $(HOLD_BENCH) \
	  > $(TEST_DIR)/owed_idle_bad/files.f
	@$(call simulate,$(TEST_DIR)/owed_idle_bad/files.f,rce_tb,$(TEST_DIR)/owed_idle_bad.log,$(HOLD_SECONDS),$(CHECK_THREADS),$(ME1_TESTS) +period_ns=$(ME1_PERIOD_NS)); \
	  status=0; grep -qx 'BENCH FAIL' $(TEST_DIR)/owed_idle_bad.log && status=1; \
	  $(call expect_failure,owed-idle,$(TEST_DIR)/owed_idle_bad.log,tests/cases/owed_idle_bad/expected.txt)

test-own-checks: test-bench-owed-idle
