r17: hold class of the closure ECO
==================================

Run r17 found why the block's hold at the fast corner was short, and made
and measured the hold class of the closure ECO (``make eco``) that release
1.1 adds. It began as ``make signoff`` in a fresh clone of ``d0677fb`` with
an empty ``build/`` folder, made beside the project so that sign-off
compares the lock. Every stage up to the clock class's result and its
extraction repeated run r16 (the same router markers after every pass:
21,297, 3,070, 1,998, 25, 9, 9, 0; the clock class's same three cells and
seven nets). The hold class then stopped twice; it was mended in
``0a341bc`` and ``55ef6d1`` and run by hand on the clone, as below, first
with a 10 ps margin and then with the 12 ps that the measured spread gives
(``e8a8e31``). The release run r19 (``runs/r19_release_signoff.rst``) ran
``make signoff`` of ``e8a8e31`` on this clone's flow stages.

Why the hold is short
---------------------

Flat timing of a chip can read hold inside a block 4 to 6 ps worse than the
block timed alone, so the block keeps at least +6 ps at every corner, in
both modes (goal on ``hold_slack_ns`` in ``signoff/stb.toml`` and
``signoff/stb_eco.toml``). Sign-off's FF extraction of the clock class's
result (``make hold-classes VARIANT=eco_clock
SIGNOFF_OUT=build/signoff/stb_clock``, which times the database with
sign-off's Liberty set, extraction and constraints; its figures equal those
of sign-off's ``hold.rpt``) has 7 endpoints under +6 ps, 12 from +6 to +10 ps
and 22 from +10 to +12 ps, in both modes (table below).

The worst, ``ld1_vaddr[15]`` into ``u_lookup_pipe.gen_pipe[1].gen_copy[0].vaddr[12]``,
at FF in mode ``func`` (``build/checks/eco_clock/hold_classes_func_FF.txt``):

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Item
     - ps
   * - Budget's reference: clock at the register that the constraints choose at the mean arrival (``page_in_ppn[35]`` of write pipe 0)
     - 161.7
   * - Input delay, minimum (the specification's budget)
     - 0.0
   * - Pin, then one BUFx2 input buffer (``input813``) driving three lookup copies
     - +30.2
   * - Wire to the register, 91.8 um from the pin
     - +11.9
   * - Data arrival
     - 203.8
   * - Clock at the first register
     - 193.1
   * - Hold uncertainty and library hold time
     - +8.7
   * - Required
     - 201.8
   * - Slack
     - +2.1

So the short hold does not come from a register close to the pin: the
register stands 91.8 um in, at lookup pipe 1's first copy, and its data takes
42 ps. It comes from the register's clock, which arrives 31.4 ps after the
budget's reference because it lies behind a delay buffer, a clock pad buffer
(BUFx24), the copy's clock gate and two levels of the gated copy clock, while
the data path from the pin is a single buffer and a wire, with no logic in
it. The other input endpoints under +10 ps are the same kind (``ld0_``,
``ld1_`` addresses and store tags into the lookup copies, ``lpa0_`` and
``lpa1_`` offsets and masks into the check pipe's stage-0 registers, 40 to
98 um from their pins). The register endpoints are a write pipe's issue
registers into bank 2's page and drain macros' write data and address, and
one scan input.

The flow's own timing view was wrong
------------------------------------

The first start of the hold class (``ECO_HOLD_MARGIN`` 10 ps) stopped at
once: the clock class's result had no ``6_final.sdc``, since the ECO stage
wrote only ``6_1_fill.sdc``; ``0a341bc`` copies it. The second start then
found no endpoint to repair: in the ECO's session, which read the flow's
written constraints (``6_final.sdc``) and then sign-off's extraction, hold
at the fast corner read +14.9 ps at worst and setup at SS +84.3 ps. A
session with the same libraries and extraction compared the two orders
(trial scripts outside the repository, one session each, 2 threads):

====================================================  ============  ===============  ==========
Endpoint, hold at FF                                   flow SDC      constraints      sign-off
                                                       first         after the SPEF
====================================================  ============  ===============  ==========
``ld1_vaddr[15]`` to lookup pipe 1, copy 0             +24.0         +2.0             +2.1
Bank 2 page macro ``wdata_in[24]``                     +20.2         +5.9             +5.8
Scan input ``gen_page_slot[0].ppn[22]``                +19.3         +6.2             +6.2
Bank 2 page macro ``wdata_in[13]``                     +24.1         +9.5             +9.5
Worst setup at SS                                      +84.3         +21.1            +21.1
====================================================  ============  ===============  ==========

Two things in the flow's written constraints cause the difference. OpenROAD's
``write_sdc`` leaves out ``set_timing_derate``, so the 5% on-chip variation
(and the macro's 10%) was missing: the capture clock of the worst path read
183.9 ps against 193.1 ps with the derate. And the port budgets' reference
pins were those that the constraints chose at the tree step, on estimated
parasitics. Sign-off reads the extraction first and then the constraints,
so its reference pins are chosen on the extracted arrivals. From ``55ef6d1``
the hold class does the same: it reads the extraction, then
``constraints/stb_func.sdc`` (scan enable left free, as in the flow, so
that shift paths are repaired too), and its figures before the repair equal
sign-off's on every endpoint that both list (``6_0_eco.log``: +2.0, +2.7,
+3.5, +3.6, +4.4, +5.6, +5.8, +6.2 ps and so on, against sign-off's +2.1,
+2.7, +3.6, +3.6, +4.4, +5.6, +5.8, +6.2 ps; the differences are rounding).

Repair margin
-------------

The margin is the target plus the spread between the class's FF hold figure
and sign-off's extraction on the endpoints that the class touches. With the
constraints read after the extraction, the spread on unchanged nets is
0.1 ps at most (above). What is left is the class's estimate of what it
changes: it times each new net from placement, and sign-off extracts the
routed result. From ``e8a8e31`` the class lists every endpoint that it
repairs with its slack before and after (``6_0_eco.log``), and ``make
hold-classes ... HOLD_ENDPOINTS=`` lists the same endpoints on sign-off's
extraction. A trial variant of the class at 10 ps (``eco_test``, the same
database as the class at 10 ps, byte for byte) gave, on its 19 repaired
endpoints, sign-off figures from 5.3 ps below to 4.2 ps above the class's
(``ld0_vaddr[14]`` into lookup pipe 0: +70.1 ps in the class, +64.8 ps at
sign-off; ``ld1_vaddr[10]``: +60.2 against +64.4 ps). The margin is
therefore 6 + 5.3 = 11.3 ps, rounded up to **12 ps** (``ECO_HOLD_MARGIN``
in the ``Makefile``).

A trial of the class at 12 ps (variant ``eco_m12``, extracted with
``signoff run ... -D variant=eco_m12 --only parasitics``) repaired 41
endpoints with 34 cells; on them sign-off read from 6.8 ps below to 3.1 ps
above the class. The spread grows with the delay that the class adds: the
endpoints lifted by 40 to 65 ps differ by up to 6.8 ps (about a tenth of
the added delay), and those lifted by 2 to 10 ps (bank 2's drain macro
write data, +10.3 to +12.1 ps) by 0.1 ps at most. A repair that lands near
the margin adds little delay, so its spread is small, and a repair that
adds a whole delay cell lands far above the margin: the lowest repaired
endpoint at sign-off was +12.1 ps. The worst endpoint of the block after it
was +11.9 ps, two endpoints that the class did not touch (``scan_in[3]``
into a lookup copy's scan input, and bank 0's page macro write address,
both above +12 ps before; their nets run beside the new ones).

The class at 10 ps
------------------

``6_0_eco.log`` of the variant ``eco`` at 10 ps: 19 endpoints under +10 ps
at FF, 16 ``HB4xp67_ASAP7_75t_R`` delay cells inserted (``repair_timing
-hold -hold_margin 10``), each on the data side of the path: 11 between an
input port and its input buffer or the flow's first hold buffer
(``ld1_vaddr[7]``, ``[10]``, ``[12]``, ``[15]``, ``[21]``, ``[23]``,
``ld1_store_tag[7]``, ``ld0_vaddr[14]``, ``lpa0_vaddr[9]``,
``lpa0_mask[5]``, ``lpa1_vaddr[3]``; three of them serve two endpoints
each), 4 after a write pipe's issue registers, on their way to bank 2's
macro write data and address, and 1 before a scan input. No clock cell or
clock net was touched. The 16 cells were legalized, 32 nets routed again in
one group (detailed route 78 s, 0 markers), the wiring spliced into the
database, then the flow's final report and GDS: 7 min 51 s at 4 threads,
the final report 4 min of it. At 12 ps (``eco_m12``): 34 cells of the same
type, 68 nets in one group (detailed route 188 s, 0 markers), 12 min 55 s.

``signoff run signoff/stb.toml -j 4 --out build/signoff/stb`` on the class
at 10 ps: **SIGNOFF PASS**, 29 passed (lock and record among them), goals
5 of 5.

=====================================  ==================  ==================
Figure (``report.json``)               clock class alone   class at 10 ps
                                       (r16, release 1.0)  (r17)
=====================================  ==================  ==================
Hold at FF, both modes                 +2.1 ps             +10.3 ps
Hold at TT, SS                         +9.6, +17.5 ps      +16.1, +23.6 ps
Setup at SS, TT, FF                    +21.1, +302.6,      +21.1, +302.6,
                                       +375.8 ps           +375.8 ps
Placed cells                           72,275              72,291
Clock slew at TT, clock skew           48.1 ps, 71.3 ps    48.1 ps, 71.3 ps
Port skew                              25.8 ps             25.8 ps
Power at TT, IR drop                   49.55 mW, 0.77%     49.55 mW, 0.77%
Router violations, DRC                 0, 0                0, 0
=====================================  ==================  ==================

Hold at FF by class on sign-off's extraction (``make hold-classes``), the
same counts in modes ``func`` and ``shift``:

=================================  ==============  ==============  ==============
Endpoints under +6 / +6 to +10 /   before, clock   class at        class at
+10 to +12 ps                      class result    10 ps           12 ps
=================================  ==============  ==============  ==============
From ``ld0_`` inputs               0 / 1 / 2       0 / 0 / 2       0 / 0 / 0
From ``ld1_`` inputs               5 / 5 / 5       0 / 0 / 2       0 / 0 / 0
From ``lpa0_`` inputs              1 / 1 / 0       0 / 0 / 0       0 / 0 / 0
From ``lpa1_`` inputs              0 / 1 / 1       0 / 0 / 1       0 / 0 / 0
From ``sd1_`` inputs               0 / 0 / 1       0 / 0 / 1       0 / 0 / 0
From ``scan_`` inputs              0 / 0 / 0       0 / 0 / 0       0 / 0 / 1
Register to macro pin              1 / 3 / 8       0 / 0 / 8       0 / 0 / 1
Register to register               0 / 1 / 5       0 / 0 / 5       0 / 0 / 0
All                                7 / 12 / 22     0 / 0 / 19      0 / 0 / 2
Worst                              +2.1 ps         +10.3 ps        +11.9 ps
=================================  ==============  ==============  ==============

Setup at SS on the lengthened paths
-----------------------------------

``make hold-classes ... HOLD_CORNERS="FF SS" HOLD_ENDPOINTS=...`` lists the
repaired endpoints' worst setup at SS on sign-off's extraction. At 12 ps,
on the 41 endpoints: the load pipes' inputs keep +283.4 to +340.7 ps
(``ld*``) and +347.5 to +366.7 ps (``lpa*``) after their 530 ps budget;
``sd1_data[0]`` +378.7 ps after its 470 ps; the macro write data and
address +170.1 to +232.5 ps; the register-to-register paths +221.1 ps and
more; the scan inputs +858.8 ps and more. Their hold at FF is now +12.1 to
+77.6 ps. At 10 ps the figures were alike (+182.4 ps at least on the macro
pins, +298.0 ps on the ``ld*`` inputs).

Files of the trials
-------------------

The trial sessions that compared the two orders of constraints and
extraction, and the listing of the new cells, were scripts outside the
repository; their figures are those of ``make hold-classes`` and of sign-off
where both give one. The class at 10 ps and at 12 ps was run with ``make
VARIANT=... ECO_MOVES=hold ECO_HOLD_MARGIN=... ECO_SOURCE=... ECO_SPEF=...
eco-stage`` on the clock class's result and its extraction.
