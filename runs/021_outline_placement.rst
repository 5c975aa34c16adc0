.. ============================================================================
.. 021_outline_placement.rst : placement on the outline derived again
.. ============================================================================

=============================================
Run 021: Placement on the Re-derived Outline
=============================================

Run 019 routed at 53.01% and reached 53.21% with its ECO's cells, under the
routed window of 53.5% to 54.5%, because the block now needs 267 um2 less
than run 014, from which the outline had been derived. The outline was
derived again from run 019's area with the ECO (17,245 um2), as section 3.1
of the Rusel-LPD Flow Description gives: 226.53 by 141.48 um in place of
228.204 by 142.56 um, 32,049.5 um2 against the specification's 31,930 to
32,600 um2.

Run 021 was ``make place NUM_CORES=4`` on a clone of e4e3088 with only
``DIE_AREA`` and ``CORE_AREA`` changed, from 16:43 to 17:01. It was not
routed.

1. Results
==========

``make check-floorplan`` on its ``3_place.odb`` passed every item but the
placed window, which still took run 014's 2.8 points of growth. With run
019's growth of 2.0 points (634 um2 from placement to the ECO's cells), the
window is 51.5% to 52.5%, and the same database passes it.

.. code-block:: text

   FAIL  utilization            51.98% placed, window 50.7 to 51.7% (routed window less 2.8 points of growth)
   PASS  keepout/cells          0 instances inside 198.23 113.13 226.53 141.48
   PASS  macros/halo            0 pairs closer than 2.0 um
   check_floorplan: 15 passed, 1 failed

   PASS  utilization            51.98% placed, window 51.5 to 52.5% (routed window less 2.0 points of growth)
   check_floorplan: 16 passed, 0 failed

The new placed window was seen to fail on run 020's placement on the
previous outline (51.25%).

The fields as placed on the new outline are listed below.

==============  ==========================  ==========================
Field           x um                        y um
==============  ==========================  ==========================
Tag banks       3.0 to 115.88               66.24 to 137.472
Payload         119.65 to 218.53            0.288 to 84.288
Header pair     154.73 to 183.45            90.288 to 123.888
Keep-out        198.234 to 226.53           113.13 to 141.48
==============  ==========================  ==========================

The gap between the tag and payload fields falls from 5.444 to 3.77 um,
and the header pair stays 14.784 um clear of the keep-out column.
``make bump-sites`` on the new floorplan gave the same 54 bump sites as
before, so ``signoff/rusel_lpd.toml`` is unchanged. The flow's placement
report read -28.2 ps worst slack and -71.4 ps in all, against -22.6 ps and
-49.5 ps for run 020 on the previous outline.

2. What Remains
===============

The new outline has not been routed. Run 020, the last full run, was built
on the previous one.
