import argparse
import json
import os
import re
import subprocess
import sys
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
BENCH = os.path.join(ROOT, "tb", "reset_x_tb.sv")
SEQUENCES = 3

# Payload buses, qualified by a valid, are left out of the check.
PAYLOAD = {
    "ahb_hrdata", "pg_rcmd_page", "pg_rcmd_word", "pg_rcmd_count", "pg_wcmd_page", "pg_wcmd_word",
    "pg_wcmd_count", "pg_wdata", "px_data", "px_comp",
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s (log {log})")
    if done.returncode != 0:
        for line in [line for line in open(log) if "error" in line.lower()][:5]:
            print(f"  {line.rstrip()}")
        fail(f"{command[0]} stopped with {done.returncode} (log {log})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/checks/reset_sim")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL, such as a patched copy")
    options = parser.parse_args()
    build = os.path.abspath(options.build)
    os.makedirs(build, exist_ok=True)
    design = json.load(open(os.path.join(ROOT, "design.json")))
    rtl = [os.path.join(options.rtl, os.path.basename(path)) for path in design["files"]]

    # CONTROL OUTPUTS
    # Every output of the top that is not payload must be sampled by the bench.
    top = open(os.path.join(options.rtl, f"{design['top']}.sv")).read()
    outputs = re.findall(r"output\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", top)
    if not outputs:
        fail(f"no outputs found in rtl/{design['top']}.sv")
    bench = open(BENCH).read()
    block = re.search(r"wire \[\d+:0\] control = \{(.*?)\};", bench, re.S)
    if not block:
        fail("the bench has no control vector")
    sampled = set(re.findall(r"\w+", block.group(1)))
    unsampled = sorted(set(outputs) - PAYLOAD - sampled)
    if unsampled:
        fail(f"control outputs missing from the bench: {', '.join(unsampled)}")

    # BUILD
    sram = os.path.join(KIT, "sg13g2_sram", "verilog")
    macros = [os.path.join(sram, f"{name}.v") for name in design["macros"]]
    macros += [os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
               os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    # The clock gate's model is built from the kit's primitives, which live in a file of their own.
    cells = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
    primitives = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
    sources = rtl + macros + [primitives, cells, BENCH]
    for path in sources:
        if not os.path.exists(path):
            fail(f"{path} does not exist")
    image = os.path.join(build, "reset_x_tb.vvp")
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_x_tb", "-o", image, *sources],
        os.path.join(build, "iverilog.log"), 600)

    # SIMULATE
    log = os.path.join(build, "simulation.log")
    run(["vvp", "-n", image], log, 600)
    results = [line.strip() for line in open(log) if re.match(r"(PASS|FAIL|NOTE) ", line)]
    for line in results:
        print(line)
    passed = sum(1 for line in results if line.startswith("PASS"))
    checked = len(outputs) - len(set(outputs) & PAYLOAD)
    if passed != SEQUENCES:
        fail(f"reset simulation: {passed} of {SEQUENCES} sequences clean (log {log})")
    print(f"reset simulation: {checked} control outputs known after both resets and after each alone")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        traceback.print_exc()
        fail(f"{os.path.basename(__file__)} stopped: {type(error).__name__}: {error}")
