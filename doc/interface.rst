Store buffer interface
======================

The store buffer ``stb`` holds the stores of one core by virtual address
until they drain to the L1 data cache. Stores arrive on two allocation pipes
and are completed later by two data pipes and two physical-page pipes. Two
load pipes search the buffer before translation and check the result once the
physical page is known. Committed stores leave in order on the drain link. A
node on the chip's register ring holds the configuration and the error
counters.

This document gives what you see at the ports and in the ring registers,
cycle by cycle. The internal design is in the Rhyolite-STB specification and
the chip-level budgets are in the integration notes.

Conventions
-----------

Cycles
   Cycle *k* is the ``clk`` cycle in which a value is at the ports. It is
   sampled by the rising edge that ends cycle *k*. A response "in cycle
   *k* + 6" is at the ports during that cycle.

Transfers
   A request transfers in a cycle in which its valid and its ready are both
   high. Every input interface has a registered ready: ``saN_ready``,
   ``sdN_ready`` and ``spaN_ready`` for the store pipes, ``ldN_ready``,
   ``lpaN_ready`` and ``rob_ready`` for the load pipes and the reorder
   buffer, and ``ring_in_ready`` for the ring. A sender holds its request
   while the ready is low. ``ldN_ready``, ``lpaN_ready`` and ``rob_ready``
   are low only around a core reset (see `Clocks and resets`_), so outside
   it every request on those ports is taken.

Outputs
   All outputs leave registers and have a defined value in each cycle once
   the block is out of reset. The fields of a response, of the drain link
   and of ``ring_out`` are zero while its valid (or ``done``) is low, and
   ``ldN_fwd_data`` is zero unless the status is hit.

Byte lanes
   Addresses are doubleword addresses (``vaddr[23:3]``). Byte *i* of a
   doubleword is bits 8\ *i* + 7 to 8\ *i* of a data bus and bit *i* of a mask.

``N`` stands for pipe 0 or 1 throughout.

Parameters
~~~~~~~~~~

=============== ======= =====================================================
Parameter       Value   Meaning
=============== ======= =====================================================
``ENTRIES``     81      Entries in the buffer (80 to 112, a multiple of
                        ``BANKS``)
``BANKS``       3       Macro banks, 4 when ``ENTRIES`` is over 96
``HOLD``        16      Cycles a drained entry stays in the check window
``VISIBLE``     4       Cycles a drained entry stays in the lookup window
``AGE``         64      Cycles after which a committed store drains regardless
                        of the watermark
=============== ======= =====================================================

The design also builds at 96 and 112 entries. The configuration register of
the ring node reports ``ENTRIES`` and ``BANKS`` of the built design, and the
rules below hold for any legal size.

Tags
~~~~

A store is named by an 8-bit tag ``{wrap, index}`` with ``index`` from 0 to
``ENTRIES`` - 1. Tags are given out in program order, starting from 0 after a
core reset.

=========================== ==================================================
Term                        Definition
=========================== ==================================================
next(*t*)                   ``{~wrap, 0}`` when ``index`` = ``ENTRIES`` - 1,
                            else ``{wrap, index + 1}``
*a* older than *b*          ``a.index < b.index`` when the wrap bits are equal,
                            ``a.index > b.index`` when they differ
*d*\ (*a*, *b*)             Number of next() steps from *a* to *b*, taken
                            modulo 2 x ``ENTRIES``
[*a*, *b*)                  The tags from *a* up to but not including *b*
*t* beyond tail             *d*\ (free, *t*) > *d*\ (free, tail), with the
                            pointers of the same cycle
Bank and row of a tag       Bank ``index mod BANKS``, row ``index div BANKS``
=========================== ==================================================

Pointers
~~~~~~~~

Five pointers walk the buffer in tag order. They are internal, but the
windows and readies below is defined by their values in a given cycle, so you
need them to predict the responses. The table gives the value of each
pointer in cycle *j* from events at the ports. A store that is retired
without a handshake (see `Memory errors`_) moves the pointers as if its
handshake had happened in the cycle of its retirement.

============ ===================================================================
Pointer      Value in cycle *j*
============ ===================================================================
``tail``     Next tag to allocate. Counts the stores transferred on ``saN``
             in cycle *j* - 2 or earlier. A flush at the ports in cycle *t*
             sets it as given in `Flush`_ from cycle *t* + 2.
