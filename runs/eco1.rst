ECO 1: censored-gate counter (revision 2)
=========================================

ECO 1 adds ``CENSORED_GATES`` and changes ``ID`` on a copy of release 1.0's
routed database (commit eb0b469), without moving any of its cells. The RTL,
testbench and model changes are the patches in ``eco/``, and ``make eco``
runs the stages ``flow/eco_*.tcl``.

Prediction
----------

Written before the first sign-off run of the ECO's layout, from the two
patch netlists and the plan of the stages; the sign-off configuration's
goals are these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Predicted at most
     - Basis
   * - ``cells_moved``
     - 0
     - every start cell is locked around each legalization
   * - ``cells_added``
     - 420
     - 55 counter cells and 65 register-block cells from their own
       synthesis, 9 leaf buffers (3 groups of at most 8 flip-flops, each on
       the clock, core reset and scan enable), up to 31 from repair and
       antenna diodes, and up to 260 filler cells for the gaps that the new
       cells leave
   * - ``nets_rerouted``
     - 600
     - about 220 nets that the new cells read or drive, the rewired D pins,
       the chain link and the new leaves, with as many again for the
       neighbours that the router moves to make way
