Top scan chains and clock tree
==============================

The top was taken from placement through its clock tree several times
(``make route-top`` up to the tree), first on the partition's placed views
(1670 x 1190 um), then on views written for this trial from the
partition's global route (1815.36 x 1292.76 um, propagated clocks) and at
last on the partition's published views of the same size.

Scan
----

Sixteen chains are stitched after the first global placement, each from its
partition's chain through 140 or 141 of the top's 2,244 flops. Placed setup
went from +0.249 to +0.182 ns with the stitched chains. No chain ends on a
synchronizer's first stage; the last cells are data registers such as
``u_event_fifo.stage_beat[124]``.

Tree
----

The tree builder, given the whole clock from its pin, gave this::

    [INFO CTS-0901]  Latency 6426.0 - 15504.9 ps, skew 9078.9 ps, largest slew at a register 6208.4 ps, wire 73337 um
    [INFO CTS-0102]  Path depth 16 - 147

The trunk from the pin to the spine and the branch to the partitions are
therefore built by script, and the tree builder only adds the register
trees below two roots. The first try read 9.3 to 11.5 ns at the partition
pins, because the placed views give ``core_clk`` a load of 14.7 pF (the
whole untreed net); views from a built tree give 0.029 pF, and the pins then
came at 2.78 ns.

``pclk`` was left to the tree builder at first. It took the wire down the
channel, which has no rows, as ten ``sg13g2_inv_1`` stages with slews up to
0.45 ns, and the APB registers came at 5.0 to 5.9 ns, which cost 0.7 ns of
hold window at the APB inputs once extracted. Two strong cells, one at each
end of the channel, now carry it.

The clock gates were first hung on taps up to 870 um away. Their registers
met the aim on placement estimates, but came out 0.27 ns late once routed,
so a tap now costs its distance on top of its miss. The clock mux was first
aimed at the slow corner, from the time between its ``pclk`` input and the
APB registers. Scan shift then missed hold by 0.088 ns between APB and core
registers at the fast corner, so the mux is now aimed at the fast corner,
with the APB registers measured in test mode.

.. list-table:: Slow corner, mean arrivals in ns
   :header-rows: 1

   * - Run
     - Partition pins
     - Top registers
     - Behind gates
     - pclk registers
     - Insertion at most
   * - whole clock to the tree builder
     - 5.38 to 7.05
     - 13.99 to 16.55
     - (with the others)
     - 2.67 to 3.36
     - 16.55
   * - own trunk, placed views
     - 9.30 to 11.47
     - 2.96 to 4.62
     - 4.32
     - 3.39 to 4.08
     - 11.47
   * - own trunk, views with a tree
     - 2.78
     - 3.99
     - 4.07
     - 5.02 to 5.89
     - 4.54
   * - own ``pclk`` trunk, routed and extracted
     - 2.69
     - 3.80
     - 4.07
     - 1.64 to 2.13
     - 4.54
   * - taps priced by distance, routed and extracted
     - 2.69
     - 3.82
     - 3.81
     - 1.74 to 2.22
     - 4.35
   * - same, capacitance of the slow corner as at sign-off
     - 2.73
     - 3.88
     - 3.90
     - 1.81 to 2.32
     - 4.42

On the last run the skew over both levels is 0.62 ns on mean arrivals and
1.06 ns with the derates in full. The partitions' views alone span 0.55 ns
(0.794 to 1.340 ns behind the pin). Flat timing across both levels was not
run.
