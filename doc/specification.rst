Rhyolite-STB specification
==========================

Rhyolite-STB is the store buffer of one out-of-order RV64 core in a 96-core
server processor with weak memory ordering. It keeps each store by virtual
address from the moment it is allocated until it has drained to the L1 data
cache. While a store waits, younger loads on either load pipe can take its
bytes without waiting for the TLB. The physical page numbers arrive later, and
a second comparison then squashes any load whose forwarded data turns out to
be wrong, including a load that missed an older store through a synonym.

The block is the Verilog module ``stb``, implemented flat as one level in
ASAP7 at 850 MHz with OpenROAD-flow-scripts. There is one instance per core.
A hardened sub-partition would only add boundary budgets on the lookup path,
which is the critical one, so the block has no hierarchy in the layout.

This document gives the design. The behaviour at the ports, with the timing
rules and the cases in which requests meet, is in the Rhyolite-STB interface.
The budgets and pins for chip integration are in the integration notes.

Function
--------

A store passes through the buffer in these steps:

#. One of two store-address pipes allocates it an entry in program order and
   returns its tag.
#. A store-data pipe writes its data and a store-physical-address pipe writes
   its physical page number, in either order and at any later time.
#. The reorder buffer commits it, or removes it with a flush while it is
   still uncommitted.
#. Once committed, with its data and page written, it drains to the L1 over
   a valid/ready link, in order, one store a cycle.
#. After the drain the entry is held a while longer so that loads which read
   the L1 too early are still checked against it, and is then free.

A load meets the buffer twice. Its lookup compares page offset, byte mask and
a 12-bit partial virtual tag with all older stores and returns the bytes of
the youngest match. Its check, sent when the TLB has translated the load,
compares a 10-bit hash of the physical page with the older stores and
decides whether the forward can stand.

The rate goals are two store writes to different banks, two lookups and one
drain in every cycle.

Entries and pointers
--------------------

The buffer is a circular queue of ``ENTRIES`` entries, 81 in the design as
built. Any multiple of the bank count from 80 to 112 is legal, and the RTL is
also kept working at 96 and 112. The entries are interleaved over ``BANKS``
macro banks, three up to 96 entries and four above. Entry *e* lives in bank *e* mod ``BANKS``, row *e* div ``BANKS``.
Neighbouring stores therefore sit in different banks, which lets two
allocations, two data writes of neighbouring stores and a drain proceed in
one cycle without meeting in a bank.

A store tag has a wrap bit above the entry index, so that a full buffer and
an empty one can be told apart. Each entry keeps these fields in
flip-flops:

================ ====== ======================================================
Field            Bits   Use
================ ====== ======================================================
Page offset      9      Virtual address bits 11 to 3, for lookups and checks
Partial tag      12     Virtual address bits 23 to 12, for lookups
Byte mask        8      Bytes written within the doubleword
Data written     1      The data write has reached the macros
Page known       1      The page write has reached the page macro
Page hash        10     Fold of the physical page number, for checks
Forward block    1      An uncorrectable forward word was read
================ ====== ======================================================

The data and the full page number are kept in the macros.

Five pointers walk the queue in order. From oldest to youngest they are:

============ =================================================================
Pointer      Marks
============ =================================================================
``free``     The oldest entry still held. Checks search from here.
``visible``  The oldest entry that the L1 may not show yet, because it is
             not drained or was drained at most ``VISIBLE`` = 4 cycles ago.
             Lookups search from here.
``drain``    The oldest entry not yet drained
``commit``   The oldest entry not yet committed
``tail``     The next entry to allocate
============ =================================================================

``visible`` and ``free`` follow ``drain`` through delay lines of drain events,
4 and ``HOLD`` = 16 cycles long.

Sv39 gives a 39-bit virtual address and a 44-bit physical page number, so
the physical address has 56 bits. The page offset is not translated, so a
comparison of offsets never aliases. This rests on the Sv39 page format
(Working with RISC-V, part 2, section "Memory Management Unit") and on
page-offset indexing that never aliases (Fursoy Slice-1 readme, section
"Microarchitecture Highlights", on its VIPT-safe caches). Only bits 23 to 3
of the virtual address enter the buffer. Two stores whose addresses differ
only above bit 23 alias in the partial tag, and the check catches the
resulting wrong forward through the physical page.

Memories
--------

Each bank has five ``fakeregfile_32x46`` macros of the ASAP7 kit, 15 in all
with three banks. A macro is 6.08 x 16.8 um with one read port and one write
port, and all its signal pins lie on the left edge on M4.

.. list-table::
   :header-rows: 1
   :widths: 22 40 18 20

   * - Macro
     - Row contents
     - Read by
     - Written by
   * - Forward low and high
     - 32 data bits, 4 byte enables, 3 zero bits and 7 check bits
     - Lookups, drain re-reads
     - Store data
   * - Drain low and high
     - The same as the forward copy
     - Drain
     - Store data
   * - Page
     - 44-bit page number and 2 parity bits
     - Checks, then the drain
     - Store physical page

The data word is protected by a Hsiao SEC-DED (46,39) code over bits 38 to
0, with the check bits in bits 45 to 39. The low half holds data bits 31 to 0
and mask bits 3 to 0, the high half the rest. Bit 44 of the page word is the
even parity of page bits 21 to 0 and bit 45 that of bits 43 to 22.

Each data write goes to the forward and drain copies together, so the
lookups and the drain read from separate ports. The only exception is the
drain's second read after an uncorrectable word. The page macro has one read
port, shared between the checks and the drain by the arbitration described
under `Check`_.

Each macro is reached through the wrapper ``stb_ram_32x46``, which also
holds the clock gates of its two ports. The testbench uses the project's own
behavioural model of the macro, because the kit's model has other ports and
ORs a write into the old word.

Allocation
----------

The two store-address pipes present up to two stores a cycle, pipe 0 with the
older. Each takes the entry at ``tail`` and the next one, writes the address
fields and mask into the entry, and clears its data-written, page-known and
forward-block bits. The ready of both pipes is one registered signal, derived
under `Ready thresholds`_. The tag of each store is returned in the cycle
after its transfer.

Data and page writes
--------------------

