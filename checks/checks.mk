# rce: the block's own checks of what sign-off does not measure, on the final
# layout unless CHECK_NETLIST names another netlist. Included by the Makefile.

CHECK_DIR = build/checks
CHECK_THREADS = 2
CHECK_NETLIST = $(FLOW_DIR)/final/$(DESIGN).v
CHECK_CHAINS = $(FLOW_DIR)/scan_stitch/chains.txt
CHECK_SECONDS = 300
FLUSH_SECONDS = 300
XPROP_SECONDS = 300

CELL_MODELS = $(CHECK_DIR)/models/cells.v
SIM_MODELS = $(CELL_MODELS) checks/fakeram_256x64.v

OWN_CHECKS = scan-flush xprop vt-share full-scan

.PHONY: own-checks $(addprefix check-,$(OWN_CHECKS)) test-own-checks $(addprefix test-check-,$(OWN_CHECKS))

# $(call check_inputs,NAME,FILES): the check NAME fails on a missing file
check_inputs = for file in $(2); do test -f $$file || { echo "FAIL missing $$file"; echo "RESULT $(1) FAIL missing input"; exit 1; }; done

# $(call script,NAME,COMMAND): a script of the check NAME, within CHECK_SECONDS
script = timeout --kill-after=10 $(CHECK_SECONDS) $(2) || { status=$$?; \
  if [ $$status -eq 124 ]; then echo "RESULT $(1) FAIL time-out after $(CHECK_SECONDS) s"; fi; exit $$status; }

# Simulation models of the kit's cells, in all three flavours
$(CELL_MODELS): checks/cell_models.py checks/netlist.py
	@mkdir -p $(@D)
	python3 checks/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell --out $@

# Scan flush: every chain shifts a pattern longer than itself from scan_in to
# scan_out in shift mode
FLUSH_DIR = $(CHECK_DIR)/scan_flush
check-scan-flush: $(CELL_MODELS)
	@rm -rf $(FLUSH_DIR) && mkdir -p $(FLUSH_DIR)
	@$(call check_inputs,scan_flush,$(CHECK_NETLIST) $(CHECK_CHAINS))
	@$(call script,scan_flush,python3 checks/scan_flush.py bench --netlist $(CHECK_NETLIST) \
	  --chains $(CHECK_CHAINS) --models $(SIM_MODELS) --out $(FLUSH_DIR))
	@$(call simulate,$(FLUSH_DIR)/files.f,scan_flush_tb,$(FLUSH_DIR)/simulation.log,$(FLUSH_SECONDS),$(CHECK_THREADS)) \
	  || { echo "RESULT scan_flush FAIL the simulation did not finish"; exit 1; }
	@$(call script,scan_flush,python3 checks/scan_flush.py judge --chains $(CHECK_CHAINS) --log $(FLUSH_DIR)/simulation.log)

# Four-state run from an unknown start: resets, traffic and a reset of each
# clock alone, on the RTL, the synthesized netlist and the layout's netlist
XPROP_DIR = $(CHECK_DIR)/xprop
XPROP_BENCH = tb/rce_xprop_tb.sv
XPROP_RUNS = rtl synthesized layout
XPROP_RTL = $(RTL_FILES)
xprop_files_rtl = $(XPROP_RTL)
XPROP_NETLIST = $(NETLIST)
xprop_files_synthesized = $(XPROP_NETLIST)
xprop_files_layout = $(CHECK_NETLIST)
check-xprop: $(CELL_MODELS)
	@rm -rf $(XPROP_DIR) && mkdir -p $(XPROP_DIR)
	@$(call check_inputs,xprop,$(XPROP_BENCH) $(foreach run,$(XPROP_RUNS),$(xprop_files_$(run))))
	@$(foreach run,$(XPROP_RUNS),printf '%s\n' $(SIM_MODELS) $(xprop_files_$(run)) $(XPROP_BENCH) > $(XPROP_DIR)/$(run).f;)
	@failed=0; for run in $(XPROP_RUNS); do \
	  echo "$$run: read $$(grep -v '^$(CHECK_DIR)/models\|^checks/' $(XPROP_DIR)/$$run.f | tr '\n' ' ')"; \
	  if $(call simulate,$(XPROP_DIR)/$$run.f,rce_xprop_tb,$(XPROP_DIR)/$$run.log,$(XPROP_SECONDS),$(CHECK_THREADS)) \
	    && grep -qx 'XPROP PASS' $(XPROP_DIR)/$$run.log; then \
	    echo "$$run: $$(grep '^XPROP cycles' $(XPROP_DIR)/$$run.log | cut -d' ' -f2-)"; \
	  else \
	    failed=$$((failed + 1)); \
	    summary=$$(grep '^XPROP cycles' $(XPROP_DIR)/$$run.log | cut -d' ' -f2-); \
	    echo "FAIL $$run: $${summary:-no summary}"; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "RESULT xprop PASS no unknown control output (runs: $(XPROP_RUNS))"; \
	else echo "RESULT xprop FAIL $$failed of $(words $(XPROP_RUNS)) runs show an unknown output or did not finish (runs: $(XPROP_RUNS))"; exit 1; fi

