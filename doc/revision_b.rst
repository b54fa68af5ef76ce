Revision B as an ECO
====================

Revision B rounds each lane's log-add table index to the nearest step
instead of truncating it, as the interface specification states. It is
built as a scripted ECO on revision A's routed database, so that the clock
tree, the macros, the pins and the outline stay as revision A has them.

Each lane changes in two places. At the X3 to C4 boundary, c4_distance now
takes bits 12:6 of the difference instead of 13:7, and the far test takes bit 13
too. At stage C4, the table index becomes c4_distance[6:1] + c4_distance[0],
seven bits wide. The register names stay, so every register of revision A is
still there with the same name.

The distance flops keep only QN, and revision A's input gate of bit 6 already
computes the complement of the new near flag (not a duplicate, far, or bit 13
set). So each of the gates of bits 0 to 5 moves up one flop and takes that flag
in place of its own, which costs at most one inverter a lane. Bit 6 of the
difference is new. It is the XNOR of both operands' bit 6 and the borrow of the
low six bits, taken from the forward or the backward subtraction by the sign,
and needs one full adder (its sum output), one AO22 or AOI22 for the select, and
the two borrows. Where a lane's subtractors do not carry those borrows as
nets, they are built from the nets that are there, with MAJ gates for the
missing bits. The index is an incrementer on the QN outputs: six OR gates for
the carries and six XNOR gates for the sums, and every table load of the
distance flops moves to it. The scan chain keeps the flops' own QN.

eco/revb/lane_map.py finds these nets by simulation, since the lanes were
synthesized flat and no two have the same gates. For each lane it proves the new
flop inputs against the rounding rule on 8,192 patterns, and stage C4's new key
against revision A's own logic fed with the rounded index, for all 128
distances. It then places each new cell on free sites nearest its pins. The
edit script eco/revb/eco.tcl dumps the netlist and rows, runs the mapping and
sources the edits.

On the eighth full run's final database the cell count per lane is 15 to
21, 279 in all, the most in lanes 6 and 15. On the fifth full run's database
it was 16 to 26, the most in lane 13, where no net of the low bits carried a
borrow and both borrows were built bit by bit.

Routing
-------

The session that makes the edits also routes them (flow/eco_route_full.tcl).
The nets that the edits touched lose their wires, the global router routes
those nets alone, and the detailed router then runs on the whole design, so
that it judges the new wires against every kept wire and pin as the design's
own. Its repair may route neighbouring nets again, and it also mends the
markers that its own checker finds in revision A's database. The clock tree's
cells, the macros, the pins and the placement of every other cell stay as
they are, which sign-off's frozen check compares. ``make final-checks-revb``
lists every net outside the touched ones whose wire changed, counting clock
nets apart.

Earlier versions routed the touched nets in scratch windows with every other
wire held as a special wire. Against those the router misjudged corner
spacing and shorts, and passes over its markers converged slowly (run records
"Revision B's ECO on the fifth full run's database" and "Routed ECO: markers
against kept wires").

On the eighth full run's final database (revision A of the mended RTL,
flow of commit 45b07b4) the edit added 279 SLVT cells and removed, resized or
moved none, with 607 reconnections, and touched 639 nets, none of them a
clock net. The global router routed 636 of them (4,639 um), and the detailed
router went from 751 violations after its first pass to 161, 159, 15 and 0
after the fifth (the session took 21 minutes at 14 threads, within one
``make signoff`` from an empty build folder). The whole ``signoff run`` of
its final database ended SIGNOFF PASS and every project check of revision B
passed, with the four-state check of its RTL run by hand after the run (run
record "Eighth full run"). Revision B is not signed off, as revision A is
not, while the cycle-reference comparison's misses stand in
signoff/pending.

Before that, the edit was tried once on the sixth full run's database after
the Vt swaps, which was not final: 291 cells, 668 nets, and 7 violations
left after 20 passes at that database's own marker spots.
