"""Supply straps over each lane's centre and beside each M8 strap, on the
closed top's routed database.

Run by make top-grid-straps (openroad -python) in the closure stage's
results folder (RESULTS_DIR), after its repair round.

Sign-off's ir check puts a hardened lane's supply current into the top's grid
at the middle of each of the lane's M6 supply pin shapes: 23 straps of each
net that run the lane's width (1.08 to 111.132 um in the lane).  The top's M7
straps of a net stand 10.8 um apart at a fixed phase and the lanes 122.208 um
apart, so that middle falls up to 5.6 um from the nearest M7 strap of its
net.  In run signoff-all-9 about 2.7 mA of each pin shape ran through that
length of 0.288 um M6: about 10 mV of the 23.4 mV worst drop on VDD, at the
middle of lane 0's shapes, and of the 19.4 mV on VSS at lane 5's.

For each lane and each supply net whose nearest M7 strap stands more than
TOP_STRAP_NEAR_UM from the middle of the lane's full-width pin shapes, the
stage adds one M7 strap of the grid's width (0.544 um) over the lane's
height, as near that middle as the wires allow: on a 4 nm grid within
TOP_STRAP_REACH_UM of it, keeping TOP_STRAP_CLEAR_UM from every M7 shape of
the design (signal wires and vias, supply straps and vias, obstructions and
pins, and the straps added before it).  The strap lands on each of the lane's
pin shapes of its net that it crosses with the grid's own M6-M7 via, and on
each M8 strap of its net within the lane's height with the grid's own M7-M8
via.  Signal wires and cells are not touched.  A lane and net with no free
place in reach, or a via of the grid that is missing, stops the stage.

The rest of the drop lay in the grid itself: M8 carried most of the grid's
loss (2.9 mW of the I2R on VDD against 1.5 mW on M9 and 0.9 mW on M7, from
sign-off's currents and the kit's sheet resistances), and the lane whose
middle already stood 0.6 um from a strap read 16.9 mV where its M6 meets
M7.  The kit's rule deck caps M8 at 2 um of width (M8.W.5), so each M8 strap
of the grid (1.6 um, 12.96 um apart for each net) gets a second one of its
net beside it, TOP_STRAP_M8_GAP_UM away, with the grid's M7-M8 via at every
M7 strap of its net that runs across it and the grid's M8-M9 via at every
M9 strap of its net.  Nothing but the grid uses M8 (signals stop at M7), and
each new strap keeps that gap from every M8 shape of the other net.

Reads 6_0_repair.odb, writes 6_0_straps.odb, copies it to 6_1_fill.odb for the
flow's report and GDS, and lists the new straps in grid_straps.txt.
"""
import os
import shutil
import sys

import odb
import openroad as ord

RESULTS = os.environ["RESULTS_DIR"]
NEAR_UM = float(os.environ.get("TOP_STRAP_NEAR_UM", "1.0"))
CLEAR_UM = float(os.environ.get("TOP_STRAP_CLEAR_UM", "0.1"))
REACH_UM = float(os.environ.get("TOP_STRAP_REACH_UM", "2.5"))
M8_GAP_UM = float(os.environ.get("TOP_STRAP_M8_GAP_UM", "1.04"))
STRAP_WIDTH = 544                       # nm, the grid's M7 straps
PIN_HEIGHT = 288                        # nm, the lane's M6 supply pin shapes
M8_HEIGHT = 1600                        # nm, the grid's M8 straps
VIA67 = "via6_7_544_288_4_7_78_78"      # the grid's own vias at those crossings
VIA78 = "via7_8_544_1600_21_7_78_78"
VIA89 = "via8_9_1600_1600_14_14_114_114"
M9_WIDTH = 1600                         # nm, the grid's M9 straps
STEP = 4                                # nm


def fail(message):
    print(f"GRID STRAPS FAIL: {message}")
    sys.exit(1)


db = ord.get_db()
odb.read_db(db, os.path.join(RESULTS, "6_0_repair.odb"))
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
near = round(NEAR_UM * dbu)
clear = round(CLEAR_UM * dbu)
reach = round(REACH_UM * dbu)
m6, m7, m8, m9 = (tech.findLayer(name) for name in ("M6", "M7", "M8", "M9"))
m8_gap = round(M8_GAP_UM * dbu)
vias = {name: block.findVia(name) for name in (VIA67, VIA78, VIA89)}
for name, via in vias.items():
    if via is None:
        fail(f"the grid has no via {name}")

