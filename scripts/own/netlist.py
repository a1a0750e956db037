"""Readers of flat gate-level netlists, DEF and LEF for the project's own checks."""

import os
import re

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
CELL_LEFS = [os.path.join(PLATFORM_DIR, "lef", name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x256.lef",
    "fakeram_256x128.lef",
)]

# cell families by name
REPEATER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICGx")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF)")

# fill, decap and tap cells, which carry no logic
PHYSICAL_KINDS = ("CORE SPACER", "CORE WELLTAP")

# spare cells are top-level instances, so a name with a hierarchy separator is never one
SPARE = re.compile(r"spare_[^./]*$")


class CheckError(Exception):
    """A check that can't run: a missing file or an input it can't read."""


def open_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    return open(path, errors="replace")


class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = None
        self.directions = {}

    @property
    def area(self):
        return self.width * self.height


def read_lef(paths=None):
    masters = {}
    for path in paths or CELL_LEFS:
        master = None
        pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" or (words[0] == "SITE" and master is None):
                    key = words[1] if words[0] == "MACRO" else "SITE " + words[1]
                    master = masters.setdefault(key, Master(words[1]))
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    master.directions[pin] = words[1]
                elif words[0] == "END" and words[1:] == [pin]:
                    pin = None
                elif words[0] == "END" and words[1:] == [master.name]:
                    master = None
    if not masters:
        raise CheckError("no cell found in the LEF files")
    return masters


class Design:
    """Instances, their pin connections and the top ports of one flat module."""

    def __init__(self, source):
        self.source = source
        self.ports = {}
        self.instances = {}
        self.connections = {}
        self.placed = {}
        self.die = None
        self.rows = []
        self.dbu = 1000
        self.port_nets = {}
        self._nets = None

    @property
    def nets(self):
        """Net name to its (instance, pin) list; a port shows as ('PIN', port)."""
        if self._nets is None:
            nets = {}
            for instance, pins in self.connections.items():
                for pin, net in pins.items():
                    nets.setdefault(net, []).append((instance, pin))
            for port, net in self.port_nets.items():
                nets.setdefault(net, []).append(("PIN", port))
            self._nets = nets
        return self._nets

    def driver(self, net, masters):
        """The (instance, pin) that drives a net, or ('PIN', port) for an input port."""
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                if self.ports.get(pin) == "input":
                    return instance, pin
                continue
            master = masters.get(self.instances[instance])
            if master and master.directions.get(pin) == "OUTPUT":
                return instance, pin
        return None


def drop_physical_cells(design, masters):
    """Take the fill, decap and tap cells out of a design, which simulation has no models for."""
    for instance in [name for name, master in design.instances.items()
                     if master in masters and masters[master].kind in PHYSICAL_KINDS]:
        del design.instances[instance]
        design.connections.pop(instance, None)
    design._nets = None


def spare_cells(design, masters):
    """Spare-named cells split into those whose outputs drive nothing and those that drive a load.

    An output drives nothing when it is unconnected, or when its net holds no port and no pin but
    inputs of other spares that drive nothing themselves (an island's TIELO ties its neighbours'
    inputs). A spare-named cell that drives anything else is logic like any other cell."""
    outputs = {}
    for instance, master_name in design.instances.items():
        if not SPARE.match(instance):
            continue
        master = masters.get(master_name)
        if master is None:
            raise CheckError(f"no LEF for {master_name} ({instance})")
        pins = design.connections.get(instance, {})
        unknown = [pin for pin in pins if pin not in master.directions]
        if unknown:
            raise CheckError(f"{instance}: {master_name} has no pin {unknown[0]}")
        outputs[instance] = [pins[pin] for pin, direction in master.directions.items()
                             if direction == "OUTPUT" and pins.get(pin) is not None]

    # drop every spare whose output reaches anything but an open spare, until none is left to drop
    open_set = set(outputs)
    changed = True
    while changed:
        changed = False
        for instance in sorted(open_set):
            for net in outputs[instance]:
                members = design.nets.get(net, [])
                if any(member[0] != instance and member[0] not in open_set for member in members):
                    open_set.discard(instance)
                    changed = True
                    break
    open_outputs = [instance for instance in outputs if instance in open_set]
    loaded = [instance for instance in outputs if instance not in open_set]
    return open_outputs, loaded