``commit``   Oldest uncommitted store. Counts the commits at the ports in
             cycle *j* - 2 or earlier.
``drain``    Oldest store not yet drained. Passes a store from cycle *h* + 2,
             where *h* is the cycle of its handshake.
``visible``  Oldest store that the L1 may not show yet. Passes a store from
             cycle *h* + 5.
``free``     Oldest entry still held. Passes a store from cycle *h* + 17.
============ ===================================================================

Clocks and resets
-----------------

============== ===== ===== ===================================================
Port           Dir   Width Description
============== ===== ===== ===================================================
``clk``        in    1     Core clock, 1.176 ns (850 MHz)
``rst_n``      in    1     Core reset, asynchronous, active low
``ring_clk``   in    1     Ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n`` in    1     Ring reset, asynchronous, active low
============== ===== ===== ===================================================

Each reset is synchronized into its own clock domain by two flip-flops and
acts as a synchronous reset inside. Take cycle *R* as the first ``clk`` cycle
after the second rising edge that samples ``rst_n`` high. The core side is
out of reset from cycle *R*. Every core output is low from the third rising
edge after ``rst_n`` falls, except the two tag outputs, which show 0 and 1
(the tags of the first allocation) during and after the reset. The readies
stay low up to and including cycle *R*. ``ldN_ready``, ``lpaN_ready`` and
``rob_ready`` rise in cycle *R* + 1 and stay high until the next core reset;
the store pipes' readies follow their rules from cycle *R* + 1. No port
takes a request while the logic behind it is in reset, and the first request
taken is one in the first cycle in which its ready is high. Because a sender cannot
know cycle *R* exactly (``rst_n`` is asynchronous, and its own synchronizer
may release a cycle apart from this one), it watches the readies. The same
rules hold for ``ring_rst_n`` on ``ring_clk``, with ``ring_in_ready`` rising
in ring cycle *R* + 1. What each reset does to traffic is given in
`Resets`_.

Store address
-------------

The store address pipes allocate entries in program order. The store on pipe
1 is younger than the store on pipe 0 of the same cycle.

============== ===== ===== ===================================================
Port           Dir   Width Description
============== ===== ===== ===================================================
``saN_valid``  in    1     Store to allocate. ``sa1_valid`` only with
                           ``sa0_valid``.
``saN_vaddr``  in    21    Virtual address bits 23 to 3. Bits 11 to 3 are the
                           page offset, bits 23 to 12 the partial tag.
``saN_mask``   in    8     Byte mask within the doubleword
``saN_ready``  out   1     Registered ready. ``sa0_ready`` and ``sa1_ready``
                           are always equal.
``saN_tag``    out   8     ``sa0_tag`` is ``tail`` in every cycle,
                           ``sa1_tag`` is next(``sa0_tag``)
============== ===== ===== ===================================================

A store transferred on ``saN`` in cycle *k* receives the value of
``saN_tag`` in cycle *k* + 1. A store transferred in the same cycle as a
flush is kept when its tag is older than ``rob_flush_tag`` and dropped
otherwise (see `Flush`_); the tag shown for a dropped store belongs to no
store.

The ready is registered, so it must leave room for stores that arrive while
it is computed. ``saN_ready`` is high in cycle *j* exactly when
``ENTRIES`` - *d*\ (free, tail) >= 4 with the pointers of cycle *j*. Because
``tail`` in cycle *j* already counts the stores of cycle *j* - 2, at most the
four stores of cycles *j* - 1 and *j* are unaccounted for, and the buffer
never overflows.

An allocated store enters the lookup and check windows, and counts for
``tail``, for requests at the ports in cycle *a* + 2 and later, where *a* is
the cycle of its transfer. A lookup or check in cycle *a* + 1 treats it as
not yet allocated.

Store data and physical page
----------------------------

Each store receives exactly one data write and one page write, in either
order, at the ports in cycle *a* + 1 or later.

