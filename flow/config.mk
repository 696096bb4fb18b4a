# DESIGN
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = lomami_rrp
export DESIGN_NICKNAME = lomami_rrp
export PLATFORM = asap7

# The source list is kept once, in design.json.
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export PROJECT_SDC = $(PROJECT_DIR)/flow/constraints/lomami_rrp.sdc
export SDC_FILE = $(PROJECT_SDC)
export SYNTH_HDL_FRONTEND = slang

# LIBRARIES
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast

MACRO_NAMES = fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# The SRAMs have only a typical view, so it stands in at both corners under the SDC's derate.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/scripts/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 4

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/outline.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/pins.tcl
export PIN_ORDER_FILE = $(PROJECT_DIR)/flow/constraints/lomami_rrp.pins
export TAPCELL_TCL = $(PROJECT_DIR)/flow/scripts/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/pdn.tcl
export M5_STRAP_PITCH_UM = 10.8
export POST_PDN_TCL = $(PROJECT_DIR)/flow/scripts/check_supply.tcl
# The flow's metrics reports took over 8 minutes a stage at this size. Each stage's own hook
# reports its timing instead.
export SKIP_REPORT_METRICS = 1

export UTILIZATION_PCT = 52
# RTL freeze at commit c72cac1: the cell area of its synthesized netlist (1_synth.odb of trial 8),
# which gives a core of 403.272 x 201.96 um at 52.0%.
export FROZEN_CELL_AREA_UM2 ?= 22683.17
export CORE_ASPECT = 2
export MIN_BAND_UM = 44
export EAST_COLUMN_UM = 38
export SOUTH_ROW_START_UM = 40

export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_chains.tcl
# The platform's buffer setting is not passed to the global placement step.
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L A Y
# Repair buffers on nets that cross a macro row start on the macro, up to 42 um from a row, so
# legalization may move a cell 60 um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {60 60}

# CLOCK TREE
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/pre_cts.tcl
# The tree is built of SLVT cells only. On trial 18 setup repair swapped 29 of its L buffers to SL,
# and the mixed flavors spread the clock arrival at the gates by 24 ps of the 90 ps between the
# first and the last percentile (runs/trial-18.rst).
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
# The tree builder's obstruction mode takes each macro row, with its channel blockages, as one
# rectangle. On trial 8 it moved the branch buffers of gated subtrees in the band to the rows' bounding
# edges, at y = 86 and 116 um, where 1,000 buffers each lined up and global routing overflowed.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -no_obstruction_aware
export CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
# Each clock gate drives at most CLOCK_GATE_MAX_SINKS registers within CLOCK_GATE_SPAN_UM, without a
# tree of its own, so that its clock pin is one gate delay ahead of its registers (runs/trial-18.rst).
export CLOCK_GATE_SPAN_UM = 16
export CLOCK_GATE_MAX_SINKS = 16
# An SLVT gate takes 25 ps at SS where the RVT gate took 40, and the enable gains that time.
export CLOCK_GATE_TREE_CELL = ICGx2_ASAP7_75t_SL
export CLOCK_GATE_SLEW_PS = 40
export TEST_MODE_BUFFER = BUFx4_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/post_cts.tcl
# Port registers more than PORT_CLOCK_EARLY_PS before their mean at SS get a buffer level of their
# own. With 40 ps, one pass on trial 12's tree took the core clock's port registers from 463.2 to
# 571.2 ps to 494.6 to 571.2 ps at SS with 22 buffers (runs/trial-13.rst); 35 ps leaves more room
# for routing, which widened trial 8's spread by 18 ps.
export PORT_CLOCK_EARLY_PS = 35
export PORT_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export PORT_CLOCK_PASSES = 2
export POST_CTS_PLACEMENT_ARGS = $(DETAIL_PLACEMENT_ARGS)
# Hold repair aims this far beyond the SDC's 10 ps of hold uncertainty.
export HOLD_SLACK_MARGIN = 10
# Hold repair after the tree keeps this much setup slack on the placement estimate, the global
# route stage's margin (GLOBAL_ROUTE_SETUP_MARGIN), so that its hold cells stay off the paths that the
# global routes then read as failing.
export CTS_HOLD_SETUP_MARGIN = 50
# Hold repair after the tree covers this share of the violating endpoints.
export LAYOUT_TNS_END_PERCENT = 10
# Setup repair after the tree runs one pass over this share of the violating endpoints.
export LAYOUT_SETUP_REPAIR = 1
export CTS_TNS_END_PERCENT = 5
# Design review R12: the SRAM clock pins run this far ahead of the registers at FF.
export MACRO_CLOCK_LEAD_PS = 30

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/global_route.tcl
export GLOBAL_ROUTE_ADJUSTMENT = 0.25
# Over the macros M6 is the only horizontal layer, and M6 and M7 hold no cell pins, so their reserve
# is smaller. On trial 12's tree a routing probe overflowed by 8,928 at the fifth congestion round
# with 0.25 on every layer, and by 1,715 with 0.10 on M6 and M7, down to 74 at the tenth
# (runs/trial-13.rst).
export UPPER_ROUTE_LAYERS = M6-M7
export UPPER_ROUTE_ADJUSTMENT = 0.10
# On trial 3's placement, 30 rounds of congestion repair left 9 overflows in 10.5 million tracks and
# the stage stopped with GRT-0116 after 95 minutes (runs/probe-trial-3-route.rst). The stage now
# hands such a remainder to detailed routing, which clears it or reports it as shorts, and the
# overflow is recorded with the run.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
# The placement estimate takes about M3's resistance for every wire, and the stock router left long
# nets on M2 to M4. Resistance-aware routing moves the critical nets' long runs up: on trial 17's tree
# setup at SS before repair went from -372.6 ps (-881 ns TNS) to -95.1 ps (-43 ns), with no overflow.
# It applies to the stage's routing, not to the repairs' own incremental routes (global_route.tcl).
# Off altogether (trial 20, second start), the stage's setup repair started from -404.7 ps at SS on
# 13,617 endpoints (runs/trial-20.rst).
export ENABLE_RESISTANCE_AWARE = 1
export GLOBAL_ROUTE_REPAIR_MAX_PASSES = 1
# The stage's setup repair covers this share of the violating endpoints (global_route.tcl).
export GLOBAL_ROUTE_TNS_END_PERCENT = 2
export GLOBAL_ROUTE_SETUP_MARGIN = 50
export GLOBAL_ROUTE_SLEW_MARGIN = 10
# Trial 17's design repair after global routing left a long-wire buffer more than 60 um from any
# row, and legalization stopped with DPL-0036. The stages after the tree reach 150 um instead.
export ROUTE_PLACEMENT_ARGS = -max_displacement {150 150}
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/global_route_report.tcl

