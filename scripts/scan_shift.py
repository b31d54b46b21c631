import argparse
import os
import re
import subprocess
import sys
import traceback
from collections import defaultdict

CHAINS = 8
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_MODELS = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# Cells that pass the scan bit on unchanged: data pin in, data pin out.
PASS_THROUGH = {
    "sg13g2_buf_": ("A", "X"),
    "sg13g2_dlygate": ("A", "X"),
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def run(command, log, timeout, cwd=None):
    with open(log, "w") as out:
        try:
            done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s (log {log})")
    if done.returncode != 0:
        for line in [line for line in open(log) if "error" in line.lower()][:5]:
            print(f"  {line.rstrip()}")
        fail(f"{command[0]} stopped with {done.returncode} (log {log})")


# NETLIST
def read_netlist(path):
    text = open(path).read()
    start = text.find("module jpegdec")
    if start < 0:
        fail(f"{path} holds no module jpegdec")
    body = text[start:text.find("endmodule", start)]
    instances = []
    for statement in body.split(";")[1:]:
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("input", "output", "inout", "wire"):
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
            if not match:
                fail(f"unparsed line in {path}: {statement[:120]}")
            instances.append(("assign", match.group(1), {"A": match.group(2), "X": match.group(1)}))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"unparsed line in {path}: {statement[:120]}")
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)", match.group(3)))
        instances.append((match.group(1), match.group(2), pins))
    return instances


def pass_through(master):
    if master == "assign":
        return ("A", "X")
    for prefix, pins in PASS_THROUGH.items():
        if master.startswith(prefix):
            return pins
    return None


