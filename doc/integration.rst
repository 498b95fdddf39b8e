Integrating flux_readout
========================

``flux_readout`` is the flux-ramp demodulator and pulse fitter of a
1,024-pixel readout, built in IHP SG13G2 for a 150 MHz core clock. You
receive it as a hard macro of 3721.44 x 2763.18 um whose top level holds
four copies of the hardened partition ``flux_partition`` around a spine.
This guide tells you what the SoC must provide around the macro and how you
bring it up. The function, the ports and the registers are specified in the
Flux-ramp demodulator specification and in the Interface of flux_readout.

Unless a table names another source, the figures come from the layout of
commit ``9a21b1a``, the current layout of release 1.2, and from the views
that ``make handoff`` writes from it under ``build/handoff/`` (run record
Release 1.2).

Hand-off views
--------------

``make handoff`` collects the views below. ``MANIFEST`` lists every view
with its SHA-256 sum, and the logs of the sessions that wrote the views
stand beside them.

.. list-table:: Views under ``build/handoff/``
   :header-rows: 1

   * - File
     - Corners
     - Content
   * - ``flux_readout.gds``
     - none
     - merged and filled layout, partitions and memories included
   * - ``flux_readout.lef``
     - none
     - abstract with pins, supply taps, antenna data and obstructions
   * - ``flux_readout.v``
     - none
     - netlist of the top, with ``flux_partition`` as a cell
   * - ``flux_readout_CORNER.lib``
     - slow, typ, fast
     - Liberty timing view of the macro
   * - ``flux_readout_CORNER.spef``
     - slow, typ, fast
     - extracted wires of the top
   * - ``constraints/flux_readout_MODE_CORNER.sdc``
     - slow, typ, fast, in each of ``func``, ``mbist`` and ``scan_shift``
     - stand-alone constraints of the routed macro
   * - ``flux_partition/flux_partition.gds``, ``.lef``, ``.def``, ``.v``
     - none
     - the partition's layout, abstract, final DEF and netlist
   * - ``flux_partition/flux_partition_CORNER.lib`` and ``.spef``
     - slow, typ, fast
     - the partition's timing views and wires, which the top's netlist
       needs when you time it with its SPEF

The GDS holds every cell once. Each kit cell, a memory's inner cells
included, is the kit's own definition, and ``make check-gds-cells`` holds
both levels' GDS to the kit's files shape by shape. The pins of the LEF
abstract lie on the layers and at the places of the GDS pins, and each
supply rail has its five TopMetal2 taps, which ``make check-handoff-lef``
compares with the final DEF and GDS. ``make handoff`` runs both checks
before it collects the views.

Placement and pins
------------------

The channelizer abuts the west edge, where ``sample_*`` and ``flux_*`` sit
within and beside the spine's span. ``core_clk`` enters at the southwest
corner, beside the ADC's clock generator, with ``core_rst_n`` next to it on
the west edge. Events leave on the east edge at the end of the spine. APB,
``ramp_start``, the test pins and the MBIST pins are on the north edge,
over the plain channel between the north partitions.

The macro has 620 pins, 618 signal pins and the two supply nets. Every
signal pin is a rectangle 0.20 um wide that reaches 0.72 um into the die
from its edge. Coordinates below are pin centres in um from the die's
lower-left corner, as the final DEF gives them
(``build/flux_readout/final/flux_readout.def``). Within each row of the
tables the pins follow in the order listed, the lowest bit first, one pin
every pitch, and they alternate between the edge's two layers, beginning
with the layer given. On the west edge, for example, the even bits of
``sample_tdata`` are on Metal3 and the odd bits on Metal5.