Each of the two data pipes and the two page pipes has an input register and
a queue of four places. The write joins its queue in the cycle after the
transfer, still as raw data or page number. The head is encoded in the cycle
in which its write is presented: the data with the entry's byte mask into
two SEC-DED words, the page into its parity bits and hash. Each cycle the
heads of both queues of one kind present their writes, one per bank. When both heads
want the same bank, pipe 0 goes first. Stores come in program order and
neighbours sit in different banks, so the pipes sustain two writes a cycle.

Data written and page known are set in the cycle in which the macro write is
presented, and not when the queue accepts the request. A read is launched
only on a later edge than the write to its row, so the drain and the lookups
never read a row before its word is in it. A write whose tag is no longer
allocated when it reaches the head, or that a flush has removed, is dropped
there.

Lookup
------

A lookup searches the entries from ``visible`` up to its ``store_tag``, the
tag of the first store younger than the load. An entry is a candidate when
its page offset and partial tag equal the load's and its mask overlaps the
load's mask. The youngest candidate is F.

The comparison runs on all entries in parallel. The load address is held in
four copies of the input register, one for each quarter of the array. The
youngest-older select is a find-last over two age segments of the circular
window, the entries below the index of ``store_tag`` and the entries from
the index of ``visible`` up, with the first segment taking priority. Both
segment results are registered as one-hot vectors, and the choice between
them is made in cycle 2. Made at the end of cycle 1, the choice fanned out to
every select bit and cost about 240 ps of buffering after placement. The
window vectors are registered one cycle ahead from the pointers, so they cost
nothing in the compare cycle.

The answer is none without F, hit when F's bytes can be forwarded, and retry
otherwise. A hit reads F's row from the forward copy of its bank, corrects
it, and assembles the bytes under the load's mask. The response also flags
a ``store_tag`` beyond ``tail``, which tells the core that an older store
has not been allocated yet.

Both load pipes have a fixed latency. A lookup always answers six cycles after
it is at the ports, whatever happens to its read, so that a read which slips
a cycle never meets the response of the next request. Each bank gives one
forward read a cycle. A lookup takes the read in its own slot or the next,
and a lookup waiting for its second slot beats a new one. Data read in the
first slot is held a cycle so that both slots leave at the same time. Two
lookups of the same row share one read. A lookup left without a read
answers retry.

Check
-----

The check compares the load's physical page hash, page offset and mask with
the entries from ``free`` up to ``store_tag``. It squashes the load in four
cases:

* the load was a hit, and F is outside the window, or F's page is unknown,
  or the full page number of F differs from the load's,
* an entry younger than F (or any entry when the load was not a hit)
  matches by hash, or overlaps with its page still unknown,
* ``store_tag`` is beyond ``tail``, because an older store is not
  allocated yet and could lie between the load and F,
* F's page could not be read in time or has a parity error.

The hash is the XOR fold of the 44-bit page number into 10 bits. A hash
match with a different page squashes a load that was right, which is safe
and rare. A load's data is final only after a check that does not squash.

F's page is read from the page macro of its bank, in the check's own slot or
the next. The drain reads pages into a read-ahead queue of two from the same
port. When that queue holds fewer than two pages and a committed store waits,
the drain takes the port first, and otherwise a waiting check wins, then
check 0 and check 1. Without this rule a load that polls a flag written
by one store, and forwards from it every cycle, would keep the drain of that
store off the page port for ever. A check whose F page is unknown squashes
without a read, and a check left without a read squashes. The workload run of
the testbench reports the share of checks squashed for a busy port.

Commit, flush and fence
-----------------------

The reorder buffer commits up to three of the oldest uncommitted stores a
cycle. A flush removes the stores from the flush tag to the youngest, after
the allocations of its own cycle have been taken. An allocation in the flush
cycle is kept when its tag is older than the flush tag and removed
otherwise, and ``tail`` is set back to the flush tag. A flush tag beyond
``tail`` after those allocations names stores that are still in the core.
Such a flush removes nothing, and ``tail`` advances by the allocations alone.
Writes that are waiting for removed entries are dropped.

The flush tag is never older than ``commit`` and at most ``ENTRIES`` - 1
tags beyond the new ``tail``, so its distance from ``free`` is below
2 x ``ENTRIES`` and tells the two cases apart. The queue control compares
that distance with the registered occupancy plus each possible allocation
count, so only one distance is computed behind the flush input register, and
it computes the store-address ready for both outcomes ahead of the select.
An allocation that its own cycle's flush removes still writes its entry,
which then lies beyond the new ``tail`` and is free. The compare therefore
stays off the write enables of the entries. The issue registers of the write
pipes order tags by their wrap bit, which is only right within ``ENTRIES``
tags, so they ignore a flush tag more than ``ENTRIES`` tags beyond ``free``.
Such a flush is always beyond the tail.