# CHAINS
# A chain is followed from scan_in[i] through buffers, scan flops (SCD to Q) and lockup latches
# (D to Q) to scan_out[i]. Every step must lead to exactly one next stop.
def trace_chains(instances):
    loads = defaultdict(list)
    for index, (master, name, pins) in enumerate(instances):
        for pin, net in pins.items():
            loads[net].append((index, pin))
    flops = sum(1 for master, _, _ in instances if master.startswith("sg13g2_sdf"))

    def next_stops(net):
        stops = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            match = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if match:
                stops.append(("port", int(match.group(1))))
            for index, pin in loads[net]:
                master, _, pins = instances[index]
                through = pass_through(master)
                if master.startswith("sg13g2_sdf") and pin == "SCD":
                    stops.append(("flop", index))
                elif master.startswith("sg13g2_dllrq") and pin == "D":
                    stops.append(("latch", index))
                elif through and pin == through[0]:
                    pending.append(pins[through[1]])
        return stops

    chains = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        length = 0
        latches = 0
        end = None
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                print(f"FAIL chain {chain}: breaks after {length} flops with {len(stops)} next stops")
                break
            kind, where = stops[0]
            if kind == "port":
                end = where
                break
            if kind == "flop":
                length += 1
            else:
                latches += 1
            if length + latches > flops + 1000:
                fail(f"chain {chain} loops")
            net = instances[where][2].get("Q")
            if net is None:
                fail(f"chain {chain}: {instances[where][1]} has no Q connection")
        chains.append((chain, length, latches, end))
    return chains, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed or routed database (.odb) or netlist (.v)")
    parser.add_argument("--build", default="build/checks/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    os.makedirs(options.build, exist_ok=True)
    build = os.path.abspath(options.build)

    if not os.path.exists(options.design):
        fail(f"{options.design} does not exist")

    # NETLIST FROM THE DATABASE
    netlist = options.design
    if netlist.endswith(".odb"):
        netlist = os.path.join(build, "netlist.v")
        script = os.path.join(build, "write_netlist.tcl")
        with open(script, "w") as out:
            out.write(f"read_db {os.path.abspath(options.design)}\nwrite_verilog {netlist}\n")
        run(["openroad", "-exit", "-no_init", "-threads", "1", script], os.path.join(build, "write_netlist.log"), 300)

    instances = read_netlist(netlist)

    # A net that shares its name with an instance is illegal Verilog, and Verilator stops on it.
    # Such nets are renamed in a copy of the netlist that only the simulation reads.
    names = {name for master, name, _ in instances if master != "assign"}
    nets = {net for _, _, pins in instances for net in pins.values()}
    clashes = sorted(names & nets)
    if clashes:
        print(f"NOTE {len(clashes)} nets share a name with an instance ({', '.join(clashes[:4])}), renamed for Verilator")
        text = open(netlist).read()
        for name in clashes:
            plain = re.escape(name)
            text = re.sub(r"\(\s*" + plain + r"\s*\)", f"({name}_net )", text)
            text = re.sub(r"wire\s+" + plain + r"\s*;", f"wire {name}_net ;", text)
        netlist = os.path.join(build, "netlist_renamed.v")
        with open(netlist, "w") as out:
            out.write(text)

    # CHAINS
    chains, flops = trace_chains(instances)
    lengths = []
    for chain, length, latches, end in chains:
        ok = end == chain
        print(f"{'PASS' if ok else 'FAIL'} chain {chain}: {length} flops and {latches} lockup latches "
              f"from scan_in[{chain}] to scan_out[{end if end is not None else '?'}]")
        lengths.append(length)
    traced_ok = all(end == chain for chain, _, _, end in chains)
    if not traced_ok:
        fail("scan shift: a chain could not be traced, nothing simulated")
    balanced = max(lengths) - min(lengths) <= 1
    print(f"{'PASS' if balanced else 'FAIL'} chain lengths {min(lengths)} to {max(lengths)} (differ by one at most)")
    covered = sum(lengths) == flops
    print(f"{'PASS' if covered else 'FAIL'} {sum(lengths)} of {flops} scan flops on a chain")

    # CELL MODELS
    # Functions come from the kit's Liberty. The clock gates have none there and come from our own models.
    cells = os.path.join(build, "cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {cells}"],
        os.path.join(build, "cells.log"), 300)
    modelled = set(re.findall(r"^module (\w+)", open(cells).read(), re.M))
    modelled |= {"sg13g2_lgcp_1", "sg13g2_slgcp_1", "assign"}
    macros = sorted({master for master, _, _ in instances if master.startswith("RM_IHPSG13")})
    missing = sorted({master for master, _, _ in instances} - modelled - set(macros))
    if missing:
        fail(f"no simulation model for {', '.join(missing)}")
    sram_files = [os.path.join(SRAM_MODELS, f"{macro}.v") for macro in macros]
    sram_files += [os.path.join(SRAM_MODELS, core) for core in SRAM_CORES]
    for path in sram_files:
        if not os.path.exists(path):
            fail(f"{path} does not exist")

    # BUILD AND SHIFT
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    verilator = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
        "--top-module", "scan_shift_tb", "-j", "4", "--Mdir", os.path.join(build, "obj"),
        "-o", "scan_shift", os.path.join(root, "tb", "scan_shift_tb.sv"),
        os.path.join(root, "tb", "scan_shift_cells.v"), cells, *sram_files, os.path.abspath(netlist),
    ]
    run(verilator, os.path.join(build, "verilator.log"), 1200)
    plusargs = [f"+length{chain}={length}" for chain, length, _, _ in chains] + [f"+seed={options.seed}"]
    simulation_log = os.path.join(build, "simulation.log")
    run([os.path.join(build, "obj", "scan_shift"), *plusargs], simulation_log, 300)
    results = [line.strip() for line in open(simulation_log) if re.match(r"(PASS|FAIL) ", line)]
    for line in results:
        print(line)
    shifted = sum(1 for line in results if line.startswith("PASS chain"))
    if shifted != CHAINS or not (balanced and covered):
        fail(f"scan shift: {shifted} of {CHAINS} chains shifted correctly (log {simulation_log})")
    print(f"scan shift: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops shifted at 40 ns")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        traceback.print_exc()
        fail(f"{os.path.basename(__file__)} stopped: {type(error).__name__}: {error}")
