"""Routed ECO, last step of a routing pass: the new wires of every scratch design copied into the pass's input.

Run with OpenROAD's Python:
  openroad -python -exit flow/eco_route_splice.py INPUT.odb OUTPUT.odb ROOT

ROOT.clusters names the scratch designs of the pass. Each has its routes list,
its routed database and its marker report, and the markers of all of them go
to ROOT_drc.rpt. A routed net with two or more pins and no wire stops the step.
"""
import sys

import odb


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: eco_route_splice.py INPUT.odb OUTPUT.odb ROOT")
    source, target_path, root = sys.argv[1:]
    with open(root + ".clusters") as handle:
        clusters = [line.strip() for line in handle if line.strip()]
    if not clusters:
        raise SystemExit(f"FAIL: {root}.clusters names no scratch design")

    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()

    spliced = 0
    unrouted = []
    markers = []
    for cluster in clusters:
        with open(cluster + ".routes") as handle:
            routes = [line.strip() for line in handle if line.strip()]
        with open(cluster + "_drc.rpt") as handle:
            markers.append(handle.read())
        routed_db = odb.dbDatabase.create()
        odb.read_db(routed_db, cluster + "_routed.odb")
        routed = routed_db.getChip().getBlock()
        for name in routes:
            net = routed.findNet(name)
            copy = block.findNet(name)
            if net is None or copy is None:
                raise SystemExit(f"FAIL: net {name} of {cluster} is missing from the scratch or the input")
            if copy.getWire() is not None:
                odb.dbWire.destroy(copy.getWire())
            if net.getWire() is None:
                if len(copy.getITerms()) + len(copy.getBTerms()) > 1:
                    unrouted.append(name)
                continue
            odb.dbWire.create(copy).append(net.getWire())
            spliced += 1
        odb.dbDatabase.destroy(routed_db)
    if unrouted:
        raise SystemExit(f"FAIL: {len(unrouted)} routed nets have no wire: {' '.join(unrouted[:10])}")

    with open(root + "_drc.rpt", "w") as handle:
        handle.write("".join(markers))
    odb.write_db(db, target_path)
    count = sum(text.count("violation type") for text in markers)
    print(f"eco_route_splice: {spliced} wires from {len(clusters)} scratch designs, {count} markers")


main()
