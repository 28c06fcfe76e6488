Integration notes
=================

The store buffer ``stb`` is one flat, hard block per core. Its pin sides
assume the load pipes to the west, the store pipes and the reorder buffer to
the north, and the L1 data cache to the east. It runs on the
core clock and on the slower ring clock, has its supply pins on M9, and is
delivered as two databases: the base, and the planned revision that moves
the drain link to the south edge. This page lists what you need to place it
on the chip. The port behaviour is in the Rhyolite-STB interface and the
internal design in the Rhyolite-STB specification.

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

Inside the block the clock tree is built to 80 ps of skew and 350 ps of
insertion delay. The port budgets below count from the mean clock arrival at
the block's registers, so the chip's tree must deliver the ``clk`` pin about
350 ps ahead of the clock at the neighbours' registers. The two clocks cross
only through two-flop synchronizers inside the block, so no timing relation
between them is needed.

In shift mode both clocks run at 10 ns and ``scan_en`` is high. Chains 0 to
7 shift on ``clk`` and chain 8 on ``ring_clk``. Each chain inverts at every
flip-flop, because the scan cell has only an inverted output, and its order
follows the placement. Take both from the delivered netlist when you
generate test patterns.

Resets
------

``rst_n`` resets the core side and ``ring_rst_n`` the ring node. Both are
asynchronous and active low, and each is synchronized inside the block into
its own domain. They can be asserted together or alone.

* Hold each reset low for at least four cycles of its own clock, with that
  clock running. The reset reaches the logic on the second edge and clears
  it on the third.
* After ``rst_n`` rises, the block takes requests from the cycle that
  follows the second ``clk`` edge sampling it high, and raises its readies a
  cycle later.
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

============================== ====== ============== =========== ===========
Ports                          Edge   Clock          Input (ps)  Output (ps)
============================== ====== ============== =========== ===========
``ldN_``                       West   ``clk``        530         470
``lpaN_``                      West   ``clk``        530         470
``saN_``, ``spaN_``, ``sdN_``  North  ``clk``        470         470
``rob_``                       North  ``clk``        590         590
``dr_``                        East   ``clk``        470         470
``ring_``                      South  ``ring_clk``   4,000       4,000
``scan_en``, ``scan_in``,      South  ``clk``        590         590
``scan_out`` bits 0 to 7
``scan_in``, ``scan_out``      South  ``ring_clk``   4,000       4,000
bit 8
============================== ====== ============== =========== ===========

In shift mode every scan port has 3,000 ps on its clock. In functional mode
``scan_en`` must be held low.

Every input reaches a register before any logic, and every output leaves a
register, with two exceptions. ``dr_ready`` drives the load enable of the
drain output registers and the drain pointer directly, because a registered
ready would send each store twice or halve the drain rate. The L1 must
therefore deliver ``dr_ready`` within its 470 ps budget, and no path runs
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
   * - East edge, from 2 um to 40 um above the south-east corner
     - ``dr_``
   * - South edge, from the west corner to the centre
     - ``ring_in_``, ``ring_node_id`` and ``ring_out_`` together, then
       ``ring_clk`` and ``ring_rst_n``, then ``scan_in``, ``scan_out`` and
       ``scan_en`` together, then ``rst_n``, then ``clk`` nearest the centre

Within a group the pins are sorted by bit number, and by name within one bit
number, with the single-bit ports first, so the buses of a group are
interleaved bit by bit. The pin-order files delivered with each database give the exact
position of every pin, and the neighbours' floorplans should follow them.

Planned revision
----------------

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
=============================== ================ =============================

The revision is made as an engineering change on the routed base, by a
script. The clock tree is frozen, so no clock cell is added, removed,
resized or moved. The macros stay in place, at most 2% of the standard cells
are added or moved, and the netlist stays equivalent to the frozen RTL. The
drain output registers and the ``dr_ready`` enable tree are placed within
15 um of the south-east corner in the base, so they serve both pin
positions. The revision's report gives the clock tree comparison and the
count of disturbed cells.

Power
-----

``VDD`` and ``VSS`` are block pins on M9, part of the block's M8 and M9 mesh.
The supply is 0.70 V nominal and 0.63 V at the slow corner.

The block's limit is a static IR drop of 3% per rail, 21 mV at 0.70 V, with
each macro counted at 1.0 mW, measured from its own M9 pins. The drop in the
chip's grid up to those pins adds to it, so the chip must hold its own share
within what is left of the chip-level limit.

Idle power is part of the package's budget across the 96 cores. With the
buffer empty and the clock running, the standard-cell power must stay at or
below 15% of full load. Clock gates stop every entry, pipeline stage and
macro port that has nothing to do.

Hand-off views
--------------

Each of the two databases is delivered with these views, built by the
Makefile from the repository:

=========== ==================================================================
View        Contents
=========== ==================================================================
GDS         Final layout, with the macro layouts of the kit merged in
LEF         Abstract with the pins, the obstructions and the M9 supply pins
Liberty     Timing model of the block, one file for each corner
Netlist     Final Verilog netlist with the scan chains
SPEF        Extracted parasitics, one file for each corner
SDC         Constraints of the functional and shift modes, with the budgets
            above
Pin orders  Position of every pin on its edge, for the neighbouring blocks
=========== ==================================================================

The Liberty model is written from an SDC without a driving cell on the clock
port, one corner per session, so that its clock-to-output arcs match the
flat timing of the block.
