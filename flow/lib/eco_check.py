import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_hold_wires import read_held  # noqa: E402

# The router does not count every marker against a held net's special wire: E13's second round
# ended at zero, and sign-off's routing check then read 107 markers on the finished layout
# (end-of-line keep-outs, corner and end-of-line spacing on M2 to M5), most between a net that
# the ECO routed and one that it held. A round's markers are therefore counted again on a copy
# of its database in which every held net has its own wire back, as the finishing step will give
# it (flow/lib/eco_check.tcl). This step writes that copy. It runs without the timing engine,
# which made the same release take 17 minutes in a session with the design's libraries loaded.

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
print(f"released for the check: {len(held)} nets")
odb.write_db(db, f"{results}/eco_r{round_done}_check.odb")
