=========================
Continuous integration
=========================

Runs ci-01 (commit 39513b4) and ci-02 (commit dfaf622) ran ``bash .ci/run`` on a clean clone with an empty home
folder, as continuous integration does. ci-01 took 37 minutes on a machine shared with other runs. Its lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        16 of 16 items passed, 84 s
    PASS  mutants      2 of 2 items passed, 381 s
    27 passed in 1.03s
    flow checks: all passed
    PASS  exceptions   3 of 3 items passed, 133 s
    PASS  constrained  19 of 19 items passed, 133 s
    PASS  sdc          23 of 23 items passed, 135 s
    PASS starting_utilization               0.499 (cells 1561739 um2, 1561495 sized, macros 615149 um2, core 4360910 um2), target 0.5 +/- 0.015
    PASS die_um                             2664.00 x 1689.66
    INFO placed_utilization                 0.521 (cells 1656184 um2, 1561495 sized, macros 615149 um2, core 4360910 um2)
    PASS shapes_on_reserved_metal4          0
    PASS shapes_on_reserved_metal5          0
    PASS unconnected_rails                  0
    PASS padding_misses                     0
    Floorplan check passed

ci-02 passed lock, design, bench and mutants the same way (26 of 30 and 19 of 20 caught). Coverage, added to the
CI list after it, passed separately on the same RTL (run coverage-02)::

    pass lines: 99.401 % (at least 90), 996 of 1002 covered
    pass branches: 99.259 % (at least 90), 402 of 405 covered

The uncovered places are the default arms of the memory-test and ring-node state machines, which no state code
reaches, and the port's RANGE marking, which only three banks can produce.

Run ci-03 (commit 62b329c)
==========================

A clean clone of 62b329c, run as CI runs it (``env -i`` with the tool paths only, an empty ``HOME``, ``CI=true``),
passed in 43 minutes while the routing of full-04 shared the machine. Its lines::

    PASS  bench        16 of 16 items passed, 97 s
    PASS  coverage     3 of 3 items passed, 111 s
    PASS  mutants      2 of 2 items passed, 383 s
    27 passed in 1.44s
    flow checks: all passed
    INFO placed_utilization                 0.540 (cells 1776668 um2, 1597485 sized, macros 615149 um2, core 4426773 um2)

Coverage was 99.401% of lines (996 of 1,002) and 99.259% of branches (402 of 405); mutants 28 of 30 and 20 of 20.
The flow's check of the placed database now also times the scan enable, which the flow leaves free with the test
inputs' budget; an earlier state of the working tree failed it with 15,171 unconstrained scan enable pins.

Run ci-04 (commit dfe21d5)
==========================

The same clean-clone run on dfe21d5 passed in 53 minutes while the sign-off run of full-04 shared the machine::

    PASS  bench        16 of 16 items passed
    27 passed in 1.17s
    flow checks: all passed
    Floorplan check passed

The commits after it change documents, the pending list and two of the project's own checks, which CI does not run.

Run ci-05 (commit c1c93b8)
==========================

The same clean-clone run on c1c93b8 passed in 49 minutes while the detailed routing of full-05 shared the machine::

    PASS  bench        16 of 16 items passed, 87 s
    PASS  coverage     3 of 3 items passed, 98 s
    PASS  mutants      2 of 2 items passed, 331 s
    27 passed in 1.24s
    flow checks: all passed
    Floorplan check passed

The two survivors were mutants 4 and 9. The commits after it change documents, the pending list and the
record of runs.

Run ci-06 (commit 677044a)
==========================

The same clean-clone run on 677044a, the grid fix, passed in 48 minutes while sign-off run signoff-03 shared the
machine::

    PASS  bench        16 of 16 items passed, 101 s
    PASS  coverage     3 of 3 items passed, 113 s
    PASS  mutants      2 of 2 items passed, 336 s
    27 passed in 0.91s
    flow checks: all passed
    PASS rail_via_stacks                    15208, 9154 stepped on Metal4
    Floorplan check passed

The commits after it change documents, the pending list and the record of runs.

Run ci-07 (commit 9184c67)
==========================

The same clean-clone run on 9184c67, with the flow changes of the third pass, passed in 38 minutes while the
detailed routing of full-06 shared the machine::

    PASS  bench        16 of 16 items passed, 81 s
    PASS  coverage     3 of 3 items passed, 98 s
    PASS  mutants      2 of 2 items passed, 328 s
    27 passed in 0.89s
    Scan stitch: 17 of 17 scan ports buffered
    flow checks: all passed
    Floorplan check passed

