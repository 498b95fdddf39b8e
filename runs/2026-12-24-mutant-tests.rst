Tests for the surviving mutants
===============================

Nine mutants survived the bench at commit ``dd990cf``. Each was judged
against the Flux-ramp demodulator specification and the Interface of
flux_readout, applied by hand to a scratch copy of the RTL (assertions off,
as in the mutant runs) and run through all twelve runs of the bench. One of
them can be seen at the ports and is now caught. The other eight change
nothing that a port or a register defines.

Walk request across two runs
----------------------------

The sign-off record of 2026-12-24 held that ``trigger_fit.sv:208`` only
delays the clear walk after MBIST by one cycle. That is true for a single
run. The mutant keeps a walk request that meets the collars' hold-off, where
the RTL drops it. When a run starts as a walk starts and a second run
follows at the earliest edge of ``mbist_run``, the request outlives both
runs and the walk runs after the clear, over the cleared words. The
channels that it reaches then count one sample that never came, and their
four-sample hold-off ends one period early.

The specification says that the channels an MBIST start keeps the walk from
reaching skip that period's trigger (State and history memories), and that
the trigger counts the samples seen since the last clear (Slope trigger).
The ``mbist`` run now ends with such a case. With the four streams one
cycle apart, ``mbist_run`` is timed so that ``mbist_done`` falls in the
cycle before partition 3 shows the flux word of channel 127. A second run
follows at once, and every slope then fires. All 1,024 records must close
in the fifth period after the runs and none before. On the RTL::

    mbist: partition 0 showed the word of channel 127 2 cycles before the fall of mbist_done
    mbist: partition 3 showed the word of channel 127 1 cycles after the fall of mbist_done
    second run after the walk start: MBIST ran 5119 cycles
    mbist: 1024 events closed in the fifth period after the runs, 1024 delivered

With line 208 mutated, partitions 2 and 3 fire one period early and the run
fails::

    ERROR unexpected event p2 l0 c0 stamp 26 ET -216 F -5290
    ERROR unexpected event p3 l0 c0 stamp 26 ET -527 F -512
    BENCH FAIL: 517 errors in test mbist

The run takes 295 us more of simulated time and ends at 1,747 us, against
1,452 us before, inside the bench's watchdog of 2,000 us. All twelve runs
took 14.6 s and 17.3 s in two bench groups of the partition's sign-off on a
shared machine, against 13.4 s before.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Port or register that shows it
     - Test
     - Seen to fail
   * - ``trigger_fit.sv:208``, the walk's drop on a clear or the hold-off
       stuck at 0
     - event beats, through the trigger's hold-off after MBIST
     - ``mbist``, a run as the walks start and a second run at once
     - yes
   * - ``memory_collar.sv:109``, the fail flag's set value stuck at 0 (lane 1
       I sums, port B)
     - none. ``mbist_fail``, ``STATUS`` bit 2 and ``MBIST_FAIL`` follow the
       flags, which only a March read from a faulty memory sets
       (specification, MBIST). March C- writes every word before it reads
       it, the collars hold every functional access off for the whole run,
       and the kit's memory model is ideal. The bench may not set the
       model's error parameter or reach into the design.
     - none
     - no
   * - ``ramp_accumulator.sv:186``, lane 1's Q-sum memory read in every
       cycle
     - none. The extra reads load the collar's read register one cycle
       after each real read has been used, by the add or by the sum answer,
       so flux words and sum reads are unchanged. Port A's idle cycles are a
       schedule inside the partition (specification, Sum memories), with no
       port or register.
     - none
     - no
   * - ``flux_partition.sv:526``, the partition's fail register without
       reset
     - none. It loads the OR of the collars' flags, which are reset, at
       every edge, and the clock runs for at least 100 ns of reset
       (specification, Resets). ``MBIST_FAIL`` answers only once the core
       domain is out of reset (interface, APB map).
     - none
     - no
   * - ``beat_delay.sv:21``, the channel carried to the unwrap without reset
     - none. Its 13 stages reload from a reset register in every cycle of
       the reset, and ``flux_tuser`` takes the channel only with
       ``flux_tvalid`` (interface, Flux words).
     - none
     - no
   * - ``beat_delay.sv:28``, the accumulate stage's valid bit not flushed
     - none. One extra beat reaches the accumulator as a run starts, and
       its only lasting effect is the bank that a sum read takes until the
       next valid beat. Both banks then hold zeros, the last background of
       March C-, and a read before a completed period is undefined
       (specification, Sum memories). A core reset clears it.
     - none
     - no
   * - ``partition_config.sv:152``, ``cfg_rdata`` loaded in idle cycles
     - none. ``cfg_rdata`` is a partition port, a one-cycle answer with
       ``cfg_ack`` (interface, Partition ports). The top takes it only with
       ``cfg_ack``, and every answer loads it at the same edge, so every APB
       read is unchanged.
     - none
     - no
   * - ``memory_collar.sv:60``, the collar's BIST ready without its middle
       term
     - none. It differs only if the BIST enable reads high, low and high in
       three successive cycles. The controller holds it low for at least
       four cycles between runs (``mbist_done`` high one cycle at the
       earliest second run), and a core reset clears the collar. No input
       reaches it.
     - none
     - no
   * - ``flux_unwrap.sv:108``, partition 2 without its clear after MBIST
     - none. March C- leaves every word of the state and history memories
       at zero, which is what the clear writes, and only a core reset cuts
       a run short, with its own clear. ``STATUS`` bit 3 is defined for any
       partition (interface, Top registers), and all four clears start in
       the same cycle.
     - none
     - no

Each of the eight was applied by hand and passed all twelve runs of the new
bench. The three drawn in one collar or accumulator were applied to every
instance of that module.

Draws
-----

The bench, coverage and mutant groups were run on both levels with the new
bench (``signoff run ... --only bench,coverage,mutants``)::

    mutants all 86.667 % (at least 85), 26 of 30 caught (4 others proved equivalent, 3 set aside)
    mutants control 85 % (at least 70), 17 of 20 caught (2 others proved equivalent, 1 set aside)
    106,control,caught,test=mbist,"rtl/trigger_fit.sv:208: ..."

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (``dd990cf``)
     - After
   * - partition, all
     - 26 of 30
     - 26 of 30
   * - partition, control
     - 16 of 20
     - 17 of 20
   * - top, all
     - 30 of 30
     - 30 of 30
   * - top, control
     - 19 of 20
     - 19 of 20
   * - coverage, partition
     - 99.57 % lines, 99.50 % branches
     - 99.57 % lines, 99.50 % branches
   * - coverage, top
     - 99.74 % lines, 99.24 % branches
     - 99.74 % lines, 99.24 % branches

The survivors left are the eight of the table above. The gate-level runs
of the bench (``gatesim``) and the rest of sign-off were not run on the new
bench.
