import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import tomllib
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM_MODELS = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
CELL_VIEW = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
MONITOR = "load_activity_top"
UNITS = {"u_entropy": "u_entropy", "u_unpack": "record_path", "u_merge": "record_path", "u_pack": "record_path",
         "u_pages": "u_pages", "u_final": "u_final", "u_host": "u_host"}
BANK_COLUMNS = ["bank", "instance", "registers", "flops", "clock", "source", "enable", "types", "load_wire",
                "value_wire", "reset_wire", "clock_wire"]

# The kit's model of the clock gate takes its inputs through specify-block delays, which Verilator
# drops, so the simulation uses this latch-and-AND equivalent of the cell's function instead.
CLOCK_GATE_CELL = """module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable_latched;
  always @(CLK or GATE or SCE) if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


# Verilator builds that run in the background, stopped when the script fails
builds = []


def fail(message):
    print(f"FAIL {message}", flush=True)
    for process in builds:
        if process.poll() is None:
            os.killpg(process.pid, signal.SIGTERM)
    sys.exit(1)


def macro_view(name):
    return os.path.join(KIT, "sg13g2_sram", "lib", f"{name}_typ_1p20V_25C.lib")


# NETLIST STAGE
# Runs inside Yosys (yosys -y), which brings pyosys.
def netlist_stage(build, source):
    from pyosys import libyosys as ys

    def name_of(text):
        return ys.IdString(text)

    def bit_key(signal):
        bit = signal.to_sigbit_vector()[0]
        return (bit.wire.name.str(), bit.offset) if bit.wire else ("const", str(bit.data))

    # The front end works on Yosys's own design, which the Tcl interpreter sees. Python holds only
    # a copy of the result, because pyosys frees Yosys's own design a second time at exit.
    design_file = json.load(open(os.path.join(source, "design.json")))
    for view in [CELL_VIEW] + [macro_view(name) for name in design_file["macros"]]:
        ys.run_pass(f"read_liberty -lib {view}")
    ys.run_pass("read_slang --keep-hierarchy --compat=vcs --ignore-assertions -D SYNTHESIS "
                f"--top {design_file['top']} {' '.join(os.path.join(source, path) for path in design_file['files'])}")
    ys.run_pass(f"hierarchy -check -top {design_file['top']}")

    # Arrays become flip-flops exactly as in synthesis, by the flow's own canonicalization script.
    canonicalize = os.path.join(build, "canonicalize.tcl")
    with open(canonicalize, "w") as script:
        script.write(f"yosys -import\nsource {os.path.join(source, 'flow', 'synth_canonicalize.tcl')}\n")
    ys.run_pass(f"tcl {canonicalize}")
    ys.run_pass("proc")

    # The full optimization merges the per-bit write enables that memory_map leaves behind, so that
    # every word of an array has one enable net, and it includes opt_dff.
    ys.run_pass("opt -full")
    ys.run_pass("flatten -scopename -noscopeinfo")
    ys.run_pass("opt_clean")

    # The Verilog writer has no expression for $bwmux.
    ys.run_pass("bwmuxmap")
    ys.run_pass("design -save canonical")
    design = ys.Design()
    ys.run_pass("design -load canonical", design)
    module = design.top_module()
    if len(module.processes) or len(module.memories):
        raise RuntimeError("processes or memories are left after canonicalization")

    # CLOCK GATES
    gates = {}
    for cell in module.cells_.values():
        if cell.type.str() == "\\sg13g2_slgcp_1":
            path = list(cell.get_hdlname_attribute())
            if len(path) < 2:
                raise RuntimeError(f"clock gate cell {cell.name.str()} has no instance path")
            gates[bit_key(cell.getPort(name_of("\\GCLK")))] = (".".join(path[:-1]), bit_key(cell.getPort(name_of("\\CLK"))))
    roots = {("\\core_clk", 0): "core_clk", ("\\hclk", 0): "hclk"}

    # FLIP-FLOPS
    enabled = {"$dffe", "$adffe", "$sdffce", "$aldffe"}
    plain = {"$dff", "$adff", "$sdff", "$aldff"}
    banks = {}
    for cell in module.cells_.values():
        kind = cell.type.str()
        if not cell.is_builtin_ff():
            continue
        if kind not in enabled | plain | {"$sdffe"}:
            raise RuntimeError(f"flip-flop {cell.name.str()} is a {kind}, which is not handled")
        if cell.getParam(name_of("\\CLK_POLARITY")).as_int() != 1:
            raise RuntimeError(f"flip-flop {cell.name.str()} loads on the falling edge")
        if cell.has_attribute(name_of("\\scopename")):
            instance = ".".join(cell.get_string_attribute(name_of("\\scopename")).split(" "))
        elif not cell.name.isPublic() and not cell.has_attribute(name_of("\\hdlname")):
            instance = "top"
        else:
            raise RuntimeError(f"flip-flop {cell.name.str()} cannot be placed in an instance")

        terms = []
        if kind in enabled or kind == "$sdffe":
            terms.append(("EN", cell.getPort(name_of("\\EN")), cell.getParam(name_of("\\EN_POLARITY")).as_int()))
        # A $sdffe resets whatever its enable, so its reset is a load of its own.
        if kind == "$sdffe":
            terms.append(("SRST", cell.getPort(name_of("\\SRST")), cell.getParam(name_of("\\SRST_POLARITY")).as_int()))
        resets = []
        if kind in ("$adff", "$adffe"):
            resets.append((cell.getPort(name_of("\\ARST")), cell.getParam(name_of("\\ARST_POLARITY")).as_int()))
        if kind in ("$aldff", "$aldffe"):
            resets.append((cell.getPort(name_of("\\ALOAD")), cell.getParam(name_of("\\ALOAD_POLARITY")).as_int()))

        clock = cell.getPort(name_of("\\CLK"))
        key = (instance, bit_key(clock), tuple((label, bit_key(signal), polarity) for label, signal, polarity in terms))
        bank = banks.setdefault(key, {"instance": instance, "clock": clock, "terms": terms, "resets": {}, "q": [], "types": set()})
        bank["types"].add(kind)
        bank["q"].append(cell.getPort(name_of("\\Q")))
        for signal, polarity in resets:
            bank["resets"][(bit_key(signal), polarity)] = (signal, polarity)

    # BANK TABLE AND KEPT WIRES
    def active_high(signal, polarity, label):
        if polarity:
            return signal
        inverted = ys.SigSpec(module.addWire(name_of(f"\\activity_{label}_inverted"), 1))
        module.addNot(name_of(f"$activity_{label}_not"), signal, inverted)
        return inverted

    def kept_wire(label, signal):
        wire = module.addWire(name_of(f"\\{label}"), signal.size())
        wire.set_bool_attribute(name_of("\\keep"), True)
        module.connect(ys.SigSpec(wire), signal)
        return label

    rows = []
    gate_wires = {}
    for bank_index, key in enumerate(sorted(banks, key=lambda item: (item[0], str(item[1]), str(item[2])))):
        bank = banks[key]
        clock_key = key[1]
        if clock_key in roots:
            clock_label = source = clock_wire = roots[clock_key]
        elif clock_key in gates:
            gate, gate_source = gates[clock_key]
            if gate_source not in roots:
                raise RuntimeError(f"clock gate {gate} is fed by {gate_source[0]}, not by a clock port")
            clock_label, source = f"gated:{gate}", roots[gate_source]
            if clock_key not in gate_wires:
                gate_wires[clock_key] = kept_wire(f"activity_clock_{len(gate_wires)}", bank["clock"])
            clock_wire = gate_wires[clock_key]
        else:
            raise RuntimeError(f"clock {clock_key[0]} of {bank['instance']} is neither a clock port nor a clock gate output")

        load_wire = "-"
        if bank["terms"]:
            active = [active_high(signal, polarity, f"load_{bank_index}_{index}")
                      for index, (_, signal, polarity) in enumerate(bank["terms"])]
            if len(active) > 1:
                either = ys.SigSpec(module.addWire(name_of(f"\\activity_load_{bank_index}_either"), 1))
                module.addOr(name_of(f"$activity_load_{bank_index}_or"), active[0], active[1], either)
                active = [either]
            load_wire = kept_wire(f"activity_load_{bank_index}", active[0])
        enable = " or ".join(f"{label}={polarity}" for label, _, polarity in bank["terms"]) or "none"

        reset_wire = "-"
        if bank["resets"]:
            asserted = ys.SigSpec()
            for index, (signal, polarity) in enumerate(bank["resets"].values()):
                asserted.append(active_high(signal, polarity, f"reset_{bank_index}_{index}"))
            if asserted.size() > 1:
                joined = ys.SigSpec(module.addWire(name_of(f"\\activity_reset_{bank_index}_any"), 1))
                module.addReduceOr(name_of(f"$activity_reset_{bank_index}_or"), asserted, joined)
                asserted = joined
            reset_wire = kept_wire(f"activity_reset_{bank_index}", asserted)

        value = ys.SigSpec()
        register_bits = {}
        for q in bank["q"]:
            value.append(q)
            for bit in q.to_sigbit_vector():
                if not bit.wire:
                    raise RuntimeError(f"a flip-flop of {bank['instance']} drives a constant")
                register_bits.setdefault(bit.wire.name.str(), (bit.wire, set()))[1].add(bit.offset)
        value_wire = kept_wire(f"activity_value_{bank_index}", value)

        # Registers are listed by their names inside the instance, and elements of an array or of a
        # generate loop are folded into one entry with a count.
        entries = []
        prefix = "" if bank["instance"] == "top" else bank["instance"] + "."
        for wire_name in sorted(register_bits):
            wire, offsets = register_bits[wire_name]
            local = wire_name[1:] if wire.name.isPublic() else "(unnamed)"
            local = local[len(prefix):] if local.startswith(prefix) else local
            if len(offsets) < wire.width:
                ordered = sorted(offsets)
                spans = []
                for offset in ordered:
                    if spans and offset == spans[-1][1] + 1:
                        spans[-1][1] = offset
                    else:
                        spans.append([offset, offset])
                start = wire.start_offset
                if len(spans) <= 2:
                    local += ",".join(f"[{high + start}:{low + start}]" if high > low else f"[{low + start}]" for low, high in spans)
                else:
                    local += f"[{len(offsets)} of {wire.width} bits]"
            entries.append(local)
        folded = {}
        for entry in entries:
            folded.setdefault(re.sub(r"\[\d+\]", "[*]", entry), []).append(entry)
        registers = " ".join(group[0] if len(group) == 1 else f"{pattern}x{len(group)}" for pattern, group in folded.items())

        rows.append([str(bank_index), bank["instance"], registers, str(value.size()), clock_label, source, enable,
                     ",".join(sorted(bank["types"])), load_wire, value_wire, reset_wire, clock_wire])

    with open(os.path.join(build, "banks.tsv"), "w") as table:
        table.write("\t".join(BANK_COLUMNS) + "\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    ys.run_pass(f"write_verilog -noattr {os.path.join(build, 'jpegdec_activity.v')}", design)


# DRIVER
def run(command, log, timeout, cpus):
    with open(log, "w") as out:
        try:
            done = subprocess.run(["taskset", "-c", cpus, *command], stdout=out, stderr=subprocess.STDOUT,
                                  timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            fail(f"{os.path.basename(command[0])} ran past {timeout} s (log {log})")
    if done.returncode != 0:
        for line in [line for line in open(log, errors="replace") if re.search("error|^FAIL", line, re.I)][:5]:
            print(f"  {line.rstrip()}")
        fail(f"{os.path.basename(command[0])} stopped with {done.returncode} (log {log})")


def verilator(sources, top, folder, log, options):
    process = subprocess.Popen(
        ["taskset", "-c", options.cpus, "verilator", "--binary", "--timing", "--timescale", options.timescale, "-O3",
         "-j", str(options.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
         "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", "--x-assign", "unique", "--x-initial", "unique",
         "--top-module", top, "--Mdir", folder, "-o", "bench", *sources],
        stdout=open(log, "w"), stderr=subprocess.STDOUT, cwd=ROOT, start_new_session=True)
    builds.append(process)
    return process


def finished(process, log, timeout):
    try:
        code = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"verilator ran past {timeout} s (log {log})")
    if code != 0:
        for line in [line for line in open(log, errors="replace") if line.startswith("%Error")][:5]:
            print(f"  {line.rstrip()}")
        fail(f"verilator stopped with {code} (log {log})")


def bench_lines(program, log, options):
    run([program, "+verilator+seed+1", *options.plusargs], log, 900, options.cpus)
    output = open(log, errors="replace").read()
    if re.search(r"^%(Error|Fatal)", output, re.M):
        fail(f"the bench stopped with an error (log {log})")
    if "BENCH FAIL" in output:
        fail(f"the bench printed BENCH FAIL (log {log})")
    bench = [line.rstrip() for line in output.splitlines()
             if line.strip() and not line.startswith(("- ", "ACTIVITY "))]
    if bench[-1:] != ["BENCH PASS"]:
        fail(f"the bench's last line is {bench[-1]!r}, not BENCH PASS (log {log})" if bench else f"the bench printed nothing (log {log})")
    return bench, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="/var/cache/jpegdec/activity")
    parser.add_argument("--cpus", default="8-11", help="cores for taskset")
    parser.add_argument("--jobs", type=int, default=4, help="Verilator threads and build jobs")
    parser.add_argument("--reuse-netlist", action="store_true",
                        help="take banks.tsv and the instrumented netlist from the build folder instead of running Yosys")
    parser.add_argument("--largest", type=int, default=40, help="banks listed by size")
    parser.add_argument("--netlist-stage", action="store_true", help=argparse.SUPPRESS)
    options = parser.parse_args()
    build = os.path.abspath(options.build)
    source = os.path.join(build, "source")
    if options.netlist_stage:
        netlist_stage(build, source)
        return
    started = time.time()
    os.makedirs(build, exist_ok=True)

    # INPUTS
    for tool in ("yosys", "verilator", "taskset", "git"):
        if not shutil.which(tool):
            fail(f"{tool} is not installed")

    # SOURCE SNAPSHOT
    # The work tree may change while this runs, so Yosys and both benches read one copy of it.
    design = json.load(open(os.path.join(ROOT, "design.json")))
    snapshot = ["design.json", "flow/synth_canonicalize.tcl"] + design["files"] + design["bench"]["files"]
    if not options.reuse_netlist:
        shutil.rmtree(source, ignore_errors=True)
        for path in snapshot:
            if not os.path.exists(os.path.join(ROOT, path)):
                fail(f"{path} does not exist")
            os.makedirs(os.path.dirname(os.path.join(source, path)), exist_ok=True)
            shutil.copy(os.path.join(ROOT, path), os.path.join(source, path))
        state = subprocess.run(["git", "-C", ROOT, "status", "--porcelain", "--", *snapshot], capture_output=True, text=True)
        commit = subprocess.run(["git", "-C", ROOT, "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
        if state.returncode or commit.returncode:
            fail("git cannot tell which sources were taken")
        changed = [line[3:] for line in state.stdout.splitlines()]
        with open(os.path.join(source, "revision.txt"), "w") as out:
            out.write(f"{commit.stdout.strip()}" + (f" with changes in {' '.join(changed)}" if changed else "") + "\n")
    for path in snapshot + ["revision.txt"]:
        if not os.path.exists(os.path.join(source, path)):
            fail(f"the snapshot has no {path}")
    revision = open(os.path.join(source, "revision.txt")).read().strip()
    design = json.load(open(os.path.join(source, "design.json")))
    bench = design["bench"]
    workload = "+" + tomllib.load(open(os.path.join(ROOT, "signoff", "jpegdec.toml"), "rb"))["power"]["workload"]
    if workload not in bench["plusargs"]:
        fail(f"the power workload {workload} is not a bench run of design.json")
    core_clock = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if not core_clock:
        fail("design.json has no core_clk")
    options.plusargs = [workload, f"+period_ns={core_clock[0]['period_ns']}"]
    options.timescale = bench["timescale"]
    models = [os.path.join(SRAM_MODELS, f"{name}.v") for name in design["macros"]]
    models += [os.path.join(SRAM_MODELS, name) for name in SRAM_CORES]
    views = [CELL_VIEW] + [macro_view(name) for name in design["macros"]]
    for path in bench["data"] + models + views:
        if not os.path.exists(os.path.join(ROOT, path)):
            fail(f"{path} does not exist")
    cell = os.path.join(build, "sg13g2_slgcp_1.v")
    with open(cell, "w") as out:
        out.write(CLOCK_GATE_CELL)

    # RTL BENCH BUILD
    rtl_log = os.path.join(build, "rtl_build.log")
    rtl_sources = [os.path.join(source, path) for path in design["files"]]
    bench_sources = [os.path.join(source, path) for path in bench["files"]]
    rtl_build = verilator(rtl_sources + models + [cell] + bench_sources, bench["top"],
                          os.path.join(build, "rtl"), rtl_log, options)

    # INSTRUMENTED NETLIST
    netlist = os.path.join(build, "jpegdec_activity.v")
    table = os.path.join(build, "banks.tsv")
    if options.reuse_netlist:
        for path in (netlist, table):
            if not os.path.exists(path):
                fail(f"{path} does not exist, so there is no netlist to reuse")
    else:
        for path in (netlist, table):
            if os.path.exists(path):
                os.remove(path)
        run(["yosys", "-q", "-l", os.path.join(build, "yosys.log"), "-y", os.path.abspath(__file__), "--",
             "--netlist-stage", "--build", build], os.path.join(build, "yosys.out"), 1800, options.cpus)
        for path in (netlist, table):
            if not os.path.exists(path):
                fail(f"Yosys did not write {path}")
    lines = open(table).read().splitlines()
    if not lines or lines[0].split("\t") != BANK_COLUMNS:
        fail(f"{table} does not begin with its column names")
    banks = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(BANK_COLUMNS) or not fields[0].isdigit() or not fields[3].isdigit():
            fail(f"{table} line {number} cannot be read: {line[:120]!r}")
        banks.append(dict(zip(BANK_COLUMNS, fields)))
    if not banks or [int(bank["bank"]) for bank in banks] != list(range(len(banks))):
        fail(f"{table} does not number its banks from 0 without gaps")

    declared = set(re.findall(r"^\s*wire\s+(?:\[\d+:0\]\s+)?(activity_\w+)\s*;", open(netlist).read(), re.M))
    wanted = {bank[column] for bank in banks for column in ("load_wire", "value_wire", "reset_wire", "clock_wire")}
    wanted -= {"-", "core_clk", "hclk"}
    missing = sorted(wanted - declared)
    if missing:
        fail(f"{len(missing)} kept wires are missing from {netlist}, the first {missing[0]}")

    # MONITOR
    # Each bank's value is compared with its value at the bank's previous edge. A change seen there
    # was loaded at that previous edge, so it is checked against the load condition of that edge.
    # Samples next to an asserted asynchronous reset are not compared.
    domains = {}
    for bank in banks:
        domains.setdefault(bank["clock_wire"], []).append(bank)
    text = [f"module {MONITOR};", "", "  jpegdec_tb bench ();", "",
            "  longint core_cycles = 0;", "  longint host_cycles = 0;",
            f"  longint loads [{len(banks)}];", f"  longint changes [{len(banks)}];", f"  longint unloaded [{len(banks)}];", ""]
    for bank in banks:
        index = bank["bank"]
        text += [f"  logic [{int(bank['flops']) - 1}:0] value_{index} = '0;", f"  logic reset_{index} = 1'b1;",
                 f"  logic load_{index} = 1'b0;"]
    text += ["", "  always @(posedge bench.dut.core_clk) core_cycles += 1;",
             "  always @(posedge bench.dut.hclk) host_cycles += 1;"]
    for clock_wire, members in domains.items():
        text += ["", f"  always @(posedge bench.dut.{clock_wire}) begin"]
        for bank in members:
            index = bank["bank"]
            load = "1'b1" if bank["load_wire"] == "-" else f"bench.dut.{bank['load_wire']}"
            reset = "1'b0" if bank["reset_wire"] == "-" else f"bench.dut.{bank['reset_wire']}"
            value = f"bench.dut.{bank['value_wire']}"
            text += [f"    if (!reset_{index} && !{reset} && {value} != value_{index}) begin",
                     f"      changes[{index}] += 1;", f"      if (!load_{index}) unloaded[{index}] += 1;", "    end",
                     f"    if ({load}) loads[{index}] += 1;",
                     f"    value_{index} = {value};", f"    reset_{index} = {reset};", f"    load_{index} = {load};"]
        text += ["  end"]
    text += ["", "  initial begin", f"    for (int i = 0; i < {len(banks)}; i++) begin",
             "      loads[i] = 0;", "      changes[i] = 0;", "      unloaded[i] = 0;", "    end", "  end", "",
             "  final begin", '    $display("ACTIVITY cycles core_clk %0d hclk %0d", core_cycles, host_cycles);',
             f"    for (int i = 0; i < {len(banks)}; i++)",
             '      $display("ACTIVITY bank %0d loads %0d changes %0d unloaded %0d", i, loads[i], changes[i], unloaded[i]);',
             "  end", "", "endmodule", ""]
    monitor = os.path.join(build, f"{MONITOR}.sv")
    with open(monitor, "w") as out:
        out.write("\n".join(text))

    # BUILDS AND RUNS
    netlist_log = os.path.join(build, "netlist_build.log")
    netlist_build = verilator([netlist] + models + [cell] + bench_sources + [monitor], MONITOR,
                              os.path.join(build, "netlist"), netlist_log, options)
    finished(rtl_build, rtl_log, 1800)
    finished(netlist_build, netlist_log, 1800)
    rtl_bench, _ = bench_lines(os.path.join(build, "rtl", "bench"), os.path.join(build, "rtl_run.log"), options)
    netlist_bench, output = bench_lines(os.path.join(build, "netlist", "bench"), os.path.join(build, "netlist_run.log"), options)
    if rtl_bench != netlist_bench:
        first = next(index for index in range(min(len(rtl_bench), len(netlist_bench)) + 1)
                     if rtl_bench[index:index + 1] != netlist_bench[index:index + 1])
        fail(f"the RTL and the instrumented netlist differ at bench line {first + 1}: "
             f"{rtl_bench[first:first + 1]} against {netlist_bench[first:first + 1]}")

    # COUNTS
    cycles = {}
    counts = {}
    for line in output.splitlines():
        if not line.startswith("ACTIVITY "):
            continue
        clocks = re.fullmatch(r"ACTIVITY cycles core_clk (\d+) hclk (\d+)", line.strip())
        bank_counts = re.fullmatch(r"ACTIVITY bank (\d+) loads (\d+) changes (\d+) unloaded (\d+)", line.strip())
        if clocks:
            cycles = {"core_clk": int(clocks[1]), "hclk": int(clocks[2])}
        elif bank_counts and int(bank_counts[1]) not in counts:
            counts[int(bank_counts[1])] = [int(value) for value in bank_counts.groups()[1:]]
        else:
            fail(f"monitor line cannot be read: {line[:120]!r}")
    if not cycles or min(cycles.values()) == 0:
        fail("the monitor printed no clock cycles")
    absent = [bank["bank"] for bank in banks if int(bank["bank"]) not in counts]
    if absent or len(counts) != len(banks):
        fail(f"counts of {len(absent)} banks are missing, the first bank {absent[0] if absent else '?'}")

    problems = []
    for bank in banks:
        loads, changes, unloaded = counts[int(bank["bank"])]
        bank.update(loads=loads, changes=changes, cycles=cycles[bank["source"]])
        if changes > loads:
            problems.append(f"bank {bank['bank']} ({bank['instance']} {bank['registers'][:60]}) changed {changes} times in {loads} loads")
        if unloaded:
            problems.append(f"bank {bank['bank']} ({bank['instance']} {bank['registers'][:60]}) changed {unloaded} times without a load")
        if bank["load_wire"] == "-" and bank["clock"] == bank["source"] and loads != bank["cycles"]:
            problems.append(f"bank {bank['bank']} has no enable but loaded {loads} of {bank['cycles']} cycles")
    for problem in problems[:20]:
        print(f"FAIL {problem}")
    if problems:
        fail(f"{len(problems)} banks fail the change check")

    # TABLE
    result = os.path.join(build, "load_activity.tsv")
    with open(result, "w") as out:
        out.write("unit\tinstance\tregisters\tflops\tclock\tload_cycles\tcycles\tload_fraction\tchange_fraction\n")
        for bank in banks:
            unit = UNITS.get(bank["instance"].split(".")[0], "top")
            bank["unit"] = unit
            out.write(f"{unit}\t{bank['instance']}\t{bank['registers']}\t{bank['flops']}\t{bank['clock']}\t{bank['loads']}\t"
                      f"{bank['cycles']}\t{bank['loads'] / bank['cycles']:.6f}\t{bank['changes'] / bank['cycles']:.6f}\n")

    # SUMMARY
    columns = ["flops", "no_enable", "below_5%", "5-25%", "25-50%", "above_50%", "gated", "on_hclk"]
    summary = {}
    for bank in banks:
        flops = int(bank["flops"])
        fraction = bank["loads"] / bank["cycles"]
        if bank["clock"].startswith("gated:"):
            group = "gated"
        elif bank["load_wire"] == "-":
            group = "no_enable"
        else:
            group = "below_5%" if fraction < 0.05 else "5-25%" if fraction < 0.25 else "25-50%" if fraction <= 0.5 else "above_50%"
        for unit in (bank["unit"], "all"):
            row = summary.setdefault(unit, dict.fromkeys(columns, 0))
            row["flops"] += flops
            row[group] += flops
            row["on_hclk"] += flops if bank["source"] == "hclk" else 0
    report = [f"sources {revision}",
              f"{len(banks)} banks, {cycles['core_clk']} core_clk and {cycles['hclk']} hclk cycles, {options.plusargs[0]}",
              "", "unit         " + "".join(f"{column:>11}" for column in columns)]
    for unit in ["u_entropy", "record_path", "u_pages", "u_final", "u_host", "top", "all"]:
        if unit in summary:
            report.append(f"{unit:<13}" + "".join(f"{summary[unit][column]:>11}" for column in columns))
    report += ["", "LARGEST BANKS", "flops  load    change  clock                     instance / registers"]
    for bank in sorted(banks, key=lambda item: -int(item["flops"]))[:options.largest]:
        clock = re.sub(r"^gated:.*\.", "gated:", bank["clock"])
        report.append(f"{bank['flops']:>5}  {bank['loads'] / bank['cycles']:.4f}  {bank['changes'] / bank['cycles']:.4f}  "
                      f"{clock:<24}  {bank['instance']} / {bank['registers'][:70]}")
    with open(os.path.join(build, "summary.txt"), "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"PASS load activity of {len(banks)} banks in {result} ({time.time() - started:.0f} s)")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        traceback.print_exc()
        fail(f"{os.path.basename(__file__)} stopped: {type(error).__name__}: {error}")
