# KIT
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export NUM_THREADS
FAKERAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
FAKERAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# SYNTHESIS
# RVT and LVT only. SLVT is held back for timing repair at placement, where
# the specification caps it at 28% of cells.
SYNTH_VT_TAGS = R L
CLOCK_PERIOD = 888.9
dru_lane_BLACKBOXES =
dru_top_BLACKBOXES = dru_lane

# Arithmetic that ABC maps as written, by module name and for operators. The
# top's operators map faster flat (-255 ps at synthesis against -268 ps), but
# its wide adders are dru_lane_adder instances, which flat mapping turns into
# ripple chains of about 1.1 ns.
dru_lane_ARITHMETIC_MODULES = dru_lane_adder dru_lane_compare
dru_top_ARITHMETIC_MODULES = dru_lane_adder
dru_lane_ARITHMETIC_OPERATORS = 1
dru_top_ARITHMETIC_OPERATORS = 0
dru_lane_MACRO_LIBS =
dru_top_MACRO_LIBS = $(FAKERAM_LIBS)

# THREADS
# Placement, the tree builder and the router give the same result again only
# at the same thread count, so each level's physical stages run at a fixed
# count: ten for the lane and fourteen for the top, as in run P11. NUM_THREADS
# serves the other tools.
dru_lane_THREADS = 10
dru_top_THREADS = 14

# FLOORPLAN AND GRID
dru_lane_MACRO_LEFS =
dru_top_MACRO_LEFS = $(FAKERAM_LEFS) $(BUILD)/dru_lane/views/dru_lane.lef

# PLACEMENT
PLACE_VT_TAGS = R L SL
PLACE_CORNERS = SS FF
dru_lane_TOP_LAYER = M6
dru_top_TOP_LAYER = M7
# The lane's density keeps P10's ratio of density to cell area at the frozen
# outline, where the cells take 52% of the core before repair against 59% on
# the first outline. At 0.68 the global routes after hold repair ended in
# congestion (GRT-0116, run P11), at 0.61 they routed without overflow.
dru_lane_PLACE_DENSITY = 0.61
# At 0.60 the top's global placement diverged once the east strip and tie
# strip were added (run P8).
dru_top_PLACE_DENSITY = 0.63

# TIMING REPAIR
# The setup margin stands for the OCV on the unshared part of the clock tree,
# which ideal clocks leave out.
detail_place_ENV = SETUP_MARGIN=20 SLVT_MAX_PCT=28 \
  REPAIR_ENDPOINTS=200 REPAIR_PASSES=5
# At the top, electrical repair cuts nets longer than 200 um and keeps 20% of
# slew in hand for the routed wires.
TOP_REPAIR = REPAIR_SLEW_MARGIN=20 REPAIR_MAX_WIRE=200
# Once the tree stands, hold into the lanes and into the fabric registers is
# repaired with 10 ps more (lane_hold_margin in flow/clock_spine.tcl).
TOP_HOLD = LANE_HOLD_MARGIN=10 FABRIC_HOLD_MARGIN=10
# The tree sets each SRAM 5 to 25 ps ahead of the flops that feed it; delay
# buffers count at 0.7 of their step at FF against 15 ps of hold at its
# inputs. No SRAM is set more than 85 ps ahead of the top's latest core
# register, to which the lanes are aligned, which leaves 15 ps of the 100 ps skew limit to the difference between
# the global routes and the extraction. Hold repair at detailed placement, on
# ideal clocks, sees the SRAM clock pins 60 ps early and leaves their hold to
# the tree.
SRAM_CLOCKS = SRAM_CLOCK_LEAD=5 SRAM_HOLD_GOAL=15 SRAM_FAST_RATIO=0.7 SRAM_IDEAL_LEAD=60 SRAM_SKEW_ROOM=85
dru_top_detail_place_ENV = $(TOP_REPAIR) $(SRAM_CLOCKS)

