Design review
=============

The plan of the store buffer was reviewed before any design work began. The
reviewers had only the statement of work and the plan, worked concrete cases
through it, and recomputed its budgets. Every finding below is a fault shown
by a failing case. All eleven were accepted, and the specification already
contains each fix.

The last column names the run or case that covers each finding. Testbench
runs are named by their plusargs, as sign-off names them, and cases are the
files of that name in ``tests/cases``, played by run ``test=cases``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Four entries are free and store-address pairs arrive in three
       consecutive cycles. The ready of the third cycle is computed before
       the second pair is counted, so six stores enter four entries and
       ``tail`` overtakes ``free``. A two-deep data or page queue loses a
       write in the same way.
     - High
     - Each registered ready counts the transfers in flight. The allocation
       ready needs four free entries after the stores in the input register,
       and a data or page ready needs two free places of four with the input
       register counted.
     - Cases ``alloc_four_free`` (three back-to-back pairs into four free
       entries) and ``write_queue_same_bank`` (same-bank data and page
       bursts until the ready falls), in run ``test=cases``
   * - 2
     - With ``dr_ready`` registered before use, the store just taken is still
       on the link in the next cycle and is sent twice, or ``dr_valid`` falls
       after every transfer and the drain runs at half rate.
     - High
     - ``dr_ready`` alone is used without a register. It enables the drain
       output registers and the drain pointer, with about 600 ps for about
       135 flip-flops placed beside the drain pins.
     - Every run, through the reference model's check that each store
       crosses once and in order. Case ``drain_ready_toggle``. The drain
       rate of ``test=workload``. Sign-off timing of the base and the
       revision.
   * - 3
     - Lookups A (pipe 0) and C (pipe 1) want bank 1 in one cycle and C
       slips to its second slot. D on pipe 1 reads on time a cycle later,
       and C and D reach the pipe 1 response port in the same cycle. Checks
       collide in the same way.
     - High
     - Fixed latency at the limit, six cycles for every lookup and five for
       every check. Data read on time is held a cycle, a lookup left without
       a read answers retry and a check squashes, and two lookups of one
       entry share a read.
     - Run ``test=conflict`` (same-bank pairs and triples on both pipes,
       latencies of exactly 6 and 5, the outcome of each read slot)
   * - 4
     - A load polls a flag written by store S in bank 0 and forwards from it
       every cycle. Its checks take bank 0's page port every cycle, the drain
       comes last, and S never drains, so the other core never sees the
       flag. With every load forwarding, the drain falls to about 0.5 to 0.7
       stores a cycle.
     - High
     - The drain takes its bank's page port first whenever its read-ahead
       queue holds fewer than two pages and a committed store waits. A check
       that loses waits one slot and then squashes, and a check whose F page
       is unknown squashes without a read.
     - Cases ``polling_drain`` (S drains within 12 cycles) and
       ``model_drain_polling``. Run ``test=workload``, which prints the
       share of checks squashed for a busy page port beside the drain
       rate.
   * - 5
     - With a hold of 8 cycles counted from the lookup, a synonym store
       drained in cycle 100 is freed in 109, while the check of a load that
       read the L1 in 103 compares in 111 and misses it. Lookups also search
       held entries that the L1 already shows, so a load can forward from S1
       while a younger synonym S2 is freed before its check.
     - High
     - A new pointer ``visible``. Lookups search from it and checks from
       ``free``. The core sends each check at most 4 cycles after the lookup
       response, and ``HOLD`` = 4 + 6 + 4 + 2 = 16. A hit whose F has left
       the check window squashes.
     - Case ``hold_edges`` (synonym checks at *h* + 15, *h* + 16 and
       *h* + 17), and the pipeline model's cases ``model_hold_window_edge``
       and ``model_window_from_free``. Run ``test=alias``. The pipeline
       model itself fails at ``HOLD`` = 8 and 13.
   * - 6
     - The data of S waits in a full bank 1 write queue until cycle 24. S
       commits in 21 and the drain reads its row in 23, sending the previous
       occupant's word with good ECC. The page read-ahead races the page
       queue in the same way.
     - Medium
     - Data written and page known are set when the macro write is
       presented, reads launch on a later edge, and the drain takes an entry
       only with both set. Pages are read ahead only once known.
     - Cases ``commit_after_data`` (commit right after the data with a full
       same-bank queue) and ``model_commit_before_data``. The reference model
       compares every drained word.
   * - 7
     - The buffer is full and the older store S2 waits at ``sa0``. A younger
       load forwards from S1 with ``fwd_pending`` set. Its check finds no
       entry beyond ``tail`` and keeps S1's bytes, although S2 lies between.
     - Medium
     - A check squashes while ``store_tag`` is beyond ``tail``. A load's data
       is final only after a check that does not squash.
     - Cases ``pending_alloc_full`` (full buffer, waiting allocation,
       younger load to the same address) and ``model_pending_allocation``
   * - 8
     - Bit 30 of a page number flips. Sent as read, the store is written into
       a page 2\ :sup:`30` pages away. A double error in the drain copy
       writes corrupted bytes and byte enables.
     - High
     - A store whose page fails parity is never sent. An uncorrectable drain
       word is read again from the forward copy, and if that fails too the
       entry retires without a handshake, counted and marked by a sticky
       error bit.
     - Run ``test=ecc`` (injection into both halves of each copy and the
       page of every bank, checking the link, registers 2 to 4 and the
       sticky bit)
   * - 9
     - The 30 macro clock pins load 25 fF each. Hung on register leaves after
       clock tree synthesis, one macro on a BUFx4f leaf adds 64 ps of delay
       and 208 ps of slew. That uses most of the 80 ps skew target, pushes
       insertion past 350 ps, and switches 0.31 mW while idle. The tree
       cannot change in the revision.
     - High
     - The macro clock pins are sinks of the tree, each behind its own clock
       gate enabled by its port's read or write enable, and balanced with
       the registers.
     - The project's skew and insertion script at every corner with the
       macro pins included. The idle power ratio, taken from the idle phase
       of ``test=workload``.
   * - 10
     - The plan's own count is about 31,700 cells before buffering at 96
       entries, about 38,000 placed. The sizing rule then points to 112
       entries, four banks and 20 macros, which the floorplan did not carry.
     - Medium
     - The entry array is synthesized alone first and its measured cells per
       entry set ``ENTRIES``. The floorplan scripts find banks and macros by
       query and carry four pairs a side. No logic is added to reach a
       size.
     - The run record of the first synthesis, with its cell count and the
       chosen ``ENTRIES``, and the specification's size table. Run
       ``test=ring`` checks that the configuration register gives a legal
       ``ENTRIES`` and ``BANKS``.
   * - 11
     - Six forward macros (6.08 x 16.8 um, pins on one side) placed as three
       side-by-side pairs with 20 um channels need 152.8 um, and the west
       edge is 111 um.
     - Medium
     - Back-to-back pairs, the low half in R0 with its pins facing west and
       the high half mirrored with its pins facing east, 4 um apart, stacked
       with 20 um channels, take 90.4 um. The west band is about 45 um. The
       drain copies are placed the same way.
     - The floorplan check in CI (macro orientation, pin sides, keep-outs)
       and the placement run