.. list-table:: West edge, x = 0.36 um, pitch 0.84 um (final DEF)
   :header-rows: 1

   * - Ports, in order
     - Pins
     - First layer
     - First y
     - Last y
   * - ``core_clk``
     - 1
     - Metal5
     - 20.16
     -
   * - ``core_rst_n``
     - 1
     - Metal3
     - 26.04
     -
   * - ``flux_tdata[31:0]``, ``flux_tuser[6:0]``, ``flux_tvalid[0]``
     - 40
     - Metal3
     - 1202.04
     - 1234.80
   * - ``flux_tdata[63:32]``, ``flux_tuser[13:7]``, ``flux_tvalid[1]``
     - 40
     - Metal3
     - 1235.64
     - 1268.40
   * - ``sample_tdata[63:0]``, ``sample_tuser[0]``, ``sample_tvalid[0]``
     - 66
     - Metal3
     - 1271.34
     - 1325.94
   * - ``sample_tdata[127:64]``, ``sample_tuser[1]``, ``sample_tvalid[1]``
     - 66
     - Metal3
     - 1326.78
     - 1381.38
   * - ``sample_tdata[191:128]``, ``sample_tuser[2]``, ``sample_tvalid[2]``
     - 66
     - Metal3
     - 1382.22
     - 1436.82
   * - ``sample_tdata[255:192]``, ``sample_tuser[3]``, ``sample_tvalid[3]``
     - 66
     - Metal3
     - 1437.66
     - 1492.26
   * - ``flux_tdata[95:64]``, ``flux_tuser[20:14]``, ``flux_tvalid[2]``
     - 40
     - Metal3
     - 1494.78
     - 1527.54
   * - ``flux_tdata[127:96]``, ``flux_tuser[27:21]``, ``flux_tvalid[3]``
     - 40
     - Metal3
     - 1528.38
     - 1561.14

Partition p owns the rows that carry its bits, so the flux words of
partitions 0 and 1 leave below the sample pins and those of partitions 2
and 3 above them.

.. list-table:: East edge, x = 3721.08 um, pitch 0.84 um (final DEF)
   :header-rows: 1

   * - Ports, in order
     - Pins
     - First layer
     - First y
     - Last y
   * - ``event_tready``, ``event_tvalid``, ``event_tlast``,
       ``event_tdata[63:0]``
     - 67
     - Metal3
     - 1354.08
     - 1409.52

.. list-table:: North edge, y = 2762.82 um, pitch 0.96 um (final DEF)
   :header-rows: 1

   * - Ports, in order
     - Pins
     - First layer
     - First x
     - Last x
   * - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 5
     - Metal2
     - 1801.44
     - 1805.28
   * - ``apb_paddr[15:0]``
     - 16
     - Metal4
     - 1806.24
     - 1820.64
   * - ``apb_pwdata[31:0]``
     - 32
     - Metal4
     - 1821.60
     - 1851.36
   * - ``apb_prdata[31:0]``
     - 32
     - Metal4
     - 1852.32
     - 1882.08
   * - ``apb_pready``, ``apb_pslverr``, ``ramp_start``, ``test_mode``,
       ``scan_en``
     - 5
     - Metal4
     - 1883.04
     - 1886.88
   * - ``scan_in[15:0]``
     - 16
     - Metal2
     - 1887.84
     - 1902.24
   * - ``scan_out[15:0]``
     - 16
     - Metal2
     - 1903.20
     - 1917.60
   * - ``mbist_run``, ``mbist_done``, ``mbist_fail``
     - 3
     - Metal2
     - 1918.56
     - 1920.48

The south edge has no signal pins. The supply taps are given under Supply.

Keep-outs
---------

The LEF abstract obstructs Metal1, Metal2, Metal3, Metal4, Metal5,
TopMetal1 and TopMetal2 over the whole die, from (0, 0) to
(3721.44, 2763.18). You therefore place nothing and route nothing over the
macro, on any layer, and you reach each signal pin from outside the edge on
the pin's own layer. TopMetal2 inside the die carries the macro's own
supply straps, which run east and west.

The GDS is complete with its fill. Metal1 to Metal5 and active fill stand
in the top cell, and the partitions bring their own TopMetal1 and TopMetal2
fill, so your fill step must leave the die alone.

