# =============================================================================
# flow.mk : synthesis, layout and equivalence tool calls
# =============================================================================
# gatesyn synthesizes, laypnr runs the OpenROAD flow scripts, eqcheck proves
# the placed netlist against the RTL. Included by the project's Makefile.

SYNTH    = gatesyn
PNR      = /usr/local/bin/laypnr
EQCHECK  = eqcheck

FLOW_DIR = $(LAYOUT_DIR)/flow
RESULTS  = $(FLOW_DIR)/results/ihp-sg13g2/weardec/base
SRAM_LEF = $(foreach m,2P_512x32 1P_256x64 2P_256x32 2P_512x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_$(m)_c2_bm_bist.lef)
CELL_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# laypnr's setup repair on global routes otherwise sizes every cell for
# slack and area, on paths that meet too; -few_cells keeps it to the cells
# of failing paths (flow/post_grt.tcl).
export GRT_SETUP_REPAIR_ARGS = -few_cells

# laypnr's hold repair also pads endpoints that already meet its margin.
# On the square outline -hold_missed_only ends that padding in the ECO stage
# (flow/eco.tcl). The 3:2 layout keeps its release 1.5 behaviour.
ECO_HOLD_REPAIR_ARGS_square = -hold_missed_only
export ECO_HOLD_REPAIR_ARGS = $(ECO_HOLD_REPAIR_ARGS_$(OUTLINE))

# The flow's own synthesis is never run: its netlist and SDC are given, and
# -o keeps make from remaking them.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_DIR) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(ROOT)/flow/config.mk WEARDEC_ROOT=$(ROOT) WEARDEC_BUILD=$(BUILD) \
       WEARDEC_FLOW=$(FLOW_DIR) OUTLINE=$(OUTLINE) \
       OPENROAD_EXE=$(PNR) NUM_CORES=$(THREADS) \
       -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc \
       -o $(RESULTS)/1_1_yosys_canonicalize.rtlil

# =============================================================================
# Synthesis
# =============================================================================

synth: $(BUILD)/synth/weardec.v

$(BUILD)/synth/weardec.v: $(BUILD)/stamps/synth.sha
	@mkdir -p $(BUILD)/synth
	cd $(BUILD)/synth && $(SYNTH) $(ROOT)/tools/synth.tcl $(BUILD)/synth \
	    $(ROOT)/constraints/weardec_flow.sdc $(THREADS) $(RTL_FILES) > synth.log 2>&1 \
	    || (tail -20 synth.log; exit 1)
	@grep -E "FLOW-040|^wns|^tns" $(BUILD)/synth/synth.log

# =============================================================================
# Layout
# =============================================================================

# laypnr writes each stage's constraints out object by object, which loses
# the clear-arc exception at the scan swap and grows to megabytes. Each
# stage therefore reads the constraints' source, which queries the netlist
# again when it is read, and the stages after the clock tree read it with
# the tree built.
flow_sdc      = echo "source $(ROOT)/constraints/weardec_flow.sdc" > $(RESULTS)/$(1)
flow_sdc_tree = printf 'set ::clock_tree_built 1\nsource %s\n' $(ROOT)/constraints/weardec_flow.sdc > $(RESULTS)/$(1)