Second review
-------------

A second reading of the plan against the statement of work found four more
cases. Each held for the plan as written. The first and the last needed RTL
changes after the freeze, and the other two were already handled by the
design but had no directed test.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - A flush that wins over an allocation in the same cycle drops a store
       older than the flushed branch whose handshake completed, and a flush
       naming a store still waiting in the core moves ``tail`` over an entry
       that was never written. The drain then stops at that entry or sends a
       stale address.
     - High
     - The allocations of the flush cycle are taken first. The flush then
       removes the stores from its tag to the new ``tail``, or nothing when
       its tag lies beyond it, and ``tail`` stays.
     - Cases ``flush_keeps_older_allocation``, ``flush_beyond_tail`` and
       ``flush_splits_pair``. Random flushes in every random run, about a
       third of them beyond ``tail``. Fault 5 of the message model.
   * - 13
     - With younger stores already allocated, a fence that waits for an
       empty buffer never completes, because those stores cannot commit
       before the fence retires.
     - High
     - The fence waits only for the stores committed before it (its target
       is ``commit`` when it arrives). The core flushes the younger stores
       that it translated before a translation fence.
     - Case ``fence_younger_waiting`` (pulse at the exact cycle while two
       younger stores wait, then their commit and drain)
   * - 14
     - A write of a flushed store still waiting in a queue lands in the store
       allocated again with the same tag, so a later load forwards stale
       bytes or the drain sends a stale page.
     - High
     - A flush drops every write for a removed store that reached the ports
       in its cycle or earlier, in the input registers, the queues and the
       issue registers. The core sends none for a removed store afterwards.
     - Run ``test=flush`` (stale data and page writes behind a live
       same-bank write, the tag allocated again at once, lookups, checks and
       the drained data and address)
   * - 15
     - The load, check and reorder buffer inputs have no ready, and the ring
       input none either. A request sent in the first cycles after a reset
       is released is lost while the logic is still in reset, and the sender
       cannot tell, because the reset is asynchronous.
     - High
     - Registered readies ``ldN_ready``, ``lpaN_ready``, ``rob_ready`` and
       ``ring_in_ready``, low until the logic behind them is out of reset.
       The ring link gains ``ring_out_ready`` with a skid buffer in the node,
       so a ring of such nodes holds packets instead of dropping them.
     - Run ``test=reset`` (requests held on the pins through each reset are
       taken exactly in the first cycle of their ready), run ``test=ring``
       (random ``ring_out_ready`` stalls), and the four-state reset script
