Runs
====

Each row is a flow run at the stage it reached. Slack is at SS with 5% OCV
and 35 ps of setup uncertainty, hold at FF, both with ideal clocks and
placement parasitics unless the stage says otherwise. Area is the
placed design area (standard cells, taps and macros).

=====  ========  ====================  ========  =========  =========  ========  ==========  ======  ===============
Run    Entries   Stage reached         WNS ps    TNS ns     Hold ps    Overflow  DRC count   Cells   Area um2
=====  ========  ====================  ========  =========  =========  ========  ==========  ======  ===============
r01    96        synthesis             n/a       n/a        n/a        n/a       n/a         68,222  9,036 (cells)
r02    96        detailed placement    +11.2     0          -0.7       n/a       n/a         70,793  11,381 (45%)
r03    81        global route          -203.0    -188.1     -0.6       0         n/a         62,823  11,033 (49%)
r05    81        detailed placement    -24.1     -0.046     n/a        n/a       n/a         65,263  11,057 (48.0%)
r06    81        global route          0.0       0          met (1)    0         n/a         78,218  12,624 (54.8%)
r07    81        global route          +0.3      0          met (1)    0         n/a         66,437  12,274 (46.2%)
r08    81        global route          +0.1      0          met (1)    0         n/a         66,437  11,861 (44.7%)
r09    81        global route          +0.6      0          met (1)    0         n/a         66,437  11,814 (47.8%)
r10    81        GDS, extracted        -61.6     -1.031     +3.7       0         0 (2)       66,437  11,814 (47.8%)
r11    81        global route (3)      -283.2    -5.413     -23.3      0 (4)     n/a         66,437  12,135 (49.1%)
r12    81        GDS, extracted        +8.5      0          +2.2       0         0 (5)       66,437  11,995 (48.5%)
r13    81        detailed route        +30.0     0          met (1)    0         0 (6)       66,437  n/a
r14    81        GDS, extracted        +21.1     0          +1.7       0         0 (7)       66,437  48.6% (7)
r15    81        ECO, extracted (8)    +21.1     0          +2.1       0         0 (8)       66,437  48.6% (7)
r16    81        make signoff (9)      +21.1     0          +2.1       0         0 (8)       66,437  48.6% (7)
r17    81        ECO, extracted (10)   +21.1     0          +10.3      0         0 (8)       66,437  48.6% (7)
r18    81        detailed route (11)   n/a       n/a        n/a        0         n/a         66,437  n/a
r19    81        make signoff (12)     +21.2     0          +11.9      0         0 (8)       66,437  48.6% (7)
r20    81        make signoff (13)     +21.2     0          +11.9      0         0 (8)       66,437  48.6% (7)
r21    81        global route (14)     +30.4     0          met (1)    0         n/a         66,422  n/a
r22    81        ECO, extracted (15)   +12.8     0          +11.4      0         0           66,422  49.5%
r25    81        make signoff (16)     +21.2     0          +11.9      0         0 (8)       66,437  48.6% (7)
=====  ========  ====================  ========  =========  =========  ========  ==========  ======  ===============

