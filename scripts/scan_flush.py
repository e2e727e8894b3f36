# ==============================================================================
# scan_flush.py
# Scan chains and cell models for the flush simulation
# ==============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict, deque

SCAN_FLOP = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_(R|L|SL)$")
LOCKUP = re.compile(r"^DLLx\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|DH|DL|SDF)\w*_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
TIE_LOW = re.compile(r"^TIELOx\d+_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------
# Only flat netlists as write_verilog writes them are read. Pins bound to a
# concatenation (the RAM buses) are left out of the trace.
TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\];,.:={}#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("comment", "space"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"unexpected character {match.group()!r} on line {line}")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.instances = {}
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


class Reader:
    def __init__(self, text):
        self.tokens = list(tokenize(text))
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            return None, None
        return self.tokens[self.index]

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("netlist ends early")
        kind, value = self.tokens[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} (token {self.index})")
        self.index += 1
        return value

    def skip_to(self, value):
        while self.take() != value:
            pass

    def net(self):
        # One bit of a net, or None for a constant, a concatenation or nothing
        kind, value = self.peek()
        if value == ")":
            return None
        if value == "{":
            depth = 0
            while True:
                item = self.take()
                depth += item == "{"
                depth -= item == "}"
                if depth == 0:
                    return None
        if kind == "number":
            self.take()
            return None
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            bit = self.take()
            if self.peek()[1] == ":":
                raise NetlistError(f"part select of {name} in a connection")
            self.take("]")
            name = f"{name}[{bit}]"
        return name


def read_netlist(path, top):
    with open(path) as handle:
        reader = Reader(handle.read())
    netlist = Netlist()
    modules = []
    while reader.peek()[0] is not None:
        if reader.take() != "module":
            continue
        name = reader.take()
        modules.append(name)
        if name != top:
            reader.skip_to("endmodule")
            continue
        netlist.top = name
        reader.skip_to(";")
        read_body(reader, netlist)
    if netlist.top is None:
        raise NetlistError(f"no module {top} in {path}")
    others = [name for name in modules if name != top]
    if others:
        raise NetlistError(f"netlist is not flat, it also holds {', '.join(others[:5])}")
    return netlist


def read_body(reader, netlist):
    while True:
        keyword = reader.take()
        if keyword == "endmodule":
            return
        if keyword in ("input", "output", "inout", "wire"):
            read_declaration(reader, netlist, keyword)
        elif keyword == "assign":
            left = reader.net()
            reader.take("=")
            right = reader.net()
            reader.take(";")
            if left is not None and right is not None:
                netlist.join(left, right)
        else:
            read_instance(reader, netlist, keyword)


def read_declaration(reader, netlist, keyword):
    width = None
    if reader.peek()[1] == "[":
        reader.take("[")
        high = int(reader.take())
        reader.take(":")
        low = int(reader.take())
        reader.take("]")
        width = (high, low)
    while True:
        name = reader.take()
        if keyword != "wire":
            if width is None:
                netlist.ports[name] = keyword
            else:
                step = 1 if width[0] >= width[1] else -1
                for bit in range(width[1], width[0] + step, step):
                    netlist.ports[f"{name}[{bit}]"] = keyword
        if reader.take() == ";":
            return


def read_instance(reader, netlist, master):
    if reader.peek()[1] == "#":
        raise NetlistError(f"parameterized instance of {master}")
    name = reader.take()
    reader.take("(")
    pins = {}
    while reader.peek()[1] != ")":
        reader.take(".")
        pin = reader.take()
        reader.take("(")
        pins[pin] = reader.net()
        reader.take(")")
        if reader.peek()[1] == ",":
            reader.take(",")
    reader.take(")")
    reader.take(";")
    if name in netlist.instances:
        raise NetlistError(f"instance {name} appears twice")
    netlist.instances[name] = (master, pins)


# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------
# From scan_in[k], every net is searched through buffers and inverters for the
# one scan input it feeds, an SI pin or the D pin of a lockup latch, until
# scan_out[k] is reached. Inverters on the way are counted into the parity.
def connections(netlist, kit):
    sinks = defaultdict(list)
    drivers = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        outputs = kit.output_pins(master)
        for pin, net in pins.items():
            if net is None:
                continue
            if pin in outputs:
                drivers[netlist.find(net)].append(name)
            else:
                sinks[netlist.find(net)].append((name, master, pin))
    for port, direction in netlist.ports.items():
        if direction == "input":
            drivers[netlist.find(port)].append(port)
    return sinks, drivers


def follow(netlist, sinks, net, scan_out):
    # Scan inputs reached from a net, each with its net and the inverters passed
    found = []
    queue = deque([(netlist.find(net), 0)])
    seen = set()
    while queue:
        net, inverters = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        if net == scan_out:
            found.append(("port", None, None, net, inverters))
        for name, master, pin in sinks.get(net, ()):
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, master, net, inverters))
            elif LOCKUP.match(master) and pin == "D":
                found.append(("latch", name, master, net, inverters))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = netlist.instances[name][1].get("Y")
                if output is not None:
                    queue.append((netlist.find(output), inverters + bool(INVERTER.match(master))))
    return found


