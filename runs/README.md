# Runs

Each row is a run that decided something. The records beside this table give
the cause, the fix and excerpts of the reports. Figures are at SS (0.63 V,
100 C) with ideal clocks and placement parasitics unless a record says
otherwise.

| run | commit of the RTL | what it decided | record |
|---|---|---|---|
| trial synthesis at BEAM 8, 7 and 6 | b9ed2fc | BEAM is 6 | beam-size.md |
| first placement, BEAM 8 | b9ed2fc | three RTL timing fixes | place-beam8.md |
| placement, BEAM 6 with the timing fixes | f9d880c | placed timing met (+8.2 ps); the figures of the README | place-f9d880c.md |
| cycle-reference comparison | f9d880c against 68f283e, then against itself | the reference was frozen again at f9d880c | cycle-reference.md |
| scan shift of the placed netlist | f9d880c, flow of 719f133 | tie-off buffers removed from scan_out at stitching; all 16 chains shift | scan-shift.md |
| clock tree and global route trial | f9d880c, flow of 719f133 | R9 macro lead met; skew of 255 ps to fix before routing | cts-groute-trial.md |
| cycle-reference comparison after the reset of state_out_tdest and tlast | ece8047 against f9d880c, then against itself | the reference was frozen again at ece8047, the frozen RTL | cycle-reference.md |
| clock tree from the port with balanced gated branches | ece8047, flow of 1443274 | skew 102 ps at SS, R9 lead met; the tree of the full run | clock-tree.md |
| first full run to GDS and sign-off | ece8047, flow of faa9f0c | the misses of signoff/pending; grid, bank spacing and ECO fixes | first-full-run.md |
| second full run to GDS and sign-off | ece8047, flow of be8341c with the routing setting of 096a578 | the grid clears the drop and the grid's DRC; global routing adjustment 0.15; the misses of signoff/pending; routing congestion at the banks' east edge is next | second-full-run.md |
| third full run to GDS and sign-off | ece8047, flow of 9cc7353 | synthesis without memory_share (rtl check passes); banks stay MY and R0 with open channels; detailed routing 183 markers; the timing ECO is next | third-full-run.md |
| fourth full run: the timing ECO | ece8047, flow of 9cc7353 with the ECO of 31791bf, then the swaps of f33d182 | the timing ECO runs to its end: sign-off hold -24.8 to -7.7 ps at SS and -17.6 to -13.5 ps at FF, TT met, router markers 183 to 136; a routed second round fails (router lays wires over kept ones); Vt swaps on the routed database take sign-off hold at FF to -4.8 ps (one endpoint) and leave SS at -7.7 ps | fourth-full-run.md |
