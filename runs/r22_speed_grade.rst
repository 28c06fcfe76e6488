Run r22: the 900 MHz speed grade routed, closed in setup and hold, open in the clock tree
=========================================================================================

Run r22 is ``make signoff-900`` from a clean checkout with an empty folder,
at 1.111 ns, with release 1.1's RTL, outline, pins, macro positions and
thread counts. It routed cleanly and its closure ECO reaches setup and hold
at every corner, but the clock tree that the tree step builds at this
period misses the specification's own skew (80 ps) and insertion (350 ps)
limits and, through the pads it adds above the clock gates, the idle power
limit (15%). The speed grade is not signed off, and release 1.1 stays the
hand-off. The RTL is not changed.

What ran
--------

=============  ============================================================  ==============================================
Step           What                                                          Result
=============  ============================================================  ==============================================
r22            ``make signoff-900`` of ``27261bc`` in a clean clone, build   routed base to its GDS in 1 h 42 min; stopped at 09:25 UTC
               folder empty, from 07:35:52 UTC                               in the ECO's clock class (``invalid command
                                                                             name "NULL"``)
r22, resumed   the clone moved to ``bb4ee6a`` (the clock split's copy        SIGNOFF FAIL: routing, lvs, parasitics,
               names), then ``make eco-900``, ``signoff run                  electrical, goals; own skew and idle power
               signoff/stb_900.toml -j 8 --record``, ``make check-own-900``  fail
r24            ``make signoff-900`` of ``bb4ee6a`` in a clean clone, started killed by the kernel for want of memory in
               beside the resumed run's sign-off                             detailed routing (25.9 GB), no result
r22, hold      the hold class of ``b22534e`` again on r22's clock-class      parasitics, electrical and slack pass; hold
class again    result, then ``signoff run ... --only                         +11.4 ps at FF; own skew and idle power still
               parasitics,slack,electrical,goals -j 2``                      fail
c1             the tree step again on r22's placement with the long leaves   latest sink no earlier, more pads; not kept
               split before the trim and the padding
=============  ============================================================  ==============================================

The figures below name the step. The flow stages before the ECO were
repeated exactly: r22's placement and global route give trial a1's figures
(``runs/r21_setup_classes.rst``) to the 0.1 ps, and its detailed route is
at 8 and 12 threads as in release 1.1.

Route
-----

Synthesis 3 min 1 s, floorplan 56 s, global placement 3 min 19 s, resize
1 min 54 s, detailed placement 1 min 47 s, tree step 5 min 49 s, global
route 8 min 7 s (WNS +30.4 ps at SS on its estimates, no overflow, no hold
violation), detailed route 1 h 14 min 48 s at 12 threads with a peak of
30.1 GB. The router's markers after each pass were 21,514, 2,996, 2,174,
62, 1 and 0 (release 1.1: 21,297 after the first pass).

Closure ECO
-----------

The clock class split five slow clock leaves and gave one far-loaded branch
a repeater. On its first run it stopped when it cut a leaf into three
parts: the copies took the names ``clksplit_1`` and on, which the tree step
had already used for its own 87 copies, so ``dbInst_create`` returned
nothing. ``bb4ee6a`` skips a name that the database holds. Where none is
taken, as at the tree step, the names are the same as before.