A fence takes ``commit`` as its target. Until ``drain`` reaches the target,
the drain ignores the watermark, the age rule and the drain pause, and the
fence is then answered with a one-cycle pulse. A translation fence must see
every older store drained before it completes, as the Fursoy Slice-1 readme
describes for its SFENCE.VMA store-queue drain (section "Microarchitecture
Highlights"). Held entries do not delay the pulse, because they are already
in the L1. Stores younger than the target are not waited for, allocated or
not, so the pulse can come while younger stores wait in the buffer. They
cannot commit before the fence retires, and the core flushes those that it
translated before the fence.

Drain
-----

The drain sends the oldest committed store once its data is written and its
page is known, and one of these holds:

* the committed stores not yet sent reach the drain watermark,
* a fence is pending,
* the oldest has waited 64 cycles since its commit.

The watermark lets software keep a few committed stores in the buffer for
forwarding, and the age rule bounds the time a store can stay invisible to
other cores. The drain pause bit stops new drains until it is cleared or a
fence arrives.

The drain reads the two halves of the drain copy from their own read port
and the page from the read-ahead queue, decodes and corrects the data and
loads the link's output registers. ``dr_valid`` then holds its payload until
``dr_ready``. ``dr_ready`` drives the load enable of the output registers
and the drain pointer directly, without a register. A registered ready would
either send each store twice or drop ``dr_valid`` after each transfer and
halve the drain rate.

ECC and parity
--------------

Single-bit errors are corrected and counted, on either copy. The outcomes of
the other errors are chosen so that no wrong address, byte or mask ever
reaches memory:

* An uncorrectable forward word makes the lookup answer retry and sets the
  entry's forward-block bit, so later loads wait for the drain.
* An uncorrectable drain word is read again from the forward copy of the
  same row. The re-read takes the bank's forward port ahead of the lookups.
* A store whose data is uncorrectable in both copies, or whose page fails
  parity at the drain, retires without a handshake. The error is counted and
  the sticky error bit in the ring node is set.
* A page parity error on a check's read squashes the load.

Errors are not scrubbed, because each entry is rewritten at its next
allocation. The ECC-correct disable bit turns every nonzero syndrome into an
uncorrectable error, which lets you test the uncorrectable paths with single
injected errors.

Ring node
---------

The ring node sits on ``ring_clk``. It answers reads and writes addressed to
its node number and keeps the control, watermark, counter and status
registers listed in the interface.

Each ring link has a valid and a ready. A packet that crosses ``ring_in`` is
captured by the input register and moves into the ``ring_out`` register in
the next cycle, so with ``ring_out_ready`` high it passes in two ring cycles,
one packet a cycle. ``ring_out_valid`` holds its packet until
``ring_out_ready`` is high. A packet that cannot move on waits in a skid of
two places, and the oldest waiting packet moves first. ``ring_in_ready`` is
registered and high in a cycle only when the skid was empty at the end of
the previous one. Because both the ready and the input are registered, a
packet can still arrive in each of the two cycles after ``ring_out`` stalls,
and the skid needs a place for each. The node therefore holds up to three
packets with ``ring_out``.

A request is answered, and a write takes effect, in the cycle in which the
packet moves into the ``ring_out`` register, so exactly once however long it
waits. ``ring_out_ready`` drives that move directly, without a register, for
the same reason as ``dr_ready``.

The registers live on the ring side. ``stb_handshake`` copies the control
bits and the watermark to the core side continuously, with a toggle request
and acknowledge through two-flop synchronizers. In the other direction it
carries counter increments and an occupancy snapshot, which the ring side
adds with saturation. The exchange restarts by itself after either reset, so
neither side needs to know that the other was reset.

Pipelines
---------

Cycle 0 is the cycle in which a request is at the ports, and the input
registers capture it at its end.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Cycle
     - Lookup
     - Check
   * - 0
     - Input registers, four copies of the address
     - Input registers
   * - 1
     - Compare on every entry, find-last in both age segments, both one-hot
       results registered
     - Hash, compare and windows on every entry, OR reduce, page-port
       arbitration, address of F's page (own slot)
   * - 2
     - Segment choice gives F. Data written, forward block and mask of F
       sampled, row encode, forward-port arbitration, forward macro address
       (own slot)
     - Page data and 44-bit compare, or address in the next slot
   * - 3
     - Macro data, SEC-DED correction and bank select, or address in the
       next slot
     - Page data and compare of the next slot
   * - 4
     - Byte assembly
     - Squash register
   * - 5
     - Response register
     - Response at the ports
   * - 6
     - Response at the ports
     -

The store-side pipes are shorter:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - Data and page write
     - Allocation and reorder buffer inputs
   * - 0
     - Input register
     - Input registers
   * - 1
     - Join the queue
     - Entry fields written, ``tail``, ``commit`` and flush applied
   * - 2
     - Queue head encoded and presented to the macro, data written or page
       known set
     - New pointers seen by lookups and checks at the ports in this cycle

The drain reads the drain copy of the next stores ahead of the link, decodes
their data and takes their pages from the read-ahead queue, so that a store
can follow another in every cycle. A re-read from the forward copy returns
two cycles after its grant.

Clocking
--------

=============== ============== =================== ============================
Clock           Port           Period              Domain
=============== ============== =================== ============================
Core clock      ``clk``        1.176 ns (850 MHz)  Everything but the ring node
Ring clock      ``ring_clk``   10 ns (100 MHz)     Ring node, asynchronous
=============== ============== =================== ============================

Signals cross between the domains only inside ``stb_handshake``, through
``stb_sync`` two-flop synchronizers. Every word that crosses is held while
its request toggle passes the synchronizer, so the paths between the clocks
are bounded to one core period and have no hold check.

Idle power rests on clock gates, all through ``stb_clock_gate``:

* one per entry for its address fields, enabled by the entry's allocation,
* one per entry for its page fields, enabled by the page write,
* one per pipeline stage, enabled by the stage's valid,
* one per input payload register, enabled by its port's transfer,
* one per macro port, enabled by the port's read or write enable.

With the buffer empty and the clock running, only the valid and pointer
flip-flops and the clock tree up to the gates toggle. The target is a
standard-cell idle power of at most 15% of full load, measured at the
typical corner from the workload's full and idle windows.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous, active-low inputs. Each is
synchronized by ``stb_reset_sync`` into its own domain and used as a
synchronous reset, because the scan flip-flops of ASAP7 have no reset pin.

A core reset alone empties the buffer. The pointers return to zero, the
responses in flight and the queued writes are dropped, and the readies and
``dr_valid`` are held low. The ring node keeps its registers, and the core
side takes the control and watermark again through the handshake.

A ring reset alone returns the ring registers to their defaults, drops the
packets held in the node and holds ``ring_in_ready`` low. Core traffic
continues and picks up the default control and watermark through the
handshake.

No port accepts a transfer while the logic behind it is in reset, and every
input interface has a ready that tells the sender so. ``ldN_ready``,
``lpaN_ready`` and ``rob_ready`` share one register, which is low through
cycle *R* and high from cycle *R* + 1 until the next core reset. The input
registers still capture the raw ports in every cycle. A copy of the ready
delayed by one cycle then qualifies each request behind its register, so no
logic sits between a port and its first flip-flop. ``ring_in_ready`` does
the same on ``ring_clk``. The interface gives the exact cycles.

Scan
----

The design has two modes, functional and shift. In shift mode both clocks run
at 10 ns and ``scan_en`` is high. The scan ports are in the RTL with
``scan_out`` tied low, and ``scan_en`` is the test enable of every clock gate
so that the gated flip-flops shift.

The flow's own scan replacement does not work on ASAP7, so the project's
scripts insert scan on the database:

* After the floorplan, every ``DFFHQN`` flip-flop becomes the ``SDFH`` cell
  of the same drive and threshold under the same instance name. The first
  stage of each synchronizer stays plain and off the chains, because it must
  feed nothing but the second stage.
* After global placement, eight chains are stitched on ``clk`` (``scan_in``
  and ``scan_out`` bits 0 to 7) and one on ``ring_clk`` (bit 8), so that no
  chain crosses a clock domain. Each chain has a buffer at each port, and
  the flip-flops are ordered by location.

The ``SDFH`` cell has only an inverted output, and each flip-flop's scan
input takes the previous one's inverted output. A chain therefore inverts at
every flip-flop, and flip-flop *i* holds the value shifted in inverted
*i* + 1 times. The order is fixed only for a given layout, so the shift test
reads it from the netlist.

Floorplan
---------

The core is a rectangle with an aspect ratio of 1.4:1 at 48% utilization,
186.46 x 132.57 um at 81 entries in three banks (derived under
`Floorplan area`_). The scripts find
macros, banks and pins by query, so three or four banks are placed without
edits.

The floorplan follows the data flow. The load addresses enter from the west,
the store fields from the north, and the drain leaves at the south-east.
The die is 188.62 x 134.73 um, with a 1.08 um margin (four rows) around
the core.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Contents
   * - West band, about 45 um
     - Lookup and check input registers and response logic. The forward
       copies as back-to-back pairs, low half in R0 with its pins facing
       west, high half mirrored (MY) with its pins facing east, 4 um apart.
       The pairs are stacked with channels of up to 20 um, 10 um in from the
       edge and centred on it. Each half's SEC-DED decoder sits on its pin
       side.
   * - Centre
     - The entry array in bank order, with the select and reduce trees in its
       middle
   * - North band
     - Store pipe registers, ECC encoders, bank write queues, commit, flush
       and fence logic. The page macros in a row in its east part, west of
       the drain column, 12 um apart with their pins facing west.
   * - East side
     - The drain copies as back-to-back pairs like the forward copies, 10 um
       in from the east edge, stacked with 10 um channels from 16 um above
       the south-east corner. The strip below them holds the drain output
       registers and the ``dr_ready`` enable tree, within 15 um of the
       corner, so that both the east edge and the east half of the south
       edge are close to them.
   * - South-west
     - Ring node and its synchronizers

Each macro has a 2 um halo. Beside each pin edge, a 5 um strip outside the
halo is held to half density, to leave room for hold buffers at the pins.

Pins
~~~~

=========== ======================================== =========================
Edge        Pins                                     Layers
=========== ======================================== =========================
West        ``ldN_``, ``lpaN_``                      M4 and M6
North       ``saN_``, ``spaN_``, ``sdN_``, ``rob_``  M5 and M7
East        ``dr_``                                  M4 and M6
South, west ``ring_``, clocks, resets, scan          M5 and M7
half
South, east Kept free for the drain pins of the      M5 and M7
half        planned revision
=========== ======================================== =========================

Each bus is ordered by bit so that it runs straight to its registers. The
integration notes describe the pin-order files.

Power grid
----------

The grid keeps its mesh on M8 and M9 so that signals can use all layers up
to M7.

============== ============ ============ =====================================
Layer          Width (um)   Pitch (um)   Use
============== ============ ============ =====================================
M1, M2         0.018        0.54         Rails along the cell rows
M5             0.12         5.4          Vertical straps over the standard
                                         cells
M5 over macros 0.312        2.4          Straps crossing each macro's M4
                                         supply pins
M6             0.288        10.8         Horizontal straps over M5
M8, M9         1.6          10.8         Mesh, block pins on M9
============== ============ ============ =====================================

M6 and M8 both run east to west, so the mesh comes down through via stacks
from M8 to the vertical M5 straps, over the standard cells and over every
macro. At a pitch of 10.8 um, a strap of each supply on M8 crosses every
macro, which is 16.8 um tall. The stacks are at most five cuts tall, because
M6 may be no taller than 640 nm at their pads, and every via array above M4
uses a cut pitch of 80 nm, because the default arrays break the via spacing
rules. Signals stay on M2 to M7.

Clock tree
----------

``clk`` enters on the south edge next to its centre. It is one tree with the clock
gates as its inner nodes. The 30 macro clock pins (25 fF each) are real sinks
of the tree, each behind its own gate, and are balanced with the registers.
Hung on the leaves of the register tree instead, one macro on a BUFx4f leaf
would add 64 ps of delay and 208 ps of slew, most of the skew target. Clock
wires are estimated at 25 ohm/um and 0.18 fF/um before routing, which
brought the placement estimate of run r10's clock nets within about 10% of
their extraction (runs/r11_estimates.rst). After the tree is built,
every leaf whose sinks span more than 50 um is cut into parts of at most
35 um, each on a BUFx8 on the leaf's parent net, and each driver whose
register or macro clock pins are estimated over 70 ps at the slow corner is
upsized. The targets are 80 ps of skew and 350 ps of insertion delay, and
60 ps of clock slew at the typical corner. ``ring_clk`` has its own small
tree in the south-west.

The placement estimate misjudges a few clock nets both ways, so the routed
block is closed on sign-off's extraction by the closure ECO (``make eco``,
clock moves): a leaf whose clock pins read over 55 ps at the slow corner
gets its buffer moved to its sinks or is split again, and a clock net whose
wire makes sinks later than the earliest by more than 70 ps gives its far
loads a copy of its buffer (``eco/clock_skew.tcl``). Only the nets it
changes are routed again. The signed-off block is the ECO's result
(run r15: two buffers added, one moved).

