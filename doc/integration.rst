Integration notes
=================

``flux_readout`` is delivered as a hard macro with its GDS, LEF abstract,
Liberty timing views at the slow, typical and fast corners, its netlist and
SPEF, and the SDC of each mode. ``make handoff`` builds them under
``build/handoff/``. This page tells you what the SoC top level must provide
around the macro.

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
