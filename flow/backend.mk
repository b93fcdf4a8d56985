# rce: clock trees, timing repair, routing, fill and the final views, from
# the detailed placement on. Included by the Makefile.

# Fast corner views. The SRAM has a typical view only, which serves both.
export FAST_LIBS = $(subst _SS_,_FF_,$(CELL_LIBS)) $(LIB_DIR)/$(MACRO_MASTER).lib

# Clock trees
export CTS_WIRE_LAYER = M5
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_R
export CTS_BUFFERS = BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export CTS_MAX_SKEW = 25
export CTS_CLUSTER_SIZE = 30
export CTS_MACRO_REACH = 60
export CTS_MACRO_TRIES = 10
export CTS_MACRO_BUFFERS = BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx12f_ASAP7_75t_R

# Repair. The slew and load margins, in percent of the limits, leave room
# for what routing adds to the estimates.
export SLEW_MARGIN = 15
export CAP_MARGIN = 10
export REPAIR_SETUP_MARGIN = 10
export REPAIR_HOLD_MARGIN = 15
export ROUTE_SETUP_MARGIN = 20
export ROUTE_HOLD_MARGIN = 10
export ROUTE_REPAIR_ROUNDS = 2

# Routing
export MIN_CLOCK_LAYER = M4
export ROUTE_ADJUSTMENT = 0.25
export PASSTHRU_LONG_UM = 20
export PASSTHRU_LAYERS = M5-M7
export PASSTHRU_STRETCH = 0.5
# The detailed router's result depends on its thread count, so that is fixed
# here rather than taken from the machine. Four is what a shared machine
# leaves, and takes about a minute and a half at 70,000 cells.
export ROUTE_THREADS = 4
export ROUTE_ITERATIONS = 64
export ROUTE_ECO_ROUNDS = 2

# Fill
export FILL_CELLS = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Layouts of the cells, one file for each threshold flavour
export CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Final timing: M8 and M9 resistance in kohm/um, which the platform leaves out
export M8_RESISTANCE = 8.4e-3
export M9_RESISTANCE = 8.9e-3

# Router settings beyond OpenROAD's commands
export LAYOUT_HOOKS = tools/layout_hooks.tcl

BACKEND_COMMON = flow/scenes.tcl flow/passthru.tcl flow/backend.mk $(SHIFT_SDC) $(LAYOUT_HOOKS)

.PHONY: cts repair_timing global_route detail_route final image-final

$(eval $(call stage,cts,cts,$(FLOW_DIR)/detail_place/$(DESIGN).odb,$(BACKEND_COMMON)))
$(eval $(call stage,repair_timing,repair_timing,$(FLOW_DIR)/cts/$(DESIGN).odb,$(BACKEND_COMMON)))
$(eval $(call stage,global_route,global_route,$(FLOW_DIR)/repair_timing/$(DESIGN).odb,$(BACKEND_COMMON)))
$(eval $(call stage,detail_route,detail_route,$(FLOW_DIR)/global_route/$(DESIGN).odb,$(BACKEND_COMMON)))
$(eval $(call stage,final,final,$(FLOW_DIR)/detail_route/$(DESIGN).odb,$(BACKEND_COMMON)))

# The final stage writes its DEF and netlist along with the database
$(FLOW_DIR)/final/$(DESIGN).def $(FLOW_DIR)/final/$(DESIGN).v: $(FLOW_DIR)/final/$(DESIGN).odb ;

# Cell count, area and threshold mix of the final netlist
final: $(FLOW_DIR)/final/cell_mix.txt
$(FLOW_DIR)/final/cell_mix.txt: $(FLOW_DIR)/final/$(DESIGN).v
	python3 flow/cell_mix.py $(FLOW_DIR)/final/$(DESIGN).v $@

# GDS: the DEF streamed with the platform's layer map, the kit's cells merged
# as instances, and each SRAM drawn from its LEF
final: $(FLOW_DIR)/final/$(DESIGN).gds
$(FLOW_DIR)/final/$(DESIGN).gds: $(call stamps,flow/gds.py flow/backend.mk $(FLOW_DIR)/final/$(DESIGN).def)
	python3 flow/gds.py --def $(FLOW_DIR)/final/$(DESIGN).def --top $(DESIGN) --out $@ \
	  > $(FLOW_DIR)/final/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/final/gds.log; exit 1; }

# Picture of the routed layout, drawn from the GDS
image-final: $(FLOW_DIR)/image/$(DESIGN)_routed.png
$(FLOW_DIR)/image/$(DESIGN)_routed.png: $(call stamps,flow/image_routed.py $(FLOW_DIR)/final/$(DESIGN).gds)
	@mkdir -p $(@D)
	python3 flow/image_routed.py --gds $(FLOW_DIR)/final/$(DESIGN).gds --out $@ \
	  > $(@D)/image_routed.log 2>&1 || { tail -20 $(@D)/image_routed.log; exit 1; }
