STATUS bit 3 behind a second MBIST run
======================================

The partition's control draw left ``trigger_fit.sv:209`` alive, where the
mutant lets the clear walk start while the memories are still held after an
MBIST run. The difference shows only when a second run starts within the
few cycles between the first run's end and its clear walk. The RTL then
holds the walk off until the second run ends, and ``STATUS`` bit 3 reads 1
all through that run. The mutant starts the walk at once, behind the
collars, and bit 3 falls 256 cycles into the second run.

The interface document said only "clear walk running", which fits neither
reading of a walk that waits. It now defines bit 3 as a clear walk owed or
running, and the specification's MBIST section says that a run which starts
before the previous run's walk holds that walk off until it ends. The
``mbist`` run of the bench raises ``mbist_run`` a few cycles before
``mbist_done`` is due, one cycle later in each attempt, until an edge
starts a second run. It then reads ``STATUS`` four times during that run
and bounds the walk after it (commit ``dd990cf``)::

    mbist: the pin 6 cycles ahead of mbist_done started a run, mbist_done high 1 cycles
    second run: MBIST ran 5119 cycles
    mbist: STATUS bit 3 clear 289 cycles after the second run, in read 12

With line 209 mutated in a scratch copy, the run fails::

    ERROR mbist: STATUS 00000001 during a run that started before the clear walk, expected 00000009

The bench, coverage and mutant groups were then run on both levels at
commit ``dd990cf`` (``signoff run --only bench,coverage,mutants``).

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (sign-off runs of ``9430662`` and ``ccbaaf9``)
     - After (``dd990cf``)
   * - partition, all
     - 26 of 30
     - 26 of 30
   * - partition, control
     - 15 of 20
     - 16 of 20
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

Whole sign-off runs of both levels were then made at ``dd990cf`` on the
same layouts, whose flow inputs have not changed since ``9430662`` and
``ccbaaf9``. Both pass, with the figures of the earlier runs::

    SIGNOFF PASS flux_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS flux_readout: 30 passed; not applicable: frozen, rebuilt, faults, record

The other nine survivors stay open, for the reasons given in the sign-off
record of 2026-12-24. The run time of the ``mbist`` run grew from 3.6 s to
4.5 s.
