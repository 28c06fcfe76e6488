Integration notes
=================

The store buffer ``stb`` is one flat, hard block per core. Its pin sides
assume the load pipes to the west, the store pipes and the reorder buffer to
the north, and the L1 data cache to the east. It runs on the
core clock and on the slower ring clock, has its supply pins on M9, and is
delivered as two databases: the base, and the revision for the L1 data
cache's revised floorplan, which moves the drain link to the south edge. This
page lists what you need to place either of them on the chip. The port
behaviour is in the Rhyolite-STB interface and the internal design in the
Rhyolite-STB specification.

Block
-----

=============================== ==============================================
Item                            Value
=============================== ==============================================
Outline                         Rectangle, 1.4:1, at 48% utilization: die
                                188.62 x 134.73 um, core 186.46 x 132.57 um
                                with a 1.08 um margin. Sized from the area
                                of the 81-entry design after global route.
Entries                         81, in three banks
Macros                          15 ``fakeregfile_32x46``
Signal layers                   M1 to M7 (the block routes on M2 to M7)
Supply layers                   M8 and M9 mesh, block pins on M9
Supply nets                     ``VDD`` and ``VSS``
Instances per chip              96, one per core
=============================== ==============================================

The M8 and M9 layers over the block carry its own supply mesh, so chip
signals should not be routed across the block on those layers.

Clocks
------

============== ============ ============ =====================================
Clock          Period       Pin          Notes
============== ============ ============ =====================================
``clk``        1.176 ns     South edge,  Core clock. Setup uncertainty 35 ps,
               (850 MHz)    next to the  hold 8 ps.
                            centre
``ring_clk``   10 ns        South edge,  Asynchronous to ``clk``. Same
               (100 MHz)    west half    uncertainty.
============== ============ ============ =====================================

Both databases have the same clock pins and the same clock tree, because the
revision leaves every clock cell and clock wire as it is. Inside the block
the clock tree is built to 80 ps of skew and 350 ps of
insertion delay. The port budgets below count from the mean clock arrival at
the block's registers, so the chip's tree must deliver the ``clk`` pin about
350 ps ahead of the clock at the neighbours' registers. The two clocks cross
only through two-flop synchronizers inside the block, so no timing relation
between them is needed.

