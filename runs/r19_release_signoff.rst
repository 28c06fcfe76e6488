r19: ``make signoff`` of release 1.1
====================================

Run r19 is the sign-off of release 1.1: ``make signoff`` of commit
``e8a8e31`` as one command, from which every figure of release 1.1 in the
README and the integration notes comes. It is not a rebuild from an empty
``build/`` folder: it ran in run r17's clone, whose flow stages up to the
routed base (synthesis to ``6_final`` of the variant ``base``) had been
built there by ``make signoff`` of ``d0677fb`` from an empty folder. Those
stages read no file that changed from ``d0677fb`` to ``e8a8e31`` (the
changes are in the ``Makefile``'s ECO and analysis targets, ``flow/eco.tcl``,
``eco/hold.tcl``, ``scripts/hold_classes.tcl`` and documents), and make
found them up to date except for the base's GDS merge, which it ran again.
Before the run, every output of the ECO and of sign-off (the variants
``eco_clock``, ``eco`` and ``eco_top``, ``build/eco_top``,
``build/signoff`` and ``build/checks``) was deleted, so that the closure
ECO, the drain link revision, both sign-off runs and the own scripts ran
from the routed base.

Run r18, the clean rebuild
--------------------------

Run r18 was the rebuild from an empty folder: ``make signoff`` in a fresh
clone of ``0a341bc``, beside the project, started at 23:22:40 UTC. Its clone
was moved to ``55ef6d1`` at 23:43 UTC, while it was in the flow stages,
which read none of the changed files, so that its ECO would run the mended
hold class. The kernel killed
its detailed route at 00:39:22 UTC, 50 min 41 s in (second pass, 70%,
29.9 GB peak), for want of memory: the trial sessions of run r17 (a hold
class at 12 ps, the drain link revision and its sign-off, up to 9 GB for
sign-off's own process) ran beside it on the 47 GB machine. Up to then it
repeated r16: global route 920,930 um with no overflow, 21,297 router
markers after the first pass. It left the flow stages to global route and
no result. A rebuild of ``e8a8e31`` from an
empty folder has not been run to its end; run r16 (release 1.0) is the last
complete one, and r17 repeated its flow stages and clock class from an
empty folder.

Run r19
-------

``make signoff`` of ``e8a8e31`` in r17's clone started at 00:57:18 UTC and
ended at 02:06:01 UTC (1 h 8 min 43 s) with "make signoff exit 0" and the
recipe's last line:

    signoff: block exit 0, own scripts 0; drain link revision exit 0, own scripts 0

* Flow stages: nothing to do up to ``route``; the base's GDS merge ran
  again (13 s), then the final report's step was found up to date.
* Extraction of the routed base, then the clock class: the same lines as
  in r16 and r17 (one clock leaf over 55 ps moved, two clock nets given a
  buffer copy, 7 nets routed again in one group).
* The hold class at 12 ps: its ``6_0_eco.log`` is line for line the log of
  r17's trial at 12 ps (``eco_m12``) but for the folder's name: 41
  endpoints under +12 ps, 34 ``HB4xp67`` delay cells (17 after input pins
  of ``ld0_``, ``ld1_``, ``lpa0_``, ``lpa1_`` and ``sd1_``, 17 after
  registers), 68 nets routed again in one group, 0 markers.
* Block: ``signoff run signoff/stb.toml -j 8 --record``, **SIGNOFF PASS**,
  28 passed (lock among them; record writes ``runs/signoff.csv`` and is not
  compared), goals 5 of 5 with ``hold_slack_ns`` 0.011892.
* Drain link revision: ``make eco-top`` moved the 130 drain ports and 115
  port cells and routed 242 nets in three groups and the nets with markers
  after them, 0 markers left; ``signoff run signoff/stb_eco.toml -j 8
  --record``: **SIGNOFF PASS**, 29 passed (lock and frozen among them),
  goals 6 of 6 with ``disturbed_cells_pct`` 0.159 and ``hold_slack_ns``
  0.011905. Moving the port cells cost no hold, so the revision needed no
  hold repair of its own.
* Own scripts on sign-off's extraction, both variants: SLVT 3.3% (2,401 of
  72,309), clock skew 72.1 / 62.8 / 60.0 ps and insertion 323.8 / 253.9 /
  217.3 ps at SS / TT / FF, idle power 3.411 mW, 12.1% of 28.270 mW
  (revision 12.0% of 28.380 mW), 9 scan chains shift their length, 416
  cycles with every control output known, 48.6% at 1.400:1.

=====================================  ==================  ==================
Figure (``report.json``)               Release 1.0 (r16)   Release 1.1 (r19)
=====================================  ==================  ==================
Hold at FF, block; revision            +2.1; +1.5 ps       +11.9; +11.9 ps
Hold at TT, SS (block)                 +9.6, +17.5 ps      +21.2, +26.0 ps
Hold, mode ``shift`` at FF             +2.1 ps             +11.9 ps
Setup at SS, TT, FF (block)            +21.1, +302.6,      +21.2, +302.5,
                                       +375.8 ps           +375.1 ps
Placed cells                           72,275              72,309
Cell area                              10,371.9 um2        10,375.3 um2
Wire length (block)                    764,869 um          764,956 um
Clock slew at TT, port skew            48.1 ps, 25.8 ps    48.1 ps, 25.7 ps
Power at TT; IR drop VDD               49.55 mW; 0.77%     49.56 mW; 0.77%
Revision: disturbed cells              0.159%              0.159%
=====================================  ==================  ==================

Hold at FF by class (``make hold-classes`` on sign-off's output folders):
the block has 2 endpoints under +12 ps and none under +10 ps, both +11.9 ps
(bank 0's page macro write address from write pipe 0's page issue row
register, and ``scan_in[3]`` into a lookup copy's scan input); the
revision has 1 (the macro write address, +11.9 ps). The figures equal those
of r17's extraction of the trial at 12 ps.

The changes of ``runs/signoff.csv`` that ``--record`` wrote, against
release 1.0: ``hold_slack_ns`` 0.002079 to 0.011892 (block) and 0.001533
to 0.011905 (revision); ``setup_slack_ns`` 0.021132 to 0.021187; cell
area, power and wire length by the 34 cells and 68 nets; the revision's
``disturbed_cells_pct`` 0.159114 to 0.15904 (the same 115 cells of more).

After the run, in the same clone
--------------------------------

* ``signoff run signoff/stb.toml --release -j 6`` and ``signoff run
  signoff/stb_eco.toml --release -j 6``, side by side, each with its own
  ``--out``: **SIGNOFF PASS**, 29 checks on the block in 20 min 34 s and 30 on the
  revision in 20 min 58 s (lock and record, now compared with the
  ``runs/signoff.csv`` that the run wrote, among them).
* ``make views`` (beside them) and ``make pin-orders``: both revisions' GDS, LEF, netlist, SDC by mode, SPEF and Liberty at
  SS, TT and FF, each corner in a session of its own (``make views`` exit 0); ``make
  pin-orders`` wrote ``doc/pin_orders/`` again with no change to the
  committed files; the two together took 5 min 24 s.
* ``make picture RUN=r19`` and ``make routed-picture VARIANT=eco``: the
  pictures in ``doc/images/``.
* CI: ``.ci/run`` in a fresh clone of ``e8a8e31`` with an empty ``HOME``
  passed in 456 s (3 passed, 0 failed).

What was not run
----------------

* ``make signoff`` of ``e8a8e31`` from an empty folder (run r18 was
  stopped, above).
* The hold class was run at two margins only (10 and 12 ps); a smaller
  delay step than ``HB4xp67`` was not tried.
