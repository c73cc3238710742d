# Deliberate test bug: drops the routed wire of the first branch net in the scratch design, so the splice's
# connection check must report an open on the net it belongs to.
import odb

OBJECTS = "build/flow/objects/asap7/cherimoya_tvc/pass_through"
with open(OBJECTS + "/7_2_routed_nets.txt") as names:
    name = [name for name in names.read().split() if name.startswith("eco_branch_")][0]
db = odb.dbDatabase.create()
odb.read_db(db, OBJECTS + "/7_3_scratch_routed.odb")
net = db.getChip().getBlock().findNet(name)
odb.dbWire_destroy(net.getWire())
odb.write_db(db, OBJECTS + "/7_3_scratch_routed.odb")
print("fault: wire of %s dropped" % name)
