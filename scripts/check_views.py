import mmap
import re
import sys
from pathlib import Path

DESIGN = "jpegdec"
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
CONDITIONS = {"slow": (1.08, 125.0), "typ": (1.2, 25.0), "fast": (1.32, -40.0)}
SHIFT_ENABLE = {"func": "0", "shift": "1"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def expand(name, bus_range):
    if not bus_range:
        return [name]
    high, low = (int(value) for value in bus_range)
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


# NETLIST
def netlist_ports(path):
    ports = {}
    header = None
    with open(path) as netlist:
        for line in netlist:
            text = line.strip()
            if header is None:
                found = re.match(r"module\s+(\S+)\s*\(", text)
                if found:
                    header = found.group(1)
                continue
            declared = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w\[\]\\.$]+)\s*;", text)
            if declared:
                direction, high, low, name = declared.groups()
                for bit in expand(name, (high, low) if high else None):
                    ports[bit] = direction
            elif re.match(r"(wire|[A-Za-z_]\w*\s+[\\\w])", text) and ports:
                break
    if header != DESIGN:
        fail(f"{path}: top module is {header}, not {DESIGN}")
    if not ports:
        fail(f"{path}: no port declarations found")
    return ports


# ABSTRACT
def lef_pins(path):
    pins = {}
    supplies = {}
    macro = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and macro is None:
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1].lower()
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "END" and words[1:2] == [pin]:
                pin = None
    if macro != DESIGN:
        fail(f"{path}: macro is {macro}, not {DESIGN}")
    for name, data in list(pins.items()):
        if data["use"] in ("POWER", "GROUND"):
            supplies[name] = data["use"]
            del pins[name]
    if supplies != {"VDD": "POWER", "VSS": "GROUND"}:
        fail(f"{path}: supply pins are {supplies}, expected VDD as POWER and VSS as GROUND")
    return {name: data["direction"] for name, data in pins.items()}


