Detailed routing time
=====================

About 90 minutes of detailed routing for the full-size block is the
project's own turnaround aim. Neither the statement of work nor the
specification sets a routing time, so the README's table of targets leaves
it out, and the run records that call it the routing-time target mean this
aim. This record keeps its history. Times are of the ORFS step
``5_2_route`` (its log ``5_2_route.log`` and the stage table), at the
thread count that the ``Makefile`` fixed for the run.

=====  ===============================  ==========  ================  =========================================
Run    Machine                          Threads     Detailed route    Note
=====  ===============================  ==========  ================  =========================================
r10    earlier build machine            14          3 h 20 min        first routed layout
r11    earlier build machine            n.a.        n.a.              stronger layer adjustments overflowed
                                                                      global route; stopped before routing
r12    earlier build machine            12          3 h 12 min        one padding site a cell and milder
                                                                      adjustments: 20% fewer first-pass
                                                                      markers
r14    earlier build machine            12          3 h 29 min        the same settings as r12, tree split
r16    current build machine            12          1 h 11 min 44 s   the same router work as r14, pass for
                                                                      pass (the same markers after every pass)
r17    current build machine            12          1 h 18 min 15 s   the same router work again (release 1.1's
                                                                      flow stages)
r20    current build machine            12          1 h 19 min 12 s   the same router work, from a clean
                                                                      checkout (29.7 GB peak)
r22    current build machine            12          1 h 14 min 48 s   the 900 MHz speed grade, another
                                                                      placement (21,514 first-pass markers,
                                                                      30.1 GB peak)
r24    current build machine            12          killed            the same, killed for want of memory
                                                                      after 15 min beside a sign-off run
r25    current build machine            12          1 h 21 min 32 s   release 1.1 again from a clean
                                                                      checkout, the same router work as r20
                                                                      (30.8 GB peak)
=====  ===============================  ==========  ================  =========================================

r16 meets the 90-minute aim only because its build machine is about three
times as fast: the router did the same work, pass for pass, that took
3 h 29 min in r14. The routing work itself has not been cut. The second pass
is the longest on both machines (67 and 26 min) though it begins with a
seventh of the first pass's markers, so an attempt to cut the time must
reduce the work of the early passes, not only the first pass's markers
(``runs/r12_global_route.rst``).

The route takes up to 30 GB (peaks 28.9 GB in r16, 29.7 GB in r20, 30.1 GB in r22, 30.8 GB in r25), so nothing else of weight
may share a 47 GB machine with it; a sign-off run, which takes about 23 GB, is too much (r24).