The two survivors were mutants 4 and 9. The commits after it change documents, the pending list, the record of runs
and the own checks' floorplan data path, which CI does not use.

Run ci-08 (commit 46c317a)
==========================

From this commit ``make ci`` runs sign-off's groups and the model tests beside the flow, and the flow stops at global
placement. The clean-clone run passed in 19 minutes (1,139 s, ``CI passed in 1139 s``) while the clock-tree stage of
full-07 ran on eight threads beside it. Its lines, each part printing when it ended::

    27 passed in 0.89s
    ci-model done 1 s into the run
    PASS  bench        16 of 16 items passed, 111 s
    PASS  coverage     3 of 3 items passed, 96 s
    PASS  mutants      2 of 2 items passed, 341 s
    ci-rtl done 342 s into the run
    ci-global-place done 1030 s into the run
    PASS die_um                             2685.60 x 1701.00
    PASS starting_utilization               0.501 (cells 1604608 um2, 1604391 sized, macros 615149 um2, core 4426773 um2), target 0.5 +/- 0.015
    INFO placed_utilization                 0.519 (cells 1680806 um2, 1604391 sized, macros 615149 um2, core 4426773 um2)
    Checks done, 0 failed
    flow checks: all passed
    ci-flow done 1067 s into the run
    PASS  exceptions   3 of 3 items passed, 106 s
    ci-early done 1139 s into the run
    CI passed in 1139 s

Mutants caught 28 of 30 (93.3%) and 20 of 20 in control, and coverage read 99.41% of lines and 99.27% of branches.
Global placement, about 11 minutes of the 17 that the flow took, is the critical path. Two earlier trials of the same
structure on a machine loaded 14 to 36 took 40 and 29 minutes.

Run ci-09 (commit 440c083)
==========================

The same clean-clone run on 440c083, which adds the clock tree's second attempt and documents, passed in 21 minutes
(``CI passed in 1273 s``): bench 16 of 16, coverage and mutants passed, global placement done 1,158 s into the run,
the flow checks at 1,198 s and the early sign-off at 1,273 s. The commits after it change documents only.

Run ci-10 (commit 25308b7)
==========================

The clean-clone run on 25308b7 failed on the floorplan check, which the flow part runs beside global placement::

    FAIL sized_utilization                  0.514 (target 0.50)
    PASS starting_utilization               0.514 (cells 1660773 um2, 1660541 sized, macros 615149 um2, core 4426773 um2), target 0.5 +/- 0.015
    Floorplan check FAILED: 1 misses

The RTL of that commit carried three copies of the banks' operation (6616ef8) and a parallel-prefix adder (a7a7b0a),
5,700 logic cells more than 028a474 on the outline that the locked limits fix at RTL freeze. Bench, coverage, mutants
and every other floorplan item passed. The run was stopped in global placement, 809 s in, once the miss was read.
Both RTL changes were withdrawn in 05e4c96 for this and for their timing (see the closure record).

Run ci-11 (commit 05e4c96)
==========================

The clean-clone run on 05e4c96, whose RTL is 028a474's with the early clock-gate enables of af875e5, passed in 26
minutes (``CI passed in 1579 s``), while two detailed routes, a repair stage and a sign-off run shared the machine::

    27 passed in 0.96s
    ci-model done 2 s into the run
    ci-floorplan done 397 s into the run
    PASS  coverage     3 of 3 items passed, 144 s
    PASS  bench        16 of 16 items passed, 155 s
    PASS  mutants      2 of 2 items passed, 467 s
    ci-rtl done 469 s into the run
    ci-global-place done 1441 s into the run
    PASS sized_utilization                  0.502 (target 0.50)
    Checks done, 0 failed
    flow checks: all passed
    ci-flow done 1491 s into the run
    PASS  exceptions   3 of 3 items passed, 134 s
    CI passed in 1579 s

