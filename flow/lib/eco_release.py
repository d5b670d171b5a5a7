import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_hold_wires import hold, read_held, shapes, special_shapes, write_held  # noqa: E402

# A marker that the last round could not clear lies against a held wire, which cannot move. The
# next round releases every net that a marker names, and every net with a shape within
# ECO_RELEASE_REACH (um) of a marker on its layer or the layers next to it. A released net keeps
# its wire and gets its guides back, so the router treats it as routed and rips up only what
# stands in a marker, as in its incremental mode. In E9 the second round rerouted such nets from
# their guides alone, and its markers fell only from 4,503 to 1,606 in seven passes. Trunk nets
# of the clock tree (those with a non-default rule) and the supplies stay as they are. Every
# other net that the last round routed is held from now on. After the second round the reach is
# ECO_RELEASE_REACH_LATE: E10's third round released 203 nets around the 17 markers left at
# u_ksb_b's pins and cleared one marker in eight passes, while E11, which released 3,279 nets
# with a 2.0 um reach after the first round, led E10 by 78 markers to 146 after five passes.
#
# A marker that names a trunk net is an exception. The router reads a held net's shapes as fixed
# shapes and checks neither corner spacing nor end-of-line spacing against them: north's N5 ended
# with 12 such markers against five held trunk nets, which its router counted as 0 for three
# rounds while the nets beside them kept their wires. For such a marker the trunk net is released
# as well (it keeps its wire and its rule, so the router now sees it as a routed net), and the
# other net named in the marker loses its wire and is routed again from its guides.

results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]
round_done = int(os.environ["ECO_ROUND"])
reach_um = float(os.environ["ECO_RELEASE_REACH"] if round_done < 2
                 else os.environ["ECO_RELEASE_REACH_LATE"])

db = odb.dbDatabase.create()
odb.read_db(db, f"{results}/eco_r{round_done}_routed.odb")
held = read_held(f"{results}/eco.held_wires")
block = db.getChip().getBlock()
tech = db.getTech()
units = block.getDbUnitsPerMicron()
reach = round(reach_um * units)

# MARKERS
text = open(f"{reports}/eco_route_r{round_done}_drc.rpt").read()
markers = []
for entry in re.split(r"\n(?=violation type:)", text.strip()):
    if not entry:
        continue
    kind = re.match(r"violation type: (.+)", entry)
    box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", entry)
    if kind is None or box is None:
        raise SystemExit(f"unparsed marker in the route's report: {entry[:200]!r}")
    x0, y0, x1, y1 = (round(float(value) * units) for value in box.groups()[:4])
    layer = tech.findLayer(box.group(5))
    if layer is None:
        raise SystemExit(f"marker on an unknown layer {box.group(5)}")
    markers.append((kind.group(1).strip(), layer.getRoutingLevel(), x0 - reach, y0 - reach,
                    x1 + reach, y1 + reach, re.findall(r"net:(\S+)", entry)))
violations = int(open(f"{results}/eco_r{round_done}.violations").read())
if len(markers) != violations:
    raise SystemExit(f"the report has {len(markers)} markers, the router counted {violations}")

# NETS TO ROUTE AGAIN
def movable(net):
    return (net is not None and net.getSigType() not in ("POWER", "GROUND")
            and net.getNonDefaultRule() is None)


def level(layer):
    if layer.getType() == "CUT":
        return layer.getUpperLayer().getRoutingLevel() - 0.5
    return layer.getRoutingLevel()


bucket = 5 * units
cells = {}
for index, marker in enumerate(markers):
    _, _, x0, y0, x1, y1, _ = marker
    for bx in range(x0 // bucket, x1 // bucket + 1):
        for by in range(y0 // bucket, y1 // bucket + 1):
            cells.setdefault((bx, by), []).append(index)

def trunk(net):
    return (net is not None and net.getSigType() not in ("POWER", "GROUND")
            and net.getNonDefaultRule() is not None)


released = {}
rip = set()
trunks = set()
for marker in markers:
    nets = {name: block.findNet(name) for name in marker[6]}
    against_trunk = any(trunk(net) for net in nets.values())
    for name, net in nets.items():
        if movable(net):
            released[name] = net
            if against_trunk:
                rip.add(name)
        elif trunk(net):
            trunks.add(name)
named = len(released)
for name in trunks:
    released[name] = block.findNet(name)

for net in block.getNets():
    if not movable(net) or net.getName() in released:
        continue
    if net.isSpecial():
        found = special_shapes(net)
    elif net.getWire() is not None:
        found = shapes(net.getWire())
    else:
        continue
    for shape in found:
        if len(shape) == 3:
            via, x, y = shape
            boxes = via.getBoxes()
            layers = {level(via.getBottomLayer()), level(via.getTopLayer())}
            sx0, sy0 = x + min(box.xMin() for box in boxes), y + min(box.yMin() for box in boxes)
            sx1, sy1 = x + max(box.xMax() for box in boxes), y + max(box.yMax() for box in boxes)
        else:
            layer, sx0, sy0, sx1, sy1 = shape
            layers = {level(layer)}
        hit = False
        for bx in range(sx0 // bucket, sx1 // bucket + 1):
            for by in range(sy0 // bucket, sy1 // bucket + 1):
                for index in cells.get((bx, by), ()):
                    _, marker_level, mx0, my0, mx1, my1, _ = markers[index]
                    if (any(abs(marker_level - value) <= 1 for value in layers)
                            and sx0 <= mx1 and sx1 >= mx0 and sy0 <= my1 and sy1 >= my0):
                        hit = True
                        break
                if hit:
                    break
            if hit:
                break
        if hit:
            released[net.getName()] = net
            break

# RELEASE AND HOLD
was_held = 0
for name, net in released.items():
    if name in held:
        for special_wire in net.getSWires():
            odb.dbSWire.destroy(special_wire)
        net.clearSpecial()
        wire_id, length = held.pop(name)
        wire = odb.dbWire.getWire(block, wire_id)
        if wire is None or wire.getNet() is not None or wire.length() != length:
            raise SystemExit(f"the detached wire {wire_id} of {name} is missing or changed")
        wire.attach(net)
        was_held += 1
ripped = 0
for name in sorted(rip):
    net = released[name]
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
        ripped += 1

newly_held = 0
for net in block.getNets():
    if not net.isSpecial() and net.getWire() is not None and net.getName() not in released:
        name, wire_id, length = hold(net)
        held[name] = (wire_id, length)
        newly_held += 1
write_held(f"{results}/eco.held_wires", held)

with open(f"{results}/eco_r{round_done}.released", "w") as listing:
    listing.write("".join(f"{name}\n" for name in sorted(released)))
with open(f"{reports}/eco.txt", "a") as report:
    report.write(f"round {round_done} markers {len(markers)} released_nets {len(released)} "
                 f"named {named} held_before {was_held} newly_held {newly_held} "
                 f"trunks_released {len(trunks)} rerouted_beside_trunks {ripped}\n")
print(f"markers {len(markers)} released {len(released)} (named {named}, held before {was_held}), "
      f"newly held {newly_held}, trunks released {len(trunks)}, rerouted beside trunks {ripped}")
odb.write_db(db, f"{results}/eco_r{round_done + 1}_held.odb")
