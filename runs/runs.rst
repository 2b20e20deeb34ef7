================
Ceyhan-RBM Runs
================

1 Run Table
===========

Each row is one run of the flow at the commit named in its record. Timing is
at the slow corner (SS, 0.63 V, 100 C) with ideal clocks before the clock
tree, 35 ps setup uncertainty and 5% derates, against the 1,176 ps period.
Hold, overflow after global routing and DRC are not measured before routing,
so they are shown as a dash. Before routing the overflow column gives the
placer's own congestion estimate; from the first full pass on it gives the
global router's total overflow, and timing and hold are those of the last
stage reached (extracted at the final stage, hold at the fast corner). Cells and cell area count standard cells and taps, without fill.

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
   * - `First Placement of Both Levels (base)`_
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
   * - `First Placement of Both Levels (base)`_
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
   * - `First Placement of Both Levels (base)`_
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
   * - `Revised Outline Trial (floorplan only)`_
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
   * - `Decide-Stage Cut of the Top (base)`_
     - ``rbm_top``
     - base, 368.64 x 230.4 um
     - detailed placement
     - +44.4
     - 0
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `First Full Pass (base outline)`_ bank 1
     - ``rbm_bank``
     - base, 87.6 x 137.2 um
     - GDS, whole sign-off (FAIL)
     - +86.1
     - 0
     - +5.8
     - 0
     - 2
     - 18,908
     - 2,794.5
     - 53.57%
   * - `First Full Pass (base outline)`_ bank 2
     - ``rbm_bank``
     - base, 87.6 x 137.2 um
     - GDS, whole sign-off (PASS)
     - +116.0
     - 0
     - +5.9
     - 0
     - 0
     - 19,000
     - 2,803.2
     - 53.64%
   * - `First Full Pass (base outline)`_ top 1
     - ``rbm_top``
     - base, 368.64 x 230.4 um
     - global route (stopped, overflow)
     - +2.9 (tree)
     - 0
     - -125.7
     - 1,629
     - \-
     - 48,645
     - 6,987.6
     - 68.27% (banks as macros)
   * - `First Full Pass (base outline)`_ top 2
     - ``rbm_top``
     - base, 368.64 x 230.4 um
     - global route repair (stopped)
     - -0.9
     - -42,273
     - -236.0
     - 1,383
     - \-
     - 48,969
     - 7,009.5
     - 68.30% (banks as macros)

   * - `First Full Pass in the Outline at RTL Freeze`_ bank 3
     - ``rbm_bank``
     - base, 110.640 x 129.33 um
     - GDS, ``signoff`` whole
     - +85.1
     - 0
     - +8.0
     - 0
     - 0
     - 18,968
     - 2,812.8
     - 45.03%
   * - `First Full Pass in the Outline at RTL Freeze`_ top A
     - ``rbm_top``
     - base, 460.80 x 288.00 um
     - global route (stopped)
     - +4.6 (tree)
     - 0
     - +9.7 (tree)
     - \-
     - \-
     - 48,321
     - 7,084.2
     - 50.68% (banks as macros)
   * - `First Full Pass in the Outline at RTL Freeze`_ top B
     - ``rbm_top``
     - base, 460.80 x 288.00 um
     - global route
     - +5.4
     - 0
     - +8.5
     - 0
     - \-
     - 47,805
     - 7,037.7
     - 50.64% (banks as macros)
   * - `First Full Pass in the Outline at RTL Freeze`_ top 3
     - ``rbm_top``
     - base, 460.80 x 288.00 um
     - GDS, ``signoff`` whole
     - +13.8
     - 0
     - -18.7
     - 0
     - 0
     - 47,684
     - 7,024.8
     - 50.63% (banks as macros)

   * - `Second Full Pass`_ bank 4
     - ``rbm_bank``
     - base, 110.640 x 129.60 um
     - GDS, ``signoff`` whole (PASS)
     - +60.4
     - 0
     - +4.4
     - 0
     - 0
     - 19,155
     - 2,831.0
     - 45.06%
   * - `Second Full Pass`_ top 4
     - ``rbm_top``
     - base, 460.80 x 288.00 um
     - GDS, ``signoff`` whole
     - -4.3
     - -6.4
     - -4.0
     - 0
     - 0
     - 49,412
     - 7,170.1
     - 50.83% (banks as macros)
   * - `Second Full Pass`_ top 4b
     - ``rbm_top``
     - base, 460.80 x 288.00 um
     - GDS from the ECO stage of top 4, ``signoff`` whole
     - +17.3
     - 0
     - +1.6
     - 0
     - 0
     - 49,412
     - 7,170.1
     - 50.83% (banks as macros)
   * - `Second Full Pass`_ revised bank
     - ``rbm_bank``
     - revised, 110.640 x 110.16 um
     - detailed placement
     - +214.0
     - 0
     - \-
     - 1.93
     - \-
     - 17,056
     - 2,561.8
     - 50.84%

   * - `Closure`_ bank 5
     - ``rbm_bank``
     - base, 110.640 x 129.60 um
     - GDS, ``signoff`` whole
     - +63.4
     - 0
     - +5.1
     - 0
     - 0
     - 18,498
     - 2,779.1
     - 44.69%
   * - `Closure`_ revised bank 1
     - ``rbm_bank``
     - revised, 110.640 x 110.16 um
     - GDS, ``signoff`` whole (clocks open)
     - +112.8
     - 0
     - +5.2
     - 0
     - 0
     - 18,443
     - 2,760.4
     - 52.50%
   * - `Closure`_ top 5
     - ``rbm_top``
     - base, 460.80 x 288.00 um
     - GDS, ``signoff`` whole, SIGNOFF PASS
     - +2.9
     - 0
     - +0.4
     - 0
     - 0
     - 46,442
     - 6,950.5
     - 50.67% (banks as macros)
   * - `Closure`_ revised top 1
     - ``rbm_top``
     - revised, 460.80 x 244.80 um
     - global route
     - +0.5
     - 0
     - +15.0
     - 1
     - \-
     - 46,692
     - 7,001.5
     - 52.03% (banks as macros)
   * - `Revised Outline`_ revised bank 2
     - ``rbm_bank``
     - revised, 110.640 x 110.16 um
     - GDS, ``signoff`` whole, SIGNOFF PASS
     - +118.0
     - 0
     - +9.5
     - 0
     - 0
     - 18,410
     - 2,758.6
     - 52.49%
   * - `Revised Outline`_ revised top 2
     - ``rbm_top``
     - revised, 460.80 x 244.80 um
     - GDS, ``signoff`` whole, SIGNOFF OPEN (electrical)
     - +20.0
     - 0
     - +2.7
     - 0
     - 0
     - 46,610
     - 7,000.3
     - 52.02% (banks as macros)
   * - `Release Candidate Build`_ bank 6
     - ``rbm_bank``
     - base, 110.640 x 129.60 um
     - GDS, ``signoff`` whole, SIGNOFF OPEN (electrical)
     - +73.1
     - 0
     - +7.0
     - 0
     - 0
     - 18,580
     - 2,783.9
     - 44.73%
   * - `Release Candidate Build`_ revised bank 3
     - ``rbm_bank``
     - revised, 110.640 x 110.16 um
     - GDS, ``signoff`` whole, SIGNOFF PASS
     - +129.1
     - 0
     - +9.8
     - 0
     - 0
     - 18,488
     - 2,762.6
     - 52.52%
   * - `Release Candidate Build`_ top 6
     - ``rbm_top``
     - base, 460.80 x 288.00 um
     - GDS, ``signoff`` whole, SIGNOFF FAIL (electrical, levels)
     - +11.5
     - 0
     - +2.0
     - 3
     - 0
     - 46,631
     - 6,988.3
     - 50.69% (banks as macros)
   * - `Release Candidate Build`_ revised top 3
     - ``rbm_top``
     - revised, 460.80 x 244.80 um
     - GDS, ``signoff`` whole, SIGNOFF FAIL (slack)
     - \-2.3
     - \-2.3
     - \-4.5
     - 0
     - 0
     - 46,684
     - 7,035.8
     - 52.06% (banks as macros)
   * - `Second Release Candidate`_ bank 7
     - ``rbm_bank``
     - base, 110.640 x 129.60 um
     - GDS, ``signoff`` whole, SIGNOFF PASS
     - +78.9
     - 0
     - +3.9
     - 0
     - 0
     - 18,624
     - 2,767.4
     - 44.61%
   * - `Second Release Candidate`_ revised bank 4
     - ``rbm_bank``
     - revised, 110.640 x 110.16 um
     - GDS, ``signoff`` whole, SIGNOFF PASS
     - +129.6
     - 0
     - +9.8
     - 0
     - 0
     - 18,563
     - 2,746.6
     - 52.39%
   * - `Second Release Candidate`_ revised top 4
     - ``rbm_top``
     - revised, 460.80 x 244.80 um
     - GDS (final stage; sign-off run in the record)
     - +8.5
     - 0
     - +5.0
     - 0
     - 0
     - 50,261
     - 7,229.7
     - 52.23% (banks as macros)
   * - `Second Release Candidate`_ top 7
     - ``rbm_top``
     - base, 460.80 x 288.00 um
     - GDS (final stage; sign-off run not ended)
     - +11.2
     - 0
     - +5.3
     - 5
     - 0
     - 49,999
     - 7,155.8
     - 50.82% (banks as macros)

   * - `Third Release Candidate`_ bank 8
     - ``rbm_bank``
     - base, 110.640 x 129.60 um
     - GDS, ``signoff`` whole, SIGNOFF PASS
     - +78.9
     - 0
     - +3.9
     - 0
     - 0
     - 18,624
     - 2,767.4
     - 44.61%
   * - `Third Release Candidate`_ revised bank 5
     - ``rbm_bank``
     - revised, 110.640 x 110.16 um
     - GDS, ``signoff`` whole, SIGNOFF PASS
     - +129.6
     - 0
     - +9.8
     - 0
     - 0
     - 18,563
     - 2,746.6
     - 52.39%
   * - `Third Release Candidate`_ revised top 5
     - ``rbm_top``
     - revised, 460.80 x 244.80 um
     - GDS, ``signoff`` whole, SIGNOFF PASS
     - +24.0
     - 0
     - +10.0
     - 0
     - 0
     - 47,783
     - 7,079.6
     - 52.09% (banks as macros)
   * - `Third Release Candidate`_ top 8
     - ``rbm_top``
     - base, 460.80 x 288.00 um
     - GDS, ``signoff`` whole, SIGNOFF PASS
     - +24.7
     - 0
     - +1.0
     - 0
     - 0
     - 47,537
     - 7,007.7
     - 50.71% (banks as macros)

   * - `Fourth Release Candidate`_ bank 9
     - ``rbm_bank``
     - base, 110.640 x 129.60 um
     - GDS, ``signoff`` whole, SIGNOFF PASS
     - +78.9
     - 0
     - +3.9
     - 0
     - 0
     - 18,624
     - 2,767.4
     - 44.61%
   * - `Fourth Release Candidate`_ revised bank 6
     - ``rbm_bank``
     - revised, 110.640 x 110.16 um
     - GDS, ``signoff`` whole, SIGNOFF PASS
     - +129.6
     - 0
     - +9.8
     - 0
     - 0
     - 18,563
     - 2,746.6
     - 52.39%
   * - `Fourth Release Candidate`_ revised top 6
     - ``rbm_top``
     - revised, 460.80 x 244.80 um
     - GDS, ``signoff`` whole, SIGNOFF PASS
     - +24.0
     - 0
     - +10.0
     - 0
     - 0
     - 47,783
     - 7,079.6
     - 52.09% (banks as macros)
   * - `Fourth Release Candidate`_ top 9
     - ``rbm_top``
     - base, 460.80 x 288.00 um
     - GDS, ``signoff`` whole, SIGNOFF PASS
     - +24.7
     - 0
     - +1.0
     - 0
     - 0
     - 47,537
     - 7,007.7
     - 50.71% (banks as macros)
   * - `Release 1.0`_ bank 9
     - ``rbm_bank``
     - base, 110.640 x 129.60 um
     - ``signoff`` whole with the release bars, SIGNOFF PASS
     - +78.9
     - 0
     - +3.9
     - 0
     - 0
     - 18,624
     - 2,767.4
     - 44.61%
   * - `Release 1.0`_ revised bank 6
     - ``rbm_bank``
     - revised, 110.640 x 110.16 um
     - ``signoff`` whole with the release bars, SIGNOFF PASS
     - +129.6
     - 0
     - +9.8
     - 0
     - 0
     - 18,563
     - 2,746.6
     - 52.39%
   * - `Release 1.0`_ revised top 6
     - ``rbm_top``
     - revised, 460.80 x 244.80 um
     - ``signoff`` whole with the release bars, SIGNOFF PASS
     - +24.0
     - 0
     - +10.0
     - 0
     - 0
     - 47,783
     - 7,079.6
     - 52.09% (banks as macros)
   * - `Release 1.0`_ top 9
     - ``rbm_top``
     - base, 460.80 x 288.00 um
     - ``signoff`` whole with the release bars, SIGNOFF PASS
     - +24.7
     - 0
     - +1.0
     - 0
     - 0
     - 47,537
     - 7,007.7
     - 50.71% (banks as macros)
   * - `Core Reset and Abstract Fix`_ bank 10
     - ``rbm_bank``
     - base, 110.640 x 129.60 um
     - ``signoff`` whole, SIGNOFF PASS
     - +78.9
     - 0
     - +3.9
     - 0
     - 0
     - 18,624
     - 2,767.4
     - 44.61%
   * - `Core Reset and Abstract Fix`_ revised bank 7
     - ``rbm_bank``
     - revised, 110.640 x 110.16 um
     - ``signoff`` whole, SIGNOFF PASS
     - +129.6
     - 0
     - +9.8
     - 0
     - 0
     - 18,563
     - 2,746.6
     - 52.39%
   * - `Core Reset and Abstract Fix`_ revised top 7
     - ``rbm_top``
     - revised, 460.80 x 244.80 um
     - ``signoff`` whole, SIGNOFF PASS
     - +2.1
     - 0
     - +3.9
     - 1
     - 0
     - 47,807
     - 7,085.2
     - 52.10% (banks as macros)
   * - `Core Reset and Abstract Fix`_ top 10
     - ``rbm_top``
     - base, 460.80 x 288.00 um
     - ``signoff`` whole, SIGNOFF FAIL
     - +13.4
     - 0
     - +2.6
     - 6
     - 0
     - 47,878
     - 7,068.7
     - 50.75% (banks as macros)
   * - `Scan Chain Ends`_ bank 11
     - ``rbm_bank``
     - base, 110.640 x 129.60 um
     - ``signoff`` whole, SIGNOFF PASS
     - +78.9
     - 0
     - +3.9
     - 0
     - 0
     - 18,624
     - 2,767.4
     - 44.61%
   * - `Scan Chain Ends`_ revised bank 8
     - ``rbm_bank``
     - revised, 110.640 x 110.16 um
     - ``signoff`` whole, SIGNOFF PASS
     - +129.6
     - 0
     - +9.8
     - 0
     - 0
     - 18,563
     - 2,746.6
     - 52.39%
   * - `Scan Chain Ends`_ top 11
     - ``rbm_top``
     - base, 460.80 x 288.00 um
     - ``signoff`` whole, SIGNOFF PASS
     - +22.4
     - 0
     - +3.2
     - 6
     - 0
     - 47,881
     - 7,067.5
     - 50.75% (banks as macros)
   * - `Scan Chain Ends`_ revised top 8
     - ``rbm_top``
     - revised, 460.80 x 244.80 um
     - ``signoff`` whole, SIGNOFF PASS
     - +30.9
     - 0
     - +4.1
     - 1
     - 0
     - 47,795
     - 7,084.0
     - 52.10% (banks as macros)

.. _First Placement of Both Levels (base): first_placement.rst
.. _Revised Outline Trial (floorplan only): revised_trial.rst
.. _First Full Pass (base outline): first_pass.rst
.. _Decide-Stage Cut of the Top (base): decide_cut.rst
.. _First Full Pass in the Outline at RTL Freeze: freeze_outline.rst
.. _Second Full Pass: second_pass.rst
.. _Closure: closure.rst
.. _Revised Outline: revised.rst
.. _Release Candidate Build: candidate.rst
.. _Second Release Candidate: candidate2.rst
.. _Third Release Candidate: candidate3.rst
.. _Fourth Release Candidate: candidate4.rst
.. _Release 1.0: release1.rst
.. _Core Reset and Abstract Fix: reset_fix.rst
.. _Scan Chain Ends: scan_ends.rst
