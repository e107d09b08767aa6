Runs
====

Every run that decided something has a record in this folder. Slack is at the SS corner for
setup and the FF corner for hold, in ps; placement figures use estimated wires and ideal
clocks, later ones the flow's own timing after the clock tree, and sign-off figures the
extracted layout. Area is the standard-cell area without the ten SRAMs (14,045 um2).

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - setup WNS
     - setup TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - cells
     - record
   * - trial synthesis, 8 lanes, no clock gates
     - ``308f9e7``
     - synthesis
     - -77 (estimate)
     -
     -
     -
     -
     - 11,139
     - 81,783
     - `01-trial-synthesis.rst`_
   * - trial synthesis, 8 lanes
     - ``308f9e7``
     - synthesis
     - +10 (estimate)
     -
     -
     -
     -
     - 10,002
     - 68,619
     - `01-trial-synthesis.rst`_
   * - trial synthesis, 6 lanes
     - ``139ce1c``
     - synthesis
     - +10 (estimate)
     -
     -
     -
     -
     - 9,220
     - 62,520
     - `01-trial-synthesis.rst`_
   * - first placement
     - ``139ce1c``
     - placement
     - -137
     - -2,364
     - -14
     -
     -
     - 10,178
     -
     - `03-tile-cache-closure.rst`_
   * - first pass to GDS
     - ``be0f245``
     - sign-off
     - +33.7
     - 0
     - -53.7 (shift, scan_out[0])
     - 0
     - 582 markers, 3 rules
     - 12,257
     - 64,086
     - `02-first-full-pass.rst`_
   * - tile cache closure
     - ``0413b00``
     - placement
     - -32
     - -195
     -
     -
     -
     -
     - 68,019
     - `03-tile-cache-closure.rst`_
   * - frozen RTL, final layout
     - ``0413b00``
     - sign-off
     - +32.9
     - 0
     - +5.9
     - 0
     - 262 markers, 2 rules (SRAM pins)
     - 13,016
     - 87,417 placed
     - `05-final.rst`_
   * - SRAMs as empty cells in the GDS, drc and lvs only
     - ``0413b00``
     - sign-off (drc, lvs)
     -
     -
     -
     -
     - 0
     - 13,016
     - 87,417 placed
     - `06-closure.rst`_
   * - SRAM clock taps 2 to 8 levels above the leaf (6 trials)
     - ``0413b00``
     - clock tree
     - +13.7 to +36.8
     -
     - +5.1 to +5.3
     -
     -
     -
     - 76,341 to 82,587
     - `06-closure.rst`_
   * - SRAM clock target at the registers' mean (A1)
     - ``0413b00``
     - clock tree
     - +10.4
     -
     - +5.3
     -
     -
     -
     - 79,348
     - `06-closure.rst`_
   * - SRAM clock target 50 ps ahead of the mean (A2)
     - ``0413b00``
     - sign-off (slack, electrical, clocks)
     - +37.7
     - 0
     - +5.4
     - 0
     -
     -
     - 80,203
     - `06-closure.rst`_
   * - SRAM buffer beside the bypassed tree buffer (B1), stopped
     - ``0413b00``
     - clock tree
     - -6.9
     -
     - -231 before shift repair
     -
     -
     -
     -
     - `06-closure.rst`_
   * - SRAM clock through a tap buffer (C1)
     - ``0413b00``
     - routing
     - +24.0
     - 0
     - +5.8
     - 0
     -
     -
     - 80,938
     - `06-closure.rst`_
   * - full sign-off with --record, clean checkout
     - ``0413b00`` (scripts ``d472211``)
     - sign-off, SIGNOFF PASS
     - +43.9
     - 0
     - +5.9
     - 0
     - 0
     - 12,432
     - 80,928 placed
     - `06-closure.rst`_
   * - release run (--release), clean checkout
     - ``0413b00`` (scripts ``9fddeaa``)
     - sign-off, FAIL on mutants at a release (25 of 30)
     - +43.9
     - 0
     - +5.9
     - 0
     - 0
     - 12,432
     - 80,928 placed
     - `06-closure.rst`_
   * - function group (lock, design, bench, coverage, mutants), fetch-once check
     - ``0413b00`` (bench ``8b38748``)
     - sign-off (function group), 28 of 30 and 18 of 20 by the main bench alone
     -
     -
     -
     -
     -
     -
     -
     - `04-mutants.rst`_
   * - release run (--release) of the fetch-once bench, clean checkout
     - ``0413b00`` (scripts ``e47f01f``)
     - sign-off, SIGNOFF PASS at a release (mutants 28 of 30 and 18 of 20)
     - +43.9
     - 0
     - +5.9
     - 0
     - 0
     - 12,432
     - 80,928 placed
     - `06-closure.rst`_
   * - function group, replacement check added
     - ``0413b00`` (bench ``f7c4f07``)
     - sign-off (function group), 28 of 30 and 19 of 20 by the main bench alone
     -
     -
     -
     -
     -
     -
     -
     - `04-mutants.rst`_
   * - release 1.1 run (--release), clean checkout
     - ``0413b00`` (scripts ``19b5575``)
     - sign-off, SIGNOFF PASS at a release (mutants 28 of 30 and 19 of 20)
     - +43.9
     - 0
     - +5.9
     - 0
     - 0
     - 12,432
     - 80,928 placed
     - `06-closure.rst`_
   * - release 1.2 trial D3: SLVT tree, SRAM spine, scan stitched again in leaf order
     - ``0413b00`` (flow ``8cc3a57`` in part)
     - routing (flow's timing)
     - +18.9
     - 0
     - +8.1
     - 0
     - 0
     -
     - 74,265 placed
     - `07-release-1.2.rst`_
   * - release 1.2 trial D5: launch flops on the SRAM branch, sign-off slack, electrical, power
     - ``0413b00``
     - sign-off (partial), hold -1.4 ps at 4 SRAM pins, 2 scan-out slews over
     -
     -
     - -1.4
     - 0
     - 0
     -
     - 72,447 placed
     - `07-release-1.2.rst`_
   * - release 1.2 trial D8, sign-off slack, electrical, clocks
     - ``0413b00`` (flow ``8cc3a57``)
     - sign-off (partial), slack passes, one scan enable slew over
     - +49.1
     - 0
     - +0.1
     - 0
     - 0
     -
     - 73,210 placed
     - `07-release-1.2.rst`_
   * - release 1.2 trial D9, sign-off slack, electrical, clocks
     - ``0413b00`` (flow ``30db15f``)
     - sign-off (partial), all three pass
     - +45.4
     - 0
     - +2.4
     - 0
     - 0
     -
     - 72,908 placed
     - `07-release-1.2.rst`_
   * - recorded run (--record) of trial D9, clean checkout, not released: 90.81 mW
     - ``0413b00`` (flow ``30db15f``)
     - sign-off, SIGNOFF PASS
     - +45.4
     - 0
     - +2.4
     - 0
     - 0
     - 11,756
     - 72,898 placed
     - `07-release-1.2.rst`_
   * - release 1.2 recorded run (--record), trial D10, clean checkout
     - ``0413b00`` (flow ``4f82f3a``)
     - sign-off, SIGNOFF PASS
     - +42.6
     - 0
     - +1.2
     - 0
     - 0
     - 11,732
     - 72,862 placed
     - `07-release-1.2.rst`_
   * - release 1.2 run (--release), clean checkout
     - ``0413b00`` (scripts ``85befad``)
     - sign-off, SIGNOFF PASS at a release (mutants 28 of 30 and 19 of 20)
     - +42.6
     - 0
     - +1.2
     - 0
     - 0
     - 11,732
     - 72,862 placed
     - `07-release-1.2.rst`_
   * - walk mark ECO, new cells at the mean of their pins (partial sign-off)
     - ECO patch on ``0413b00`` (ECO script before ``fb6472e``)
     - sign-off --only frozen, slack, electrical; hold FAIL, frozen FAIL (no exceptions yet)
     - +42.6
     - 0
     - -2.1
     - 0
     - 0
     - not read
     - not read
     - `08-eco-walk-mark.rst`_
   * - walk mark ECO, new cells at their registers (--record)
     - ECO patch on ``0413b00`` (``0aa95d0``)
     - sign-off, SIGNOFF PASS
     - +42.6
     - 0
     - +1.1
     - 0
     - 0
     - 11,730
     - 72,867 placed
     - `08-eco-walk-mark.rst`_
   * - release 1.3 run (--release), both configurations, clean checkout
     - ``0413b00`` and the ECO patch (scripts ``e0a5772``)
     - sign-off, SIGNOFF PASS at a release for ``oleron`` and ``oleron-eco`` (mutants 28 of 30
       and 19 of 20 each)
     - +42.6
     - 0
     - +1.1 (ECO), +1.2
     - 0
     - 0
     - 11,730 (ECO)
     - 72,867 placed (ECO)
     - `08-eco-walk-mark.rst`_
   * - release 2.0, first spare placement (--record), clean checkout
     - ``8f6a3fc`` (scripts ``9ed32b0``)
     - sign-off, SIGNOFF PASS; power 91.62 mW against 90.9
     - +37.6
     - 0
     - +2.2
     - 0
     - 0
     - 11,868
     - 73,950 placed (1,000 spares)
     - `09-release-2.0.rst`_
   * - leaf slew aim pinned at 32.6 ps, from the first spare placement
     - ``8f6a3fc`` (trial)
     - routing, sign-off power alone: 91.16 mW
     - +34.8 (flow)
     -
     - +5.1 (flow)
     - 0
     - 0
     -
     - 74,107 with macros and spares
     - `09-release-2.0.rst`_
   * - release 2.0, spares after review (--record), clean checkout
     - ``8f6a3fc`` (scripts ``e0c6116``)
     - sign-off, SIGNOFF PASS; power 91.27 mW against 90.9
     - +38.6
     - 0
     - +0.3
     - 0
     - 0
     - 11,879
     - 74,259 placed (1,154 spares)
     - `09-release-2.0.rst`_
   * - release 2.0 run (--release), clean checkout
     - ``8f6a3fc`` (scripts ``be36351``)
     - sign-off, SIGNOFF PASS at a release (mutants 28 of 30 and 19 of 20), record 30 of 30
     - +38.6
     - 0
     - +0.3
     - 0
     - 0
     - 11,879
     - 74,259 placed (1,154 spares)
     - `09-release-2.0.rst`_
   * - release 2.1 ECO, first build (own timing)
     - ``2f276a9`` patched (scripts ``dcb507f``)
     - change in metal on release 2.0's final DEF; electrical failed (17 slew misses)
     - +38.6
     - 0
     - +0.1
     - 0
     - 0
     - 11,879
     - 74,259 placed (32 spares used)
     - `10-release-2.1.rst`_
   * - release 2.1 ECO run (--record), ECO configuration
     - ``2f276a9`` patched (scripts ``d80f3a2``)
     - sign-off, SIGNOFF PASS (30 passed), own checks exit 0
     - +38.6
     - 0
     - +0.1
     - 0
     - 0
     - 11,879
     - 74,259 placed (33 spares used)
     - `10-release-2.1.rst`_
   * - release 2.1 run (--release), clean checkout, both configurations
     - ``2f276a9`` patched (scripts ``0f1d890``)
     - sign-off, SIGNOFF PASS for both (29 and 30 passed), record 30 of 30 each, own checks exit 0
     - +38.6
     - 0
     - +0.1
     - 0
     - 0
     - 11,879
     - 74,259 placed (33 spares used)
     - `10-release-2.1.rst`_
   * - release 3.0, gates on release 2.0's SRAM branch
     - ``9274d73``
     - sign-off slack, clocks, power (partial); hold failed at 9 SRAM write inputs
     - +34.5
     - 0
     - -1.5
     - 0
     - 0
     - -
     - -
     - `11-release-3.0.rst`_
   * - release 3.0, two roots and a trunk
     - ``9274d73`` (scripts ``1e8768e``)
     - sign-off slack (partial); 880 hold buffers, 637 on SRAM inputs
     - +40.3
     - 0
     - +0.2
     - 0
     - 0
     - -
     - -
     - `11-release-3.0.rst`_
   * - release 3.0, write port two steps later, no window
     - ``9274d73``
     - sign-off slack, clocks, power (partial); clocks failed, port registers 63.3 ps from their mean
     - +31.4
     - 0
     - +2.5
     - 0
     - 0
     - -
     - -
     - `11-release-3.0.rst`_
   * - release 3.0, write port in the window, routed hold margin 5 ps
     - ``9274d73``
     - sign-off slack, clocks (partial); hold failed at one SRAM write input
     - +35.4
     - 0
     - -0.2
     - 0
     - 0
     - -
     - -
     - `11-release-3.0.rst`_
   * - release 3.0, routed hold margin 8 ps
     - ``9274d73`` (scripts ``63f67b5``)
     - sign-off slack (partial)
     - +35.4
     - 0
     - +3.3
     - 0
     - 0
     - -
     - -
     - `11-release-3.0.rst`_
   * - release 3.0 run (--record), first
     - ``9274d73`` (scripts ``020d9e3``)
     - sign-off, SIGNOFF PASS (29 passed); own clock report failed on 60.6 ps of skew
     - +35.2
     - 0
     - +3.1
     - 0
     - 0
     - 11,848
     - -
     - `11-release-3.0.rst`_
   * - release 3.0 run (--record)
     - ``9274d73`` (scripts ``caf0664``)
     - sign-off, SIGNOFF PASS (29 passed), own checks exit 0
     - +35.2
     - 0
     - +3.1
     - 0
     - 0
     - 11,848
     - 74,161 placed (1,108 spares)
     - `11-release-3.0.rst`_
   * - release 3.1, first layout
     - ``3b3fa7f``
     - sign-off slack (partial); 912 hold buffers, 508 on SRAM inputs
     - +40.0
     - -
     - +5.0
     - -
     - -
     - -
     - -
     - `12-release-3.1.rst`_
   * - release 3.1, register tree's root at the pin
     - ``3b3fa7f`` (scripts ``28441b9``)
     - sign-off slack (partial); 663 hold buffers, 309 on SRAM inputs
     - +43.4
     - -
     - +5.8
     - -
     - -
     - -
     - -
     - `12-release-3.1.rst`_
   * - release 3.1 run (--record), first
     - ``3b3fa7f`` (scripts ``aac2b23``)
     - sign-off, SIGNOFF PASS (29 passed), faults 9 of 9; own checks not counted
     - +43.4
     - 0
     - +5.8
     - 0
     - 0
     - 11,877
     - -
     - `12-release-3.1.rst`_
   * - release 3.1, BUSY mask
     - ``7e899e6``
     - final; 961 hold buffers, 526 on SRAM inputs; clock report 60.8 ps of skew; model check 8.1 ps off
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `12-release-3.1.rst`_
   * - release 3.1, skew margin of 12 ps (scratch)
     - ``7e899e6``
     - final; 971 hold buffers, 586 on SRAM inputs; skew 53.8 ps
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `12-release-3.1.rst`_
   * - release 3.1, feed buffer ahead of the register tree
     - ``7e899e6`` (scripts ``8faca1e``)
     - sign-off slack (partial); 439 hold buffers, 14 on SRAM inputs; mean insertion 275.1 ps
     - +50.1
     - -
     - +2.5
     - -
     - -
     - -
     - -
     - `12-release-3.1.rst`_
   * - release 3.1 run (--record)
     - ``7e899e6`` (scripts ``8faca1e``)
     - sign-off, SIGNOFF PASS (29 passed); own clock report and spare check failed
     - +50.1
     - 0
     - +2.5
     - 0
     - 0
     - 11,814
     - 73,849 placed (1,154 spares)
     - `12-release-3.1.rst`_
   * - release 3.1 run (--release)
     - ``7e899e6`` (scripts ``076182c``)
     - sign-off, SIGNOFF PASS (29 passed), record 30 of 30; own clock report failed on the mean insertion
     - +50.1
     - 0
     - +2.5
     - 0
     - 0
     - 11,814
     - 73,849 placed (1,154 spares)
     - `12-release-3.1.rst`_
   * - release 3.2, first layout
     - ``ed159cf``
     - routing (the flow's own timing); clock report 290.2 ps mean insertion
     - +42.8
     - 0
     - +8.0
     - 0
     - -
     - -
     - -
     - `13-release-3.2.rst`_
   * - root buffer half way along the trunk
     - ``ed159cf`` (scripts ``d063ea5``)
     - routing (the flow's own timing); clock report 283.0 ps
     - +35.6
     - 0
     - +8.1
     - 0
     - -
     - -
     - -
     - `13-release-3.2.rst`_
   * - release 3.2 run (--record)
     - ``09770cf`` (scripts ``933faf1``)
     - sign-off, SIGNOFF FAIL on the faults check (a stale patch); own spare check failed
     - +47.8
     - 0
     - +6.0
     - 0
     - 0
     - 11,799
     - -
     - `13-release-3.2.rst`_
   * - release 3.2 run (--record)
     - ``09770cf`` (scripts ``e73c829``)
     - sign-off, SIGNOFF PASS (29 passed); own clock report failed on the mean insertion
     - +47.5
     - 0
     - +5.2
     - 0
     - 0
     - 11,803
     - 73,711 placed (1,108 spares)
     - `13-release-3.2.rst`_
   * - release 3.2 run (--release)
     - ``09770cf`` (scripts ``1a3ea4f``)
     - sign-off, SIGNOFF PASS (29 passed), record 30 of 30, final DEF equal to the record run's; own clock report failed on the mean insertion
     - +47.5
     - 0
     - +5.2
     - 0
     - 0
     - 11,803
     - 73,711 placed (1,108 spares)
     - `13-release-3.2.rst`_
   * - release 3.1's block rebuilt from ``076182c``
     - ``7e899e6`` (release 3.1's)
     - finishing; clock report 275.1 ps, W5 and hold trace as release 3.1's record
     - -
     - -
     - -
     - -
     - -
     - 11,814
     - -
     - `14-release-3.3.rst`_
   * - release 3.3 run (--record)
     - ``09770cf`` (scripts ``3c15f73``), on release 3.1's block in metal
     - sign-off, SIGNOFF PASS (30 passed); own clock report failed on the mean insertion
     - +50.1
     - 0
     - +2.6
     - 0
     - 0
     - 11,814
     - 73,839 placed (1,154 spares, 3 taken)
     - `14-release-3.3.rst`_
   * - release 3.3 run (--release)
     - ``09770cf`` (scripts ``041f438``), on release 3.1's block in metal
     - sign-off, SIGNOFF PASS (30 passed), record 30 of 30, final DEF equal to the record run's; own clock report failed on the mean insertion
     - +50.1
     - 0
     - +2.6
     - 0
     - 0
     - 11,814
     - 73,839 placed (1,154 spares, 3 taken)
     - `14-release-3.3.rst`_

.. _01-trial-synthesis.rst: 01-trial-synthesis.rst
.. _02-first-full-pass.rst: 02-first-full-pass.rst
.. _03-tile-cache-closure.rst: 03-tile-cache-closure.rst
.. _04-mutants.rst: 04-mutants.rst
.. _05-final.rst: 05-final.rst
.. _06-closure.rst: 06-closure.rst
.. _07-release-1.2.rst: 07-release-1.2.rst
.. _08-eco-walk-mark.rst: 08-eco-walk-mark.rst
.. _09-release-2.0.rst: 09-release-2.0.rst
.. _10-release-2.1.rst: 10-release-2.1.rst
.. _11-release-3.0.rst: 11-release-3.0.rst
.. _12-release-3.1.rst: 12-release-3.1.rst
.. _13-release-3.2.rst: 13-release-3.2.rst
.. _14-release-3.3.rst: 14-release-3.3.rst

The mutants runs have their own record, `04-mutants.rst`_.
