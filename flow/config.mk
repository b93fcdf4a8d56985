# Settings of the rce flow, by stage; every tool sees them in its environment

export DESIGN = rce
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export THREADS = 8

# Speed grade. Release 1.0 is built with GRADE empty; GRADE=900 builds the
# 900 MHz grade in a folder of its own, with the updated kit from synthesis on.
GRADE =
export FUNC_SDC = constraints/func$(if $(GRADE),_$(GRADE)).sdc
export SHIFT_SDC = constraints/shift$(if $(GRADE),_$(GRADE)).sdc
CORE_PERIOD_NS_900 = 1.111

# Views at the slow corner (SS, 0.63 V, 100 C). RVT comes first, so the units
# come from it, and the macro comes last.
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS = RVT LVT SLVT
CELL_LIBS = $(foreach vt,$(VT_FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
export MACRO_MASTER = fakeram_256x64
export SLOW_LIBS = $(CELL_LIBS) $(LIB_DIR)/$(MACRO_MASTER).lib
export TYPICAL_LIBS = $(subst _SS_,_TT_,$(CELL_LIBS)) $(LIB_DIR)/$(MACRO_MASTER).lib
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS = $(PLATFORM_DIR)/lef/$(MACRO_MASTER).lef

# Wire RC: the estimates and the extraction rules of the kit. The kit-update
# ECO points both at its derived copies.
ifeq ($(GRADE),)
export RC_SCRIPT = $(PLATFORM_DIR)/setRC.tcl
export EXTRACTION_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
else
export RC_SCRIPT = $(KIT_RC_SCRIPT)
export EXTRACTION_RULES = $(KIT_RULES)
export BANNED_CELLS = $(KIT_BANNED)
endif

# Synthesis. Flops without a scan twin (DFFHQx4, DFFLQx4, the set/reset flop)
# and latches are barred, so that every flop can be swapped to a scan flop in
# layout, and flops and clock gates are RVT only. The first two patterns are
# the kit's own.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* \
  *DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL
export SYNTH_SDC = $(FUNC_SDC)
export SLVT_MAX_PCT = 32

# Macros are found by master, their role and bank by instance name
export TRACKER_MACRO_PATTERN = *tracker*
export STATE_MACRO_PATTERN = *state*
export MACRO_BANK_REGEX = bank[^0-9]*([0-9]+)
export FLOP_MASTER_REGEX = ^(DFF|SDF)

# Floorplan
export PLACE_SITE = asap7sc7p5t
export CORE_UTILIZATION = 53
export DIE_SIZE = 237.33 158.22
export PLACED_UTILIZATION_MAX = 70
export CORE_ASPECT = 1.5
export CORE_MARGIN = 2.16
export MACRO_HALO = 1.08
export CHANNEL_MIN = 16
export STRIP_MIN = 12
export ROW_CORRIDOR = 10
export RAIL_VIA_KEEPOUT = 0.075
export TAP_CELL = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Power grid. The supply is the typical corner's, and the bumps are 16 um pads,
# each net's 50 um apart. M8 straps run between the rails, between the macros'
# supply stripes, and packed where there are neither. M8 and M9 have 0.4 ohm a
# square.
export SUPPLY_VOLTS = 0.7
export IR_DROP_MAX_PCT = 2.5
export BUMP_PITCH = 50
export BUMP_PAD = 16
export STRAPS_PER_PAD = 4
export M9_WIDTH = 0.96
export M8_ROW_WIDTH = 0.14
export M8_MACRO_WIDTH = 0.2
export M8_PACKED_WIDTH = 0.46
export STACK_CUT_PITCH = 0.114
export RAIL_STACK_COLUMNS = 3
export TOP_LAYER_RES = 0.01
export INPUT_ACTIVITY = 0.1

# Placement
export PLACE_DENSITY = 0.6
export PLACE_SEED = 1

# Spare cells, in the grade only: each group a tie cell and the masters below
# with their counts, the groups spread over each unit's registers west to east
ifneq ($(GRADE),)
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_CELLS = NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx2_ASAP7_75t_R 2 BUFx4_ASAP7_75t_R 1 \
  AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1 NAND3x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 2
export SPARE_GROUPS = u_grant_sched:4 u_sender_state:2 u_tracker:2 u_intake:1 u_ack_builder:1 u_passthru:2
endif
export SETUP_MARGIN = 0
