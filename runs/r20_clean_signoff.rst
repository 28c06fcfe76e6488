r20: ``make signoff`` of release 1.1 from a clean checkout
==========================================================

Run r20 is the rebuild of release 1.1 from an empty folder: ``make
signoff`` as one command in a fresh clone of commit ``e80897d`` (whose
build files are those of ``e8a8e31``; ``e80897d`` changes only documents
and the committed pictures), made beside the project so that sign-off's
lock check runs, with ``build/`` a link to an empty folder. Nothing else
of weight ran beside it. It started at 02:32:38 UTC and ended at 05:25:39
UTC (2 h 53 min 1 s) with "make signoff rc=0" and the recipe's last line:

    signoff: block exit 0, own scripts 0; drain link revision exit 0, own scripts 0

Both configurations give **SIGNOFF PASS** with ``signoff/pending`` empty:
``signoff/stb.toml`` 28 checks passed (lock among them), goals 5 of 5;
``signoff/stb_eco.toml`` 29 checks passed (lock and frozen among them),
goals 6 of 6. The recipe's ``--record`` rewrote the clone's
``runs/signoff.csv`` with no change to the committed file (``git status``
of the clone clean after the run).

It repeats run r19
------------------

Run r19 signed off ``e8a8e31`` on flow stages that run r17 had built from
an empty folder for ``d0677fb`` (``runs/r19_release_signoff.rst``). Run r20
built every stage again and came out equal to r19 in every result compared:

* Flow to the routed base: ``3_place.odb``, ``4_cts.odb`` and
  ``6_final.v`` are byte for byte r17's; ``6_final.def`` of the routed base
  is byte for byte r17's (``1_2_yosys.v`` differs only in the clone's path
  in its source attributes). Global route 920,930 um with no overflow and
  99 hold buffers; router markers after the first four passes 21,297,
  3,070, 1,998 and 25, then 9, 9 and 0, as in r16 and r17.
* The closure ECO: the hold class's ``6_0_eco.log`` is line for line r17's
  and r19's but for the folder names (41 endpoints under +12 ps, 34
  ``HB4xp67`` delay cells, 68 nets routed again, 0 markers).
  ``6_final.def`` of the variants ``eco_clock``, ``eco`` and ``eco_top``
  is byte for byte r19's; each ``6_final.gds`` has the same 12.9 million
  records as r19's, of which only the 197 date records (BGNLIB, BGNSTR)
  differ. Sign-off's FF extraction of both variants differs from r19's only
  in its ``*DATE`` line.
* Sign-off: the ``figures:`` lines of both runs are r19's to the last
  digit: block setup +21.187 ps at SS, hold +11.892 ps, 49.558 mW; revision
  setup +21.186 ps, hold +11.905 ps, 0.15904% disturbed.
* Own scripts on sign-off's extraction, both variants: every line of their
  output is r19's but the build folder's name: SLVT 3.3% (2,401 of
  72,309), clock skew 72.1 / 62.8 / 60.0 ps and insertion 323.8 / 253.9 /
  217.3 ps at SS / TT / FF, idle power 3.411 mW (12.1% of full load), 9
  scan chains shift their length, 416 cycles with every control output
  known after reset, 48.62% utilization at 1.4000:1.

Hold, release 1.0 against release 1.1 (sign-off, worst endpoint at FF):

=====================  ===================  ===================
Revision               Release 1.0 (r16)    Release 1.1 (r20)
=====================  ===================  ===================
Block (``eco``)        +2.1 ps              +11.9 ps
Drain link revision    +1.5 ps              +11.9 ps
=====================  ===================  ===================

Release 1.1 adds 34 ``HB4xp67`` delay cells on the data side (17 after
input pins, 17 after registers); the revision needed no hold repair of its
own.

Times
-----

From the stage files' times: synthesis 3 min 27 s, floorplan and placement
10 min 22 s (to ``3_place.odb``), tree step 4 min 53 s, global route 7 min
32 s, detailed route 1 h 19 min 12 s (12 threads, 29.7 GB peak), fill and
GDS 5 min; sign-off's extraction of the base 2 min 25 s; clock class 12 min
(to its GDS) and its extraction 2 min 18 s; hold class 9 min 31 s; then the
block's sign-off with its own scripts (to 05:12:01 UTC) beside the drain
link revision (its GDS at 05:03:17, its sign-off and own scripts to the
end). Detailed routing took 57 s more than in r17 for the same result.

After the run
-------------

The clone was then moved to the head of the project, which changes
``scripts/block_views.tcl`` (the views read sign-off's extraction before
the constraints) and documents, none of them a file that ``make signoff``
reads. In it:

* ``signoff run signoff/stb.toml --release -j 6`` and ``signoff run
  signoff/stb_eco.toml --release -j 6``, side by side, each with its own
  ``--out``, from 05:29:21 UTC: **SIGNOFF PASS**, 29 checks on the block in
  21 min 46 s and 30 on the revision in 22 min 20 s (lock and record among
  them; record compares the committed ``runs/signoff.csv``, 24 of 24
  items), with the ``figures:`` lines of the run itself.
* ``make views`` (beside them) and ``make pin-orders``: exit 0 both, in 6
  min 17 s; ``doc/pin_orders/`` came out with no change to the committed
  files. The views were written with ``scripts/block_views.tcl`` reading
  the extraction first (later commits change only its comment). Against
  run r19's views, written the other way round, every setup and hold arc
  of the 654 inputs is the same, and each of the 397 clock-to-output arcs
  is longer: by 13.8 to 17.6 ps at SS, 9.2 to 14.1 ps at TT and 6.7 to 12.7
  ps at FF over both revisions (smallest load of each table).
* ``make picture RUN=r20`` and ``make routed-picture VARIANT=eco``: the
  pictures' pixels are r19's (the placement picture's description now
  names r20).
