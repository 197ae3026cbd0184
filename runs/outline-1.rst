Outline after the cell recovery (outline-1)
===========================================

Once the shared ties, the register files' clock, the scan order, the hold
budgets and the port's repair settings had taken the channel from 19,727
to 18,217 cells, the channel at depth 36 filled only 51.67% of its
95.904 um by 88.56 um outline (``make check-targets``, run A below), under
the one-point band around 53%. The strip held 120,463 cells. Depth 35
would have come nearest the specification's 118,000, so the outline was
derived again for depth 35 first, and the depth was set from the outline
that routed.

Runs
----

All runs are of the channel alone at 5 to 10 threads, from synthesis, on
the integrated flow of this release.

.. list-table::
   :header-rows: 1

   * - Run
     - Depth
     - Outline (um)
     - Zones (um)
     - Global route
     - Detailed route
     - Routed cells, utilization
   * - A
     - 36
     - 95.904 x 88.56
     - 17.28
     - clean
     - clean
     - 18,217, 51.67%
   * - B
     - 35
     - 92.448 x 88.56
     - 14.58
     - not read
     - 137 violations left, 60 shorts at extraction
     - none
   * - C
     - 35
     - 95.904 x 85.32
     - 17.28
     - 644 edges over by 1,149 tracks, 4.8% of the core above 100%
     - still 16 to 46 violations after 25 minutes, stopped
     - none
   * - D
     - 35
     - 95.904 x 86.40
     - 17.28
     - 848 edges over by 1,351 tracks, 5.2% of the core above 100%
     - stopped in detailed route, for the cause of run C
     - none
   * - E
     - 37
     - 95.904 x 88.56
     - 17.28
     - 483 edges over by 506 tracks, tightest 109%
     - clean
     - 19,162, 53.0%

Release 1.0's channel had 163 edges over by 187 tracks and a tightest
gcell of 106% at global route.

Cause
-----

Run B narrowed the channel below its macro row's width of 95.904 um. The
macros then move onto strap pairs with zones of 14.58 um instead of
17.28 um, and the zone between the two write-buffer macros, which both
face it with their pins, could not be routed. The router's first report
lists its violations at x = 32 to 46 um and y = 32 to 36 um, at the top
corners of those macros (33.6 um tall)::

   violation type: Cut Spacing
           srcs: net:_01065_ net:net2795
           bbox = (32.6700, 33.5760) - (32.6880, 33.6000) on Layer V3

Runs C and D kept the width and made the channel alone shorter, so that
it would fill its macro row at 53% with the north margin over it taking
the difference. The same corner overflowed in global routing::

   [INFO GRT-9011] Tightest area (36.5, 31.9) (38.8, 34.2) um: 132% of what detailed routing can fill; 4.8% of the die is above 100%.
   [INFO GRT-9011] Tightest area (47.9, 31.9) (50.2, 34.2) um: 130% of what detailed routing can fill; 5.2% of the die is above 100%.

The logic over the macro row is what shrinks with the height, while the
registers of each macro pair must stay beside its pins, so the cells
crowd the zones' upper ends. Run D at 52.4% was no denser than release
1.0's 52.7%, which routed at 88.56 um.

Fix
---

The outline stays at 95.904 um by 88.56 um, the smallest that routed, and
the queue depth is the one that fills it near 53%: depth 37 (run E). The
channel's growth over its scanned cell area is 12.3%, taps included, and
the port partition's 20%, both measured on run A. The strip comes to
about 124,800 cells as placed instead of about 118,000, the depth being
set by the channel's utilization rather than the cell count.

The strip
---------

The port partition and the top were laid out again on run E's channel
(run G). Flat timing (``make flat-timing``) then found the port's host
inputs at its pins 709.1 ps after its mean at SS, against its budget of
700 ps, because the top's hold repair had made 47 of its port buffers
hold cells (31 HB1 and 16 HB2). The host input budget became 720 ps, and
with the port laid out again on it, flat timing passed all 412 checks
(the host inputs at 705.8 ps, the earliest at 14.1 ps). ``make
check-targets`` read the channel at 52.97%, the port partition at 50.61%
and the strip at 124,832 cells, 1.058 times 118,000::

   class         dmc_channel     dmc_port      dmc_top        strip
   flops               4,501       13,217        1,371       32,592
   logic               8,239       10,347           12       43,315
   clock gates           152          180            0          788
   buffers             2,004        7,838        4,735       20,589
   inverters           3,344        4,355        1,371       19,102
   hold                  893        3,108        1,649        8,329
   ties                   24            0           21          117
   all                19,157       39,045        9,159      124,832

The route and final stages were also tried with the constraints read
again after global routing and after extraction, so that the budgets'
reference register is chosen on wired timing (``runs/port-gated-1.rst``).
On these layouts it gave the port 3,100 hold cells instead of 2,863 and
the channel 904 instead of 893, so it was not taken.

Not run
-------

Runs B, C and D were stopped or failed before sign-off, so no sign-off
check ran on them. Run E's channel was signed off only with the rest of
the release (``runs/signoff-strip-4.rst``).