Each supply tap is the end of a TopMetal2 stub 28 um wide that runs from the
die edge into the macro, centred on the tap's pin, although the pin in the
LEF is only 10 um square. Land your ring's connection on the pin and keep
TopMetal2 of the other net, and your TopMetal2 fill, the kit's spacing away
from the whole 28 um of the stub where it meets the edge.

Supply
------

The macro has one core supply (``VDD``, ``VSS``). Connect each rail at its
five TopMetal2 taps where the SoC's rings cross the north and south edges.
``VDD`` has three on the north edge and two on the south, ``VSS`` two on the
north and three on the south, alternating at sixths of the die width. The
tap pins are the macro's only supply pins.

The currents below are those of the top's own static drop analysis at the
peak workload's power, which is the span of the bench's ``workload`` run in
which every record of every partition is open (run record Peak power: the
span in which every record is open). The analysis feeds each rail at these
taps as ideal sources. Each tap's current is the sum of the analysis's
branch currents into the tap's pin. The drop analysis ran in
``make check-flat-ir`` on the current layout.

.. list-table:: Supply taps, 10 x 10 um pins on TopMetal2 (positions from the final DEF, currents from ``make check-flat-ir`` in ``build/checks/flat_ir/top/ir/``)
   :header-rows: 1

   * - Net
     - Edge
     - Pin centre (um)
     - Current (mA)
   * - ``VDD``
     - north
     - (620.24, 2758.18)
     - 80.3
   * - ``VDD``
     - south
     - (1240.48, 5.00)
     - 98.9
   * - ``VDD``
     - north
     - (1860.72, 2758.18)
     - 67.4
   * - ``VDD``
     - south
     - (2480.96, 5.00)
     - 99.0
   * - ``VDD``
     - north
     - (3101.20, 2758.18)
     - 75.2
   * - ``VSS``
     - south
     - (620.24, 5.00)
     - 78.8
   * - ``VSS``
     - north
     - (1240.48, 2758.18)
     - 89.3
   * - ``VSS``
     - south
     - (1860.72, 5.00)
     - 68.2
   * - ``VSS``
     - north
     - (2480.96, 2758.18)
     - 111.4
   * - ``VSS``
     - south
     - (3101.20, 5.00)
     - 73.1

Each rail carries 421 mA in all, which is 505 mW at 1.20 V (four
partitions of 119.24 mW and a spine of 27.88 mW). ``make
report-tap-currents`` gives the currents from the drop run. The drop inside the
macro is measured from the taps, so your rings' own drop adds to it.

.. list-table:: Static drop from the taps at the peak workload's power (``make check-flat-ir``)
   :header-rows: 1

   * - Figure
     - ``VDD``
     - ``VSS``
   * - top's analysis, worst
     - 9.88 mV (0.82 %)
     - 10.20 mV (0.85 %)
   * - top's analysis, average
     - 7.99 mV
     - 8.73 mV
   * - top, partition and the partitions' TopMetal1 leg added
     - 15.67 mV (1.31 %)
     - 14.71 mV (1.23 %)
   * - the same at 1.25 times the power
     - 19.58 mV (1.63 %)
     - 18.38 mV (1.53 %)

The added figure is an upper bound, because the worst points of its three
parts do not coincide (Layout checks across both levels, section Flat
static drop). The macro's own limits are 1.6 % at the workload's power and
2 % at 1.25 times it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Notes
   * - ``core_clk``
     - 6.666 ns (150 MHz), 40 ns in scan shift
     - limits of insertion delay 5.1 ns and of skew 0.7 ns at the slow
       corner
   * - ``pclk``
     - 20 ns (50 MHz)
     - asynchronous to ``core_clk``, unused in ``test_mode``

Insertion delay
~~~~~~~~~~~~~~~

The channelizer's clock tree is matched to this macro's insertion delay,
so that both ends of each west-edge port see the same clock. Three readings
are given. Flat timing reads both netlists with their extracted wires and
takes the late arrival of ``core_clk``, with the 5 % late derate, at every
flop and memory clock pin. It reports these figures at the slow corner
only.