Sizes and margins
-----------------

Figures marked *estimate* are planned and are replaced by measured figures
from the runs as they come.

Size
~~~~

The planned size is 66,437 cells after synthesis, 15 of them macros, and
70,556 standard cells placed, at 81 entries in three banks. Both figures are
measured on run r10, and they replace the statement of work's figure of about
48,000 placed cells, which was an estimate made before the RTL existed.
Nothing was cut or added to move the count.

``ENTRIES`` was set from the first syntheses. At 96 entries the entry array
alone took 327 cells an entry and the full design 68,222 cells, about 42%
above 48,000 before scan, repair and the clock tree. The sizing rule then
points to the smallest legal count, and 80 is not a multiple of three banks,
so ``ENTRIES`` is 81. The first estimate (24,500 cells of entries, 1,200 of
selects and 6,000 for ECC, pipelines, queues and the ring node, 31,700 in
all and 38,000 placed) was short mostly outside the entries. The pipelines,
queues and ECC measure about 35,500 cells, where the estimate gave them
4,500.

Synthesis by unit
^^^^^^^^^^^^^^^^^

The table below is generated by ``scripts/unit_size.tcl``. It runs the
flow's synthesis steps with the flow's settings (LVT cells only, the same
cells to avoid, ``abc`` timed at 1,176 ps at the slow corner) but keeps each
unit of the top level as its own module and flattens what lies inside it.
The clock gates and macros are taken out of their units into rows of their
own. You can run it with::

    UNIT_SIZE_DIR=build/unit_size yosys -c scripts/unit_size.tcl

