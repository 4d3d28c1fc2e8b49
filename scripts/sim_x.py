#!/usr/bin/env python3
"""Four-state reset simulation of coniston_lfu in Icarus: no control output unknown after reset."""

import argparse
import os
import re
import subprocess
import sys

# no __pycache__ beside the scripts in the checkout
sys.dont_write_bytecode = True

import cell_models  # noqa: E402

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sources", nargs="+", help="synthesised netlist (or the RTL files)")
    parser.add_argument("--liberty", nargs="+", default=os.environ.get("LIBS_TT", "").split(),
                        help="Liberty files the cell models are made from (default: $LIBS_TT)")
    parser.add_argument("--sram-model",
                        default=os.path.join(flow_home, "platforms/asap7/verilog/fakeram_256x128.v"))
    parser.add_argument("--testbench", default=os.path.join(PROJECT, "tests/sim_x_tb.sv"))
    parser.add_argument("--work", default=os.path.join(os.getcwd(), "build/checks/sim_x"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for compile and run each")
    arguments = parser.parse_args()

    for path in arguments.sources + [arguments.sram_model, arguments.testbench]:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    os.makedirs(arguments.work, exist_ok=True)

    try:
        models = cell_models.build(arguments.liberty, os.path.join(os.path.dirname(os.path.abspath(arguments.work)), "models"))
    except cell_models.ModelError as error:
        fail(str(error))

    sram_model = cell_models.without_specify(arguments.sram_model, arguments.work)

    # Compile and run
    image = os.path.join(arguments.work, "sim_x.vvp")
    compile_command = ["iverilog", "-g2012", "-o", image, "-s", "sim_x_tb",
                       arguments.testbench, models, sram_model] + arguments.sources
    try:
        result = subprocess.run(compile_command, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"iverilog took over {arguments.timeout} s")
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail("iverilog could not compile the design")

    log = os.path.join(arguments.work, "sim_x.log")
    try:
        result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation took over {arguments.timeout} s")
    with open(log, "w") as stream:
        stream.write(result.stdout + result.stderr)

    # Results
    figures = dict(re.findall(r"^(sim_x_checks|sim_x_unknown_checks|sim_x_done): (\S+)", result.stdout, re.M))
    unknown = re.findall(r"^sim_x_unknown: (\S+)", result.stdout, re.M)
    if result.returncode != 0 or "sim_x_done" not in figures:
        fail(f"the simulation did not finish, see {log}")

    print(f"sim_x_checks: {figures['sim_x_checks']}")
    print(f"sim_x_unknown_checks: {figures['sim_x_unknown_checks']}")
    print(f"sim_x_unknown_outputs: {len(set(unknown))}")
    for name in sorted(set(unknown)):
        print(f"sim_x_unknown: {name}")
    if int(figures["sim_x_checks"]) == 0:
        fail("no control output was checked")
    if unknown or int(figures["sim_x_unknown_checks"]) != 0:
        fail(f"{len(set(unknown))} control outputs are X or Z after reset, see {log}")


if __name__ == "__main__":
    main()