.. list-table:: ``core_clk`` late arrival at every clock pin, ``func``, slow corner (ns), ``make check-flat-timing`` (``build/checks/flat_timing/timing.func.slow.txt``)
   :header-rows: 1

   * - Clock pins
     - Count
     - Earliest
     - Mean
     - Latest
   * - partition flops
     - 23,920
     - 4.170
     - 4.296
     - 4.434
   * - partition memories
     - 48
     - 3.840
     - 3.902
     - 4.027
   * - top flops
     - 2,074
     - 4.177
     - 4.265
     - 4.356
   * - top memories
     - 2
     - 3.981
     - 3.998
     - 4.014
   * - all
     - 26,044
     - 3.840
     - 4.292
     - 4.434

The insertion delay is therefore 4.434 ns and the skew 0.595 ns at the slow
corner. The memories are clocked about 0.3 ns ahead of their read
registers on purpose, so they set the earliest arrival. The fast corner's
flat run reports slack alone.

The clock report of the routed top gives both corners. It reads the
partitions through their timing views. For each group, the minimum is the
earliest arrival with the 5 % early derate, the maximum is the latest
arrival with the 5 % late derate, and the mean is the mean of early and
late arrival, which is the arrival without derates.

.. list-table:: Clock arrival by group (ns), clock report of the routed top (``build/flux_readout/route/clock.txt``, written by ``make route-top``)
   :header-rows: 1

   * - Group
     - Count
     - Slow min
     - Slow mean
     - Slow max
     - Fast min
     - Fast mean
     - Fast max
   * - partition clock pins
     - 4
     - 2.667
     - 2.840
     - 3.014
     - 1.193
     - 1.277
     - 1.362
   * - partitions' registers, by their views
     - 4
     - 3.465
     - 3.918
     - 4.373
     - 1.532
     - 1.749
     - 1.968
   * - top's ``core_clk`` registers
     - 1,841
     - 3.671
     - 4.001
     - 4.356
     - 1.627
     - 1.795
     - 1.971
   * - top's registers behind clock gates
     - 233
     - 3.656
     - 3.935
     - 4.230
     - 1.598
     - 1.735
     - 1.870
   * - top's ``pclk`` registers
     - 172
     - 1.772
     - 2.066
     - 2.300
     - 0.837
     - 0.972
     - 1.093
   * - APB registers on ``core_clk`` in test mode
     - 172
     - 3.521
     - 3.922
     - 4.264
     - 1.594
     - 1.781
     - 1.952

In this reading the insertion to any register is at most 4.373 ns at the
slow corner and 1.971 ns at the fast one. The skew over both levels is
0.908 ns and 0.439 ns with the derates in full, and 0.553 ns and 0.262 ns
on mean arrivals.

The Liberty views carry the insertion delay that your timer uses as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``core_clk``,
as tables over the input transition. For the typical corner these and the
reference arrivals under Port budgets are the only clock figures.

.. list-table:: Clock tree path of ``core_clk`` in the Liberty views, rising edge (ns), ``build/handoff/flux_readout_CORNER.lib``
   :header-rows: 1

   * - Corner
     - Min at 0 ns transition
     - Max at 0 ns transition
     - Min at 0.174 ns transition
     - Max at 0.174 ns transition
   * - slow
     - 3.523
     - 4.144
     - 3.614
     - 4.235
   * - typ
     - 2.254
     - 2.674
     - 2.328
     - 2.749
   * - fast
     - 1.568
     - 1.875
     - 1.625
     - 1.931

Port budgets
------------

Every input and output is registered at its pin, and every port budget
counts from the mean clock arrival at the port registers. To match the
channelizer's tree, aim its launch and capture registers at that mean. A
budget is then the delay of your register, wire and pin, counted as with
ideal clocks. The stand-alone constraints read the arrival at the register
nearest the mean, and their headers name the register and its early and
late arrival at each corner.

