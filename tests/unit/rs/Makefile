# =============================================================================
# Makefile : RS decoder unit bench, lint and quick synthesis
# =============================================================================
# make BUILD=DIR [all | cases | lint | gf | sim | synth | mutants]

HERE  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT  := $(abspath $(HERE)/../../..)
BUILD ?= $(ROOT)/build/unit_rs

RTL_DIR  ?= $(ROOT)/rtl
KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELLS    := $(KIT)/sg13g2_stdcell/verilog
SRAMS    := $(KIT)/sg13g2_sram/verilog
LIBERTY  := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

RS_RTL   := $(RTL_DIR)/weardec_rs.v \
            $(wildcard $(RTL_DIR)/weardec_rs_*.v) \
            $(wildcard $(RTL_DIR)/weardec_gf64_*.v)
GATE_RTL := $(RTL_DIR)/weardec_clock_gate.v
RAM_RTL  := $(RTL_DIR)/weardec_sram_2p_256x32.v
KIT_SIM  := $(CELLS)/sg13g2_udp.v $(CELLS)/sg13g2_stdcell.v \
            $(SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
            $(SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

VERILATOR_FLAGS := --binary --timing -j 0 --timescale 1ns/1ps -DFUNCTIONAL \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD

# name, case, then run options
RUNS := capability:capability:+ready=0 \
        beyond:beyond:+ready=1+gap=20 \
        short:short:+ready=2 \
        shortened:shortened:+ready=1 \
        stream_bursts:stream:+ready=2+gap=300+seed=2 \
        stream_random:stream:+ready=1+seed=3 \
        throughput:throughput:+ready=0+period=378 \
        reset:stream:+ready=1+reset=30+seed=4

.PHONY: all cases lint gf sim synth mutants clean

all: lint gf sim synth

cases:
	python3 $(HERE)/rs_cases.py --out $(BUILD)/cases

lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps \
	    $(HERE)/lint.vlt $(RS_RTL) $(GATE_RTL) -v $(CELLS)/sg13g2_udp.v -v $(CELLS)/sg13g2_stdcell.v \
	    --top-module weardec_rs
	@echo "lint clean"

gf:
	verilator $(VERILATOR_FLAGS) $(HERE)/tb_gf64.sv $(wildcard $(RTL_DIR)/weardec_gf64_*.v) \
	    --top-module tb_gf64 -Mdir $(BUILD)/obj_gf >$(BUILD)/gf_build.log 2>&1 \
	    || { tail -20 $(BUILD)/gf_build.log; exit 1; }
	$(BUILD)/obj_gf/Vtb_gf64

$(BUILD)/obj_rs/Vtb_rs: $(HERE)/tb_rs.sv $(RS_RTL) $(GATE_RTL) $(RAM_RTL)
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) $(HERE)/tb_rs.sv $(RS_RTL) $(GATE_RTL) $(RAM_RTL) $(KIT_SIM) \
	    --top-module tb_rs -Mdir $(BUILD)/obj_rs >$(BUILD)/rs_build.log 2>&1 \
	    || { tail -20 $(BUILD)/rs_build.log; exit 1; }

sim: cases $(BUILD)/obj_rs/Vtb_rs
	@status=0; \
	for run in $(RUNS); do \
	    name=$${run%%:*}; rest=$${run#*:}; case=$${rest%%:*}; options=$$(echo $${rest#*:} | tr '+' ' '); \
	    plus=""; for option in $$options; do plus="$$plus +$$option"; done; \
	    if $(BUILD)/obj_rs/Vtb_rs +case=$(BUILD)/cases/$$case $$plus >$(BUILD)/run_$$name.log 2>&1; then \
	        echo "PASS $$name: $$(grep -h '^RESULT\|^FIGURE' $(BUILD)/run_$$name.log | tr '\n' ' ')"; \
	    else \
	        echo "FAIL $$name:"; grep -h 'ERROR\|RESULT\|FIGURE\|%Error' $(BUILD)/run_$$name.log | head -12; status=1; \
	    fi; \
	done; exit $$status

synth:
	@mkdir -p $(BUILD)/synth
	cd $(BUILD)/synth && yosys -q -l synth.log -p " \
	    read_verilog -defer $(RS_RTL) $(GATE_RTL); \
	    read_liberty -lib $(LIBERTY); \
	    hierarchy -top weardec_rs; \
	    synth -flatten -top weardec_rs; \
	    abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX; \
	    tee -o depth.txt ltp -noff; \
	    dfflibmap -liberty $(LIBERTY); \
	    abc -liberty $(LIBERTY); \
	    opt_clean; \
	    tee -o cells.txt stat -liberty $(LIBERTY)"
	@grep -i 'cells$$\|chip area\|sequential' $(BUILD)/synth/cells.txt
	@grep -i 'longest' $(BUILD)/synth/depth.txt

mutants:
	python3 $(HERE)/mutants.py --build $(BUILD)

clean:
	rm -rf $(BUILD)