def trace_chains(netlist, kit, chains):
    sinks, drivers = connections(netlist, kit)
    results = []
    on_chain = set()
    for chain in range(chains):
        scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        for port, direction in ((scan_in, "input"), (scan_out, "output")):
            if netlist.ports.get(port) != direction:
                raise NetlistError(f"no {direction} port {port}")
        target = netlist.find(scan_out)
        net, flops, latches, inverters = scan_in, 0, 0, 0
        where = scan_in
        while True:
            found = follow(netlist, sinks, net, target)
            if not found:
                raise NetlistError(f"chain {chain} is broken after {where}, "
                                   f"it reaches neither a scan input nor {scan_out}")
            if len(found) > 1:
                names = ", ".join(item[1] or scan_out for item in found[:4])
                raise NetlistError(f"chain {chain} branches after {where} into {names}")
            kind, name, master, reached, passed = found[0]
            sources = drivers.get(reached, [])
            if len(sources) != 1:
                raise NetlistError(f"chain {chain} after {where} has {len(sources)} drivers on "
                                   f"{name or scan_out}: {', '.join(sources[:4])}")
            inverters += passed
            if kind == "port":
                break
            if name in on_chain:
                raise NetlistError(f"chain {chain} reaches {name} a second time")
            on_chain.add(name)
            if kind == "flop":
                if master.startswith("SDFL"):
                    raise NetlistError(f"chain {chain} holds the falling-edge flop {name}")
                flops += 1
                output = "QN"
            else:
                latches += 1
                output = "Q"
            net = netlist.instances[name][1].get(output)
            if net is None:
                raise NetlistError(f"chain {chain} is broken at {name}, {output} is open")
            where = name
        if flops == 0:
            raise NetlistError(f"chain {chain} holds no scan flop")
        results.append({"chain": chain, "flops": flops, "latches": latches,
                        "inverting": (flops + inverters) % 2, "inverters": inverters})
    return results, on_chain


# Every scan flop's SE pin must be driven from the scan_en port through
# buffers alone, so that shift mode sets every SE and no D pin is sampled.
# Shift mode's timing leaves D pins without a hold check on that ground.
def check_scan_enable(netlist, kit, scan_flops):
    _, drivers = connections(netlist, kit)
    if netlist.ports.get("scan_en") != "input":
        raise NetlistError("no input port scan_en")
    reached = {netlist.find("scan_en")}
    for name in scan_flops:
        net = netlist.instances[name][1].get("SE")
        passed = []
        while net is not None and netlist.find(net) not in reached:
            net = netlist.find(net)
            passed.append(net)
            sources = drivers.get(net, [])
            source = sources[0] if len(sources) == 1 else None
            if source not in netlist.instances or not BUFFER.match(netlist.instances[source][0]):
                raise NetlistError(f"SE of {name} is not driven from scan_en through buffers "
                                   f"(net {net}, driven by {', '.join(sources[:4]) or 'nothing'})")
            net = netlist.instances[source][1].get("A")
        if net is None:
            raise NetlistError(f"SE of {name} is open")
        reached.update(passed)


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
# The kit has models for the RVT cells only, so each one is copied for every
# threshold flavor in use. The timing section goes, and with it the delayed
# copies of the inputs that its checks drive. Flops and latches get a 20 ps
# clock-to-output delay because the clock tree runs at zero delay, and a flop
# nine buffers down the tree was seen to take its neighbour's new value.
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive", re.M | re.S)
MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", re.M | re.S)
GATE = re.compile(r"^\s*(\w+)\s*\((\w+)\s*,")


