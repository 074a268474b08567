RC correlation of the global-route estimates
============================================

The specification asks for per-layer R and C that bring the global-route
delays of the 1,000 worst setup paths within 5% of their delays on OpenRCX
parasitics. ``make rc-correlation`` extracts the routed layout with OpenRCX,
finds the same start and end points again, and compares the data path
delays.

On the layout of 685b9a0 the check failed:

::

    rc_correlation: data path delay of global route against extraction, error: max 6.88%, mean 1.10%,
                    95th percentile 2.75%, mean signed +1.03% (positive: the estimate is slower)
    rc_correlation: FAIL 26 paths are off by more than 5.0%

All 26 paths start at ``u_reorder.write_kind`` and fan out to the reorder
unit's ``recovered`` and ``weak_ready`` flags. Stage by stage, every net on
them had 1 to 5 fF more capacitance in the estimate than in extraction. The
layer values themselves were right for routed wire (they had been fitted to
the router's lengths). The estimate's own routes run from gcell to gcell,
and on short nets they are longer than the router's wires, so the estimate
counted more wire than exists.

The fix (commit 6867ddd) fits each layer's capacitance against the lengths
that the estimate itself counts. The script runs the estimate once per
layer with a unit capacitance on that layer only, which gives every net's
estimated length by layer, and fits the extracted capacitance of all signal
nets by their relative error. Resistance stays fitted to routed lengths.

.. list-table::
   :header-rows: 1

   * - Layer
     - C before (fF/um)
     - C fitted (fF/um)
   * - Metal2
     - 0.1350
     - 0.1283
   * - Metal3
     - 0.1609
     - 0.1464
   * - Metal4
     - 0.1550
     - 0.1392
   * - Metal5
     - 0.1332
     - 0.1427
   * - TopMetal1
     - 0.1366
     - 0.1368

The values were fitted on the layout of 685b9a0 and then used to build the
layout of 6867ddd from synthesis. On that new layout, which the fit had not
seen:

.. list-table::
   :header-rows: 1

   * - Layout
     - Max error
     - Mean error
     - Mean signed
     - Paths over 5%
   * - 685b9a0, routed-length fit
     - 6.88%
     - 1.10%
     - +1.03%
     - 26
   * - 6867ddd, estimate-length fit
     - 4.43%
     - 0.52%
     - -0.09%
     - 0

A refit on the new layout moves no layer's capacitance by more than 3.8%
(Metal5), so the table is close to settled. The less pessimistic estimate
let the flow add fewer repair buffers: the flow's extracted setup slack went
from +0.437 to +0.266 ns, still met with margin. The write_kind paths remain
the worst correlated ones, at about 4.4%.
