import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_hold_wires import read_held, write_held  # noqa: E402

# A last round that holds nothing (ECO_OPEN_ROUND=1 in flow/lib/eco_rounds.sh). The router does
# not count the end-of-line and corner rules against a held net's special wire: E14's rounds 2
# to 4 each ended at zero by the router's count and at 157, 150 and 144 on the whole layout
# (flow/lib/eco_check.tcl). Here every held net gets its
# own wire back, as a routed net with its guides, and the router may rip up any net that stands
# in a marker. The wires handed back are listed in eco_open.wires, so that the finishing step can
# tell the nets that this round routed again from those that kept their wires.

results = os.environ["RESULTS_DIR"]
round_done = int(os.environ["ECO_ROUND"])
db = odb.dbDatabase.create()
odb.read_db(db, f"{results}/eco_r{round_done}_routed.odb")
block = db.getChip().getBlock()
held = read_held(f"{results}/eco.held_wires")
for name, (wire_id, length) in held.items():
    net = block.findNet(name)
    if net is None:
        raise SystemExit(f"held net {name} is not in the database")
    for special_wire in net.getSWires():
        odb.dbSWire.destroy(special_wire)
    net.clearSpecial()
    wire = odb.dbWire.getWire(block, wire_id)
    if wire is None or wire.getNet() is not None or wire.length() != length:
        raise SystemExit(f"the detached wire {wire_id} of {name} is missing or changed")
    wire.attach(net)
write_held(f"{results}/eco_open.wires", held)
write_held(f"{results}/eco.held_wires", {})
print(f"open round: {len(held)} held nets given their wires back")
odb.write_db(db, f"{results}/eco_r{round_done + 1}_held.odb")
