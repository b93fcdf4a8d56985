# rce: synthesis and layout through detailed placement, and the early checks

include flow/config.mk
include tools/tools.mk

FLOW_DIR = build/flow
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
FLOW_SDC = constraints/func.sdc
SYNTH_DIR = $(FLOW_DIR)/synth
NETLIST = $(SYNTH_DIR)/$(DESIGN).v

export RTL_FILES FLOW_SDC
export FLOORPLAN_REPORT = $(FLOW_DIR)/floorplan/floorplan.txt

.PHONY: ci ci-function ci-self-test signoff doc-image all synth floorplan pdn scan_swap place scan_stitch detail_place \
  pt_route ir image equiv early check-floorplan test-check-floorplan cell-mix kit-update ci-flow clean-flow scratch

all: detail_place cell-mix pt_route ir image check-floorplan kit-update

# Stamps: a stamp's date changes only when its file's content does, so each
# stage is redone when the content of an input changes, never for a date alone
HASH_DIR = $(FLOW_DIR)/hash
$(HASH_DIR)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi
FORCE:
stamps = $(patsubst %,$(HASH_DIR)/%.md5,$(1))
FLOW_COMMON = flow/config.mk flow/setup.tcl flow/util.tcl $(FLOW_SDC)

# Synthesis
synth: $(NETLIST)
$(NETLIST): $(call stamps,$(RTL_FILES) tools/synth.tcl $(SYNTH_SDC) flow/config.mk)
	@mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR))
	python3 flow/cell_mix.py $(NETLIST) $(SYNTH_DIR)/cell_mix.txt

# Layout stages: name, script, input, further inputs; a stage that only
# reports names its report as its target
define stage
$(1): $(FLOW_DIR)/$(1)/$(or $(5),$(DESIGN).odb)
$(FLOW_DIR)/$(1)/$(or $(5),$(DESIGN).odb): $(call stamps,flow/$(2).tcl $(FLOW_COMMON) $(3) $(4))
	@mkdir -p $(FLOW_DIR)/$(1)
	STAGE_INPUT=$(3) STAGE_DIR=$(FLOW_DIR)/$(1) $$(call layout,flow/$(2).tcl,$(FLOW_DIR)/$(1)/$(2).log)
endef
$(eval $(call stage,floorplan,floorplan,$(NETLIST)))
$(eval $(call stage,pdn,pdn,$(FLOW_DIR)/floorplan/$(DESIGN).odb,$(FLOW_DIR)/floorplan/floorplan.txt))
$(eval $(call stage,scan_swap,scan_swap,$(FLOW_DIR)/pdn/$(DESIGN).odb))
$(eval $(call stage,place,place,$(FLOW_DIR)/scan_swap/$(DESIGN).odb,$(FLOW_DIR)/floorplan/floorplan.txt))
$(eval $(call stage,scan_stitch,scan_stitch,$(FLOW_DIR)/place/$(DESIGN).odb))
$(eval $(call stage,detail_place,detail_place,$(FLOW_DIR)/scan_stitch/$(DESIGN).odb))

# The pass-through routed globally on its own, and the static drop of the grid
$(eval $(call stage,pt_route,pt_route,$(FLOW_DIR)/detail_place/$(DESIGN).odb,,pt_route.txt))
$(FLOW_DIR)/ir/ir.txt: private export STAGE_LIBS = $(TYPICAL_LIBS)
$(eval $(call stage,ir,ir,$(FLOW_DIR)/detail_place/$(DESIGN).odb,,ir.txt))

# Picture of the placed layout, drawn by OpenROAD from the DEF
image: $(FLOW_DIR)/image/$(DESIGN).png
$(FLOW_DIR)/image/$(DESIGN).png: $(call stamps,flow/image.tcl $(FLOW_DIR)/detail_place/$(DESIGN).def)
	@mkdir -p $(@D)
	STAGE_INPUT=$(FLOW_DIR)/detail_place/$(DESIGN).def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/image.tcl > $(@D)/image.log 2>&1 || { tail -20 $(@D)/image.log; exit 1; }

