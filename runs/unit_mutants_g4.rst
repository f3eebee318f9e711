Unit benches for the derivative's surviving mutants
===================================================

The sign-off's mutant check runs the bench of each design file on the RTL with one change at a
time. Its last runs of ``irbis_cfr_g4`` left four survivors in the block ``cfr_stage`` (8, 9, 28
and 99) and five in the top (1, 8, 24, 27 and 99). The top's 1, 8, 24 and 99 are the changes
that ``irbis_cfr``'s run numbers 1, 9, 24 and 99, which the capture and ring FIFO benches already
catch (record *Runs*, section Mutants). The other five are caught now by two new unit benches,
``tb/unit/peak_tb.sv`` for the peak detector and ``tb/unit/pulse_gen_tb.sv`` for the pulse
generator with its SRAM wrapper. Both check every cycle against the specification, so neither
names a mutant.

Finding the peak detector's mutants
-----------------------------------

The report gives mutants 9 and 28 only as Yosys's memory write cells of the arrays ``valid`` and
``candidate`` in ``rtl/cfr_peak.sv``. The mutated netlist of the block's run (``mutated.v`` in the
run's mutants folder) shows which write each one changes::

    \u_peak.valid [5'h14] <= _1389_;                        _1389_ = _0383_ | on[9]
    \u_peak.candidate [{ 2'h1, _1411_, 2'h1 }] <= 1'h0;     _1411_ = 1'h1 ^ on[28]

``_0383_`` is ``valid[19]``, so mutant 9 holds ``valid[20]`` at 1 out of reset. That bit gates the
compare with the antenna's fourth earlier sample, which only W = 4 uses, and the mutant lets an
invalid sample or one from before a reset take part in the compare. The second line is the reset
write of ``candidate[13]``. Mutant 28 inverts bit 2 of its address, so the reset clears
``candidate[9]`` twice and leaves ``candidate[13]`` as it was. A candidate at that point when a
reset starts then comes out as a peak 7 cycles after the reset ends.

Mutants and the checks that catch them
--------------------------------------

``tests/cases/unit_mutants/unit_mutants.sh`` applies each change with sed to a copy of rtl/, runs
the named bench on it and requires the failure message. Each entry now names the level of the
run that it comes from, since every run numbers its mutants from 0.

======  ============  ===================================  ===========  ==========================
mutant  level         change                               bench        message
======  ============  ===================================  ===========  ==========================
8       cfr_stage     ``address[7]`` stuck at 1 at the     pulse_gen    PRODUCT: the second build
                      generator SRAM's ``addr_in``, so                  writes bank 0 over bank 1,
                      both banks share the upper half                   and a pulse on bank 1
                                                                        reads the new taps
9       cfr_stage     ``valid[20]`` stuck at 1 out of      peak         PEAK MISSED: a larger
                      reset                                             invalid sample four before
                                                                        a peak drops it at W = 4
28      cfr_stage     the reset clears ``candidate[9]``    peak         PEAK THROUGH RESET: a
                      in place of ``candidate[13]``                     reset 13 cycles after a
                                                                        peak lets it out afterwards
99      cfr_stage     ``read_issued`` stuck at 1 in the    pulse_gen    GATE OPEN WHILE IDLE: the
                      generator's gate enable                           clock runs with nothing in
                                                                        flight
27      irbis_cfr_g4  ``product_valid`` set to 1 by the    pulse_gen    GATE OPEN WHILE IDLE: the
                      reset                                             clock runs for two cycles
                                                                        after every reset
======  ============  ===================================  ===========  ==========================

The sign-off run changes one copy (generator 3, 1 or 2, and one stage), while the unit copy changes
the module, which is the same for a bench that holds one instance. Mutant 8 shows only after a
pulse has been written into bank 0, when a pulse reads bank 1. Mutants 99 and 27 change only when
the generator's clock runs. Mutant 9 needs W = 4 and, four samples before a peak of the same
antenna, a larger invalid sample or a larger one from before a reset. Mutant 28 needs a reset that
starts 13 cycles after a peak.

What the benches check
----------------------

The peak bench records every cycle's sample, valid bit, antenna, threshold and window, and decides
each sample as section Peak detection of the specification defines a peak. It compares the
decision, ``peak_antenna`` and ``peak_error`` 20 cycles later, the magnitude's 3 and the
look-ahead's 17 cycles of Lp. The error follows the five steps of section Clipping error, with the
seed table computed in the bench. The stimulus covers one peak per antenna, the threshold edge (P
equal to T*T and one above), equal neighbours, the window values 0 to 7, threshold and window
changes in the sample's own cycle, larger invalid samples on both sides, a reset at each of 24
cycles after a peak at W = 1 and 4 with 16 invalid cycles after it as the DUC must keep, samples
right after a reset, full-scale words with T = 0, 1, 46340 and 0xFFFF, and 40,000 random cycles.

The pulse generator bench writes three pulses into the banks as the builder does, so that the two
banks hold different taps, and starts pulses on each antenna at the turn the allocator would. It
checks ``product_i`` and ``product_q`` in every cycle against the specification's generator
product, ``slot_busy`` against the 512-cycle rule, and the clock gate's enable. The stimulus reads
both banks at once after the second and third builds, resets the generator with pulses running,
and adds 30,000 random cycles of starts, builds, bank flips and resets.

The specification leaves some timing to the implementation, and the benches take these rules:

- A sample is cleared by a reset in any cycle from its own to the one before its decision, and
  every earlier sample that a reset cleared counts as P = 0, because every register returns to its
  reset value.
- The product of tap k leaves the generator in cycle s + 6 + 4k for a start in cycle s, which is one
  cycle after the allocation. The specification gives only the 8 cycles that the generator, the
  transport and the adder tree take together.
- A slot shows busy from the cycle after its first read to cycle s + 510, and free from s + 511,
  which is 512 cycles after the allocation.
- The generator is idle when no slot is busy, no write is pending and no product is in flight, up
  to the edge that returns the product port to zero. The enable takes the reset from ``rst_gate``
  alone, so the gate must close in the first cycle with ``rst_gate`` low, although ``rst`` is high
  for one more cycle, because the reset has cleared every register by then.
- Taps are written every second or third cycle, only while the generator reads nothing, and a
  pulse starts no earlier than two cycles after the last write.

Results
-------

``make unit-tests UNIT_THREADS=3`` passes the four benches in 2.5 s::

    peak: 46619 cycles checked, 4843 peaks with their errors and antennas, 69 resets
    peak: ties kept 63, ties dropped 105, larger invalid words 370, larger words before a reset 32
    pulse_gen: 16607 products checked (bank 0 8222, bank 1 8385), 136 pulses, 12 builds, 4 resets
    pulse_gen: both banks read in 14146 cycles, gate checked in 1449 idle and 79 reset cycles

``make unit-tests-mutants UNIT_THREADS=3`` catches all 9 mutants in 19.6 s. The first failing line
of each new one::

    cfr_stage 8:     PRODUCT: product (85634, -45126), expected (46613, 80831) at cycle 2206
    cfr_stage 9:     PEAK MISSED: sample 1233 of antenna 0, 006407d0 with P 4010000, T 1000, W 4,
                     not reported at cycle 1253
    cfr_stage 28:    PEAK THROUGH RESET: peak 1 for sample 3104, which the reset from cycle 3113
                     cleared at cycle 3124
    cfr_stage 99:    GATE OPEN WHILE IDLE: gate_enable 1 with nothing in flight, rst_gate low
                     since cycle 24 at cycle 24
    irbis_cfr_g4 27: GATE OPEN WHILE IDLE: gate_enable 1 with nothing in flight, rst_gate low
                     since cycle 24 at cycle 24

Mutants 99 and 27 fail with the same message. Mutant 99 fails in each of the 1,449 idle cycles,
and mutant 27 only in the first two cycles after each of the four resets, 8 in all. A copy of the
script was seen to fail on a comment change that its bench passes, on an expression that changed
fewer lines than stated and on a wrong message. The benches seed their own random draws, so the
simulator's seed changes nothing. With the seed in each bench set to 2 to 9 in a copy, both passed
on the RTL and caught all five mutants under draws 2 to 5. Both also pass in Verilator, whose draws
differ and which no target runs.

Not checked
-----------

The sign-off's mutant check was not repeated, because it takes about an hour. The unit benches are
outside the sign-off bench and the design files, so its counts and survivors stay as they were.
Neither unit reads GENERATORS, so the benches run the same at 2 and 4 generators. The gate and
slot checks hold the RTL to the exact cycles above, so a retimed generator that still meets the
specification may fail them and need its bench's rules reviewed.
