Global-route overflow: room for the pin-dense cells
====================================================

The layout of b3bf553 passed sign-off, but its global route ended one track
over the adjusted Metal2 capacity on one gcell edge, and the router put its
tightest area at 104% of what detailed routing fills with ease, in the
area (705.6, 1281.6) to (734.4, 1310.4) um. The router's lines are kept in
``tools/logs/global-route-b3bf553.txt``.

Detailed routing left no marker, but a hand-off must start detailed routing
from a clean global route. Keeping back more of Metal2 (a share of 0.38
instead of 0.4) moved nothing, so the cause lay in the placement.

Cause
-----

We counted the cells under the two tight places of the b3bf553 layout. The
overflowing edge at (770, 274) um lies in lane 0, the tightest area at
(705, 1281) um in lane 1. In both, ``sg13g2_a22oi_1`` was the commonest
cell (25 of 93 and 54 of 116 cells), with ``sg13g2_o21ai_1`` and
``sg13g2_nand4_1`` next. These are the multiplexers of the lanes' data
paths. The a22oi, nand4 and nor4 cells carry five pins in 2.88 um (0.83 pins
a site), the highest pin density of the library, and the design holds
21,824 a22oi cells. The placer's density target counts area, not pins, so
it packed them as tightly as inverters, and their pins ate the Metal2 and
Metal3 tracks over them.

Fix
---

Two changes went into ``flow/settings.tcl`` and the placement stages:

- The cells ``sg13g2_a22oi_1``, ``sg13g2_nand4_1`` and ``sg13g2_nor4_1``
  keep one free site on their right in every placement step
  (``set_placement_padding``). That adds about 0.6% to the placed density.
- Global placement is routability driven, and swells cells where its
  route estimate passes 0.9 of the adjusted capacity, so that the router's
  tightest area stays under what detailed routing fills with ease.

The global-route stage now stops the flow when its final route overflows,
unless ``signoff/pending`` lists ``lonato_rvr:flow:global_route_overflow``.
Run on the clock-tree database of b3bf553, it stopped with "the final global
route overflows by 1 tracks".

Scratch builds from the same netlist, each of the stages from global
placement to global route, tell what each change does:

.. list-table::
   :header-rows: 1

   * - Build
     - First-route overflow (tracks)
     - Final overflow (tracks)
     - Tightest area
     - Setup on global routes (ns)
   * - b3bf553
     - 11,361
     - 1
     - 104%
     - +0.318
   * - routability driven at the default 1.0
     - 11,361
     - 1
     - 104%
     - +0.318 (placement unchanged)
   * - padding only
     - 7,410
     - 0
     - 106%
     - +0.354
   * - routability driven at 0.9 only
     - 7,983
     - 1
     - 95%
     - +0.275
   * - padding and routability driven at 0.9 (77f1c2c)
     - 9,416
     - 0
     - 99%
     - +0.486

The padding clears the overflow, and the routability target brings the
tightest area under 100%. Neither alone did both.

Before and after
----------------

The layout of 77f1c2c, rebuilt with ``make final gds THREADS=8``:

.. list-table::
   :header-rows: 1

   * - Figure
     - b3bf553
     - 77f1c2c
   * - final global-route overflow
     - 1 track (Metal2)
     - 0
   * - tightest area, router's measure
     - 104%
     - 99%
   * - global-route wire length
     - 11,500,098 um
     - 11,694,208 um
   * - Metal2 / Metal3 / Metal4 edges at 90% or more (map estimate)
     - 94 / 174 / 165
     - 33 / 156 / 52
   * - setup on global routes, slow corner
     - +0.318 ns
     - +0.486 ns
   * - setup and hold, extracted, worst corner
     - +0.251 / +0.070 ns
     - +0.383 / +0.062 ns
   * - router DRC markers
     - 0
     - 0

The maps below are made by ``make congestion-map`` (``scripts/congestion_map.py``)
from the route guides of each layout, one pixel square a gcell. They are an
estimate. The guide boxes are counted against the adjusted track count of
each layer, with no blockage by the power grid, so a few gcells at the
SRAM pins read above 1.0 where the router counts no overflow. The router's
figures above are the measure. Blue is under half of the capacity, yellow
0.85, red 1.0, and SRAMs are grey.

.. figure:: congestion-b3bf553.png

   Global route of b3bf553. The hot spots lie in the lanes' data paths west
   of the centre strip and north of it.

.. figure:: congestion-77f1c2c.png

   Global route of 77f1c2c, with the padding and the routability target.

The later changes of the global-route margin and of the routed block's
parasitics (07bbc05, 8463e85) left the placement and the clock tree as
they were. The global route of 8463e85 starts from the same 9,416 tracks
of overflow, ends with none, and has its tightest area at 99%.

The price is 1.7% more global-route wire. The fast-corner hold of the
extracted layout is 8 ps lower. The whole sign-off of the final layout is in ``signoff-8463e85.rst``.
