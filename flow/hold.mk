# rce: the grade with the grant hold, built as the 900 MHz grade from a patched
# copy of the RTL (GRADE=900 VARIANT=hold). Included by the Makefile.

# The change to the RTL, the reference model and the testbench is a patch on
# a copy, so that the other databases build from the files as they stand
HOLD_PATCH = eco/grant_hold.patch
HOLD_SOURCES = $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))
HOLD_TESTS = +test=hold
HOLD_PERIOD_NS = $(CORE_PERIOD_NS_900)

# Its stamps lie in one folder whatever the grade, so that a call with another
# GRADE finds the copy current and leaves it alone
HOLD_HASH_DIR = build/grant_hold_hash
$(HOLD_HASH_DIR)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi
$(HOLD_SRC)/applied: $(patsubst %,$(HOLD_HASH_DIR)/%.md5,$(HOLD_PATCH) $(HOLD_SOURCES) flow/hold.mk)
	rm -rf $(HOLD_SRC) && mkdir -p $(HOLD_SRC)
	cp --parents $(HOLD_SOURCES) $(HOLD_SRC)
	patch -p1 --quiet --no-backup-if-mismatch -d $(HOLD_SRC) < $(HOLD_PATCH)
	@touch $@
$(HOLD_RTL): $(HOLD_SRC)/applied ;

# The design description of the changed grade: its sources, the new bench
# runs, and the grade's clock and constraints
$(HOLD_SRC)/design.json: $(HOLD_SRC)/applied design.json flow/config.mk
	python3 -c 'import json, sys; design = json.load(open("design.json")); src = sys.argv[1] + "/"; \
	  design["files"] = [src + f for f in design["files"]]; \
	  design["bench"]["files"] = [src + f for f in design["bench"]["files"]]; \
	  design["bench"]["plusargs"] += sys.argv[4].split(","); \
	  design["model"] = src + design["model"]; \
	  clock = next(c for c in design["clocks"] if c["port"] == "core_clk"); \
	  clock["period_ns"] = clock["target_ns"] = float(sys.argv[2]); \
	  design["flow"]["sdc"] = [sys.argv[3]]; \
	  json.dump(design, open("$@", "w"), indent=2)' $(HOLD_SRC) $(HOLD_PERIOD_NS) constraints/func_900.sdc "$(HOLD_TESTS)"

.PHONY: hold-source test-bench-owed-idle
hold-source: $(HOLD_SRC)/design.json

# The hold run on a copy of the changed RTL whose idle count passes over a
# size-0 grant that an entry owes
test-bench-owed-idle: $(CELL_MODELS) hold-source
	@rm -rf $(TEST_DIR)/owed_idle_bad && mkdir -p $(TEST_DIR)/owed_idle_bad
	@cp -r $(HOLD_SRC)/rtl $(TEST_DIR)/owed_idle_bad/rtl
	@cd $(TEST_DIR)/owed_idle_bad && patch -p1 --quiet < $(CURDIR)/tests/cases/owed_idle_bad/idle_without_owed.patch
	@printf '%s\n' $(SIM_MODELS) $(addprefix $(TEST_DIR)/owed_idle_bad/,$(DESIGN_RTL)) $(HOLD_BENCH) \
	  > $(TEST_DIR)/owed_idle_bad/files.f
	@$(call simulate,$(TEST_DIR)/owed_idle_bad/files.f,rce_tb,$(TEST_DIR)/owed_idle_bad.log,$(HOLD_SECONDS),$(CHECK_THREADS),$(HOLD_TESTS) +period_ns=$(HOLD_PERIOD_NS)); \
	  status=0; grep -qx 'BENCH FAIL' $(TEST_DIR)/owed_idle_bad.log && status=1; \
	  $(call expect_failure,owed-idle,$(TEST_DIR)/owed_idle_bad.log,tests/cases/owed_idle_bad/expected.txt)

test-own-checks: test-bench-owed-idle
