# =============================================================================
# Makefile : weardec build, layout and checks
# =============================================================================

ROOT    := $(abspath .)
BUILD   := $(ROOT)/build
THREADS ?= 8

RTL_FILES ?= $(sort $(wildcard $(ROOT)/rtl/*.v))
CHECK_RTL ?= $(ROOT)/rtl
SDC_FILES = $(sort $(wildcard $(ROOT)/constraints/*.sdc))

.PHONY: all synth floorplan place cts route final views pin-access-drc ci ci-model ci-bench ci-units ci-flow check-floorplan check-placed early signoff signoff-extra checks check-reset check-scan check-mbist check-clocks check-hold check-bad-inputs ir-report recovery-report power-groups idle-power clean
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

# Lock check, then once with the lock off, where the second make in a held
# folder runs and the check has to fail
.PHONY: check-make-lock
check-make-lock:
	CHECK_WORK=$(BUILD)/checks/make_lock bash $(ROOT)/tests/checks/make_lock.sh
	! CHECK_WORK=$(BUILD)/checks/make_lock_off bash $(ROOT)/tests/checks/make_lock.sh BUILD_LOCK=off \
	    > $(BUILD)/checks/make_lock_off.log 2>&1
	grep "^FAIL  second make through build was not stopped" $(BUILD)/checks/make_lock_off.log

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
STAMP_final     = $(ROOT)/flow/config.mk $(ROOT)/scripts/gds_date.py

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
	@mkdir -p $(BUILD)/spares
	python3 $(ROOT)/scripts/spare_check.py $(FLOW_DIR)/final.def --lef $(CELL_LEF) \
	    --sites $(RESULTS)/spare_sites.txt --report $(BUILD)/spares/spare_check.rst
	sed -f $(ROOT)/tests/cases/spare_tree_bad.sed $(FLOW_DIR)/final.def > $(BUILD)/spares/spare_tree_bad.def
	! python3 $(ROOT)/scripts/spare_check.py $(BUILD)/spares/spare_tree_bad.def --lef $(CELL_LEF) \
	    --sites $(RESULTS)/spare_sites.txt > $(BUILD)/spares/spare_tree_bad.log 2>&1
	grep "^FAIL spare flops off the clock tree of their type (2): spare_regs_dff_0 on s_axil_aclk, not clk, spare_regs_dff_aclk_0 on clk, not s_axil_aclk" \
	    $(BUILD)/spares/spare_tree_bad.log
	sed -f $(ROOT)/tests/cases/spare_eco_bad.sed $(FLOW_DIR)/final.def > $(BUILD)/spares/spare_eco_bad.def
	! python3 $(ROOT)/scripts/spare_check.py $(BUILD)/spares/spare_eco_bad.def --after-eco --lef $(CELL_LEF) \
	    --sites $(RESULTS)/spare_sites.txt > $(BUILD)/spares/spare_eco_bad.log 2>&1
	grep "^FAIL spare inputs not tied by their own cluster: spare_c10_nand2_0/A" $(BUILD)/spares/spare_eco_bad.log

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

# Whole sign-off run, then the project's own checks. The layout's digests
# are kept beside the report, so that the views are compared only with a
# run of the same layout.
signoff: $(FLOW_DIR)/final.done
	signoff run signoff/weardec.toml --out $(BUILD)/signoff/weardec; \
	    status=$$?; sha256sum $(FLOW_DIR)/final.def > $(BUILD)/signoff/weardec/final.def.sha256; \
	    sha256sum $(RESULTS)/6_final.gds > $(BUILD)/signoff/weardec/final.gds.sha256; \
	    $(MAKE) --no-print-directory checks || status=1; exit $$status

# Sign-off with the kit's extra DRC rules, once on the release layout
signoff-extra: $(FLOW_DIR)/final.done
	signoff run signoff/weardec_extra.toml --out $(BUILD)/signoff/weardec_extra

# The project's own checks on the final layout
checks: check-reset check-scan check-mbist check-clocks check-hold check-counters check-spares check-reset-paths \
        check-sdc-size check-gds-date equiv-final check-bad-inputs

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

# Fixed GDS dates: the final GDS and a copy dated apart match once both are
# fixed, and streams cut inside a record and before ENDLIB must fail.
.PHONY: check-gds-date
check-gds-date: $(FLOW_DIR)/final.done
	CHECK_WORK=$(CHECK_DIR)/gds_date bash $(ROOT)/tests/checks/gds_date.sh $(RESULTS)/6_final.gds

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
	bash $(ROOT)/scripts/sdc_size.sh $(SDC_LIMIT) $(foreach mode,$(VIEW_MODES),$(VIEWS)/weardec_$(mode).sdc)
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

# Model tests, bench runs with faults, mutants and coverage, the register
# block's unit bench, the top level's lint and read check, the build folder
# lock, then the flow through placement with its checks. Each step counts
# once in the closing line.
CI_STEPS = ci-model ci-bench ci-units ci-top check-make-lock ci-flow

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
	signoff run signoff/weardec.toml --only lock,design,bench,faults,mutants,coverage --out $(BUILD)/signoff/ci

# Unit bench of the register block, with the counter saturation tests
ci-units:
	bash $(ROOT)/tests/unit/regs/run.sh $(BUILD)/ci/regs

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
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/stamps $(BUILD)/views $(BUILD)/pin_access $(BUILD)/ci
