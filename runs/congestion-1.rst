congestion-1: track use over the bank channel
==============================================

The channel between the two bank columns holds the ingress registers, the
write rotator, the per-bank address registers, the SRAM output registers
and the hold buffers at the SRAM pins. It was not a region of the
congestion check, which judged only the rotator and lane region and the
inner bank column, and the layout record noted 90 to 92% on M3, M5 and M7
at bank 5's pin edge from a strip of a few gcells.

``flow/congestion.py`` now judges the channel as a third region: from the
east edge of the outer column to the west edge of the inner one (the two
pin edges, x 18.88 to 34.02 um), over the full core height, on every layer
that no macro obstructs there (none does, so M2 to M7). For every region
and layer it also prints the share of gcells whose use is above the limit,
so that a hot band shows even where the average passes. The limit itself
stays the specification's: no layer above 85% over the region.

Before, on the layout of signoff-4 (commit 67d8e65)
---------------------------------------------------

The old script, on the global-route map of that layout::

   rotator and lane region: 50.74 2.16 129.65 198.18 um, 47472 gcells
     M2 73.35  M3 45.62  M4 44.64  M5 36.50  M6 46.27  M7 44.41
   inner bank column: 34.02 2.16 50.74 173.76 um, 8729 gcells
     M5 34.11  M6 57.43  M7 44.56   (M2 to M4 under the obstruction)
   global route overflow: 0
   PASS

The new script on the same map (use %, and the share of gcells above 85%):

.. list-table::
   :header-rows: 1

   * - Layer
     - lane region
     - bank channel
     - inner column
   * - M2
     - 73.35 (21.8)
     - 74.24 (27.7)
     - under obstruction
   * - M3
     - 45.62 (4.3)
     - 62.87 (27.1)
     - under obstruction
   * - M4
     - 44.64 (2.5)
     - 46.45 (3.5)
     - under obstruction
   * - M5
     - 36.50 (6.5)
     - 57.38 (18.6)
     - 34.11 (6.9)
   * - M6
     - 46.27 (11.5)
     - 46.70 (11.3)
     - 57.43 (15.0)
   * - M7
     - 44.41 (8.4)
     - 64.61 (32.7)
     - 44.56 (14.1)

Every layer of the channel is under the limit, so the check passes and the
layout was not changed for it.

The hot band
------------

The averages hide a band in the middle of the channel. In 4.6 um slices
across the channel, the vertical layers M3, M5 and M7 rise from 30 to 50%
at the south and north ends to 85 to 91% between y = 75 and 107 um, where
banks 1 and 5 meet banks 2 and 6; M2 stays between 60 and 82% along the
whole height. That is the 90 to 92% of the layout record.

Of the 577 vertical wire pieces on M3, M5 and M7 that cross y = 90 um
inside the channel in the routed DEF, 132 belong to nets of the ingress
registers, 113 to nets that also feed a scan input (in the ingress most
register outputs feed both the write rotator and the next flop's scan
input), 95 to nets of hold buffers and 88 to nets on SRAM pins (a net may
count in more than one group). The channel holds 2,609 of the block's
hold buffers, next to 1,207 ingress registers, because every SRAM input
needs about 50 ps of hold at every corner and all SRAM pins face the
channel. The band is therefore the write data fanning north and south from
the ingress to the eight banks, plus the hold chains in front of the SRAM
pins, and not a chain-order fault: no scan hop crosses the channel from
one column to the other, and scan hops with an end in the channel add
1.6 mm of vertical wire.

No layer of the channel exceeds the limit, detailed routing is clean, and
global route has no overflow, so we left the band as it is and list it.

Check on a bad input
--------------------

A copy of the map with the channel's M3 use raised by 40% fails::

   bank channel: 18.88 2.16 34.02 198.18 um, 9288 gcells
     M3         146888     129238   87.98         3555            52.5%
   FAIL M3 at 87.98% over the bank channel (limit 85%)
   FAIL

with exit status 1.

After
-----

The layout did not change. Run signoff-5 (``make signoff`` on a clean
checkout of commit 689b431) rebuilt the same routed DEF and the same
congestion map (equal but for the report's path), and the check in its
global-route stage printed the table above, with ``global route
overflow: 0`` and ``PASS`` for all three regions.
