# ==============================================================================
# import_logic.py
# Changed register cones copied into the released database
# ==============================================================================

import argparse
import collections
import json
import re
import sys

import odb

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^INV")
LOCKUP = re.compile(r"^DLL")
PREFIX = "eco11_"


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def is_sequential(inst):
    master = inst.getMaster()
    return master.isBlock() or bool(SEQUENTIAL.match(master.getName()))


def is_logic(inst):
    master = inst.getMaster()
    return master.isCore() and not master.isBlock() and str(master.getType()) == "CORE" and \
        not SEQUENTIAL.match(master.getName())


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] + list(net.getBTerms())


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# From a net, the pins that continue the chain: a scan input, a lockup latch's
# D or the scan-out port, reached through the buffers that shift-mode hold
# repair put on the way. Returns (first pin or port on the net, the net at
# the chain's pin, its pin or port, inverters passed, every pin on the way).
def scan_next(net, depth=0):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if (master.startswith("SDF") and pin == "SI") or (LOCKUP.match(master) and pin == "D"):
            found.append((iterm, net, iterm, 0, [iterm]))
        elif depth < 8 and (PASS_THROUGH.match(master) or INVERTING.match(master)):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    for first, reach, end, inverted, path in scan_next(output.getNet(), depth + 1):
                        found.append((iterm, reach, end, inverted + (1 if INVERTING.match(master) else 0),
                                      [iterm] + path))
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            found.append((bterm, net, bterm, 0, [bterm]))
    return found


def trace_chains(block, chains):
    report = []
    for chain in range(chains):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        flops = latches = inversions = 0
        while net is not None:
            step = scan_next(net)
            if len(step) != 1:
                report.append((chain, flops, latches, inversions, f"broken after {flops} flops ({len(step)} ways)"))
                break
            first, reach, item, inverted, path = step[0]
            inversions += inverted
            if isinstance(item, odb.dbBTerm):
                report.append((chain, flops, latches, inversions, item.getName()))
                break
            inst = item.getInst()
            if LOCKUP.match(inst.getMaster().getName()):
                latches += 1
                net = inst.findITerm("Q").getNet()
            else:
                flops += 1
                inversions += 1
                net = inst.findITerm("QN").getNet()
        else:
            report.append((chain, flops, latches, inversions, "no net"))
    return report


def chain_flops(block, chain):
    port = block.findBTerm(f"scan_in[{chain}]")
    net = port.getNet()
    flops = []
    while net is not None:
        step = scan_next(net)
        if len(step) != 1 or isinstance(step[0][2], odb.dbBTerm):
            return flops
        inst = step[0][2].getInst()
        if LOCKUP.match(inst.getMaster().getName()):
            net = inst.findITerm("Q").getNet()
        else:
            flops.append(inst)
            net = inst.findITerm("QN").getNet()
    return flops


# A flop belongs to the tree of the clock net that it reaches through
# buffers, inverters and clock gates, as the stitching reads it.
def clock_root(net, roots):
    name = net.getName()
    if name in roots:
        return roots[name]
    current = net
    for _ in range(16):
        source = driver(current)
        if source is None:
            break
        inst = source.getInst()
        master = inst.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A"
        if not re.match(r"^(ICG|BUF|INV|HB)", master) or inst.findITerm(pin) is None or \
           inst.findITerm(pin).getNet() is None:
            break
        current = inst.findITerm(pin).getNet()
    roots[name] = current.getName()
    return roots[name]


def is_capture(inst):
    return re.search(r"_sync/capture\\?\[", inst.getName()) is not None


def dedicated_pin(path):
    """The pin of a path nearest its start whose cells after it serve the chain
    alone. Buffers that shift-mode hold repair shares with functional loads
    stay where they are."""
    for index in range(len(path)):
        shared = False
        for pin in path[index:-1]:
            outputs = [i.getNet() for i in pin.getInst().getITerms()
                       if i.isOutputSignal() and i.getNet() is not None]
            if any(len(loads(net)) != 1 for net in outputs):
                shared = True
                break
        if not shared:
            return path[index]
    return path[-1]


def bypass(inst):
    """Takes a flop out of its chain: its predecessor drives its successor."""
    scan_in = inst.findITerm("SI").getNet()
    steps = scan_next(inst.findITerm("QN").getNet())
    if len(steps) != 1:
        sys.exit(f"import_logic: the chain after {inst.getName()} does not continue once")
    pin = dedicated_pin(steps[0][4])
    pin.disconnect()
    pin.connect(scan_in)
    inst.findITerm("SI").disconnect()