# CLOCK TREE
# Clusters of 20 flops within 40 um keep the clock-pin slew near 30 ps. The
# hold margin covers the 4 to 6 ps a lane loses when timed flat at the top.
# At 12 ps nearly every scan hop took a buffer (3,700 in the lane).
# Clock gates are cloned per cluster of at most 16 sinks within 20 um (half
# perimeter), so that each gated register sits one gate below a leaf of the
# tree. In the lane this takes out the subtree that the tree builder grew
# below each of its 17 gates, and the latest flop came at 221.3 ps at the
# tree stage against 256.0 ps (runs P11 and P10).
# Leaf groups more than 12 ps earlier than the 90th percentile of the groups
# then take a delay buffer for every 20 ps. The delay that all groups below a
# tree buffer need is placed once, ahead of that buffer.
CLOCK_BALANCE = BALANCE_FRACTION=0.9 BALANCE_WINDOW=12 BALANCE_STEP=20 BALANCE_BUFFER=BUFx4_ASAP7_75t_SL ALIGN_FRACTION=1.0
cts_ENV = CTS_CLUSTER_SIZE=20 CTS_CLUSTER_DIAMETER=40 SETUP_MARGIN=15 HOLD_MARGIN=5 SLVT_MAX_PCT=28 \
  REPAIR_ENDPOINTS=400 REPAIR_PASSES=5 CLOCK_GATE_SINKS=16 CLOCK_GATE_EXTENT=20 \
  CLOCK_GATE_MASTER=ICGx4_ASAP7_75t_SL $(CLOCK_BALANCE)
# In the lane, clones take up to 20 sinks within 24 um, a clone with fewer
# sinks takes a smaller gate, so that it is not early against the full ones,
# and the tree's leaves are BUFx6f, which drive five clones or 20 flops at
# under 12 fF. The buffer at the top of the ungated registers' tree is sized
# to bring them to the gated registers' median arrival.
dru_lane_cts_ENV = CLOCK_GATE_SINKS=20 CLOCK_GATE_EXTENT=24 \
  CLOCK_GATE_SIZES="10 ICGx2_ASAP7_75t_SL 15 ICGx3_ASAP7_75t_SL" CTS_LEAF_BUFFER=BUFx6f_ASAP7_75t_SL REGISTER_TREE_DELAY=1
# At the top, the lane spine takes a buffer every 100 um or less after the
# port buffer, from 8 um east of the clock port, and the latest group is
# aligned with the lanes' latest internal flop, so that the insertion limit
# holds.
# The read-return capture comb has a leaf buffer for every 16 flops and a
# branch buffer for every 8 leaves. The top's own scan chains are ordered
# again by clock leaf once the tree stands (flow/scan_reorder.tcl).
# The top's 956 clock gates are clustered by the tree builder like its
# registers, 16 within 40 um, where its default of 4 within 225 um gave 239
# leaf buffers with long leaf wires. Leaves are BUFx8; the BUFx12f that the
# builder chose took 18 uW each at SS, and the register clock pins' slew on
# trial global routes stayed within 43.6 ps at SS against 54.5 ps in run P18
# (placement estimates of clock wires, run P20). The top's groups are raised
# to the 75th percentile within 16 ps. At the 90th percentile within 12 ps it
# needed 2,016 delay buffers (run P18), and on run P20's trials still 1,247
# with the delay shared, because the spread lies mostly within the gate
# groups, one gate below a leaf, where no shared buffer can take it. The
# read-return capture comb is aimed 20 ps earlier, which its hold at FF
# repays: on trial global routes of run P20 its worst path went from -4.1 to
# more than +13 ps.
# A gate clone of n sinks may spread over 20 um times 16 / n, up to 40 um, and
# each early leaf of the tree builder takes a weaker buffer, down to BUFx2,
# before the groups are balanced. On run P30's placed top the tree stage then
# made 1,179 gates and 471 balance buffers, against 1,369 and 690.
# Register leaves with sinks beyond the cluster diameter are split
# (split_far_leaves in clock_gates.tcl).
# A balance delay in front of a single tree buffer or clock gate is the kit's
# delay cell HB1xp67 in SLVT, like the BUFx4 that it replaces. Swapped in
# place on run P32's extraction, where 1,067 of its 1,118 balance buffers drove
# one pin, HB1xp67 gave a median 29.5 ps a cell at SS against 27.5 ps and took
# 1.44 mW against 4.28 mW at SS; the balance buffers were 5.27 mW of the clock
# network's 12.41 mW at TT.
TOP_CLOCK = CTS_GATE_CLUSTER_SIZE=16 CTS_GATE_CLUSTER_DIAMETER=40 CTS_LEAF_BUFFER=BUFx8_ASAP7_75t_SL SPLIT_FAR_LEAVES="BUFx8_ASAP7_75t_SL BUFx24_ASAP7_75t_SL" \
  CLOCK_GATE_SPREAD=2 LEAF_SIZES="BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL"
