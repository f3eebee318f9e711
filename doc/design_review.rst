Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each row
gives the failing case, its severity, the fix that the specification now contains, and the
bench run or flow run that covers it. R1 to R8 come from the first review of the plan, S1 to
S6 from a second one. F1 is a fault of the function of releases 1.0 to 1.2, which release 1.3
fixes in metal. The D rows come from the review of the derivative ``irbis_cfr_g4``, which traced
ordinary operation, the limits and the budgets across both of its levels.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Name
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A burst delivers a word every 4 ring cycles, and a four-phase handshake needs 6, so a
       128-tap load loses about 43 words. Read data also came back later than the frame's
       forwarding delay.
     - high
     - Accesses cross through an eight-entry dual-clock FIFO with Gray pointers, read data
       returns through a second one, and a read frame leaves 4 gap bytes for the round trip.
     - run ``ring_burst`` (128-word burst and read-back of every word, back-to-back reads)
   * - R2
     - Eight carriers strobed in one cycle, with one carrier per window and two banks, skip six
       of eight symbols, and with a fixed priority carriers 2 to 7 are never measured.
     - high
     - Windows are wideband and carry a tag per pending carrier. The channelizer makes one pass
       per tagged carrier. Worst case 8,704 of 13,124 cycles.
     - run ``strobes``
   * - R3
     - A core reset while the tracker is idle leaves its gate closed, so its registers keep
       their old values through the synchronous reset.
     - high
     - Every gate's enable includes the reset from the first stage of the reset tree.
     - run ``gated_idle``; gate-level runs from random starts
   * - R4
     - After a core reset the delay SRAM returns pre-reset words for about 290 cycles, and
       stage 2 can start a pulse from them. The kit's model also ORs writes.
     - medium
     - Valid bits travel in flip-flops beside the SRAM and are cleared by reset. The project's
       simulations use corrected SRAM models.
     - run ``reset_core``; four-state reset check
   * - R5
     - With every carrier over budget the weights fall to zero and the center gain divides by
       zero. The first build after reset has P[64] = 0.
     - medium
     - Weights move at a constant sum with a floor, and freeze with a status bit. A build below
       the gain floor is refused and the stage cancels nothing.
     - run ``budget``
   * - R6
     - A 64-sample window cannot separate two 5 MHz carriers, and most windows see no pulse.
     - medium
     - The tracker acts on sums over WINDOWS windows. The specification states the narrowest
       spacing (368.64/B MHz for block length B).
     - run ``spacing``
   * - R7
     - Both stages steer each carrier to its full budget, so the output EVM exceeds it.
     - medium
     - Each stage has its own budget per carrier. See S3 for how the two add up.
     - run ``stages_and_load``
   * - R8
     - Utilization and outline were defined on the wrong areas, and the die was not 2:1.
     - medium
     - Utilization is cell area without padding plus macros, over the core, measured by the
       project's own script. The die is exactly 2:1.
     - floorplan check in CI
   * - S1
     - Two carriers far apart give maxima of the magnitude every 4 samples around one peak, and each
       neighbouring maximum is cut in full, so the output falls to 5,860 where it should be
       10,000.
     - medium
     - PEAK_WINDOW W keeps only the largest maximum within W samples on each side. The
       look-ahead of 4 samples runs alongside the error calculation, so Lp stays at 30.
     - run ``stages_and_load`` (W = 4)
   * - S2
     - After a core reset in mid-traffic, n0 depends on a synchronizer, so the antenna numbering
       can rotate.
     - medium
     - The DUC holds ``duc_valid`` low until 16 cycles after ``rst_n`` rises and starts with
       antenna 0.
     - runs ``reset_core`` and ``reset_both``
   * - S3
     - The two stages' errors of one peak add in amplitude, so budgets whose squares add up let
       a carrier exceed its budget by 41%.
     - medium
     - The stage budgets themselves add up to the carrier's budget. This is a programming rule,
       and no hardware change was needed.
     - run ``stages_and_load`` (model EVM from block input to output)
   * - S4
     - A rebuild during a library load puts a half-old, half-new pulse into service, and with no
       pulse no weight ever moves, so the first build is never requested.
     - medium
     - A library load is opened and committed through COMMAND. Builds wait while a load is open,
       a load waits for a running build, and a commit requests a build of every unit.
     - runs ``ring_burst`` and ``workload``
   * - S5
     - A ring reset alone can clear a write pointer that arrives at the core before the reset
       state, so the core pops a stale entry and repeats an old write.
     - medium
     - Each side's reset state crosses first. A side whose peer is in reset moves no pointer,
       and pointers are cleared only after the peer has acknowledged. The minimum reset lengths
       include that exchange.
     - runs ``reset_ring`` and ``reset_both`` (a reset at each ring cycle of a transfer)
   * - S6
     - Regular peaks keep every generator reading in every cycle, so shadow writes never find a
       free cycle and a rebuild never ends.
     - medium
     - The builder empties one generator at a time (it takes no new peak until its reads are
       done) and then writes it. A build takes at most 48 + 775 G cycles.
     - run ``stages_and_load`` (regular peaks during a rebuild)
   * - F1
     - A DPD update of 0 sets the threshold to 0. Every valid local maximum is then a peak whose
       clipping error ``x (1 - T/abs(x))`` is the whole sample, so the stage cancels the
       antenna's signal rather than its peaks. A DPD whose link has failed can send that value.
     - high
     - From release 1.3 a DPD update of 0 writes nothing and the threshold keeps its value. A
       ring write of the same threshold at the same edge is kept, and a ring write of 0 is still
       taken. The change is made in metal on release 1.2's layout through spare cells, and ID
       reads 0x43465211.
     - run ``zero_threshold`` (zero updates with peaks before and after, against a ring write
       of the same and of another threshold, and followed at once by a non-zero update)
   * - D1
     - ``irbis_cfr_g4`` as one flat level synthesizes to 167,426 to 172,828 cells, against the
       110,000 synthesized cells that one sign-off level fits on the build machine.
       ``irbis_cfr`` at 126,108 cells already takes 103 minutes to sign off.
     - high
     - The derivative is two levels. ``cfr_stage`` (about 29,800 cells and seven SRAMs) is
       hardened once and placed four times with no parameter override, and the top
       ``irbis_cfr_g4`` keeps the shared units (about 53,600 cells) and the library SRAM. The
       static drop is shared as 1% in the block and 1% at the top.
     - ``make signoff LEVEL=irbis_cfr_g4`` (the whole sign-off of ``signoff/cfr_stage.toml``,
       then of ``signoff/irbis_cfr_g4.toml`` with its levels check); ``make flat-timing
       LEVEL=irbis_cfr_g4`` (skew and port register spread over all registers, each copy with
       its own parasitics)
   * - D2
     - The derivative's runs are named ``g4/reset_both``, ``g4/reset_ring`` and ``g4/workload``,
       but the testbench starts its reset loops only for the exact names ``reset_ring`` and
       ``reset_both`` and prints its figures only for ``workload``. The reset runs would pass
       without their resets, and the throughput and latency goals would fail for want of
       figures.
     - high
     - The derivative's design file passes ``+reset_loop`` and ``+figures`` with those runs, and
       the testbench stays as it is. Eleven runs and the overlap run make twelve, the bench's
       limit.
     - runs ``g4/reset_both`` and ``g4/reset_ring``, whose logs show each reset loop, and
       ``g4/workload``, which prints both FIGURE lines
   * - D3
     - With GENERATORS moved into a level's settings, the vector generator, which read it from
       one line of ``cfr_pkg``, stops with ``GENERATORS not found`` and CI's first step fails.
       With the literal 2 left in the package, the derivative's vectors would be made at two
       generators and carry the ID of ``irbis_cfr``.
     - high
     - The model, the vector generator and the vector check take GENERATORS, the ID and the
       vector folder from the settings file that the level's design file lists. CI regenerates
       and compares the vectors of both levels.
     - ``make model-check`` in CI (each level against its own vectors);
       ``tests/cases/level_faults/run_faults.sh`` (each level's check fails on the other's
       vectors, and run ``g4/overlap`` fails on a bench at GENERATORS = 3)
   * - D4
     - The top module of the derivative stays ``irbis_cfr``, so the LEF macro, Liberty cell, GDS
       top cell and netlist module of both would be ``irbis_cfr``, with different outlines and
       pins, and a library that holds both would silently keep one. Build folders keyed on one
       design name would also collide.
     - medium
     - Build folders and views are keyed on the level. The derivative's views rename the top
       module to ``irbis_cfr_g4`` in the abstract, timing models, netlists, SPEF and GDS, and
       its pin table keeps the pin names, edges and order of ``irbis_cfr``.
     - ``make g4-views LEVEL=irbis_cfr_g4`` (the check that every view names ``irbis_cfr_g4``
       only and that the pins follow ``irbis_cfr``); ``make g4-views-bad LEVEL=irbis_cfr_g4``
       (the check fails on a renamed abstract and on two swapped pins)
   * - D5
     - The top's limits named the power of the 256x32 and 256x64 SRAMs, which stand inside the
       copies of ``cfr_stage``, so the top's power and ir checks stopped and its grid had no
       sign-off drop figure.
     - high
     - The top's limits give only the library SRAM's power. Each copy counts with the power of
       the block's own sign-off run, the stages' SRAMs included.
     - The top's power and ir checks in sign-off, which now run and report the top's drop
       against its 1% with each copy drawing its run's power (run g4pass3: power passes, ir
       reads 1.10% on VSS at a copy and stands open in signoff/pending)
