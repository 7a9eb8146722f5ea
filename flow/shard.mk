# Shard settings

TOP = shard
DESIGN_JSON = designs/shard.json
CLOCK_PORT = clk
CLOCK_PERIOD = 1250

# Synthesis
KEEP_MODULES = level_update delta_queue issue conflate tier_out
SYNTH_MACRO_LIBS = $(SRAM_LIB)
BLACK_BOXES =
MACRO_LIBS = $(SRAM_LIB)
MACRO_LEFS = $(SRAM_LEF)

# Floorplan
# The outline is a 2:1 rectangle. Its width is a multiple of 0.576 um, the
# common pitch of the M3, M5 and M7 tracks, so that the pins of every copy
# land on the top's tracks, and its height is a whole number of rows.
DIE_WIDTH = 99.036
DIE_HEIGHT = 198.18
CORE_MARGIN = 0.54
CORE_MARGIN_BOTTOM = 1.08
MACRO_HALO = 1.08
PIN_LAYERS = M3 M5

# Routing
MAX_ROUTING_LAYER = M6

# Power grid
SUPPLY_PIN_LAYER = M6

# Placement
PLACE_DENSITY = 0.62
CLOCK_WIRE_LAYER = M5
SCAN_CHAINS = 0 1 2 3
TEST_PORTS = scan_en scan_mode

# Checks
WAIVED_ENDPOINTS =

# Pictures
PICTURE_UNITS = u_level_update u_tier_out u_delta_queue u_issue u_conflate