.. list-table::
   :header-rows: 1
   :widths: 20 9 9 10 52

   * - Unit
     - Cells
     - Flip-flops
     - Area (um²)
     - Derivation
   * - Entry array (``stb_entry_array``, ``stb_age_select``)
     - 31,385
     - 3,750
     - 4,049.1
     - 81 entries of 42 field bits (3,402 flip-flops), four registered
       window vectors of 81 bits and three pointer snapshots (348). The other
       341 cells an entry are the offset, partial-tag and mask compares of both
       lookups, the hash, offset and mask compares of both checks with their
       OR reduce, the window masks and the two find-last selects.
   * - Lookup (``stb_lookup_pipe``)
     - 9,672
     - 1,405
     - 1,255.9
     - Two pipes, each with four address copies, both 81-bit one-hot
       segment results, row encode and forward-port arbitration, two SEC-DED
       decoders, the bank select, byte assembly and three 64-bit data stages.
   * - Check (``stb_check_pipe``)
     - 2,990
     - 459
     - 397.2
     - Two pipes, each with its 44-bit page register and two more page
       stages, the page-port arbitration with the drain, and the 44-bit page
       compare with its parity check in both read slots.
   * - Write queues (``stb_write_pipe``)
     - 14,024
     - 1,762
     - 1,733.5
     - Two data and two page pipes, each with an input register and four
       places (79 bits a data place, 59 a page place), a flush compare on
       every place, the SEC-DED encoders, page parity and hash at the heads,
       and the issue registers that steer two writes a cycle to the banks.
   * - Queue control (``stb_queue_control``)
     - 2,259
     - 232
     - 273.1
     - The five pointers, allocation, commit and flush arithmetic, the fence
       target, the watermark and age rules, and the delay lines of drain
       events for ``visible`` and ``free``.
   * - Drain (``stb_drain``)
     - 6,581
     - 956
     - 787.1
     - Page read-ahead queue, drain-copy read, two SEC-DED decoders, the
       re-read from the forward copy, four output places of 125 bits and
       the 128-bit link register.
   * - Ring node (``stb_ring_node``)
     - 2,265
     - 296
     - 278.9
     - The 48-bit packet registers and their skid of two, the control,
       watermark, counter and status registers, and the saturating adders
       of the counters.
   * - Handshake (``stb_handshake``)
     - 752
     - 168
     - 101.4
     - Held words and toggle synchronizers in both directions between the
       clock domains.
   * - Resets, bank wrappers and top level
     - 24
     - 4
     - 2.5
     - Two reset synchronizers, a tie cell in each bank wrapper, and the
       buffers that synthesis puts on nets passed straight through the top.
   * - Clock gates
     - 263
     -
     - 69.0
     - Two per entry (162), one for the window vectors, two per macro (30)
       and 70 for the pipeline stages, queue places and input registers of
       the other units.
   * - Macros
     - 15
     -
     - 1,236.2
     - Five ``fakeregfile_32x46`` a bank, with their Liberty area. They take
       1,532 um² in the floorplan.
   * - Total, unit by unit
     - 70,230
     - 9,032
     - 10,183.9
     -
   * - Total, flat synthesis of run r10
     - 66,437
     - 9,030
     - 9,963.9
     -

The flat synthesis of the flow is 3,793 cells (5.4%) smaller than the sum of
the units, because it optimizes across their boundaries. It has 2,201 fewer
inverters and 2,159 fewer other cells, and 567 more buffers. The units
cannot be told apart in the flat netlist, so the table gives their shares and
the flat synthesis gives the total.

From synthesis to placement
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The placed count is measured on the final database of run r10 by
``scripts/placed_size.tcl``. Like the SLVT share, it counts standard cells
without fill, decap and tap cells, and it names each cell by the flow step
that made it, which the step writes into the instance name. You can run it
on any stage's database with::

    CHECK_DB=build/stb/results/asap7/stb/base/6_final.odb \
      openroad -no_init -no_splash -exit scripts/placed_size.tcl

