Synthesis sizes by unit
=======================

The synthesized netlist is counted here by the units of the architecture, at GENERATORS = 2 (the
repository's value) and at GENERATORS = 4. Both netlists come from commit 21ace28, whose RTL is
the frozen RTL of 8b2b4b3, synthesized with the project's synthesis script at 4 threads:

=============  ================================================================  ===========
GENERATORS     run                                                               cells
=============  ================================================================  ===========
2              ``make back-end THREADS=4`` in a clean clone, the same netlist     137,209
               (SHA-256) as that of route4
4              the same script on a copy of ``rtl/``, ``design.json`` and the     172,828
               functional constraints under ``build/``, with only
               ``GENERATORS`` changed in ``cfr_pkg.sv``
=============  ================================================================  ===========

Every cell count includes the SRAMs, 21 at GENERATORS = 2 and 29 at GENERATORS = 4, each in the
unit that instantiates it.

How cells are assigned
----------------------

Synthesis keeps the source name of every register, clock gate and SRAM (for example
``u_builder.bank_select[0]``), so those go to their unit by the first one or two parts of
the name. Every other cell has a generated name (``_150290_``), and ``scripts/unit_sizes.py``
assigns it by connectivity, taking the first of these that gives a unit:

1. the only unit among the named cells in its fan-out, up to and including the first named cell
   on each path
2. the only unit among the named cells in its fan-in
3. the unit of the nearest named load, the most frequent one at that depth
4. the unit of the nearest named driver
5. the rest, for a cell that reaches only ports and constants (the ``scan_out`` buffers and the
   tie cells)

The script stops with ``FAIL`` on a named instance of no known unit, a flip-flop without a
source name, a cell that has no LEF view, a statement it cannot parse, an undriven net that is
not a port, and a combinational loop. The flip-flop counts are exact. The cell counts are
approximate for logic that feeds several units, which goes to one of them, but only a few dozen
cells need the nearest cell rules:

=====================================  ==============  ==============
rule                                   GENERATORS = 4  GENERATORS = 2
=====================================  ==============  ==============
one unit in the fan-out                133,652         103,417
one unit in the fan-in                 998             961
nearest named load                     36              33
nearest named driver                   0               0
ports and constants only               16              16
=====================================  ==============  ==============

Units of each lane and stage
----------------------------

The four lanes and stages are nearly the same size. Each pulse generator holds 595 flip-flops
and one SRAM and is 4,048 to 4,162 cells at GENERATORS = 2 and 4,077 to 4,181 cells at
GENERATORS = 4.

GENERATORS = 2, in cells:

==================  ==============  ==============  ==============  ==============  ===========
unit                lane 0 stage 1  lane 1 stage 1  lane 0 stage 2  lane 1 stage 2  flip-flops
==================  ==============  ==============  ==============  ==============  ===========
peak detector       9,652           9,654           9,611           9,612           2,351
allocator           311             311             314             314             128
pulse generators    8,111           8,222           8,176           8,195           1,190
delay               1,055           1,056           1,051           1,053           466
combiner            957             967             931             930             325
capture             821             825             805             809             258
total               20,907          21,035          20,888          20,913          4,718
==================  ==============  ==============  ==============  ==============  ===========

GENERATORS = 4, in cells:

==================  ==============  ==============  ==============  ==============  ===========
unit                lane 0 stage 1  lane 1 stage 1  lane 0 stage 2  lane 1 stage 2  flip-flops
==================  ==============  ==============  ==============  ==============  ===========
peak detector       9,649           9,609           9,617           9,655           2,351
allocator           424             425             424             428             150
pulse generators    16,544          16,557          16,508          16,483          2,380
delay               1,052           1,054           1,048           1,053           466
combiner            1,376           1,379           1,346           1,341           443
capture             826             819             805             804             258
total               29,871          29,843          29,748          29,764          6,048
==================  ==============  ==============  ==============  ==============  ===========

The flip-flops column is the count of one lane and stage, which is the same in all four.

Whole design
------------

===================  ======================  ======================
unit                 GENERATORS = 4          GENERATORS = 2
                     cells (flip-flops)      cells (flip-flops)
===================  ======================  ======================
input                475 (232)               475 (232)
four lane-stages     119,226 (24,192)        83,743 (18,872)
channelizer          13,190 (2,053)          12,910 (2,053)
tracker              19,735 (8,003)          19,934 (8,003)
pulse builder        10,716 (1,134)          10,653 (1,126)
registers            6,316 (1,453)           6,308 (1,453)
ring CDC             1,996 (704)             2,023 (704)
ring node            754 (134)               751 (134)
output               349 (151)               349 (151)
rest                 71 (8)                  63 (8)
total                172,828 (38,064)        137,209 (32,736)
===================  ======================  ======================

The rest is the two reset synchronizers, the ``scan_out`` buffers, the tie cells and the logic
between them and the ports. Going from 2 to 4 generators adds 35,619 cells, or 4,452 for each of
the eight added generators. About 4,170 of these are the generator itself, and the rest is the
allocator (56) and the combiner (207). The shared units move by up to 280 cells either way, 136
in all.

Inverters on QN
---------------

The kit's scan flip-flop has only an inverted output, so synthesis maps every register to a
QN-only flip-flop and keeps the register's polarity. An inverter then follows QN wherever the
true value is used. ``unit_sizes.py`` counts the inverters whose input is a flip-flop's QN:

==============  ==================  ===========================  ================
GENERATORS      inverters on QN     flip-flops with one          all inverters
==============  ==================  ===========================  ================
4               18,006              17,998 of 38,064 (47.3%)     35,910
2               15,985              15,978 of 32,736 (48.8%)     29,383
==============  ==================  ===========================  ================

The first synthesis
-------------------

The same script on the RTL of 52ced23 gives exactly the counts of runs synth1 and synth2:
167,426 cells (35,668 flip-flops, 33,965 inverters, 29 SRAMs) at GENERATORS = 4 and 128,840
cells (30,340 flip-flops) at GENERATORS = 2. Its units differ from the frozen RTL's where the
timing fixes changed them:

======================  =======================  =======================
unit                    52ced23, G = 4 and 2     21ace28, G = 4 and 2
======================  =======================  =======================
peak detector (mean)    8,610 and 8,503          9,632 and 9,632
pulse generator (mean)  4,201 and 4,051          4,131 and 4,088
channelizer             12,115 and 11,477        13,190 and 12,910
tracker                 18,137 and 17,689        19,735 and 19,934
pulse builder           11,320 and 10,847        10,716 and 10,653
======================  =======================  =======================

At 52ced23 the two netlists differ by 38,586 cells, or 4,823 for each added generator. An
inverter follows QN on 16,932 of 35,668 flip-flops (47.5%) at GENERATORS = 4 and on 14,580 of
30,340 (48.1%) at GENERATORS = 2.

Repeating the count
-------------------

``make unit-sizes`` counts ``build/synth/irbis_cfr.synth.v`` and writes the table to
``build/synth/irbis_cfr.units.rpt``. For GENERATORS = 4, copy ``rtl/``, ``design.json`` and
``constraints/irbis_cfr.func.sdc`` into a folder under ``build/``, change ``GENERATORS`` in the
copy of ``cfr_pkg.sv``, run the Makefile's synthesis command from that folder, and give both
netlists to the script, which prints one pair of columns for each::

    python3 scripts/unit_sizes.py build/gen4/synth/irbis_cfr.synth.v build/synth/irbis_cfr.synth.v \
        --label "G = 4" --label "G = 2"

It needs ``PLATFORM_DIR`` for the kit's LEF views and takes about 6 s for each netlist.

The script was seen to fail on copies of the netlist with a register renamed to an unknown unit,
a flip-flop renamed without a hierarchy, an ``assign`` statement added and an inverter changed to
a cell the kit lacks, and on a missing netlist.

Release 1.1
-----------

Release 1.1 keeps every register's polarity, so the inverters behind QN fall only where clock
gating took away the multiplexer that fed a register's own output back to its input. Both
netlists below come from the synthesis script at 4 threads, release 1.0's at 5fea107 and release
1.1's at 23008fa, and were counted with ``scripts/unit_sizes.py``, which now also counts the
inverters on QN by unit:

=================  =======  ==============  ===========  ==============  ===========
unit               flops    1.0 cells       1.0 on QN    1.1 cells       1.1 on QN
=================  =======  ==============  ===========  ==============  ===========
input              232      475             74           477             74
peak detectors     9,404    38,529          7,292        38,273          7,307
allocators         512      1,250           304          1,248           301
pulse generators   4,760    32,704          2,124        32,429          2,107
delays             1,864    4,215           715          3,685           458
combiners          1,300    3,785           899          3,771           877
captures           1,032    3,260           867          3,265           870
channelizer        2,053    12,910          773          13,156          755
tracker            8,003    19,934          950          19,892          961
pulse builder      1,126    10,653          447          10,454          455
registers          1,453    6,308           852          4,554           263
ring CDC           704      2,023           497          1,010           66
ring node          134      751             100          680             98
output             151      349             85           349             66
rest               8        63              6            61              6
total              32,736   137,209         15,985       133,304         14,664
=================  =======  ==============  ===========  ==============  ===========

The units of the four lanes and stages are summed. The routed layout of release 1.1 holds
14,197 inverters on QN, against 15,480 in release 1.0.

Each of the synthesis script's three register settings (keep the policy, keep the registers, keep
the polarity) forces every register to store its true value on its own, so an inverter follows
QN wherever the true value is read and no gate can take the complement. In release 1.0 the
inverters on QN drove:

