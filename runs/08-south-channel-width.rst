08: The south channel's width and the top's first route
========================================================

Runs: global-route probes (``global_route`` with the clock nets' non-default rule
taken off, ``-allow_congestion``) on copies of the top's tree database in
``build/t4``, each placement made by the flow at 6 threads from the synthesis of
53e44cb with only the die height (and in one case the density) changed. Then
``make btb-final`` on the chosen floorplan.

Why 12 um could not route
-------------------------

Run 07 left the top with 340,000 to 520,000 units of overflow at the global
router's first pass. This time the probes ran the router's rounds on the tree
database of 53e44cb and read where the overflow stayed.

Two things were found. First, every gcell that a clock net with the tree's
non-default rule (double spacing) passed through was booked far beyond its tracks::

    violation type: Vertical congestion
        srcs: net:_10266_ net:_10481_ net:_10920_ net:_11185_ net:clknet_0_clk_leaf_south1_6_clk
        comment: capacity:3 usage:204 overflow:201

With the rule taken off the 110 clock nets that had it, no gcell had a usage above
100, and the router's own habit of dropping the rule net by net and starting its
rounds over (GRT-0273, four passes in run 07) went away. ``flow/btb/route.tcl`` now
takes the rule off the top's clock nets before the global route.

Second, the overflow that stayed was the channel's own. On the 12 um channel, after
15 rounds, 233,615 units were left (178,511 with the upper layers' derating cut from
0.25 to 0.05), most of them horizontal: in the channel itself and, where the router
had nowhere else to go, across the banks on M6, which is blocked there.

Wider channels
--------------

The banks were then placed one channel under the north edge, so that the die's
height sets the south channel's width (``flow/btb/floorplan.tcl``), and the same
netlist was placed and routed at three more heights.

.. list-table::
   :header-rows: 1

   * - South channel (um)
     - Die (um)
     - Density
     - Placed WNS (ps)
     - After the tree: setup, hold (ps)
     - Overflow after 10 rounds
   * - 12 (53e44cb)
     - 411.972 x 224.64
     - 0.60
     - -23.9
     - +5.0, +8.0
     - 233,615 after 15 rounds
   * - 18.21
     - 411.972 x 230.85
     - 0.60
     - -59.7
     - -100.7, +8.0
     - 112,052
   * - 23.88
     - 411.972 x 236.52
     - 0.60
     - -14.0
     - +5.6, +8.1
     - 24,949
   * - 23.88
     - 411.972 x 236.52
     - 0.45
     - +0.3
     - +5.0, +8.1
     - 37,687
   * - 29.82
     - 411.972 x 242.46
     - 0.60
     - -8.2
     - -7.0, +8.0
     - 1,160
   * - 29.82, routability-driven placement
     - 411.972 x 242.46
     - 0.60
     - -20.0
     - -28.3, +8.0
     - 2,129

A lower density spread the table further and made the route worse, and the
placer's routability mode did not help. The overflow falls steeply with the width,
and only 29.82 um came near convergence, so the top now has a 29.82 um south
channel. That misses the specification's 12 um by 17.82 um, and the miss is listed
in signoff/pending.

The overflow that stays at 29.82 um sits at x = 210 to 240 um, over the whole
height of the channel, where the scanner's outputs rise into the skid and T3 and
the lane pages start along the table. One more trial kept the placer out of the
gaps between the banks during global placement (placement blockages, removed again
before repair so that repeaters may use the gaps). It moved about 2,100 cells from
the middle gap into the channel and left 917 units after 15 rounds, against 1,225
without the blockages. That is too small a gain to pay for a second placement in
this pass, so the flow keeps the placer's own spread, and the blockages are not in
the flow.

Routing the top
---------------

``make btb-final`` then ran on the 29.82 um floorplan (the probes' own placement,
identical at 6 threads). Two settings of the flow stopped it on the way and were
changed:

* The flow closes each incremental route after repair with the router's default of
  50 rounds and without the congestion allowance. The first close after repair ran
  for more than 30 minutes. ``flow/btb/route.tcl`` now passes the allowance and 5
  rounds to those closes, and the close then took 30 seconds.
* Repair after global routing then ran for 38 minutes on the router's detoured
  wires. Setup went from -246 ps (at the prediction register ``predict.target[37]``)
  to -199 ps (2,305 threshold swaps, 331 buffers), hold ended at -56 ps after 143
  hold buffers (RSZ-0064), and then the antenna step, with no diode in the
  platform, left the design without routes::

      [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
      estimate_parasitics -global_routing
      [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

  This first pass therefore routes without repair after global routing
  (``SKIP_INCREMENTAL_REPAIR``) and without the antenna step
  (``SKIP_ANTENNA_REPAIR``). Setup and hold are repaired only up to the tree.

The global route kept 1,225 units of overflow after its 15 rounds (M2 288, M4
291, M6 487, the rest vertical), and ``make check-channel-cuts`` on it reads::

    south        155    394    1063     669         0
    south        206   1138    1063     -75         0
    south        306    895    1229     334         0
    CHANNEL FAIL: south x = 206 um: 1138 nets cross on 1063 usable tracks
    CHANNEL FAIL: south channel: global route overflow 724 in the channel

Detailed routing started from that global route with its limit of 20 rounds. The
first round took 14 minutes and left 28,628 violations, and the second ran at about
12 minutes a round, so 20 rounds would have taken about four hours. It was stopped,
and this first pass stops detailed routing after 3 rounds.
