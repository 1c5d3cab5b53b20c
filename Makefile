# =============================================================================
# Makefile : weardec build, layout and checks
# =============================================================================

ROOT    := $(abspath .)
BUILD   := $(ROOT)/build
THREADS ?= 8

# Layouts
# OUTLINE selects the 3:2 block, which builds in BUILD, or the square
# derivative, which builds in BUILD/square. Synthesis serves both.
OUTLINE ?= 3x2
ifeq ($(OUTLINE),3x2)
LAYOUT_SUB   :=
SIGNOFF_NAME := weardec
else ifeq ($(OUTLINE),square)
LAYOUT_SUB   := /square
SIGNOFF_NAME := weardec_square
else
$(error OUTLINE is 3x2 or square, not $(OUTLINE))
endif
LAYOUT_DIR = $(BUILD)$(LAYOUT_SUB)
export OUTLINE

RTL_FILES ?= $(sort $(wildcard $(ROOT)/rtl/*.v))
CHECK_RTL ?= $(ROOT)/rtl
SDC_FILES = $(sort $(wildcard $(ROOT)/constraints/*.sdc))

.PHONY: all synth floorplan place cts grt route final views pin-access-drc ci ci-model ci-bench ci-units ci-flow check-floorplan check-placed early signoff signoff-extra checks check-reset check-scan check-mbist check-clocks check-hold check-wide-space check-bad-inputs ir-report recovery-report power-groups idle-power clean
all: final

# Build folder lock
# One make at a time works in a build folder. The first holds make.lock
# there, with its pid, start time and host, for as long as it runs. Its own
# recursive makes inherit BUILD_LOCK_PID and pass. A lock whose make has
# ended is stale and is taken over. BUILD_LOCK=off skips the lock.
BUILD_LOCK ?= on

# make turns the newlines of $(shell) into spaces, so every line of the
# script ends in a semicolon or a keyword.
define BUILD_LOCK_SCRIPT
folder=$$(mkdir -p '$(BUILD)' && cd '$(BUILD)' && pwd -P) || { echo "can't create build folder $(BUILD)"; exit 1; };
lock=$$folder/make.lock;
host=$$(uname -n);
started() { sed 's/.*) //' /proc/$$1/stat 2>/dev/null | cut -d' ' -f20; };
in_use() { echo "build folder $$folder is in use by make pid $$owner$$1 ($$goals); wait for it or use another BUILD"; exit 1; };
exec 9< "$$folder";
flock -w 30 9 || { echo "no hold on $$lock within 30 s"; exit 1; };
if read owner start owner_host goals 2>/dev/null < "$$lock"; then
    if [ "$$owner_host" != "$$host" ]; then in_use " on $$owner_host"; fi;
    if [ "$$(started $$owner)" = "$$start" ]; then
        if [ "$$owner" = "$$PPID" ] || [ "$$owner" = "$(BUILD_LOCK_PID)" ]; then echo "$$owner"; exit 0; fi;
        in_use;
    fi;
fi;
echo "$$PPID $$(started $$PPID) $$host $(or $(MAKECMDGOALS),$(.DEFAULT_GOAL))" > "$$lock.part";
mv "$$lock.part" "$$lock" && echo "$$PPID"
endef

ifneq ($(BUILD_LOCK),off)
BUILD_LOCK_ANSWER := $(shell $(BUILD_LOCK_SCRIPT))
ifneq ($(.SHELLSTATUS),0)
$(error $(or $(BUILD_LOCK_ANSWER),no answer from the lock of $(BUILD)))
endif
export BUILD_LOCK_PID := $(BUILD_LOCK_ANSWER)
endif

# Content stamps
# A stamp changes only when the content of its inputs does, so a stage is
# redone for a real change and not for a newer date. Synthesis has its stamp
# in BUILD, each layout's stages in its own folder, and makes of both
# layouts may run side by side.
.PHONY: FORCE
$(BUILD)/%.sha: FORCE
	@mkdir -p $(dir $@)
	@cat $(STAMP_$(notdir $*)) | sha256sum > $@.$$$$; \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

STAMP_synth     = $(RTL_FILES) $(SDC_FILES) $(ROOT)/tools/synth.tcl
STAMP_floorplan = $(ROOT)/flow/config.mk $(SDC_FILES) $(addprefix $(ROOT)/flow/outline/$(OUTLINE),.mk .tcl) \
                  $(addprefix $(ROOT)/flow/,tracks.tcl fastroute.tcl pins.tcl macros.tcl \
                  keepout.tcl pdn.tcl supply_pins.tcl scan_domain.tcl scan_swap.tcl)
STAMP_place     = $(ROOT)/flow/outline/$(OUTLINE).tcl $(addprefix $(ROOT)/flow/,scan_domain.tcl scan_stitch.tcl pre_resize.tcl post_resize.tcl \
                  ties.tcl reset_tree.tcl regions.tcl post_place.tcl spares.tcl) $(ROOT)/scripts/spare_sites.py
STAMP_cts       = $(SDC_FILES) $(addprefix $(ROOT)/flow/,post_cts.tcl clock_balance.tcl modes.tcl reset_early.tcl \
                  slow_rc.tcl)
STAMP_route     = $(SDC_FILES) $(addprefix $(ROOT)/flow/,fastroute.tcl modes.tcl pre_grt.tcl post_grt.tcl repair_scope.tcl \
                  slow_rc.tcl)
STAMP_final     = $(ROOT)/flow/config.mk $(ROOT)/flow/outline/$(OUTLINE).mk $(ROOT)/scripts/gds_date.py

include $(ROOT)/tools/flow.mk

# =============================================================================
# Counters and spare cells
# =============================================================================

# The register block's unit bench, which each unit-bench fault must make
# fail, then the testbench's saturation run on the final netlist, which the
# RTL with PHR_ERRORS wrapping must fail.
COUNTER_FAULTS = counters_wrap counters_clear count_limit_frames count_limit_no_rs count_limit_sticky

.PHONY: check-counters check-spares
check-counters: $(FLOW_DIR)/final.done
	@mkdir -p $(CHECK_DIR)/counters
	bash $(ROOT)/tests/unit/regs/run.sh $(CHECK_DIR)/counters/regs
	@for name in $(COUNTER_FAULTS); do \
	    rm -rf $(CHECK_DIR)/counters/$$name && mkdir -p $(CHECK_DIR)/counters/$$name; \
	    cp -r $(ROOT)/rtl $(CHECK_DIR)/counters/$$name/; \
	    patch -s -p1 -d $(CHECK_DIR)/counters/$$name < $(ROOT)/tests/faults/$$name.patch || exit 1; \
	    if RTL=$(CHECK_DIR)/counters/$$name/rtl bash $(ROOT)/tests/unit/regs/run.sh $(CHECK_DIR)/counters/$$name/build \
	        > $(CHECK_DIR)/counters/$$name.log 2>&1; then echo "FAIL  fault $$name passes the unit bench"; exit 1; \
	    else echo "PASS  fault $$name fails the unit bench"; fi; \
	done
	SIMULATOR="$(SIMULATOR)" CHECK_WORK=$(CHECK_DIR)/counters/saturation bash $(ROOT)/scripts/counters_netlist.sh \
	    $(RESULTS)/6_final.v
	rm -rf $(CHECK_DIR)/counters/wrap_phr && mkdir -p $(CHECK_DIR)/counters/wrap_phr
	cp -r $(ROOT)/rtl $(CHECK_DIR)/counters/wrap_phr/
	patch -s -p1 -d $(CHECK_DIR)/counters/wrap_phr < $(ROOT)/tests/faults/counters_wrap_phr.patch
	! RTL_DIR=$(CHECK_DIR)/counters/wrap_phr/rtl SIMULATOR="$(SIMULATOR)" CHECK_WORK=$(CHECK_DIR)/counters/wrap_phr/run \
	    bash $(ROOT)/scripts/counters_netlist.sh rtl > $(CHECK_DIR)/counters/wrap_phr.log 2>&1
	grep "FAIL" $(CHECK_DIR)/counters/wrap_phr.log | head -3

# Registers of the core clock on the core reset or without reset, which the
# two-cycle paths from the core reset's clear arcs rest on, and the pins that
# the exception's queries find against the enumerated pins. The comparison
# must fail with one SRAM data pin added to the exception.
RESET_DIR = $(CHECK_DIR)/reset_paths

.PHONY: check-reset-paths
check-reset-paths: $(FLOW_DIR)/final.done
	@mkdir -p $(RESET_DIR)
	NETLIST=$(RESULTS)/6_final.v OUT=$(RESET_DIR)/endpoints.txt sta -no_init -exit \
	    $(ROOT)/scripts/reset_endpoints.tcl > $(RESET_DIR)/endpoints.log 2>&1 || (tail -5 $(RESET_DIR)/endpoints.log; exit 1)
	@grep "^reset_endpoints" $(RESET_DIR)/endpoints.log
	python3 $(ROOT)/scripts/reset_paths.py $(RESULTS)/6_final.v --endpoints $(RESET_DIR)/endpoints.txt
	cp $(RESET_DIR)/endpoints.txt $(RESET_DIR)/endpoints_bad.txt
	echo "to u_sb0.u_ram/A_DIN[0]" >> $(RESET_DIR)/endpoints_bad.txt
	! python3 $(ROOT)/scripts/reset_paths.py $(RESULTS)/6_final.v --endpoints $(RESET_DIR)/endpoints_bad.txt \
	    > $(RESET_DIR)/bad.log 2>&1
	grep "^FAIL  -to has 1 pins that the enumeration leaves out" $(RESET_DIR)/bad.log

# Spare cells of the final layout: kits, ties, clock trees and reach of
# every flop, then once with a clk and an s_axil_aclk spare flop swapped by
# name, where it must fail; and the picture of their clusters
check-spares: $(FLOW_DIR)/final.done
	@mkdir -p $(LAYOUT_DIR)/spares
	python3 $(ROOT)/scripts/spare_check.py $(FLOW_DIR)/final.def --lef $(CELL_LEF) \
	    --sites $(RESULTS)/spare_sites.txt --report $(LAYOUT_DIR)/spares/spare_check.rst
	sed -f $(ROOT)/tests/cases/spare_tree_bad.sed $(FLOW_DIR)/final.def > $(LAYOUT_DIR)/spares/spare_tree_bad.def
	! python3 $(ROOT)/scripts/spare_check.py $(LAYOUT_DIR)/spares/spare_tree_bad.def --lef $(CELL_LEF) \
	    --sites $(RESULTS)/spare_sites.txt > $(LAYOUT_DIR)/spares/spare_tree_bad.log 2>&1
	grep "^FAIL spare flops off the clock tree of their type (2): spare_regs_dff_0 on s_axil_aclk, not clk, spare_regs_dff_aclk_0 on clk, not s_axil_aclk" \
	    $(LAYOUT_DIR)/spares/spare_tree_bad.log
	sed -f $(ROOT)/tests/cases/spare_eco_bad.sed $(FLOW_DIR)/final.def > $(LAYOUT_DIR)/spares/spare_eco_bad.def
	! python3 $(ROOT)/scripts/spare_check.py $(LAYOUT_DIR)/spares/spare_eco_bad.def --after-eco --lef $(CELL_LEF) \
	    --sites $(RESULTS)/spare_sites.txt > $(LAYOUT_DIR)/spares/spare_eco_bad.log 2>&1
	grep "^FAIL spare inputs not tied by their own cluster: spare_c10_nand2_0/A" $(LAYOUT_DIR)/spares/spare_eco_bad.log

# Spare flops of the s_axil_aclk and tck trees within 500 um of every flop
# of their tree, on the square derivative, and once with its tck spares
# moved to the north-east corner, where it must fail
.PHONY: check-spare-reach
check-spare-reach: $(FLOW_DIR)/final.done
	@mkdir -p $(LAYOUT_DIR)/spares
	python3 $(ROOT)/scripts/spare_check.py $(FLOW_DIR)/final.def --lef $(CELL_LEF) \
	    --sites $(RESULTS)/spare_sites.txt --own-tree-reach 500 > $(LAYOUT_DIR)/spares/spare_reach.log
	@tail -1 $(LAYOUT_DIR)/spares/spare_reach.log
	sed -f $(ROOT)/tests/cases/spare_own_tree_bad.sed $(FLOW_DIR)/final.def > $(LAYOUT_DIR)/spares/spare_reach_bad.def
	! python3 $(ROOT)/scripts/spare_check.py $(LAYOUT_DIR)/spares/spare_reach_bad.def --lef $(CELL_LEF) \
	    --sites $(RESULTS)/spare_sites.txt --own-tree-reach 500 > $(LAYOUT_DIR)/spares/spare_reach_bad.log 2>&1
	grep "^FAIL tck flops beyond 500 um of an unused spare flop on their tree" $(LAYOUT_DIR)/spares/spare_reach_bad.log

# Tracks and nets through every opening of the macro rows, on the routed
# layout and the global route's guides, and once on the placed layout,
# which has no routes and must fail
.PHONY: gap-budget
gap-budget: $(FLOW_DIR)/final.done
	@mkdir -p $(LAYOUT_DIR)/gap
	python3 $(ROOT)/scripts/gap_budget.py $(FLOW_DIR)/final.def $(RESULTS)/route.guide \
	    > $(LAYOUT_DIR)/gap/gap_budget.txt
	@sed -n '/^routed/,/^$$/p' $(LAYOUT_DIR)/gap/gap_budget.txt
	! python3 $(ROOT)/scripts/gap_budget.py $(FLOW_DIR)/placed.def > $(LAYOUT_DIR)/gap/gap_budget_placed.log 2>&1
	grep "^gap_budget: FAIL: no routed wires on Metal2 or Metal4" $(LAYOUT_DIR)/gap/gap_budget_placed.log

.PHONY: spare-picture
spare-picture: $(FLOW_DIR)/final.done
	@mkdir -p $(LAYOUT_DIR)/spares
	$(PYTHON_EXE) $(ROOT)/scripts/spare_picture.py $(RESULTS)/6_final.gds $(FLOW_DIR)/final.def \
	    $(LAYOUT_DIR)/spares/spares.png

# =============================================================================
# Checks of the placed layout
# =============================================================================

OPENROAD = openroad -exit -no_init
CHECK_DIR = $(LAYOUT_DIR)/checks
SDC_MODES = flow func scan_shift scan_capture mbist

# Floorplan and scan targets of the outline, and once on a layout with SV0
# turned to MX, where the check has to fail. The square's bad inputs turn
# and move a macro, stretch the die, put a cell and a row into the row 4
# opening, and move a pin to another edge and out of order. For the scan
# targets they turn a flop back to one without scan, open a chain, cross a
# clk chain with the s_axil_aclk chain, hang chain 3 behind chain 2 and put
# eight test enables straight on the scan_en port.
FLOORPLAN_CHECK = NETLIST=$(BUILD)/synth/weardec.v CONFIG=$(ROOT)/flow/config.mk \
    OUTLINE_TCL=$(ROOT)/flow/outline/$(OUTLINE).tcl $(OPENROAD) $(ROOT)/scripts/check_floorplan.tcl

define floorplan_bad
sed -f $(ROOT)/tests/cases/$(1).sed $(FLOW_DIR)/placed.def > $(CHECK_DIR)/$(1).def
! DEF=$(CHECK_DIR)/$(1).def $(FLOORPLAN_CHECK) > $(CHECK_DIR)/$(1).log 2>&1
grep "$(2)" $(CHECK_DIR)/$(1).log
endef

check-floorplan: $(FLOW_DIR)/place.done
	@mkdir -p $(CHECK_DIR)
	DEF=$(FLOW_DIR)/placed.def $(FLOORPLAN_CHECK) > $(CHECK_DIR)/floorplan.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL)|check_floorplan" $(CHECK_DIR)/floorplan.log; exit $$status
	$(call floorplan_bad,floorplan_bad,^FAIL  macro u_sv0 )
ifeq ($(OUTLINE),square)
	$(call floorplan_bad,floorplan_square_rotated,^FAIL  macro u_sv1 .* R90 )
	$(call floorplan_bad,floorplan_square_moved,^FAIL  macro u_cw1 .* at 939.52 340.20)
	$(call floorplan_bad,floorplan_square_die,^FAIL  aspect )
	$(call floorplan_bad,floorplan_square_opening,^FAIL  keep_outs .* in opening)
	$(call floorplan_bad,floorplan_square_pin_edge,^FAIL  pin_sides .*sym_valid .east )
	$(call floorplan_bad,floorplan_square_pin_swap,^FAIL  pin_order .*m_axis_tdata\[4\] at [0-9.]* not after m_axis_tdata\[3\])
	$(call floorplan_bad,floorplan_square_row,^FAIL  opening .* rows across ROW_130_2_east)
	$(call floorplan_bad,floorplan_square_unscanned,^FAIL  scan_flops .* 1 clk or s_axil_aclk flops without scan .u_header.syndrome)
	$(call floorplan_bad,floorplan_square_chain_cut,^FAIL  chain_cover  *[0-9]* of [0-9]* scan flops on a chain)
	$(call floorplan_bad,floorplan_square_chain_cross,^FAIL  chains .*chain [0-9]* mixes clk aclk)
	$(call floorplan_bad,floorplan_square_chain_merge,^FAIL  chain_balance  *clk [0-9]* to [0-9]*.  0 to 0)
	$(call floorplan_bad,floorplan_square_scan_enable,^FAIL  scan_enable_tree .* widest fanout 9$$)
endif

# Unconstrained endpoints, constraints that match nothing, illegal macros,
# unconnected supplies and region cells beyond their anchor's bound, in
# every mode, and once on a layout with SV0 moved onto SV1, where the check
# has to fail. On the square one TAP flop of each region is moved away from
# its anchor, where it has to fail too.
PLACED_CHECK           = OUTLINE_TCL=$(ROOT)/flow/outline/$(OUTLINE).tcl $(OPENROAD) $(ROOT)/scripts/check_placed.tcl
REGION_CONTROLLER_FAIL = ^FAIL  region_anchor tap_controller .* worst [0-9.]* um u_tap.state.\[0
REGION_DATA_FAIL       = ^FAIL  region_anchor tap_data .* worst [0-9.]* um u_tap.data_shift.\[0

define placed_bad
sed -f $(ROOT)/tests/cases/$(1).sed $(FLOW_DIR)/placed.def > $(CHECK_DIR)/$(1).def
! DEF=$(CHECK_DIR)/$(1).def MODE=func $(PLACED_CHECK) > $(CHECK_DIR)/$(1).log 2>&1
grep "$(2)" $(CHECK_DIR)/$(1).log
endef

check-placed: $(FLOW_DIR)/place.done
	@mkdir -p $(CHECK_DIR)
	@status=0; for mode in $(SDC_MODES); do \
	    DEF=$(FLOW_DIR)/placed.def MODE=$$mode $(PLACED_CHECK) > $(CHECK_DIR)/placed_$$mode.log 2>&1 || status=1; \
	    grep -E "^(PASS|FAIL)|check_placed" $(CHECK_DIR)/placed_$$mode.log; \
	done; exit $$status
	$(call placed_bad,placed_bad,^FAIL  macros_legal .*overlaps)
ifeq ($(OUTLINE),square)
	$(call placed_bad,region_controller_bad,$(REGION_CONTROLLER_FAIL))
	$(call placed_bad,region_data_bad,$(REGION_DATA_FAIL))
endif

# Sign-off's early run on the placed layout
early: $(FLOW_DIR)/place.done
	signoff run signoff/$(SIGNOFF_NAME).toml -D build=$(BUILD) --early $(FLOW_DIR)/placed.def \
	    --out $(BUILD)/signoff/$(SIGNOFF_NAME)_early

# Start of the frozen check: release 1.2's layout eco1-c, rebuilt at its
# commit, reduced to its die, rows, SRAMs, pins and top-layer wiring
.PHONY: frozen-start
frozen-start:
	@test -f "$(ECO1C_DEF)" || (echo "frozen-start: ECO1C_DEF must name eco1-c's final.def"; exit 1)
	python3 $(ROOT)/scripts/frozen_start.py --layout eco1-c $(ECO1C_DEF) $(ROOT)/signoff/weardec_eco1c_start.def

# Whole sign-off run of one layout, then the project's own checks. The
# layout's digests are kept beside the report, so that the views are
# compared only with a run of the same layout. Sign-off is told where the
# build folder is, so that BUILD may lie outside the checkout, where the
# copies of the project that its fault runs make leave it out.
SIGNOFF_OUT = $(BUILD)/signoff/$(SIGNOFF_NAME)

.PHONY: signoff-layout signoff-3x2 signoff-square
signoff-layout: $(FLOW_DIR)/final.done
	signoff run signoff/$(SIGNOFF_NAME).toml -D build=$(BUILD) --out $(SIGNOFF_OUT); \
	    status=$$?; sha256sum $(FLOW_DIR)/final.def > $(SIGNOFF_OUT)/final.def.sha256; \
	    sha256sum $(RESULTS)/6_final.gds > $(SIGNOFF_OUT)/final.gds.sha256; \
	    $(MAKE) --no-print-directory checks || status=1; exit $$status

# Both layouts side by side, after their common synthesis
signoff:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory -j 2 signoff-3x2 signoff-square

signoff-3x2 signoff-square: signoff-%:
	$(MAKE) --no-print-directory OUTLINE=$* signoff-layout

# Sign-off with the kit's extra DRC rules, once on the layout to be released
signoff-extra: $(FLOW_DIR)/final.done
	signoff run signoff/$(SIGNOFF_NAME)_extra.toml -D build=$(BUILD) --out $(BUILD)/signoff/$(SIGNOFF_NAME)_extra

# The project's own checks on the final layout, and those of its outline
CHECKS_square = check-spare-reach check-regions

checks: check-reset check-scan check-mbist check-clocks check-hold check-counters check-spares check-reset-paths \
        check-sdc-size check-wide-space equiv-final check-bad-inputs $(CHECKS_$(OUTLINE))

# Constraints as each stage of the flow reads them, each under 100 KB. The
# check must fail on the largest with a limit of 1 KB. make views checks
# the SDCs that it hands off.
SDC_LIMIT   = 102400
FLOW_SDC    = $(sort $(wildcard $(RESULTS)/*.sdc))

.PHONY: check-sdc-size
check-sdc-size: $(FLOW_DIR)/final.done
	@mkdir -p $(CHECK_DIR)
	bash $(ROOT)/scripts/sdc_size.sh $(SDC_LIMIT) $(SDC_FILES) $(FLOW_SDC)
	! bash $(ROOT)/scripts/sdc_size.sh 1024 $(ROOT)/constraints/weardec.sdc > $(CHECK_DIR)/sdc_size_bad.log
	grep "^FAIL  .*weardec.sdc .* bytes, limit 1024" $(CHECK_DIR)/sdc_size_bad.log

# Clock skew and insertion at both corners. The square holds the mean
# s_axil_aclk insertion at its registers within 0.10 ns of clk's, and in
# scan shift the mean insertions of the clk, s_axil_aclk and TAP groups
# within 0.10 ns of each other. final-17 reads 0.162 ns and 0.109 ns at the
# slow corner and is held to neither. The bounds must then fail on the
# report's logs with the slow s_axil_aclk mean set 0.25 ns early, and with
# the fast TAP group set to 5 ns.
CLOCK_BOUNDS_square = BALANCE_BOUND=0.10 TEST_GROUP_BOUND=0.10
CLOCK_DIR           = $(CHECK_DIR)/clock_report

define clock_bad
rm -rf $(CLOCK_DIR)/bad/$(1) && mkdir -p $(CLOCK_DIR)/bad/$(1)
for log in $(CLOCK_DIR)/*.log; do sed -f $(ROOT)/tests/cases/$(1).sed $$log > $(CLOCK_DIR)/bad/$(1)/$$(basename $$log); done
! $(CLOCK_BOUNDS_$(OUTLINE)) $(ROOT)/scripts/clock_report.sh --logs $(CLOCK_DIR)/bad/$(1) > $(CLOCK_DIR)/bad/$(1).log 2>&1
grep "$(2)" $(CLOCK_DIR)/bad/$(1).log
endef

check-clocks: $(FLOW_DIR)/final.done
	$(CLOCK_BOUNDS_$(OUTLINE)) CHECK_WORK=$(CLOCK_DIR) $(ROOT)/scripts/clock_report.sh $(RESULTS)/6_final.def \
	    $(RESULTS)/6_final.spef
ifneq ($(CLOCK_BOUNDS_$(OUTLINE)),)
	$(call clock_bad,clock_balance_bad,^FAIL slow func: s_axil_aclk mean insertion -0.250 ns from clk's)
	$(call clock_bad,clock_groups_bad,^FAIL fast scan_shift: test groups spread [0-9.]* ns .*tap 5.000)
endif

# TAP regions of the final layout against their anchors, and once with one
# flop of each region moved away, where the check has to fail
REGION_CHECK = OUTLINE_TCL=$(ROOT)/flow/outline/$(OUTLINE).tcl $(OPENROAD) $(ROOT)/scripts/check_regions.tcl

define region_bad
sed -f $(ROOT)/tests/cases/$(1).sed $(FLOW_DIR)/final.def > $(CHECK_DIR)/regions/$(1).def
! DEF=$(CHECK_DIR)/regions/$(1).def $(REGION_CHECK) > $(CHECK_DIR)/regions/$(1).log 2>&1
grep "$(2)" $(CHECK_DIR)/regions/$(1).log
endef

.PHONY: check-regions
check-regions: $(FLOW_DIR)/final.done
	@mkdir -p $(CHECK_DIR)/regions
	DEF=$(FLOW_DIR)/final.def $(REGION_CHECK) > $(CHECK_DIR)/regions/final.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL)|check_regions" $(CHECK_DIR)/regions/final.log; exit $$status
	$(call region_bad,region_controller_bad,$(REGION_CONTROLLER_FAIL))
	$(call region_bad,region_data_bad,$(REGION_DATA_FAIL))

check-hold: $(FLOW_DIR)/final.done
	CHECK_WORK=$(CHECK_DIR)/hold_buffers $(ROOT)/scripts/hold_buffers.sh $(RESULTS)/6_final.def

# TopMetal2 space beside lines wider than 5 um (the kit's rule TM2.bR), which
# sign-off's DRC does not report. The placed DEF holds the whole grid, so CI
# reads it, and make checks reads the final GDS. Each must then fail on two
# 10 um lines 2 um apart and pass on the same lines 5 um apart.
WIDE_SPACE     = $(PYTHON_EXE) $(ROOT)/scripts/wide_space.py
WIDE_SPACE_DEF = $(WIDE_SPACE) --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
                 $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF))
WIDE_PAIR      = $(PYTHON_EXE) $(ROOT)/scripts/wide_pair_gds.py

define wide_space_pairs
$(WIDE_PAIR) --spacing 2.0 --out $(1)/pair_2um.gds
! $(WIDE_SPACE) --layout $(1)/pair_2um.gds > $(1)/pair_2um.log 2>&1
grep "^FAIL  TM2.bR  1 places " $(1)/pair_2um.log
$(WIDE_PAIR) --spacing 5.0 --out $(1)/pair_5um.gds
$(WIDE_SPACE) --layout $(1)/pair_5um.gds
endef

.PHONY: check-wide-space check-wide-space-placed
check-wide-space: $(FLOW_DIR)/final.done
	@rm -rf $(CHECK_DIR)/wide_space && mkdir -p $(CHECK_DIR)/wide_space
	$(WIDE_SPACE) --layout $(RESULTS)/6_final.gds --top weardec
	$(call wide_space_pairs,$(CHECK_DIR)/wide_space)

check-wide-space-placed: $(FLOW_DIR)/place.done
	@rm -rf $(CHECK_DIR)/wide_space_placed && mkdir -p $(CHECK_DIR)/wide_space_placed
	$(WIDE_SPACE_DEF) --layout $(FLOW_DIR)/placed.def 2> $(CHECK_DIR)/wide_space_placed/read.log \
	    || (tail -n 5 $(CHECK_DIR)/wide_space_placed/read.log; exit 1)
	$(call wide_space_pairs,$(CHECK_DIR)/wide_space_placed)

# =============================================================================
# Hand-off views
# =============================================================================

# All views are rebuilt from the final layout, read back in fresh sessions and
# compared with the sign-off run of the same layout. The read-back must then
# fail on an abstract with the pin tdo dropped, on the abstract as the
# router writes it, with every pin shape under an obstruction, and on a
# report whose DEF digest is another layout's.
SIGNOFF_REPORT ?= $(BUILD)/signoff/$(SIGNOFF_NAME)/report.json
FINAL_DEF      ?= $(FLOW_DIR)/final.def
PYTHON_EXE     ?= python3
TECH_LEF        = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
VIEW_CORNERS    = slow typ fast
VIEW_MODES      = func scan_shift scan_capture mbist
VIEW_FILES      = $(addprefix $(VIEWS)/,weardec.gds weardec.lef weardec.v weardec_pg.v \
                  $(foreach corner,$(VIEW_CORNERS),weardec_$(corner).lib weardec_$(corner).spef) \
                  $(foreach mode,$(VIEW_MODES),weardec_$(mode).sdc))
VIEW_READBACK   = $(VIEWS)/work/block.log \
                  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/work/timing_$(mode)_$(corner).log))
READ_VIEWS      = $(PYTHON_EXE) $(ROOT)/scripts/read_views.py --views $(VIEWS) --readback $(VIEWS)/work \
                  --report $(SIGNOFF_REPORT) --layout $(FINAL_DEF) \
                  --layer-map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --tech-lef $(TECH_LEF)

.PHONY: view-files view-readback
views: $(FLOW_DIR)/final.done
	@test -f $(SIGNOFF_REPORT) || (echo "views: no sign-off report $(SIGNOFF_REPORT)"; exit 1)
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)/work
	$(MAKE) --no-print-directory -j $(THREADS) view-files
	bash $(ROOT)/scripts/sdc_size.sh $(SDC_LIMIT) $(foreach mode,$(VIEW_MODES),$(VIEWS)/weardec_$(mode).sdc)
	@status=0; $(MAKE) --no-print-directory -k -j $(THREADS) view-readback || status=1; \
	    $(READ_VIEWS) > $(VIEWS)/work/read_views.log 2>&1 || status=1; \
	    cat $(VIEWS)/work/read_views.log; exit $$status
	sed -f $(ROOT)/tests/cases/views_bad.sed $(VIEWS)/weardec.lef > $(VIEWS)/work/weardec_bad.lef
	! $(READ_VIEWS) --lef $(VIEWS)/work/weardec_bad.lef > $(VIEWS)/work/read_views_bad.log 2>&1
	grep "^FAIL  lef_pins_netlist .*only in netlist \['tdo'\]" $(VIEWS)/work/read_views_bad.log
	! $(READ_VIEWS) --lef $(VIEWS)/work/weardec_full.lef > $(VIEWS)/work/read_views_full.log 2>&1
	grep "^FAIL  lef_pin_access *\([0-9]*\) pin shapes on .*; \1 under or within spacing" $(VIEWS)/work/read_views_full.log
	sed 's/\(final\.def": "\)[0-9a-f]*/\10123456789ab/' $(SIGNOFF_REPORT) > $(VIEWS)/work/report_bad.json
	! $(READ_VIEWS) --report $(VIEWS)/work/report_bad.json > $(VIEWS)/work/read_views_report.log 2>&1
	grep "^FAIL  signoff_report .* did not read the layout of these views: $(FINAL_DEF) " $(VIEWS)/work/read_views_report.log
	$(MAKE) --no-print-directory view-model-check
	ls -l $(VIEWS)

view-files: $(VIEW_FILES)

$(VIEWS)/weardec.gds:
	cp $(RESULTS)/6_final.gds $@

$(VIEWS)/weardec.lef: $(VIEWS)/work/weardec_full.lef $(VIEWS)/weardec.gds
	$(PYTHON_EXE) $(ROOT)/scripts/abstract_pins.py --tech $(TECH_LEF) --lef $< --gds $(VIEWS)/weardec.gds \
	    --layer-map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --out $@

# The sign-off's extraction is repeated at each corner, from the same DEF.
$(VIEWS)/weardec_%.spef:
	DEF=$(FINAL_DEF) CORNER=$* SPEF=$@ $(OPENROAD) $(ROOT)/scripts/extract_parasitics.tcl \
	    > $(VIEWS)/work/extract_$*.log 2>&1 || (tail -20 $(VIEWS)/work/extract_$*.log; exit 1)

$(VIEWS)/weardec_%.sdc: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/weardec_$(corner).spef)
	DEF=$(FINAL_DEF) VIEWS=$(VIEWS) MODE=$* OUT=$@ REFERENCE=$(VIEWS)/work/$*.reference.sdc \
	    $(OPENROAD) $(ROOT)/scripts/write_view_sdc.tcl > $(VIEWS)/work/sdc_$*.log 2>&1 \
	    || (grep -E "^FAIL|failed|rror" $(VIEWS)/work/sdc_$*.log; exit 1)
	@grep "^write_view_sdc" $(VIEWS)/work/sdc_$*.log

view-readback: $(VIEW_READBACK)

$(VIEWS)/work/block.log:
	VIEWS=$(VIEWS) OUT=$(VIEWS)/work $(OPENROAD) $(ROOT)/scripts/read_views_block.tcl > $@ 2>&1

$(VIEWS)/work/timing_%.log:
	stem=$*; VIEWS=$(VIEWS) MODE=$${stem%_*} CORNER=$${stem##*_} OUT=$(VIEWS)/work \
	    $(OPENROAD) $(ROOT)/scripts/read_views_timing.tcl > $@ 2>&1

# Timing models against flat timing
# Each corner's model is compared arc by arc with flat timing of the views,
# as constrained and without the exceptions that the model generator leaves
# out. The comparison must then fail on a slow model whose setup arc of
# m_axis_tready is scaled by 1.5.
MODEL_DIR     = $(VIEWS)/work/model
MODEL_ARCS    = $(foreach corner,$(VIEW_CORNERS),$(foreach side,flat open model,$(MODEL_DIR)/$(side)_$(corner).txt))
MODEL_SESSION = VIEWS=$(VIEWS) $(OPENROAD) $(ROOT)/scripts/model_arcs.tcl
MODEL_COMPARE = $(PYTHON_EXE) $(ROOT)/scripts/model_compare.py --views $(VIEWS) --arcs $(MODEL_DIR)

.PHONY: view-models view-model-check
view-models: $(MODEL_ARCS)

$(MODEL_DIR)/flat_%.txt:
	@mkdir -p $(MODEL_DIR)
	CORNER=$* SIDE=flat OUT=$@ $(MODEL_SESSION) > $(MODEL_DIR)/flat_$*.log 2>&1

$(MODEL_DIR)/open_%.txt:
	@mkdir -p $(MODEL_DIR)
	CORNER=$* SIDE=flat EXCEPTIONS=from OUT=$@ $(MODEL_SESSION) > $(MODEL_DIR)/open_$*.log 2>&1

$(MODEL_DIR)/model_%.txt:
	@mkdir -p $(MODEL_DIR)
	CORNER=$* SIDE=model OUT=$@ $(MODEL_SESSION) > $(MODEL_DIR)/model_$*.log 2>&1

view-model-check:
	@mkdir -p $(MODEL_DIR)
	@status=0; $(MAKE) --no-print-directory -k -j $(THREADS) view-models || status=1; \
	    $(MODEL_COMPARE) --out $(MODEL_DIR)/model_arcs.rst > $(MODEL_DIR)/compare.log 2>&1 || status=1; \
	    cat $(MODEL_DIR)/compare.log; exit $$status
	awk -f $(ROOT)/tests/cases/model_bad.awk $(VIEWS)/weardec_slow.lib > $(MODEL_DIR)/weardec_slow_bad.lib
	CORNER=slow SIDE=model LIB=$(MODEL_DIR)/weardec_slow_bad.lib OUT=$(MODEL_DIR)/model_slow_bad.txt \
	    $(MODEL_SESSION) > $(MODEL_DIR)/model_slow_bad.log 2>&1
	! $(MODEL_COMPARE) --out $(MODEL_DIR)/model_arcs_bad.rst --model-arcs slow=$(MODEL_DIR)/model_slow_bad.txt \
	    --model-lib slow=$(MODEL_DIR)/weardec_slow_bad.lib > $(MODEL_DIR)/compare_bad.log 2>&1
	grep "^FAIL  arc slow m_axis_tready setup clk rise " $(MODEL_DIR)/compare_bad.log

# Kit's DRC deck on the pin access top merged with the block's GDS, without
# density (no fill) and without the off-grid rule, which flags text labels
# inside the kit's SRAM cells (runs/pin_access.rst)
pin-access-drc: $(PIN_ACCESS)/pin_access.def
	$(PYTHON_EXE) $(ROOT)/scripts/pin_access_gds.py --def $< --tech-lef $(TECH_LEF) \
	    --lef $(PIN_ACCESS_LEF) --block-gds $(VIEWS)/weardec.gds \
	    --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --out $(PIN_ACCESS)/pin_access_top.gds
	rm -rf $(PIN_ACCESS)/drc
	$(PYTHON_EXE) $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
	    --path=$(PIN_ACCESS)/pin_access_top.gds --topcell=weardec_top --run_dir=$(PIN_ACCESS)/drc \
	    --mp=6 --density_thr=1 --disable_extra_rules --no_density --no_offgrid > $(PIN_ACCESS)/drc.log 2>&1; \
	    status=$$?; tail -5 $(PIN_ACCESS)/drc.log; exit $$status

# =============================================================================
# IR record
# =============================================================================

# Tables and drop maps of runs/ir_report.rst from a sign-off run folder that
# holds the power and ir checks, with the bad inputs of the tables' checks.
# LAYOUT names the layout that the run read, COMMIT defaults to HEAD. The
# square's record goes to runs/ir_report_square.rst and its own files.
SIGNOFF_DIR ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
IR_STEM_square = square

ir-report:
	$(if $(LAYOUT),,$(error LAYOUT is not set))
	IR_STEM=$(IR_STEM_$(OUTLINE)) $(ROOT)/scripts/ir_report.sh $(SIGNOFF_DIR) "$(LAYOUT)" $(COMMIT)

# =============================================================================
# Recovery record
# =============================================================================

# Ties on SRAM pins, reset trees, clock leaves and repair buffers on nets
# within the fanout limit, from the stage lists of make size-report, and
# once on a final list cut short of its input column, where it must fail.
recovery-report: $(SIZE_LISTS)
	python3 $(ROOT)/scripts/recovery_report.py --liberty $(CELL_LIB) \
	    --run "$(SIZE_RUN) (RTL $(SIZE_RTL), flow at commit $(SIZE_FLOW))" $(SIZE_LISTS) \
	    > $(SIZE_DIR)/recovery.rst.part
	mv $(SIZE_DIR)/recovery.rst.part $(SIZE_DIR)/recovery.rst
	@cat $(SIZE_DIR)/recovery.rst
	@mkdir -p $(SIZE_DIR)/bad
	cut -f 1-8 $(SIZE_DIR)/6_final.tsv > $(SIZE_DIR)/bad/6_final.tsv
	! python3 $(ROOT)/scripts/recovery_report.py --liberty $(CELL_LIB) --run bad \
	    $(filter-out %/6_final.tsv,$(SIZE_LISTS)) $(SIZE_DIR)/bad/6_final.tsv > $(SIZE_DIR)/bad/recovery.log
	grep "^recovery_report: FAIL: .*6_final.tsv: not an instance list" $(SIZE_DIR)/bad/recovery.log

# =============================================================================
# Power records
# =============================================================================

# Workload power of a sign-off run folder by group (SRAMs, clock network,
# ACS array, rest), which must add up to the run's report. The script must
# then fail on the run's instance table without its switching column, and
# on a report whose total power is changed.
POWER_DIR    = $(LAYOUT_DIR)/power
POWER_GROUPS = python3 $(ROOT)/scripts/power_groups.py --groups $(POWER_DIR)/groups.tsv

power-groups:
	@test -f $(SIGNOFF_DIR)/report.json || (echo "power-groups: no sign-off report in $(SIGNOFF_DIR)"; exit 1)
	@mkdir -p $(POWER_DIR)
	ODB=$(SIGNOFF_DIR)/layout/final.odb GROUP_LIST=$(POWER_DIR)/groups.tsv \
	    $(OPENROAD) -threads $(THREADS) $(ROOT)/scripts/power_groups.tcl > $(POWER_DIR)/groups.log 2>&1 \
	    || (tail -5 $(POWER_DIR)/groups.log; exit 1)
	@grep "^power_groups:" $(POWER_DIR)/groups.log
	$(POWER_GROUPS) --instances $(SIGNOFF_DIR)/power/instances.tsv --report $(SIGNOFF_DIR)/report.json \
	    --run "sign-off run $(notdir $(SIGNOFF_DIR)), workload, typ_1p20V_25C" \
	    > $(POWER_DIR)/power_groups.rst; status=$$?; cat $(POWER_DIR)/power_groups.rst; exit $$status
	awk -f $(ROOT)/tests/cases/power_groups_bad.awk $(SIGNOFF_DIR)/power/instances.tsv > $(POWER_DIR)/instances_bad.tsv
	! $(POWER_GROUPS) --instances $(POWER_DIR)/instances_bad.tsv --report $(SIGNOFF_DIR)/report.json \
	    > $(POWER_DIR)/column_bad.log 2>&1
	grep "^power_groups: FAIL: .* no column switching_w" $(POWER_DIR)/column_bad.log
	sed -f $(ROOT)/tests/cases/power_groups_bad.sed $(SIGNOFF_DIR)/report.json > $(POWER_DIR)/report_bad.json
	! $(POWER_GROUPS) --instances $(SIGNOFF_DIR)/power/instances.tsv --report $(POWER_DIR)/report_bad.json \
	    > $(POWER_DIR)/report_bad.log 2>&1
	grep "^power_groups: FAIL: total adds to" $(POWER_DIR)/report_bad.log

# Idle power of a sign-off run's netlist from a simulation with the clocks
# running, the resets released and every other input quiet, with the run's
# typical SPEF, and once with s_axil_aresetn held, where it must fail.
IDLE_NETLIST ?= $(SIGNOFF_DIR)/layout/final.v
IDLE_SPEF    ?= $(SIGNOFF_DIR)/parasitics/typ_1p20V_25C.spef
IDLE_WORK    ?= $(LAYOUT_DIR)/idle_power

idle-power:
	@mkdir -p $(IDLE_WORK)
	SIMULATOR="$(SIMULATOR)" $(ROOT)/scripts/idle_power.sh $(IDLE_NETLIST) $(IDLE_SPEF) $(IDLE_WORK)/idle
	! IDLE_CASE=$(ROOT)/tests/cases/idle_power_bad.args SIMULATOR="$(SIMULATOR)" $(ROOT)/scripts/idle_power.sh \
	    $(IDLE_NETLIST) $(IDLE_SPEF) $(IDLE_WORK)/bad > $(IDLE_WORK)/bad.log 2>&1
	grep "^idle_power: s_axil_aresetn .* FAIL$$" $(IDLE_WORK)/bad.log

# =============================================================================
# Continuous integration
# =============================================================================

# Each layout through placement with its checks, early sign-off and
# equivalence proof, both side by side after their common synthesis
.PHONY: ci-flow-layout ci-flow-3x2 ci-flow-square
ci-flow:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory -j 2 ci-flow-3x2 ci-flow-square

ci-flow-3x2 ci-flow-square: ci-flow-%:
	$(MAKE) --no-print-directory OUTLINE=$* ci-flow-layout > $(BUILD)/ci/flow_$*.log 2>&1; \
	    status=$$?; cat $(BUILD)/ci/flow_$*.log; exit $$status

# The five checks of the placed layout read it only, and run side by side.
ci-flow-layout:
	$(MAKE) place
	$(MAKE) -j 4 --output-sync=target check-floorplan check-placed check-wide-space-placed early equiv-place

# Model tests, bench runs with faults, mutants and coverage, the register
# block's unit bench, the bench's runs with the block at 64 ACS units, the
# top level's lint and read check, then both layouts through placement
# with their checks. No step needs another's results and none writes where
# another does (ci-bench in signoff/ci, ci-units in ci/regs, ci-acs64 in
# ci/acs64, ci-top in ci/top*, ci-flow in synth, flow, checks,
# eq, square and signoff/*_early), so all start at once, and the two
# longest, the bench's sign-off run and the flow, set the time. Each step
# is a make below this one, which holds the build folder's lock and passes
# it on as BUILD_LOCK_PID; another make in the same build folder is refused
# for as long as make ci runs. With the build folder inside the checkout,
# the copies that the sign-off's faults make take the flow's files along
# (some 1 GB each in /var/tmp, while they run).
# Each step writes its output to $(CI_LOGS)/STEP.log and its exit status
# and seconds to STEP.status, and its seconds are printed when it ends. A
# failed step is named on a FAIL line after the last CI_TAIL lines of its
# log, cut to 300 characters a line. Each step counts once in the closing
# line.
CI_STEPS = ci-model ci-bench ci-units ci-acs64 ci-top ci-flow
CI_LOGS  = $(BUILD)/ci
CI_TAIL ?= 40

ci:
	@echo "ci: $(CI_STEPS) side by side, logs in $(CI_LOGS)"
	@mkdir -p $(CI_LOGS) && rm -f $(foreach step,$(CI_STEPS),$(CI_LOGS)/$(step).log $(CI_LOGS)/$(step).status); \
	started=$$(date +%s); \
	for step in $(CI_STEPS); do \
	    ( begin=$$(date +%s); \
	      $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; status=$$?; \
	      seconds=$$(($$(date +%s) - begin)); echo "$$status $$seconds" > $(CI_LOGS)/$$step.status; \
	      if [ $$status -eq 0 ]; then result=passed; else result="failed ($$status)"; fi; \
	      printf '%-9s %5d s  %s\n' $$step $$seconds "$$result" ) & \
	done; \
	wait; \
	passed=0; failed=0; failures=; \
	for step in $(CI_STEPS); do \
	    status=1; \
	    if [ -f $(CI_LOGS)/$$step.status ]; then read status seconds < $(CI_LOGS)/$$step.status; fi; \
	    if [ "$$status" = 0 ]; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); failures="$$failures $$step"; \
	        echo "---- $$step: last $(CI_TAIL) lines of $(CI_LOGS)/$$step.log"; \
	        tail -n $(CI_TAIL) $(CI_LOGS)/$$step.log | cut -c 1-300; fi; \
	done; \
	for step in $$failures; do echo "FAIL  $$step"; done; \
	printf '%-9s %5d s\n' ci $$(($$(date +%s) - started)); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 -m unittest discover -s model

ci-bench:
	signoff run signoff/weardec.toml -D build=$(BUILD) --only lock,design,bench,faults,mutants,coverage \
	    --out $(BUILD)/signoff/ci

# Unit bench of the register block, with the counter saturation tests
ci-units:
	bash $(ROOT)/tests/unit/regs/run.sh $(BUILD)/ci/regs

# The bench's twelve runs with the block at 64 ACS units, the setting
# that the layouts do not build
.PHONY: ci-acs64
ci-acs64:
	bash $(ROOT)/tb/run_acs64.sh $(BUILD)/ci/acs64

# Lint and read check of the top level, then the read check on a register
# driven from two processes and on release 1.3's shared loop index, where
# each must fail for its own net
.PHONY: ci-top
ci-top:
	bash $(ROOT)/tests/unit/top/run.sh --checks $(BUILD)/ci/top
	! RTL_EDIT=$(ROOT)/tests/cases/read_check_bad.sed bash $(ROOT)/tests/unit/top/run.sh --checks \
	    $(BUILD)/ci/top_bad > $(BUILD)/ci/top_bad.log 2>&1
	grep -m 1 -F "conflicting drivers for weardec.\u_output.u_stream.last_user" $(BUILD)/ci/top_bad.log
	! RTL_EDIT=$(ROOT)/tests/faults/read_shared_index.patch bash $(ROOT)/tests/unit/top/run.sh --checks \
	    $(BUILD)/ci/top_shared_index > $(BUILD)/ci/top_shared_index.log 2>&1
	grep -m 1 -F "u_input.\u_fifo" $(BUILD)/ci/top_shared_index.log

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/stamps $(BUILD)/views $(BUILD)/pin_access $(BUILD)/ci \
	    $(BUILD)/square