# Every M7 shape of the design, as (xmin, ymin, xmax, ymax)
shapes = []


def via_m7_boxes(via, x, y):
    return [(x + b.xMin(), y + b.yMin(), x + b.xMax(), y + b.yMax())
            for b in via.getBoxes() if b.getTechLayer() == m7]


for net in block.getNets():
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            item = odb.dbWirePathShape()
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    x, y = shape.getViaXY()
                    shapes.extend(via_m7_boxes(via, x, y))
                elif shape.getTechLayer() == m7:
                    shapes.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                x, y = box.getViaXY()
                shapes.extend(via_m7_boxes(via, x, y))
            elif box.getTechLayer() == m7:
                shapes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer() == m7:
        shapes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
for term in block.getBTerms():
    for pin in term.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer() == m7:
                shapes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
print(f"M7 shapes read: {len(shapes)}")


def free(x0, y0, x1, y1):
    for (a0, b0, a1, b1) in shapes:
        if a1 > x0 - clear and a0 < x1 + clear and b1 > y0 - clear and b0 < y1 + clear:
            return False
    return True


def supply(name):
    net = block.findNet(name)
    if net is None or not net.getSWires():
        fail(f"no special wires on {name}")
    straps, rails = [], []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                continue
            if box.getTechLayer() == m7 and box.xMax() - box.xMin() == STRAP_WIDTH:
                straps.append((box.xMin() + box.xMax()) // 2)
            elif box.getTechLayer() == m8 and box.yMax() - box.yMin() == M8_HEIGHT:
                rails.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not straps or not rails:
        fail(f"{name} has no M7 straps or no M8 straps of the grid's width")
    return net, net.getSWires()[0], straps, rails


def grid_boxes(net, layer, across):
    """The net's straps on a layer, as boxes; across is the width that they have."""
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer() != layer:
                continue
            width = box.xMax() - box.xMin() if layer in (m7, m9) else box.yMax() - box.yMin()
            if width == across:
                boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


lanes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "pme_lane"),
               key=lambda inst: inst.getLocation()[0])
if not lanes:
    fail("no pme_lane instance")
