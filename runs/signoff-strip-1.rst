First make signoff from a clean checkout (stopped)
==================================================

``make signoff`` ran from a clean clone of commit ``0981e6c`` with an
empty ``build/``. It built every level to GDS (channel 19,694 cells at
52.7%, port partition 40,283 at 49.3%, top 9,989; setup +142.2, +68.2 and
+82.8 ps, hold +10.5, +11.5 and +11.4 ps in the flow) and ran the whole
sign-off of the channel and of the port partition. It was stopped before
the top's run, once the fix below was shown, because a layout change
needed the whole sequence again. The flow's results repeat exactly at 8
router threads: the port partition came out cell for cell as in run E of
``runs/partitions-route-3.rst``.

The channel failed on DRC alone (26 checks passed):

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 970 s
         fail rule/M4.AUX.3: 4 of 'M4 may not bend' at (59.51, 33.50) in dmc_channel,
         (51.34, 33.50) in dmc_channel, (16.29, 27.79) in dmc_channel and 1 more; stock blocks have none
         note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64

The commit had cut the M4 covers over the register files' supply pins 48
nm short of the pins' ends, to keep them 40 nm from the macros' signal
pins (M4.S.2 in ``top-layout-4``). The channel's check draws the macros'
LEF pins, and there the 96 nm pins stood out beyond the 120 nm covers, so
their outline bent. The top's check does not draw them, and there full
covers met the signal pins' wires. No cover can serve both, so the covers
were removed: the V4 arrays onto the pins, whose M4 repeated the pins'
96 nm, are drawn again with their M4 as tall as their cuts, a 0.408 um by
24 nm pad inside each pin (commit ``9ad2f58``).

A channel built with that change (``make final-dmc_channel
views-dmc_channel`` into a scratch folder) passed the channel's drc (36 of
90 windows), lvs, grid and ir checks in a run of those four alone; the
pads carry the same seven cuts as before.

The port partition's run had passed 22 checks, drc and mutants among
them, when it was stopped; its layout does not change with the fix.

Not run: the top's sign-off and the project's checks, which the next
``make signoff`` (``runs/signoff-strip-2.rst``) ran.
