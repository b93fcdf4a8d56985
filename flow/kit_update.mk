# The late kit update: the banned cells and the raised wire capacitance,
# derived from the installed kit, and the final database timed under both the
# kit's RC and the raised one. Included by the Makefile after flow/backend.mk.

# The derived files serve every grade, so they lie in the release's folder and
# carry stamps of their own; the counts and timings lie with each grade
KIT_DIR = build/flow/kit_update
KIT_HASH_DIR = build/flow/hash
KIT_COUNT_DIR = $(FLOW_DIR)/kit_update
KIT_OWN_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
KIT_OWN_RC_SCRIPT = $(PLATFORM_DIR)/setRC.tcl
KIT_RULES = $(KIT_DIR)/rc/rcx_patterns.rules
KIT_RC_SCRIPT = $(KIT_DIR)/rc/setRC.tcl
KIT_BANNED = $(KIT_DIR)/banned_cells.txt

.PHONY: kit-update kit-files kit-damage test-kit-update

# Banned cells by family, and copies of the RC files with every routing
# layer's capacitance raised, read back against the kit's. They are made from
# the kit's own files even where RC_SCRIPT and EXTRACTION_RULES point at the
# copies, so that the capacitance is never raised twice.
ifneq ($(KIT_HASH_DIR),$(HASH_DIR))
$(KIT_HASH_DIR)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi
endif
$(KIT_BANNED) $(KIT_DIR)/banned_families.txt $(KIT_RULES) $(KIT_RC_SCRIPT) &: \
  $(patsubst %,$(KIT_HASH_DIR)/%.md5,flow/kit_update.py flow/config.mk)
	@mkdir -p $(KIT_DIR)
	python3 flow/kit_update.py derive --out $(KIT_DIR) --rules $(KIT_OWN_RULES) --layer-rc $(KIT_OWN_RC_SCRIPT)

kit-files: $(KIT_BANNED) $(KIT_DIR)/banned_families.txt $(KIT_RULES) $(KIT_RC_SCRIPT)

# Banned instances of the synthesized and the final netlists
kit-update: $(KIT_COUNT_DIR)/synth.txt
$(KIT_COUNT_DIR)/synth.txt: $(NETLIST) $(call stamps,$(KIT_BANNED))
	@mkdir -p $(@D)
	python3 flow/kit_update.py count --netlist $(NETLIST) --banned $(KIT_BANNED) --report $@
$(KIT_COUNT_DIR)/final.txt: $(FLOW_DIR)/final/$(DESIGN).v $(call stamps,$(KIT_BANNED))
	@mkdir -p $(@D)
	python3 flow/kit_update.py count --netlist $(FLOW_DIR)/final/$(DESIGN).v --banned $(KIT_BANNED) --report $@

# The final database timed at the kit's RC, then at the raised RC against it,
# on four threads, which a shared machine leaves for it
KIT_TIMING_INPUTS = flow/kit_damage.tcl $(FLOW_COMMON) $(BACKEND_COMMON) $(FLOW_DIR)/final/$(DESIGN).odb
kit_timing = @mkdir -p $(1); THREADS=4 STAGE_INPUT=$(FLOW_DIR)/final/$(DESIGN).odb STAGE_DIR=$(1) \
  $(call layout,flow/kit_damage.tcl,$(1)/kit_damage.log)

kit-damage: $(KIT_DIR)/raised/damage.txt
$(KIT_DIR)/kit/timing.txt: private export EXTRACTION_RULES = $(KIT_OWN_RULES)
$(KIT_DIR)/kit/timing.txt: private export RC_SCRIPT = $(KIT_OWN_RC_SCRIPT)
$(KIT_DIR)/kit/timing.txt: $(call stamps,$(KIT_TIMING_INPUTS))
	$(call kit_timing,$(@D))
$(KIT_DIR)/raised/damage.txt: private export EXTRACTION_RULES = $(KIT_RULES)
$(KIT_DIR)/raised/damage.txt: private export RC_SCRIPT = $(KIT_RC_SCRIPT)
$(KIT_DIR)/raised/damage.txt: private export KIT_BASELINE = $(KIT_DIR)/kit
$(KIT_DIR)/raised/damage.txt: private export KIT_BANNED_COUNT = $(KIT_DIR)/final.txt
$(KIT_DIR)/raised/damage.txt: \
  $(call stamps,$(KIT_TIMING_INPUTS) $(KIT_RULES) $(KIT_RC_SCRIPT) $(KIT_DIR)/kit/timing.txt $(KIT_DIR)/final.txt)
	$(call kit_timing,$(@D))
	@cat $@

# The derivation and the read-back seen failing on small bad inputs, and the
# count on a netlist with a cell that has no netlist of its own
KIT_BAD = tests/cases/kit_update_bad
KIT_TEST_LOG = $(FLOW_DIR)/tests/kit_update.txt
test-kit-update:
	@mkdir -p $(FLOW_DIR)/tests/kit_update
	python3 flow/kit_update.py derive --out $(FLOW_DIR)/tests/kit_update --tech-lef $(KIT_BAD)/tech.lef \
	  --cdl $(KIT_BAD)/cells_R.cdl $(KIT_BAD)/cells_L.cdl $(KIT_BAD)/cells_SL.cdl --slvt-lib $(KIT_BAD)/cells_SL.lib \
	  --rules $(KIT_BAD)/rules.rules --layer-rc $(KIT_BAD)/layer_rc.tcl --top-signal-layer M3 \
	  > $(KIT_TEST_LOG); test $$? -eq 1 || { echo "the derivation passed bad kit files"; exit 1; }
	python3 flow/kit_update.py check --tech-lef $(KIT_BAD)/tech.lef --rules $(KIT_BAD)/kit.rules \
	  --scaled-rules $(KIT_BAD)/scaled.rules --layer-rc $(KIT_BAD)/kit_layer_rc.tcl \
	  --scaled-layer-rc $(KIT_BAD)/scaled_layer_rc.tcl \
	  >> $(KIT_TEST_LOG); test $$? -eq 1 || { echo "the read-back passed a wrong scaling"; exit 1; }
	python3 flow/kit_update.py count --netlist $(KIT_BAD)/netlist.v --banned $(KIT_BAD)/banned_cells.txt \
	  --cdl $(KIT_BAD)/cells_R.cdl --report $(FLOW_DIR)/tests/kit_update/count.txt \
	  >> $(KIT_TEST_LOG); test $$? -eq 1 || { echo "the count passed a cell without a netlist"; exit 1; }
	@while read -r line; do grep -qxF "FAIL $$line" $(KIT_TEST_LOG) \
	  || { echo "the kit update missed: $$line"; exit 1; }; done < $(KIT_BAD)/expected.txt
	@echo "the kit update failed its bad inputs on every planted fault"
