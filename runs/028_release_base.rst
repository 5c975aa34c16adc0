.. ============================================================================
.. 028_release_base.rst : run 028, release 1.1's run, first part
.. ============================================================================

=====================================================================
Run 028: release 1.1's run, release 1.0's database from a clean clone
=====================================================================

1. What Was Run
===============

Release 1.1's run is planned in two parts, since building release 1.0's
database took from 3 to 5.7 hours and the ECO, its sign-off and its checks
follow. The first part is ``make base NUM_CORES=8`` from a clean clone of
b4637b5 in a folder other than run 027's, started at 01:45: release 1.0's
flow from a clean build to its final database, then ``make check-identity``.
Release 1.0's flow files at b4637b5 are those of 4a3dc6d. The second part
goes on in the same build folder with ``make signoff-resume`` from the
commit that completes the ECO, after the clone is brought up to it. Other
work shared the machine during this part: the ECO's development runs, the
bench and mutant runs of the patched copy, and one run of CI.

2. Stages
=========

The stages ran as in run 027 and gave the same files up to the clock tree,
checksum for checksum. From the global route on, the databases differ from
run 027's in their checksums but not in their layout (ECO document,
section 6): the DEF of ``5_4_eco_grt.odb``, the timing ECO's input to its
route, is byte-identical to run 027's.

The stage times and ends are given in the table below.

=================================  ================  =========
Stage                              Time              Ended
=================================  ================  =========
Synthesis                          2 min 8 s         01:47
Floorplan                          about 5 min       01:53
Placement (global 7 min 20 s)      about 20 min      02:10
Clock tree                         16 min 36 s       02:26
Global route                       25 min 53 s       02:52
Detailed route                     2 h 4 min         04:57
Timing ECO, placement and repair   4 min             05:01
ECO route, attempt 1               about 1 h 15 min  06:17
ECO route, attempt 2               running           (next part)
=================================  ================  =========

The timing ECO gave the same figures as in run 027, and its route stopped
on DRT-1231 at the same pin, with the same count of 592 markers when it
stopped:

.. code-block:: text

   [INFO FLW-0961] routed, worst of both corners:
   worst slack max -3.2
   worst slack min -4.0
       Completing 70% with 592 violations.
   [ERROR DRT-1231] Pin u_header_queue.g_head\[1\].entry\[120\]$_DFF_P_/SI does not have access point

The second attempt was running when this record was written, beside CI and
the ECO's development, and its detailed route of 44,841 kept nets takes
about 1 h 20 min.

3. Identity
===========

Not reached in this part. ``make check-identity`` runs at the end of ``make
base``, on the final database, and the next part's record gives its result.
The DEF of the timing ECO's input to its route (``5_4_eco_grt.odb``) was
compared by hand with run 027's: it is byte-identical, and its digest by
``scripts/layout_digest.py`` equals run 027's, although the database files'
checksums differ (282c10bf against 6be49f7d).

4. Not Run
==========

The identity check, the ECO of release 1.1, its sign-off, the views and the
own checks on its layout belong to the second part. A second clean clone in
another folder, which is to show the identity check once more, was not
started: two detailed routes of this block at once need more memory than the
machine has.