Mutants caught 28 of 30 (93.3%) and 20 of 20 in control; coverage read 99.41% of lines and 99.27% of branches. The
commits after it reorder one exception of the shift constraints (a140117, whose early sign-off of sdc, exceptions and
constrained passed on full-07's placement) and change documents.

Run ci-12 (commit 40f6e38)
==========================

The clean-clone run on 40f6e38 (the repair stage's second round and the synthesis that keeps the state encoding)
passed in 27 minutes (``CI passed in 1622 s``). It ran at the lowest priority while the full run full-11 synthesized,
placed and built its clock tree on fourteen threads::

    27 passed in 0.91s
    ci-model done 2 s into the run
    ci-floorplan done 409 s into the run
    PASS  bench        16 of 16 items passed, 115 s
    PASS  coverage     3 of 3 items passed, 126 s
    PASS  mutants      2 of 2 items passed, 505 s
    ci-rtl done 507 s into the run
    ci-global-place done 1468 s into the run
    PASS sized_utilization                  0.502 (target 0.50)
    Checks done, 0 failed
    flow checks: all passed
    ci-flow done 1514 s into the run
    PASS  exceptions   3 of 3 items passed, 149 s
    CI passed in 1622 s

Mutants caught 28 of 30 (93.3%) and 20 of 20 in control; coverage read 99.41% of lines and 99.27% of branches; the
starting utilization is 0.502, as on 05e4c96.

Run ci-13 (commit 7365d97)
==========================

The clean-clone run on 7365d97 (the repair stage's diode change aaa092d and the records of full-11) passed in
20 minutes (``CI passed in 1189 s``), with a repair run (eco-09) routing on six threads beside it::

    27 passed in 0.90s
    ci-model done 1 s into the run
    ci-floorplan done 303 s into the run
    PASS  bench        16 of 16 items passed, 91 s
    PASS  coverage     3 of 3 items passed, 100 s
    PASS  mutants      2 of 2 items passed, 354 s
    ci-rtl done 355 s into the run
    ci-global-place done 1076 s into the run
    PASS sized_utilization                  0.502 (target 0.50)
    Checks done, 0 failed
    flow checks: all passed
    ci-flow done 1115 s into the run
    PASS  exceptions   3 of 3 items passed, 109 s
    CI passed in 1189 s

The commits after it change the repair stage, which CI does not run, and documents.

Run ci-15 (commit 776418a)
--------------------------

The clean-clone run on 776418a (the repair stage's load buffers) passed in 48 minutes (``CI passed in 2892 s``). It
ran at the lowest priority beside full-13's detailed routing on fourteen threads, so its time says nothing about CI
on an idle machine (ci-13: 20 minutes)::

    27 passed in 2.35s
    ci-model done 6 s into the run
    ci-floorplan done 1500 s into the run
    PASS  bench        16 of 16 items passed, 531 s
    PASS  coverage     3 of 3 items passed, 569 s
    PASS  mutants      2 of 2 items passed, 1710 s
    ci-rtl done 1714 s into the run
    ci-global-place done 2678 s into the run
    PASS sized_utilization                  0.502 (target 0.50)
    Checks done, 0 failed
    flow checks: all passed
    ci-flow done 2767 s into the run
    PASS  exceptions   3 of 3 items passed, 208 s
    CI passed in 2892 s

Run ci-16 (commit dc0209f)
--------------------------

The clean-clone run on dc0209f (the scan stitching fix 342cdce and the records of full-13) passed in 26 minutes
(``CI passed in 1554 s``), at low priority beside full-13's own checks and hand-off views::

    27 passed in 1.55s
    ci-floorplan done 453 s into the run
    PASS  bench        16 of 16 items passed, 151 s
    PASS  coverage     3 of 3 items passed, 162 s
    PASS  mutants      2 of 2 items passed, 534 s
    ci-rtl done 536 s into the run
    ci-global-place done 1401 s into the run
    Checks done, 0 failed
    PASS sized_utilization                  0.502 (target 0.50)
    flow checks: all passed
    ci-flow done 1456 s into the run
    PASS  exceptions   3 of 3 items passed, 148 s
    CI passed in 1554 s

The commits after it change records only.

Run ci-17
---------

ci-17 is ``.ci/run`` in a clean clone of f4d5167 with an empty HOME, on the machine that replaced the earlier one,
at low priority beside full-17's hand-off step and record-17. It passed in 749 s (12.5 minutes), within the
specification's 20 minutes. Its lines, in the order they came:

.. code-block:: text

    27 passed in 0.50s
    ci-model done 1 s into the run
    ci-floorplan done 198 s into the run
    PASS  bench        16 of 16 items passed, 54 s
    PASS  coverage     3 of 3 items passed, 60 s
    PASS  mutants      2 of 2 items passed, 254 s
    ci-rtl done 255 s into the run
    ci-global-place done 664 s into the run
    ci-flow done 696 s into the run
    ci-early done 749 s into the run
    CI passed in 749 s

The commits after it change records and the sign-off files (``runs/signoff.csv``, ``signoff/pending``) only.

Run ci-18, ``.ci/run`` in a clean clone of e8cf1a7 with an empty HOME on an otherwise idle machine, passed in 627 s
(10.5 minutes). The commits after it change records only.

A first try of ``.ci/run`` in a clean clone of 4056e18 with a cleared environment (``env -i`` with only ``PATH`` and
an empty ``HOME``) stopped at synthesis, since the flow's settings read ``PDK_ROOT`` and found no SRAM views. The
machine's own environment sets it, so ci-17 and ci-18 did not show this. 750e9b4 makes ``.ci/run`` default it to the
installed kit (a try of acba579 with the machine's environment was stopped a minute in for it). Run ci-19, ``.ci/run`` in a clean clone of 750e9b4 with the same cleared environment, at low priority
beside trunk-06 (fourteen threads), passed in 1,450 s (24 minutes, against 627 s on an idle machine)::

    ci-model done 2 s into the run
    ci-floorplan done 590 s into the run
    ci-rtl done 824 s into the run
    ci-global-place done 1379 s into the run
    ci-flow done 1400 s into the run
    ci-early done 1450 s into the run
    CI passed in 1450 s

The commits after it change records only.

Run ci-22, ``.ci/run`` in a clean clone of b473df2 with a cleared environment (``env -i`` with ``PATH``, an empty
``HOME`` and ``PDK_ROOT`` set to the value that ``.ci/run`` gives it anyway), beside full-22's own checks and hand-off
views, passed in 777 s (13 minutes). Its floorplan check ran on the die of 2700.0 x 1687.5 um and its bench on the
ten raises of ``bist_en`` during the clear::

    ci-model done 1 s into the run
    ci-floorplan done 195 s into the run
    ci-rtl done 262 s into the run
    ci-global-place done 696 s into the run
    ci-flow done 724 s into the run
    ci-early done 777 s into the run
    CI passed in 777 s

The commits after it change records and documents only.

Run ci-23, ``.ci/run`` in a clean clone of 72468b2 with a cleared environment (``env -i`` with only ``PATH`` and an
empty ``HOME``) on an otherwise idle machine, passed in 712 s (12 minutes)::

    ci-model done 0 s into the run
    ci-floorplan done 166 s into the run
    ci-rtl done 235 s into the run
    ci-global-place done 628 s into the run
    ci-flow done 659 s into the run
    ci-early done 712 s into the run
    CI passed in 712 s

The commits after it change records only.

Run ci-24, ``.ci/run`` in a clean clone of 17ebaf7 with a cleared environment (``env -i`` with only ``PATH`` and an
empty ``HOME``), beside the synthesis and placement of full-23's first attempt, passed in 755 s (13 minutes). Its log
was lost with the machine's replacement; these figures were noted from it while it ran::

    ci-model done 1 s into the run
    ci-floorplan done 195 s into the run
    ci-early done 755 s into the run
    CI passed in 755 s

The commit after it changes records only.

Run ci-25, ``.ci/run`` in a clean clone of dd89d95 (full-24's records) with a cleared environment (``env -i`` with
only ``PATH`` and an empty ``HOME``), on an otherwise idle machine, passed in 702 s (12 minutes)::

    ci-model done 1 s into the run
    ci-floorplan done 198 s into the run
    ci-rtl done 268 s into the run
    ci-global-place done 633 s into the run
    ci-flow done 654 s into the run
    ci-early done 702 s into the run
    CI passed in 702 s

The commit after it changes records only.

Run ci-26 (commit 226ea07)
==========================

Run ci-26, ``.ci/run`` in a clean clone of 226ea07 with a cleared environment (``env -i`` with only ``PATH`` and an
empty ``HOME``), passed in 1,666 s (28 minutes) while the release run signoff-24 shared the machine::

    ci-model done 3 s into the run
    PASS test_notch
    test-notch done 4 s into the run
    ci-floorplan done 373 s into the run
    ci-rtl done 499 s into the run
    ci-global-place done 1519 s into the run
    ci-flow done 1573 s into the run
    ci-early done 1666 s into the run
    CI passed in 1666 s

The commits after it change records and documents only.
