=======================================
Revised Outline Trial (floorplan only)
=======================================

1 Run
=====

``make trial-revised`` drew both levels in the revised outline on the base
netlists: the bank at 87.6 x 125.0 um, placed through detailed placement,
and the top at 368.64 x 195.84 um through the power grid, with the banks
against the north edge. The revised die is drawn from its own origin, so
every revised y coordinate is the base one less 34.56 um (0.15 x 230.4 um,
four times 8.64 um).

2 Result
========

The revised bank holds its five macros in the same arrangement and places
with 197.5 ps to spare at the slow corner, at 55.86% utilization against the
53% target (the same first-estimate area as the base bank).

The pin comparison (``flow/scripts/pin_compare.py``) read every west, east and
north pin of both top floorplans in chip coordinates::

   west       214  req0_valid             0.144    38.604  gnt1_data[38]          0.144    92.076
   east       128  free0_valid          368.496    38.604  rel1_record[46]      368.496    92.076
   north      158  retry_valid          181.836   230.256  axi_rdata[31]        264.848   230.208
   PASS: 500 west, east and north pins keep their chip coordinates, edge and layer, on the revised die's tracks

The keep-out stands at 117.024 to 141.024 um by 57.120 to 81.120 um in chip
coordinates in both outlines. The comparison was seen to fail once, on a pin
moved by one M6 pitch.

3 Not Run
=========

The revised top was not placed, and neither revised level went past
placement.
