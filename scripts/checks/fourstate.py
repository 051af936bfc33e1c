#!/usr/bin/env python3
import argparse
import glob
import json
import os
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "../.."))
    parser.add_argument("--work", required=True)
    parser.add_argument("--bad", action="store_true", help="run without a reset")
    options = parser.parse_args()
    root = os.path.abspath(options.root)
    os.makedirs(options.work, exist_ok=True)

    with open(os.path.join(root, "design.json")) as handle:
        design = json.load(handle)
    rtl = design["files"]
    bench = ["tests/fourstate/fakeram_256x64.sv", "tests/fourstate/fourstate_tb.sv"]

    # kit cells that the RTL instantiates, from the installed models
    cells = sorted(glob.glob(os.path.join(os.environ["PLATFORM_DIR"], "verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v")))
    if not cells:
        raise RuntimeError("no cell models under PLATFORM_DIR")

    image = os.path.join(options.work, "fourstate.vvp")
    compile_run = subprocess.run(["iverilog", "-g2012", "-s", "fourstate_tb", "-o", image] + rtl + bench + cells,
                                 capture_output=True, text=True, cwd=root, timeout=600)
    messages = compile_run.stderr.splitlines()
    own = [line for line in messages if line.startswith(tuple(rtl + bench))]
    limits = sorted({line.split(": ", 1)[1].split(" (")[0] for line in own if "sorry" in line})
    print(f"fourstate: Icarus {'accepted' if compile_run.returncode == 0 else 'did not accept'} the RTL, "
          f"{len(own)} messages on project files")
    for text in limits:
        print(f"fourstate: note: {text}")
    if compile_run.returncode != 0:
        for line in messages:
            if "error" in line:
                print(f"fourstate: {line}")
        return False

    arguments = ["vvp", "-n", image] + (["+no_reset"] if options.bad else [])
    simulation = subprocess.run(arguments, capture_output=True, text=True, cwd=root, timeout=600)
    for line in simulation.stdout.splitlines():
        if line.startswith("fourstate:"):
            print(line)
    return simulation.returncode == 0 and "FOURSTATE PASS" in simulation.stdout.splitlines()


if __name__ == "__main__":
    try:
        passed = main()
    except Exception as error:
        print(f"fourstate: could not run: {error}")
        passed = False
    print("FOURSTATE PASS" if passed else "FOURSTATE FAIL")
    sys.exit(0 if passed else 1)