======================================================  =======
load                                                    1.0
======================================================  =======
the D input of another register, a plain copy           7,427
the hold loop of an enabled register                    4,189
SRAM pins or ports                                      597
D inputs and logic                                      789
logic only                                              2,983
======================================================  =======

The inverting multiplexers that could take QN in a hold loop are among the weak cells that the
script bars. Allowing them gave 12,787 inverters on QN but a synthesis estimate 36 ps further from
the clock. Two ways of folding the rest were tried and dropped:

- With the register policy free, synthesis may store a register's complement, so that QN feeds
  the next flip-flop directly. It joined and dropped registers too, which had to be held by a
  second list of 1,613 bits. That netlist had 11,349 inverters on QN and 135,101 cells, and the
  routed netlist passed both equivalence checks, which read each register's polarity from the
  synthesis stages. The sign-off RTL check pairs registers by name and value, and it failed on
  25,273 of 30,617 registers after 45 minutes.
- The peak detector's delay lines (antenna, window, sample, threshold, history, k and y0) were
  written to invert at every step in the RTL, with the readers taking the complement where an
  entry's distance from the first is odd. That gave 132,200 synthesized cells and 10,972
  inverters on QN, and the bench and both equivalence checks passed. In the layout the flip-flop
  links that lost their inverter needed hold buffers instead (1,677 more) and the clock tree 258
  more buffers, so the block had 144,485 cells but 24,236.2 um2 of cell area against 24,197.2,
  over release 1.1's goal of 24,200 um2, and 7 ps less setup slack. The RTL change was reverted.
