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

# $(call eco_final,DIR,ENV,INPUTS): the final stage on an ECO's routed
# database in DIR/route, with its GDS and cell mix. ENV is set for the router,
# and INPUTS are stamped along with the common inputs.
define eco_final
$(1)/final/$(DESIGN).odb: $(call stamps,flow/final.tcl $(1)/route/$(DESIGN).odb $(3) $(FLOW_COMMON) $(BACKEND_COMMON) flow/eco.mk)
	@mkdir -p $(1)/final
	$(2) STAGE_INPUT=$(1)/route/$(DESIGN).odb STAGE_DIR=$(1)/final $$(call layout,flow/final.tcl,$(1)/final/final.log)
$(1)/final/$(DESIGN).def $(1)/final/$(DESIGN).v: $(1)/final/$(DESIGN).odb ;

$(1)/final/$(DESIGN).gds: $(call stamps,flow/gds.py flow/backend.mk $(1)/final/$(DESIGN).def)
	python3 flow/gds.py --def $(1)/final/$(DESIGN).def --top $(DESIGN) --out $$@ \
	  > $(1)/final/gds.log 2>&1 || { tail -20 $(1)/final/gds.log; exit 1; }

$(1)/final/cell_mix.txt: $(1)/final/$(DESIGN).v
	python3 flow/cell_mix.py $$< $$@
endef

$(ECO_DIR)/route/$(DESIGN).odb: $(call stamps,flow/eco.tcl flow/eco_util.tcl $(FLOW_DIR)/final/$(DESIGN).odb $(ECO_KIT) \
  $(FLOW_COMMON) $(BACKEND_COMMON) flow/eco.mk)
	@mkdir -p $(@D)
	$(ECO_ENV) STAGE_INPUT=$(FLOW_DIR)/final/$(DESIGN).odb STAGE_DIR=$(@D) $(call layout,flow/eco.tcl,$(@D)/eco.log)
$(eval $(call eco_final,$(ECO_DIR),$(ECO_ENV),$(ECO_KIT)))

eco: kit-damage $(ECO_DIR)/final/$(DESIGN).gds $(ECO_DIR)/final/cell_mix.txt

# Hand-off views of the ECO database, its parasitics at the raised capacitance
.PHONY: eco-views
eco-views: eco
	$(MAKE) --no-print-directory views FINAL=$(ECO_DIR)/final/$(DESIGN) VIEWS_DIR=$(ECO_DIR)/views \
	  EXTRACTION_RULES=$(KIT_RULES) RC_SCRIPT=$(KIT_RC_SCRIPT)
