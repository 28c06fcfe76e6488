r25: release 1.1 rebuilt from a clean checkout on the speed grade's build files
===============================================================================

Run r25 is ``make signoff`` as one command in a fresh clone of commit
``1735456``, made beside the project so that sign-off's lock check runs,
with ``build/`` a link to an empty folder. Since release 1.1's own commit
``e8a8e31``, the 900 MHz speed grade changed files that ``make signoff``
reads: the ``Makefile`` (the include of ``flow/speed_900.mk``),
``flow/eco.tcl``, ``eco/hold.tcl``, ``eco/changes.tcl``,
``eco/clock_split.tcl``, ``scripts/clock_skew.tcl`` and
``scripts/idle_power.tcl``. Each change acts only under the speed grade's
variables or on paths that release 1.1 never takes; this run shows that
release 1.1's routed base, closure ECO and sign-off come out as before.

It started at 21:52:24 UTC and ended at 00:55:22 UTC (3 h 2 min 58 s)
with "make signoff rc=0" and the recipe's last line:

    signoff: block exit 0, own scripts 0; drain link revision exit 0, own scripts 0

Both configurations give **SIGNOFF PASS** with ``signoff/pending`` empty:
``signoff/stb.toml`` 28 checks passed, ``signoff/stb_eco.toml`` 29. The
recipe's ``--record`` rewrote the clone's ``runs/signoff.csv`` with no
change to the committed file (``git status`` of the clone clean after the
run). The continuous-integration test (``make ci``) of another clone ran
beside it for 7 min 35 s during synthesis and placement; nothing else ran
beside it.

Against run r20
---------------

Run r20 rebuilt release 1.1 from ``e80897d`` (build files of ``e8a8e31``;
``runs/r20_clean_signoff.rst``). r20's databases are no longer on this
machine, so r25 is compared with r20's recorded figures and with the
committed files that the run writes again:

==========================================  =======================  =======================
Figure                                      r20                      r25
==========================================  =======================  =======================
Global route: wire, overflow, hold buffers  920,930 um, 0, 99        920,930 um, 0, 99
Router markers after each pass              21,297, 3,070,           21,297, 3,070,
                                            1,998, 25, 9, 9, 0       1,998, 25, 9, 9, 0
Hold class: endpoints under +12 ps,         41, 34, 68               41, 34, 68
``HB4xp67`` cells, nets routed again
Block: setup at SS, hold at FF, power       +21.187 ps,              +21.187 ps,
                                            +11.892 ps, 49.558 mW    +11.892 ps, 49.558 mW
Revision: setup, hold, disturbed cells      +21.186 ps,              +21.186 ps,
                                            +11.905 ps, 0.15904%     +11.905 ps, 0.15904%
Clock skew and insertion, SS / TT / FF      72.1 / 62.8 / 60.0;      72.1 / 62.8 / 60.0;
(ps, block)                                 323.8 / 253.9 / 217.3    323.8 / 253.9 / 217.3
SLVT; idle power (block)                    2,401 of 72,309;         2,401 of 72,309;
                                            3.411 mW, 12.1%          3.411 mW, 12.1%
Scan chains; reset; outline                 9; 416 cycles;           9; 416 cycles;
                                            48.6%, 1.400             48.6%, 1.400
``runs/signoff.csv`` (``--record``)         committed                unchanged
==========================================  =======================  =======================

Every ``figures:`` item of both configurations is r20's to the last digit
(``runs/signoff.csv``, 44 rows). The hold class
found 41 endpoints under +12 ps at FF, the worst +2.0 ps and the next +2.7
ps, on the lookup copies of ``ld1_vaddr[15]`` (the figures of
``r17_hold_eco.rst``); after it the 41 keep +12.1 ps or more on the
extraction and the estimates of the new nets.

Times
-----

From the stage files' times: synthesis 3 min 19 s, tree step 5 min 6 s,
global route 10 min 19 s, detailed route 1 h 21 min 32 s (12 threads,
30.8 GB peak), final report 4 min 48 s. The whole run took 10 minutes
longer than r20, 2 min 20 s of it in detailed routing.

After the run
-------------

The clone was then moved to ``eba1949``, which changes only documents. In
it:

* ``signoff run signoff/stb.toml --release -j 6`` and ``signoff run
  signoff/stb_eco.toml --release -j 6``, side by side, each with its own
  ``--out``, from 00:57:01 UTC: **SIGNOFF PASS**, 29 checks on the block in
  18 min 30 s and 30 on the revision in 18 min 42 s (lock and record among
  them; record compares the committed ``runs/signoff.csv``, 24 and 25
  items).
* ``make views``, ``make pin-orders``, ``make picture RUN=r25`` and ``make
  routed-picture VARIANT=eco``, from 01:18:37 to 01:23:44 UTC, exit 0
  each. Views were written for both revisions, each corner in a session of
  its own. ``doc/pin_orders/`` and both routed pictures came out with no
  change to the committed files. The placement picture differs from the
  committed one only in its description, which names the run; its pixel
  data (1,136,686 bytes decoded) is the same, so the committed picture,
  which names r20, is kept.