def rewrite_model(name, ports, body, delay):
    if "// Function" not in body or "// Timing" not in body:
        raise NetlistError(f"model {name} has no function and timing sections")
    function, timing = body.split("// Timing", 1)
    port_names = {port.strip() for port in ports.split(",")}
    for line in timing.splitlines():
        gate = GATE.match(line)
        if gate and gate.group(2) in port_names:
            raise NetlistError(f"model {name} drives {gate.group(2)} in its timing section")
    sequential = re.search(r"^\s*altos_(dff|latch)", function, re.M) is not None
    lines = []
    delayed_outputs = 0
    for line in function.splitlines():
        line = re.sub(r"\bdelayed_(\w+)", r"\1", line)
        declared = re.match(r"(\s*)wire\s+(.*);", line)
        if declared:
            names = [item.strip() for item in declared.group(2).split(",")]
            names = [item for item in names if item not in port_names]
            if not names:
                continue
            line = f"{declared.group(1)}wire {', '.join(names)};"
        buffered = re.match(r"(\s*)buf \((\w+), (int_fwire_\w+)\);", line)
        if sequential and buffered and buffered.group(2) in port_names:
            line = f"{buffered.group(1)}buf #({delay}) ({buffered.group(2)}, {buffered.group(3)});"
            delayed_outputs += 1
        lines.append(line)
    if sequential and delayed_outputs == 0 and not name.startswith("ICG"):
        raise NetlistError(f"model {name} has no output buffer for its delay")
    return f"module {name} ({ports});{chr(10).join(lines)}\nendmodule\n"


class Kit:
    def __init__(self, sources, delay):
        self.primitives = {}
        self.models = {}
        self.outputs = {}
        for path in sources:
            with open(path) as handle:
                text = handle.read()
            for match in PRIMITIVE.finditer(text):
                self.primitives.setdefault(match.group(1), match.group(0))
            for match in MODULE.finditer(text):
                cell = KIT_CELL.match(match.group(1))
                if cell is None or cell.group(2) != "R":
                    continue
                name, ports, body = match.groups()
                self.models[cell.group(1)] = rewrite_model(name, ports, body, delay)
                self.outputs[cell.group(1)] = {
                    pin.strip() for line in re.findall(r"^\s*output\s+([^;]*);", body, re.M)
                    for pin in line.split(",")}
        if not self.models:
            raise NetlistError("no RVT cell models found in the kit files")

    def output_pins(self, master):
        cell = KIT_CELL.match(master)
        return self.outputs.get(cell.group(1), set()) if cell else set()

    def library(self, masters):
        text = ["`timescale 1ns/10ps", ""]
        text += [f"{primitive}\n" for primitive in self.primitives.values()]
        missing = []
        for master in sorted(masters):
            cell = KIT_CELL.match(master)
            if PHYSICAL_ONLY.match(master):
                text.append(f"module {master};\nendmodule\n")
            elif cell and cell.group(1) in self.models:
                model = self.models[cell.group(1)]
                text.append(model.replace(f"module {cell.group(1)}_ASAP7_75t_R ", f"module {master} ", 1))
            else:
                missing.append(master)
        return "\n".join(text), missing


# A scan flop may stay out of every chain only if it is listed with its
# reason and has no function: its D and SI pins are each driven by a tie-low
# cell alone, and none of its outputs reaches a pin or a port. The ECO keeps
# such registers as loads of a clock net (specification, section 11.2).
def read_off_chain(path):
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split(None, 1)
            if len(fields) < 2:
                raise NetlistError(f"{path}:{number}: {fields[0]} is listed without a reason")
            listed[fields[0]] = fields[1].strip()
    return listed


