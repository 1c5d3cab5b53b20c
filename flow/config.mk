# =============================================================================
# config.mk : layout flow settings for weardec
# =============================================================================
# Included by the flow's Makefile. WEARDEC_ROOT and WEARDEC_BUILD come from
# the project's Makefile.

export DESIGN_NAME     = weardec
export DESIGN_NICKNAME = weardec
export PLATFORM        = ihp-sg13g2
export WORK_HOME       = $(WEARDEC_FLOW)
export NUM_CORES      ?= 8

# =============================================================================
# Views
# =============================================================================

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS   = RM_IHPSG13_2P_512x32_c2_bm_bist \
           RM_IHPSG13_1P_256x64_c2_bm_bist \
           RM_IHPSG13_2P_256x32_c2_bm_bist \
           RM_IHPSG13_2P_512x16_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES       = $(SLOW_LIB_FILES)

# =============================================================================
# Netlist and constraints
# =============================================================================

export SYNTH_NETLIST_FILES = $(WEARDEC_BUILD)/synth/weardec.v
export SDC_FILE            = $(WEARDEC_ROOT)/constraints/weardec_flow.sdc
export WEARDEC_SDC         = $(WEARDEC_ROOT)/constraints/weardec_flow.sdc
export WEARDEC_TEST_SDC    = $(WEARDEC_ROOT)/constraints/weardec_scan_capture.sdc
export REMOVE_ABC_BUFFERS  = 1
export SKIP_REPORT_METRICS = 1
export DONT_USE_CELLS     += sg13g2_dlygate4sd1_1

# =============================================================================
# Floorplan
# =============================================================================

export MAKE_TRACKS         = $(WEARDEC_ROOT)/flow/tracks.tcl
export POST_FLOORPLAN_TCL  = $(WEARDEC_ROOT)/flow/scan_swap.tcl
export IO_CONSTRAINTS      = $(WEARDEC_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(WEARDEC_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO    = 10 10
export TAPCELL_TCL         = $(WEARDEC_ROOT)/flow/keepout.tcl
export PDN_TCL             = $(WEARDEC_ROOT)/flow/pdn.tcl
export POST_PDN_TCL        = $(WEARDEC_ROOT)/flow/supply_pins.tcl

# =============================================================================
# Placement
# =============================================================================

# Timing-driven global placement is off. On the release floorplan it raised
# the setup slack after the tree from 0.81 to 1.05 ns, where 0.8 ns is
# already spare, but added 460 clock buffers and 7.6 mW, and the flow's
# VSS drop rose from 0.53% to 1.90%.
export GPL_TIMING_DRIVEN     = 0
export GPL_ROUTABILITY_DRIVEN = 1
# An outline's placement regions hold their cells from global placement on.
export PRE_GLOBAL_PLACE_TCL  = $(WEARDEC_ROOT)/flow/regions.tcl
# Spare cell clusters are created after global placement and ahead of the
# scan chains, so that the spare flops are stitched like the rest.
export POST_GLOBAL_PLACE_TCL = $(WEARDEC_ROOT)/flow/post_place.tcl
export SCAN_CHAINS           = 16

# Shared ties on SRAM pins and planned reset trees go in ahead of repair.
# Placement repair keeps every buffer that it adds. Removing those on nets
# that met every limit left nets of seven or eight loads at slews near
# 1.5 ns, and setup repair after the tree then had 204 endpoints up to
# 4 ns short and rebuilt the buffers, where 22 remain with them kept.
export PRE_RESIZE_TCL        = $(WEARDEC_ROOT)/flow/pre_resize.tcl
export POST_RESIZE_TCL       = $(WEARDEC_ROOT)/flow/post_resize.tcl

# Repair keeps 15% clear of the slew and capacitance limits, because
# sign-off extracts the slow corner with 12% more capacitance than the
# flow's rules.
export CAP_MARGIN            = 15
export SLEW_MARGIN           = 15

# =============================================================================
# Clock tree
# =============================================================================

# Leaves of 8 at most (the library's fanout limit) and a bounded skew, since
# the tree builder otherwise spends skew on timing. The leaves fill up to 8
# only with a span of 150 um and a slew of 0.15 ns at the slow corner: with
# 60 um and the libraries' own 84 ps they drove 4.9 sinks each, on larger
# cells. The sign-off limit on clock slew is 150 ps at the typical corner.
# No gate in the clock network is copied, and the tree's nets take no
# non-default rule, which stops repair after the tree. Left to pick its own
# root, the tree builder drove the clk trunk from a buf_2 and a buf_4 at
# 0.25 ns of slew, which added 0.5 ns of insertion, so each root is a
# buf_16.
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 150 \
                  -max_skew 0.3 -max_slew 0.15 -apply_ndr none -no_gate_clones \
                  -root_buf sg13g2_buf_16
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(WEARDEC_ROOT)/flow/post_cts.tcl
# Hold repair before routing keeps 0.08 ns. The ECO on the extracted layout
# repairs hold again to 0.05 ns, so this margin only has to cover the spread
# of the estimates. At 0.15 ns the layout held 365 more cells, with 550
# more hold buffers before routing and 182 fewer in the ECO.
export HOLD_SLACK_MARGIN      = 0.08

# Hold repair on global routes keeps no margin, since the ECO on the
# extracted layout repairs hold again to 0.05 ns. At a margin of exactly 0
# the repair also pads every endpoint that meets hold narrowly, 378 buffers
# on this block that the ECO then repairs again, so the margin is set just
# under 0, which ends that padding.
export GRT_HOLD_SLACK_MARGIN ?= -0.001

# Setup repair keeps no margin. The worst path ends 0.8 ns above zero after
# the tree without one, and a margin of 0.1 ns moved it by 0.04 ns for 113
# more repair buffers.
export SETUP_SLACK_MARGIN     = 0.0

# =============================================================================
# Routing
# =============================================================================

export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5

# Repair on global routes runs from post_grt.tcl, in place of the flow's.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(WEARDEC_ROOT)/flow/post_grt.tcl
export FASTROUTE_TCL        = $(WEARDEC_ROOT)/flow/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(WEARDEC_ROOT)/flow/pre_grt.tcl

# =============================================================================
# Finishing
# =============================================================================

export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# =============================================================================
# Outline
# =============================================================================

# Die, core, macros, pins, keep-outs and placement density of the outline
# that OUTLINE names. Its settings come last, so that a derivative can set
# any of the above for itself.
OUTLINE ?= 3x2
include $(WEARDEC_ROOT)/flow/outline/$(OUTLINE).mk