.. list-table:: Reference registers of the stand-alone constraints (ns), headers of ``build/handoff/constraints/flux_readout_MODE_CORNER.sdc``
   :header-rows: 1

   * - Modes
     - Corner
     - ``core_clk`` early, late
     - ``core_clk`` mean
     - ``pclk`` early, late
     - ``pclk`` mean
   * - ``func``, ``mbist``
     - slow
     - 3.715, 4.272
     - 3.994
     - 1.865, 2.266
     - 2.066
   * - ``func``, ``mbist``
     - typ
     - 2.382, 2.739
     - 2.561
     - 1.223, 1.503
     - 1.363
   * - ``func``, ``mbist``
     - fast
     - 1.659, 1.918
     - 1.789
     - 0.864, 1.080
     - 0.972
   * - ``scan_shift``
     - slow
     - 3.749, 4.228
     - 3.988
     - not a clock
     -
   * - ``scan_shift``
     - typ
     - 2.384, 2.734
     - 2.559
     - not a clock
     -
   * - ``scan_shift``
     - fast
     - 1.659, 1.917
     - 1.788
     - not a clock
     -

The ``core_clk`` registers are ``u_event_merge.period_part[31]`` (slow),
``u_event_merge.period_base[39]`` (typ) and
``u_event_merge.period_base[147]`` (fast) in ``func`` and ``mbist``.

.. list-table:: Port budgets (input or output delay from the mean arrival)
   :header-rows: 1

   * - Ports
     - ``func`` and ``mbist``
     - ``scan_shift``
   * - ``sample_*``
     - input 2.7 ns
     - input 2.7 ns
   * - ``ramp_start``
     - input 3.0 ns
     - input 3.0 ns
   * - ``flux_*``, ``event_*``
     - 3.3 ns both ways
     - 3.3 ns both ways
   * - ``mbist_done``, ``mbist_fail``
     - output 3.3 ns
     - output 3.3 ns
   * - ``apb_*``
     - 11 ns both ways, on ``pclk``
     - 11 ns both ways, on ``core_clk``
   * - ``scan_in``, ``scan_out``
     - 3.3 ns both ways
     - 10 ns both ways
   * - ``core_rst_n``, ``presetn``, ``mbist_run``
     - at most 5.0 ns from the pin, clock latency ignored
     - input 10 ns
   * - ``test_mode``, ``scan_en``
     - static, both 0
     - static, both 1

Every minimum input and output delay is 0. The budgets of ``scan_shift``
for the test pins are a quarter of the shift period, within which the
tester drives the scan inputs, both resets and ``mbist_run``, and strobes
the scan outputs.

Timing views and corners
------------------------

``make handoff`` writes one Liberty view, one SPEF file and one set of
constraints for each mode at each of three corners. Each corner is
written in a router session of its own, so that no view takes another
corner's delays. The partition's views in ``flux_partition/`` are written
the same way from the partition's final layout, and the top's view is
written with them.

.. list-table:: Corners of the views
   :header-rows: 1

   * - Corner
     - Kit libraries
     - Capacitance
   * - ``slow``
     - ``slow_1p08V_125C``
     - 1.12 times extracted
   * - ``typ``
     - ``typ_1p20V_25C``
     - as extracted
   * - ``fast``
     - ``fast_1p32V_m40C``, memories ``fast_1p32V_m55C``
     - 0.88 times extracted

The wires of both levels are extracted once from the final layouts with
the kit's rules and the kit's resistance of each via cut (22 ohm for
``Cont``, 20 ohm for ``Via1`` to ``Via4``, 4 ohm for ``TopVia1`` and
2.2 ohm for ``TopVia2``). The capacitance of a corner is given by the
SPEF file's capacitance unit, for example ``*C_UNIT 1.12 PF`` at the slow
corner, and the resistance is the same at every corner. This is how the
sign-off timing reads each corner. Note that the layout databases carry a
tenth of the kit's via resistance, so wires extracted from them directly
are too fast.

