# Settings of the top level, by stage of the flow. Lengths in um.

# PARTITION VIEWS (written by the partition's flow, one corner a file)
export TOP_PORT_LEF ?= build/port/views/tsu_port.lef
export TOP_PORT_LIB_SLOW ?= build/port/views/tsu_port_slow.lib

# SYNTHESIS
# Timing libraries at the slow corner. RVT serves only the port driver named in
# the constraints and the clock gate that the wrapper instantiates, so RVT cells
# are kept out of the netlist otherwise.
ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
export TOP_LIBS_SLOW = \
  $(ASAP7_LIB)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
export TOP_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
export TOP_CELL_LEFS = \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
# SLVT share of the top's own cells, at most
export TOP_SLVT_MAX_PCT = 25
# Flops without a scan twin, the kit's weak cells, and RVT
export TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

# FLOORPLAN
# Slots of the partitions: the left column is mirrored so that every spine
# edge faces the spine, and the near pair stands on the hub strip.
export TOP_SLOTS = u_port0 left near u_port1 right near u_port2 left far u_port3 right far
export TOP_SPINE_WIDTH = 12.0
export TOP_CHANNEL_WIDTH = 12.0
export TOP_SIDE_MARGIN = 6.0
export TOP_FAR_MARGIN = 2.0
export TOP_PARTITION_HALO = 0.5
# Span of each column's descriptor and completion pins beside the spine
export TOP_HOST_PIN_SPAN = 60.0
# The hub strip holds the top's own logic at this utilization
export TOP_HUB_UTILIZATION = 0.40
# Reserved M6 bands: the partition's count and share of its height. Each band
# is centred at (i + 0.5) / count of the partition's height, with its edges
# half an M6 pitch off the tracks, as the partition draws them.
PORT_CONFIG_FILE = flow/tsu_port/config.mk
export TOP_M6_BAND_COUNT = $(shell sed -n 's/^export PORT_M6_BANDS *= *//p' $(PORT_CONFIG_FILE))
export TOP_M6_BAND_SHARE = $(shell sed -n 's/^export PORT_M6_BAND_SHARE *= *//p' $(PORT_CONFIG_FILE))
# Cells that stand in the spine at the channel: the far pair's time bus
# stage P and reset stage, as patterns on instance names
export TOP_SPINE_CELLS = u_timebus.p_far_reg* u_reset.port_far_n*
export TOP_SPINE_REGION_HEIGHT = 30.0

# POWER GRID
export TOP_M7_STRAP_WIDTH = 0.544
export TOP_M7_STRAP_PITCH = 21.6
export TOP_BUMP_STRAP_WIDTH = 1.6
export TOP_BUMP_PITCH = 50.0

# ROUTING
# Signals up to M7; M8 and M9 carry the supply alone
export TOP_MIN_ROUTING_LAYER = M2
export TOP_MAX_ROUTING_LAYER = M7

# PLACEMENT
export TOP_PLACE_DENSITY = 0.60
export TOP_THREADS = 4
