Partition clock tree, routing, fill and GDS
===========================================

The placed partition was taken through the tree, global and detailed
routing, fill and GDS (``make route-partition gds-partition
views-partition``), and the layout was judged by sign-off's timing, layout
and deck checks. The stages up to the routed database take about a minute,
the GDS fill 8 minutes and the density rules 6.

Tree and global route
---------------------

The tree was built with clusters of 8 and a skew limit of 0.2 ns, repair
ran after the constraints were read against the tree, and hold was mended
at the fast corner with 0.1 ns of margin (about 460 hold buffers after the
tree and 110 at global route). Global routing ended with no overflow. In
earlier runs of the same settings it ended with::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

on edges at the mouth of the repeater channel and east of the middle rows,
where 80 rounds of congestion repair in place of 30 changed nothing. The
antenna repair on the global routes inserted about 50 diodes, and the
repair after detailed routing cleared the rest.

Detailed route
--------------

Decap of 4.4 % of the cell area was placed before detailed routing. The
router closed on eight threads in a few seconds::

    [INFO DRT-0199]   Number of violations = 417.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The routing checks of the finished database read no rule marker, no antenna
violation, a clean placement and no signal net without wire.

Fill
----

The first finishing run took the platform's fill rules, because the
platform sets its own over the design's settings, and its boxes of 2 by
5 um with 1.2 um of spacing left four metals short of the density rules.
It also put fill on TopMetal2, where the top runs its straps::

    Metal1     Density % = 29.78%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 22.85%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 27.22%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 28.71%  [Min = 35.00%,  Max = 60.00%]

The partition now has its own rules file, given on the flow's command line,
with boxes down to 2 um at 0.6 um of spacing and no TopMetal2. The GDS then
gets squares of 2 and 1 um on Metal1 to Metal3 in the gaps that are left,
Activ fill where no cell stands, and TopMetal2 fill, which the top must take
out where it adds its straps.

.. list-table:: Density of the GDS (kit's density rules)
   :header-rows: 1

   * - Layer
     - Platform fill
     - Partition fill
   * - Activ
     - 35.28 %
     - 36.06 %
   * - Metal1
     - 29.78 %
     - 41.05 %
   * - Metal2
     - 22.85 %
     - 38.25 %
   * - Metal3
     - 27.22 %
     - 40.14 %
   * - Metal4
     - 28.71 %
     - 43.22 %
   * - Metal5
     - 33.07 %
     - 46.34 %
   * - TopMetal1, TopMetal2
     - 42.31 %, 46.75 %
     - 42.31 %, 47.88 %
   * - markers
     - 16 (five global, eleven M2Fil.h)
     - none

Sign-off
--------

The first sign-off of the layout groups failed ``constrained``::

    fail registers: 104 registers are clocked in no mode: spare_0_0/CLK, spare_100_0/CLK, ...

The spare script tied only pins of the signal kind and skipped the clock
pins, which the LEF marks as clock pins, so the spare flops had open clock
pins. They now join ``core_clk`` and the tree. The next run failed
``electrical``::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _68996_/Y 320.7 fF (at most 300)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[2], scan_in[3]

and read a setup slack of only 0.022 ns, where the router's own timer read
0.339 ns on the same path (``u_trigger_fit.u_history.u_collar.check_pending``
to ``rdata[5]``). That path and the overloaded net cross the memory rows
through the repeater channel, some 1,000 um of wire, and sign-off reads the
slow corner with 1.12 times the extracted capacitance. The stitching now
puts a buffer behind each ``scan_in``, repair keeps 20 % of each capacitance
limit and 15 % of each slew limit in hand with 0.1 ns of setup margin, and
every step of the router times as sign-off will.

.. list-table:: Sign-off timing (slack, electrical, clocks)
   :header-rows: 1

   * - Layout
     - Setup WNS, slow
     - Hold WNS, fast
     - Electrical
   * - spare flops unclocked
     - +0.443 ns
     - +0.076 ns
     - passed
   * - spare flops on the tree
     - +0.022 ns
     - +0.052 ns
     - two failures
   * - margins and scan input buffers
     - +0.528 ns
     - +0.068 ns
     - passed
   * - memories hung again after repair (kept)
     - +0.504 ns
     - +0.090 ns
     - passed

Repair also moved the registers behind the trigger unit's clock gate about
0.15 ns later, which left the history memory 0.55 ns ahead of its read
registers. The memories are now hung again on the repaired tree, and after
routing all seven lead by 0.33 to 0.37 ns (0.35 to 0.38 ns with the metal
fill).

On the kept layout sign-off passed placement, macros, grid, routing,
antenna, drc, lvs, crossings, corners, parasitics, slack, clocks,
electrical, sdc, constrained and exceptions, with a setup slack of
+0.504 ns and a hold slack of +0.090 ns. The kit's DRC deck took 19 minutes.
The router's own timer still reads ``mbist`` at the slow corner about 12 %
slower on the data than ``func`` (-0.074 ns against +0.319 ns), which
sign-off does not: it reads both modes alike.

Not run here: sign-off's power and ir checks, the function and logic
groups, and the equivalence of the routed netlist.
