import hashlib
import sys

import odb

# Usage: openroad -python scripts/stage_dump.py DATABASE DUMP
# Writes a dump of the database with every section in sorted order, so that
# two runs can be compared by content and not by file bytes, and prints one
# digest line a section.

database, dump_path = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()


def box_text(box):
    return f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}"


# INSTANCES
def instance_lines():
    for inst in block.getInsts():
        x, y = inst.getLocation()
        group = inst.getGroup()
        yield " ".join([inst.getName(), inst.getMaster().getName(), str(x), str(y), inst.getOrient(),
                        inst.getPlacementStatus(), group.getName() if group else "-"])


# GROUPS
# Members are kept in their stored order, since the legalizer takes a fence's
# cells in that order.
def group_lines():
    for group in block.getGroups():
        yield " ".join([group.getName()] + [inst.getName() for inst in group.getInsts()])


# PORTS
def port_lines():
    for port in block.getBTerms():
        net = port.getNet()
        shapes = []
        for pin in port.getBPins():
            for box in pin.getBoxes():
                shapes.append(f"{box.getTechLayer().getName()} {box_text(box)}")
        yield " ".join([port.getName(), net.getName() if net else "-", port.getIoType()] + sorted(shapes))


# CONNECTIVITY
def net_lines():
    for net in block.getNets():
        pins = sorted(f"{pin.getInst().getName()}/{pin.getMTerm().getName()}" for pin in net.getITerms())
        ports = sorted(port.getName() for port in net.getBTerms())
        yield " ".join([net.getName(), net.getSigType(), net.getWireType()] + pins + ports)


# GLOBAL ROUTE GUIDES
def guide_lines():
    for net in block.getNets():
        guides = sorted(f"{guide.getLayer().getName()} {box_text(guide.getBox())}" for guide in net.getGuides())
        if guides:
            yield " ".join([net.getName()] + guides)


# ROUTED WIRES
# A wire is taken as its stored opcodes and data, in stored order, so two runs
# that route a net alike but store its paths in another order count as
# different. Layers and vias stand as their ids, which the kit fixes.
def wire_lines():
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        items = [f"{wire.getOpcode(index)}:{wire.getData(index)}" for index in range(wire.count())]
        yield " ".join([net.getName()] + items)


# SUPPLY WIRES
def special_lines():
    for net in block.getNets():
        if not net.isSpecial():
            continue
        shapes = []
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    shapes.append(f"via {via.getName()} {box_text(shape)}")
                else:
                    shapes.append(f"{shape.getTechLayer().getName()} {box_text(shape)}")
        yield " ".join([net.getName()] + sorted(shapes))


# FLOORPLAN
def floorplan_lines():
    yield "die " + box_text(block.getDieArea())
    yield "core " + box_text(block.getCoreArea())
    for row in block.getRows():
        yield " ".join(["row", row.getName(), box_text(row.getBBox()), row.getOrient()])
    for region in block.getRegions():
        boxes = sorted(box_text(box) for box in region.getBoundaries())
        yield " ".join(["region", region.getName(), str(region.getRegionType())] + boxes)
    for blockage in block.getBlockages():
        yield " ".join(["blockage", box_text(blockage.getBBox()), str(blockage.isSoft())])


sections = [("floorplan", floorplan_lines), ("instances", instance_lines), ("groups", group_lines),
            ("ports", port_lines),
            ("nets", net_lines), ("guides", guide_lines), ("wires", wire_lines), ("supply", special_lines)]

with open(dump_path, "w") as dump:
    for name, lines in sections:
        text = sorted(lines())
        digest = hashlib.sha256("\n".join(text).encode()).hexdigest()
        dump.write(f"## {name} {len(text)} {digest}\n")
        for line in text:
            dump.write(line + "\n")
        print(f"{name} {len(text)} {digest}")
