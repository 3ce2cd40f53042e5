P14 to P17: two builds that repeat each other
=============================================

Run P13 repeated run P12 bit for bit through the top's detailed placement,
but the tree stage's last step mirrored 26,411 cells where run P12 mirrored
26,413, and every later stage differed slightly. We looked for the cause,
and found three more on the way, each of which makes a result depend on
where objects happen to lie in memory. Runs P14 and P15 were two builds
of the flow as it was being fixed; their machine was shut down with them
before the top reached its routed stages, and their results are lost
except what the causes below record. Runs P16 and P17 are two builds of
commit ``15dcb34`` from an empty ``build/``, side by side on a new machine,
from two clones at different paths: P16 is one ``make signoff`` and P17
one ``make flow`` at the lowest scheduling priority.

Causes and fixes
----------------

- ``optimize_mirroring`` fills its list of nets from a hash map keyed by the
  nets' addresses and sorts it by half-perimeter only, so nets of equal
  length keep the map's order. Read fresh from a database, the addresses
  keep their order relative to one another (six sessions, three with
  address randomization, mirrored the same 3,625 cells on the top's
  detailed placement database). After a multi-threaded session has created
  and removed cells, they do not. Mirroring now runs in a session of its
  own, single-threaded and with address randomization off (``setarch -R``),
  and the stage applies the orientations that it returns (commit
  ``17a0bb4``).
- Yosys's ``submod`` names and orders the ports of the lane's operator
  module by the addresses of its wires, and where those fall on the heap
  followed the checkout path, the environment and ``read_slang``'s parser
  threads. Three runs in one folder gave three netlists, and the first
  attempt of run P14 synthesized the lane with one cell more than run P12.
  Synthesis now runs in a fixed folder under ``/tmp`` with the same files,
  a fixed environment and a single parser thread (``flow/synth.sh``, commit
  ``53d3053``). Four runs from two checkouts and two environments gave the
  same lane netlist, and the top's netlist is the same as run P12's.
- With the new lane netlist, the top's detailed placement stopped with
  DPL-0036 in runs P14 and P15: electrical repair had put a long-wire buffer
  (``wire14541``) 24 um inside lane A0, beyond the legalizer's default reach
  of 27 um from a free site. A failed legalization is now repeated with a
  reach of 60 um, which placed it 27.4 um away at the lane's edge (commit
  ``107cae2``). Runs that do not fail are unchanged by this.
- The top's tree stage then gave the same log in runs P14 and P15 but not the
  same database: the capture comb's leaf 16 connected its flops in another
  order. The comb's clock pins had been made unique with ``lsort -unique``
  on their handles, which sorts by address, and the comb's sort by row kept
  that order for flops in the same row. They are now ordered by flop name
  (commit ``15dcb34``).

Runs P16 and P17
----------------

Both started at 11:26 UTC on 2026-12-22 from empty builds of commit
``15dcb34``, the lane on ten threads and the top on fourteen, beside the
clean-checkout CI run. Every stage was compared between the two builds:
databases, netlists, Liberty and LEF views and stage summaries byte for
byte, the GDS with ``strmcmp`` and the SPEF without its ``*DATE`` line.

- Lane: every stage is identical, from synthesis (the lane netlist is the
  one that the fixed synthesis gave on the previous machine, 23,179 cells)
  through detailed placement, the tree, global and detailed routing, the
  threshold-swap ECO, the final database, its GDS, SPEF and the views. Final
  stage: setup +13.9 ps, hold +2.4 ps, 25,827 cells.
- Top: synthesis, floorplan, power grid, global and detailed placement, the
  tree stage (26,436 cells mirrored in both) and global route with its
  balancing and repair are identical, databases and summaries. The detailed
  placement's legalization failed once (DPL-0036) and its repeat with a
  60 um reach placed the design, in both builds alike. Figures: detailed
  placement setup +14.7 ps, hold +2.6 ps, 53,049 cells; tree stage setup
  +15.2 ps, hold -29.4 ps before global route; global route after repair
  setup +9.9 ps, hold +5.1 ps, 59,410 cells, 1,423 hold buffers.
- The top's detailed routing needs about 28 GiB; with both builds routing
  the top side by side on the machine's 48 GiB, the kernel's out-of-memory
  killer stopped run P16's router at 14:43 UTC (``make signoff`` exit
  status 2, 3 h 17 min). Run P17 went on alone. Two builds of the top must
  not route at the same time on a machine of this size.

The routed stages of the top (detailed route, ECO, routed repair, final,
GDS, SPEF) were not compared: run P16 has none, and the record says so
until a second routed build exists. Whether the fixed flow repeats the
top after global route therefore stays open.
Runs P18 and P19 settled it: two empty builds of the same flow are identical
at every routed stage of the top too (``p18_signoff_repeat.rst``).

Clean-checkout CI
-----------------

``.ci/run`` on a clean clone of commit ``15dcb34`` with an empty HOME, on
the new machine and beside runs P16 and P17 at the lowest scheduling
priority, passed 10 of 10 steps from 11:37:51 to 12:16:54 UTC (39 minutes,
slowed by the two builds; 13.6 to 16.8 minutes on an idle machine before).
