# Routed length of each net by layer, and its via count
#
# Usage: openroad -python -no_init wire_lengths.py ROUTED.odb OUT.tsv
#
# One line per signal or clock net with detailed routes: name, signal type,
# "Layer=um" fields, vias. Input of fit_layer_rc.py.
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
written = 0
with open(sys.argv[2], "w") as out:
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        lengths = {}
        vias = 0
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                if piece.shape.isVia():
                    vias += 1
                else:
                    layer = piece.layer.getName()
                    lengths[layer] = lengths.get(layer, 0.0) + piece.shape.getLength() / block.getDbUnitsPerMicron()
        fields = " ".join(f"{layer}={um:.3f}" for layer, um in sorted(lengths.items()))
        out.write(f"{net.getName()}\t{net.getSigType()}\t{fields}\t{vias}\n")
        written += 1
if written == 0:
    sys.exit("wire_lengths: no routed net in " + sys.argv[1])
print(f"wire_lengths: {written} routed nets")
