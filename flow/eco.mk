# rce: the kit-update ECO on the routed release database, to its own GDS,
# final DEF and netlist. Included by the Makefile after the back end.

ECO_DIR = $(FLOW_DIR)/eco
ECO_KIT = $(KIT_RC_SCRIPT) $(KIT_RULES) $(KIT_BANNED)

# Every ECO stage sees the raised wire capacitance and the banned cells
ECO_ENV = RC_SCRIPT=$(KIT_RC_SCRIPT) EXTRACTION_RULES=$(KIT_RULES) ECO_BANNED_CELLS=$(KIT_BANNED)
export ECO_REPAIR_ROUNDS = 3
export ECO_LIMIT_MARGIN = 5
# The cells' Liberty slew limit, in ps, which sign-off holds every pin to
export ECO_SLEW_LIMIT = 320
export ECO_SLEW_BUFFER = BUFx12f_ASAP7_75t_R
export ECO_CHANGE_MAX_PCT = 15

.PHONY: eco

# $(call eco_stage,NAME,SCRIPT,INPUT): one ECO stage in $(ECO_DIR)/NAME
define eco_stage
$(ECO_DIR)/$(1)/$(DESIGN).odb: $(call stamps,flow/$(2).tcl $(3) $(ECO_KIT) $(FLOW_COMMON) $(BACKEND_COMMON) flow/eco.mk)
	@mkdir -p $(ECO_DIR)/$(1)
	$(ECO_ENV) STAGE_INPUT=$(3) STAGE_DIR=$(ECO_DIR)/$(1) $$(call layout,flow/$(2).tcl,$(ECO_DIR)/$(1)/$(2).log)
endef
$(eval $(call eco_stage,route,eco,$(FLOW_DIR)/final/$(DESIGN).odb))
$(eval $(call eco_stage,final,final,$(ECO_DIR)/route/$(DESIGN).odb))
$(ECO_DIR)/final/$(DESIGN).def $(ECO_DIR)/final/$(DESIGN).v: $(ECO_DIR)/final/$(DESIGN).odb ;

$(ECO_DIR)/final/$(DESIGN).gds: $(call stamps,flow/gds.py flow/backend.mk $(ECO_DIR)/final/$(DESIGN).def)
	python3 flow/gds.py --def $(ECO_DIR)/final/$(DESIGN).def --top $(DESIGN) --out $@ \
	  > $(ECO_DIR)/final/gds.log 2>&1 || { tail -20 $(ECO_DIR)/final/gds.log; exit 1; }

$(ECO_DIR)/final/cell_mix.txt: $(ECO_DIR)/final/$(DESIGN).v
	python3 flow/cell_mix.py $< $@

eco: kit-damage $(ECO_DIR)/final/$(DESIGN).gds $(ECO_DIR)/final/cell_mix.txt

# Hand-off views of the ECO database, its parasitics at the raised capacitance
.PHONY: eco-views
eco-views: eco
	$(MAKE) --no-print-directory views FINAL=$(ECO_DIR)/final/$(DESIGN) VIEWS_DIR=$(ECO_DIR)/views \
	  EXTRACTION_RULES=$(KIT_RULES) RC_SCRIPT=$(KIT_RC_SCRIPT)
