CI time
=======

CI (``.ci/run``) installs make, git, Python, NumPy and patch, and then runs ``make ci THREADS=8``.
Its aim is 30 min. The clean run of ``75f5b48`` on this machine took 39 min
(:doc:`release_1.4`). Until commit ``4915006``, ``make ci`` made its 15 targets one after another.
From that commit it builds the layouts alone and then runs the other targets in lanes side by
side, within the same 8 threads.

Runs
----

Every run below started from a clean clone with an empty ``build/``, a link to a folder under
``/var/cache/keady-ppht``, on this machine (15 cores), which other work shared at the same time.
The load column is the machine's one-minute load average over the run, sampled every 5 s.

.. table:: Runs behind the figures

   ======  ===========  ===========  ===============  =============================  ==========
   Run     Commit       Clone        Build folder     How it ran                     Load
   ======  ===========  ===========  ===============  =============================  ==========
   ci14    ``75f5b48``  not kept     ``ci14_build``   ``.ci/run``, serial make ci    not kept
   ci15    ``6081e9b``  /work/ci15   ``ci15_build``   each target alone, in order    1.7 to 11
   ci15a   ``160cb44``  /work/ci15a  ``ci15a_build``  ``HOME= bash .ci/run``, lanes  5.6 to 17
   ci15b   ``160cb44``  /work/ci15b  ``ci15b_build``  ``HOME= bash .ci/run``, lanes  5.6 to 10
   ======  ===========  ===========  ===============  =============================  ==========

In ci14 no target was timed, so its split comes from its log (``ci14.log``) and from the first
and last files that each target wrote in its build folder, to within about 2 s, and leaves out
the package step. In ci15 each target ran as ``make TARGET THREADS=8`` under ``/usr/bin/time``,
in the order of the old ``ci`` list, with ``HOME`` set to ``build/home`` as ``.ci/run`` sets it.
The ``ci`` list of ``6081e9b`` is that of ``75f5b48``. Commit ``160cb44`` holds ``4915006`` and
later work on release 1.5, which changes no recipe of a CI target but does change the spare check
(``scripts/spares/spares.py``) that ``check`` and ``views`` run.

Where the time went
-------------------

.. table:: Serial split of make ci

   ==================================  ========  ========  ==========
   Target                              ci14 (s)  ci15 (s)  ci15 cores
   ==================================  ========  ========  ==========
   bench                               102       83        2.5
   mutants                             581       515       3.7
   unit                                355       270       1.5
   final-all                           201       175       2.6
   early                               166       158       2.5
   check                               22        18        1.3
   spare-join                          11        10        1.2
   equiv-all                           26        26        1.9
   layout-checks                       440       449       4.2
   views                               411       413       1.8
   check-views to compare-pins-faults  5         12        1.1
   total                               2323      2129      2.9
   ==================================  ========  ========  ==========

The cores column is user and system time over wall time. ci15 took 35 min 29 s, and ci14 38 min
43 s without its package step (about 2 s). Five targets (mutants, layout-checks, views, unit and
final-all) take 86 % of the time, and the 8 threads stood mostly idle:

- The targets ran one at a time, and on average they kept 2.9 of the 8 threads busy. The layouts
  use 2.6 cores at 8 layout threads, the unit benches 1.5 and the views 1.8.
- Sign-off's ``-j 4`` bounds the two longest runs, the mutants (3.7 cores) and the layout checks
  (4.2). The testbench run and the early checks do not fill their 4 (2.5 each).
- In ``views``, the top's numeric SDC files take 337 s of the 413, as 12 one-thread timing
  sessions two at a time (``VIEWS_THREADS``).
- Nothing is built twice. Every stamp changed once in ci14 and in ci15, and the sign-off runs
  share no check but ``lock``, which takes 0 s.

The layouts are made at 8 threads, which fixes their results, so ``final-all`` stays as it is.

Lanes
-----

``make ci`` now runs ``final-all`` alone first. Three lanes follow, each making one target at a
time in a make of its own, so that no more than 8 threads run at once:

.. table:: Lanes of make ci

   ========  ======================================================  =======  ===================
   Lane      Targets, in order                                       Threads  Starts after
   ========  ======================================================  =======  ===================
   function  bench, mutants, early                                   4        final-all
   layout    layout-checks                                           4        final-all
   views     views, check-views, check-views-faults,                 2        layout-checks
             check-views-sdc-faults, compare-pins,
             compare-pins-faults
   checks    unit, check, spare-join, equiv-all                      2        layout-checks
   ========  ======================================================  =======  ===================