.. list-table::
   :header-rows: 1
   :widths: 24 9 10 57

   * - Step
     - Cells
     - Area (um²)
     - Derivation
   * - Synthesis, standard cells
     - 66,422
     - 8,727.7
     - The flat synthesis without its 15 macros.
   * - Synthesis buffers removed
     - -6,924
     - -506.3
     - Global placement removes every buffer of synthesis and buffers the
       placed nets itself (repair, below).
   * - Unused cells removed, cells resized
     - -234
     - -6.1
     - The floorplan removes 234 cells that drive nothing. Repair resizes
       some of the remaining logic, and the 30 macro port gates become
       ``ICGx5``.
   * - Tie cells
     - +727
     - +31.8
     - Each tied pin gets its own cell, 690 of them for the macros'
       write-mask pins, which the wrapper holds high. The nine ties that held
       ``scan_out`` low go when the chains are stitched.
   * - Scan
     - +18
     - +673.1
     - A buffer at each end of the nine chains. The 9,025 flip-flops on the
       chains become ``SDFH`` cells, which adds 671.8 um² (0.074 um² a
       flip-flop) but no cell. The five first stages of the synchronizers
       stay plain.
   * - Port buffers
     - +1,035
     - +75.6
     - A buffer on each of 647 inputs and 388 outputs, added by the flow at
       global placement.
   * - Repair
     - +5,027
     - +557.2
     - Buffers for slew, capacitance and long wires: 4,548 in global
       placement, 361 in the resize step, 4 after the clock tree and 114
       (net) after global route.
   * - Hold
     - +2,000
     - +197.5
     - 1,779 after the clock tree and 221 (net) after global route, 1,773
       of them ``HB4xp67`` delay cells and 227 ``BUFx2``.
   * - Clock tree
     - +2,485
     - +419.8
     - 1,687 SLVT buffers and 798 dummy loads that the tree builder adds to
       balance its branches. Below the clock gates the tree takes 701
       buffers for the entry array, 252 for the write queues, 173 for the
       drain, 161 for the lookup, 86 for the check and 36 for the queue
       control and handshake. The roots of ``clk`` and ``ring_clk``, with
       the pad and delay buffers, take 278.
   * - Placed, run r10
     - 70,556
     - 10,170.4
     - The 15 macros add 1,532 um² and 3,843 tap cells are not counted.

Run r12, the same netlist through the current flow (one padding site a
cell, wire figures fitted on r10's extraction, clock drivers upsized for
slew), placed 72,097 cells, 1,541 or 2.2% above r10's count. By name in the two
final databases, the placement's repair buffers (``place*``) rose from
4,547 to 6,120 and the slew and wire buffers (``load_slew*``, ``wire*``)
from 475 to 783, the repairs' new slew and capacitance margins on the
fitted wire figures; hold buffers fell from 2,000 to 1,640. The planned count stays
r10's measurement, since it is the estimate for the design; a final count
comes from the final database.

The placed count of r10 is 6.2% above the synthesized standard cells. The placer's
buffering replaces that of synthesis, and the repair, hold and clock-tree
cells (9,512 in all) make most of the difference.

Floorplan area
~~~~~~~~~~~~~~

One macro covers 6.08 x 16.8 = 102.1 um². At an average of 0.14 um² a cell:

============================ ================= ================ ================ ================
Item                         Plan, three banks Plan, four banks Synthesis, 96    81 entries,
                                                                entries          placed
============================ ================= ================ ================ ================
Standard cells               6,720 um²         6,720 um²        9,036 um²        9,501 um²
                             (estimate)        (estimate)       (measured)       (measured)
Macros                       15 x 102.1 =      20 x 102.1 =     15 x 102.1 =     15 x 102.1 =
                             1,532 um²         2,043 um²        1,532 um²        1,532 um²
Total at 100%                8,252 um²         8,763 um²        10,568 um²       11,033 um²
Core at 48%                  17,190 um²        18,256 um²       22,017 um²       22,985 um²
Width x height at 1.4:1      155.1 x 110.8 um  159.9 x 114.2 um 175.6 x 125.4 um 179.55 x 128.25 um
============================ ================= ================ ================ ================

The 81-entry column is the placed area of run r03 after detailed
placement: standard cells with scan flip-flops, taps, ties and placement
buffers. The width is the square root of 1.4 times the area, rounded to
whole sites (3,325) and rows (475). Run r05 placed the RTL on this outline
at 48.0%, but the clock tree and the hold buffers then took it to 54.8%
after global route (run r06, 12,624 um² with macros and taps), outside the
48% plus or minus 3 points that the outline must hold on the routed
design. The outline is therefore sized from the area after global route.
Run r07 (current RTL, BUFx24 clock tree) took 12,274 um² on a core of
193.27 x 137.43 um, 46.2%. Run r08 (BUFx8 and BUFx12f clock buffers, fewer
hold buffers) took 11,861 um² on the same core, 44.7%, just under the
band. At 48%, 11,861 um² needs 24,710 um², and 491 rows of 3,453 sites
give a core of 186.46 x 132.57 um (24,719 um²) inside a die of 188.62 x
134.73 um, at 1.400:1. No run has yet placed the design on this outline.

Macro band heights
~~~~~~~~~~~~~~~~~~

The macro pins are on one side only, so a pair placed back to back has its
two pin faces outward and needs no channel between the two halves. A pair is
6.08 + 4 + 6.08 = 16.16 um wide and 16.8 um high. Stacked one by one with
20 um channels, the six forward macros would need 6 x 16.8 + 5 x 20 = 200.8
um of the 132.57 um edge. The bands in the floorplan are:

=============================== ====================== ======================
Band                            Three banks            Four banks
=============================== ====================== ======================
Forward copies, west            3 x 16.8 + 2 x 20 =    4 x 16.8 + 3 x 16.35 =
                                90.4 um                116.25 um
Drain copies, east, from the    16 + 3 x 16.8 + 2 x    16 + 4 x 16.8 + 3 x
corner                          10 = 86.4 um           10 = 113.2 um
Page macros, north, in a row    3 x 6.08 + 2 x 12 =    4 x 6.08 + 3 x 12 =
                                42.2 um wide           60.3 um wide
=============================== ====================== ======================

The forward channels are 20 um wide when the stack fits with 6 um to spare
at the top and at the bottom, and narrower otherwise. At four banks they
shrink to about 16.35 um in this outline. Wires from the west pins can also
pass over the macros on M5 to M7, since the macros block only M1 to M4. The
drain column at four banks needs 113.2 um, which fits the 132.57 um core
height.

The west band is about 45 um wide: 10 um from the edge to the pair for the
low decoders and the pin registers, 16.16 um for the pair, and about 19 um
east of it for the high decoders and the response logic.

Lookup cycle 1
~~~~~~~~~~~~~~

The compare and the youngest-older select must finish in the cycle after the
address is registered, because the forward macros are addressed in the next
one. The budget assumes about 30 ps a logic level in LVT at the slow corner.

