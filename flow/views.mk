# rce: hand-off views of the final database, in one folder. Included by the
# Makefile.

VIEWS_DIR = $(FLOW_DIR)/views
VIEWS_WORK = $(VIEWS_DIR)/work
FINAL = $(FLOW_DIR)/final/$(DESIGN)
VIEWS_COMMON = flow/views.tcl flow/views.mk

# Timing models, one for each mode and corner
VIEW_MODES = func shift
VIEW_CORNERS = ss tt ff
VIEW_LIBS_ss = $(SLOW_LIBS)
VIEW_LIBS_tt = $(TYPICAL_LIBS)
VIEW_LIBS_ff = $(FAST_LIBS)
VIEW_MODELS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(mode)_$(corner).lib))

VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).spef)

VIEWS = $(DESIGN).lef $(VIEW_SPEFS) $(VIEW_MODELS) $(addsuffix .sdc,$(VIEW_MODES)) \
  $(DESIGN).v $(DESIGN).gds pt_pin_order.txt

.PHONY: views check-views

views: $(addprefix $(VIEWS_DIR)/,$(VIEWS))
	$(MAKE) --no-print-directory check-views

# Abstract
$(VIEWS_DIR)/$(DESIGN).lef: $(FINAL).odb $(call stamps,$(VIEWS_COMMON))
	@mkdir -p $(VIEWS_WORK)
	VIEW=abstract VIEWS_DIR=$(VIEWS_DIR) STAGE_INPUT=$(FINAL).odb $(call layout,flow/views.tcl,$(VIEWS_WORK)/abstract.log)

# Parasitics, one file for each corner, each extracted in a session of its own
define view_spef
$(VIEWS_DIR)/$(DESIGN)_$(1).spef: $(FINAL).odb $(call stamps,$(VIEWS_COMMON))
	@mkdir -p $(VIEWS_WORK)
	VIEW=spef VIEW_SPEF=$$@ VIEWS_DIR=$(VIEWS_DIR) STAGE_INPUT=$(FINAL).odb \
	  $$(call layout,flow/views.tcl,$(VIEWS_WORK)/spef_$(1).log)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_spef,$(corner))))

# The models' constraints are the mode's own without set_driving_cell.
# OpenROAD's write_timing_model counts the driving cell into every arc, the
# clock port's too, which gives the top hold slack that the block lacks. The
# router's own model came out the same with and without it.
VIEW_SDC_func = $(FUNC_SDC)
VIEW_SDC_shift = $(SHIFT_SDC)
define view_sdc
$(VIEWS_WORK)/$(1).sdc: $(call stamps,$(VIEW_SDC_$(1)) flow/views.mk)
	@mkdir -p $$(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $(VIEW_SDC_$(1)) > $$@
	@if grep -n set_driving_cell $$@; then echo "$$@ still names a driving cell"; rm $$@; exit 1; fi
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc,$(mode))))

# One session for each model, with that corner's libraries alone
define view_model
$(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).lib: $(VIEWS_DIR)/$(DESIGN)_$(2).spef $(VIEWS_WORK)/$(1).sdc $(FINAL).odb $(call stamps,$(VIEWS_COMMON))
	VIEW=$(1)_$(2) VIEW_LIBS="$(VIEW_LIBS_$(2))" VIEW_SDC=$(VIEWS_WORK)/$(1).sdc VIEWS_DIR=$(VIEWS_DIR) \
	  VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN)_$(2).spef \
	  STAGE_INPUT=$(FINAL).odb $$(call layout,flow/views.tcl,$(VIEWS_WORK)/$(1)_$(2).log)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(mode),$(corner)))))

# Copies: the constraints as signed off, the routed netlist and GDS, and the
# pass-through pin order, which the floorplan wrote for this database
$(foreach mode,$(VIEW_MODES),$(eval $(VIEWS_DIR)/$(mode).sdc: $(VIEW_SDC_$(mode)) ; @mkdir -p $$(@D) && cp $$< $$@))
$(VIEWS_DIR)/$(DESIGN).v: $(FINAL).v
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS_DIR)/pt_pin_order.txt: $(FINAL).odb
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/floorplan/pt_pin_order.txt $@

# Every view present and not empty, then read back in a fresh OpenROAD session
check-views:
	@missing=0; for view in $(VIEWS); do \
	  if [ ! -s $(VIEWS_DIR)/$$view ]; then echo "views: $(VIEWS_DIR)/$$view is missing or empty"; missing=1; fi; \
	done; test $$missing -eq 0
	@mkdir -p $(VIEWS_WORK)
	VIEWS_DIR=$(VIEWS_DIR) VIEW_MODELS="$(VIEW_MODELS)" VIEW_SPEFS="$(VIEW_SPEFS)" openroad -exit -no_init -threads $(THREADS) flow/views_check.tcl \
	  > $(VIEWS_WORK)/check.log 2>&1 || { tail -20 $(VIEWS_WORK)/check.log; exit 1; }
	@grep "^views:" $(VIEWS_WORK)/check.log; ls -l $(addprefix $(VIEWS_DIR)/,$(VIEWS))

# Two views folders compared: the abstract, the timing models, the
# pass-through pin order and the constraints. A table value that moved by at
# most 0.01 ps, the last digit that the models print, counts as unchanged, so
# that a value rounded the other way is no difference.
VIEWS_DIFF_TOLERANCE_PS = 0.01
views_diff = python3 flow/views_diff.py $(1) $(2) --design $(DESIGN) --modes $(VIEW_MODES) \
  --corners $(VIEW_CORNERS) --tolerance-ps $(VIEWS_DIFF_TOLERANCE_PS)

# Three bad copies of this build's views: a pin shape moved and a setup value
# changed, a timing model cut short, and a constraint file missing
.PHONY: test-check-views-diff
VIEWS_DIFF_BAD = $(TEST_DIR)/views_diff_bad
test-check-views-diff:
	@python3 tests/cases/views_diff_bad/views.py $(VIEWS_DIR) $(VIEWS_DIFF_BAD)
	@log=$(VIEWS_DIFF_BAD).log; rm -f $$log; status=1; \
	for run in moved:1 truncated:2 missing:2; do \
	  copy=$${run%:*}; expected=$${run#*:}; echo "== $$copy" >> $$log; \
	  $(call views_diff,$(VIEWS_DIR),$(VIEWS_DIFF_BAD)/$$copy) >> $$log 2>&1; result=$$?; \
	  if [ $$result -ne $$expected ]; then echo "the views comparison ended with status $$result, not $$expected, on $$copy"; status=0; fi; \
	done; \
	$(call expect_failure,views comparison,$$log,tests/cases/views_diff_bad/expected.txt)
