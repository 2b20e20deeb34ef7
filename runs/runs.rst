================
Ceyhan-RBM Runs
================

1 Run Table
===========

Each row is one run of the flow at the commit named in its record. Timing is
at the slow corner (SS, 0.63 V, 100 C) with ideal clocks before the clock
tree, 35 ps setup uncertainty and 5% derates, against the 1,176 ps period.
Hold, overflow after global routing and DRC are not measured before routing,
so they are shown as a dash. Overflow here is the placer's own congestion
estimate, not a global-route figure. Cells and cell area count standard cells and taps, without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Outline
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow (placer)
     - DRC
     - Cells
     - Cell area (um2)
     - Utilization
   * - `first_placement`_
     - ``rbm_bank``
     - base, 87.6 x 137.2 um
     - detailed placement
     - +190.6
     - 0
     - \-
     - 0.09
     - \-
     - 16,572
     - 2,468.8
     - 50.80%
   * - `first_placement`_
     - ``rbm_bank``
     - revised, 87.6 x 125.0 um
     - detailed placement
     - +197.5
     - 0
     - \-
     - 0.12
     - \-
     - 16,529
     - 2,464.5
     - 55.86%
   * - `first_placement`_
     - ``rbm_top``
     - base, 368.64 x 230.4 um
     - detailed placement
     - -505.3
     - -539,815
     - \-
     - 2.59
     - \-
     - 39,710
     - 5,862.6
     - 66.94% (banks as macros)
   * - `revised_trial`_
     - ``rbm_top``
     - revised, 368.64 x 195.84 um
     - power grid (no cells placed)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

.. _first_placement: first_placement.rst
.. _revised_trial: revised_trial.rst
