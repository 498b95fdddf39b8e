Port buffers at the pins
========================

The hand-off views passed their check against flat timing with a fixed
0.1 ns transition at every input, but a reading with the driver that the
constraints give the inputs (an ``sg13g2_buf_4``), which the check reported
without a limit, found input hold up to 0.099 ns optimistic at the slow
corner, twice the clock uncertainty of 0.05 ns. This record gives the
cause, the fix and the runs that judged it. The runs were taken in a build
folder kept from run to run, on the layout of commit ``7b47413`` with the
partition unchanged; the closing figures come from the clean-checkout run
named in the README.

Cause
-----

``make report-port-wires`` on the layout of commit ``0f41b8d``::

    input 338 ports: reach median 895 um, max 1576 um; routed length median 909 um, max 1631 um; 311 over 300 um
      scan_in[6]             reach   1576 um, routed   1631 um, farthest cell sg13g2_buf_8
      sample_tvalid[3]       reach   1562 um, routed   1605 um, farthest cell sg13g2_buf_1
    output 278 ports: reach median 20 um, max 1779 um; routed length median 22 um, max 1814 um; 9 over 300 um
      scan_out[1]            reach   1779 um, routed   1814 um, farthest cell sg13g2_buf_4

The flow buffers every port in global placement, but the placer puts each
input's buffer beside the logic that it serves. 311 of 338 inputs thus
carried more than 300 um of wire on the pin itself, up to 0.40 pF. A timing
view holds that wire as the pin's capacitance, so the integrator's timer
computes the driver's delay on one lumped load, where the macro's own
timing sees the wire's resistance shield most of it: the view's input
arrival comes out later, and its hold better, than flat timing's.

Fix
---

The placement hook (``flow/flux_readout/place_repair.tcl``) now moves each
port's buffer, or the inverter where synthesis inverts the port, to the
core's edge at its pin, legalises, and repairs loads before the setup
repair. The north pins' buffers stand in the rows between the partitions'
top edge and the core's edge, the west and east pins' buffers at the spine's
ends::

    port buffers: 614 moved to their pins, 4 ports without one buffer: {apb_paddr[0]} {apb_paddr[1]} core_clk pclk

(``apb_paddr[1:0]`` are unused, and the clocks' nets are the trees' roots.)

First sign-off run of the top on that layout (``--record``, in the kept
build folder)::

    FAIL  electrical   25 of 28 items passed, 85 s
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst hold6996/X 333.9 fF (at most 300), hold6994/X 332 fF (at most 300)

Cause. The hold repair after detailed routing inserted ``sg13g2_buf_1``
cells behind the port buffers of ``apb_pwdata[13]`` and ``apb_pwdata[15]``,
at the north pins, where each then drove the 1.29 mm wire down the channel
to its register in the spine. Hold repair weighs a new buffer's load
without the capacitance margin, and these read 298 fF on the extracted
wires against 300 fF, so 334 fF at sign-off's scale of 1.12. Fix. The
post-route hook (``flow/flux_readout/post_detail_route.tcl``) repairs loads
once more after the hold repair; it resized 3 cells and added one buffer::

    [INFO RSZ-0036] Found 4 capacitance violations.
    [INFO RSZ-0039] Resized 3 instances.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.

After
-----

``make report-port-wires`` on the new layout::

    input 338 ports: reach median 38 um, max 708 um; routed length median 38 um, max 708 um; 1 over 300 um
      sample_tvalid[3]       reach    708 um, routed    708 um, farthest cell sg13g2_buf_8
      sample_tdata[206]      reach    254 um, routed    256 um, farthest cell sg13g2_buf_1
    output 278 ports: reach median 30 um, max 173 um; routed length median 31 um, max 172 um; 0 over 300 um

One input keeps a long pin wire: the setup repair after the clock tree
moved the buffer of ``sample_tvalid[3]`` (``rebuffer941``) 625 um east, to
its loads. The west-edge pins stand at a pitch of 0.84 um, so their buffers
spread up to 250 um along the edge.

