r13: r12 rebuilt from a clean checkout, and clock leaves split at the tree step
==============================================================================

Run r13 rebuilt run r12 from a fresh clone of commit ``1a1abcc`` with
``make finish``, at the thread counts pinned in the ``Makefile`` (eight
through global route, twelve for detailed route), with nothing copied from
an earlier build. The clone also held changes to the ECO stage (those of
commit ``a2a060b``) and to the sign-off configuration, which no stage up to
``finish`` reads. On its placement, the
tree step was then run three more times with clock leaves split by the span
of their sinks (``clock_split_wide_leaves`` in ``eco/clock_split.tcl``),
to see whether the clock slew of r12 can be fixed at the tree rather than
by an ECO on the routed database.

The machine showed about 10% of its time stolen by the host (``top``, ``st``)
during this run, so its times are longer than r12's for the same work.

Rebuild
-------

Every figure that the flow prints up to detailed routing repeated r12:

==================================  ==============  ==============
Figure                              r12             r13
==================================  ==============  ==============
Hold buffers after the tree         781             781
Global route, extra iterations      11              11
Global route wire length            924,308 um      924,308 um
Setup WNS at SS (global route)      +30.0 ps        +30.0 ps
Hold buffers at global route        215             215
Router markers after pass 1         21,457          21,457
Router markers after pass 2         2,830           2,830
Router markers after pass 3         1,992           1,992
==================================  ==============  ==============

Router passes at twelve threads (ORFS log ``5_2_route``, ``DRT-0267``):

=====  ==========  ===============  ===============  =============
Pass   Markers     r12 time         r13 time         r13 peak
=====  ==========  ===============  ===============  =============
1      21,457      44 min 25 s      54 min 58 s      26.5 GB
2      2,830       66 min 35 s      97 min 27 s      29.9 GB
3      1,992       40 min 20 s      54 min 42 s      29.9 GB
4      48          20 min 39 s      23 min 44 s
5 to 6 12, 12      13 min 39 s      15 min 13 s
7      0           3 min 22 s       3 min 6 s
=====  ==========  ===============  ===============  =============

The route ended with 0 markers, 764,302 um of wire and 891,911 vias, as in
r12, and the stage took 4 h 12 min 10 s (ORFS log ``5_2_route``, peak 30.6
GB) against r12's 3 h 11 min 43 s; the first three passes, the heavy ones,
took 1.2 to 1.5 times r12's time on this host.

So ``make finish`` from a clean checkout repeats r12 marker for marker and
wire for wire. The sign-off run and the own scripts were not run on r13:
after a route this slow they could not end inside the time left, and the
base's figures stand as r12's.

Clock leaves split at the tree step
-----------------------------------

In r12 the 27 clock pins over 60 ps at TT sat on eight leaf nets of gated
branches whose sinks lie 56 to 107 um apart (``runs/r12_global_route.rst``).
``clock_split_wide_leaves WIDE SPAN MASTER`` takes every buffer-driven
clock leaf whose register and macro clock pins span more than WIDE um in x
or y, cuts its sinks by halving along the longer side until each part spans
at most SPAN um, moves the leaf's buffer to the middle of the first part and
gives every other part a copy on the same parent net, so that the tree keeps
its number of stages. The split runs in ``flow/post_cts.tcl`` ahead of the
driver upsizing of ``flow/clock_slew.tcl``, the timing repair and the
detailed placement.

Each trial ran the tree step (``do-cts``) on r13's ``3_place.odb`` in a
folder of its own, at three or four threads instead of the pinned eight;
skew and insertion are the own script's (``scripts/clock_skew.tcl``,
macro clock pins included, no derates) on placement estimates, and idle
power the own script's on placement estimates:

======================================  ==========  ==========  ==========  ==========
Tree step                               r13 (8 thr) T1          T2          T3
======================================  ==========  ==========  ==========  ==========
Leaves split: span over                 none        35 um       50 um       50 um
Parts span at most                      n/a         35 um       35 um       35 um
Part driver                             n/a         the leaf's  the leaf's  BUFx8 (SL)
Leaves split / copies added             0 / 0       77 / 166    42 / 98     42 / 98
Skew SS / TT / FF (ps, limit 80)        61.0 / 54.2 76.6 / 69.1 76.6 / 69.2 74.6 / 64.7
                                        / 54.1      / 68.0      / 68.2      / 60.9
