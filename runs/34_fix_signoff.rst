.. ============================================================
.. 34_fix_signoff.rst  Releases 1.4.2 and 2.0.1 from a clean checkout
.. ============================================================

=====================================================================
Run 34: releases 1.4.2 and 2.0.1 from a clean checkout
=====================================================================

``make signoff-fix THREADS=8`` on a clean checkout of commit bfa66cc, beside the specification folder
so that the lock check reads the locked files, with an empty build folder under ``/var/cache``. It
started at 04:34:33 and checked the build folder's free space first (96.34 GB against the 45 GB
needed), built release 1.0's layout and views, laid out both levels, and ran both sign-off runs
without the release bars, which an open item fails. Commit bfa66cc differs from b1bca5a, whose builds
run 33 signed off, in the sign-off records, the pending list, the own check lists and documents.

1 Verdicts
==========

::

    SIGNOFF OPEN aardwolf_jam_fix (not signed off): 29 passed; open: mutants; not applicable: antenna,
    rebuilt, levels, faults
    SIGNOFF OPEN aardwolf_jam_xlfix (not signed off): 28 passed; open: mutants; not applicable: frozen,
    antenna, rebuilt, levels, faults

Each level's one failing check is the mutant bar that ``tb/pending`` lists (25 of 30 against 26, the
same five survivors as in run 33). Every other check passed, the record check included: each of the
17 recorded figures was measured again within its bound. Release 1.4.2's 165 sign-off figures equal
run 33's to the last digit but the simulation time, and so do release 2.0.1's.

2 Own checks
============

The own checks of this checkout ran after both sign-off runs. Release 1.4.2's first pass failed
``mend-faults``: the RTL put back to release 1.4.1 lacked the mend's new synchronizer module, which
the design's file list names, and the bench stopped before simulating (a CI dry run of bfa66cc failed
on the same target). The make include had been corrected in the working tree for run 33's own checks,
with the mailbox bad case's reading of the bench's last line, but neither correction was committed.
They were committed (9cc6570), release 2.0.1's first pass was stopped, and the checkout was brought to
commit 4c383a6, which also rewords the reset crossing's reason in both configurations. Both levels'
own checks were then run again on the same builds:

::

    own checks passed: check-floorplan check-floorplan-bad check-clocks check-clocks-bad check-slvt
    check-slvt-bad scan-flush scan-flush-broken xcheck xcheck-bad xcheck-netlist races races-bad
    rate-record rate-record-bad tx-clock-report tx-clock-report-bad check-views check-views-bad
    views-compare views-compare-bad lockup-report lockup-report-bad hold-report hold-report-bad
    gate-mutants gate-mutants-bad check-clocks-gates-bad spare-report spare-report-bad mend-faults
    mend-faults-bad mailbox-pulse mailbox-pulse-bad clock-resets clock-resets-bad

for release 1.4.2, and the same 36 for release 2.0.1 with ``bundles-compare`` and its bad case in
place of ``views-compare``, each bad case failing as it must. They ran from 05:34 to 05:57, the two
levels side by side. The clock reports (fc64, fc32), transmit clock, lockup, hold buffer and
rate-change reports of both levels equal run 33's byte for byte, and the spare cell reports differ in
the database path of their title alone; the other checks' outputs were not compared.

3 Time and space
================

The layouts and sign-off runs took from 04:34 to 05:33 (59 min on 15 cores, with a CI dry run on the
machine from 04:57 to 05:17), and the own checks 23 min more; the build folder held 12 GB after the
layouts.
