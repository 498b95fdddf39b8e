Partition memory clocks ahead of their read registers
=====================================================

The plan clocks each memory about 0.3 ns ahead of the flops around it, so
that the 5.3 ns read access gets that much more of the cycle. The tree
builder balances the memories' clock pins against the registers, so these
pins are taken off their nets before the tree is built, and each memory is
joined afterwards through one cell to a tap of its own tree. The aim is the
mean clock arrival at the registers of the memory's own wrapper, which take
its read data, less 0.3 ns.

The first version placed the cell at the memory's clock pin and allowed taps
within 250 um. Near the memories only leaf nets stand, and five of the seven
memories came out within 0.03 ns of their registers::

    macro clocks: lane_1.u_ramp_accumulator.u_sums_i.u_macro at 1.417 ns, -0.013 ns ahead of its 80 read registers (1.404 ns), tap clknet_6_67__f_core_clk 23 um away

The cell now stands beside the tap's driver and drives the long wire to the
memory alone, with drive 8 over 250 um and 16 over 500 um. A tap at the
output of the trigger unit's clock gate, which is a ``sg13g2_slgcp_1``,
made every register behind the gate 0.12 ns later, so only nets that a
buffer or inverter of the tree drives are taken.

.. list-table:: Lead of the memories over their read registers
   :header-rows: 1

   * - Version
     - Ungated memories
     - History and template memories
   * - cell at the memory, taps within 250 um
     - -0.01 to 0.26 ns
     - -0.03 to 0.02 ns
   * - cell beside the tap, taps within 600 um
     - 0.26 to 0.36 ns
     - 0.16 to 0.18 ns
   * - gate output allowed as a tap
     - 0.19 to 0.36 ns
     - 0.26 to 0.28 ns, gated registers 0.12 ns later
   * - tree cells only, drive by distance (kept)
     - 0.23 to 0.38 ns
     - 0.27 to 0.35 ns
   * - the same after routing and extraction
     - 0.22 to 0.42 ns
     - 0.33 to 0.54 ns
   * - with the spare flops on the tree, routed and filled
     - 0.29 to 0.34 ns
     - 0.32 to 0.33 ns
   * - with repair margins, routed
     - 0.34 to 0.42 ns
     - 0.34 to 0.55 ns
   * - hung again after repair, routed (kept)
     - 0.33 to 0.37 ns
     - 0.35 to 0.36 ns

The leads are set on placement wires, and extraction moves them by a few
hundredths of a nanosecond. Repair after the tree, which now keeps margins
for sign-off, moved the registers behind the trigger unit's clock gate up
to 0.15 ns later, and left the history memory 0.55 ns ahead of its read
registers::

    LEAD u_trigger_fit.u_history.u_macro mem 0.949 regs 1.432 lead 0.483

The memories are therefore hung a second time once repair is done, which
brings all seven within 0.07 ns of the aim after routing. Setup and hold are
met in every mode.
