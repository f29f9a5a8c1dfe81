# Settings of the top level, by stage of the flow. Lengths in um, times in ps.

# PARTITION VIEWS
# Written by the partition's flow, one corner a file. The top reads them from
# the partition's build unless another folder is given.
export TOP_PORT_VIEWS ?= build/port/views
export TOP_PORT_LEF = $(TOP_PORT_VIEWS)/tsu_port.lef
export TOP_PORT_LIB_SLOW = $(TOP_PORT_VIEWS)/tsu_port_slow.lib
export TOP_PORT_LIB_FAST = $(TOP_PORT_VIEWS)/tsu_port_fast.lib
export TOP_PORT_GDS ?= build/port/tsu_port.gds

# PARTITION VIEWS AT THE PORT BUDGETS
# From placement on, the top's repair and timing see each partition through a
# copy of its views with the port checks at the frozen revision 2 budgets, so
# that the top keeps to its share of every port path. The slow view moves the
# inputs' setup and the outputs' latest delay to the latest budgets, the fast
# view moves the inputs' hold to the least budgets. The outputs' earliest delay
# stays as built: at the least budgets it would ask for hold delay on every MAC
# and RX record port, where the latest budgets leave the top 70 ps in all. The
# fast view's hold checks also stand for the slow corner's least delays.
# The fast view keeps the stricter least delay of the functional budget and
# the shift mode's, which the partition's shift constraints give every data
# input (0 ps). The top's ports have the same least delay in both modes, and a
# MAC input whose functional budget lies below it (mac_rx_sof at -40 ps) would
# otherwise get no hold delay for the shift mode. The test controls are held by
# case analysis in the shift mode and have no least delay there.
export TOP_BUDGET_HOLD_LEAST = shift=0
export TOP_BUDGET_HOLD_LEAST_PORTS = mac_* rxrec_* desc_* cmpl_* smp_* reg_wr_* tb_time* rst_n scan_in*
# The views are set about the partition registers' mean clock arrival in the
# partition's own timing of the same build, the reference that the budgets
# count from. Each corner's margin is taken from the top's share for the clock
# credit that the budget check adds: the late less the early derate of the
# clock paths (the specification's 5% on-chip variation) times that mean
# arrival, since the partition's own timing can share no more of the clock path
# with its reference register than the insertion.
export TOP_BUDGET_DERATE = 0.05
export TOP_PORT_BUDGET_SLOW = $(TOP_BUILD)/budget_views/tsu_port_budget_slow.lib
export TOP_PORT_BUDGET_FAST = $(TOP_BUILD)/budget_views/tsu_port_budget_fast.lib
export TOP_PORT_BUDGET_PORTS = $(TOP_BUILD)/budget_views/port_delays.tcl

# SYNTHESIS
# Timing libraries at the slow corner. RVT serves only the port driver named in
# the constraints and the clock gate that the wrapper instantiates, so RVT cells
# are kept out of the netlist otherwise.
ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
top_libs = $(ASAP7_LIB)/asap7sc7p5t_AO_LVT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_LVT_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_LVT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_LVT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib
export TOP_LIBS_SLOW = $(call top_libs,SS)
export TOP_LIBS_FAST = $(call top_libs,FF)
export TOP_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
export TOP_CELL_LEFS = \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
# SLVT share of the top's own cells, at most
export TOP_SLVT_MAX_PCT = 25
# Flops without a scan twin, the kit's weak cells, and RVT
export TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R
# The partition is a black box without views in the CI synthesis.
export TOP_BLACKBOXES = tsu_port

# FLOORPLAN
# Slots of the partitions: the left column is mirrored so that every spine
# edge faces the spine, and the near pair stands on the hub strip.
export TOP_SLOTS = u_port0 left near u_port1 right near u_port2 left far u_port3 right far
export TOP_SPINE_WIDTH = 12.0
export TOP_CHANNEL_WIDTH = 12.0
export TOP_SIDE_MARGIN = 6.0
# Above the far pair: room for its top-edge host wires to turn towards the
# spine and the drop strips
export TOP_FAR_MARGIN = 4.0
export TOP_PARTITION_HALO = 0.5
# Span of each column's descriptor and completion pins: the far pair's, with
# their scan ports, on the top edge next to the spine, the near pair's on the
# bottom edge beyond the parser and AHB ports, which take the span next to the
# spine
export TOP_HOST_PIN_SPAN = 24.0
export TOP_HUB_PIN_SPAN = 30.0
# The hub strip holds the top's own logic, which does not grow with the
# partition, so it keeps the height that the budgets and pin plan were made
# on. The floorplan stops if the top's cells need more at this utilization.
export TOP_HUB_HEIGHT = 33.6
export TOP_HUB_UTILIZATION = 0.25
# Reserved M6 bands: the partition's count and share of its height. Each band
# is centred at (i + 0.5) / count of the partition's height, with its edges
# half an M6 pitch off the tracks, as the partition draws them.
PORT_CONFIG_FILE = flow/tsu_port/config.mk
export TOP_M6_BAND_COUNT = $(shell sed -n 's/^export PORT_M6_BANDS *= *//p' $(PORT_CONFIG_FILE))
export TOP_M6_BAND_SHARE = $(shell sed -n 's/^export PORT_M6_BAND_SHARE *= *//p' $(PORT_CONFIG_FILE))
# Cells that stand where the spine crosses the channel, as patterns on
# instance names: the far pair's time bus stage P and reset stage, and the
# register file's write port to the partitions, whose pins stand near the
# middle of their partition's spine edge. The fence is the channel's height and
# this wide, centred on the spine, which holds its 278 cells whatever the
# partition's height.
export TOP_SPINE_CELLS = u_timebus.p_far_reg* u_reset.port_far_n* u_regs.wr_*
export TOP_SPINE_REGION_WIDTH = 52.0
# Height of the rows that the spine keeps round each partition's clock pin
export TOP_SPINE_CLOCK_ROWS = 4.32
# Height of each repeater island in the spine, midway between two bands
export TOP_SPINE_ISLAND_HEIGHT = 4.32
# Pairs beside which the spine has repeater islands. Without islands beside the
# near pair its host and scan enable wires were buffered in the channel and
# ran back down (trials t12t, t12w2: -138 to -202 ps).
export TOP_SPINE_ISLAND_PAIRS = near far