======================================================== ======
Step                                                     ps
======================================================== ======
Clock to Q of the address copy                           60
Two buffer levels and about 100 um of wire to a quarter  80
of the array
Offset and partial-tag XNOR and a 22-input AND (9 offset 150
bits, 12 tag bits, mask overlap)
Window and age masks                                     30
Find-last over 96 entries in two age segments            270
Setup                                                    30
Setup uncertainty                                        35
OCV at 5%                                                40
Total                                                    695
Period                                                   1,176
Left for placement spread and wire                       481
======================================================== ======

The margin is kept for the spread of the array, because each address copy
still drives 24 entries of comparators on each pipe and the select reduces
across the whole array. The budget was made for 96 entries, so it also covers
the 81 built. The check's cycle 1 is shorter, since the hash is
three XOR levels and the reduce is an OR tree.

Forward read
~~~~~~~~~~~~

Cycle 3 of the lookup takes the macro's clock to Q of 218 ps plus 10%
derate for the typical-only view (240 ps), a SEC-DED decode of 6 to 8 levels
and a three-way bank select, about 650 ps in all. This is an estimate,
because the macro has only a typical timing model.

Drain ready
~~~~~~~~~~~

``dr_ready`` arrives 470 ps after the clock. After 35 ps of uncertainty,
30 ps of setup and about 40 ps of OCV, about 600 ps remain for the buffer
tree to the load enables of about 135 flip-flops (the 129 output register
bits and the drain pointer). Those flip-flops are placed beside the drain
pins, which move with the planned revision but stay near the same corner.

Hold time of drained entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A drained store must stay in the check window until every load that could
have read the L1 before the store was visible there has been checked. The
loop from the load's cache read to its check compare is:

====================================================== ======
Step                                                   Cycles
====================================================== ======
L1 makes the drained store visible                     4
Lookup latency                                         6
Core's delay from lookup response to check             4
Check input register and compare                       2
``HOLD``                                               16
====================================================== ======

The check window is taken from the pointers of the check's own cycle 0, so
the last two cycles are margin. Lookups search from ``visible`` rather than
``free``. Without that, a load could forward from a store S1 that the L1
already shows while a younger synonym S2 leaves the window before the load's
check.

Ready thresholds
~~~~~~~~~~~~~~~~

Each ready leaves a register, so it is computed a cycle before it is seen
and cannot know the transfers of that cycle or of the cycle in which it is
seen.

* For the store-address pipes, ``tail`` already counts the stores of two
  cycles ago when the ready is computed. Up to two stores a cycle can arrive
  in the two cycles that it does not see, so the ready needs four free
  entries. Three back-to-back pairs into four free entries would otherwise
  put six stores into four entries.
* For each data and page queue, the input register holds the write of two
  cycles ago and is counted. One write a cycle can arrive in each of the two
  cycles that are not seen, so the ready needs two free places of four.
* The load pipes and the reorder buffer inputs take a request in every
  cycle, so their ready depends on the reset alone.
* For the ring node, one packet a cycle can arrive in the two cycles that
  ``ring_in_ready`` does not see, so the ready needs both skid places free.

IR drop
~~~~~~~

The limit is 3% of the supply per rail at the typical corner (0.70 V), so
21 mV on ``VDD`` and 21 mV on ``VSS``, counted from the block's M9 pins. The
chip grid must budget its own drop above them.

