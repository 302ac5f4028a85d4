#!/usr/bin/env python3
"""Four-state Icarus run of the top RTL with traffic: no control output may be X or Z
once reset has acted."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

SEQ_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
SEQ_LIBERTY = "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def run(command, work, timeout):
    try:
        return subprocess.run(command, cwd=work, capture_output=True, text=True, check=True, timeout=timeout)
    except subprocess.CalledProcessError as error:
        fail(f"{command[0]} stopped ({error.returncode}): {error.stderr.strip()[-2000:]}")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--override", help="folder of RTL files that replace those of the same name")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    with open(os.path.join(root, "design.json")) as handle:
        design = json.load(handle)
    files = [os.path.join(root, path) for path in design["files"]]
    if args.override:
        replaced = {name: os.path.abspath(os.path.join(args.override, name)) for name in os.listdir(args.override)}
        unknown = set(replaced) - {os.path.basename(path) for path in files}
        if unknown:
            fail(f"override {' '.join(sorted(unknown))} replaces no RTL file")
        files = [replaced.get(os.path.basename(path), path) for path in files]
        print(f"RTL with {' '.join(sorted(replaced))} from {args.override}")

    # Icarus cannot assign to packed arrays at variable indices, which the RTL does, so
    # Yosys elaborates the RTL first and Icarus simulates what it writes
    macro = os.path.join(root, "macros", "fakeregfile_128x64.v")
    script = "\n".join([
        f"read_liberty -lib {os.path.join(flow_home, SEQ_LIBERTY)}",
        f"read_verilog -sv -lib {macro}",
        f"read_slang --top {design['top']} {' '.join(files)}",
        f"hierarchy -top {design['top']}",
        "proc",
        "opt_clean",
        "write_verilog -noattr joiner_rtl.v",
    ])
    with open(os.path.join(work, "elaborate.ys"), "w") as handle:
        handle.write(script + "\n")
    run(["yosys", "-q", "-s", "elaborate.ys"], work, args.timeout)

    bench = os.path.join(root, "tb", "joiner_xcheck_tb.sv")
    run(["iverilog", "-g2012", "-o", "xcheck.vvp", "-s", "joiner_xcheck_tb", "joiner_rtl.v", macro,
         os.path.join(flow_home, SEQ_MODEL), bench], work, args.timeout)
    result = run(["vvp", "-n", "xcheck.vvp"], work, args.timeout)
    with open(os.path.join(work, "xcheck.log"), "w") as handle:
        handle.write(result.stdout)

    lines = result.stdout.splitlines()
    unknown = [line for line in lines if line.startswith("XCHECK unknown")]
    done = [re.match(r"XCHECK done cycles (\d+) unknown (\d+)$", line) for line in lines]
    done = [match for match in done if match]
    if len(done) != 1:
        fail("the bench printed no closing line")
    cycles, count = int(done[0].group(1)), int(done[0].group(2))
    if count != len(unknown):
        fail(f"the bench counted {count} unknown cycles and printed {len(unknown)}")
    for line in unknown[:3] + (["..."] + unknown[-1:] if len(unknown) > 3 else []):
        print(line)
    print(f"x check: {cycles} cycles, control outputs unknown in {count}")
    sys.exit(1 if count else 0)


if __name__ == "__main__":
    main()
