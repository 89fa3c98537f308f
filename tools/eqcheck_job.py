#!/usr/bin/env python3
# Equivalence job writer

import argparse
import pathlib
import re
import shutil
import sys

SCAN_OUTPUT = "scan_out"
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")


def without_scan_output(text):
    # Drop the scan output from the port list and keep its nets as wires
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port.replace("\\", "") != SCAN_OUTPUT]
    if len(kept) == len(ports):
        sys.exit("eqcheck_job: the netlist has no port %s" % SCAN_OUTPUT)
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    return re.sub(r"^(\s*)output(\s+(?:\[[^]]*\]\s*)?%s\s*;)" % SCAN_OUTPUT, r"\1wire\2", text, flags=re.M)


def without_physical_cells(text):
    # Drop taps and fillers, which have no function
    kept = []
    skipping = False
    removed = 0
    for line in text.splitlines(keepends=True):
        if not skipping:
            words = line.split()
            if words and PHYSICAL_CELLS.match(words[0]):
                skipping = True
                removed += 1
        if not skipping:
            kept.append(line)
        elif line.rstrip().endswith(";"):
            skipping = False
    return "".join(kept), removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("libraries", nargs="+")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.folder)
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    # Copy the netlist
    text = pathlib.Path(arguments.netlist).read_text()
    text = without_scan_output(text)
    text, removed = without_physical_cells(text)
    (inputs / "net.v").write_text(text)
    print("eqcheck_job: %s without %s and %d physical cells" % (arguments.netlist, SCAN_OUTPUT, removed))

    # Copy the synthesis hints
    if pathlib.Path(arguments.hints).is_dir():
        shutil.copytree(arguments.hints, inputs / "stages", dirs_exist_ok=True)
        hints = "hints: ['in/stages']\n"
    else:
        hints = ""
        print("eqcheck_job: no hints in %s" % arguments.hints)

    # Write the job
    # The reference gives x where the RTL reads past the end of an array, so
    # golden_x is dont_care. Both resets are named, because registers that are
    # constant from reset on have no partner in the netlist.
    libraries = ", ".join("'%s'" % library for library in arguments.libraries)
    job = (
        "input_paths:\n"
        "  - ['in/ref.v', 'in/ref.v.boxes']\n"
        "  - ['in/net.v', 'in/ref.v.boxes']\n"
        "verilog_design1_top: '%s'\n"
        "verilog_design2_top: '%s'\n"
        "liberty_files: [%s]\n"
        "mode: replace\n"
        "golden_x: dont_care\n"
        "coarse_cells: true\n"
        "clock: ['clk', 'pclk']\n"
        "control_rule: off\n"
        "constants: {scan_en: 0}\n"
        "reset: {rst_n: 0, presetn: 0}\n"
        "reset_cycles: 4\n"
        "%s"
        "threads: %d\n"
        "budget_wall_s: %d\n"
        "report_json: 'report.json'\n"
    ) % (arguments.top, arguments.top, libraries, hints, arguments.threads, arguments.wall)
    (folder / "job.yaml").write_text(job)
    print("eqcheck_job: wrote %s" % (folder / "job.yaml"))


if __name__ == "__main__":
    main()