=============== ===== ===== ==================================================
Port            Dir   Width Description
=============== ===== ===== ==================================================
``sdN_valid``   in    1     Data write
``sdN_tag``     in    8     Tag of the store
``sdN_data``    in    64    Store data in its byte lanes
``sdN_ready``   out   1     Registered ready
``spaN_valid``  in    1     Page write
``spaN_tag``    in    8     Tag of the store
``spaN_ppn``    in    44    Physical page number (Sv39)
``spaN_ready``  out   1     Registered ready
=============== ===== ===== ==================================================

Each of the four pipes has an input register and a queue of four places.
A write transferred in cycle *d* is in the input register in cycle *d* + 1
and joins the queue at the end of that cycle. The head of each queue
presents its macro write when its bank is free. When the heads of pipe 0 and
pipe 1 of the same kind want the same bank, pipe 0 writes first and pipe 1
waits a cycle. Data and page writes use different macros and do not wait
for each other. A write therefore reaches its macro in cycle *d* + 2 at the
earliest, and exactly then when nothing is ahead of it in its queue and, on
pipe 1, pipe 0's head does not want the same bank.

The ready of a pipe is high in cycle *j* exactly when at most two of its
writes transferred in cycle *j* - 2 or earlier have not reached their macro
by the end of cycle *j* - 1. The two writes that can arrive in cycles
*j* - 1 and *j* then always find a place.

A write is dropped when its tag is outside [free, tail) as it reaches the
head of its queue. A flush drops the writes that are waiting for a tag it
removes (see `Flush`_). A dropped write still transfers and leaves no other
trace, and its place can stay in use until it reaches the head of its queue.
A write sent from cycle *a* + 1 on, as required, is dropped only when a
flush removes its store.

The store's data counts as written from the cycle *w* in which its macro
write is presented, and the same holds for its page. The effect on lookups
and checks is given with each of them below.

Reorder buffer
--------------

==================== ===== ===== =============================================
Port                 Dir   Width Description
==================== ===== ===== =============================================
``rob_commit_count`` in    2     Number of oldest uncommitted stores to commit
                                 (0 to 3)
``rob_flush_valid``  in    1     Flush
``rob_flush_tag``    in    8     Oldest store removed by the flush
``rob_fence_valid``  in    1     Fence (translation fence or ordering fence)
``rob_fence_done``   out   1     One-cycle pulse when the fence is complete
``rob_ready``        out   1     Registered ready of the three inputs above
==================== ===== ===== =============================================

Commit
~~~~~~

A commit in cycle *c* may cover only stores transferred on ``saN`` in cycle
*c* - 1 or earlier, so ``commit`` never passes ``tail``. Commits of a cycle
take effect before a flush of the same cycle.

Flush
~~~~~

A flush in cycle *t* first takes the allocations transferred in cycle *t*,
then removes the stores from ``rob_flush_tag`` to the youngest. Let
*tail'* be ``tail`` after those allocations. ``rob_flush_tag`` is not older
than ``commit`` after the commits of cycle *t*, so a committed store cannot
be removed, and it is at most ``ENTRIES`` - 1 tags beyond *tail'*.

