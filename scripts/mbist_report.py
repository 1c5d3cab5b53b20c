#!/usr/bin/env python3
# =============================================================================
# mbist_report.py : memory BIST record tables from the run logs
# =============================================================================
"""Usage: mbist_report.py LOG_DIR OUT.rst --netlist NAME --commit HASH

Writes the tables of runs/mbist_final.rst from the logs that
scripts/mbist_netlist.sh leaves in LOG_DIR, in the order of its run list,
and exits 1 when a run is missing or did not pass.
"""

import argparse
import os
import re
import sys

MEMORIES = ["sb0", "sb1", "sv0", "sv1", "sv2", "sv3", "cw0", "cw1", "fb0", "fb1"]
MACRO = {"sb": "2P_512x32", "sv": "1P_256x64", "cw": "2P_256x32", "fb": "2P_512x16"}
ALGORITHMS = {"01": "March C-", "10": "checkerboard", "11": "March C-, checkerboard", "00": "none"}
EXCERPT_RUN = "go_no_go"


def fail(message):
    print(f"mbist_report: FAIL: {message}")
    sys.exit(1)


def table(rows, header):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def run_list(script):
    """Run names and memory models from the run list of mbist_netlist.sh."""
    text = open(script).read()
    block = re.search(r'^RUNS="\n(.*?)^"', text, re.M | re.S)
    if not block:
        fail(f"no run list in {script}")
    runs = []
    for line in block.group(1).splitlines():
        words = line.split()
        if len(words) >= 2:
            runs.append((words[0], words[1]))
    return runs


def parse_log(path):
    text = open(path).read()
    header = re.search(r"^MBIST algorithms (\d+) memories (\d+) go/no-go (\d), (\d+) faults$", text, re.M)
    length = re.search(r"^MBIST length (\d+) cycles, expected (\d+) \((\d+) of (\d+) operations issued, "
                       r"([\d.]+) us at ([\d.]+) ns\)$", text, re.M)
    done = re.search(r"^MBIST done after ([\d.]+) us \((\d+) status reads\)$", text, re.M)
    status = re.search(r"^MBIST status (\d+), expected (\d+)$", text, re.M)
    if not (header and length and done and status):
        fail(f"{path} lacks the header, length, done or status line")
    faults = re.findall(r"^mbist_fault: \S*u_(\w\w\d)\S* address (-?\d+) bit (\d+) stuck at (\d)$", text, re.M)
    results = {}
    for match in re.finditer(r"^MBIST (\w\w\d): address (\d+) port (\d) data (\w+) count (\d+), "
                             r"expected address (\d+) port (\d) data (\w+) count (\d+)$", text, re.M):
        results[match.group(1)] = (match.groups()[1:5], match.groups()[5:9])
    if sorted(results) != sorted(MEMORIES):
        fail(f"{path} has results for {len(results)} memories, 10 expected")
    passed = re.search(r"^MBIST PASS$", text, re.M) is not None and "MBIST error" not in text
    excerpt = [line for line in text.splitlines() if line.startswith(("MBIST", "mbist_fault"))]
    return {
        "algorithms": header.group(1), "memories": header.group(2), "go_no_go": header.group(3) == "1",
        "fault_count": int(header.group(4)), "length": int(length.group(1)), "expected": int(length.group(2)),
        "issued": int(length.group(3)), "operations": int(length.group(4)), "microseconds": float(length.group(5)),
        "period": float(length.group(6)), "status": status.group(1), "status_expected": status.group(2),
        "faults": faults, "results": results, "passed": passed, "excerpt": excerpt,
    }


def describe(result):
    address, port, data, count = result
    return f"{address}, {'B' if port == '1' else 'A'}, {data.lstrip('0') or '0'}, {count}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log_dir")
    parser.add_argument("out")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--commit", required=True)
    args = parser.parse_args()

    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "mbist_netlist.sh")
    runs = []
    for name, models in run_list(script):
        path = os.path.join(args.log_dir, f"{name}.log")
        if not os.path.isfile(path):
            fail(f"no log of run {name} in {args.log_dir}")
        runs.append((name, models, parse_log(path)))

    # Runs
    rows = []
    failures = 0
    for name, models, log in runs:
        mask = log["memories"]
        selected = [MEMORIES[i].upper() for i in range(10) if mask[9 - i] == "1"]
        memories = "all ten" if len(selected) == 10 else ", ".join(selected)
        good = log["passed"] and log["length"] == log["expected"] and log["status"] == log["status_expected"] \
            and log["fault_count"] == len(log["faults"])
        failures += not good
        rows.append((f"``{name}``", "kit" if models == "kit" else "fault model",
                     ALGORITHMS.get(log["algorithms"], log["algorithms"]), memories,
                     "go/no-go" if log["go_no_go"] else "full", str(log["fault_count"]),
                     f"{log['issued']:,} of {log['operations']:,}", f"{log['length']:,}", f"{log['expected']:,}",
                     f"{log['microseconds']:.2f}", f"0x{int(log['status'], 2):04X}", "pass" if good else "FAIL"))
    run_table = table(rows, ("Run", "Model", "Algorithms", "Memories", "Mode", "Faults",
                             "Operations issued", "Length (cycles)", "Expected", "Length (us)",
                             "BIST_STATUS", "Result"))

    # Faults
    rows = []
    for name, _, log in runs:
        for memory, address, bit, value in log["faults"]:
            rows.append((f"``{name}``", memory.upper(), MACRO[memory[:2]], "all" if address == "-1" else address,
                         bit, value))
    fault_table = table(rows, ("Run", "Memory", "Macro", "Address", "Bit", "Stuck at"))

    # Results read through the TAP, for every memory that failed or was expected to
    rows = []
    for name, _, log in runs:
        for memory in MEMORIES:
            seen, expected = log["results"][memory]
            if seen[3] == "0" and expected[3] == "0":
                continue
            rows.append((f"``{name}``", memory.upper(), describe(seen), describe(expected),
                         "yes" if seen == expected else "NO"))
    result_table = table(rows, ("Run", "Memory", "Read: address, port, data (hex), count", "Expected", "Equal"))

    excerpt = next((log["excerpt"] for name, _, log in runs if name == EXCERPT_RUN), None)
    if excerpt is None:
        fail(f"no run {EXCERPT_RUN}")
    period = runs[0][2]["period"]

    parts = [
        ("run", f"Netlist {args.netlist}, testbench and scripts at commit {args.commit}, ``clk`` at "
                f"{period:.2f} ns ({1000.0 / period:.1f} MHz), logs in ``{args.log_dir}``."),
        ("runs", run_table),
        ("faults", fault_table),
        ("results", result_table),
        ("log", "\n".join([".. code-block:: text", ""] + ["   " + line for line in excerpt])),
    ]
    sections = [".. Generated by scripts/mbist_report.py from the logs of scripts/mbist_netlist.sh. Do not edit.",
                ""]
    for name, body in parts:
        sections += [f".. begin {name}", "", body, "", f".. end {name}", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(sections))
    if failures:
        fail(f"{failures} runs did not pass")
    print(f"mbist_report: PASS, {len(runs)} runs, tables written to {args.out}")


if __name__ == "__main__":
    main()