lines = []
added = 0
for net_name in ("VDD", "VSS"):
    net, swire, straps, rails = supply(net_name)
    for lane in lanes:
        if lane.getOrient() != "R0":
            fail(f"{lane.getName()} is not R0")
        lx, ly = lane.getLocation()
        box = lane.getBBox()
        y0, y1 = box.yMin(), box.yMax()
        term = lane.getMaster().findMTerm(net_name)
        pins = [(lx + g.xMin(), ly + g.yMin(), lx + g.xMax(), ly + g.yMax())
                for pin in term.getMPins() for g in pin.getGeometry() if g.getTechLayer() == m6]
        widest = max(p[2] - p[0] for p in pins)
        middles = sorted({(p[0] + p[2]) // 2 for p in pins if p[2] - p[0] == widest})
        if len(middles) != 1:
            fail(f"{lane.getName()} {net_name}: full-width pin shapes with {len(middles)} middles")
        middle = middles[0]
        gap = min(abs(s - middle) for s in straps)
        if gap <= near:
            lines.append(f"{lane.getName()} {net_name} middle {middle / dbu:.3f} um, "
                         f"strap {gap / dbu:.3f} um away, none added")
            continue
        centre = None
        for step in range(0, reach // STEP + 1):
            for sign in (1, -1) if step else (1,):
                c = (middle // STEP + sign * step) * STEP
                if free(c - STRAP_WIDTH // 2, y0, c + STRAP_WIDTH // 2, y1):
                    centre = c
                    break
            if centre is not None:
                break
        if centre is None:
            fail(f"{lane.getName()} {net_name}: no free place within {REACH_UM} um of {middle / dbu:.3f} um")
        x0, x1 = centre - STRAP_WIDTH // 2, centre + STRAP_WIDTH // 2
        odb.dbSBox_create(swire, m7, x0, y0, x1, y1, "STRIPE")
        shapes.append((x0, y0, x1, y1))
        pin_vias = 0
        for (p0, q0, p1, q1) in pins:
            if q1 - q0 == PIN_HEIGHT and p0 <= x0 and x1 <= p1:
                odb.dbSBox_create(swire, vias[VIA67], centre, (q0 + q1) // 2, "STRIPE")
                pin_vias += 1
        rail_vias = 0
        for (r0, s0, r1, s1) in rails:
            if y0 <= s0 and s1 <= y1 and r0 <= x0 and x1 <= r1:
                odb.dbSBox_create(swire, vias[VIA78], centre, (s0 + s1) // 2, "STRIPE")
                rail_vias += 1
        if pin_vias == 0 or rail_vias == 0:
            fail(f"{lane.getName()} {net_name}: strap at {centre / dbu:.3f} um lands on "
                 f"{pin_vias} pin shapes and {rail_vias} M8 straps")
        added += 1
        lines.append(f"{lane.getName()} {net_name} middle {middle / dbu:.3f} um, nearest strap "
                     f"{gap / dbu:.3f} um away; added at {centre / dbu:.3f} um "
                     f"({abs(centre - middle) / dbu:.3f} um off), {pin_vias} M6-M7 vias, "
                     f"{rail_vias} M7-M8 vias")

# A second M8 strap beside each of the grid's M8 straps
die = block.getDieArea()
m8_all = {}
for net_name in ("VDD", "VSS"):
    m8_all[net_name] = grid_boxes(block.findNet(net_name), m8, M8_HEIGHT)
for net_name, other in (("VDD", "VSS"), ("VSS", "VDD")):
    net = block.findNet(net_name)
    swire = net.getSWires()[0]
    m7_straps = grid_boxes(net, m7, STRAP_WIDTH)
    m9_straps = grid_boxes(net, m9, M9_WIDTH)
    if not m9_straps:
        fail(f"{net_name} has no M9 straps of the grid's width")
    count = m7_vias = m9_vias = 0
    for (x0, y0, x1, y1) in sorted(m8_all[net_name], key=lambda b: b[1]):
        n0, n1 = y1 + m8_gap, y1 + m8_gap + M8_HEIGHT
        if n1 + m8_gap > die.yMax():
            fail(f"{net_name}: no room above the M8 strap at y = {y0 / dbu:.3f} um")
        for (a0, b0, a1, b1) in m8_all[other] + m8_all[net_name]:
            if b1 > n0 - m8_gap and b0 < n1 + m8_gap and a1 > x0 and a0 < x1:
                fail(f"{net_name}: the new M8 strap at y = {n0 / dbu:.3f} um comes within "
                     f"{M8_GAP_UM} um of another")
        odb.dbSBox_create(swire, m8, x0, n0, x1, n1, "STRIPE")
        m8_all[net_name].append((x0, n0, x1, n1))
        count += 1
        centre_y = (n0 + n1) // 2
        for (a0, b0, a1, b1) in m7_straps:
            if b0 <= n0 and n1 <= b1 and x0 <= a0 and a1 <= x1:
                odb.dbSBox_create(swire, vias[VIA78], (a0 + a1) // 2, centre_y, "STRIPE")
                m7_vias += 1
        for (a0, b0, a1, b1) in m9_straps:
            if b0 <= n0 and n1 <= b1 and x0 <= a0 and a1 <= x1:
                odb.dbSBox_create(swire, vias[VIA89], (a0 + a1) // 2, centre_y, "STRIPE")
                m9_vias += 1
    lines.append(f"{net_name}: {count} M8 straps added beside the grid's, {m7_vias} M7-M8 vias, "
                 f"{m9_vias} M8-M9 vias")
    added += count

for line in lines:
    print(line)
with open(os.path.join(RESULTS, "grid_straps.txt"), "w") as out:
    out.write("\n".join(lines) + "\n")
odb.write_db(db, os.path.join(RESULTS, "6_0_straps.odb"))
shutil.copyfile(os.path.join(RESULTS, "6_0_straps.odb"), os.path.join(RESULTS, "6_1_fill.odb"))
print(f"GRID STRAPS PASS: {added} straps added")