* When *d*\ (commit, ``rob_flush_tag``) <= *d*\ (commit, *tail'*), the
  stores in [``rob_flush_tag``, *tail'*) are removed, an allocation of cycle
  *t* among them included, and ``tail`` is ``rob_flush_tag`` from cycle
  *t* + 2. An allocation of cycle *t* whose tag is older than
  ``rob_flush_tag`` is kept with its tag.
* Otherwise ``rob_flush_tag`` is beyond *tail'*: the stores it names are
  still waiting in the core. No store is removed, and ``tail`` is *tail'*.

A store transferred in cycle *t* + 1 receives the value of ``tail`` in cycle
*t* + 2 given above.

A flush removes every write for a removed store that was at the ports in
cycle *t* or earlier, wherever it waits: in an input register, in a queue or
issued to its macro. You send no write for a removed store from cycle
*t* + 1 on, so a write that carries a tag in [``rob_flush_tag``, *tail'*)
from then on belongs to the store allocated again with that tag, and is sent
from the cycle after that allocation.

Lookups and checks at the ports in cycles *t* and *t* + 1 are answered from
the buffer as it stood before the flush, and those from cycle *t* + 2 on
from the buffer after it. Because a removed entry can be allocated again in
cycle *t* + 1, you must not send a lookup or check whose ``store_tag`` is
beyond ``rob_flush_tag`` in cycles *t* and *t* + 1. Such a request belongs to
a load that the flush removed, and its response has an undefined status,
data and squash.

Fence
~~~~~

A fence in cycle *t* takes as its target the value of ``commit`` after the
commits of cycle *t*. Stores younger than the target, allocated or not, are
not waited for, so a fence completes while younger stores wait in the
buffer. Until ``drain`` reaches the target, the drain ignores
the watermark, the age rule and the drain pause. ``rob_fence_done`` is then
high for exactly one cycle, in cycle max(*t* + 2, *h* + 2), where *h* is the
handshake (or silent retirement) of the last store before the target. A
fence that arrives while another is pending replaces the target. A pulse
answers every fence at the ports two or more cycles before it, so a fence in
the cycle before a pulse gets a pulse of its own. Entries that are held
after their drain do not delay the pulse, and stores allocated after the
fence are not waited for.

Load lookup
-----------

A lookup searches the older stores for the bytes of a load, by page offset,
byte mask and partial tag, before the load is translated.

===================== ===== ===== ============================================
Port                  Dir   Width Description
===================== ===== ===== ============================================
``ldN_valid``         in    1     Lookup
``ldN_vaddr``         in    21    Load virtual address bits 23 to 3
``ldN_mask``          in    8     Load byte mask
``ldN_store_tag``     in    8     Tag of the first store younger than the
                                  load, allocated or not
``ldN_load_id``       in    7     Load identifier, returned unchanged
``ldN_ready``         out   1     Registered ready
``ldN_fwd_valid``     out   1     Response
``ldN_fwd_status``    out   2     0 none, 1 hit, 2 retry (3 is never sent)
``ldN_fwd_pending``   out   1     An older store is not allocated yet
``ldN_fwd_data``      out   64    Forwarded bytes
``ldN_fwd_entry``     out   8     Tag of F, zero when the status is none
``ldN_fwd_load_id``   out   7     ``ldN_load_id`` of the request
===================== ===== ===== ============================================

``store_tag`` is not older than ``commit`` and at most ``ENTRIES`` - 1
tags beyond ``tail``. A lookup at the ports in cycle *L* is answered in cycle
*L* + 6, always, whatever the traffic on either pipe.

The lookup uses the pointers of cycle *L*. Its candidates are the stores in
[visible, ``store_tag``) that are also in [visible, tail), whose page offset
and partial tag equal the load's and whose mask overlaps the load's mask.
F is the youngest candidate. The status is:

* none when there is no candidate,
* hit when F's mask covers the load's mask, F's data write was presented in
  cycle *L* + 1 or earlier, F is not blocked for forwarding, forwarding is not
  disabled in the control register, F's row was read in time and the word
  read has no uncorrectable error,
* retry in all other cases.

On a hit, ``ldN_fwd_data`` carries F's bytes in the lanes of the load's mask
and zero in the others. ``ldN_fwd_pending`` is set when ``store_tag`` is
beyond ``tail`` in cycle *L*, whatever the status.

Forward reads
~~~~~~~~~~~~~

A hit needs F's row from the forward copy of F's bank. Each bank's forward
copy gives one read a cycle, and a lookup may use the read in cycle *L* + 2
(its own slot) or *L* + 3 (the next). The read of each bank goes to the first
of:

#. the drain, when it reads a word again after an uncorrectable drain copy,
#. a lookup in its next slot, pipe 0 before pipe 1,
#. a lookup in its own slot, pipe 0 before pipe 1.

Only a lookup that can still hit takes a read: F covers the load's mask, F's
data write was presented in cycle *L* + 1 or earlier, F is not blocked and
forwarding is enabled.

Every lookup that wants the row being read in that cycle is served by the
same read. A lookup not served in either slot answers retry, and its
response still leaves in cycle *L* + 6. A lookup that needs a read is
always served when at most one other lookup at the ports in cycles *L* - 1 to
*L* + 1 needs a different row of the same bank and the drain is not reading
a word again.

Load check
----------

A check compares a load's physical page with the stores that could have
supplied its bytes, once the TLB has translated it. A load's data is final
only after a check that does not squash.

===================== ===== ===== ============================================
Port                  Dir   Width Description
===================== ===== ===== ============================================
``lpaN_valid``        in    1     Check
``lpaN_ppn``          in    44    Load physical page number
``lpaN_vaddr``        in    9     Page offset, virtual address bits 11 to 3
``lpaN_mask``         in    8     Load byte mask
``lpaN_store_tag``    in    8     As for the lookup
``lpaN_fwd_hit``      in    1     The lookup's status was hit
``lpaN_fwd_entry``    in    8     The lookup's ``fwd_entry`` (F)
``lpaN_load_id``      in    7     Load identifier, returned unchanged
``lpaN_ready``        out   1     Registered ready
``lpaN_done``         out   1     Response
``lpaN_squash``       out   1     Replay the load from its lookup
``lpaN_done_load_id`` out   7     ``lpaN_load_id`` of the request
===================== ===== ===== ============================================

You must send the check at most 4 cycles after the lookup response, or
replay the load from its lookup. A check at the ports in cycle *C* is
answered in cycle *C* + 5, always.

The check uses the pointers of cycle *C*. Its window is [free,
``store_tag``) within [free, tail). A store in the window overlaps the load
when its page offset equals the load's and the masks overlap. Its page is
known when its page write was presented in cycle *C* or earlier. It matches
when it overlaps, its page is known and the hash of its page equals the hash
of ``lpaN_ppn``, where

   hash(p) = p[9:0] ^ p[19:10] ^ p[29:20] ^ p[39:30] ^ {6'b0, p[43:40]}.

The check squashes when any of these holds:

#. ``store_tag`` is beyond ``tail``,
#. ``lpaN_fwd_hit`` is set and F is outside the window, or F's page is not
   known, or F's page read was not served, or that read has a parity error,
   or F's page differs from ``lpaN_ppn`` in any of the 44 bits,
#. ``lpaN_fwd_hit`` is set and a store younger than F matches, or overlaps
   with its page not known,
#. ``lpaN_fwd_hit`` is clear and any store in the window matches, or
   overlaps with its page not known.

Otherwise ``lpaN_done`` is high with ``lpaN_squash`` low. A hash match with a
different page gives a squash that was not needed, which is safe.

Page reads
~~~~~~~~~~

Rule 2 needs F's page from the page macro of F's bank. The read is made only
when ``lpaN_fwd_hit`` is set and F's page is known. Each page macro gives
one read a cycle, and a check may use cycle *C* + 1 (its own slot) or *C* + 2
(the next). The read of each bank goes to the first of:

#. the drain,
#. a check in its next slot, pipe 0 before pipe 1,
#. a check in its own slot, pipe 0 before pipe 1.

The drain reads a page only for a committed store whose data and page are
written, and only while its read-ahead queue holds fewer than two pages. The
drain reads the pages of committed stores in tag order, at most six stores
ahead of the oldest store not yet drained.

Every check that wants the row being read is served by the same read. A
check that needs a read is always served when at most one other check at the
ports in cycles *C* - 1 to *C* + 1 needs a different row of the same bank
and no committed store waits to drain. The drain takes the port first when
it is short of pages, so loads that poll one store cannot hold back that
store's drain.

Drain link
----------

=============== ===== ===== ==================================================
Port            Dir   Width Description
=============== ===== ===== ==================================================
``dr_valid``    out   1     Store on the link
``dr_addr``     out   56    Physical address ``{ppn, vaddr[11:3], 3'b000}``
``dr_data``     out   64    Store data. Bytes outside ``dr_mask`` are free.
``dr_mask``     out   8     Store byte mask
``dr_ready``    in    1     The L1 takes the store
=============== ===== ===== ==================================================

A store crosses the link in a cycle in which ``dr_valid`` and ``dr_ready``
are both high. While ``dr_valid`` is high, the payload holds until that
handshake. After a handshake the next store can be on the link in the next
cycle, so the link carries one store a cycle. ``dr_ready`` is used without a
register, because it loads the drain output registers directly. The only
other such input is ``ring_out_ready`` (see `Ring node`_).

Stores cross in tag order, each exactly once. Removed stores and stores
retired for an error do not cross (see `Memory errors`_). The oldest
committed store is started once its data is written, its page is known and
one of these holds in the cycle before:

* the committed stores not yet started, itself included, number at least
  the watermark,
* a fence is pending,
* it was committed at least ``AGE`` cycles ago. The age is counted on an
  8-cycle grid of the commit pointer, so a store committed in cycle *c* is
  started by this rule no earlier than cycle *c* + 67 and no later than
  *c* + 74.

Starting a store means reading its drain copy, and the store is on the link
4 cycles later at the earliest. While the drain pause bit is set, no store is
started unless a fence is pending. A store already started or on the link
goes on to its handshake.

A store committed in cycle *c* is not on the link before cycle *c* + 2.
When a store can start, ``dr_ready`` is high and no error is being handled,
it is on the link within 12 cycles (a planned bound that the testbench
checks). The L1 shows a store to loads within ``VISIBLE`` cycles of its
handshake.

Memory errors
-------------

Each data word is held twice, in a forward copy read by lookups and a drain
copy read by the drain, with SEC-DED check bits on each 32-bit half. Each page
number carries one parity bit for each 22-bit half. Errors are not scrubbed,
so each read of a bad word finds the error again.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Error
     - Outcome
     - Counted in
   * - Single-bit error in a forward-copy word read for a lookup
     - Corrected, the lookup can hit
     - Register 2, corrected
   * - Uncorrectable forward-copy word read for a lookup
     - The lookup answers retry. F is blocked for forwarding until its entry
       is allocated again, and lookups of F at the ports from cycle *L* + 5
       on answer retry without a read.
     - Register 2, uncorrectable
   * - Single-bit error in a drain-copy word
     - Corrected and sent
     - Register 3, corrected
   * - Uncorrectable drain-copy word
     - The row is read again from the forward copy. A good or corrected word
       is sent.
     - Register 3, uncorrectable, then register 2 for the second read
   * - Uncorrectable in both copies
     - The store is retired without a handshake and the sticky error bit is
       set
     - Registers 3 and 2, uncorrectable
   * - Page parity error on a check's read of F
     - The check squashes
     - Register 4
   * - Page parity error at the drain
     - The store is retired without a handshake and the sticky error bit is
       set
     - Register 4

A read of both halves counts as one event. A read shared by two lookups counts
once for each lookup. Page parity errors in one cycle count once. With the
ECC-correct disable bit set, every nonzero syndrome counts and acts as
uncorrectable.

A store retired without a handshake is not sent, so the L1 does not receive
a wrong address, byte or mask. Loads may already have taken its bytes, and
the sticky bit tells software that memory no longer matches program order.

Ring node
---------

================== ===== ===== ===============================================
Port               Dir   Width Description
================== ===== ===== ===============================================
``ring_in_valid``  in    1     Packet arrives
``ring_in_data``   in    48    Packet
``ring_in_ready``  out   1     Registered ready: the node takes the packet
``ring_node_id``   in    7     Node number of this instance, held constant
``ring_out_valid`` out   1     Packet leaves
``ring_out_data``  out   48    Packet
``ring_out_ready`` in    1     The next node takes the packet (its
                               ``ring_in_ready``; tie high where the next
                               node has none)
================== ===== ===== ===============================================

All ring ports are on ``ring_clk``. A packet crosses ``ring_in`` in a ring
cycle in which ``ring_in_valid`` and ``ring_in_ready`` are both high, and
crosses ``ring_out`` in one in which ``ring_out_valid`` and
``ring_out_ready`` are both high. While ``ring_out_valid`` is high, the
packet holds until it crosses. With ``ring_out_ready`` high, a packet that
crosses ``ring_in`` in ring cycle *r* is on ``ring_out`` in ring cycle
*r* + 2, one packet a cycle, and ``ring_out_valid`` is low in cycles without
a packet. The node holds up to three packets; ``ring_in_ready`` falls when a
held ``ring_out`` leaves it no room, and rises again once it has. A request
is answered, and a write takes effect, once, in the cycle in which it moves
to ``ring_out``'s register. A read or write
request whose node field equals ``ring_node_id`` is answered in place. Every
other packet, including responses, passes unchanged.

=========== ====================================================================
Bits        Field
=========== ====================================================================
47:46       Kind: 0 read request, 1 write request, 2 read response, 3 write
            acknowledge
45:39       Node number
38:36       Zero
35:32       Register index
31:0        Data
=========== ====================================================================

A read response carries the node number and index of its request and the
register value in the data field. A write acknowledge carries the node
number and index of its request and the register value after the write. A
read in the ring cycle after a write returns the written value.

.. list-table::
   :header-rows: 1
   :widths: 8 22 16 54

   * - Index
     - Register
     - Reset
     - Fields and access
   * - 0
     - Control
     - 0
     - Bit 0 forward disable, bit 1 drain pause, bit 2 ECC-correct
       disable. Read and write. A pending fence overrides the drain pause.
   * - 1
     - Drain watermark
     - 1
     - Bits 6:0, from 1 to ``ENTRIES``. A write takes bits 6:0 of the data,
       stores 1 for 0 and ``ENTRIES`` for any value above it.
   * - 2
     - Forward-copy ECC
     - 0
     - Bits 15:0 corrected, bits 31:16 uncorrectable. A write of any value
       clears both.
   * - 3
     - Drain-copy ECC
     - 0
     - As register 2
   * - 4
     - Page parity
     - 0
     - Bits 15:0 errors. A write of any value clears it.
   * - 5
     - Status
     - 0
     - Bit 0 sticky error, set when a store is retired without a handshake.
       Bits 14:8 occupancy, *d*\ (free, tail). A write with bit 0 set clears
       the sticky bit. Occupancy is read only.
   * - 6
     - Configuration
     - Built values
     - Bits 7:0 ``ENTRIES``, bits 11:8 ``BANKS``. Read only.
   * - 7 to 15
     - Unused
     - 0
     - Read zero, writes are ignored and acknowledged.

Unused bits read zero. Counters saturate at all ones. The registers live on
the ring side and are copied to and from the core side by a handshake, so a
control or watermark write acts in the core, and a core event shows in a
counter, within 32 ring cycles. An event in flight while its counter is
cleared can be counted after the clear. Occupancy is a copy taken within the
same delay.

Scan
----

============== ===== ===== ===================================================
Port           Dir   Width Description
============== ===== ===== ===================================================
``scan_en``    in    1     Shift enable, also the test enable of every clock
                           gate. Low in functional mode.
``scan_in``    in    9     Chain inputs. Chains 0 to 7 on ``clk``, chain 8 on
                           ``ring_clk``.
``scan_out``   out   9     Chain outputs, low in the RTL
============== ===== ===== ===================================================

The chains exist only in the netlist after scan insertion. In shift mode
both clocks run at 10 ns and ``scan_en`` is high. Each chain inverts at every
flip-flop, and its order follows the placement.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or
resource. Where it says the order is free, any of the listed outcomes is
correct.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two stores on ``sa0`` and ``sa1`` in one cycle
     - Both are allocated, ``sa1`` with the younger tag
   * - Two lookups in one cycle on different rows of one bank
     - Pipe 0 reads in its own slot, pipe 1 in its next slot. Both can hit
       and both answer in cycle *L* + 6.
   * - Two lookups in one cycle with the same F, or the same row
     - One read serves both, and both can hit
   * - Lookups on one bank in consecutive cycles
     - Served in the order of `Forward reads`_. A lookup left without a
       read answers retry in cycle *L* + 6.
   * - Lookup against the data write of its F
     - Hit when the write was presented in cycle *L* + 1 or earlier, retry
       when later. The read is always launched after the write.
   * - Lookup against the page write of its F
     - No effect. The lookup does not use the page.
   * - Lookup against the allocation of a store it should see
     - Seen when the store was transferred in cycle *L* - 2 or earlier,
       otherwise counted as not allocated (``fwd_pending``)
   * - Lookup against the drain of F
     - F stays a candidate for lookups up to cycle *h* + 4
   * - Check against the page write of a store in its window
     - Page known when the write was presented in cycle *C* or earlier
   * - Two checks in one cycle on one bank's page port
     - Pipe 0 reads in its own slot, pipe 1 in its next slot, or both share
       one read of the same row
   * - Check against the drain on one page port
     - The drain wins when it is short of pages and a committed store waits,
       otherwise the check wins. A check left without a read squashes.
   * - Check against the drain and release of a store
     - The store stays in the check window for checks up to cycle *h* + 16
   * - Data and page writes of one pipe kind to one bank
     - Pipe 0 first, pipe 1 one cycle later
   * - Data write and page write of one store
     - Independent, the order is free
   * - Flush against allocation in the same cycle
     - The allocation is taken first. It is kept when its tag is older than
       ``rob_flush_tag`` and removed otherwise
   * - Flush against data and page writes
     - Writes for removed tags that were transferred in cycle *t* or earlier
       are dropped, queued or not. Writes for remaining stores go ahead.
   * - Flush against lookups and checks
     - Requests in cycles *t* and *t* + 1 see the buffer before the flush,
       requests from *t* + 2 see it after
   * - Flush against commit in the same cycle
     - The commit is applied first
   * - Flush against a pending fence
     - The fence is unaffected, because a flush cannot remove a committed
       store
   * - Fence against the watermark, the age rule and the drain pause
     - The fence overrides all three until its target has drained, and they
       apply again from the cycle after the pulse
   * - Commit against drain
     - A store committed in cycle *c* can be started from cycle *c* + 2. A
       commit and a handshake in the same cycle both take effect.
   * - Drain re-read against lookups on one forward port
     - The drain wins. A lookup that loses both slots answers retry.
   * - Ring write against core traffic
     - The new control or watermark acts from some cycle within 32 ring
       cycles. The order against core requests is free.

Resets
------

Each reset acts alone. A core reset does not touch the ring registers, and a
ring reset does not stop core traffic.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - Core reset (``rst_n``)
     - Ring reset (``ring_rst_n``)
   * - ``saN``, ``sdN``, ``spaN``
     - Readies low through cycle *R*. The buffer is emptied, every queued
       write is dropped and tags restart from 0.
     - No effect
   * - ``ldN``, ``lpaN``
     - Readies low through cycle *R*, so no request is taken; responses in
       flight are not given. Requests from cycle *R* + 1, when the readies
       are high, are answered.
     - No effect, but forwarding follows the reset value of the control
       register once it reaches the core
   * - ``rob_``
     - ``rob_ready`` low through cycle *R*, so no commit, flush or fence is
       taken, and a pending fence gets no pulse
     - No effect
   * - ``dr_``
     - ``dr_valid`` drops without a handshake, and the store on the link is
       lost with the rest of the buffer
     - No effect, but the watermark and drain pause return to their reset
       values once they reach the core
   * - ``ring_``
     - Packets pass and are answered as usual. Registers keep their values,
       and the core side takes them again within 32 ring cycles. Until then
       it uses the reset values. Occupancy reads 0 once updated.
     - ``ring_in_ready`` is low through ring cycle *R*, so no packet is
       taken, and ``ring_out_valid`` is low. Packets held in the node when
       the reset reaches it are dropped. Registers return to their reset
       values. The core side can take the reset values of the control and
       watermark from the fall of ``ring_rst_n``, and has them within 32 ring
       cycles of ring cycle *R*. Core events during the reset may be lost.

Requests that arrive after ``rst_n`` falls but before the reset has reached
the logic are lost with the rest of the buffer. The L1 must discard a store
whose ``dr_valid`` drops without a handshake.

Requirements on the core
------------------------

The rules above assume that the core:

* sends ``sa1_valid`` only with ``sa0_valid``,
* holds each request while its ready is low,
* sends one data write and one page write for each store, from the cycle
  after its allocation, and none for a store once a flush has removed it
  (a write held at a low ready is withdrawn from cycle *t* + 1, for a flush
  in cycle *t*),
* commits only allocated stores, does not flush a committed one, and
  keeps ``rob_flush_tag`` at most ``ENTRIES`` - 1 tags beyond ``tail``,
* after a translation fence, flushes the younger stores that it translated
  before the fence (the fence waits only for the stores committed before it,
  since younger ones cannot commit until the fence retires),
* keeps ``store_tag`` between ``commit`` and ``ENTRIES`` - 1 tags beyond
  ``tail``,
* sends no lookup or check whose ``store_tag`` is beyond a flush tag in the
  flush cycle or the cycle after it,
* sends each check at most 4 cycles after its lookup response, with the
  lookup's hit flag and F,
* holds ``ring_node_id`` constant and ``scan_en`` low in functional mode.
