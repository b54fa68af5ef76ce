# Clock tree from the port, with balanced gated branches

The trial tree (run record "Clock tree and global route trial") kept a drawn
trunk and gave the tree builder a list of clock nets. With that list the
builder does not balance the branches behind the five clock gates, and clk
skew was 255 ps at SS with about 19,900 hold buffers.

flow/cts.tcl now lets the builder find the clock nets from the clk port on
the west edge. It places its root buffer at the registers' centre and buffers
the wire from the port to it, which is the trunk, and the script gives those
nets double width and spacing. The builder still starts each gate's tree at
the gate, so the 3,820 gated registers arrived 60 to 90 ps ahead of the free
ones. The script now adds buffers ahead of each gate's clock pin, one a round,
until the gate's median arrival is within 10 ps of the free registers'
median. This runs after the macros' early taps are hung on the tree, since
their load moves the free registers by about 40 ps.

First, on the placed database of the RTL of f9d880c (scratch build, placement
parasitics, before timing repair):

    round 1: gate lanes.snap_gate, 2976 registers, 86.0 ps early
    round 4: gate lanes.snap_gate, 2976 registers, 23.6 ps early
    round 5: gate lanes.snap_gate, 2976 registers, 4.6 ps early

Then in the first full run (`make groute` at commit 1443274, 8 threads),
from reports/clock_SS.txt and clock_FF.txt on 9_cts.odb:

| figure | trial tree | this tree |
|---|---|---|
| clk insertion at SS (skew) | 382 to 637 ps (255 ps) | 485 to 587 ps (102 ps) |
| clk insertion at FF (skew) | 237 to 412 ps (175 ps) | 295 to 383 ps (88.5 ps) |
| worst port register from the mean, SS / FF | +43.5 / n.a. ps | +24.4 / +18.4 ps |
| macros' worst lead over their drivers, SS / FF | 125 / 65 ps | 99.1 / 57.5 ps |
| hold buffers from the tree's repair | about 19,900 | 13,092 |
| setup / hold WNS after the tree's repair (placement parasitics) | +2.2 / -2.9 ps | +12.3 / +6.5 ps |

The macros' lead still meets design-review row R9 (55 ps at FF, about 100 ps
at SS): the tightest macro is at 99.1 ps at SS. Most of the 13,092 hold
buffers sit on scan inputs. The chains are stitched by location before the
tree is built, so a chain can step from a gated register to a free one
whose clock arrives later, and a flop's output feeds the next scan input with
no logic between. On the tree before repair, 3,261 of the 3,821 hold
endpoints within 10 ps at FF were scan inputs. Restitching each chain after
the tree, in the order of clock arrival, should remove most of them; that
has not been tried.

Global routing with repair on the routes' parasitics then ended at -3.2 ps
setup and -5.2 ps hold (TNS -77 ps), with 820 buffers from design-rule repair
and 194 hold buffers.