# TIMING MODEL
def liberty(path):
    pins = {}
    supplies = {}
    library = cell = None
    voltage = temperature = None
    clock_values = []
    current = None
    with open(path) as model:
        for line in model:
            text = line.strip()
            found = re.match(r"library\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
            if found:
                library = found.group(1)
                continue
            found = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"nom_(voltage|temperature)\s*:\s*([-\d.]+)", text)
            if found:
                if found.group(1) == "voltage":
                    voltage = float(found.group(2))
                else:
                    temperature = float(found.group(2))
                continue
            found = re.match(r"pg_pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
            if found and cell:
                current = None
                supplies[found.group(1)] = None
                continue
            found = re.match(r"pg_type\s*:\s*(\w+)", text)
            if found and supplies and supplies[list(supplies)[-1]] is None:
                supplies[list(supplies)[-1]] = found.group(1)
                continue
            found = re.match(r"(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
            if found and cell:
                current = found.group(2) if found.group(1) == "pin" else None
                if current is not None:
                    pins[current] = None
                continue
            found = re.match(r"direction\s*:\s*(\w+)", text)
            if found and current is not None and pins[current] is None:
                pins[current] = found.group(1)
                continue
            found = re.match(r"values\s*\(\s*\"([^\"]*)\"", text)
            if found and current == "core_clk":
                clock_values += [float(value) for value in found.group(1).split(",")]
    if supplies != {"VDD": "primary_power", "VSS": "primary_ground"}:
        fail(f"{path}: supply pins are {supplies}, expected VDD as primary_power and VSS as primary_ground")
    return library, cell, voltage, temperature, pins, max(clock_values, default=None)


# PARASITICS
def spef_ports(path):
    ports = {}
    design = None
    names = {}
    in_ports = False
    with open(path) as spef:
        for line in spef:
            text = line.strip()
            if text.startswith("*DESIGN "):
                design = text.split(None, 1)[1].strip('"')
            elif text == "*NAME_MAP" or text == "":
                in_ports = False
            elif text == "*PORTS":
                in_ports = True
            elif text.startswith("*D_NET"):
                break
            elif in_ports:
                name, direction = text.split()[:2]
                ports[names.get(name, name)] = {"I": "input", "O": "output", "B": "inout"}[direction]
            elif re.match(r"\*\d+\s", text):
                key, value = text.split(None, 1)
                names[key] = value
    with open(path, "rb") as spef:
        spef.seek(0, 2)
        spef.seek(max(0, spef.tell() - 4096))
        tail = spef.read().split()
    if design != DESIGN:
        fail(f"{path}: design is {design}, not {DESIGN}")
    if not tail or tail[-1] != b"*END":
        fail(f"{path}: does not end with a complete net (*END)")
    return ports


# CONSTRAINTS
def check_sdc(path, mode, ports):
    text = path.read_text()

    # A dollar sign inside braces is part of a name (meta$_DFF_PN0_) and is not substituted.
    for line in text.splitlines():
        outside = line
        while True:
            stripped = re.sub(r"\{[^{}]*\}", "", outside)
            if stripped == outside:
                break
            outside = stripped
        for searched, pattern, what in ((outside, r"(^|[\s;\[])source\s", "a source command"),
                                        (outside, r"\$", "a variable"),
                                        (line, r"\$(::)?env\b", "an environment variable"),
                                        (line, r"(^|[\s{\"])/[A-Za-z_]", "an absolute path")):
            if re.search(pattern, searched):
                fail(f"{path}: holds {what}: {line.strip()}")
    clocks = set(re.findall(r"create_clock\s+-name\s+\{?(\w+)\}?.*get_ports\s+\{?(\w+)\}?", text))
    if clocks != {("core_clk", "core_clk"), ("hclk", "hclk")}:
        fail(f"{path}: clocks are {sorted(clocks)}, expected core_clk and hclk on their ports")
    for group in re.findall(r"get_ports\s+\{([^}]*)\}|get_ports\s+(\S+?)\]", text):
        for name in " ".join(group).split():
            if name not in ports:
                fail(f"{path}: port {name} is not a port of the netlist")
    enable = re.findall(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?scan_en\}?\]", text)
    if enable != [SHIFT_ENABLE[mode]]:
        fail(f"{path}: scan_en is held at {enable}, expected {SHIFT_ENABLE[mode]} in {mode}")


# LAYOUT
def check_gds(path):
    with open(path, "rb") as gds, mmap.mmap(gds.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[:4] != b"\x00\x06\x00\x02":
            fail(f"{path}: does not start with a GDSII header record")
        end = len(data)
        while end > 0 and data[end - 1] == 0:
            end -= 1
        if data[end - 3:end] != b"\x00\x04\x04":
            fail(f"{path}: does not end with an ENDLIB record")
        name = DESIGN.encode()
        name += b"\x00" * (len(name) % 2)
        record = (4 + len(name)).to_bytes(2, "big") + b"\x06\x06" + name
        if data.find(record) < 0:
            fail(f"{path}: holds no structure named {DESIGN}")


def compare(what, found, ports):
    missing = sorted(set(ports) - set(found))
    extra = sorted(set(found) - set(ports))
    wrong = sorted(name for name in set(found) & set(ports) if found[name] != ports[name])
    if missing:
        fail(f"{what}: {len(missing)} ports of the netlist missing, first {missing[:5]}")
    if extra:
        fail(f"{what}: {len(extra)} pins that the netlist lacks, first {extra[:5]}")
    if wrong:
        fail(f"{what}: direction differs from the netlist on {len(wrong)} pins, first {wrong[:5]}")


def main(folder):
    views = Path(folder)
    files = [f"{DESIGN}.{suffix}" for suffix in ("gds", "lef", "v")]
    files += [f"{DESIGN}_{corner}.{suffix}" for corner in CORNERS for suffix in ("lib", "spef")]
    files += [f"{DESIGN}_{mode}.sdc" for mode in MODES]

    # PRESENCE
    for name in files:
        path = views / name
        if not path.is_file():
            fail(f"{path}: missing")
        elif path.stat().st_size == 0:
            fail(f"{path}: empty")
    if failures:
        return 1

    # PORTS
    ports = netlist_ports(views / f"{DESIGN}.v")
    compare(str(views / f"{DESIGN}.lef"), lef_pins(views / f"{DESIGN}.lef"), ports)

    clock_tree = {}
    for corner in CORNERS:
        path = views / f"{DESIGN}_{corner}.lib"
        library, cell, voltage, temperature, pins, clock_tree[corner] = liberty(path)
        if library != f"{DESIGN}_{corner}" or cell != DESIGN:
            fail(f"{path}: library {library} and cell {cell}, expected {DESIGN}_{corner} and {DESIGN}")
        if (voltage, temperature) != CONDITIONS[corner]:
            fail(f"{path}: {voltage} V and {temperature} C, expected {CONDITIONS[corner]} for {corner}")
        compare(str(path), pins, ports)
        spef = views / f"{DESIGN}_{corner}.spef"
        compare(str(spef), spef_ports(spef), ports)

    # The core clock's delay to the registers falls from slow to fast. Equal or reversed values mean a
    # view was written with another corner's timing.
    if None in clock_tree.values():
        fail(f"no core_clk timing in the Liberty views: {clock_tree}")
    elif not clock_tree["slow"] > clock_tree["typ"] > clock_tree["fast"]:
        fail(f"core_clk delay does not fall from slow to fast: {clock_tree}")

    for mode in MODES:
        check_sdc(views / f"{DESIGN}_{mode}.sdc", mode, ports)
    check_gds(views / f"{DESIGN}.gds")

    if failures:
        print(f"FAIL {folder}: {len(failures)} problems")
        return 1
    print(f"PASS {folder}: {len(files)} views present, {len(ports)} ports alike in netlist, LEF, Liberty and SPEF, "
          f"core_clk tree {clock_tree['slow']:.3f} / {clock_tree['typ']:.3f} / {clock_tree['fast']:.3f} ns, "
          f"constraints stand alone")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_views.py VIEWS_FOLDER")
    sys.exit(main(sys.argv[1]))