The macros set the worst drop. With the workload's activity each macro draws
2.0 to 2.5 mW (sign-off's power of run r10), so up to 3.6 mA, while the
standard cells draw about 30 mA spread over the whole core. The table follows
one macro's current from its M4 supply pins to the M9 pins, with sign-off's
sheet and via resistances.

=================================================== ========== ========
Part of the path                                    Resistance Drop
=================================================== ========== ========
V4 arrays, 11 pin rails by 2 or 3 straps, 4 cuts    0.13 ohm   0.5 mV
  each
M5 straps, 0.312 um (1.5 ohm/um), about 2.5 a macro 1.1 ohm    4.0 mV
  and at most 5.4 um from a stack
Stacks to M8, 20 cuts a level, 2 to 5 a macro       0.45 ohm   1.6 mV
M8, 1.6 um (0.25 ohm/um), at most 5.4 um to an M9   0.7 ohm    2.4 mV
  pin, both ways
Total, one macro                                    2.4 ohm    8.5 mV
=================================================== ========== ========

The estimate of 8.5 mV is 1.2% of the supply, and the standard cells' own
drop comes on top (0.6% on average in run r10). Before routing, the grid of
run r11 was solved on its floorplan with OpenROAD's ``analyze_power_grid``,
the M9 pins as sources, sign-off's resistances, and each of the 15 macros at
2.5 mW: 0.98% on ``VDD`` and 0.89% on ``VSS``. The grid of run r10, whose
macros reached the mesh only through M6 and the core's M5 straps, read 2.54%
and 2.60% in the same solve and 9.02% and 10.59% at sign-off with the cells'
current added. Routed in run r12, the current grid read 0.77% on ``VDD``
(5.42 mV, at a forward macro of bank 2) and 0.70% on ``VSS`` (4.92 mV) at
sign-off, cells and macros together at 49.4 mW of workload power at TT:
below the 1.2% estimated above for the macro path alone, since the solve
spreads each macro's current over all its straps.

Verification
------------

A reference model written from this specification and the interface serves
as the scoreboard of the self-checking testbench, which is written by an
engineer other than the RTL's author. The bench reads ``ENTRIES`` and
``BANKS`` from the configuration register after reset and sizes its model
from them. Each run is named by its plusargs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Contents
   * - ``test=workload``
     - Sustained traffic on every pipe. It prints the store writes, lookups
       and drains a cycle over a steady window, the share of checks
       squashed for a busy page port, and the bounds of a final idle phase
       for the power scripts.
   * - ``test=random``, seeds 1 and 2
     - Random traffic with flushes, fences and ``dr_ready`` stalls
   * - ``test=alias``
     - Synonyms and partial-tag aliases, including the edges of the hold
       window
   * - ``test=conflict``
     - Same-bank lookups and checks on both pipes, with exact latencies and
       read-slot outcomes
   * - ``test=ecc``
     - Error injection into every copy and page macro
   * - ``test=reset``
     - Each reset alone in mid-traffic, with an access on every port in the
       first cycle after it ends
   * - ``test=ring``
     - Every ring register, read and write, counter clears and the
       watermark clamp
   * - ``test=cases``
     - The case files, including one for each finding of the design review
       and each counterexample of the models

The project's own scripts cover what sign-off does not measure: a scan shift
through every chain, a four-state simulation in which no control output is
unknown after reset, the idle-to-full power ratio, the SLVT share, skew and
insertion delay with the macro clock pins, and the floorplan and scan targets
held in CI.

Model checking
--------------

The ordering and replay rules were checked with two Murphi models before the
lookup, check and drain RTL was final. The message model holds the messages
between the core, the buffer and the L1 without timing, and stops on any
message that its receiver does not expect. The pipeline model advances the
lookup, check and drain pipelines one clock edge at a time, with the entry
table, the five pointers, the read slots and the page-port arbitration. Both
run at two entries, two physical pages, one synonym and one partial-tag
alias, and check data, order, ownership and deadlock. The Rhyolite-STB
protocol models document gives their contents, run times and what they leave
out (byte masks, errors, the watermark, the store-side queues, and flush in
the pipeline model among others).

These rules of this specification were settled while the models were
written. Each counterexample is a testbench case whose name starts with
``model_``.

* ``HOLD`` must be at least 14 when the load reads the L1 in its lookup cycle
  0, the L1 shows a store 4 cycles after its handshake and the check follows
  the lookup response by 0 to 4 cycles. ``HOLD`` = 16 leaves two cycles, and
  ``HOLD`` = 8 or 13 fails.
* Searching lookups from ``visible`` rather than ``free`` only lowers the
  squash rate. The data stays right either way, provided that a check
  squashes a hit whose F has left the check window. Without that squash a
  load keeps the bytes of a store that the L1 has already overwritten.
* A check must squash while its ``store_tag`` is beyond ``tail``.
* Queued data and page writes of removed stores are dropped at the flush,
  because the next allocation reuses the tag.
* A committed store waits for its data and page before its drain read, and
  with ``dr_ready`` high it starts within 3 cycles even under polling checks
  on both pipes.
* Among checks waiting for their second slot, pipe 0 goes first, and the
  drain's urgent read beats them.
* ``rob_fence_done`` means that every store committed before the fence has
  crossed the link. The L1 may show the last of them up to 4 cycles later,
  and held entries cover loads in that time.

The message model also lets the core flush the stores after an allocation
that has not reached the buffer yet. Such a flush tag is beyond ``tail``, and
the model checks that it removes nothing. Setting ``tail`` to it instead, as
the RTL at the freeze did, makes the late allocation arrive out of order.

The pipeline model lets a flush reach ``tail`` before a lookup of the next
cycle compares. The RTL instead takes each window from the pointers of the
request's own cycle, so the interface forbids a ``store_tag`` beyond the
flush tag in the flush cycle and the next. A load that follows the flush
cannot then see a removed store in either design. The model also gives each
check its own page read, where the RTL lets two checks of one row share a
read. Sharing only removes squashes for a busy port, so the model's result
still holds.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Module
     - Function
   * - ``stb``
     - Top level
   * - ``stb_entry_array``
     - Entry fields, comparators and window masks
   * - ``stb_age_select``
     - Youngest-older select
   * - ``stb_lookup_pipe``
     - Both lookup pipes and the forward-port arbitration
   * - ``stb_check_pipe``
     - Both check pipes and the page-port arbitration
   * - ``stb_queue_control``
     - Pointers, allocation, commit, flush, fence, watermark and hold timer
   * - ``stb_write_pipe``
     - Data and page input registers, encoding and bank queues
   * - ``stb_drain``
     - Drain, page read-ahead and error handling at the drain
   * - ``stb_bank``
     - The five macro wrappers of one bank
   * - ``stb_ecc_encode``, ``stb_ecc_decode``
     - SEC-DED (46,39)
   * - ``stb_ring_node``
     - Ring protocol and registers
   * - ``stb_handshake``
     - Configuration to the core, counters to the ring
   * - ``stb_reset_sync``, ``stb_sync``
     - Reset and signal synchronizers
   * - ``stb_clock_gate``
     - Clock gate wrapper around the kit's ICG cell
   * - ``stb_ram_32x46``
     - Macro wrapper with its port clock gates

RTL freeze
----------

The RTL is frozen at commit ``e0bf66e``, the first whose placement met
timing within 2% of the period and whose clock tree and global route met
setup (runs r05 and r06). From that commit on, an RTL change needs a reason
from a report, a review finding or a failing test, and the run records
name it.

These changes were made after the freeze:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Change
     - Reason
   * - Flush against allocation (``stb_queue_control``, ``stb_write_pipe``)
     - A flush in the cycle of an allocation dropped the allocation and set
       ``tail`` to the flush tag, even when that tag was beyond ``tail``. A
       store older than the flushed branch, transferred in the flush cycle
       or still waiting in the core, was then lost, and ``tail`` passed
       entries that were never written. The allocations are now taken
       first, and a flush tag beyond the new ``tail`` removes nothing.
   * - ``ldN_ready``, ``lpaN_ready`` and ``rob_ready`` (``stb``,
       ``stb_queue_control``, ``stb_lookup_pipe``, ``stb_check_pipe``)
     - These ports had no ready and took every request from cycle *R* on.
       A sender cannot know cycle *R* exactly, because ``rst_n`` is
       asynchronous and its own synchronizer may release a cycle apart, so
       it could not tell which of its requests were taken.
   * - Ring flow control, ``ring_in_ready`` and ``ring_out_ready``
       (``stb``, ``stb_ring_node``)
     - A packet sent to a node in ring reset was lost, and a node could not
       hold a packet for a neighbour that was not ready. Every input
       interface now has a ready, the ring included.

References
----------

* Working with RISC-V, part 2 of 5, Advanced RISC-V Architectures. Section
  "Memory Management Unit" (Sv39 translation).
* Fursoy Slice-1 readme. Section "Microarchitecture Highlights" (VIPT-safe
  indexing, SFENCE.VMA store-queue drain).