Records: r01 (first synthesis and the entry count), r02 (placement trial
and the scan-enable stall), r03 (81 entries with RVT and the write-pipe
path), r05 (LVT synthesis with the write issue registers), r06 (clock tree and
global route of r05, with estimated parasitics), r07 (current RTL on the
outline sized for the routed area, with chains ordered by clock leaf), r08
(r07's placement with BUFx8 and BUFx12f clock buffers), r09 (the current
flow from synthesis on the resized outline), r10 (first routed layout, GDS and full sign-off run, with setup, hold and slew from sign-off's extracted timing), r11 (cell padding, wire estimates fitted on r10's extraction, the new power grid and stronger layer adjustments, stopped at global route; the estimates are compared in r11_estimates), r12 (r11's placement with milder layer adjustments, routed, with the GDS and full sign-off run; global route read +30.0 ps and +15.0 ps with the fitted wire figures). r13 (r12 rebuilt from a clean checkout with ``make finish``, repeating r12's figures and router markers; and three trials of clock leaves split at the tree step, the third now in the flow; figures at global route, not extracted). r14 (the tree-step leaf split routed and signed off, on r13's placement: clock slew down to one leaf, clock skew over its limit; trial T4 of far-driven leaves at the tree step; the closure ECO on its routed database). r15 (r14's routed base through the rest of ``make signoff``: the closure ECO with buffer copies on late clock branches, trials T1 to T3 of it, SIGNOFF PASS and every own script passing; the drain link revision on its result). r16 (``make signoff`` as one command from a clean checkout: runs r14 and r15 repeated exactly, SIGNOFF PASS on both revisions, release runs pass). r17 (``make signoff`` of ``d0677fb`` from an empty folder to the clock class, repeating r16; why the hold at FF was short; the hold class of the closure ECO mended and measured at 10 and 12 ps, and its repair margin derived). r18 (the rebuild from an empty folder of ``0a341bc``, moved to ``55ef6d1`` in its flow stages, stopped by the machine's memory in detailed routing). r19 (``make signoff`` of ``e8a8e31`` on r17's flow stages: release 1.1). r20 (``make signoff`` of ``e80897d``, whose build files are ``e8a8e31``'s, from a clean checkout with an empty folder: release 1.1 rebuilt, equal to r19). r21 (release 1.1's signed-off block timed at the 900 MHz period by path class; the flow's timing compared with sign-off's on the same extraction; trial a1 of the 900 MHz speed grade to global route). r22 (``make signoff-900`` of ``27261bc`` from a clean checkout with an empty folder, stopped in the ECO's clock class and resumed on later ECO files; the 900 MHz speed grade routed, closed in setup and hold, open in own clock skew, insertion and idle power; the killed rebuild r24 and the tree-step trial c1). r25 (``make signoff`` of ``1735456``, whose build files carry the speed grade's changes to release 1.1's, from a clean checkout with an empty folder: release 1.1 rebuilt, equal to r20). (16) Every stage from an empty folder on the build files of ``1735456``; router markers, ECO and sign-off figures equal to r20's. (15) At 1.111 ns: r22's routed base with the closure ECO of ``b22534e`` (hold class run again on its clock-class result), on sign-off's extraction with a subset of sign-off; not signed off, own skew 112.7 ps and idle power 19.5% over their limits. Cells for r21 and r22 are sign-off's ``synth_cells`` (66,422 in release 1.1 too). (14) At the 900 MHz period of 1.111 ns (1.176 ns in every row before), trial a1 of the speed grade; slack on global-route estimates. (13) Every stage from an empty folder; routed base, ECO results and sign-off figures equal to r17's and r19's. (12) The closure ECO's result with the hold class at 12 ps, signed off; its flow stages are r17's. (11) Killed for want of memory in the second pass; no result. (10) The hold class at 10 ps on r17's clock-class result, signed off (SIGNOFF PASS); at 12 ps the extraction gave +11.9 ps. (9) The closure ECO's result, signed off, from a clean checkout. (8) The closure ECO's result on r14's routed base: 7 clock nets routed again with 0 markers, the rest of r14's route kept. (7) Router markers after detailed routing (21,297 after its first pass); area as sign-off's utilization of the core. (6) Router markers after detailed routing, with the same counts after each pass as r12 (21,457 after the first). (1) Hold was repaired
with a 15 ps margin in both stages; the figure is the flow's, before
extraction. (2) Router markers after detailed routing; the DRC deck found 79 markers of one rule in the power grid. (3) Global-route estimate with the fitted wire figures. (4) After all 30 rounds of overflow repair. (5) Router markers after detailed routing (21,457 after its first pass); the DRC deck found no marker outside the rules that stock blocks break too. r04 repeated
r03 on the new outline and decided nothing. Cell counts are after
synthesis except r02, which is after detailed placement.

Records of r17 to r25: ``r17_hold_eco.rst``, ``r19_release_signoff.rst``
(which also covers r18), ``r20_clean_signoff.rst``, ``r21_setup_classes.rst``,
``r22_speed_grade.rst`` (which also covers r24) and
``r25_release_rebuild.rst``. Other records: ``eco_mechanics.rst`` (how the closure ECO routes its
changed nets), ``eco_top.rst`` (the drain link revision, run by run) and
``routing_time.rst`` (the detailed routing time, run by run).

Releases
--------

Release 1.0 handed over the two signed-off databases that ``make signoff``
builds from the files of commit ``4a99c9f``, as run r16 built them from a
clean checkout of ``d101f59``: the block (flow variant ``eco``,
``signoff/stb.toml``) and the drain link revision (variant ``eco_top``,
``signoff/stb_eco.toml``). Both gave SIGNOFF PASS with ``signoff/pending``
empty and every own script passing, and ``signoff run --release`` passed on
both configurations (28 checks on ``stb.toml`` and 29 on ``stb_eco.toml``).
Its hold at FF was +2.1 ps on the block and +1.5 ps on the revision. An
earlier version of the README named a release 1.0 on run r12 under a tag
``v1.0`` that this repository does not hold; that hand-off was never signed
off and was replaced by release 1.0 above.

Release 1.1 hands over the two databases that ``make signoff`` builds from
the files of commit ``e8a8e31`` (``e80897d`` changes only documents and
pictures): signed off in run r19 on r17's flow stages, and rebuilt from a
clean checkout with an empty folder in run r20 with the same results, and
again in run r25 on the build files of ``1735456``, which carry the speed
grade's changes, with the same results. Both
configurations give SIGNOFF PASS with ``signoff/pending`` empty and every
own script passing (28 checks on ``stb.toml``, 29 on ``stb_eco.toml``), and
``signoff run --release`` passes on both. Hold at FF is +11.9 ps on the
block and on the revision, with 34 delay cells added by the closure ECO's
hold class.

Release 1.2, the block at 900 MHz in release 1.1's outline and pins, is not
released: run r22 routed it and its closure ECO closes setup (+12.8 ps at
SS) and hold (+11.4 ps at FF), but its clock tree misses the own skew,
insertion and idle power limits (``r22_speed_grade.rst``). Release 1.1
stays the hand-off.
