# ASAP7 platform settings

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef

# Threshold flavours
# RVT is the default flavour, and the flops, tie cells and clock cells come from
# it. LVT is offered to timing repair for hard paths. SLVT stays out, since it
# leaks about 45 times RVT at SS and the idle power budget must hold.
VT_MAIN = R
VT_FAST = L
VT_TAGS = $(VT_MAIN) $(VT_FAST)
VT_NAMES = $(patsubst %,%VT,$(VT_TAGS))

# Liberty by corner and flavour
lib_files = $(foreach vt,$(2),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SS_LIBS = $(call lib_files,SS,$(VT_NAMES))
TT_LIBS = $(call lib_files,TT,$(VT_NAMES))
FF_LIBS = $(call lib_files,FF,$(VT_NAMES))
SYNTH_LIBS = $(call lib_files,SS,$(VT_MAIN)VT)
SRAM_LIB = $(LIB_DIR)/fakeram7_64x256.lib
SEQ_LIB = $(LIB_DIR)/asap7sc7p5t_SEQ_$(VT_MAIN)VT_SS_nldm_220123.lib

# Physical views
TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEF = $(LEF_DIR)/fakeram7_64x256.lef
TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL = $(PLATFORM_DIR)/setRC.tcl

# Cells kept out
# The platform bars the small xp and x1p cells to ease congestion. DFFHQx4 is
# barred because it has no scan twin. Synthesis also keeps out scan flops and
# clock gates, which come only from the scan step and the RTL wrapper.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*
SYNTH_DONT_USE = $(DONT_USE) SDF* ICG*

# Synthesis
TIE_HIGH = TIEHIx1_ASAP7_75t_$(VT_MAIN) H
TIE_LOW = TIELOx1_ASAP7_75t_$(VT_MAIN) L
BUFFER_CELL = BUFx2_ASAP7_75t_$(VT_MAIN) A Y
ABC_DRIVER = BUFx2_ASAP7_75t_$(VT_MAIN)
ABC_LOAD = 3.898

# Floorplan
SITE = asap7sc7p5t
TAP_CELL = TAPCELL_ASAP7_75t_$(VT_MAIN)
TAP_DISTANCE = 25
PIN_LAYERS_HORIZONTAL = M4 M6
PIN_LAYERS_VERTICAL = M3 M5

# Scan
LOCKUP_CELL = DLLx1_ASAP7_75t_$(VT_MAIN)

# Clock tree
# Clock buffers and gates take the fast flavour, which shortens insertion
# and its spread over corners.
CLOCK_VT = $(VT_FAST)
CLOCK_BUFFERS = $(foreach size,4 8 12f 16f,BUFx$(size)_ASAP7_75t_$(CLOCK_VT))
CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_$(CLOCK_VT)

# Placement
# A level may widen the legalizer's reach (x and y in um).
DETAIL_PLACEMENT_RANGE =

# Design repair
# Repair drives nets to half the library's 320 ps transition limit. With the
# full limit, the shard's routed select nets ran at 190 ps behind BUFx2 and
# INVx2 drivers with fanouts of 15 and 26, which took 70 ps of setup from
# the tree to the extracted route (run route-3).
SLEW_MARGIN = 50

# Wire estimates
# Placement-stage estimates take 1.1 times the platform's signal wire RC,
# fitted to the shard's extracted route (flow/util.tcl).
WIRE_RC_SCALE = 1.1

# Routing
# A level may give the clock nets that take the non-default rule, else every
# clock net does.
CLOCK_NDR_NETS =
ROUTE_HOLD_REPAIR = 1

# Output hold margin
# A level whose outputs hold past the mean clock arrival may repair them to
# this margin (ps) beyond their budgets (flow/timing.tcl).
OUTPUT_HOLD_MARGIN = 0

# Routed repair
# Hold after the routed repair moved by up to 8.4 ps once its buffers were
# routed and extracted again (run top-10), so that stage repairs to 15 ps.
# Drivers over 300 ps on the extracted wires are upsized, which leaves room
# under the 320 ps limit for the rerouted nets.
ECO_HOLD_MARGIN = 15
ECO_SETUP_MARGIN = 5
ECO_SLEW_LIMIT = 300
ECO_SLEW_MARGIN = 0
ECO_PADDING = 1

# A level may give the routed repair more rounds, each on a new extraction
# of the last, with the smaller margins below.
ECO_ROUNDS = 1
ECO_NEXT_HOLD_MARGIN = 4
ECO_NEXT_SETUP_MARGIN = 3

# A level may split clock nets whose registers are over this transition at
# SS on the extracted wires.
ECO_CLOCK_SLEW =

# Finishing
FILL_CELLS = $(foreach vt,$(VT_TAGS),$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The platform ships no layout of the fakeram macros, which stay black boxes.
GDS_ALLOW_EMPTY = fakeram7_.*
