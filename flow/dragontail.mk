# Top settings

TOP = dragontail
DESIGN_JSON = designs/dragontail.json
CLOCK_PORT = clk
CLOCK_PERIOD = 1250

# Synthesis
KEEP_MODULES = clock_reset ingress merge counters axi_regs enable_join
SYNTH_MACRO_LIBS = $(SRAM_LIB)
BLACK_BOXES = shard
MACRO_LIBS = $(BUILD)/shard/shard_SS.lib
MACRO_LIBS_SS = $(BUILD)/shard/shard_SS.lib
MACRO_LIBS_TT = $(BUILD)/shard/shard_TT.lib
MACRO_LIBS_FF = $(BUILD)/shard/shard_FF.lib
MACRO_MIN_LIBS_SS = $(BUILD)/shard/shard_SS_min.lib
MACRO_MIN_LIBS_TT = $(BUILD)/shard/shard_TT_min.lib
MACRO_MIN_LIBS_FF = $(BUILD)/shard/shard_FF_min.lib
MACRO_LEFS = $(BUILD)/shard/shard.lef

# Hardened block
# The top's floorplan waits for the shard's abstract and timing views. Views
# written before the shard is routed make top timing an estimate.
BLOCK = shard
BLOCK_VIEWS = $(MACRO_LEFS) $(MACRO_LIBS_SS) $(MACRO_LIBS_TT) $(MACRO_LIBS_FF) \
  $(MACRO_MIN_LIBS_SS) $(MACRO_MIN_LIBS_TT) $(MACRO_MIN_LIBS_FF)

# Floorplan
# Channels between shards in a row are at most 12 um, and the spine starts at
# 135 um, which its wires set.
CHANNEL = 12
SPINE_HEIGHT = 135
CHANNEL_WINDOW = 20
EDGE_MARGIN = 10
CORE_MARGIN = 0.54
MACRO_HALO = 1.08

# Routing
# The top's clock runs on M6 and M7. Only the upper tree, from the pin through
# the root and trunk to the taps, takes three times the width and spacing.
# Twice the width is an even multiple of the minimum, which the deck forbids
# (M6.W.3 and M7.W.3, run top-10). With the rule on every clock net, global
# routing did not converge in 50 rounds.
MAX_ROUTING_LAYER = M7
CLOCK_ROUTING_LAYERS = M6-M7
CLOCK_NDR_WIDTH = 3
CLOCK_NDR_SPACING = 3
CLOCK_NDR_NETS = clk clock_repeater_*_net clock_root_net clock_top_net clock_trunk_*_net
ROUTE_LAYER_ADJUSTMENT = 0.25

# Power grid
SUPPLY_PIN_LAYER = M9

# Placement
PLACE_DENSITY = 0.5
CLOCK_WIRE_LAYER = M6
SCAN_CHAINS = 32 33 34 35 36 37 38 39
TEST_PORTS = scan_en scan_mode

# Design repair
# The top keeps the library's full transition limit. With half of it,
# placement had 60,003 cells against 54,408 and took 1,414 s against 506 s,
# for +4.6 ps of setup against +7.2 ps (trial runs on the shard views of
# route-2, whose merges differed only in the root gates' enables).
SLEW_MARGIN = 0

# Legalizing
# Repair buffers that land in the blocked side channels move up to about
# 130 um to a legal site (run top-8).
DETAIL_PLACEMENT_RANGE = 40 120

# Clock tree and repair
# The root drives both trunk halves and the top branch (94 fF), which took
# 80 ps at SS from a BUFx16f and 59 ps from a BUFx24 on placement wires
# (run t2). The trunk's wires, not its buffers, set the shard pins' 320 ps.
CLOCK_SINK_CLUSTER = 20
CLOCK_BUFFER_DISTANCE = 60
CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_$(CLOCK_VT)

# A clock net is split while any register behind it is over this transition
# at SS, estimated at placement. Sign-off allows 60 ps at TT, which is about
# 75 ps at SS.
CLOCK_SINK_SLEW = 65

# Setup at SS lost 50 to 80 ps on the merge's output select from the tree to
# global route (run t1), where only hold is repaired.
SETUP_MARGIN = 40

# Hold at FF lost up to 27 ps from the tree's placement wires to global
# route (run t2), on a few gated branches whose first buffer drives 16 more.
# A 35 ps margin at the tree took 27,000 endpoints and stopped at the buffer
# limit (RSZ-0060), so the tree repairs to 15 ps and the routed repair
# mends the rest on extracted wires.
HOLD_MARGIN = 15
ROUTE_HOLD_REPAIR = 0

# Routed repair
# Routing every signal wire again after a DRT-1231 stop moves hold by up to
# 9.2 ps (run t4, repaired to 8 ps, ended at -1.2 ps at FF), and flat timing
# read the shard's outputs into the merge 6.8 ps worse than the top's
# sign-off. At 15 ps, t2 ended at +10.4 ps and flat hold at +12.1 ps.
ECO_HOLD_MARGIN = 15

# A second repair of t5's layout on a new extraction changed 59 cells,
# routed them without a marker and met setup; the third round mends what
# the second one's own wires move.
ECO_ROUNDS = 3

# Repair on the extracted wires aims at 80% of the transition limit, since its
# own estimate of a long spine net lies below the extraction.
ECO_SLEW_MARGIN = 20

# Sign-off allows 60 ps of clock transition at TT, which the extracted leaf
# nets reach at about 63 ps at SS (73.1 ps at SS against 69.4 ps at TT, run
# t2).
ECO_CLOCK_SLEW = 58
HOLD_BUFFER_PERCENT = 10
CROSSING_REPAIR = 1

# Repair in shift
# TT, which the repair does not load, read the AXI registers' shift hold
# 1.2 ps below FF (run rel3).
SHIFT_REPAIR = 1
SHIFT_HOLD_MARGIN = 10

# Tie cell repair
# Legalization took one tie cell 213 um from the shard pin that it holds low,
# which reached 367 ps of transition at SS (run rel8). Every other tie cell
# of rel8's routed top lay within 10 um of its loads.
TIE_DISTANCE = 20

# Finishing
# The top's stream takes in the routed shard's layout, whose memories stay
# black boxes.
CELL_GDS += $(BUILD)/shard/final.gds

# Checks
# Scan data pins carry data only in shift, which the shift constraints time.
# The function SDC cuts them once the chains exist, so the first flop of each
# own chain is left without a setup requirement. The shard's timing view keeps
# a hold check but no setup check on its scan inputs, likewise.
WAIVED_ENDPOINTS = */SI u_shard*/scan_in*

# Pictures
PICTURE_UNITS = u_ingress u_merge_top u_merge_t5 u_merge_fd u_counters u_axi_regs u_clock_reset
PICTURES = 5_place final