.. list-table:: Before and after (the router's figures on its own extraction; flat timing and the model check on the hand-off views)
   :header-rows: 1

   * - Figure
     - Layout of ``0f41b8d``
     - Layout of ``7b47413``
   * - input pin capacitance in the slow view, median and largest (pF)
     - 0.179, 0.387 (``scan_in[6]``)
     - 0.011, 0.155 (``sample_tvalid[3]``); 0.056 for every other input
   * - views' input hold optimism with the board driver, slow, typ, fast (ns)
     - +0.099, +0.072, +0.045
     - +0.018, +0.011, +0.009
   * - views' hold optimism with a 0.1 ns transition, slow, typ, fast (ns)
     - +0.034, +0.020, +0.010
     - +0.020, +0.008, +0.004
   * - views' setup optimism, worst of both readings (ns)
     - +0.013
     - +0.009
   * - router setup, ``func`` slow (ns)
     - +0.165
     - +0.191
   * - router hold, ``func`` fast (ns)
     - +0.042
     - +0.031
   * - flat setup, hold at the fast corner (ns)
     - +0.069, +0.042
     - +0.069, +0.031
   * - flat insertion delay, skew, slow corner (ns)
     - 4.375, 0.575
     - 4.394, 0.582
   * - capture memory ahead of its collar, slow corner (ns)
     - 0.173
     - 0.289
   * - global route overflow after the extra iterations
     - 10 tracks on 9 edges, each with free tracks beside it
     - 7 tracks on 6 edges, each with free tracks beside it
   * - detailed route
     - 0 violations, 0 antenna faults
     - 0 violations, 0 antenna faults
   * - design area after routing (um2)
     - 9,056,444
     - 9,057,846

Check
-----

``make check-model`` now holds the reading with the board driver to the
clock uncertainty as well. On the views of the old layout that reading
fails::

    model slow with the board driver, layout of 1f6b602: worst optimism setup +0.003 ns (limit 0.2), hold +0.099 ns (limit 0.05): 61 port checks FAILED

and on the new layout it passes at every corner::

    model slow with the board driver: worst optimism setup +0.004 ns (limit 0.2), hold +0.018 ns (limit 0.05)
    model typ with the board driver: worst optimism setup +0.003 ns (limit 0.2), hold +0.011 ns (limit 0.05)
    model fast with the board driver: worst optimism setup +0.002 ns (limit 0.2), hold +0.009 ns (limit 0.05)

The pins, the scan order and the partition are unchanged: the final DEF's
pin section and both levels' scan chain files are identical to those of
``0f41b8d``, and the partition's GDS is the same file.

Sign-off of the top
-------------------

The second sign-off run of the top on the new layout (``--record``, in the
kept build folder, with the partition's release run of the same GDS beside
it) passed every group and wrote the top's figures to ``runs/signoff.csv``::

    PASS  electrical   28 of 28 items passed, 100 s
    PASS  ir           2 of 2 items passed, 621 s
    PASS  lvs          11 of 11 items passed, 774 s
    PASS  drc          3 of 3 items passed, 2071 s
    SIGNOFF PASS flux_readout: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

.. list-table:: Top sign-off figures (``runs/signoff.csv``)
   :header-rows: 1

   * - Figure
     - Layout of ``0f41b8d``
     - Layout of ``7b47413``
   * - setup slack, every mode, slow corner (ns)
     - +0.261
     - +0.283
   * - hold slack, every mode, fast corner (ns)
     - +0.055
     - +0.067
   * - power at the peak workload (mW)
     - 498.0
     - 499.6
   * - top cell area (um2)
     - 251,334
     - 252,737
   * - wire length (um)
     - 2,194,120
     - 2,217,370

An earlier attempt at the same run, in a build folder without the
partition's sign-off run, read the partition's power as zero (25.8 mW in
all) and failed LVS for want of a signed-off partition; it was stopped and
is not counted.
