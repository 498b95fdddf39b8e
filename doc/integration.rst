Integration notes
=================

``flux_readout`` is delivered as a hard macro with its GDS, LEF abstract,
Liberty timing views at the slow, typical and fast corners, its netlist and
SPEF, and the SDC of each mode. ``make handoff`` builds them under
``build/handoff/``. This page tells you what the SoC top level must provide
around the macro.

Layout views
------------

The GDS holds every cell once. Each kit cell, a memory's inner cells
included, is the kit's own definition, and ``make check-gds-cells`` holds
both levels' GDS to the kit's files shape by shape. The LEF abstract
obstructs every metal from Metal1 to TopMetal2 over the whole die, so you
reach the pins from outside the edge and route nothing over the macro. Its
pins lie on the layers and at the places of the GDS pins, and each supply
rail has its five TopMetal2 taps, which ``make check-handoff-lef`` compares
with the final DEF and GDS. ``make handoff`` runs both checks before it
collects the views.

Placement and pins
------------------

The channelizer abuts the west edge, where ``sample_*`` and ``flux_*`` sit
within and beside the spine's span. ``core_clk`` enters at the southwest
corner, beside the ADC's clock generator, with ``core_rst_n`` next to it on
the west edge. Events leave on the east edge at the end of the spine. APB,
``ramp_start`` and the test pins are on the north edge, next to the plain
channel between the north partitions. The floorplan document gives the die
size and the pin coordinates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Notes
   * - ``core_clk``
     - 6.666 ns (150 MHz), 40 ns in scan shift
     - insertion delay from the pin at most 5.1 ns, skew within 0.7 ns
   * - ``pclk``
     - 20 ns (50 MHz)
     - asynchronous to ``core_clk``; unused in ``test_mode``

The channelizer's clock tree is matched to this macro's insertion delay,
so every port budget counts from the mean clock arrival at the port
registers.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
   * - ``sample_*``
     - input delay 2.7 ns
   * - ``ramp_start``
     - input delay 3.0 ns
   * - ``flux_*``, ``event_*``
     - 3.3 ns both ways
   * - ``apb_*``
     - 11 ns both ways, on ``pclk``

Every input and output is registered at its pin.

Timing views and corners
------------------------

``make handoff`` writes one Liberty view, one SPEF file and one set of
constraints for each mode at each of three corners. Each corner is
written in a router session of its own, so that no view takes another
corner's delays. The partition's views in ``flux_partition/`` are written
the same way from the partition's final layout, and the top's view is
written with them.

.. list-table::
   :header-rows: 1

   * - Corner
     - Kit libraries
     - Capacitance
     - ``core_clk`` at the reference register, early and late
     - ``pclk`` at the reference register, early and late
   * - ``slow``
     - ``slow_1p08V_125C``
     - 1.12 times extracted
     - 3.624 ns, 4.173 ns
     - 2.398 ns, 2.875 ns
   * - ``typ``
     - ``typ_1p20V_25C``
     - as extracted
     - 2.313 ns, 2.672 ns
     - 1.531 ns, 1.855 ns
   * - ``fast``
     - ``fast_1p32V_m40C``, memories ``fast_1p32V_m55C``
     - 0.88 times extracted
     - 1.604 ns, 1.869 ns
     - 1.049 ns, 1.284 ns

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
setup, 0.05 ns for hold).

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

``constraints/flux_readout_MODE_CORNER.sdc`` time the routed macro alone,
with its netlist, that corner's SPEF and Liberty views and nothing else.
They hold plain SDC commands only. The port budgets count from the mean
clock arrival at the registers. In these files that arrival is read at the
register nearest the mean, as in the table above, and added to each input
delay (the late arrival for ``-max``, the early one for ``-min``). It is
taken from each output delay (the early arrival for ``-max``, the late one
for ``-min``). Inputs are therefore timed exactly as the router reads the
project's own constraints, and outputs up to 0.55 ns tighter at the slow corner, because
your capture register does not share the macro's clock tree. Where a
crossing bound ignores clock latency and reaches a port, that port gets a
bound of its own that is shifted by the same arrival. The arrivals in the
table above are those of ``func`` and ``mbist``. In ``scan_shift``, where
``pclk`` is not a clock, the reference register is found the same way, and
each file's header names its register and arrivals. You can read the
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

Using the views
~~~~~~~~~~~~~~~

The pin capacitance of an input in the views holds all of its wire, up to
0.40 pF on ``scan_in``, whose wires run to a partition. Your timer computes
its driver's delay on that capacitance as one load, where the macro's own
timing sees the wire's resistance. With an ``sg13g2_buf_4`` on every input,
the views read input hold up to 0.105 ns more optimistic than flat timing
at the slow corner and up to 0.048 ns at the fast corner, so keep that
margin on input hold.

``core_rst_n``, ``presetn`` and ``mbist_run`` are bounded by a maximum
delay that ignores clock latency. The views hold them as setup arcs to
``core_clk`` or ``pclk``, which include the macro's clock tree, so such a
bound cannot be read through the views. Time these pins against the arcs
of the views instead.

Supply
------

The macro has one core supply (``VDD``, ``VSS``). TopMetal2 carries power
only, in straps that run east and west. Connect each rail at its five
TopMetal2 taps where the SoC's rings cross the north and south edges:
``VDD`` has three on the north edge and two on the south, ``VSS`` two on
the north and three on the south, alternating at sixths of the die width.

Resets and modes
----------------

Hold ``core_rst_n`` and ``presetn`` low for at least 100 ns. Either can be
asserted alone, with the effects that the specification lists. In
``test_mode`` the ``pclk`` domain runs from ``core_clk``, so scan shift
runs on the core pin at 25 MHz with ``scan_en`` high. MBIST runs at
150 MHz on ``core_clk`` and is started by a rising edge of ``mbist_run``.