Insertion SS (ps, limit 350)            322.0       338.7       338.7       336.6
Hold buffers at the tree                781         778         788         775
Idle power (estimate, TT)               3.390 mW,   3.440 mW,   not run     not run
                                        12.0%       12.0%
======================================  ==========  ==========  ==========  ==========

In T1 and T2 the latest sink moved from 322.0 to 338.7 ps at SS, on the
lookup pipe's stage-1 branch (``u_lookup_pipe.gen_pipe[1].s1_load_id``):
its leaves (BUFx12f, 10 to 13 sinks spanning 57 to 75 um) were cut into four
and five parts, and each copy of a BUFx12f puts 2.34 fF of input on the
branch's parent net against 0.85 fF for a BUFx8 (SLVT Liberty at SS). The
whole gated branch then arrives later. T3 gives every part a BUFx8 and
leaves the sizing to ``flow/clock_slew.tcl``, which runs after the split.

T1 was taken on through global route at the pinned eight threads: overflow
0 after 10 extra iterations (r13: 11), wire length 924,988 um (r13:
924,308), setup WNS at SS +31.4 ps on the fitted estimates (r13: +30.0),
no hold violation after repair, 178 hold buffers (r13: 215).

Leaf spans, counted on the tree step's database over the clock nets with
two or more register or macro clock pins (an own query of the instance
centres):

==================================  ==========  ==========
Leaves                              r13         T3
==================================  ==========  ==========
Clock nets counted                  1,237       1,268
Spanning over 35 um                 77          35
Spanning over 50 um                 42          0
Spanning over 60 um                 31          0
Widest                              107.5 um    49.6 um
==================================  ==========  ==========

T3 took skew and insertion only 2 ps below T1 and T2, so the input
capacitance of the copies is a small part of the rise; the rest is most
likely the parent nets' longer wires, which now reach the middles of parts
up to 75 um apart. The estimates of the tree step read high for the routed
tree in r12 (61.0 ps skew and 322.0 ps insertion at this step, 52.6 and
303.2 ps on sign-off's extraction); if T3 keeps that offset, it lands near
66 and 318 ps against 80 and 350.

The flow now splits at the tree step as in T3 (``flow/post_cts.tcl``:
``clock_split_wide_leaves 50 35 BUFx8_ASAP7_75t_SL``, ahead of the
upsizing). That flow has not been routed: whether it clears clock slew at
TT after extraction, and what skew, insertion and hold it gives there, is
for its first routed run to show, and the figures of the README stay those
of r12 until then.

T3 was also taken through global route at the pinned eight threads: overflow
0 after 9 extra iterations (r13: 11), wire length 920,930 um (r13:
924,308), setup WNS at SS +31.1 ps on the fitted estimates (r13: +30.0),
no setup or hold violation after repair, 99 hold buffers (r13: 215), and
55.7 ps of slack left to the worst data slew limit.

Closure ECO on the routed database
----------------------------------

Commit ``a2a060b`` added ``ECO_MOVES=clock`` to ``make eco``: the same
split, chosen by the extracted slew of the leaves' clock pins (over 55 ps
at SS, about 51 ps at TT) and applied to the routed database, with only the
split leaves, their parts and their parent nets routed again. It was run
once on r12's routed database, whose build folder is no longer kept: it
chose 12 leaves, added 26 copies and moved 12 buffers (at most
5.3 um of legalization), and routed 49 nets in two groups and the nets in
their way in two more, ending with 0 markers. Its first group, allowed ten
router passes, outgrew the 15 GB limit of an ECO session at the seventh
pass with 28 markers left, which is why the closure ECO's groups now stop
after five (``ECO_ROUTE_PASSES``). No sign-off run was made on its result,
so it decided nothing about clock slew; the figures of that run above are
the only ones, since its logs are not kept.

Run r13 did not reach it: on r13's routed database it would have needed
sign-off's extraction (7 minutes), the ECO (about 90 minutes, four
threads) and a sign-off run (about 35 minutes) after ``finish``, beyond the
time left.