TOP_BALANCE = BALANCE_FRACTION=0.75 BALANCE_WINDOW=16 CAPTURE_LEAD=20 BALANCE_PIN_BUFFER=HB1xp67_ASAP7_75t_SL
dru_top_cts_ENV = SPINE_STEP=100 SPINE_OFFSET=8 CAPTURE_COMB="16 8" SCAN_REORDER=1 $(TOP_REPAIR) $(TOP_HOLD) \
  $(TOP_CLOCK) $(TOP_BALANCE) $(SRAM_CLOCKS)

# ROUTING
# Pins and rails take much of M2 and M3.
# The top's clock nets are routed on M6 and M7, so that their horizontal runs
# take M6 (12 ohm/um) where the router had put the spine's trunk on M4 (20
# ohm/um). Global routes of run P10's tree database put the lane pins at
# 312.2 to 314.9 ps on M6 and M7, against 346.9 to 352.4 ps on M4 to M7 and
# 323.4 to 326.2 ps on M5 to M7, with no overflow in any case and worst
# setup slacks of -17.7, -22.2 and -60.7 ps.
TOP_CLOCK_LAYERS = CLOCK_BOTTOM_LAYER=M6
ROUTE_ADJUST = GRT_ADJUST_M2=0.5 GRT_ADJUST_M3=0.3 GRT_ADJUST_UPPER=0.15
global_route_ENV = $(ROUTE_ADJUST) SETUP_MARGIN=10 HOLD_MARGIN=5 \
  SLVT_MAX_PCT=28 REPAIR_ENDPOINTS=400 REPAIR_PASSES=3 HOLD_MEND=0 \
  GRT_ITERATIONS=50 GRT_ALLOW_CONGESTION=0 CLOCK_REBALANCE=0
# The lane's full gate clones of 20 sinks arrive late against its ungated
# chain registers, and hold at FF ended at +0.3 ps with a 5 ps margin (run
# P20, lane trial), so the lane repairs hold on global routes with 8 ps.
dru_lane_global_route_ENV = HOLD_MARGIN=8
# The top balances its clock again on the global routes (global_route.tcl)
# and mends the hold endpoints that repair leaves (hold_mend.tcl). Its
# horizontal traffic crosses the holding SRAM pair on M6 alone, and with M4 to
# M7 derated by 0.15 global routing still overflowed after 18 iterations; with
# no derating there it was down to 661 after two (run P8). Its later
# congestion iterations took two minutes each, so eight are run and what
# overflow is left goes to detailed routing.
dru_top_global_route_ENV = $(TOP_CLOCK_LAYERS) $(TOP_REPAIR) $(TOP_HOLD) HOLD_MEND=1 GRT_ADJUST_UPPER=0 GRT_ITERATIONS=8 GRT_ALLOW_CONGESTION=1 \
  CLOCK_REBALANCE=1 $(CLOCK_BALANCE) $(TOP_BALANCE) $(SRAM_CLOCKS)