The Liberty views are written from the functional constraints against the
built clock tree, with no driving cell on any port and with the clock
source latency at 0. You add your own drivers, source latency and
budgets. The views are checked against flat timing of the final
netlists at every port and corner by ``make check-model``, which fails
when a view is optimistic by more than the clock uncertainty (0.2 ns for
setup, 0.05 ns for hold). It reads every input once with a 0.1 ns
transition and once driven by an ``sg13g2_buf_4``, the driver that the
constraints give the inputs, and holds both readings to that limit.

.. list-table:: Worst optimism of the views over the ports, view slack less flat slack (ns), ``make check-model``
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Setup, hold with an ``sg13g2_buf_4`` on every input
   * - slow
     - +0.012
     - +0.038
     - +0.009, +0.036
   * - typ
     - +0.011
     - +0.024
     - +0.007, +0.022
   * - fast
     - +0.010
     - +0.013
     - +0.005, +0.013

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

``constraints/flux_readout_MODE_CORNER.sdc`` time the routed macro alone,
with its netlist, that corner's SPEF and Liberty views and nothing else.
They hold plain SDC commands only. The reference arrival of the table
under Port budgets is added to each input delay (the late arrival for
``-max``, the early one for ``-min``). It is taken from each output delay
(the early arrival for ``-max``, the late one for ``-min``). Inputs are
therefore timed exactly as the router reads the project's own
constraints, and outputs up to 0.51 ns tighter at the slow corner, because
your capture register does not share the macro's clock tree. Where a
crossing bound ignores clock latency and reaches a port, that port gets a
bound of its own that is shifted by the same arrival. You can read the
files in OpenSTA, for example::

    read_liberty sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
    read_liberty flux_partition/flux_partition_slow.lib
    read_verilog flux_readout.v
    link_design flux_readout
    read_spef flux_readout_slow.spef
    read_sdc constraints/flux_readout_func_slow.sdc

``make check-handoff-sdc`` reads every file this way and fails on any
message or any command that is not plain SDC. It also reads each file and
the project's own constraints on the final layout and compares every
port's slack. ``make check-handoff-sdc-bad`` and ``make check-model-bad``
feed the two checks a bad input (the project's own constraints, and the
fast view at the slow corner), and must fail.

.. list-table:: Worst slack of the routed macro under its stand-alone constraints (ns), ``make check-handoff-sdc``
   :header-rows: 1

   * - Mode
     - Slow setup, hold
     - Typical setup, hold
     - Fast setup, hold
   * - ``func``, ``mbist``
     - +0.132, +0.156
     - +1.345, +0.101
     - +2.023, +0.031
   * - ``scan_shift``
     - +21.81, +0.156
     - +24.80, +0.101
     - +26.45, +0.031

Using the views
~~~~~~~~~~~~~~~

Every signal port has one buffer placed at its pin, so the pin
capacitance of an input in the views is that buffer's input and a short
wire: 0.011 pF at the median and at most 0.056 pF at the slow corner, but
for ``sample_tuser[3]``, whose pin keeps 755 um of routed wire
(0.193 pF, ``make report-port-wires``). Your timer computes its
driver's delay on that capacitance as one load, where the macro's own
timing sees the wire's resistance. With an ``sg13g2_buf_4`` on every input
the views read input hold at most 0.036 ns more optimistic than flat timing
(slow corner), within the uncertainty.

``core_rst_n``, ``presetn`` and ``mbist_run`` are bounded by a maximum
delay that ignores clock latency. The views hold them as setup arcs to
``core_clk`` or ``pclk``, which include the macro's clock tree, so such a
bound cannot be read through the views. Time these pins against the arcs
of the views instead.

Resets and first access
-----------------------

``core_rst_n`` and ``presetn`` are active low. They are asserted
asynchronously and released through two-flop synchronizers on their own
clock. Both clocks must run during reset. Either reset can be asserted
alone.