# Equivalence of the last netlist of the flow with the RTL
EQUIV_DIR = $(abspath $(shell readlink -f build))/flow/equiv
equiv: $(FLOW_DIR)/detail_place/$(DESIGN).odb $(NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp $(FLOW_DIR)/detail_place/$(DESIGN)_equiv.v $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(call reference,$(EQUIV_DIR)/in/ref.v)
	$(call equivalence,$(EQUIV_DIR))

# Sign-off's early checks on the placed DEF
early: $(FLOW_DIR)/detail_place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $(FLOW_DIR)/detail_place/$(DESIGN).def

# Floorplan and scan targets held against the placed design
check-floorplan: $(FLOW_DIR)/detail_place/$(DESIGN).odb
	python3 flow/check_floorplan.py --def $(FLOW_DIR)/detail_place/$(DESIGN).def \
	  --floorplan $(FLOW_DIR)/floorplan/floorplan.txt --chains $(FLOW_DIR)/scan_stitch/chains.txt

test-check-floorplan:
	@mkdir -p $(FLOW_DIR)/tests
	python3 flow/check_floorplan.py --def tests/cases/floorplan_bad/$(DESIGN).def \
	  --floorplan tests/cases/floorplan_bad/floorplan.txt --chains tests/cases/floorplan_bad/chains.txt \
	  > $(FLOW_DIR)/tests/floorplan_bad.txt; test $$? -eq 1 || { echo "the check passed a bad layout"; exit 1; }
	@while read -r line; do grep -qxF "FAIL $$line" $(FLOW_DIR)/tests/floorplan_bad.txt \
	  || { echo "the check missed: $$line"; exit 1; }; done < tests/cases/floorplan_bad/expected.txt
	@echo "the check failed the bad layout on every planted fault"

# Cell count and threshold mix of the placed netlist
cell-mix: $(FLOW_DIR)/detail_place/$(DESIGN).odb
	python3 flow/cell_mix.py $(FLOW_DIR)/detail_place/$(DESIGN).v $(FLOW_DIR)/detail_place/cell_mix.txt

# Continuous integration: synthesis through placement and stitching, then
# equivalence, the floorplan check and sign-off's early checks
ci-flow: detail_place
	$(MAKE) cell-mix
	$(MAKE) equiv
	$(MAKE) check-floorplan
	$(MAKE) early

clean-flow:
	rm -rf $(FLOW_DIR)

# Picture of any stage, for a look while working: make view-STAGE
view-%: $(FLOW_DIR)/%/$(DESIGN).odb
	STAGE_INPUT=$(FLOW_DIR)/$*/$(DESIGN).def IMAGE=$(FLOW_DIR)/$*/$(DESIGN).png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/image.tcl > $(FLOW_DIR)/$*/image.log 2>&1 || { tail -20 $(FLOW_DIR)/$*/image.log; exit 1; }

# A script of one's own on a stage's database, while working:
# make scratch SCRIPT=file.tcl FROM=place
scratch:
	@mkdir -p $(FLOW_DIR)/scratch
	STAGE_INPUT=$(FLOW_DIR)/$(FROM)/$(DESIGN).odb STAGE_DIR=$(FLOW_DIR)/scratch $(call layout,$(SCRIPT),$(FLOW_DIR)/scratch/scratch.log)
# Continuous integration, the README's test command: the bench and mutants on
# the RTL, the flow through placement with its checks, and the own checks seen
# failing on their bad inputs
CI_STEPS = function gates flow self-test
ci:
	@pass=0; fail=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory ci-$$step; then pass=$$((pass + 1)); echo "ci: $$step passed"; \
	  else fail=$$((fail + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$pass passed, $$fail failed"; test $$fail -eq 0
ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/ci/function
ci-gates: check-gate-clocks
ci-self-test: test-check-floorplan test-kit-update test-own-checks

include flow/backend.mk
include checks/checks.mk
include model/model.mk
include flow/views.mk
include flow/kit_update.mk
include flow/eco.mk

# The README's pictures (committed, made here): the floorplan from the final
# DEF, and the routed layout from the GDS
doc-image: $(FLOW_DIR)/final/$(DESIGN).def $(FLOW_DIR)/final/$(DESIGN).gds
	python3 flow/image_floorplan.py $(FLOW_DIR)/final/$(DESIGN).def --out doc/layout.png --width 600
	python3 flow/image_routed.py --gds $(FLOW_DIR)/final/$(DESIGN).gds --out doc/layout_routed.png --width 600

# The whole sign-off from a clean checkout: the release database and its
# views, signed off with the own checks on its netlist, then the kit-update
# ECO on that database and its views, signed off with the own checks and the
# ECO's own targets. A failure in one part does not stop the other.
signoff: final views eco eco-views
	@status=0; \
	signoff run signoff/$(DESIGN).toml --release -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	signoff run signoff/$(DESIGN)_eco.toml --release -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_NETLIST=$(ECO_DIR)/final/$(DESIGN).v CHECK_DIR=build/checks/eco \
	  OWN_CHECKS="$(OWN_CHECKS) $(ECO_CHECKS)" || status=1; \
	exit $$status