# Share of SLVT cells, the specification's limit
check-vt-share:
	@$(call check_inputs,vt_share,$(CHECK_NETLIST))
	@$(call script,vt_share,python3 checks/vt_share.py --netlist $(CHECK_NETLIST) --limit-pct $(SLVT_MAX_PCT))

# Full scan and clock gating
check-full-scan:
	@$(call check_inputs,full_scan,$(CHECK_NETLIST))
	@$(call script,full_scan,python3 checks/full_scan.py --netlist $(CHECK_NETLIST))

# Every check, one line each. Skew at the port registers is left to
# sign-off's clocks check, which measures it.
own-checks:
	@mkdir -p $(CHECK_DIR)
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  log=$(CHECK_DIR)/$$check.log; \
	  $(MAKE) --no-print-directory check-$$check > $$log 2>&1; status=$$?; \
	  line=$$(grep '^RESULT ' $$log | tail -1 | cut -d' ' -f2-); \
	  case "$$status:$$line" in \
	    0:*" PASS "*) passed=$$((passed + 1));; \
	    *" FAIL "*) failed=$$((failed + 1));; \
	    *) failed=$$((failed + 1)); line="$$check FAIL ended with status $$status";; \
	  esac; \
	  echo "$$line ($$log)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Bad inputs: each check must fail them on every planted fault
TEST_DIR = $(CHECK_DIR)/tests

# $(call expect_failure,CHECK,LOG,EXPECTED): after a run whose exit status is in
# $$status, the check failed and printed every line of EXPECTED
expect_failure = cat $(2); test -s $(3) || { echo "no expected lines in $(3)"; exit 1; }; \
  test $$status -ne 0 || { echo "the $(1) check passed a bad input"; exit 1; }; \
  while read -r line; do grep -qF -- "$$line" $(2) || { echo "the $(1) check missed: $$line"; exit 1; }; done < $(3); \
  echo "the $(1) check failed the bad input on every planted fault"

test-own-checks: $(addprefix test-check-,$(OWN_CHECKS))

test-check-scan-flush: $(CELL_MODELS)
	@rm -rf $(TEST_DIR)/scan_flush_bad && mkdir -p $(TEST_DIR)/scan_flush_bad
	@python3 tests/cases/scan_flush_bad/netlist.py $(TEST_DIR)/scan_flush_bad/rce.v $(TEST_DIR)/scan_flush_bad/chains.txt
	@$(MAKE) --no-print-directory check-scan-flush CHECK_NETLIST=$(TEST_DIR)/scan_flush_bad/rce.v \
	  CHECK_CHAINS=$(TEST_DIR)/scan_flush_bad/chains.txt FLUSH_DIR=$(TEST_DIR)/scan_flush_bad/run \
	  > $(TEST_DIR)/scan_flush_bad.log 2>&1; status=$$?; \
	  $(call expect_failure,scan flush,$(TEST_DIR)/scan_flush_bad.log,tests/cases/scan_flush_bad/expected.txt)