# POWER GRID
export TOP_M7_STRAP_WIDTH = 0.544
export TOP_M7_STRAP_PITCH = 21.6
# Each rail's bumps stand on this pitch. Its M8 and M9 straps repeat five
# times within it at the layers' largest width, since a partition's whole
# current crosses M8 from the bump columns to the M7 straps over its pins.
export TOP_BUMP_PITCH = 50.0
export TOP_BUMP_STRAP_WIDTH = 2.0
export TOP_BUMP_STRAP_PITCH = 10.0
# Bump pad size and the feed points along the M9 strap under it
export TOP_BUMP_PAD = 16.0
export TOP_BUMP_PAD_POINTS = 5
# The side-margin rows at a band height are fed through M5 straps across the
# band. Each strap reaches this many full stacks of its rail beyond each band
# edge: three keep the added drop under 0.1% for a margin filled at the
# partition's power density, where one gives about 1.1 mV.
export TOP_BAND_STRAP_STACKS = 3

# SCAN
# The top's own flops form chains 32 to 39 of the scan ports: 32 to 38 on
# clk_core and 39 on clk_fabric. The reset synchronizers' flops keep their
# asynchronous reset and stay out of the chains, and no chain ends on the
# first stage of a synchronizer.
export TOP_SCAN_CHAINS = clk_core 32 33 34 35 36 37 38 clk_fabric 39
export TOP_SCAN_NO_END = *sync*.meta*

# PLACEMENT
export TOP_PLACE_DENSITY = 0.60
export TOP_THREADS ?= 4

# CLOCK TREE
# Slew aim on clock pins at the slow corner; sign-off allows 60 at typical.
export TOP_CLOCK_SLEW = 60
export TOP_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Cell that adds delay in front of a branch of the tree
export TOP_CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L
# Largest gap between the top's registers and the partition's registers that
# the tree may leave before delay is inserted
export TOP_CLOCK_BALANCE_TOLERANCE = 10

# REPAIR
# Hold is repaired at both corners with this margin in hand.
export TOP_HOLD_MARGIN = 10

# ECO
# Hold margin of the repair on extracted wires after routing, and its setup
# margin, which covers the top's own paths against the flat timing's
# extraction (run t12y: servo paths met in the flow and missed flat by 2.5 ps)
export TOP_ECO_HOLD_MARGIN = 5
export TOP_ECO_SETUP_MARGIN = 10
# Slew limit that the ECO holds on extracted wires, 90% of the cells' 320 ps
export TOP_ECO_SLEW_LIMIT = 288
# Buffers that may drive a net that is over its slew limit on extracted wires
export TOP_ECO_SLEW_BUFFERS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L

# ROUTING
# Signals up to M7; M8 and M9 carry the supply alone
export TOP_MIN_ROUTING_LAYER = M2
export TOP_MAX_ROUTING_LAYER = M7
# Width of the strip along each partition's spine edge where the top drops
# onto the partition's M6 pins from M7
export TOP_DROP_STRIP_WIDTH = 14.0
# Share of the drop strips' M7 tracks that global routing holds back
export TOP_STRIP_ADJUSTMENT = 0.3
# Share of each layer's tracks that global routing holds back. The far pair's
# wires jog through the channel on the horizontal layers, and with the stock
# quarter held back the channel overflowed by 8,500 cells.
export TOP_GRT_ADJUSTMENT = 0.0
# Buffer that drives each of the far pair's wires past the near pair
export TOP_FAR_PAIR_DRIVER = BUFx12f_ASAP7_75t_L
# Worst setup or hold slack at global route below which detailed routing is
# not started. Port paths are judged here against the budget views, which keep
# the derived margin and count the global route's wires. In run t12y scan_en stood
# at -49.6 ps here, the routed top at -27.4 ps through the same views, and flat
# timing covered every functional budget.
export TOP_GRT_SLACK_FLOOR = -60
# Detailed routing is stopped after this many minutes.
export TOP_ROUTE_MINUTES = 90

# FILL
# LVT fill, and RVT fill beside the RVT clock gates
top_fill = FILLERxp5_ASAP7_75t_$(1) FILLER_ASAP7_75t_$(1) DECAPx1_ASAP7_75t_$(1) DECAPx2_ASAP7_75t_$(1) \
  DECAPx4_ASAP7_75t_$(1) DECAPx6_ASAP7_75t_$(1) DECAPx10_ASAP7_75t_$(1)
export TOP_FILL_CELLS = $(call top_fill,L) $(call top_fill,R)
