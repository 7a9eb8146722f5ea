# Shard settings

TOP = shard
DESIGN_JSON = designs/shard.json
CLOCK_PORT = clk
CLOCK_PERIOD = 1250

# Synthesis
KEEP_MODULES = level_update delta_queue issue conflate tier_out enable_join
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
# The clock runs on M5 and M6 at double spacing. It keeps the minimum width,
# because the width tables of M5 and M6 allow no width between 1 and 5 times
# the minimum, and a double-width clock left 2,276 rect-only markers there.
MAX_ROUTING_LAYER = M6
CLOCK_ROUTING_LAYERS = M5-M6
CLOCK_NDR_WIDTH = 1
CLOCK_NDR_SPACING = 2
ROUTE_LAYER_ADJUSTMENT = 0.25

# Power grid
SUPPLY_PIN_LAYER = M6

# Placement
PLACE_DENSITY = 0.62
CLOCK_WIRE_LAYER = M5
SCAN_CHAINS = 0 1 2 3
TEST_PORTS = scan_en scan_mode

# Clock tree and repair
# Repair keeps a few ps of hold margin, because flat timing reads hold inside
# the shard 4 to 6 ps worse than the shard alone. Setup is repaired at the
# tree with 50 ps to spare, because the issue stage's select copies lost
# 70 ps from the tree to the extracted route (run route-3).
CLOCK_SINK_CLUSTER = 20
CLOCK_BUFFER_DISTANCE = 60
SETUP_MARGIN = 50
HOLD_MARGIN = 8
HOLD_BUFFER_PERCENT = 10

# The tier outputs and floors are repaired to 25 ps beyond their hold
# budgets. Flat timing of run rel9 read their hold part 25.1 ps at worst
# against 40 ps, while the shard's sign-off passed them: at a copy the
# launching register counts at its early arrival over the top's clock path
# as well (doc/budgets.rst).
OUTPUT_HOLD_MARGIN = 25

# Checks
WAIVED_ENDPOINTS =

# Pictures
PICTURE_UNITS = u_level_update u_tier_out u_delta_queue u_issue u_conflate
PICTURES = 5_place final
