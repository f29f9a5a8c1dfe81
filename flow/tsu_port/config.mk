export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
export PORT_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

export DESIGN_NAME = tsu_port
export DESIGN_NICKNAME = tsu_port
export PLATFORM = asap7

# SYNTHESIS
# The netlist comes from the project's own synthesis step; see flow/port.mk.
export PORT_SDC_FILE = $(PROJECT_ROOT)/constraints/tsu_port.sdc
export SDC_FILE = $(PORT_SDC_FILE)
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Repair at both corners. The SRAMs have a typical view only, which serves both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The pre-floorplan hook swaps in the scan flops and sizes the outline from the
# synthesized cells and SRAMs: the core at the starting utilization, 1.2 times
# as tall as wide, in whole sites and rows, and a ring round it.
export PORT_CORE_UTILIZATION = 0.52
export PORT_CORE_ASPECT = 1.2
export PORT_CORE_RING = 1.08
# The core that the 32-queue synthesis gave at 52% (2,321 sites by 557 rows),
# which the outline goals take. Later RTL changes are placed in it, as long as
# its utilization stays within the floorplan check's 2 points of 52%.
export PORT_CORE_SITES = 2321
export PORT_CORE_ROWS = 557
export PRE_FLOORPLAN_TCL = $(PORT_SCRIPTS)/port_pre_floorplan.tcl
export IO_CONSTRAINTS = $(PORT_SCRIPTS)/port_pins.tcl
export MACRO_PLACEMENT_TCL = $(PORT_SCRIPTS)/port_macros.tcl
export PDN_TCL = $(PORT_SCRIPTS)/port_pdn.tcl
export POST_PDN_TCL = $(PORT_SCRIPTS)/port_pdn_bands.tcl

# Horizontal M6 bands kept free for the top's buses: their count, together a third of the height.
export PORT_M6_BANDS = 4
export PORT_M6_BAND_SHARE = 0.3333

# Spine-edge M6 pins reach this deep into the partition, so the top can drop
# onto them from M7.
export PORT_M6_PIN_DEPTH = 14.0
# M6 strap heads in line with those pins stand this far past their inner ends,
# so that the routing cell of the ends (0.57 um) and the next are clear of them.
export PORT_M6_STRAP_SETBACK = 1.0
# Width of the port logic between the spine edge and the west SRAM column. The
# M6 straps start beyond the pins, so the rows under the pins are fed only
# through M5 straps that cross an M6 strap, and the rows must reach one of each
# rail (VSS at 17.58 um). With a 14 um strip the static drop there reached 6.2%
# on VSS at sign-off, and with 17.5 um still 7.8%.
export PORT_LOGIC_STRIP = 18.5

# Keep-out round each SRAM, and the depth in front of its pin edge that global
# placement leaves free for the SRAM's hold buffers.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PORT_SRAM_PIN_ROOM = 4.0


# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PORT_SCRIPTS)/scan_stitch.tcl
export PORT_SCAN_CHAINS = 8
# A chain never ends on the first stage of a synchronizer.
export PORT_SCAN_NO_END = *sync*.meta*
export POST_DETAIL_PLACE_TCL = $(PORT_SCRIPTS)/port_place_checks.tcl

# REPAIR
# Hold is repaired at both corners with 10 ps in hand; the SRAM inputs need about
# 50 ps of hold of their own, which their Liberty gives.
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# CLOCK TREE
# The tree is built to the clock-pin slew limit (ps) at the slow corner. The
# SRAM clock gates stand one level above the register leaves, and the timing
# repair after the tree runs in the hook, after the SDC is read again against
# the built tree.
export PORT_CLOCK_SLEW = 60
export PRE_CTS_TCL = $(PORT_SCRIPTS)/port_pre_cts.tcl
export POST_CTS_TCL = $(PORT_SCRIPTS)/port_post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Each SRAM gate drives the macro's 25 fF clock pin alone: at the slow corner
# this cell gives about 37 ps and a 45 ps slew there, where an ICGx5 gives a
# 73 ps slew, past the aim above.
export PORT_SRAM_GATE_CELL = ICGx8DC_ASAP7_75t_L
# The tree cell that drives the net which a gate's clock pin joins
export PORT_SRAM_NET_DRIVER = BUFx12_ASAP7_75t_L
# The gate stands on the pin edge just outside the SRAM's keep-out.
export PORT_SRAM_GATE_HALO = $(MACRO_ROWS_HALO_X)

# ROUTING
# M2 to M6; the reserved M6 bands carry routing blockages from the floorplan on.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export POST_GLOBAL_ROUTE_TCL = $(PORT_SCRIPTS)/port_grt_checks.tcl
# Worst setup or hold slack (ps) at global route below which the run stops.
export PORT_GRT_SLACK_FLOOR = -25
export DETAILED_ROUTE_END_ITERATION = 30