# The RTL with one reset taken out, by a patch on a copy
test-check-xprop: $(CELL_MODELS)
	@rm -rf $(TEST_DIR)/xprop_bad && mkdir -p $(TEST_DIR)/xprop_bad
	@cp -r rtl $(TEST_DIR)/xprop_bad/rtl
	@cd $(TEST_DIR)/xprop_bad && patch -p1 --quiet < $(CURDIR)/tests/cases/xprop_bad/ack_reset.patch
	@$(MAKE) --no-print-directory check-xprop XPROP_RUNS=rtl XPROP_DIR=$(TEST_DIR)/xprop_bad/run \
	  XPROP_RTL="$(addprefix $(TEST_DIR)/xprop_bad/,$(DESIGN_RTL))" > $(TEST_DIR)/xprop_bad.log 2>&1; status=$$?; \
	  $(call expect_failure,four-state,$(TEST_DIR)/xprop_bad.log,tests/cases/xprop_bad/expected.txt)

# Each bad netlist on its own, in one log
# $(call test_netlists,CHECK,CASE): runs check-CHECK on every netlist of tests/cases/CASE
test_netlists = rm -f $(TEST_DIR)/$(2).log; mkdir -p $(TEST_DIR); status=1; \
  for netlist in tests/cases/$(2)/*.v; do \
    echo "== $$netlist" >> $(TEST_DIR)/$(2).log; \
    if $(MAKE) --no-print-directory check-$(1) CHECK_NETLIST=$$netlist >> $(TEST_DIR)/$(2).log 2>&1; then status=0; fi; \
  done; \
  $(call expect_failure,$(1),$(TEST_DIR)/$(2).log,tests/cases/$(2)/expected.txt)

test-check-vt-share:
	@$(call test_netlists,vt-share,vt_share_bad)

test-check-full-scan:
	@$(call test_netlists,full-scan,full_scan_bad)

# The ECO's own targets, on the ECO database against the release database.
# own-checks judges the release database, so OWN_CHECKS leaves these out.
ECO_RELEASE_DEF ?= $(FLOW_DIR)/final/$(DESIGN).def
ECO_DEF ?= $(FLOW_DIR)/eco/final/$(DESIGN).def
ECO_NETLIST ?= $(FLOW_DIR)/eco/final/$(DESIGN).v
ECO_BANNED ?= $(KIT_BANNED)
ECO_NAME = ECO
ECO_CHANGE_MAX_PCT = 15
ECO_CHECKS = eco-banned eco-changes eco-frozen
eco_pair = --release $(ECO_RELEASE_DEF) --eco $(ECO_DEF)

.PHONY: $(addprefix check-,$(ECO_CHECKS)) $(addprefix test-check-,$(ECO_CHECKS))

# No instance of a cell that the kit update bans
check-eco-banned:
	@$(call check_inputs,eco_banned,$(ECO_BANNED) $(ECO_RELEASE_DEF) $(ECO_DEF) $(ECO_NETLIST))
	@$(call script,eco_banned,python3 checks/eco_targets.py banned --banned $(ECO_BANNED) $(eco_pair) \
	  --netlist $(ECO_NETLIST) --name $(ECO_NAME))

# Share of standard cells added, removed, re-mastered or moved
check-eco-changes:
	@$(call check_inputs,eco_changes,$(ECO_RELEASE_DEF) $(ECO_DEF) $(MACRO_LEFS))
	@$(call script,eco_changes,python3 checks/eco_targets.py changes $(eco_pair) \
	  --limit-pct $(ECO_CHANGE_MAX_PCT) --macro-lefs $(MACRO_LEFS))

# Macros, rows, pins and the supply wiring as released
check-eco-frozen:
	@$(call check_inputs,eco_frozen,$(ECO_RELEASE_DEF) $(ECO_DEF) $(MACRO_LEFS))
	@$(call script,eco_frozen,python3 checks/eco_targets.py frozen $(eco_pair) --macro-lefs $(MACRO_LEFS))

# $(call test_eco,CHECK,CASE): runs check-CHECK once for each line of
# tests/cases/CASE/runs.txt, which gives the verdict that the run must end with
# and the inputs it reads
test_eco = log=$(TEST_DIR)/$(2).log; rm -f $$log; mkdir -p $(TEST_DIR); status=1; \
  while read -r verdict settings; do \
    echo "== $$verdict $$settings" >> $$log; \
    $(MAKE) --no-print-directory check-$(1) $$settings < /dev/null >> $$log 2>&1; result=$$?; \
    case "$$verdict:$$result" in \
      PASS:0|FAIL:[1-9]*) ;; \
      *) echo "the $(1) check ended with status $$result, not $$verdict, on $$settings"; status=0;; \
    esac; \
  done < tests/cases/$(2)/runs.txt; \
  $(call expect_failure,$(1),$$log,tests/cases/$(2)/expected.txt)

test-own-checks: $(addprefix test-check-,$(ECO_CHECKS))

test-check-eco-banned:
	@$(call test_eco,eco-banned,eco_banned_bad)

test-check-eco-changes:
	@$(call test_eco,eco-changes,eco_changes_bad)

test-check-eco-frozen:
	@$(call test_eco,eco-frozen,eco_frozen_bad)

# Clock gates: the harness watches every gated clock of the RTL through each
# run of the bench, and fails a pulse in a cycle in which the specification
# loads none of its registers. It reaches inside the design, which sign-off's
# bench may not, so it runs here, in CI.
GATE_DIR = $(CHECK_DIR)/gate_clocks
GATE_RTL = $(RTL_FILES)
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
GATE_BENCH = $(BENCH_FILES) tb/rce_gate_tb.sv
GATE_SECONDS = 900
GATE_RUNS_FILE = $(GATE_DIR)/runs.txt
GATE_RUNS =
.PHONY: check-gate-clocks test-check-gate-clocks test-bench-grant-drop
check-gate-clocks: $(CELL_MODELS)
	@rm -rf $(GATE_DIR) && mkdir -p $(GATE_DIR)
	@$(call check_inputs,gate_clocks,$(GATE_RTL) $(GATE_BENCH))
	@printf '%s\n' $(SIM_MODELS) $(GATE_RTL) $(GATE_BENCH) > $(GATE_DIR)/files.f
	@if [ -n "$(GATE_RUNS)" ]; then printf '%s\n' $(GATE_RUNS) > $(GATE_RUNS_FILE); \
	  else python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(GATE_RUNS_FILE); fi
	@failed=0; runs=0; while read -r run; do \
	  runs=$$((runs + 1)); log=$(GATE_DIR)/run_$$runs.log; \
	  if $(call simulate,$(GATE_DIR)/files.f,rce_gate_tb,$$log,$(GATE_SECONDS),$(CHECK_THREADS),$$run +period_ns=1.25) \
	    && grep -qx 'GATE PASS' $$log; then echo "$$run: GATE PASS"; \
	  else failed=$$((failed + 1)); echo "FAIL $$run: $$(grep -m1 '^GATE SUMMARY' $$log)"; \
	    grep '^GATE ERROR' $$log | sed 's/, edge [0-9]*:/:/' | sort | uniq -c | head -20; tail -3 $$log; fi; \
	done < $(GATE_RUNS_FILE); \
	if [ $$runs -eq 0 ]; then echo "RESULT gate_clocks FAIL no bench run listed"; exit 1; fi; \
	if [ $$failed -eq 0 ]; then echo "RESULT gate_clocks PASS every gated clock as specified in $$runs bench runs"; \
	else echo "RESULT gate_clocks FAIL $$failed of $$runs bench runs"; exit 1; fi

# The two clock-gate survivors of the mutants, on a copy of the RTL
test-check-gate-clocks: $(CELL_MODELS)
	@rm -rf $(TEST_DIR)/gate_clock_bad && mkdir -p $(TEST_DIR)/gate_clock_bad
	@cp -r rtl $(TEST_DIR)/gate_clock_bad/rtl
	@cd $(TEST_DIR)/gate_clock_bad && for patch in $(CURDIR)/tests/cases/gate_clock_bad/*.patch; do patch -p1 --quiet < $$patch; done
	@$(MAKE) --no-print-directory check-gate-clocks GATE_RUNS=+test=window GATE_DIR=$(TEST_DIR)/gate_clock_bad/run \
	  GATE_RTL="$(addprefix $(TEST_DIR)/gate_clock_bad/,$(DESIGN_RTL))" > $(TEST_DIR)/gate_clock_bad.log 2>&1; status=$$?; \
	  $(call expect_failure,clock-gate,$(TEST_DIR)/gate_clock_bad.log,tests/cases/gate_clock_bad/expected.txt)

# The bench's closing check of every sender's credit edge, on a copy of the
# RTL that drops the last grant
test-bench-grant-drop: $(CELL_MODELS)
	@rm -rf $(TEST_DIR)/grant_drop_bad && mkdir -p $(TEST_DIR)/grant_drop_bad
	@cp -r rtl $(TEST_DIR)/grant_drop_bad/rtl
	@cd $(TEST_DIR)/grant_drop_bad && patch -p1 --quiet < $(CURDIR)/tests/cases/grant_drop_bad/last_grant_dropped.patch
	@printf '%s\n' $(SIM_MODELS) $(addprefix $(TEST_DIR)/grant_drop_bad/,$(DESIGN_RTL)) $(BENCH_FILES) \
	  > $(TEST_DIR)/grant_drop_bad/files.f
	@$(call simulate,$(TEST_DIR)/grant_drop_bad/files.f,rce_tb,$(TEST_DIR)/grant_drop_bad.log,$(GATE_SECONDS),$(CHECK_THREADS),+test=window +period_ns=1.25); \
	  status=0; grep -qx 'BENCH FAIL' $(TEST_DIR)/grant_drop_bad.log && status=1; \
	  $(call expect_failure,grant,$(TEST_DIR)/grant_drop_bad.log,tests/cases/grant_drop_bad/expected.txt)

test-own-checks: test-check-gate-clocks test-bench-grant-drop

# The grant hold's bench runs on a routed netlist, with the patched bench and
# model. They pass on the database that has the hold, and test-check-grant-hold
# sees them fail on the grade's netlist, which lacks it.
HOLD_CHECK_DIR = $(CHECK_DIR)/grant_hold
HOLD_NETLIST = $(CHECK_NETLIST)
HOLD_BENCH = $(addprefix $(HOLD_SRC)/,$(BENCH_FILES))
HOLD_SECONDS = 900
.PHONY: check-grant-hold test-check-grant-hold
check-grant-hold: $(CELL_MODELS) hold-source
	@rm -rf $(HOLD_CHECK_DIR) && mkdir -p $(HOLD_CHECK_DIR)
	@$(call check_inputs,grant_hold,$(HOLD_NETLIST) $(HOLD_BENCH))
	@printf '%s\n' $(SIM_MODELS) $(HOLD_NETLIST) $(HOLD_BENCH) > $(HOLD_CHECK_DIR)/files.f
	@failed=0; runs=0; for run in $(subst $(comma), ,$(subst $(space),@,$(HOLD_TESTS))); do \
	  run=$$(echo $$run | tr '@' ' '); runs=$$((runs + 1)); log=$(HOLD_CHECK_DIR)/run_$$runs.log; \
	  if $(call simulate,$(HOLD_CHECK_DIR)/files.f,rce_tb,$$log,$(HOLD_SECONDS),$(CHECK_THREADS),$$run +period_ns=$(HOLD_PERIOD_NS)) \
	    && grep -qx 'BENCH PASS' $$log; then echo "$$run: BENCH PASS"; \
	  else failed=$$((failed + 1)); echo "FAIL $$run: $$(grep -m3 -i 'error' $$log | tr '\n' ' ')"; fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "RESULT grant_hold PASS $$runs hold runs on $(HOLD_NETLIST)"; \
	else echo "RESULT grant_hold FAIL $$failed of $$runs hold runs on $(HOLD_NETLIST)"; exit 1; fi

test-check-grant-hold: $(CELL_MODELS)
	@mkdir -p $(TEST_DIR)
	@$(MAKE) --no-print-directory check-grant-hold HOLD_NETLIST=build/flow_900/final/$(DESIGN).v \
	  HOLD_CHECK_DIR=$(TEST_DIR)/grant_hold_released > $(TEST_DIR)/grant_hold_released.log 2>&1; status=$$?; \
	  $(call expect_failure,grant-hold,$(TEST_DIR)/grant_hold_released.log,tests/cases/grant_hold_released/expected.txt)