Every target of the old list still runs, with the same recipe and the same options, and a failing
target fails CI after the lanes that are running have finished their current target. Each target
prints ``ci: TARGET passed in N s`` and marks its lines with its name, so a CI log gives its own
split. A target that you add to ``CI_TARGETS`` and to no lane runs after the lanes, alone.

A lane's make takes every stamp of ``build/*/`` as old (make's ``-o``), because two makes that
refresh one stamp at once can leave it empty and start a layout again. The layouts are complete
when the lanes start. The views' own stamps lie deeper, under ``build/views/work``, and only the
views lane refreshes them.

.. table:: Split of the lanes, in seconds from the start of make ci

   ==================================  ========  ===========  ==========  ========
   Target                              Lane      ci15a start  ci15a (s)   ci15b (s)
   ==================================  ========  ===========  ==========  ========
   final-all                           alone     0            201         200
   bench                               function  201          125         115
   mutants                             function  326          629         583
   early                               function  955          171         156
   layout-checks                       layout    201          498         448
   views                               views     699          446         412
   check-views to compare-pins-faults  views     1145         7           7
   unit                                checks    699          331         305
   check                               checks    1030         18          19
   spare-join                          checks    1048         10          11
   equiv-all                           checks    1058         27          27
   total with packages                                        1154        1070
   ==================================  ========  ===========  ==========  ========

ci15a exited 0 after 1154 s (19 min 14 s) and ci15b after 1070 s (17 min 50 s), each with 2 to
3 s of packages, against 2129 s for ci15. Their targets took up to half again as long as alone
(``bench`` in ci15a), because the machine's load reached 17 in ci15a's lanes and 10 in ci15b's. In
both runs the lane of the layout checks and the views ended last, 26 s and 13 s after the function
lane, and 67 s and 57 s after the checks lane.

The lanes change no result. In ci15a and ci15b no stamp of a layout changed after
``final-all``, and the final DEFs of ci15, ci15a and ci15b have equal hashes. Every sign-off
figure of ci15 and ci15a agrees but the bench's simulation time (29.2 s against 31.0 s), and the
mutant check left the same five survivors in all three runs.

ECO stage of release 1.5
------------------------

From ``2056637`` the views lane goes on with release 1.5's ECO once the views are written, since
the ECO starts from their copy of the top DEF: ``eco2-layout``, ``eco2-synth``,
``equiv-keady_ppht_eco2``, ``check-spares-eco2``, ``scan-shift-eco2``, ``eco2-bench`` and
``eco2-bench-old``, which passes only when the patched testbench fails on release 1.4's RTL.
``.ci/run`` in a clean clone of ``dd0cfbf`` (ci15c, /work/ci15c, ``ci15c_build``, with no
``HOME``) exited 0 after 1335 s (22 min 15 s), while a clean ``make signoff`` ran beside it at
4 threads (load 10 to 14). Its final DEFs, the ECO's included, equal those of the main
checkout.

.. table:: Split of ci15c, in seconds

   ==================================  ========  ========
   Target                              Lane      ci15c (s)
   ==================================  ========  ========
   final-all                           alone     188
   bench                               function  113
   mutants                             function  586
   early                               function  147
   layout-checks                       layout    424
   views                               views     430
   check-views to compare-pins-faults  views     7
   eco2-layout                         views     64
   eco2-synth                          views     1
   equiv-keady_ppht_eco2               views     11
   check-spares-eco2                   views     6
   scan-shift-eco2                     views     16
   eco2-bench                          views     115
   eco2-bench-old                      views     70
   unit                                checks    330
   check                               checks    19
   spare-join                          checks    9
   equiv-all                           checks    22
   total with packages                           1335
   ==================================  ========  ========

The views lane now ends last, and the ECO adds about 280 s to it. ``eco2-gates`` and
``eco2-gates-old`` (the patched testbench on the gate-level netlists, about 200 s each) are not
in CI. The ECO's whole sign-off run in ``make signoff`` repeats the first as its gatesim check,
and the second, which must see the new check fail on release 1.4's netlists, was run by hand
(runs/release_1.5.rst).

Not run
-------

The old serial ``make ci`` of ``6081e9b`` did not run as one command: its targets ran one by one
in the same order. No run was made on the CI machine itself. The views' SDC sessions still run
two at a time, since their count is ``VIEWS_THREADS`` of ``flow/views.mk``, which also sets the
threads of the views' extraction and timing models.