.. list-table:: Resets (Flux-ramp demodulator specification, section Resets)
   :header-rows: 1

   * - Reset
     - Minimum low time
     - While it is low
     - After its release
   * - ``core_rst_n``
     - 100 ns, with ``core_clk`` running
     - Every core-domain register is at its reset value, queued events and
       open records are lost, ``flux_tvalid`` and ``event_tvalid`` are
       low and samples are ignored. The APB side answers every access to a
       core address at once with ``apb_pslverr`` high and read data 0.
     - The clear walk runs for 256 cycles, and ``STATUS`` bit 3 reads 1
       until it ends. The stream starts at the next ``sample_tuser``.
   * - ``presetn``
     - 100 ns, with ``pclk`` running
     - ``SCRATCH`` is at 0 and a waiting transfer is abandoned. The core
       domain runs on and keeps its registers, and a write that the core
       side has already performed stays done.
     - The APB side raises no request to the core until its synchronized
       acknowledge is low, so a stale access never completes.

The 100 ns cover three cycles of ``pclk``, three of ``core_clk`` and the
synchronizers that see the reset. The APB side sees the core reset through
a synchronizer of ``core_rst_n``, so an access to a core address keeps
being answered with an error until that synchronizer has passed the
release. ``ID`` and ``SCRATCH`` live in the ``pclk`` domain.

After both resets, poll ``STATUS`` until it reads 0 before you start MBIST
or rely on the trigger. The MBIST netlist bench does this after a reset of
200 ns (Tests, section MBIST). ``ramp_start`` counts once if it is already
high when the core reset ends, and a level of ``mbist_run`` that is high
through the reset is not an edge.

Scan
----

In ``test_mode`` a clock mux feeds the ``pclk`` domain from ``core_clk``
and the reset synchronizers are bypassed, so scan shift runs on the core
pin at 25 MHz. Every flop is a scan flop. There are 16 chains from
``scan_in[k]`` to ``scan_out[k]``. Chain k first runs through chain
k mod 4 of partition k / 4 and then through 140 or 141 of the top's 2,246
flops.

.. list-table:: Scan chains, from the scan order of the current layout's placement (``build/flux_partition/place/scan_chains.txt``, ``build/flux_readout/place/scan_chains.txt``)
   :header-rows: 1

   * - Chains
     - Partition chain
     - Top flops
     - Length
   * - 0, 2, 3, 4, 6, 7, 8, 9, 12, 13
     - chain k mod 4, 1,469 flops
     - 140
     - 1,609
   * - 1, 5, 10, 11, 14, 15
     - chain k mod 4, 1,469 flops
     - 141
     - 1,610

These lengths are also the ones that the scan shift run measures on the
final netlists (Tests, section Scan shift).

To shift the chains:

1. Hold ``test_mode`` and ``scan_en`` high, and ``core_rst_n`` and
   ``presetn`` high. Because the reset synchronizers are bypassed in test
   mode, a low reset acts on the flops at once.
2. Clock ``core_clk`` at 40 ns. ``pclk`` is not used and can stay low.
3. Change ``scan_in`` at the falling edge of ``core_clk`` and sample
   ``scan_out`` just before the falling edge. A chain of length L shows at
   falling edge n what was driven at falling edge n - L.
4. Shift 1,610 cycles to load or unload every chain.

``make check-scan-shift`` runs this procedure on the final netlists at zero
delay, and ``make check-scan-shift-timed`` with the layout's delays. The
constraints time shift only, since they have no capture mode.
``scan_en`` drives the test enable of the clock gates as well.

MBIST
-----

MBIST runs March C- over all 30 memories at once, on port A of every macro
and then on port B of the 20 two-port macros, with solid backgrounds of all
zeros and all ones. It runs at 150 MHz on ``core_clk``, in normal mode
(``test_mode`` and ``scan_en`` low).

