Protocol models
===============

The ordering and replay rules of the store buffer are checked with two Murphi
models before the lookup, check and drain RTL is final. Both run at the
smallest size at which requests collide: two entries (tags 0 to 3 with the
wrap bit), two physical pages, one synonym and one partial-tag alias. The
virtual pages are V0 and V1 (different partial tags, both on page P0, so they
are synonyms) and V2 (the partial tag of V0 on page P1, so it is an alias).
Every store writes a data value of 0 or 1 chosen by the model, and memory
starts at 0.

You run them with ``make model`` (rumur from the Debian package, verifiers
compiled with ``gcc -O2 -mcx16``). The target fails when a model finds an error
or does not finish within 300 s. ``make model-faults`` runs each model with a
broken rule and fails unless every variant is caught.

Message model
-------------

``model/stb_messages.m`` contains the messages between the core, the store
buffer and the L1, without timing. The control port (allocation, commit,
flush, fence) is taken in the cycle it is sent. Data and page writes pass
through a write queue, and lookups, checks, their responses, the fence done
and the drain link are single-place channels, so every order of arrival is
explored. The L1 shows drained stores in order, at any time after the
handshake. An entry is freed only when no live load read the L1 before that
store was shown, which is the property that the hold time must give.

A message that the receiving state does not expect stops the model: a write
to a tag that is not allocated, a second data or page write, a commit or
flush out of range, an allocation into an owned entry, a response without a
request, a fence done without a fence, and a link transfer that is out of
order, repeated or without data.

Pipeline model
--------------

``model/stb_pipeline.m`` advances one rule per clock edge. It holds the
entry table (state, page, data-written, page-known, committed, page read
ahead, age since the handshake, shown by the L1), the five pointers, the
lookup pipe with its fixed latency of 6 cycles, the check pipe with its fixed
latency of 5 cycles and its two page-read slots, the page-port arbitration of
each bank with the drain's urgent rule, and the drain with its page
read-ahead, drain-copy read and output register. Store-side inputs, the load
and the L1 fire between clock edges. Only the stalls and bypasses of the
specification are modelled.

It runs in two configurations:

* data: one followed load at a time on either pipe, with its L1 read in
  lookup cycle 0 and its check 0 to 4 cycles after the lookup response;
* polling: checks on both pipes in every cycle to any entry with a known
  page, with no followed load.

Properties
----------

=============  =======================================================================
Property       Checked as
=============  =======================================================================
Data           A load whose check does not squash has the value of the youngest older
               store to its physical page that the L1 does not show yet, or else the
               L1's value. A check that passes while such a store has no data, or
               while an older store to that page is not allocated, is an error.
Order          Stores cross the link in tag order, each exactly once, and only when
               committed with data and page written.
Ownership      An allocation never takes an entry that another store holds, and no
               entry is freed before the L1 shows its store.
Deadlock       The message model must reach a state with every committed store
               drained from every state (rumur liveness). The pipeline model bounds
               the wait of a committed store with data and page at 3 cycles with
               ``dr_ready`` high, under polling checks on both pipes.
=============  =======================================================================

Results
-------

====================  ============  ================
Run                   States        Time
====================  ============  ================
messages              6,512,038     75 s, 4 threads
pipeline, data        36,723,354    106 s
pipeline, polling     5,417,252     14 s
====================  ============  ================

The pipeline runs were timed on 15 threads, about three minutes in all. The data run is the
closest to the limit (214 s with other jobs running), so a change that enlarges the pipeline model must cut
something else. A run with HOLD = 14 also passes (33,767,842 states), and
HOLD = 13 fails.

=========  ======================================  ===============================================
Model      Variant (``make model-faults``)         Error found
=========  ======================================  ===============================================
messages   flush keeps queued writes               write for a store that is not allocated
messages   entry freed while a load missed it      wrong load value
messages   check ignores a pending allocation      load passed while an older store was unknown
messages   drain without data written              write for a store that is not allocated
messages   flush beyond tail moves tail                allocation out of order
pipeline   HOLD = 8, HOLD = 13                     wrong load value
pipeline   window from free, no squash of a hit    wrong load value
           whose store left the window
pipeline   check ignores a pending allocation      load passed while an older store was unknown
pipeline   drain's page read served last           committed store starved of its page read
=========  ======================================  ===============================================

Findings and decisions
----------------------

The following rules had to be fixed while the models were written. Each is a
rule of the specification, and each counterexample is a bench case in
``tests/cases`` (names starting with ``model_``).

* A drained entry stays in the check window in cycles d+1 to d+HOLD after its
  handshake in cycle d, and it leaves the lookup window after cycle d+4. The
  load reads the L1 in lookup cycle 0, the L1 shows a store to loads that read
  in cycle d+4 or later, and the core sends the check 0 to 4 cycles after the
  lookup response. With these the smallest safe HOLD is 14, so HOLD = 16
  leaves two cycles of margin (``model_hold_window_edge``).
* Starting the lookup window at ``visible`` only lowers the squash rate. Data
  stays correct with a window from ``free`` as long as a check squashes a hit
  whose store has left the check window. Without that squash the load keeps
  the bytes of an old store that the L1 has already overwritten
  (``model_window_from_free``).
* A flush must reach ``tail`` before a lookup or check that arrives in a later
  cycle compares. Otherwise a load that follows the flush still sees the
  flushed store (``model_load_after_flush``).
* The core sends data and page only after the allocation that returned the tag,
  and none for a tag after the flush that removed it. The buffer drops the
  queued writes of removed tags at the flush, because the tag is reused by the
  next allocation (``model_flush_queued_write``).
* The hold time counts from the handshake, not from allocation, so a store
  allocated after a load's L1 read is still held when that load is checked.
* A check squashes while its ``store_tag`` is beyond ``tail``
  (``model_pending_allocation``).
* Among two checks waiting for their second slot, pipe 0 goes first. The
  drain's urgent read wins over both, and two checks of one entry do not share
  a page read (``model_drain_polling``).
* A committed store waits for data and page before its drain read
  (``model_commit_before_data``).
* ``rob_fence_done`` means that every store committed before the fence has
  completed its handshake. The L1 can show the last of them up to 4 cycles
  later, and held entries still cover loads in that time.

What the models leave out
-------------------------

Both models were cut down to finish within 300 s. They leave out:

* more than three stores in one run (the first entry is reused once, but the
  tags do not wrap a second time);
* more than one followed load at a time, and polling checks together with a
  followed load (each runs in its own configuration);
* byte masks, since every access covers the whole doubleword, so the retry for
  a partial cover is not exercised;
* hash collisions between different pages, which only cause needless squashes;
* ECC and parity errors, forward disable, drain pause, the watermark (taken as
  1) and the 64-cycle drain timeout;
* the write queues and registered readies of the store side, and a low
  ``dr_ready`` in the pipeline model (the message model has any link timing);
* flush in the pipeline model, and a second fence while one is pending;
* forward-port contention, because with two entries in three banks only two
  lookups of one entry meet, and those share a read;
* the ring node, resets and scan.