def check_off_chain(netlist, kit, listed, unstitched):
    if not listed:
        return
    sinks, drivers = connections(netlist, kit)
    off = set(unstitched)
    for name in listed:
        if name not in netlist.instances:
            raise NetlistError(f"{name} is listed off chain but is not in the netlist")
        master, pins = netlist.instances[name]
        if not SCAN_FLOP.match(master):
            raise NetlistError(f"{name} is listed off chain but is a {master}, not a scan flop")
        if name not in off:
            raise NetlistError(f"{name} is listed off chain but is on a chain")
        for pin in ("D", "SI"):
            net = pins.get(pin)
            sources = drivers.get(netlist.find(net), []) if net is not None else []
            if len(sources) != 1 or sources[0] not in netlist.instances \
                    or not TIE_LOW.match(netlist.instances[sources[0]][0]):
                raise NetlistError(f"{name} is listed off chain but its {pin} is not tied low "
                                   f"(driven by {', '.join(sources[:4]) or 'nothing'})")
        for pin in kit.output_pins(master):
            net = pins.get(pin)
            if net is None:
                continue
            net = netlist.find(net)
            if sinks.get(net) or netlist.ports.get(net) == "output":
                raise NetlistError(f"{name} is listed off chain but its {pin} drives {net}")


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan chains and cell models of a stitched netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="pcie_rx_tile")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--kit-models", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--delay", default="0.02")
    parser.add_argument("--models-out", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--off-chain", help="scan flops left out of the chains, one per line with its reason")
    args = parser.parse_args()

    try:
        for path in [args.netlist] + args.kit_models:
            if not os.path.isfile(path):
                raise NetlistError(f"{path} not found")
        kit = Kit(args.kit_models, args.delay)
        netlist = read_netlist(args.netlist, args.top)
        results, on_chain = trace_chains(netlist, kit, args.chains)

        # Flops outside the chains
        masters = defaultdict(int)
        for master, pins in netlist.instances.values():
            masters[master] += 1
        scan_flops = [name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)]
        unstitched = [name for name in scan_flops if name not in on_chain]
        listed = read_off_chain(args.off_chain) if args.off_chain else {}
        check_off_chain(netlist, kit, listed, unstitched)
        unstitched = [name for name in unstitched if name not in listed]
        if unstitched:
            raise NetlistError(f"{len(unstitched)} scan flops are on no chain, "
                               f"for example {unstitched[0]}")
        check_scan_enable(netlist, kit, scan_flops)
        others = defaultdict(int)
        for name, (master, pins) in netlist.instances.items():
            if SEQUENTIAL.match(master) and not SCAN_FLOP.match(master) and name not in on_chain:
                kind = "asynchronous set or reset" if {"RESETN", "SETN"} & set(pins) else "no reset"
                others[f"{master}, {kind}"] += 1

        # Models for every master of the netlist
        macros = {os.path.splitext(os.path.basename(path))[0] for path in args.macros}
        needed = {master for master in masters if master not in macros}
        text, missing = kit.library(needed)
        if missing:
            raise NetlistError(f"no model for {', '.join(missing[:8])}")
    except (NetlistError, OSError, ValueError) as error:
        print(f"trace: {error}")
        return 1

    print(f"netlist: {sum(masters.values())} instances, {len(scan_flops)} scan flops")
    if listed:
        print(f"off chain: {len(listed)} listed scan flops, each with D and SI tied low and its outputs open")
    for label, count in sorted(others.items()):
        print(f"not scanned: {count:6d}  {label}")
    print("chain  flops  latches  inverters  output")
    for result in results:
        print(f"{result['chain']:5d}  {result['flops']:5d}  {result['latches']:7d}  "
              f"{result['inverters']:9d}  {'inverted' if result['inverting'] else 'true'}")
    lengths = [result["flops"] for result in results]
    if max(lengths) - min(lengths) > 1:
        print(f"trace: chain lengths {min(lengths)} to {max(lengths)} differ by more than one")
        return 1

    with open(args.models_out, "w") as handle:
        handle.write(text)
    with open(args.chains_out, "w") as handle:
        for result in results:
            handle.write(f"{result['chain']} {result['flops']} {result['inverting']}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