You start a run with a rising edge of ``mbist_run`` or with a write of 1 to
``MBIST_CTRL.START`` (0x0014). ``mbist_run`` is asynchronous and passes a
synchronizer, and a start from both at once gives one run. A run takes
about 5,200 core cycles, or about 35 us, measured on the final netlist as
5,218 cycles from the ``MBIST_CTRL`` write until ``STATUS`` reads done and
5,140 cycles from the ``mbist_run`` edge until ``mbist_done`` rises
(``make check-mbist-netlist``, Tests, section MBIST).

.. list-table:: MBIST results (Interface of flux_readout, section APB map)
   :header-rows: 1

   * - Signal or register
     - Meaning
     - After a passing run
   * - ``mbist_done``
     - falls at the start, rises at the end and holds until the next start
     - 1
   * - ``mbist_fail``
     - OR of the 30 sticky fail flags
     - 0
   * - ``STATUS`` (0x0010) bits 0, 1, 2
     - running, done, fail
     - 0, 1, 0
   * - ``STATUS`` bit 3
     - clear walk owed or running, set in the same cycle as bit 1 at the
       end of a run
     - 1 until the clear walk ends
   * - ``MBIST_FAIL`` (0x0018) bits 29:0
     - sticky fail flag of each macro, cleared at the start of a run
     - 0

In ``MBIST_FAIL`` partition p owns bits 7p to 7p+6, in the order I sums
lane 0, Q sums lane 0, I sums lane 1, Q sums lane 1, state, history and
templates. Bit 28 is the event FIFO and bit 29 the capture memory. A
passing run reads ``STATUS`` as 0xA right after it, while the clear walk
runs. A failing run reads 0xE, with the failing macro's bit set in
``MBIST_FAIL``.

A run discards the sample stream, ends the walk, drops every queued event
but the one in the output flops and counts it as dropped, and resets the
event FIFO and capture pointers. During the run a sum read is answered at
once with an undefined value and a template access waits until the run
ends. At the end the clear walk runs, and the stream resumes at the next
``sample_tuser``. ``mbist_done`` and ``mbist_fail`` are registered in the
core domain, and you read them as static levels.

Release 1.2
-----------

Release 1.1 (commit ``18224e4``) added ``TRIGGER.POLARITY`` (bit 17 of
partition offset 0x04, reset 0) to the routed partition of release 1.0 as
a metal-only ECO, which the ECO document describes (Release 1.1: trigger
polarity ECO). In release 1.2 the RTL carries the register, and both
levels are laid out afresh from it. The register behaves as in release 1.1
(Slope trigger in the specification, Partition registers in the interface
document). Against release 1.1 the macro changes as follows.

* The pins, the outline, the keep-outs and the supply taps are unchanged.
* The netlists, the GDS and the Liberty views are new, and every timing,
  power and drop figure in this guide is that of the new layout. The port
  budgets are unchanged.
* Each partition's four scan chains are 1,469 registers long, and the
  top's chains are 1,609 or 1,610 registers (Scan). Scan patterns of
  release 1.1 must be generated again.
* ``STATUS`` bit 3 is set in the same cycle as bit 1 at the end of an MBIST
  run. In release 1.1 it rose about four core cycles later, so a read in
  between returned 0x2.

Open items
----------

* The kit's extra rules (``make drc-extra-top``) flag six M2.c1 markers,
  all on the same two Via1 cuts of the kit's row decoder
  (``RM_IHPSG13_2P_ROWDEC6``) inside the two-port memories, in three of the
  cell's variants. The same cuts are flagged in rotated copies of the
  kit's memory GDS alone, so the markers come from the kit's memory layout
  and the deck. They stay open, like the 10,240 off-grid Metal1 pin shapes
  that the main rules flag inside the memories. These decks ran on the
  final top of release 1.0 (run record Kit decks beyond sign-off on the
  final top) and have not been run on the layout of release 1.2.
* The bounds of ``core_rst_n``, ``presetn`` and ``mbist_run`` cannot be
  read through the Liberty views.