def leave_out_spares(design, masters):
    """Take the spare cells whose outputs drive nothing out of a design, and say how many."""
    open_outputs, loaded = spare_cells(design, masters)
    for instance in open_outputs:
        del design.instances[instance]
        design.connections.pop(instance, None)
        design.placed.pop(instance, None)
    design._nets = None
    print(f"left out {len(open_outputs):,} spare cells (spare_*, outputs open)")
    if loaded:
        print(f"counted as logic: {len(loaded):,} spare-named cells whose outputs drive a load ("
              + ", ".join(sorted(loaded)[:10]) + (", ..." if len(loaded) > 10 else "") + ")")
    return open_outputs


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_verilog(path):
    """A flat module as the synthesis or the layout writes it."""
    design = Design(path)
    aliases = {}
    with open_text(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    if len(re.findall(r"^\s*module\s", text, flags=re.M)) > 1:
        raise CheckError(f"{path} holds more than one module; a flat netlist is expected")
    for statement in re.split(r";(?=\s)|;$", text):
        statement = statement.replace("endmodule", " ").strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword == "module" or keyword in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        if keyword in ("input", "output", "inout"):
            body = words[1]
            width = re.match(r"\s*(?:wire\s+)?\[(\d+):(\d+)\]\s*(.*)", body, re.S)
            names = width.group(3) if width else body
            for name in names.replace(",", " ").split():
                name = unescape(name)
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        design.ports[f"{name}[{bit}]"] = keyword
                else:
                    design.ports[name] = keyword
            continue
        if keyword == "assign":
            left, right = words[1].split("=", 1)
            aliases[unescape(left)] = unescape(right)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise CheckError(f"{path}: can't read the statement '{statement[:80]}'")
        master, instance, body = match.group(1), unescape(match.group(2)), match.group(3)
        design.instances[instance] = master
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", body):
            net = net.strip()
            if net:
                pins[pin] = unescape(net)
        design.connections[instance] = pins
    if not design.instances:
        raise CheckError(f"{path} holds no cell instance")

    # an assign joins two names of one net; the port keeps its own name
    def resolve(name, depth=0):
        while name in aliases and depth < 100:
            name = aliases[name]
            depth += 1
        return name

    design.port_nets = {port: resolve(port) for port in design.ports}
    if aliases:
        for pins in design.connections.values():
            for pin, net in pins.items():
                pins[pin] = resolve(net)
    return design


def def_statements(lines):
    """Join the '- name ... ;' statements of a DEF section."""
    statement = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("- ") and statement:
            yield " ".join(statement)
            statement = []
        statement.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(statement)
            statement = []
    if statement:
        yield " ".join(statement)


def read_def(path):
    """Components, pins, net connections, die and rows of a DEF; routing is skipped."""
    design = Design(path)
    section = None
    lines = {"COMPONENTS": [], "PINS": [], "NETS": []}
    special_nets = set()
    in_routing = False
    with open_text(path) as def_file:
        for line in def_file:
            if section:
                if line.startswith("END " + section):
                    section = None
                elif section == "NETS":
                    # keep a net's name and connections, up to its first '+' or ';'
                    stripped = line.lstrip()
                    if stripped.startswith("- "):
                        in_routing = False
                    if in_routing:
                        continue
                    cut = min(index for index in (stripped.find(" +"), stripped.find(";"), len(stripped))
                              if index >= 0)
                    if stripped.startswith("+"):
                        cut = 0
                    if cut < len(stripped):
                        in_routing = True
                        lines["NETS"].append(stripped[:cut] + " ;")
                    else:
                        lines["NETS"].append(stripped)
                elif section in lines:
                    lines[section].append(line)
                elif section == "SPECIALNETS" and line.startswith("    - "):
                    special_nets.add(unescape(line.split()[1]))
                continue
            words = line.split()
            if not words:
                continue
            if words[0] in lines:
                section = words[0]
            elif words[0] in ("SPECIALNETS", "VIAS", "REGIONS", "GROUPS", "BLOCKAGES", "NONDEFAULTRULES"):
                section = words[0]
            elif words[0] == "UNITS":
                design.dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design.die = tuple(value / design.dbu for value in numbers[:4])
            elif words[0] == "ROW":
                x, y = int(words[3]), int(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x, step_y = int(words[11]), int(words[12])
                design.rows.append((words[1], words[2], x, y, count_x, count_y, step_x, step_y))
    if design.die is None:
        raise CheckError(f"{path} has no DIEAREA; not a DEF")

    for statement in def_statements(lines["COMPONENTS"]):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        instance = unescape(words[1])
        design.instances[instance] = words[2]
        design.connections[instance] = {}
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if placed:
            design.placed[instance] = (int(placed.group(2)) / design.dbu, int(placed.group(3)) / design.dbu,
                                       placed.group(4))
    for statement in def_statements(lines["PINS"]):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        if "+ SPECIAL" in statement:
            continue
        design.ports[unescape(words[1])] = direction.group(1).lower() if direction else "inout"
    port_nets = {}
    for statement in def_statements(lines["NETS"]):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = unescape(words[1])
        # Supply pins that an ECO joined one by one are listed among the signal nets too; the cell
        # models have no supply ports.
        if net in special_nets:
            continue
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement):
            if instance == "PIN":
                port_nets[unescape(pin)] = net
            elif instance != "*":
                design.connections.setdefault(unescape(instance), {})[pin] = net
    design.port_nets = port_nets
    if not design.instances:
        raise CheckError(f"{path} holds no component")
    return design


def read_design(path):
    if path.endswith(".def"):
        return read_def(path)
    if path.endswith((".v", ".sv")):
        return read_verilog(path)
    raise CheckError(f"{path}: neither a DEF nor a Verilog netlist")


def vt_of(master):
    """L, R or SL from an ASAP7 cell name, None for a macro."""
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
    return match.group(1) if match else None


def verdict(name, ok, figure):
    """Print the check's figure and verdict and give its exit status."""
    print(f"{'PASS' if ok else 'FAIL'} {name}: {figure}")
    return 0 if ok else 1


def run_check(name, body):
    """Run a check's body; an input it can't read fails the check with the reason."""
    try:
        return body()
    except CheckError as error:
        print(f"FAIL {name}: can't run, {error}")
        return 2


def verilog_name(name):
    return "\\" + name + " "


def bus_width(lef, master, bus, bits):
    pattern = re.compile(re.escape(bus) + r"\[(\d+)\]$")
    indices = list(bits)
    if master in lef:
        indices += [int(match.group(1)) for match in map(pattern.match, lef[master].directions) if match]
    return max(indices) + 1


def write_verilog(design, path, module, lef, reconnect=None):
    """A flat Verilog module of a design read from DEF, for simulation.

    lef gives the full width of bus pins, and reconnect maps (instance, pin) to a net name or a
    constant such as 1'b0."""
    reconnect = reconnect or {}
    buses = {}
    scalars = {}
    for port, direction in design.ports.items():
        match = re.match(r"(.+)\[(\d+)\]$", port)
        if match:
            buses.setdefault(match.group(1), [direction, set()])[1].add(int(match.group(2)))
        else:
            scalars[port] = direction
    port_nets = design.port_nets

    def port_reference(port):
        match = re.match(r"(.+)\[(\d+)\]$", port)
        return f"{verilog_name(match.group(1))}[{match.group(2)}]" if match else verilog_name(port)

    # a net that carries a port's name is that port; every other net is a wire
    net_names = {}
    for port, net in port_nets.items():
        net_names.setdefault(net, port_reference(port))
    with open(path, "w") as out:
        out.write(f"module {module} (" + ", ".join(verilog_name(name) for name in list(scalars) + list(buses))
                  + ");\n")
        for name, direction in scalars.items():
            out.write(f"  {direction} {verilog_name(name)};\n")
        for name, (direction, bits) in buses.items():
            out.write(f"  {direction} [{max(bits)}:{min(bits)}] {verilog_name(name)};\n")
        for net in design.nets:
            if net not in net_names:
                out.write(f"  wire {verilog_name(net)};\n")
        # ports that share a net with an earlier port
        for port, net in port_nets.items():
            reference = port_reference(port)
            if net_names[net] != reference:
                if design.ports[port] == "output":
                    out.write(f"  assign {reference} = {net_names[net]};\n")
                else:
                    raise CheckError(f"input port {port} shares net {net} with {net_names[net]}")
        # a macro's bus pins join into one concatenation, open bits on wires of their own
        open_bits = 0
        for instance, master in design.instances.items():
            pins = design.connections.get(instance, {})
            connections = []
            bus_bits = {}
            for pin, net in sorted(pins.items()):
                target = reconnect.get((instance, pin), None)
                if target is None:
                    target = net_names.get(net, verilog_name(net))
                bit = re.match(r"(.+)\[(\d+)\]$", pin)
                if bit:
                    bus_bits.setdefault(bit.group(1), {})[int(bit.group(2))] = target
                else:
                    connections.append(f".{pin}({target})")
            for bus, bits in sorted(bus_bits.items()):
                width = bus_width(lef, master, bus, bits)
                parts = []
                for index in range(width - 1, -1, -1):
                    if index not in bits:
                        open_bits += 1
                        out.write(f"  wire {verilog_name(f'open_bit_{open_bits}')};\n")
                        bits[index] = verilog_name(f"open_bit_{open_bits}")
                    parts.append(bits[index])
                connections.append(f".{bus}({{{', '.join(parts)}}})")
            out.write(f"  {master} {verilog_name(instance)} (" + ", ".join(connections) + ");\n")
        out.write("endmodule\n")


def scan_successors(design, masters, net, inversions=0, depth=0):
    """Scan inputs and scan output ports fed by a net, through buffers and inverters."""
    found = []
    if depth > 32:
        return found
    for instance, pin in design.nets.get(net, []):
        if instance == "PIN":
            if pin.startswith("scan_out[") and design.ports.get(pin) == "output":
                found.append((instance, pin, inversions))
            continue
        master = design.instances[instance]
        if pin == "SI" and SCAN_FLOP.match(master):
            found.append((instance, pin, inversions))
        elif pin == "A" and (REPEATER.match(master) or INVERTER.match(master)):
            output = design.connections[instance].get("Y")
            if output:
                step = 1 if INVERTER.match(master) else 0
                found += scan_successors(design, masters, output, inversions + step, depth + 1)
    return found


def scan_chain(design, masters, chain):
    """Flops of one chain in shift order, and the inversions between scan_in and scan_out."""
    start = design.port_nets.get(f"scan_in[{chain}]")
    if start is None:
        raise CheckError(f"scan_in[{chain}] is not connected")
    flops = []
    inversions = 0
    net = start
    seen = set()
    while True:
        found = scan_successors(design, masters, net)
        if len(found) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            raise CheckError(f"chain {chain} forks or stops after {where} ({len(found)} successors)")
        instance, pin, steps = found[0]
        inversions += steps
        if instance == "PIN":
            if pin != f"scan_out[{chain}]":
                raise CheckError(f"chain {chain} ends at {pin}")
            return flops, inversions
        if instance in seen:
            raise CheckError(f"chain {chain} loops at {instance}")
        seen.add(instance)
        flops.append(instance)
        inversions += 1
        net = design.connections[instance].get("QN")
        if net is None:
            raise CheckError(f"{instance} has no QN connection")