detail_route_ENV = ROUTE_ITERATIONS=64
dru_top_detail_route_ENV = $(TOP_CLOCK_LAYERS)

# ECO
# The routed block takes faster flavours of the cells on its worst setup
# paths, judged on extracted parasitics, up to a 5 ps margin, except cells
# with less than 20 ps of hold slack.
eco_ENV = SETUP_MARGIN=5 SWAP_ROUNDS=10 SWAP_PATHS=50 SLVT_MAX_PCT=28 HOLD_GUARD=20

# The lane swaps up to a 17 ps margin. Release 1.1's lane had +13.9 ps of
# setup; in run P21 its routed lane came to +11.8 ps (+11.3 ps at sign-off) on
# ret_in_valid -> ret_out_data[21], below the swap stage's 5 ps margin, so
# nothing was swapped. On run P21's routed lane a 17 ps margin swapped 16 cells
# in one round: setup +11.8 -> +22.4 ps, hold +4.6 ps unchanged (scratch run).
dru_lane_eco_ENV = SETUP_MARGIN=17

# The top's routed database gets one round of electrical, setup and hold
# repair on the swap stage's extraction, and only the nets that it changes
# are routed again. The slew limit was missed on 153 pins and hold at the
# holding SRAMs' write data by 13 ps on the routed top (run P10). Setup is
# repaired to an 8 ps margin, since release 1.1's top had +6.3 ps. Before the
# repair, every SRAM more than 1 ps under the latest core sink less 95 ps is
# brought up to that floor on the extraction (flow/sram_lead.tcl): on a trial
# of this stage on run P28's database the earliest core sink went from 407.7
# to 427.8 ps with every SRAM still ahead of its sources. An SRAM less than
# 10 ps ahead of its earliest source at SS then has its own clock driver
# swapped to bring it ahead, since the floor alone left staging SRAM 3 after
# its source in run P30. The same swap is made for an SRAM less than 3 ps
# ahead at FF, since staging SRAM 0 of run P32 was 11.0 ps ahead at SS and
# 1.5 ps after its source at FF.
# SRAM_SOURCE_ROOM=N raises the registers that feed an SRAM and lie less than
# N ps above the floor before the SRAMs are set (flow/eco_repair.tcl). With
# 15 ps (run P34) two SRAMs still came up to 0.7 ps after their raised
# sources at SS; with 30 ps (run P35) every SRAM was ahead at SS and FF. The
# hold repair then left one scan hop into a raised register short, and the
# final extraction read -11.4 ps at FF there, so each endpoint that the
# repair leaves short takes delay buffers for 10 ps more than its margin
# (ROUTED_HOLD_MEND).
dru_top_eco_repair_ENV = SPEF=$(TOP)/eco/routed.spef $(ROUTE_ADJUST) GRT_ADJUST_UPPER=0 $(TOP_CLOCK_LAYERS) $(TOP_REPAIR) $(TOP_HOLD) \
  SETUP_MARGIN=8 HOLD_MARGIN=5 REPAIR_PASSES=3 ROUTE_ITERATIONS=64 \
  SRAM_ROUTED_ROOM=95 SRAM_ROUTED_LEAD=10 SRAM_ROUTED_FAST_LEAD=3 BALANCE_STEP=20 BALANCE_BUFFER=BUFx4_ASAP7_75t_SL \
  SRAM_SOURCE_ROOM=30 ROUTED_HOLD_MEND=10
# The routed repair's own reroute leaves a few paths short on the final
# extraction: run P33 missed setup by 2.2 ps at a clock gate clone's enable,
# from a register that the repair's clock floor had made later. A last round
# of threshold swaps on the repaired database, as in the swap stage, takes
# them up to the same 5 ps margin without touching a wire.
final_swap_ENV = $(eco_ENV)
