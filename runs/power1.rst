power1: power of release 1.0 by cell group
==========================================

The layout of release 1.0 was rebuilt with ``make back-end THREADS=8`` from a clean clone at the
release commit 5fea107. It matches route5 (159,955 cells, 25,217.9 um2, setup +12.7 ps and hold
+7.6 ps in the flow's own report). The sign-off power check was then run on it alone, with
``signoff run signoff/irbis_cfr.toml --only power -j 4``, and gave 145.92 mW in 751 s, as in
signoff5. ``scripts/power_split.py`` groups the check's instance power by cell kind and name:

=========================  ========  =========  ===========  ==========  ==========  =======
group                      cells     internal   switching    leakage     total mW    share
=========================  ========  =========  ===========  ==========  ==========  =======
SRAMs                      21                                            86.15       59.0%
clock tree                 1,576     5.45       9.47         0.01        14.92       10.2%
registers                  32,736    35.19      1.75         0.09        37.03       25.4%
hold buffers               14,313    0.46       0.16         0.00        0.62        0.4%
repair and port buffers    6,818     0.13       0.63         0.03        0.80        0.5%
inverters on QN            15,480    0.21       1.05         0.02        1.28        0.9%
other logic                89,032    2.29       2.65         0.19        5.13        3.5%
total                      159,976                                       145.92
=========================  ========  =========  ===========  ==========  ==========  =======

The clock tree is every buffer that the tree builder and the SRAM clock hookup placed, with the
RTL's 25 clock gates. Its total equals the check's clock figure, the register total its
sequential figure, and the four other logic groups add up to its combinational figure of
7.82 mW. The SRAM row is the check's macro figure, since each view's stated power is not in the
instance list (29.15 mW there).

The SRAMs are fixed by the architecture, so the 4.4 mW that release 1.1 must save has to come
from the registers and their clocks. Almost all register power is internal power at the clock
pin, so a register costs about the same whether its data changes or not:

==========================  =======  =========  =============
unit                        flops    mW         per flop, uW
==========================  =======  =========  =============
peak detectors (4)          9,404    20.24      2.15
delays (4)                  1,864    3.57       1.92
combiners (4)               1,300    2.90       2.23
configuration registers     1,453    2.67       1.84
pulse generators (8)        4,760    2.63       0.55
channelizer                 2,053    1.29       0.63
allocators (4)              512      0.98       1.92
ring CDC                    704      0.61       0.86
tracker                     8,003    0.57       0.07
input stage                 232      0.52       2.22
pulse builder               1,126    0.48       0.42
output stage                151      0.34       2.22
captures (4)                1,032    0.21       0.21
ring node and resets        142      0.03       0.20
==========================  =======  =========  =============

The tracker, pulse generators, captures and builder sit behind the RTL's own clock gates, and
the ring units run on the 100 MHz ring clock.

The hold buffers and the inverters behind QN are a fifth of the cells but draw only 1.9 mW
together, so removing them saves mostly area. The measures chosen for release 1.1 are:

1. The scan chains walk the clock tree leaf by leaf, which removes most hold buffers (area, and
   0.6 mW at most).
2. The inverters behind QN are folded into the logic they feed (area, and up to 1.3 mW).
3. Registers that the RTL already gives an enable, 6,463 flops with the synthesized suffixes
   ``$_DFFE_PP_``, ``$_SDFFE_PP0P_`` and ``$_SDFFE_PP1P_``, get clock gates from synthesis. The
   configuration registers alone, written only over the ring, draw 2.7 mW.

The peak detectors' 9,264 flops draw 20 mW but load new data on every cycle, so no enable exists
to gate them.
