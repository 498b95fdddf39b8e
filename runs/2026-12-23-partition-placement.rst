Partition placement: reset tree and channel
===========================================

The full partition was placed with all seven memories (``make
place-partition``, four threads, about 20 s from netlist to detailed
placement) and judged at the slow corner with placement parasitics.

Reset recovery
--------------

Every register path met the clock, but the recovery checks of the core
reset failed by 2.57 ns in the first run. The reset pin stood at the west
end of the edge, and its buffer tree reached the south-east corner through
30 buffers. With the RTL of the next run it still missed by 0.92 ns::

    core_rst_n (in)            3.035
    ... 22 buffers ...
    u_trigger_fit.history_addr[5]$_DFFE_PN0P_/RESET_B   7.120   recovery, slack -0.924

The pin was moved beside the clock at the centre of the edge, which cut the
miss to 0.41 ns, and the partition's reset budget went from 3.0 to 2.5 ns,
since the tree needs about 3.6 ns inside the block while the top's wire from
its synchronizer to that pin is short. The RTL does not register the reset
at the pin as it does every other input. A local reset stage (asynchronous
assertion, release on the clock), or one copy for each band, would give the
tree the whole cycle.

Channel and pocket
------------------

A global route of the placement showed every wire between the two bands
squeezing through the repeater channel, and a worst slack of -11.8 ns. That
path came from event-queue logic that the placer had put in the pocket west
of the lane 0 I-sum memory. The history memory closes that pocket to the
north, so a net from the north band ran round the memory (0.52 pF). A soft
blockage over the pocket removed it. The global-route reserve of 0.65 on
Metal2 and 0.5 on Metal3 then left 2,009 gcell edges over their adjusted
capacity, nearly all in the channel. With 0.4, 0.3, 0.1 and 0.1 on Metal2 to
Metal5, 724 remained, every one with free tracks.

.. list-table::
   :header-rows: 1

   * - Change
     - WNS placed
     - TNS placed
     - Global route
   * - reset pin west, budget 3.0 ns
     - -0.924 ns
     - -375.7 ns
     - not run
   * - reset pin beside the clock
     - -0.408 ns
     - -5.39 ns
     - not run
   * - reset budget 2.5 ns
     - +0.092 ns
     - 0
     - 5,219 tracks of overflow, WNS -11.8 ns
   * - pocket blocked
     - not recorded
     - not recorded
     - 2,009 edges (5,546 tracks) over adjusted capacity, WNS -1.06 ns
   * - lower reserve
     - -0.145 ns
     - -1.04 ns
     - 724 edges (1,149 tracks) over adjusted capacity, all with free
       tracks, WNS +0.108 ns

The last placement misses only on seven reset recovery checks of
``u_flux_cordic_0`` (-0.145 ns) and one template collar path (-0.027 ns),
within the 0.33 ns that repair after the clock tree can take back. Hold at
the fast corner, with ideal clocks, misses by up to 0.27 ns at the data
pins of the history memory, which hold repair after the tree must mend
(the memories need 0.4 ns of hold). The ``mbist`` mode shows the same
worst paths as ``func``, and ``scan_shift`` meets its 40 ns with 33 ns to
spare.

Not run: clock tree, detailed routing and DRC. The scan chains are not
stitched, so the shift paths are not timed yet.
