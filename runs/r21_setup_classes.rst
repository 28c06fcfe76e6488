Run r21: release 1.1 at 1.111 ns, and the speed grade to global route
======================================================================

Release 1.1's signed-off block (variant ``eco`` of run r20) was timed at
the 900 MHz period of 1.111 ns with ``scripts/setup_classes.tcl``, at SS in
function mode. The extraction is sign-off's SPEF of run r20 and the Liberty
set is that of sign-off's timing step. The constraints are
``stb_func.sdc`` with ``constraints/stb_900.patch`` applied, followed by
``constraints/stb_func_case.sdc``. The same script on the unpatched
constraints gives +21.2 ps at the same endpoint, which is sign-off's figure
for this database. Every class on the core clock moves by exactly 65.0 ps
between the two periods, so the worst paths are the same at both.

The commands, from the project's checkout::

    mkdir -p /var/cache/stb/setup_classes && cp -r constraints /var/cache/stb/setup_classes/
    cd /var/cache/stb/setup_classes && patch -p1 < /work/main/constraints/stb_900.patch && cd /work/main
    CHECK_DB=/var/cache/stb/r20_build/stb/results/asap7/stb/eco/6_final.odb \
    CHECK_SPEF=/var/cache/stb/r20_build/signoff/stb/parasitics/{corner}.spef \
    SETUP_MODE=func SETUP_CORNER=SS SETUP_SDC_DIR=/var/cache/stb/setup_classes/constraints \
    SETUP_STA_TCL=/var/cache/stb/r20_build/signoff/stb/timing/func/SS/sta.tcl \
    openroad -no_init -no_splash -exit -threads 1 scripts/setup_classes.tcl > setup_classes_1111.txt

Results
-------

Of 19,607 timed endpoints, 53 fail, with a total of -725.1 ps. Their worst
paths start at only 12 points, and six registers start 44 of them: two
address copies of the lookup pipes, two bits of ``free_tag`` and one of
``flush_tag`` in the queue control, and one entry's byte mask bit. The
figures of each class's worst path are in ps. Skew is the capture clock's
latency less the launch clock's, and the launch arc is the register's
clock-to-Q or the macro's clock-to-out. Every path also carries 35.0 ps of
uncertainty. The two macro classes rest on the macro's typical-only view
with its 10% derates, so their figures are estimates.

============================  =======  ======  =======  ======  ======  ======  =====  =====  ======
Class                         Failing  Worst   Total    Skew    Arc     Gates   Wires  Setup  Levels
============================  =======  ======  =======  ======  ======  ======  =====  =====  ======
Lookup read request           12       -43.8   -234.7   -86.9   159.6   760.2   71.3   49.1   15
Lookup compare and select     17       -31.8   -328.0   -29.8   147.9   878.3   40.3   26.6   20
Write pipe into macros        22       -27.6   -149.8   -102.1  80.2    813.1   63.1   45.1   21
Drain (estimate)              1        -12.1   -12.1    -41.6   239.8   735.3   47.9   23.4   17
Check pipe                    1        -0.5    -0.5     -42.2   141.5   845.1   24.1   34.7   20
Other register to register    0        +0.6    0.0      -33.9   88.2    885.1   44.3   23.8   22
Forward read and ECC (est.)   0        +24.9   0.0      -52.0   239.8   725.4   22.2   22.9   20
Input ports (``dr_*``)        0        +107.5  0.0      -54.1   0.0     373.8   51.2   19.4   8
Output ports                  0        +246.1  0.0      -20.5   142.4   57.2    19.9   0.0    1
============================  =======  ======  =======  ======  ======  ======  =====  =====  ======

The worst path is the read request of lookup cycle 2, from an entry's byte
mask register (``u_entry_array.gen_entry[37].mask[3]``) to the read clock
gate of the bank 2 forward copy. Its capture is a clock gate, which sits
higher in the tree and is clocked 86.9 ps before the entry register, and
the gate's own setup is 49.1 ps. Together they cost three times the 43.8 ps
miss. The mask register's clock-to-Q is 159.6 ps, because its output slews
at 231 ps into 18 fF. The write pipe's worst path ends at a clock gate of
its data slots in the same way, 102.1 ps early with 45.1 ps of setup, on
21 levels from ``u_queue_control.free_tag``.

The compare and select path has the least skew of the failing classes, so
its logic is what limits it. Of its 878.3 ps of gates, the 12-bit compare
and its OR reduce take about 230 ps after the address copy, and the
youngest-older select takes about 560 ps in 11 AND levels, twice the plan's
270 ps. Its address copy register is also 148 ps to its output against 60 ps
in the plan.

In the drain's worst path, the drain copy's clock-to-out arc of 239.8 ps is
23% of the 1,023 ps data path, and the macro is clocked behind its read
gate 41.6 ps after the capture register. The rest is the SEC-DED syndrome
and its corrected flag, in 17 levels. The forward read into the lookup's ECC
decode has the same macro arc and passes with +24.9 ps. The check pipe
fails by 0.5 ps on 20 levels from its forward-tag register. Every input
group passes by 107.5 ps or more (``dr_*``, then ``ld1_*`` at +131.2 and
``ld0_*`` at +135.7 ps), and the output ports by 246.1 ps.

