P20: trials of the top's clock tree for power
=============================================

Run P20 is a set of trials of the top's tree stage and global-route stage on
run P18's placed top (``detail_place``) with run P18's lane views, and one of
the lane's clock tree, made on
2026-12-23 with scratch copies of the flow at four to six threads, not the
fourteen that the flow pins. Their databases are not kept. Clock power is
read by ``report_power`` at SS on placement estimates of every wire, so it
compares the trials with one another and with run P18's databases read the
same way, not with sign-off's TT figure. The balance buffer counts are the
stage's own log lines.

Where the power went
--------------------

In run P18 the top's clock network took 18.06 mW at TT, and 2,016 BUFx4
balance buffers took 8.37 mW of it (the specification, Power). Read the same
way as the trials, run P18's global-route database gives 18.0 mW at SS. The
tree builder keeps the clock gates apart from the registers. It clustered
the 956 gate clones 4 at a time within 225 um, under 239 BUFx12f leaves
with long wires, and the balance then padded each early group on its own,
to the 90th percentile of the group means within 12 ps. Each round raised
groups past the percentile, so the second round's target rose (343.7 then
352.6 ps at the tree stage) and padded again.

The natural spread was read on a tree without balancing (trial h4): gate
groups 479 to 524 ps and register groups 490 to 531 ps, with the gate
groups about 7 ps earlier at the median. Below a gate leaf, the clones'
own delay spreads from 21 to 39 ps because they drive 1 to 16 registers, so
no shared buffer can take that part.

Trials
------

.. list-table:: Tree stage (balance buffers are the two rounds')
   :header-rows: 1

   * - trial
     - change against run P18
     - balance buffers
     - clock at SS (mW)
     - setup (ps)
     - hold (ps)
   * - P18
     - none
     - 689 + 498
     - 15.3
     - +15.2
     - -29.4
   * - h4
     - no balance
     - 0
     - 11.4
     - +16.2
     - -51.1
   * - h1
     - delay shared ahead of tree buffers
     - 327 + 374
     - 13.6
     - +15.8
     - -23.7
   * - h5
     - h1, first round's target kept
     - 327 + 209
     - 13.1
     - +7.8
     - -29.8
   * - h6
     - h5, window 16 ps
     - 218 + 137
     - 12.6
     - +5.1
     - -31.7
   * - h3
     - gates clustered 16 within 40 um, no balance
     - 0
     - 9.4
     - +5.0
     - -57.6
   * - h7
     - h5, gates clustered 16 within 40 um, BUFx8 leaves
     - 440 + 297
     - 11.0
     - +16.3
     - -35.2
   * - h8
     - h7, window 16 ps
     - 372 + 311
     - 10.8
     - +7.6
     - -37.9
   * - h9
     - h7, 75th percentile, window 16 ps
     - 137 + 106
     - 9.5
     - +6.8
     - -35.7
   * - h10
     - h5, 75th percentile, window 16 ps
     - 99 + 64
     - 11.9
     - +16.2
     - -29.3
   * - h11
     - h9, capture comb aimed 20 ps earlier
     - 104 + 106
     - 9.4
     - +17.6
     - -22.4

Clustering the gates 20 within 40 um stopped the tree builder on an
assertion (``stl_vector.h:1130``), as the fabric clock's 19 gates made a
single cluster. At 16 within 40 um it builds the gate tree with 62 leaves
and 77 buffers against 294.

.. list-table:: Global-route stage, after the rebalance and repair
   :header-rows: 1

   * - trial
     - balance buffers added
     - clock at SS (mW)
     - setup (ps)
     - hold (ps)
     - cells
   * - P18
     - 356 + 473
     - 18.0
     - +9.9
     - +5.1
     - 59,410
   * - g7 (on h7)
     - 433 + 77
     - 12.7
     - -11.7
     - +4.8
     - 58,604
   * - g9 (on h9)
     - 83 + 24
     - 9.9
     - -4.1
     - +5.0
     - 57,836
   * - g11 (on h11)
     - 56 + 19
     - 9.6
     - +3.0
     - +5.1
     - 57,170

On g9 the worst path was the read-return capture, ``l2_rret_data[454]`` to
``capture_data[454]``. The lower target had lowered the port-register mean
that the read-return budget counts from, and the capture comb now came 36.6
ps before it at SS (58.8 ps in run P18) and 55.9 ps after it at FF (43.3 ps),
so its input took a sixth hold buffer of about 33 ps at SS. Aiming the comb
20 ps earlier (g11) took the capture paths out of the worst list (all above
+13 ps). The worst path of g11 is ``l2_wr_ready`` into the row-1 retire
request (+3.0 ps), whose register group came 34 ps before the mean at SS.
The register clock pins' slew on g11 is at most 43.6 ps at SS (54.5 ps on
run P18's global routes, both on placement estimates of the clock wires).

Lane trial
----------

The lane was tried on its own branch of the flow, built through its final
stage at four threads and signed off (``signoff run signoff/dru_lane.toml``).
In run P18 its 134 BUFx12f leaves took 2.01 mW, most of them driving four
clones at about 7.8 fF, the 404 clones 1.28 mW and the 123 balance buffers
0.55 mW. Clone delay followed fanout (clones of 1 to 11 sinks came 5 to 12
ps early), and every ungated leaf took a balance buffer. Clones of up to 20
sinks within 24 um, a smaller gate for a clone with fewer sinks (ICGx2 up
to 10, ICGx3 up to 15), BUFx6f leaves and a root buffer of the ungated
registers' tree sized to the gated median (it became a BUFx2) gave:

.. list-table::
   :header-rows: 1

   * - lane
     - run P18
     - trial
   * - power at TT (mW)
     - 12.22
     - 11.04
   * - clock network (mW)
     - 4.39
     - 3.23
   * - setup, hold (ps)
     - +13.9, +2.2
     - +17.5, +0.3
   * - view's insertion at SS, latest flop (ps)
     - 184.2
     - 179.2
   * - clock slew at TT (ps, limit 60)
     - 33.0
     - 44.8

Its sign-off failed only on the record check, whose recorded power was run
P18's. Hold at FF fell to +0.3 ps, on a path from an ungated
``feed_out_data`` flop to a register behind a full 20-sink clone, so the
lane now repairs hold on global routes with 8 ps. Merging the leaves more
(8 or 16 clones a leaf) saved leaf power but raised the balance buffers to
140 to 230, and was dropped.

What was chosen
---------------

The flow now shares balance delay ahead of tree buffers and keeps the first
round's target at both levels. The top clusters its gates 16 within 40 um
under BUFx8 leaves, raises its groups to the 75th percentile within 16 ps,
aims the capture comb 20 ps earlier and repairs hold into the fabric
registers with 10 ps more (design review, C6 to C8). These trials rest on
placement estimates and on release 1.1's lane. They do not show the routed
slacks or sign-off's power, which the next full build gives.
