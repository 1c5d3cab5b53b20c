#!/usr/bin/env python3
# =============================================================================
# mutants.py : RS bench against hand-made faults in the RTL
# =============================================================================
"""Copies the RTL into BUILD/mutants/NAME, plants one fault, and runs the
unit bench on it. Every fault but the listed equivalent ones must make the
bench fail. The exit status is 1 when such a fault survives, when a fault
can't be planted or when the bench does not run."""

import argparse
import os
import shutil
import subprocess
import sys

MUTANTS = [
    ("length_rule", "weardec_rs_keyeq.v",
     "({errata_length, 1'b0} <= {1'b0, step}",
     "({errata_length, 1'b0} < {1'b0, step}"),
    ("previous_not_shifted", "weardec_rs_keyeq.v",
     "previous[k] <= previous[k - 1];",
     "previous[k] <= previous[k];"),
    ("no_erasure_locator", "weardec_rs_keyeq.v",
     "assign correction = (state == ERASE) ? erasure_locator[step[2:0]] : delta;",
     "assign correction = (state == ERASE) ? 6'd0 : delta;"),
    ("overflow_ignored", "weardec_rs_keyeq.v",
     "overflow      <= erasure_count[3] & erasure_count[0];",
     "overflow      <= 1'b0;"),
    ("root_count_ignored", "weardec_rs_chien.v",
     "                  | (root_count != length)\n",
     ""),
    ("degree_bound_loose", "weardec_rs_chien.v",
     "{1'b0, erased} + 5'd8)",
     "{1'b0, erased} + 5'd9)"),
    ("forney_numerator", "weardec_rs_chien.v",
     "root_numerator   <= numerator;",
     "root_numerator   <= evaluator_term[0];"),
    ("fifo_credit", "weardec_rs_correct.v",
     "+ outstanding) < 3'd4;",
     "+ outstanding) < 3'd5;"),
    ("first_symbol_unmasked", "weardec_rs_correct.v",
     "assign sent_mask = first ? ~(6'b111111 << firstbits) : 6'b111111;",
     "assign sent_mask = 6'b111111;"),
    ("last_on_every_symbol", "weardec_rs_correct.v",
     "last & (data_position == 6'd8)};",
     "last};"),
    ("fail_event_always", "weardec_rs_correct.v",
     "ev_rs_fail <= start & fail;",
     "ev_rs_fail <= start;"),
    ("early_release", "weardec_rs.v",
     "(access_position == 6'd8);",
     "(access_position == 6'd9);"),
    ("idle_ignores_stream", "weardec_rs.v",
     "assign idle = (done_pointer == release_pointer) & correct_drained;",
     "assign idle = (done_pointer == release_pointer);"),
    ("syndrome_power", "weardec_rs_syndrome.v",
     "6'b000100, 6'b000010, 6'b000000};",
     "6'b000100, 6'b000011, 6'b000000};"),
]

# Faults that no input can show, each with the reason. They are run as well,
# and a fault here that the bench does show is reported.
EQUIVALENT = [
    ("outside_root_ignored", "weardec_rs_chien.v",
     "                  | outside;",
     "                  ;",
     "the search covers all 63 nonzero elements and the locator has at most "
     "L roots, so a root outside leaves fewer than L inside and the root "
     "count fails the codeword"),
    ("erasure_cap_missing", "weardec_rs_syndrome.v",
     "if (data_valid && data_erased && !erasure_count[3]) begin",
     "if (data_valid && data_erased) begin",
     "a ninth flag fails the codeword whatever the locators hold"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True)
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    here = os.path.dirname(os.path.abspath(__file__))
    rtl = os.path.normpath(os.path.join(here, "..", "..", "..", "rtl"))
    survivors = []
    runs = [entry + ("",) for entry in MUTANTS] + EQUIVALENT
    for name, filename, old, new, reason in runs:
        if arguments.only and name not in arguments.only:
            continue
        folder = os.path.join(arguments.build, "mutants", name)
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(rtl, os.path.join(folder, "rtl"))
        path = os.path.join(folder, "rtl", filename)
        with open(path) as source:
            text = source.read()
        if text.count(old) != 1:
            print("ERROR %s: pattern not found once in %s" % (name, filename))
            survivors.append(name)
            continue
        with open(path, "w") as source:
            source.write(text.replace(old, new))
        log = os.path.join(folder, "sim.log")
        with open(log, "w") as output:
            status = subprocess.call(
                ["make", "-C", here, "sim", "RTL_DIR=" + os.path.join(folder, "rtl"),
                 "BUILD=" + os.path.join(folder, "build")],
                stdout=output, stderr=subprocess.STDOUT)
        with open(log) as output:
            failed = [line.split(":")[0] for line in output if line.startswith("FAIL ")]
        if status == 0 and reason:
            print("survived %-22s equivalent: %s" % (name, reason))
        elif status == 0:
            print("SURVIVED %s" % name)
            survivors.append(name)
        elif not failed:
            print("ERROR %s: bench did not run, see %s" % (name, log))
            survivors.append(name)
        else:
            print("killed   %-22s by %s%s" % (name, ", ".join(f[5:] for f in failed),
                                             ", listed as equivalent" if reason else ""))
    if survivors:
        print("%d of the faults were not shown: %s" % (len(survivors), ", ".join(survivors)))
        sys.exit(1)
    print("every fault was shown")


if __name__ == "__main__":
    main()
