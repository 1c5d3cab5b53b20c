# =============================================================================
# Makefile : weardec build, layout and checks
# =============================================================================

ROOT    := $(abspath .)
BUILD   := $(ROOT)/build
ECO     := $(BUILD)/eco2
ECO_SRC := $(ECO)/src
THREADS ?= 8

RTL_FILES ?= $(sort $(wildcard $(ROOT)/rtl/*.v))
CHECK_RTL ?= $(ROOT)/rtl
SDC_FILES = $(sort $(wildcard $(ROOT)/constraints/*.sdc))

.PHONY: all synth floorplan place cts route final views pin-access-drc ci ci-model ci-bench ci-units ci-flow check-floorplan check-placed early signoff signoff-extra checks check-reset check-scan check-mbist check-clocks check-hold check-bad-inputs ir-report recovery-report power-groups idle-power clean
all: final

# Content stamps
# A stamp changes only when the content of its inputs does, so a stage is
# redone for a real change and not for a newer date.
.PHONY: FORCE
$(BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(dir $@)
	@cat $(STAMP_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

STAMP_synth     = $(RTL_FILES) $(SDC_FILES) $(ROOT)/tools/synth.tcl
STAMP_floorplan = $(ROOT)/flow/config.mk $(SDC_FILES) \
                  $(addprefix $(ROOT)/flow/,tracks.tcl fastroute.tcl geometry.tcl pins.tcl macros.tcl \
                  keepout.tcl pdn.tcl supply_pins.tcl scan_domain.tcl scan_swap.tcl)
STAMP_place     = $(addprefix $(ROOT)/flow/,scan_domain.tcl scan_stitch.tcl pre_resize.tcl post_resize.tcl \
                  ties.tcl reset_tree.tcl post_place.tcl spares.tcl) $(ROOT)/scripts/spare_sites.py
STAMP_cts       = $(SDC_FILES) $(addprefix $(ROOT)/flow/,post_cts.tcl clock_balance.tcl modes.tcl)
STAMP_route     = $(SDC_FILES) $(addprefix $(ROOT)/flow/,fastroute.tcl modes.tcl post_grt.tcl repair_scope.tcl)
STAMP_final     = $(ROOT)/flow/config.mk

include $(ROOT)/tools/flow.mk

# =============================================================================
# Release 1.4 ECO
# =============================================================================

# The release 1.4 change stands as a patch to the RTL, model, benches and
# scripts, applied to a copy in the build folder, so that the tree still
# builds final-15. eco/release_1_4.map gives the change as spare cells on
# final-15's nets, and the ECO stage makes it in the metal layers alone.
ECO_PATCH     = $(ROOT)/eco/release_1_4.patch
ECO_MAP       = $(ROOT)/eco/release_1_4.map
ECO_TREES     = rtl model tb tests scripts constraints
ECO_LIBS      = $(CELL_LIB) $(SRAM_LIB)
ECO_HOLDS     = --hold scan_en=0 --hold test_mode=0
STAMP_eco_src = $(ECO_PATCH) $(shell find $(addprefix $(ROOT)/,$(ECO_TREES)) -type f | sort)

.PHONY: eco-src eco-map eco-final eco-signoff eco-checks check-eco-sim check-eco-counters check-eco-masks \
        check-eco-spares eco-views eco-report ci-eco
eco-src: $(ECO_SRC)/applied
$(ECO_SRC)/applied: $(BUILD)/stamps/eco_src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(addprefix $(ROOT)/,$(ECO_TREES)) $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

# Spares of final-15 for each gate of the map, the edit for the router and
# the register comparison of the patched netlist with the patched RTL's
STAMP_eco_map = $(ECO_MAP) $(ROOT)/scripts/eco_spares.py $(ROOT)/scripts/eco_patch.py

eco-map: $(ECO)/map/map.done
$(ECO)/map/map.done: $(ECO)/synth/weardec.v $(FLOW_DIR)/final.done $(BUILD)/stamps/eco_map.sha
	@mkdir -p $(ECO)/map
	python3 $(ROOT)/scripts/eco_spares.py --map $(ECO_MAP) --netlist $(RESULTS)/6_final.v \
	    --def $(FLOW_DIR)/final.def $(foreach l,$(ECO_LIBS),--liberty $(l)) --new $(ECO)/synth/weardec.v \
	    $(ECO_HOLDS) --tcl $(ECO)/map/patch.tcl.part --report $(ECO)/map/patch.rst --pairs $(ECO)/map/pairs.txt \
	    --cells $(ECO)/map/spares.txt
	@if cmp -s $(ECO)/map/patch.tcl.part $(ECO)/map/patch.tcl; then rm $(ECO)/map/patch.tcl.part; \
	    else mv $(ECO)/map/patch.tcl.part $(ECO)/map/patch.tcl; fi
	touch $@

# The mapper must stop, counting the spares short by type, when the spares
# within reach cannot serve the map (here a reach of 20 um).
.PHONY: check-eco-map
check-eco-map: $(ECO)/map/map.done
	! python3 $(ROOT)/scripts/eco_spares.py --map $(ECO_MAP) --netlist $(RESULTS)/6_final.v \
	    --def $(FLOW_DIR)/final.def $(foreach l,$(ECO_LIBS),--liberty $(l)) --new $(ECO)/synth/weardec.v \
	    $(ECO_HOLDS) --reach 20 --tcl $(ECO)/checks/short.tcl --report $(ECO)/checks/short.rst \
	    --pairs $(ECO)/checks/short_pairs.txt --cells $(ECO)/checks/short_cells.txt > $(ECO)/checks/map_short.log 2>&1
	grep "^FAIL  eco_spares: spares short within 20 um: " $(ECO)/checks/map_short.log

# Every register of the ECO layout's netlist takes the next state that the
# patched RTL's netlist gives it, on random words, with the spare flip-flop
# paired to STATUS bit 2, and final-15's netlist must fail the comparison.
ECO_PAIR    = --pairs $(ECO)/map/pairs.txt
ECO_COMPARE = python3 $(ROOT)/scripts/eco_patch.py $(foreach l,$(ECO_LIBS),--liberty $(l)) \
              --new $(ECO)/synth/weardec.v $(ECO_HOLDS)

check-eco-sim: $(ECO)/final.done
	@mkdir -p $(ECO)/checks
	$(ECO_COMPARE) $(ECO_PAIR) --check $(ECO_RESULTS)/6_final.v > $(ECO)/checks/sim.log 2>&1; \
	    status=$$?; cat $(ECO)/checks/sim.log; exit $$status
	! $(ECO_COMPARE) $(ECO_PAIR) --check $(RESULTS)/6_final.v > $(ECO)/checks/sim_bad.log 2>&1
	grep "^FAIL  eco_patch: 6 of" $(ECO)/checks/sim_bad.log

# The register block's unit bench on the patched RTL, which each unit-bench
# fault in eco/faults must make fail, the testbench's saturation run on the
# ECO netlist, and the same run on final-15's netlist, which must fail.
ECO_FAULTS = count_limit_stuck count_limit_frames count_limit_no_rs count_limit_sticky block_id_old

check-eco-counters: $(ECO)/final.done
	@mkdir -p $(ECO)/checks
	RTL=$(ECO_SRC)/rtl bash $(ECO_SRC)/tests/unit/regs/run.sh $(ECO)/checks/regs
	@for name in $(ECO_FAULTS); do \
	    rm -rf $(ECO)/checks/$$name && mkdir -p $(ECO)/checks/$$name; \
	    cp -r $(ECO_SRC)/rtl $(ECO)/checks/$$name/; \
	    patch -s -p1 -d $(ECO)/checks/$$name < $(ROOT)/eco/faults/$$name.patch || exit 1; \
	    if RTL=$(ECO)/checks/$$name/rtl bash $(ECO_SRC)/tests/unit/regs/run.sh $(ECO)/checks/$$name/build \
	        > $(ECO)/checks/$$name.log 2>&1; then echo "FAIL  fault $$name passes the unit bench"; exit 1; \
	    else echo "PASS  fault $$name fails the unit bench"; fi; \
	done
	SIMULATOR="$(SIMULATOR)" CHECK_WORK=$(ECO)/checks/saturation bash $(ECO_SRC)/scripts/counters_netlist.sh \
	    $(ECO_RESULTS)/6_final.v
	! SIMULATOR="$(SIMULATOR)" CHECK_WORK=$(ECO)/checks/saturation_1_3 bash $(ECO_SRC)/scripts/counters_netlist.sh \
	    $(RESULTS)/6_final.v > $(ECO)/checks/saturation_1_3.log 2>&1
	grep "FAIL" $(ECO)/checks/saturation_1_3.log | head -3

# Masks: only Metal1 to Metal5 and Via1 to Via4 may differ from final-15,
# and the comparison must fail on final-15's GDS with one cell moved.
check-eco-masks: $(ECO)/final.done
	@mkdir -p $(ECO)/checks
	$(PYTHON_EXE) $(ROOT)/scripts/mask_compare.py $(RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds \
	    > $(ECO)/checks/masks.log 2>&1; status=$$?; cat $(ECO)/checks/masks.log; exit $$status
	$(PYTHON_EXE) $(ROOT)/scripts/gds_move_cell.py $(RESULTS)/6_final.gds $(ECO)/checks/final_moved.gds \
	    > $(ECO)/checks/moved.log 2>&1
	! $(PYTHON_EXE) $(ROOT)/scripts/mask_compare.py $(RESULTS)/6_final.gds $(ECO)/checks/final_moved.gds \
	    > $(ECO)/checks/masks_bad.log 2>&1
	grep "^FAIL  mask_compare" $(ECO)/checks/masks_bad.log

# Spares of the ECO layout: used and unused by type and cluster, ties of the
# unused ones, and the reach of the clusters still full, then once on the
# ECO layout with an unused spare input off its tie, where it must fail.
check-eco-spares: $(ECO)/final.done
	@mkdir -p $(ECO)/checks
	python3 $(ROOT)/scripts/spare_check.py $(ECO)/final.def --after-eco --lef $(CELL_LEF) \
	    --sites $(RESULTS)/spare_sites.txt --report $(ECO)/checks/spare_check.rst
	sed -f $(ROOT)/tests/cases/spare_eco_bad.sed $(ECO)/final.def > $(ECO)/checks/spare_eco_bad.def
	! python3 $(ROOT)/scripts/spare_check.py $(ECO)/checks/spare_eco_bad.def --after-eco --lef $(CELL_LEF) \
	    --sites $(RESULTS)/spare_sites.txt > $(ECO)/checks/spare_eco_bad.log 2>&1
	grep "^FAIL spare inputs not tied by their own cluster: spare_c10_nand2_0/A" $(ECO)/checks/spare_eco_bad.log

# The project's own checks on the ECO layout. Those that simulate run from
# the patched copy, whose benches expect the new identifiers.
ECO_RUN = SIMULATOR="$(SIMULATOR)" CHECK_WORK=$(ECO)/checks/$@

eco-checks: $(ECO)/final.done
	@status=0; \
	for check in check-eco-reset check-eco-scan check-eco-mbist check-eco-bad-inputs; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	for check in check-clocks check-hold check-reset-paths; do \
	    $(MAKE) --no-print-directory $$check RESULTS=$(ECO_RESULTS) CHECK_DIR=$(ECO)/checks/own || status=1; \
	done; \
	for check in check-eco-map check-eco-sim equiv-eco check-eco-counters check-eco-masks check-eco-spares; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status

.PHONY: check-eco-reset check-eco-scan check-eco-mbist check-eco-bad-inputs
check-eco-reset: $(ECO)/final.done
	$(ECO_RUN)/rtl bash $(ECO_SRC)/scripts/reset_xcheck.sh rtl $(ECO_SRC)/rtl
	$(ECO_RUN)/netlist bash $(ECO_SRC)/scripts/reset_xcheck.sh netlist $(ECO_RESULTS)/6_final.v

check-eco-scan: $(ECO)/final.done
	$(ECO_RUN) bash $(ECO_SRC)/scripts/scan_flush.sh $(ECO_RESULTS)/6_final.v

check-eco-mbist: $(ECO)/final.done
	$(ECO_RUN) bash $(ECO_SRC)/scripts/mbist_netlist.sh $(ECO_RESULTS)/6_final.v

check-eco-bad-inputs: $(ECO)/final.done
	CELL_LEF="$(CELL_LEF)" SPARE_SITES=$(RESULTS)/spare_sites.txt $(ECO_RUN) \
	    bash $(ECO_SRC)/tests/checks/bad_inputs.sh $(ECO_RESULTS)/6_final.v \
	    $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.spef

# Sign-off of the ECO layout, then the project's own checks on it
eco-signoff: $(ECO)/final.done
	signoff run signoff/weardec_eco2.toml --out $(BUILD)/signoff/weardec_eco2; \
	    status=$$?; sha256sum $(ECO)/final.def > $(BUILD)/signoff/weardec_eco2/final.def.sha256; \
	    $(MAKE) --no-print-directory eco-checks || status=1; exit $$status

# Hand-off views of the ECO layout, read back and compared with its own
# sign-off run
ECO_SIGNOFF ?= $(BUILD)/signoff/weardec_eco2

eco-views: $(ECO)/final.done
	$(MAKE) --no-print-directory views RESULTS=$(ECO_RESULTS) FINAL_DEF=$(ECO)/final.def \
	    VIEWS=$(ECO)/views SIGNOFF_REPORT=$(ECO_SIGNOFF)/report.json

# Figures of the ECO record: the changed layers, the worst paths through the
# used spares with the ECO sign-off run's parasitics, the spare report and a
# picture of the used spares and their wiring
ECO_REPORT = $(ECO)/report

eco-report: $(ECO)/final.done
	@mkdir -p $(ECO_REPORT)
	python3 $(ROOT)/scripts/mask_layers.py --tech-lef $(TECH_LEF) $(FLOW_DIR)/final.def $(ECO)/final.def \
	    > $(ECO_REPORT)/mask_layers.txt
	DEF=$(ECO)/final.def SPEF=$(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef MODE=func CORNER=slow CELLS=$(ECO)/map/spares.txt \
	    $(OPENROAD) $(ROOT)/scripts/eco_paths.tcl > $(ECO_REPORT)/paths_slow.log 2>&1
	DEF=$(ECO)/final.def SPEF=$(ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef MODE=func CORNER=fast CELLS=$(ECO)/map/spares.txt \
	    $(OPENROAD) $(ROOT)/scripts/eco_paths.tcl > $(ECO_REPORT)/paths_fast.log 2>&1
	$(PYTHON_EXE) $(ROOT)/scripts/eco_picture.py --def $(ECO)/final.def --cells $(ECO)/map/spares.txt --out $(ECO_REPORT)/eco_2.png \
	    --lef $(CELL_LEF) $(foreach l,$(SRAM_LEF),--lef $(l)) > $(ECO_REPORT)/picture.log 2>&1
	@cat $(ECO_REPORT)/mask_layers.txt
	@grep -h "worst slack" $(ECO_REPORT)/paths_slow.log $(ECO_REPORT)/paths_fast.log

# =============================================================================
# Counters and spare cells
# =============================================================================

# The register block's unit bench, which each unit-bench fault must make
# fail, then the testbench's saturation run on the final netlist, which the
# RTL with PHR_ERRORS wrapping must fail.
COUNTER_FAULTS = counters_wrap counters_clear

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
# two-cycle paths from the core reset's clear arcs rest on
.PHONY: check-reset-paths
check-reset-paths: $(FLOW_DIR)/final.done
	python3 $(ROOT)/scripts/reset_paths.py $(RESULTS)/6_final.v

# Spare cells of the final layout: kits, ties and reach of every flop, and
# the picture of their clusters
check-spares: $(FLOW_DIR)/final.done
	@mkdir -p $(BUILD)/spares
	python3 $(ROOT)/scripts/spare_check.py $(FLOW_DIR)/final.def --lef $(CELL_LEF) \
	    --sites $(RESULTS)/spare_sites.txt --report $(BUILD)/spares/spare_check.rst

.PHONY: spare-picture
spare-picture: $(FLOW_DIR)/final.done
	@mkdir -p $(BUILD)/spares
	$(PYTHON_EXE) $(ROOT)/scripts/spare_picture.py $(RESULTS)/6_final.gds $(FLOW_DIR)/final.def \
	    $(BUILD)/spares/spares.png

# =============================================================================
# Checks of the placed layout
# =============================================================================

OPENROAD = openroad -exit -no_init
CHECK_DIR = $(BUILD)/checks
SDC_MODES = flow func scan_shift scan_capture mbist

# Floorplan and scan targets, and once on a layout with SV0 turned to MX,
# where the check has to fail.
check-floorplan: $(FLOW_DIR)/place.done
	@mkdir -p $(CHECK_DIR)
	DEF=$(FLOW_DIR)/placed.def NETLIST=$(BUILD)/synth/weardec.v CONFIG=$(ROOT)/flow/config.mk \
	    $(OPENROAD) $(ROOT)/scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL)|check_floorplan" $(CHECK_DIR)/floorplan.log; exit $$status
	sed -f $(ROOT)/tests/cases/floorplan_bad.sed $(FLOW_DIR)/placed.def > $(CHECK_DIR)/floorplan_bad.def
	! DEF=$(CHECK_DIR)/floorplan_bad.def NETLIST=$(BUILD)/synth/weardec.v CONFIG=$(ROOT)/flow/config.mk \
	    $(OPENROAD) $(ROOT)/scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan_bad.log 2>&1
	grep "^FAIL  macro u_sv0" $(CHECK_DIR)/floorplan_bad.log

# Unconstrained endpoints, constraints that match nothing, illegal macros
# and unconnected supplies, in every mode, and once on a layout with SV0
# moved onto SV1, where the check has to fail.
check-placed: $(FLOW_DIR)/place.done
	@mkdir -p $(CHECK_DIR)
	@status=0; for mode in $(SDC_MODES); do \
	    DEF=$(FLOW_DIR)/placed.def MODE=$$mode $(OPENROAD) $(ROOT)/scripts/check_placed.tcl \
	        > $(CHECK_DIR)/placed_$$mode.log 2>&1 || status=1; \
	    grep -E "^(PASS|FAIL)|check_placed" $(CHECK_DIR)/placed_$$mode.log; \
	done; exit $$status
	sed -f $(ROOT)/tests/cases/placed_bad.sed $(FLOW_DIR)/placed.def > $(CHECK_DIR)/placed_bad.def
	! DEF=$(CHECK_DIR)/placed_bad.def MODE=func $(OPENROAD) $(ROOT)/scripts/check_placed.tcl \
	    > $(CHECK_DIR)/placed_bad.log 2>&1
	grep "^FAIL  macros_legal .*overlaps" $(CHECK_DIR)/placed_bad.log

# Sign-off's early run on the placed layout
early: $(FLOW_DIR)/place.done
	signoff run signoff/weardec.toml --early $(FLOW_DIR)/placed.def --out $(BUILD)/signoff/early

# Start of the frozen check: release 1.2's layout eco1-c, rebuilt at its
# commit, reduced to its die, rows, SRAMs, pins and top-layer wiring
.PHONY: frozen-start
frozen-start:
	@test -f "$(ECO1C_DEF)" || (echo "frozen-start: ECO1C_DEF must name eco1-c's final.def"; exit 1)
	python3 $(ROOT)/scripts/frozen_start.py --layout eco1-c $(ECO1C_DEF) $(ROOT)/signoff/weardec_eco1c_start.def

# Whole sign-off run on final-15, then on the release 1.4 ECO layout. Each
# layout's digest is kept beside its report, so that the views are compared
# only with a run of the same layout.
signoff: $(FLOW_DIR)/final.done
	signoff run signoff/weardec.toml --out $(BUILD)/signoff/weardec; \
	    status=$$?; sha256sum $(FLOW_DIR)/final.def > $(BUILD)/signoff/weardec/final.def.sha256; \
	    $(MAKE) --no-print-directory checks || status=1; \
	    $(MAKE) --no-print-directory eco-signoff || status=1; exit $$status

# Sign-off with the kit's extra DRC rules, once on the release layout
signoff-extra: $(FLOW_DIR)/final.done
	signoff run signoff/weardec_extra.toml --out $(BUILD)/signoff/weardec_extra

# The project's own checks on the final layout
checks: check-reset check-scan check-mbist check-clocks check-hold check-counters check-spares check-reset-paths \
        equiv-final check-bad-inputs

check-clocks: $(FLOW_DIR)/final.done
	$(ROOT)/scripts/clock_report.sh $(RESULTS)/6_final.def $(RESULTS)/6_final.spef

check-hold: $(FLOW_DIR)/final.done
	$(ROOT)/scripts/hold_buffers.sh $(RESULTS)/6_final.def

# =============================================================================
# Hand-off views
# =============================================================================

# All views are rebuilt from the final layout, read back in fresh sessions and
# compared with the sign-off run of the same layout. The read-back must then
# fail on an abstract with the pin tdo dropped, and on the abstract as the
# router writes it, with every pin under an obstruction.
SIGNOFF_REPORT ?= $(BUILD)/signoff/weardec/report.json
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
	@status=0; $(MAKE) --no-print-directory -k -j $(THREADS) view-readback || status=1; \
	    $(READ_VIEWS) > $(VIEWS)/work/read_views.log 2>&1 || status=1; \
	    cat $(VIEWS)/work/read_views.log; exit $$status
	sed -f $(ROOT)/tests/cases/views_bad.sed $(VIEWS)/weardec.lef > $(VIEWS)/work/weardec_bad.lef
	! $(READ_VIEWS) --lef $(VIEWS)/work/weardec_bad.lef > $(VIEWS)/work/read_views_bad.log 2>&1
	grep "^FAIL  lef_pins_netlist .*only in netlist \['tdo'\]" $(VIEWS)/work/read_views_bad.log
	! $(READ_VIEWS) --lef $(VIEWS)/work/weardec_full.lef > $(VIEWS)/work/read_views_full.log 2>&1
	grep "^FAIL  lef_pin_access .* 231 under or within spacing" $(VIEWS)/work/read_views_full.log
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
# LAYOUT names the layout that the run read, COMMIT defaults to HEAD.
SIGNOFF_DIR ?= $(BUILD)/signoff/weardec

ir-report:
	$(if $(LAYOUT),,$(error LAYOUT is not set))
	$(ROOT)/scripts/ir_report.sh $(SIGNOFF_DIR) "$(LAYOUT)" $(COMMIT)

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
POWER_DIR    = $(BUILD)/power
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
IDLE_WORK    ?= $(BUILD)/idle_power

idle-power:
	@mkdir -p $(IDLE_WORK)
	SIMULATOR="$(SIMULATOR)" $(ROOT)/scripts/idle_power.sh $(IDLE_NETLIST) $(IDLE_SPEF) $(IDLE_WORK)/idle
	! IDLE_CASE=$(ROOT)/tests/cases/idle_power_bad.args SIMULATOR="$(SIMULATOR)" $(ROOT)/scripts/idle_power.sh \
	    $(IDLE_NETLIST) $(IDLE_SPEF) $(IDLE_WORK)/bad > $(IDLE_WORK)/bad.log 2>&1
	grep "^idle_power: s_axil_aresetn .* FAIL$$" $(IDLE_WORK)/bad.log

# =============================================================================
# Continuous integration
# =============================================================================

ci-flow:
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-placed
	$(MAKE) early
	$(MAKE) equiv-place

# Model tests, bench runs with mutants and coverage, the register block's
# unit bench, release 1.4's patched model, bench, faults and unit bench,
# then the flow through placement with its checks. Each step counts once in
# the closing line.
CI_STEPS = ci-model ci-bench ci-units ci-eco ci-flow

ci:
	@mkdir -p $(BUILD)/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "FAIL  $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 -m unittest discover -s model

ci-bench:
	signoff run signoff/weardec.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci

# Unit bench of the register block, with the counter saturation tests
ci-units:
	bash $(ROOT)/tests/unit/regs/run.sh $(BUILD)/ci/regs

# Release 1.4 on the patched copy: its model tests, the ECO configuration's
# bench with its faults, and the register block's unit bench
ci-eco:
	$(MAKE) --no-print-directory eco-src
	python3 -m unittest discover -s $(ECO_SRC)/model
	signoff run signoff/weardec_eco2.toml --only lock,design,bench,faults --out $(BUILD)/signoff/ci_eco
	RTL=$(ECO_SRC)/rtl bash $(ECO_SRC)/tests/unit/regs/run.sh $(BUILD)/ci/regs_eco

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/stamps $(BUILD)/views $(BUILD)/pin_access $(BUILD)/ci $(ECO)