def insert_before(inst, peer, new_net):
    """Puts a flop into the chain right before its peer, so that it shares the
    peer's clock tree and the chain's ends stay."""
    scan_in = peer.findITerm("SI")
    inst.findITerm("SI").connect(scan_in.getNet())
    output = inst.findITerm("QN").getNet()
    if output is None:
        output = new_net(f"{plain_name(inst.getName())}_scan_qn")
        inst.findITerm("QN").connect(output)
    scan_in.disconnect()
    scan_in.connect(output)


def print_chains(label, report):
    for chain, flops, latches, inversions, end in report:
        parity = "inverting" if inversions % 2 else "non-inverting"
        print(f"eco11: scan {label} chain {chain:2d} {flops:5d} flops {latches:2d} latches "
              f"{inversions:5d} inversions {parity} to {end}")


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--changes", required=True, help="list of added and removed cells")
    parser.add_argument("--nets", required=True, help="list of nets whose pins changed")
    parser.add_argument("--chains", type=int, default=16)
    arguments = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    patch = json.load(open(arguments.patch))

    registers = {}
    for inst in block.getInsts():
        if is_sequential(inst):
            registers[plain_name(inst.getName()).split("$_")[0]] = inst

    def net_pins(net):
        return sorted([(i.getInst().getName(), i.getMTerm().getName()) for i in net.getITerms()] +
                      [("port", b.getName()) for b in net.getBTerms()])

    pins_before = {net.getName(): net_pins(net) for net in block.getNets() if not net.isSpecial()}
    chains_before = trace_chains(block, arguments.chains)
    print_chains("before", chains_before)
    # The first and last flop of every chain stay where they are, so that the
    # scan ports' timing does not change at the boundary.
    firsts = set()
    lasts = set()
    chain_of = {}
    for chain in range(arguments.chains):
        flops = chain_flops(block, chain)
        firsts.add(flops[0].getName())
        lasts.add(flops[-1].getName())
        chain_of.update((f.getName(), chain) for f in flops)
    ends = firsts | lasts
    end_clocks = {block.findInst(name).findITerm("CLK").getNet().getName() for name in ends}
    leaving = {register.split("$_")[0] for register in patch["removed_registers"]}
    # Lengths that the chains will have once the removed registers have left
    expected = collections.Counter(chain_of.values())
    for register in leaving:
        inst = registers.get(register)
        if inst is not None and inst.getName() not in ends and inst.getName() in chain_of:
            expected[chain_of[inst.getName()]] -= 1

    added = []
    removed = []
    names = set()

    def unique(name, kind):
        leaf = name.rsplit("/", 1)
        candidate = db_name(f"{leaf[0]}/{PREFIX}{leaf[1]}" if len(leaf) == 2 else PREFIX + name)
        base = candidate
        index = 0
        while (block.findInst(candidate) if kind == "inst" else block.findNet(candidate)) is not None \
                or candidate in names:
            index += 1
            candidate = f"{base}_{index}"
        names.add(candidate)
        return candidate

    def create_net(name):
        net = odb.dbNet_create(block, unique(name, "net"))
        return net

    # --------------------------------------------------------------------------
    # New registers, as scan flops beside their nearest old peer
    # --------------------------------------------------------------------------
    new_flops = {}
    for name in patch["new_registers"]:
        cell = patch["cells"][name]
        match = re.match(r"^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$", cell["master"])
        if not match:
            sys.exit(f"import_logic: no scan twin for {cell['master']} of {name}")
        master = db.findMaster(f"SDF{match.group(1)}x{match.group(2)}_{match.group(3)}")
        # A new flop goes in right before an old register of its own module on
        # its clock, not before a chain's first, and of those, before one of
        # the shortest chain, so that fewer flops move between chains later.
        valid = [registers[p] for p in patch["clock_peers"][name]
                 if p in registers and p not in leaving and registers[p].getName() not in firsts
                 and registers[p].getName() in chain_of]
        if not valid:
            sys.exit(f"import_logic: no old register on the clock of {name}")
        module = plain_name(valid[0].getName()).rsplit("/", 1)[0]
        valid = [p for p in valid if plain_name(p.getName()).rsplit("/", 1)[0] == module]
        # A clock net that also clocks a chain's first or last register is
        # left alone where another peer allows: a load added to it moves that
        # register's clock, and with it the scan ports' timing in the views.
        quiet = [p for p in valid if p.findITerm("CLK").getNet().getName() not in end_clocks]
        if quiet:
            valid = quiet
        else:
            print(f"eco11: scan new register {name} shares a clock net with a chain's end")
        peer = min(valid, key=lambda p: expected[chain_of[p.getName()]])
        expected[chain_of[peer.getName()]] += 1
        inst = odb.dbInst_create(block, master, db_name(name))
        if inst is None:
            sys.exit(f"import_logic: {name} exists already")
        inst.findITerm("CLK").connect(peer.findITerm("CLK").getNet())
        inst.findITerm("SE").connect(peer.findITerm("SE").getNet())
        inst.setOrient(peer.getOrient())
        inst.setLocation(*peer.getLocation())
        inst.setPlacementStatus("PLACED")
        new_flops[name] = (inst, peer)
        registers[cell["register"]] = inst
        added.append(inst)

    # --------------------------------------------------------------------------
    # Cone boundary and new cones
    # --------------------------------------------------------------------------
    net_of = {}
    seeds = []
    reused = 0

    def pin_net(inst, pin):
        iterm = inst.findITerm(pin)
        if iterm.getNet() is None:
            iterm.connect(create_net(f"{plain_name(inst.getName())}_{pin}"))
        return iterm.getNet()

    # An input port that the release buffered is read behind its buffer, so
    # that the port's load stays as the release's views give it.
    def port_net(bterm):
        net = bterm.getNet()
        if bterm.getIoType() != "INPUT":
            return net
        sinks = [i for i in net.getITerms() if i.isInputSignal()]
        if len(sinks) == 1 and PASS_THROUGH.match(sinks[0].getInst().getMaster().getName()):
            outputs = [i.getNet() for i in sinks[0].getInst().getITerms()
                       if i.isOutputSignal() and i.getNet() is not None]
            if len(outputs) == 1:
                return outputs[0]
        if sinks:
            sys.exit(f"import_logic: input port {bterm.getName()} has loads but no single buffer")
        return net

    # A released net from which a port is reached through pass-through
    # buffers carries a port's timing: a load added there moves the port's
    # arcs in the views (run E5: a new buffer on address_byte[3]'s output,
    # the last register of chain 8, took scan_out[8] 9 ps later at SS). New
    # loads read such a net's value past its buffers instead, on the
    # nearest net that reaches no port, which is where the release's own
    # logic reads it; where there is none, on the net itself.
    port_bound_memo = {}
    taps = collections.Counter()

    def buffer_outputs(net):
        outputs = []
        for iterm in loads(net):
            if isinstance(iterm, odb.dbITerm) and PASS_THROUGH.match(iterm.getInst().getMaster().getName()):
                outputs.extend(i.getNet() for i in iterm.getInst().getITerms()
                               if i.isOutputSignal() and i.getNet() is not None)
        return outputs

    def port_bound(net):
        name = net.getName()
        if name not in port_bound_memo:
            port_bound_memo[name] = False
            port_bound_memo[name] = bool(net.getBTerms()) or any(port_bound(n) for n in buffer_outputs(net))
        return port_bound_memo[name]

    def functional_tap(net):
        if not port_bound(net):
            return net
        queue = collections.deque(buffer_outputs(net))
        seen = {net.getName()}
        while queue:
            current = queue.popleft()
            if current.getName() in seen:
                continue
            seen.add(current.getName())
            if not port_bound(current):
                taps["past"] += 1
                print(f"eco11: import reads {net.getName()} at {current.getName()}, which reaches no port")
                return current
            queue.extend(buffer_outputs(current))
        taps["port"] += 1
        print(f"eco11: import reads {net.getName()} on a port's path: no net past its buffers reaches no port")
        return net

    def resolve(net):
        nonlocal reused
        pending = [net]
        while pending:
            current = pending[-1]
            if current in net_of:
                pending.pop()
                continue
            item = patch["nets"][current]
            if "register" in item:
                inst = registers.get(item["register"])
                if inst is None:
                    sys.exit(f"import_logic: register {item['register']} is not in the database")
                net_of[current] = pin_net(inst, item["pin"])
                if inst.findITerm(item["pin"]).isOutputSignal():
                    net_of[current] = functional_tap(net_of[current])
                pending.pop()
                continue
            if "port" in item:
                bterm = block.findBTerm(item["port"])
                if bterm is None or bterm.getNet() is None:
                    sys.exit(f"import_logic: port {item['port']} has no net in the database")
                net_of[current] = port_net(bterm)
                pending.pop()
                continue
            if "const" in item:
                master = db.findMaster("TIEHIx1_ASAP7_75t_R" if item["const"] == "1" else "TIELOx1_ASAP7_75t_R")
                tie = odb.dbInst_create(block, master, unique(f"{current}_tie", "inst"))
                added.append(tie)
                output = "H" if item["const"] == "1" else "L"
                net_of[current] = create_net(current)
                tie.findITerm(output).connect(net_of[current])
                pending.pop()
                continue
            found = None
            for cell, pin in item.get("reuse", []):
                inst = block.findInst(db_name(cell))
                if inst is not None and inst.findITerm(pin) is not None and inst.findITerm(pin).getNet() is not None:
                    found = inst.findITerm(pin).getNet()
                    break
            if found is not None:
                net_of[current] = functional_tap(found)
                reused += 1
                pending.pop()
                continue
            cell = patch["cells"][item["cell"]]
            master = db.findMaster(cell["master"])
            inputs = [n for p, n in sorted(cell["pins"].items())
                      if master.findMTerm(p) is not None and master.findMTerm(p).getIoType() == "INPUT"]
            missing = [n for n in inputs if n not in net_of]
            if missing:
                pending.extend(missing)
                continue
            pending.pop()
            inst = odb.dbInst_create(block, master, unique(item["cell"], "inst"))
            added.append(inst)
            for pin, n in cell["pins"].items():
                if n in net_of:
                    inst.findITerm(pin).connect(net_of[n])
                elif n == current or master.findMTerm(pin).getIoType() == "OUTPUT":
                    net_of[n] = create_net(n)
                    inst.findITerm(pin).connect(net_of[n])
            for pin, n in cell["pins"].items():
                if master.findMTerm(pin).getIoType() == "OUTPUT" and inst.findITerm(pin).getNet() is None:
                    net_of[n] = create_net(n)
                    inst.findITerm(pin).connect(net_of[n])
        return net_of[net]

    for target in patch["targets"]:
        owner = target["owner"]
        if owner == "port":
            sys.exit("import_logic: changed output ports are not handled")
        inst = registers.get(owner)
        if inst is None:
            sys.exit(f"import_logic: endpoint {owner} is not in the database")
        iterm = inst.findITerm(target["pin"])
        if iterm.getNet() is not None:
            old_net = iterm.getNet()
            iterm.disconnect()
            seeds.append(old_net)
        iterm.connect(resolve(target["net"]))

    # --------------------------------------------------------------------------
    # Removed registers leave their chains
    # --------------------------------------------------------------------------
    kept_ends = []
    kept_loads = []
    for register in patch["removed_registers"]:
        inst = registers.get(register.split("$_")[0])
        if inst is None:
            sys.exit(f"import_logic: removed register {register} is not in the database")
        if inst.getName() in ends:
            # A chain's first or last flop stays as a scan cell without a
            # function, its data input on its scan input, so that the scan
            # ports' timing stays the release's.
            kept_ends.append(inst.getName())
            print(f"eco11: scan register {plain_name(inst.getName())} kept as a chain end without a function")
            continue
        output = inst.findITerm("QN").getNet()
        if output is not None:
            bypass(inst)
        data = inst.findITerm("D").getNet()
        if data is not None:
            seeds.append(data)
        if output is not None:
            seeds.append(output)
        # A removed register on the clock net of a chain's first or last
        # register stays in its place as that net's load, out of its chain
        # and without a function: run E5 removed 11 registers from each of
        # two such nets, whose chain ends' clock then came 3 to 4 ps early
        # and moved scan_in[11] and [13]'s arcs in the views.
        if inst.findITerm("CLK").getNet().getName() in end_clocks:
            for pin in ("D", "SI", "QN"):
                if inst.findITerm(pin).getNet() is not None:
                    inst.findITerm(pin).disconnect()
            kept_loads.append(inst.getName())
            print(f"eco11: scan register {plain_name(inst.getName())} kept as a clock load without a function")
            continue
        removed.append(inst.getName())
        odb.dbInst_destroy(inst)
    # A kept chain end's data input is tied low. On its scan input it would
    # read scan_in[12] in functional mode at the head of chain 12, an
    # asynchronous input that no crossing lists (run E3's crossings check).
    # A register kept as a clock load has its data and scan inputs tied low
    # in the same way; its output is left open.
    for name in kept_ends + kept_loads:
        inst = block.findInst(name)
        data = inst.findITerm("D").getNet()
        if data is not None:
            inst.findITerm("D").disconnect()
        tie = odb.dbInst_create(block, db.findMaster("TIELOx1_ASAP7_75t_R"),
                                unique(f"{plain_name(name).split('$_')[0]}_tie", "inst"))
        added.append(tie)
        tie_net = create_net(f"{plain_name(name).split('$_')[0]}_low")
        tie.findITerm("L").connect(tie_net)
        inst.findITerm("D").connect(tie_net)
        if name in kept_loads:
            inst.findITerm("SI").connect(tie_net)
        if data is not None:
            seeds.append(data)

    # --------------------------------------------------------------------------
    # Dead cells
    # --------------------------------------------------------------------------
    # Only the fan-in of the disconnected pins is searched, so a cell that was
    # unloaded in the release stays.
    # Cells and nets are held by name, since a destroyed object's handle is
    # not safe to touch again.
    work = []
    empty_nets = set()
    for net in seeds:
        empty_nets.add(net.getName())
        iterm = driver(net)
        if iterm is not None:
            work.append(iterm.getInst().getName())
    while work:
        inst = block.findInst(work.pop())
        if inst is None or not is_logic(inst):
            continue
        outputs = [i.getNet() for i in inst.getITerms() if i.isOutputSignal() and i.getNet() is not None]
        if any(loads(net) for net in outputs):
            continue
        inputs = [i.getNet() for i in inst.getITerms() if i.isInputSignal() and i.getNet() is not None]
        empty_nets.update(net.getName() for net in outputs + inputs)
        sources = [driver(net) for net in inputs]
        work.extend(source.getInst().getName() for source in sources if source is not None)
        removed.append(inst.getName())
        odb.dbInst_destroy(inst)
    destroyed_nets = 0
    for name in sorted(empty_nets):
        net = block.findNet(name)
        if net is not None and not net.isSpecial() and len(net.getITerms()) == 0 and len(net.getBTerms()) == 0:
            odb.dbNet_destroy(net)
            destroyed_nets += 1

    # --------------------------------------------------------------------------
    # New flops join the chain of their peer
    # --------------------------------------------------------------------------
    for name, (inst, peer) in new_flops.items():
        insert_before(inst, peer, create_net)
    lengths = [len(chain_flops(block, chain)) for chain in range(arguments.chains)]
    print("eco11: scan imported chain lengths " + " ".join(str(n) for n in lengths))

    # --------------------------------------------------------------------------
    # Chain balance
    # --------------------------------------------------------------------------
    # The chains' lengths must differ by at most one. The longest chains keep
    # one flop more; each chain short of its share takes flops straight from
    # a chain over its share, so that no flop moves only to pass another on.
    # The flop that moves is the one of the long chain nearest a flop of the
    # short chain on its own clock tree, and it goes in right before that
    # flop, so no lockup latch is needed. Neither chain's ends move.
    roots = {}
    lengths = [len(chain_flops(block, chain)) for chain in range(arguments.chains)]
    total = sum(lengths)
    base, extra = divmod(total, arguments.chains)
    ranked = sorted(range(arguments.chains), key=lambda c: (-lengths[c], c))
    targets = {c: base + (1 if rank < extra else 0) for rank, c in enumerate(ranked)}
    moved = []
    while True:
        short = [c for c in range(arguments.chains) if lengths[c] < targets[c]]
        long = [c for c in range(arguments.chains) if lengths[c] > targets[c]]
        if not short:
            break
        sink = short[0]
        peers = [f for f in chain_flops(block, sink) if f.getName() not in firsts and not is_capture(f)]
        by_tree = collections.defaultdict(list)
        for f in peers:
            by_tree[clock_root(f.findITerm("CLK").getNet(), roots)].append((location(f), f))
        # chains are bands in y: of each long chain, the flops nearest the
        # short chain's band are tried
        low = min(location(f)[1] for f in peers)
        high = max(location(f)[1] for f in peers)
        best = None
        for source in long:
            members = chain_flops(block, source)
            order = sorted(range(len(members)),
                           key=lambda i: max(low - location(members[i])[1], location(members[i])[1] - high, 0))
            for index in order[:64]:
                flop = members[index]
                if is_capture(flop) or flop.getName() in ends:
                    continue
                tree = clock_root(flop.findITerm("CLK").getNet(), roots)
                if tree not in by_tree:
                    continue
                before = members[index - 1] if index > 0 else None
                after = members[index + 1] if index + 1 < len(members) else None
                # a segment must not come to end on a synchronizer's first stage
                if before is not None and is_capture(before) and (
                        after is None or clock_root(after.findITerm("CLK").getNet(), roots) !=
                        clock_root(before.findITerm("CLK").getNet(), roots)):
                    continue
                x, y = location(flop)
                for (px, py), peer in by_tree[tree]:
                    distance = abs(px - x) + abs(py - y)
                    if best is None or distance < best[0]:
                        best = (distance, flop, peer, source)
        if best is None:
            sys.exit(f"import_logic: no flop can move to chain {sink}")
        distance, chosen, peer, source = best
        bypass(chosen)
        insert_before(chosen, peer, create_net)
        lengths[source] -= 1
        lengths[sink] += 1
        moved.append((chosen.getName(), source, sink, distance / block.getDbUnitsPerMicron()))
    for name, source, sink, distance in moved:
        print(f"eco11: scan flop {name} moved from chain {source} to chain {sink}, {distance:.1f} um from its new successor")
    print(f"eco11: scan flops moved between chains {len(moved)}")

    # --------------------------------------------------------------------------
    # Places
    # --------------------------------------------------------------------------
    # A new cell starts at the mean of the placed pins it connects to, so the
    # legalizer finds it free sites near its connections.
    flops = {inst.getName() for inst, peer in new_flops.values()}
    cells = [inst for inst in added if inst.getName() not in flops]
    names_of_cells = {inst.getName() for inst in cells}
    places = {}
    for _ in range(4):
        for inst in cells:
            points = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND") or len(net.getITerms()) > 64:
                    continue
                for other in net.getITerms():
                    owner = other.getInst()
                    name = owner.getName()
                    if name == inst.getName():
                        continue
                    if name in places:
                        points.append(places[name])
                    elif name not in names_of_cells and owner.getPlacementStatus() not in ("NONE", "UNPLACED"):
                        points.append(location(owner))
            if points:
                places[inst.getName()] = (sum(p[0] for p in points) // len(points),
                                          sum(p[1] for p in points) // len(points))
    for inst in cells:
        if inst.getName() not in places:
            sys.exit(f"import_logic: {inst.getName()} connects to no placed cell")
        width = inst.getMaster().getWidth()
        height = inst.getMaster().getHeight()
        x, y = places[inst.getName()]
        inst.setLocation(x - width // 2, y - height // 2)
        inst.setPlacementStatus("PLACED")

    chains_after = trace_chains(block, arguments.chains)
    print_chains("after", chains_after)
    broken = [row for row in chains_after if not row[4].startswith("scan_out")]
    if broken:
        sys.exit(f"import_logic: {len(broken)} chains broken after the patch")

    print(f"eco11: registers removed {len(patch['removed_registers']) - len(kept_ends) - len(kept_loads)}, "
          f"kept as chain ends {len(kept_ends)}, kept as clock loads {len(kept_loads)}, added {len(patch['new_registers'])}, "
          f"next state changed {len(patch['targets']) - len(patch['new_registers'])}")
    print(f"eco11: import reads of port nets past their buffers {taps['past']}, "
          f"on a port's path {taps['port']}")
    print(f"eco11: cells added {len(added)}, removed {len(removed)}, nets reused at the cone boundary {reused}, "
          f"nets destroyed {destroyed_nets}")
    touched = sorted(net.getName() for net in block.getNets()
                     if not net.isSpecial() and pins_before.get(net.getName()) != net_pins(net))
    undriven = [name for name in touched if loads(block.findNet(name)) and driver(block.findNet(name)) is None
                and not any(b.getIoType() == "INPUT" for b in block.findNet(name).getBTerms())]
    if undriven:
        first = block.findNet(undriven[0])
        sinks = ", ".join(f"{i.getInst().getName()}/{i.getMTerm().getName()}" for i in loads(first)
                          if isinstance(i, odb.dbITerm))
        sys.exit(f"import_logic: {len(undriven)} nets lost their driver, first {undriven[0]} (loads {sinks})")
    with open(arguments.nets, "w") as stream:
        stream.write("# Generated by eco/import_logic.py: nets whose pins changed\n")
        stream.write("".join(name + "\n" for name in touched))
    print(f"eco11: nets whose pins changed {len(touched)}")
    with open(arguments.changes, "w") as stream:
        stream.write("# Generated by eco/import_logic.py: cells added and removed by the logic patch\n")
        for inst in added:
            stream.write(f"added {inst.getName()} {inst.getMaster().getName()}\n")
        for name in removed:
            stream.write(f"removed {name}\n")
    odb.write_db(db, arguments.out)


if __name__ == "__main__":
    main()