floorplan: $(FLOW_DIR)/floorplan.done
$(FLOW_DIR)/floorplan.done: $(BUILD)/synth/weardec.v $(LAYOUT_DIR)/stamps/floorplan.sha
	@mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_* $(RESULTS)/2_* $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	rm -f $(FLOW_DIR)/*.done
	cp $(BUILD)/synth/weardec.v $(RESULTS)/1_2_yosys.v
	$(call flow_sdc,1_2_yosys.sdc)
	$(ORFS) 1_synth
	$(call flow_sdc,1_synth.sdc)
	$(ORFS) 2_1_floorplan
	$(call flow_sdc,2_1_floorplan.sdc)
	$(ORFS) floorplan
	$(call flow_sdc,2_floorplan.sdc)
	touch $@

place: $(FLOW_DIR)/place.done
$(FLOW_DIR)/place.done: $(FLOW_DIR)/floorplan.done $(LAYOUT_DIR)/stamps/place.sha
	rm -f $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) place
	ODB=$(RESULTS)/3_place.odb DEF=$(FLOW_DIR)/placed.def $(PNR) -exit -no_init $(ROOT)/tools/write_def.tcl \
	    > $(FLOW_DIR)/write_def.log 2>&1
	touch $@

cts: $(FLOW_DIR)/cts.done
$(FLOW_DIR)/cts.done: $(FLOW_DIR)/place.done $(LAYOUT_DIR)/stamps/cts.sha
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) cts
	$(call flow_sdc_tree,4_cts.sdc)
	touch $@

grt: $(FLOW_DIR)/grt.done
$(FLOW_DIR)/grt.done: $(FLOW_DIR)/cts.done $(LAYOUT_DIR)/stamps/route.sha
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) 5_1_grt
	$(call flow_sdc_tree,5_1_grt.sdc)
	touch $@

route: $(FLOW_DIR)/route.done
$(FLOW_DIR)/route.done: $(FLOW_DIR)/grt.done
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_4_* $(RESULTS)/5_route* $(RESULTS)/6_*
	$(ORFS) route
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_routed.odb
	touch $@

# The ECO reads the router's copy, so that it is redone from the same
# database whenever its own script changes.
STAMP_eco = $(ROOT)/flow/config.mk $(ROOT)/flow/outline/$(OUTLINE).mk $(ROOT)/tools/flow.mk $(SDC_FILES) \
            $(addprefix $(ROOT)/flow/,eco.tcl eco_clock_balance.tcl modes.tcl scan_domain.tcl)

eco: $(FLOW_DIR)/eco.done
$(FLOW_DIR)/eco.done: $(FLOW_DIR)/route.done $(LAYOUT_DIR)/stamps/eco.sha
	rm -f $(RESULTS)/6_* $(RESULTS)/5_route.odb
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null
	test -f $(RESULTS)/5_route.odb
	@grep -E "^eco.tcl|^worst slack|DRT-0199" $(FLOW_DIR)/logs/ihp-sg13g2/weardec/base/5_4_eco.log
	touch $@

final: $(FLOW_DIR)/final.done
$(FLOW_DIR)/final.done: $(FLOW_DIR)/eco.done $(LAYOUT_DIR)/stamps/final.sha
	rm -f $(RESULTS)/6_*
	$(ORFS) finish
	python3 $(ROOT)/scripts/gds_date.py $(RESULTS)/6_final.gds
	ODB=$(RESULTS)/6_final.odb DEF=$(FLOW_DIR)/final.def $(PNR) -exit -no_init $(ROOT)/tools/write_def.tcl \
	    > $(FLOW_DIR)/write_final_def.log 2>&1
	touch $@

# =============================================================================
# Hand-off views
# =============================================================================

# One timing model per corner, each in a session of its own, from the
# views' functional SDC and the corner's SPEF. The slow session also writes
# the abstract, obstructed over the whole block, and both netlists. The
# project's Makefile opens the abstract around its pins and builds the rest.
VIEWS = $(LAYOUT_DIR)/views
$(VIEWS)/weardec_%.lib: $(VIEWS)/weardec_func.sdc $(VIEWS)/weardec_%.spef
	ODB=$(RESULTS)/6_final.odb VIEWS=$(VIEWS) CORNER=$* $(PNR) -exit -no_init $(ROOT)/tools/views.tcl \
	    > $(VIEWS)/work/views_$*.log 2>&1 || (tail -20 $(VIEWS)/work/views_$*.log; exit 1)

$(VIEWS)/work/weardec_full.lef $(VIEWS)/weardec.v $(VIEWS)/weardec_pg.v: $(VIEWS)/weardec_slow.lib
	test -s $@

# Pin access of the abstract: the block in a larger top, a TopMetal2 ring
# joined to its supply pins and one wire to each signal pin, in one router
# session that fails on an open pin or a wire inside an obstruction.
PIN_ACCESS     = $(LAYOUT_DIR)/pin_access
PIN_ACCESS_LEF ?= $(VIEWS)/weardec.lef

.PHONY: pin-access
pin-access: $(PIN_ACCESS)/pin_access.def

$(PIN_ACCESS)/pin_access.def: $(PIN_ACCESS_LEF) $(addprefix $(ROOT)/scripts/,pin_access.tcl pin_access_count.tcl pin_access_netlist.py)
	@mkdir -p $(PIN_ACCESS)
	python3 $(ROOT)/scripts/pin_access_netlist.py $(PIN_ACCESS_LEF) > $(PIN_ACCESS)/pin_access_top.v
	LEF=$(PIN_ACCESS_LEF) NETLIST=$(PIN_ACCESS)/pin_access_top.v OUT=$(PIN_ACCESS) THREADS=6 \
	    $(PNR) -exit $(ROOT)/scripts/pin_access.tcl > $(PIN_ACCESS)/pin_access.log 2>&1 \
	    || (rm -f $@; tail -20 $(PIN_ACCESS)/pin_access.log; exit 1)
	@grep -E "^pin_access: (supply|signal) pins|^pin_access: (top|pin) shapes" $(PIN_ACCESS)/pin_access.log

# =============================================================================
# Size report
# =============================================================================

# Instance lists of the stage databases, from synthesis to the final layout,
# classified by scripts/size_report.py. BUILD, SIZE_DIR and the run's name
# can be given on the command line, so that any build folder can be read.
SIZE_DIR    ?= $(LAYOUT_DIR)/size
SIZE_STAGES  = 1_synth 2_floorplan 3_3_place_gp 3_4_place_resized 3_place 4_cts \
               5_1_grt 5_route_routed 5_route 6_final
SIZE_LISTS   = $(foreach stage,$(SIZE_STAGES),$(SIZE_DIR)/$(stage).tsv)
SIZE_RUN    ?= $(notdir $(realpath $(BUILD)))
SIZE_RTL    ?= $(shell git -C $(ROOT) log -1 --format=%h -- rtl)
SIZE_FLOW   ?= $(shell git -C $(ROOT) rev-parse --short HEAD)

$(SIZE_LISTS): $(SIZE_DIR)/%.tsv: $(RESULTS)/%.odb $(ROOT)/tools/instances.tcl
	@mkdir -p $(SIZE_DIR)
	ODB=$< LIST=$@.part $(PNR) -exit -no_init $(ROOT)/tools/instances.tcl > $(SIZE_DIR)/$*.log 2>&1 \
	    || (tail -5 $(SIZE_DIR)/$*.log; exit 1)
	mv $@.part $@

.PHONY: size-report
size-report: $(SIZE_LISTS)
	python3 $(ROOT)/scripts/size_report.py --liberty $(CELL_LIB) \
	    --run "$(SIZE_RUN) (RTL $(SIZE_RTL), flow at commit $(SIZE_FLOW))" $(SIZE_LISTS) \
	    > $(SIZE_DIR)/size.rst.part
	mv $(SIZE_DIR)/size.rst.part $(SIZE_DIR)/size.rst
	@cat $(SIZE_DIR)/size.rst

# =============================================================================
# Equivalence
# =============================================================================

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below.
EQ_DIR   = $(realpath $(BUILD))$(LAYOUT_SUB)/eq
CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB = $(foreach m,2P_512x32 1P_256x64 2P_256x32 2P_512x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(m)_c2_bm_bist_slow_1p08V_125C.lib)

.PHONY: equiv-place
equiv-place: $(FLOW_DIR)/place.done
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top weardec $(foreach l,$(CELL_LIB) $(SRAM_LIB),--lib $(l)) --remove-port scan_out \
	    -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || (tail -20 $(EQ_DIR)/ref.log; exit 1)
	ODB=$(RESULTS)/3_place.odb NETLIST=$(EQ_DIR)/in/placed.v $(PNR) -exit -no_init \
	    $(ROOT)/tools/eq_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
	sed -e 's|@LIBS@|$(CELL_LIB), $(subst $(space),$(comma) ,$(SRAM_LIB))|' \
	    -e 's|@THREADS@|$(THREADS)|' $(ROOT)/tools/eqcheck_place.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    tail -15 eqcheck.log; exit $$status

comma := ,
space := $(empty) $(empty)

# =============================================================================
# Project checks that simulate
# =============================================================================

SIMULATOR = poppy sim

check-reset: $(FLOW_DIR)/final.done
	CHECK_WORK=$(CHECK_DIR)/reset_xcheck/rtl SIMULATOR="$(SIMULATOR)" $(ROOT)/scripts/reset_xcheck.sh rtl $(CHECK_RTL)
	CHECK_WORK=$(CHECK_DIR)/reset_xcheck/netlist SIMULATOR="$(SIMULATOR)" $(ROOT)/scripts/reset_xcheck.sh netlist \
	    $(RESULTS)/6_final.v

check-scan: $(FLOW_DIR)/final.done
	CHECK_WORK=$(CHECK_DIR)/scan_flush SIMULATOR="$(SIMULATOR)" $(ROOT)/scripts/scan_flush.sh $(RESULTS)/6_final.v

check-mbist: $(FLOW_DIR)/final.done
	CHECK_WORK=$(CHECK_DIR)/mbist SIMULATOR="$(SIMULATOR)" $(ROOT)/scripts/mbist_netlist.sh $(RESULTS)/6_final.v

check-bad-inputs: $(FLOW_DIR)/final.done
	CHECK_WORK=$(CHECK_DIR)/bad_inputs CELL_LEF="$(CELL_LEF)" SIMULATOR="$(SIMULATOR)" \
	    $(ROOT)/tests/checks/bad_inputs.sh $(RESULTS)/6_final.v \
	    $(RESULTS)/6_final.def $(RESULTS)/6_final.spef

# =============================================================================
# Equivalence of the final layout
# =============================================================================

# eqcheck proves the final layout's netlist equal to the RTL, as equiv-place
# does for the placed layout, with the synthesis run's stages as hints.
EQ_FINAL_DIR = $(realpath $(BUILD))$(LAYOUT_SUB)/eq_final

.PHONY: equiv-final
equiv-final: $(FLOW_DIR)/final.done
	rm -rf $(EQ_FINAL_DIR) && mkdir -p $(EQ_FINAL_DIR)/in
	$(SYNTH) ref --top weardec $(foreach l,$(CELL_LIB) $(SRAM_LIB),--lib $(l)) --remove-port scan_out \
	    -o $(EQ_FINAL_DIR)/in/ref.v $(RTL_FILES) > $(EQ_FINAL_DIR)/ref.log 2>&1 \
	    || (tail -20 $(EQ_FINAL_DIR)/ref.log; exit 1)
	ODB=$(RESULTS)/6_final.odb NETLIST=$(EQ_FINAL_DIR)/in/placed.v $(PNR) -exit -no_init \
	    $(ROOT)/tools/eq_netlist.tcl > $(EQ_FINAL_DIR)/netlist.log 2>&1
	cp -r $(BUILD)/synth/stages $(EQ_FINAL_DIR)/in/stages
	sed -e 's|@LIBS@|$(CELL_LIB), $(subst $(space),$(comma) ,$(SRAM_LIB))|' \
	    -e 's|@THREADS@|$(THREADS)|' $(ROOT)/tools/eqcheck_place.yaml > $(EQ_FINAL_DIR)/job.yaml
	cd $(EQ_FINAL_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    tail -15 eqcheck.log; exit $$status