In release 1.1 (runs r19 and r20, on sign-off's extracted parasitics) the block's
own clock tree reads 72.1 ps of skew and 323.8 ps of insertion
at SS (62.8 and 253.9 ps at TT, 60.0 and 217.3 ps at
FF; mean arrival at the port registers 272.4 ps at SS).

Hold margin for the chip's flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A chip's flat timing can read hold inside a block 4 to 6 ps worse than the
block timed alone. Both databases therefore keep at least +6 ps of hold at
every corner and in both modes, with the 8 ps hold uncertainty inside that
figure; sign-off holds them to it (goal on ``hold_slack_ns``). In release
1.1 the worst hold at FF is +11.9 ps on the block and +11.9 ps
on the revision (TT +21.2, SS +26.0 ps on the block). No endpoint
is under +10 ps. The endpoints under +12 ps at FF, which the chip's flat
hold check should read first, are:

* ``gen_bank[0].u_bank.u_page.u_macro/waddr_in[2]``, from the write pipe
  0 page issue row register: +11.9 ps on the block and on the revision;
* ``u_lookup_pipe.gen_pipe[1].gen_copy[3].vaddr[4]$_DFF_P_/SI``, from
  ``scan_in[3]``: +11.9 ps on the block (over +12 ps on the revision).

Release 1.0 had +2.1 ps here (+1.5 ps on the revision), on the load pipes'
address inputs. The closure ECO's hold class now puts a delay cell
(``HB4xp67``) on the data side of every path that was under +12 ps at FF:
34 cells, 17 of them between 17 input pins (``ld0_``, ``ld1_``,
``lpa0_``, ``lpa1_``, ``sd1_``) and their input buffers, and 17 after
registers, mostly the write pipes' issue registers into the banks' macro
write data and address. Those 17 input pins therefore drive a delay cell
instead of an input buffer; their setup at SS keeps more than +280 ps after
the 530 ps budget (``runs/r17_hold_eco.rst``).

In shift mode both clocks run at 10 ns and ``scan_en`` is high. Chains 0 to
7 shift on ``clk`` and chain 8 on ``ring_clk``. Each chain inverts at every
flip-flop, because the scan cell has only an inverted output, and its order
follows the placement. Take both from the delivered netlist when you
generate test patterns.

Resets
------

``rst_n`` resets the core side and ``ring_rst_n`` the ring node, in both
databases alike. Both are asynchronous and active low, and each is
synchronized inside the block into its own domain. They can be asserted
together or alone.

* Hold each reset low for at least four cycles of its own clock, with that
  clock running. The reset reaches the logic on the second edge and clears
  it on the third.
* After ``rst_n`` rises, the block is out of reset from the cycle that
  follows the second ``clk`` edge sampling it high. Its readies rise, and it
  takes its first requests, a cycle later.
* A core reset alone withdraws ``dr_valid`` without a handshake. The L1 must
  drop the store that was on the link, or be reset together with the block.
* A ring reset alone returns the ring registers to their defaults, which
  then reach the core side within 32 ring cycles. Software that set the
  watermark or the control bits must write them again.
* The reset wires are constrained to one core period from the pin, with no
  hold check, because they meet only synchronizers.

Port budgets
------------

Budgets are counted from the mean arrival of the block's clock at its
registers. An input budget is the time after the clock edge at which the
signal reaches the pin. An output budget is the time that the chip may use
after the pin, so the block's own delay to the pin is the period minus that
figure.

The revision changes two rows, marked below. Every other budget is the same
in both databases.

============================== ====== ============== =========== ===========
Ports                          Edge   Clock          Input (ps)  Output (ps)
============================== ====== ============== =========== ===========
``ldN_``                       West   ``clk``        530         470
``lpaN_``, base                West   ``clk``        530         470
``lpaN_``, revision            West   ``clk``        640         470
``saN_``, ``spaN_``, ``sdN_``  North  ``clk``        470         470
``rob_``                       North  ``clk``        590         590
``dr_``, base                  East   ``clk``        470         470
``dr_``, revision              South  ``clk``        470         590
``ring_``                      South  ``ring_clk``   4,000       4,000
``scan_in``, ``scan_out``      South  ``clk``        590         590
bits 0 to 7
``scan_in``, ``scan_out``      South  ``ring_clk``   4,000       4,000
bit 8
============================== ====== ============== =========== ===========

In shift mode ``scan_in`` and ``scan_out`` have 3,000 ps on their clock, and
every other port the widest budget of the functional mode (590 ps, and 640 ps
for the inputs of the revision). ``scan_en`` has no budget. Hold it constant
in each mode, and change it only while both clocks are stopped. In functional
mode ``scan_en`` must be held low.

Every input reaches a register before any logic, and every output leaves a
register, with two exceptions. ``dr_ready`` drives the load enable of the
drain output registers and the drain pointer directly, because a registered
ready would send each store twice or halve the drain rate. The L1 must
therefore deliver ``dr_ready`` within its 470 ps budget in both databases, and no path runs
from ``dr_ready`` to an output in the same cycle. ``ring_out_ready`` drives
the hold of the ring output register and the node's skid buffer in the same
way, within its 4,000 ps budget on ``ring_clk``.

Drive and load are modelled with a BUFx4 (LVT) on every input and 5 fF on
every output.

Pins
----

================== =============================================== ========
Edge               Pins                                            Layers
================== =============================================== ========
West               ``ld0_``, ``ld1_``, ``lpa0_``, ``lpa1_``        M4, M6
North              ``sa0_``, ``sa1_``, ``spa0_``, ``spa1_``,       M5, M7
                   ``sd0_``, ``sd1_``, ``rob_``
East               ``dr_``                                         M4, M6
South, west half   ``ring_``, ``clk``, ``rst_n``, ``ring_clk``,    M5, M7
                   ``ring_rst_n``, ``scan_en``, ``scan_in``,
                   ``scan_out``
South, east half   Free in the base, ``dr_`` in the revision       M5, M7
================== =============================================== ========

The pin counts are 450 on the west edge, 348 on the north edge, 130 for the
drain link and 130 on the west half of the south edge. The pins of each
stretch are spread evenly over it, 2 um in from its ends, and alternate
between its two layers. They come in this order:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Stretch and direction
     - Groups in order
   * - West edge, from south to north
     - ``ld0_``, ``ld1_``, ``lpa0_``, ``lpa1_``
   * - North edge, from west to east
     - ``sa0_``, ``sa1_``, ``rob_``, ``sd0_``, ``sd1_``, ``spa0_``,
       ``spa1_``
   * - East edge, from 2 um to 40 um above the south-east corner (base)
     - ``dr_``
   * - South edge, from 2 um to 40 um west of the south-east corner
       (revision)
     - ``dr_``
   * - South edge, from the west corner to the centre
     - ``ring_in_``, ``ring_node_id`` and ``ring_out_`` together, then
       ``ring_clk`` and ``ring_rst_n``, then ``scan_in``, ``scan_out`` and
       ``scan_en`` together, then ``rst_n``, then ``clk`` nearest the centre

Within a group the pins are sorted by bit number, and by name within one bit
number, with the single-bit ports first, so the buses of a group are
interleaved bit by bit. The drain link therefore starts with ``dr_ready``
and ``dr_valid`` next to the corner on both edges, followed by
``dr_addr[0]``, ``dr_data[0]``, ``dr_mask[0]``, ``dr_addr[1]`` and so on.

The pin-order files give the edge, order, layer and position of every pin
that faces a neighbour, one file for each neighbour and database, and the
neighbours' floorplans should follow them:

========================================= ===================================
Neighbour                                 File in ``doc/pin_orders/base``
                                          and ``doc/pin_orders/eco_top``
========================================= ===================================
Load pipes                                ``load_pipes.txt``
Store pipes and reorder buffer            ``store_pipes.txt``
L1 data cache                             ``l1_data_cache.txt``
Register ring                             ``ring.txt``
========================================= ===================================

They are written from the routed databases by ``make pin-orders``
(``scripts/pin_order.tcl``). West and east edges are listed from south to
north, north and south edges from west to east, and positions are the pin
centres in um from the lower left corner of the die.

Revision for the revised L1 floorplan
-------------------------------------

The L1 data cache has a revised floorplan that awaits approval. Both versions
of the store buffer are delivered, so that either floorplan can be used.

=============================== ================ =============================
Item                            Base             Revision
=============================== ================ =============================
Drain link pins                 East edge        East half of the south edge
Drain output budget             470 ps           590 ps
Load physical-address input     530 ps           640 ps
budget (``lpaN_``)
All other budgets               As above         Unchanged
Database                        Variant ``eco``  Variant ``eco_top``
Sign-off configuration          ``stb.toml``     ``stb_eco.toml``
=============================== ================ =============================

The base database is the routed flow's result after its closure ECO
(``make eco``: a clock class, which moved one clock leaf buffer and added
two clock buffers, then a hold class, which added 34 delay cells on
the data side; runs r19 and r20), which is what ``signoff/stb.toml`` signs off. The
revision is
made as an engineering change on that database by ``make eco-top``, not by
a new run of the flow. The clock tree is frozen, so
no clock cell is added, removed, resized or moved. The macros stay in place,
at most 2% of the standard cells are added or moved, and the netlist stays
equivalent to the frozen RTL. The drain output registers and the
``dr_ready`` enable tree are placed within 15 um of the south-east corner in
the base, so they serve both pin positions, and only the output buffers and
tie cells that stood by the old pins move with them. The revision's run
record gives the clock tree comparison and the count of disturbed cells.

The revision in release 1.1 (runs r19 and r20, ``make eco-top`` on the block, signed
off with ``signoff/stb_eco.toml``; history in ``runs/eco_top.rst``):

=============================== ================ =============================
Item                            Limit            Result
=============================== ================ =============================
Verdict                         SIGNOFF PASS     SIGNOFF PASS, 29 checks
Clock tree                      frozen           identical: no clock cell
                                                 added, removed, resized or
                                                 moved
Logic, ports, outline           frozen           0 changes; equiv, rtl and
                                                 gatesim pass
Disturbed cells                 at most 2%       0.159%: 0 added, 0 removed, 0 resized, 115 moved
Routing of the change           0 markers        242 nets in three groups, then the nets with markers in further groups: 0 markers
Drain outputs                   590 ps budget    met: every output keeps +310.8 ps or more at SS
Load address inputs             640 ps budget    met: sign-off setup passes
Setup at SS; hold               met; +6 ps       +21.2 ps; hold +11.9 ps FF
Clock slew; port skew           60 ps; 58.8 ps   48.1 ps; 25.8 ps at SS
Routing, DRC, IR, lvs           clean            clean; IR 0.77%
Own scripts                     pass             all pass: SLVT 3.3%, skew 72.1 ps SS, insertion 323.8 ps SS, 9 chains shift, 416 cycles known after reset, 48.6% at 1.400
Idle power against the block    within 15%       3.411 mW against the block's 3.411 mW; 12.0% of full load
=============================== ================ =============================

Power
-----

``VDD`` and ``VSS`` are block pins on M9, part of the block's M8 and M9 mesh,
with 17 pin shapes for each supply in release 1.1 (M8 and M9
straps of 1.6 um at a 10.8 um pitch). They are the same in both databases,
because the revision changes no power wiring. The supply is 0.70 V nominal
and 0.63 V at the slow corner.

The IR-drop limit is shared between the levels, since their drops add. The
block takes 3% of the supply on each rail, 21 mV at 0.70 V, with each macro
at the 2.0 to 2.5 mW that the workload gives it, measured from its own M9
pins. The drop in the chip's grid up to those pins must stay within what is
left of the chip-level limit after these 3%. The block of release 1.1
(runs r19 and r20) uses less than that share: sign-off's static analysis, fed over
the M9 pin shapes, reads 0.77% (5.42 mV) on ``VDD`` and 0.71% (4.96 mV) on ``VSS``, at
49.6 mW of workload power at TT. The chip may reserve 1% for the block, or 3% if it
wants the block's margin kept for later revisions.

Idle power is part of the package's budget across the 96 cores. With the
buffer empty and the clock running, the standard-cell power must stay at or
below 15% of full load. Clock gates stop every entry, pipeline stage and
macro port that has nothing to do.

Hand-off views
--------------

Each of the two databases is delivered with these views. ``make views``
writes them from the signed-off databases into ``build/stb/views/eco``
(the base) and ``build/stb/views/eco_top`` (the revision):

=============================== ==============================================
File                            Contents
=============================== ==============================================
``stb.gds``                     Final layout, with the macro layouts of the kit
                                merged in
``stb.lef``                     Abstract with the pins, the obstructions and
                                the M9 supply pins
``stb_SS.lib``, ``stb_TT.lib``, Timing model of the block at each corner
``stb_FF.lib``
``stb.v``                       Final Verilog netlist with the scan chains
``stb_SS.spef``,                Sign-off's extracted parasitics, one file a
``stb_TT.spef``,                corner (the kit has one set of RC rules)
``stb_FF.spef``
``stb_func.sdc``,               Constraints of the functional mode, with the
``stb_func_case.sdc``           budgets above
``stb_shift.sdc``               Constraints of the shift mode
=============================== ==============================================

The Liberty models are written from the functional constraints without a
driving cell, one corner per session, with sign-off's extraction read before
the constraints as sign-off reads them. Read the other way round, the output
nets timed without their extracted wires and the clock-to-output arcs came
out short, by 13.8 to 17.6 ps at SS, 9.2 to 14.1 ps at TT and 6.7 to 12.7 ps
at FF (release 1.1's databases, both revisions; the input checks were the
same either way). Views written before run r20 should be replaced.

OpenSTA's ``write_timing_model`` gives each output one clock-to-output arc:
the latest arrival at that corner, without the OCV derates. There is no
earliest arc. At FF the earliest arrival at ``dr_valid`` is 276.5 ps without
derates and 262.6 ps with the early derate, against 286.2 ps for the latest,
so a top timed on the models reads hold at the receivers of the block's
outputs 9.7 to 23.6 ps better than flat timing. Judge hold into and out of the
block in the chip's flat timing, on ``stb.v`` and the SPEF of each corner; the
models serve setup and early floorplanning. (Figures from OpenSTA on run r19's
database with its FF extraction and ``stb_func_model.sdc``.) The pin orders are kept in the repository, as
described under Pins.

900 MHz speed grade (not released)
----------------------------------

A faster bin of the chip can take the block at 900 MHz in the same
outline, with the same pin positions and macro positions, once release 1.2
is signed off; until then release 1.1 is the only hand-off. What differs
for the chip, from run r22 (``runs/r22_speed_grade.rst``):

=============================== ==============================================
Item                            At 900 MHz
=============================== ==============================================
``clk`` period                  1.111 ns; uncertainty, ring clock, scan mode
                                and reset as at 850 MHz
Port budgets                    the same figures in ps as at 850 MHz, so the
                                block's own share of every ``clk`` path is
                                65 ps shorter; the chip keeps its side
Outline, pins, macros           unchanged: on r22's database ``make
                                pin-orders-900`` gives ``doc/pin_orders/base``
                                unchanged; macros placed by the same
                                ``flow/macros.tcl``
Setup at SS; hold at FF         +12.8 ps; +11.4 ps (hold goal +6 ps met), on
                                r22's routed base with the current closure ECO
Block's clock tree              112.7 ps of skew and 382.8 ps of insertion at
                                SS, over the 80 and 350 ps limits: the mean
                                arrival at the port registers, from which the
                                budgets count, moves with the tree, so take
                                it from the signed-off release
Idle power                      19.5% of full load, over the 15% limit
Drain link revision             not made at 900 MHz
=============================== ==============================================

The views (``make views-900``: Liberty at 1.111 ns) will come with the
signed-off release; none are delivered for the speed grade now.
