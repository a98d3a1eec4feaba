#!/usr/bin/env python3
"""Prove a layout netlist equal to the RTL with eqcheck, against a reference from gatesyn."""

import argparse
import glob
import gzip
import json
import os
import re
import shutil
import subprocess
import sys


def liberty_files(platform, flavors):
    found = []
    for flavor in flavors:
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            found.append(sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{flavor}_SS_nldm_2*.lib.gz"))[0])
        found.append(f"{platform}/lib/NLDM/asap7sc7p5t_SEQ_{flavor}_SS_nldm_220123.lib")
    return found


def copy_liberty(source, folder):
    name = os.path.basename(source)
    if name.endswith(".gz"):
        target = os.path.join(folder, name[:-3])
        with gzip.open(source, "rb") as packed, open(target, "wb") as plain:
            shutil.copyfileobj(packed, plain)
    else:
        target = os.path.join(folder, name)
        shutil.copyfile(source, target)
    return target


def strip_netlist(source, target, removed_ports, dropped_masters):
    """Copy the netlist with the scan outputs made wires and the tap cells left out."""
    text = open(source).read()
    for port in removed_ports:
        text = re.sub(rf"(\bmodule\s+\w+\s*\([^;]*?)\b{port}\b\s*,?", r"\1", text, count=1, flags=re.S)
        text = re.sub(rf"\boutput(\s*\[[^\]]*\])?\s+{port}\s*;", rf"wire\1 {port};", text)
    text = re.sub(r",(\s*)\)\s*;", r"\1);", text, count=1)
    for master in dropped_masters:
        text = re.sub(rf"^\s*{master}\s+\S+\s*\(\s*\)\s*;\n", "", text, flags=re.M)
    with open(target, "w") as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--budget", default="1800", help="wall-clock budget in seconds")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    platform = os.environ["PLATFORM_DIR"]
    flavors = os.environ.get("FLOW_VT", "RVT").split()
    root = os.getcwd()

    # eqcheck wants a real folder, with its inputs one folder below it
    work = os.path.realpath(args.out)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    libraries = [copy_liberty(path, inputs) for path in liberty_files(platform, flavors)]
    sram = copy_liberty(f"{platform}/lib/NLDM/fakeram_256x64.lib", inputs)
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    # Reference: the RTL without its scan outputs, which the layout rewires
    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", args.top, "--remove-port", "scan_out", "-o", reference,
               "--findings", os.path.join(work, "findings.txt"), "--threads", args.threads]
    for library in libraries + [sram]:
        command += ["--lib", library]
    command += [os.path.join(root, path) for path in args.files]
    result = subprocess.run(command, cwd=work)
    if result.returncode != 0:
        sys.exit(f"equivalence: the reference was not written (exit {result.returncode})")

    # An x, an undriven net or a full or parallel case in the RTL lets any value pass there
    findings = [line.split()[0] for line in open(os.path.join(work, "findings.txt")) if line.strip()]
    golden_x = "dont_care" if set(findings) & {"x", "undriven", "full_case", "parallel_case"} else "free"

    netlist = os.path.join(inputs, "net.v")
    strip_netlist(os.path.realpath(args.netlist), netlist, ["scan_out"], ["TAPCELL_ASAP7_75t_\\w+"])

    def relative(path):
        return os.path.relpath(path, work)

    boxes = relative(reference) + ".boxes"
    job = [
        f"input_paths:",
        f"  - ['{relative(reference)}', '{boxes}']",
        f"  - ['{relative(netlist)}', '{boxes}']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{relative(path)}'" for path in libraries + [sram]) + "]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: ['clk', 'ring_clk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as out:
        out.write("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "not equivalent", 2: "no answer"}.get(result.returncode, "could not run")
    print(f"equivalence: {verdict} (exit {result.returncode})")
    sys.exit(0 if result.returncode == 0 else 1)


if __name__ == "__main__":
    main()