The hold class found 63 endpoints under +12 ps at FF (15 under +6 ps from
input ports, the worst -10.3 ps on ``ld1_mask[4]`` into a lookup pipe
copy register) and repaired all of them with the first step, so the smaller steps
(HB3xp67, HB2xp67, HB1xp67, ``ECO_HOLD_STEPS``) were not needed: repair_timing
inserts a cell only where the endpoint's setup slack at SS exceeds that
cell's delay, and no endpoint under +12 ps had less. The steps were tried
on r22's tree-step database at a 25 ps margin, where they put 6,113
``HB2xp67`` cells and no ``HB4xp67`` (HB2xp67 at SS 61 to 67 ps and at FF 29
to 32 ps, against HB4xp67's 83 to 106 and 40 to 48 ps, on that placement).

Sign-off of the resumed run found two faults of the hold class, both absent
from release 1.1's ECO:

* Net ``_002406_`` (``u_lookup_pipe.gen_pipe[1].s4_mask[4]`` to a scan
  input and an OR gate) had no wire. No cell on it had changed. When a hold
  buffer costs setup, repair_timing restores the netlist from its journal,
  but the driver's wire was already gone, and the ECO routed only the nets
  of changed cells. The open net also gave the worst hold, +0.6 ps at FF
  and +3.6 ps at TT, on a path with no wire. ``b22534e`` routes again every
  net that the repair left without a wire.
* ``hold22947``, an ``HB4xp67`` that repair_timing placed halfway between
  its driver at x = 52 um and its two loads at x = 101 um, slewed 330 ps at
  SS into them against the 320 ps limit. On its estimate it had shown no
  violation. ``b22534e`` moves every hold cell of the speed grade to the
  middle of its loads (``ECO_HOLD_AT_LOADS``), so that the original driver
  drives the long wire.

======================  ===================  ===================
Sign-off figure         r22, resumed         r22, hold class
                        (``bb4ee6a``)        again (``b22534e``)
======================  ===================  ===================
Setup SS / TT / FF      +12.3 / +225.4 /     +12.8 / +244.7 /
                        +303.2 ps            +317.9 ps
Hold SS / TT / FF       +11.7 / +3.6 /       +17.0 / +19.4 /
                        +0.6 ps              +11.4 ps
Shift mode setup SS     +1,012.3 ps          +1,012.3 ps
Nets open               1                    0
Slew over the limit     3 pins, 330 ps       0
Hold goal (+6 ps)       missed               met (+11.4 ps)
Verdict                 FAIL                 subset only (4 checks)
======================  ===================  ===================

The second column is a subset of sign-off (parasitics, slack, electrical
and goals; the goals check stopped on the figures that the subset does not
measure), so it is not a verdict. The resumed run's full sign-off passed
every other check: placement, size, structure, grid, crossings, design,
equiv, macros, corners, bench, coverage, power, clocks (clock slew 49.6 ps
at TT, port skew 44.9 ps), constrained, exceptions, sdc, gatesim, ir
(1.23%), drc, mutants and rtl. It counted 73,659 placed cells (release
1.1: 72,309) and 763,011 um of wire.

Worst setup at SS, on the second column's database: +12.8 ps, lookup
compare and select (an entry's byte mask into the lookup pipe's stage-2
wait flag), then +17.0 ps on the same class and +21.4 ps from an entry mask
into a forward read clock gate.

Flow timing against sign-off
----------------------------

``scripts/flow_timing.tcl`` on the second column's database, with the hold
class's written constraints, ``flow/timing_900.tcl`` and the same
extraction, read setup +12.8 ps and hold +17.9 ps at SS, setup +318.3 ps
and hold +11.4 ps at FF, against sign-off's +12.8, +17.0, +317.9 and +11.4
ps. The speed grade's flow times what sign-off times within 0.9 ps. Every
written constraint file of the run has its derates (eight lines) but the
clock class's, which removes them on purpose (``runs/r21_setup_classes.rst``).

Own scripts
-----------

============================  ==========  =========================  =========================
Script                        Limit       r22, resumed               r22, hold class again
============================  ==========  =========================  =========================
SLVT share                    25%         3.9% (2,838 of 73,659)     3.9%
Clock skew at SS / TT / FF    80 ps       113.3 / 94.0 / 83.8        112.7 / 93.5 / 83.4
Insertion at SS               350 ps      383.5 ps                   382.8 ps
Idle power at TT              15%         19.5% (6.44 of 32.96 mW)   19.5% (6.44 of 32.96 mW)
Scan shift, reset, outline    pass        pass (49.5%, 1.400)        pass (49.5%, 1.400)
============================  ==========  =========================  =========================

Why the tree misses
-------------------

The latest sinks at SS are the drain's read index registers, under the
drain read clock gate, at 383.5 ps; the earliest core-clock sinks, which
the trunk clocks directly, arrive at 270.2 ps. Release 1.1's tree had 72.1
ps and 323.8 ps.

The difference starts at the tree step. On the placement estimates of the
tree step, the latest sink of the speed grade was at 391.4 ps, against
334.6 ps in release 1.1 (the tree step of ``b22534e`` run again for release
1.1 from an empty folder, ``make cts``). The latest branches lie under
clock gates whose subtree has three buffer levels and a last stage of 66
ps into sinks that the timing-driven placement spread out (the drain read
clock; the lookup pipe 0 stage-1 clock at 65.5 ps). ``flow/clock_trim.tcl``
then pads every clock gate whose branch ends early with a ``BUFx24``
against that latest sink: 195 gates in r22 (up to three pads in a row),
against 13 in release 1.1. The pads sit above the clock gates, where the
clock runs while the block idles: the ungated part of r22's tree has 529
buffers, 195 of them the pads, and the idle clock power is 5.69 mW of the
6.44 mW idle figure. The flow's configuration records the same effect
before release 1.0: 237 ungated ``BUFx24`` gave 15.9% idle power.

Trial c1 split the long leaves (``clock_split_wide_leaves``) before the
trim and the padding, on the view that the pads chased leaves that the
split would shorten. The latest sink stayed at 392.2 ps and 230 gates were
padded, so the late branches are not the long leaves, and the change was
not kept.

Nor is the clock gates' placement the difference. Measured on the
placements (``3_place.odb``) of r22 and of release 1.1's rebuilt tree step,
60 and 70 of the 263 gates lie more than 30 um (Manhattan) from the centre
of the sinks below them, with the same gates worst in both and the same
spans (the drain read gate 49.9 and 46.5 um from its sinks' centre, its 63
sinks spanning 139 um in both).

What a next attempt should address, from these figures: the depth and the
last stage of the late gated subtrees (the tree builder's clustering and
buffering under the gates, which differ while the placement of gates and
sinks does not), and padding that does not put large buffers above the
gates.

The resumed run's ``--record`` wrote 22 rows for ``stb_900`` into the
clone's ``runs/signoff.csv``; they are not committed, since that run was
not signed off.

Memory
------

Run r24 was started at 09:44 UTC beside the resumed run's ECO and
sign-off. Its detailed route was killed at 10:25 with 25.9 GB, when
sign-off's tools took about 23 GB beside it (48 GB in all). Sign-off may
not share the machine with a detailed route either.

Placement
---------

``make picture PICTURE_DB=build/stb_900/results/asap7/stb/eco/6_final.odb
PICTURE_PNG=... RUN=r22`` drew the second column's database into
``doc/images/stb_900_placed.png`` (generated by
``scripts/layout_picture.py``), in the colours of release 1.1's picture.

Pins
----

``make pin-orders-900`` on the second column's database wrote the pin
orders and found them equal to release 1.1's (``doc/pin_orders/base``,
``diff -r`` empty). The macros are placed by the same ``flow/macros.tcl``.

Not done
--------

No clean run of the final ECO files signed off: the second column is the
resumed run's routed base with the hold class of ``b22534e`` and a subset
of sign-off. ``fc5fb5b``, after it, changes only the nets that the ECO's
message lists (those that lost their wire, without the changed cells'
nets); the nets routed again are the same. No release run and no views of
the speed grade. Trial
c1 was judged at the tree step only, on placement estimates, and ran its
tree step at 4 threads. Release 1.1 was not rebuilt from a clean checkout
after its build files changed (see the README's open list).