# DETAILED ROUTING
# Detailed routing stops after 16 rounds, in place of the flow's 64, so that it ends within a
# session; the markers that it leaves are routed again in the repair stage's last windows
# (route_fixes.tcl). On this machine trial 25's pin access and rounds 0 to 9 on 14 threads took
# 3:45, with 1,190 markers left and 7 to 14 minutes a round from round 4 on. At 14 minutes a round,
# 16 rounds take about 5 hours and 20 rounds over 6 (runs/trial-25.rst).
export DETAILED_ROUTE_END_ITERATION = 16

# REPAIR AFTER ROUTING
# Runs on extracted parasitics, in a session of its own, ahead of the filler cells.
export ROUTE_REPAIR_TNS_END_PERCENT = 10
# Design repair is left out after routing. On trial 19 it put 191 buffers on 289 nets, 158 of them
# splitting long wires, and once the wires of the untouched nets were held again, the window whose
# new nets cross the crowded band at (230 to 270, 90 to 110) um kept 2,385 markers after its round,
# 2,357 of them on the repair's new nets (run t19r3, runs/trial-19.rst). Slew is repaired at the
# stages before routing.
export ROUTE_REPAIR_DESIGN = 0
export ROUTE_REPAIR_MAX_PASSES = 3
# Setup repair only swaps flavors here. The kit's flavors of a cell share their layout, so the
# swaps need no reroute. On trial 18's routed database they took setup at SS from -132.4 to
# -45.4 ps in 1,631 swaps (runs/route-repair-flavors.rst).
export ROUTE_REPAIR_SETUP_SEQUENCE = vt_swap
# The changed nets are routed again in windows, as in the ECO stage, one region of the die at a
# time (the window settings are in the Makefile).
export ROUTE_REPAIR_COLUMNS = 3
export ROUTE_REPAIR_ROWS = 2

# FINISHING
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/scripts/upper_layer_rc.tcl
# Supply bumps for sign-off's IR check, on the M9 straps of each rail.
export POWER_BUMP_PITCH_UM = 50
export POWER_BUMP_PAD_UM = 16