Flow timing against sign-off
----------------------------

``scripts/flow_timing.tcl`` loads a database as a flow stage does (the
flow's Liberty of both corners in one session, the stage's written
constraints, then the flow's ``LAYER_PARASITICS_FILE``), reads sign-off's
extraction of each corner, and reports the worst setup and hold slack over
every path group. It was run in the environment of the flow variant
(``vars.sh``) on release 1.1's signed-off database with sign-off's SPEF of
run r20, each time with one set of written constraints and one parasitics
file. Slack is in ps.

==================================================  =========  =========  =========  =========
Constraints read, parasitics file                   SS setup   SS hold    FF setup   FF hold
==================================================  =========  =========  =========  =========
Hold class's ``6_final.sdc``, ``parasitics.tcl``    +21.2      +26.5      +375.6     +11.9
Hold class's ``6_final.sdc``, ``timing_900.tcl``    +21.2      +26.5      +375.6     +11.9
Clock class's ``6_final.sdc``, ``parasitics.tcl``   +84.3      +37.5      +400.0     +14.9
Sign-off, run r20 (one corner a session)            +21.2      +26.0      +375.1     +11.9
==================================================  =========  =========  =========  =========

The flow's timing equals sign-off's on the same extraction, to 0.1 ps on
setup at SS and hold at FF, as long as the derates are in. The finding of
run r17, that ``write_sdc`` leaves out ``set_timing_derate`` and so every
stage after synthesis timed without it, does not hold. Every written
constraint file of release 1.1's flow stages, from ``1_synth.sdc`` through
the routed base's ``6_final.sdc`` and the hold class's, carries the derates
(eight lines, the macro's repeated for each corner's library). Only the
clock class's ``6_final.sdc`` has none, because that class removes the
derates with ``unset_timing_derate`` to choose its clock moves and then
writes its constraints. The +84.3 ps that run r17 read was on that file,
so the flow's final report of the clock class and any later load of its
constraints timed without on-chip variation. The stages before the ECO and
the hold class, which reads the project's constraints, were not affected.
The comment in ``flow/eco.tcl`` that says otherwise is left as it is, since
that file is one of release 1.1's build files.

The written constraints were compared with ``constraints/stb_func.sdc``
command by command, on every stage of run r20: 2 clocks, 4 uncertainties,
658 driving cells (one an input), 400 loads, 1,306 input and 800 output
delays (every port but the clocks, resets and scan enable, each with its
reference pin), 3 maximum delays, 3 false paths, and the derates. Nothing
else is lost. The reference pins are fixed in the written file, where
sign-off chooses them again on the extraction; on this database the two
choices give the same worst slack. Scan enable is left free in the flow,
by design, and held low by ``stb_func_case.sdc`` at sign-off, which is
where the 0.5 ps of SS hold and FF setup between the two comes from.

For the speed grade, ``flow/config_900.mk`` sets ``LAYER_PARASITICS_FILE``
to ``flow/timing_900.tcl``, which sources ``flow/parasitics.tcl`` and then
applies the ``set_timing_derate`` lines of the speed grade's own
constraints. Every ORFS stage sources it right after reading a stage's
constraints, and so does the closure ECO, so the clock class's result is
timed with its derates again in its final report. It prints
``timing: 4 derates from stb_func.sdc`` at each load (11 loads to global
route in trial a1 below).

Global route at 1.111 ns (trial a1)
-----------------------------------

Trial a1 ran ``make grt-900 VARIANT=a1`` on ``30f24c2``'s build files with
everything as in release 1.1 except the period and the derate file, at 8
threads. The timing repair after the tree, whose first iteration read
-157.8 ps on the tree's estimates, reached +17.9 ps with 415 resized and
10 inserted cells (resizes and threshold-voltage swaps), on the classes
above: its worst endpoints were the write pipe's clock gates, the queue
control's drain flag, the lookup's stage-1 and stage-2 registers and the
drain's ECC flag. Placement had no SLVT cell; the SLVT cells after the
tree are its SLVT clock buffers and the repair's swaps.
The repair at global route then met its 30 ps margin.

============================  ==============  ==============
Figure                        Release 1.1     Trial a1
                              (run r20)       (1.111 ns)
============================  ==============  ==============
WNS at placement, ideal       +24.6           -23.5
WNS after global route        +31.1           +30.4
Overflow after global route   0               0
Cells at global route         72,288          73,613
SLVT cells at global route    2,399 (3.3%)    2,832 (3.8%)
============================  ==============  ==============

The figures at placement and global route are on the flow's estimates, so
they are not sign-off's. In release 1.1, sign-off's extraction of the
routed layout read 9.9 ps less than global route (+21.2 against +31.1 ps).
The trial met the bar for detailed routing (setup within 5% of the period,
no overflow) without any change to placement, the tree or the RTL, so the
speed grade went to run r22 with the same flow stages, which repeated
trial a1's figures; r22's other changes act only in the closure ECO
(``runs/r22_speed_grade.rst``).

Not done
--------

Only the slow corner in function mode was timed. Shift mode, the other
corners and hold at 1.111 ns were not. Sign-off was not run at 1.111 ns,
and no flow step or repair was run for that period, so the database is the
one built for 1.176 ns. Each endpoint counts once, in the class of its
worst path.
