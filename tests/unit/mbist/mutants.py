#!/usr/bin/env python3
# ============================================================================
# mutants.py : hand mutants of the TAP, BIST controller and collar
# ============================================================================
"""Applies each mutant to a copy of rtl/ and tests/, runs the unit bench on
the copy and lists the mutants that no run kills. Exits 1 when one survives
or cannot be applied."""

import concurrent.futures
import os
import shutil
import subprocess
import sys

REPO = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
BUILD = os.environ.get("BUILD", "/var/cache/weardec/unit_mbist") + "/mutants"
PARALLEL = int(os.environ.get("PARALLEL", "4"))

# name, file, original text, mutated text
MUTANTS = [
    ("collar_count_wrap","rtl/weardec_mbist_collar.v","if (read_fails && fail_count != 8'd255) begin","if (read_fails) begin"),
    ("collar_addr_stage","rtl/weardec_mbist_collar.v","fail_address <= address_3;","fail_address <= address_2;"),
    ("collar_port_b_read","rtl/weardec_mbist_collar.v","assign read_data  = port_3 ? b_dout_q : a_dout_q;","assign read_data  = a_dout_q;"),
    ("collar_first_fail","rtl/weardec_mbist_collar.v","if (read_fails && !failed) begin","if (read_fails) begin"),
    ("collar_clear","rtl/weardec_mbist_collar.v","        end else if (clear) begin\n            mismatch     <= 1'b0;\n            failed       <= 1'b0;","        end else if (clear) begin\n            mismatch     <= 1'b0;\n            failed       <= failed;"),
    ("ctrl_grant_fast","rtl/weardec_mbist.v","localparam [3:0] GRANT_CYCLES   = 4'd8;","localparam [3:0] GRANT_CYCLES   = 4'd1;"),
    ("ctrl_element5_port","rtl/weardec_mbist.v","element_port_b = 1'b1;\n            end\n            4'd6","element_port_b = 1'b0;\n            end\n            4'd6"),
    ("ctrl_no_abort_flag","rtl/weardec_mbist.v","                aborted <= 1'b1;","                aborted <= 1'b0;"),
    ("ctrl_enable_early","rtl/weardec_mbist.v","localparam [2:0] FLUSH_CYCLES   = 3'd6;","localparam [2:0] FLUSH_CYCLES   = 3'd2;"),
    ("ctrl_enable_guard","rtl/weardec_mbist.v","localparam [2:0] ENABLE_CYCLES  = 3'd3;","localparam [2:0] ENABLE_CYCLES  = 3'd1;"),
    ("ctrl_no_arm2","rtl/weardec_mbist.v","assign armed          = tap_ready & arm_1 & arm_2;","assign armed          = tap_ready;"),
    ("ctrl_no_tap_abort","rtl/weardec_mbist.v","assign abort          = stop_command | ~tap_ready;","assign abort          = stop_command;"),
    ("ctrl_gng_off","rtl/weardec_mbist.v","assign stop_issue   = abort | (go_no_go_q & any_mismatch) | (element == NO_ELEMENT);","assign stop_issue   = abort | (element == NO_ELEMENT);"),
    ("ctrl_top_512","rtl/weardec_mbist.v","memories_q[8] | memories_q[9]) ? 9'd511","memories_q[8]) ? 9'd511"),
    ("ctrl_idle_reset","rtl/weardec_mbist.v","                    end else begin\n                        idle_count <= 4'd0;","                    end else begin\n                        idle_count <= idle_count;"),
    ("ctrl_sync_clear","rtl/weardec_mbist.v","        if (!rst_n && reset_held) begin","        if (!rst_n) begin"),
    ("ctrl_fail_clear","rtl/weardec_mbist.v","                        fail          <= 1'b0;\n","                        fail          <= fail;\n"),
    ("ctrl_checker_phase","rtl/weardec_mbist.v","                CHECKER: begin\n                    op_even <= address[0];\n                    op_odd  <= ~address[0];","                CHECKER: begin\n                    op_even <= ~address[0];\n                    op_odd  <= address[0];"),
    ("tap_no_lock","rtl/weardec_tap.v","assign locked        = start_pending | busy_sync;","assign locked        = busy_sync;"),
    ("tap_no_pending","rtl/weardec_tap.v","assign locked        = start_pending | busy_sync;","assign locked        = start_pending;"),
    ("tap_tdo_posedge","rtl/weardec_tap.v","always @(negedge tck or negedge trst_n) begin","always @(posedge tck or negedge trst_n) begin"),
    ("tap_bypass_capture","rtl/weardec_tap.v","default:     data_shifted[0]  = tdi;","default:     data_shifted[1]  = tdi;"),
    ("tap_result_unlocked","rtl/weardec_tap.v","BIST_RESULT: capture_value        = locked ? 82'd0 : bist_result;","BIST_RESULT: capture_value        = bist_result;"),
    ("tap_ir_capture","rtl/weardec_tap.v","instruction_shift <= 4'b0001;","instruction_shift <= 4'b0101;"),
    ("tap_tlr_idcode","rtl/weardec_tap.v","if (state == TEST_LOGIC_RESET) begin\n                instruction <= IDCODE;","if (1'b0) begin\n                instruction <= IDCODE;"),
    ("tap_start_stop","rtl/weardec_tap.v","if (!locked && data_shift[13] && !data_shift[14]) begin","if (!locked && data_shift[13]) begin"),
    ("tap_status_bit","rtl/weardec_tap.v","BIST_STATUS: capture_value[14:0]  = status_sync;","BIST_STATUS: capture_value[14:0]  = {status_sync[14:1], 1'b0};"),
]


def run_mutant(mutant):
    name, path, original, mutated = mutant
    folder = os.path.join(BUILD, name)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(REPO, "rtl"), os.path.join(folder, "rtl"))
    shutil.copytree(os.path.join(REPO, "tests"), os.path.join(folder, "tests"))
    target = os.path.join(folder, path)
    with open(target) as handle:
        text = handle.read()
    if original not in text:
        return name, "not applied", []
    with open(target, "w") as handle:
        handle.write(text.replace(original, mutated, 1))
    environment = dict(os.environ, BUILD=os.path.join(folder, "build"), JOBS="4", FOUR_STATE_SIM="")
    result = subprocess.run([os.path.join(folder, "tests", "unit", "mbist", "run.sh")],
                            env=environment, capture_output=True, text=True)
    killers = [line for line in result.stdout.splitlines()
               if line.startswith("FAIL") and "lint" not in line]
    return name, "killed" if killers else "survived", killers


def main():
    os.makedirs(BUILD, exist_ok=True)
    bad = 0
    with concurrent.futures.ThreadPoolExecutor(PARALLEL) as pool:
        for name, verdict, killers in pool.map(run_mutant, MUTANTS):
            first = killers[0].split(",")[0] if killers else ""
            print(f"{verdict:12} {name:22} {first}")
            if verdict != "killed":
                bad += 1
    print(f"{len(MUTANTS) - bad} of {len(MUTANTS)} mutants killed")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
