# ==============================================================================
# check_abstract.py
# LEF abstract read back against the tile
# ==============================================================================

import argparse
import sys

import odb

SIGNAL_LAYERS = {f"M{number}" for number in range(1, 8)}
SUPPLY_LAYER = "M8"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, item, detail):
        print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
        if not passed:
            self.failures += 1


def listed(names, limit=8):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


# ------------------------------------------------------------------------------
# Reference: the tile's database, or a DEF for the test case
# ------------------------------------------------------------------------------
def reference(args):
    db = odb.dbDatabase.create()
    if args.odb:
        odb.read_db(db, args.odb)
    else:
        odb.read_lef(db, args.tech_lef)
        odb.read_def(db.getTech(), args.def_path)
    return db.getChip().getBlock()


def reference_pins(block):
    scale = block.getDbUnitsPerMicron()
    pins = {}
    for term in block.getBTerms():
        boxes = set()
        for pin in term.getBPins():
            for box in pin.getBoxes():
                boxes.add((box.getTechLayer().getName(),
                           round(box.xMin() / scale, 3), round(box.yMin() / scale, 3),
                           round(box.xMax() / scale, 3), round(box.yMax() / scale, 3)))
        pins[term.getName()] = (term.getSigType(), term.getIoType(), boxes)
    return pins


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
def abstract(args, name):
    db = odb.dbDatabase.create()
    odb.read_lef(db, args.tech_lef)
    odb.read_lef(db, args.lef)
    for lib in db.getLibs():
        master = lib.findMaster(name)
        if master:
            return master
    return None


def abstract_pins(master):
    scale = master.getDb().getTech().getDbUnitsPerMicron()
    pins = {}
    for term in master.getMTerms():
        boxes = set()
        for pin in term.getMPins():
            for box in pin.getGeometry():
                boxes.add((box.getTechLayer().getName(),
                           round(box.xMin() / scale, 3), round(box.yMin() / scale, 3),
                           round(box.xMax() / scale, 3), round(box.yMax() / scale, 3)))
        pins[term.getName()] = (term.getSigType(), term.getIoType(), boxes)
    return pins


def main():
    parser = argparse.ArgumentParser(prog="check_abstract.py")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", required=True, help="abstract to check")
    parser.add_argument("--odb", help="the tile's database")
    parser.add_argument("--def", dest="def_path", help="a DEF that stands for the tile")
    args = parser.parse_args()
    if not args.odb and not args.def_path:
        parser.error("give --odb or --def")

    block = reference(args)
    name = block.getName()
    report = Report()

    master = abstract(args, name)
    report.check(master is not None, "read back", f"macro {name} in {args.lef}")
    if master is None:
        print("check_abstract: FAIL, the abstract does not read back")
        sys.exit(1)
    report.check(master.getType() == "BLOCK", "class", f"{master.getType()}, expected BLOCK")

    # Outline
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    die_size = (round(die.dx() / scale, 3), round(die.dy() / scale, 3))
    lef_scale = master.getDb().getTech().getDbUnitsPerMicron()
    lef_size = (round(master.getWidth() / lef_scale, 3), round(master.getHeight() / lef_scale, 3))
    report.check(lef_size == die_size, "size", f"{lef_size[0]} x {lef_size[1]} um, die {die_size[0]} x {die_size[1]} um")

    # Pins and directions
    tile = reference_pins(block)
    lef = abstract_pins(master)
    missing = set(tile) - set(lef)
    extra = set(lef) - set(tile)
    report.check(not missing and not extra, "pins",
                 f"{len(lef)} in the abstract, {len(tile)} on the tile"
                 + (f"; missing {listed(missing)}" if missing else "")
                 + (f"; extra {listed(extra)}" if extra else ""))
    turned = [pin for pin in set(tile) & set(lef) if tile[pin][:2] != lef[pin][:2]]
    report.check(not turned, "directions",
                 f"{len(turned)} pins differ in direction or use" + (f": {listed(turned)}" if turned else ""))

    # Layers of the pins
    for supply, use in SUPPLIES.items():
        if supply not in lef:
            report.check(False, "supply layers", f"{supply} has no pin")
            continue
        layers = {box[0] for box in lef[supply][2]}
        report.check(layers == {SUPPLY_LAYER} and lef[supply][0] == use, "supply layers",
                     f"{supply} {lef[supply][0]} on {listed(layers)}")
        if supply in tile:
            unmatched = lef[supply][2] ^ tile[supply][2]
            report.check(not unmatched, "supply shapes",
                         f"{supply}: {len(lef[supply][2])} shapes in the abstract, {len(tile[supply][2])} "
                         f"on the tile, {len(unmatched)} without a twin")
    strays = sorted(f"{pin} on {box[0]}" for pin, (use, _, boxes) in lef.items()
                    if use not in ("POWER", "GROUND") for box in boxes if box[0] not in SIGNAL_LAYERS)
    report.check(not strays, "signal layers",
                 f"{len(strays)} shapes outside {listed(SIGNAL_LAYERS)}" + (f": {listed(strays)}" if strays else ""))

    # Obstructions: the tile's routing layers blocked, nothing above them
    blocked = {box.getTechLayer().getName() for box in master.getObstructions() if box.getTechLayer()}
    routing = {layer.getName() for layer in master.getDb().getTech().getLayers()
               if layer.getType() == "ROUTING"}
    above = (blocked & routing) - SIGNAL_LAYERS
    open_layers = SIGNAL_LAYERS - blocked
    report.check(not above and not open_layers, "obstructions",
                 f"on {listed(blocked & routing)}"
                 + (f"; above M7: {listed(above)}" if above else "")
                 + (f"; open: {listed(open_layers)}" if open_layers else ""))

    print(f"check_abstract: {'FAIL' if report.failures else 'PASS'}, {report.failures} failures")
    sys.exit(1 if report.failures else 0)


main()
