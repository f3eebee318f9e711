irbis-cfr specification
=======================

irbis-cfr is the crest factor reduction block of the radio unit front end. It takes two lanes
of four interleaved antennas from the DUC on the west edge, cuts the peaks of every antenna in
two cancellation stages, and sends the result to the DPD on the east edge. The noise that each
cut creates is shaped into the carrier bands by a combined pulse, the sum of the carriers'
band-limited pulses weighted per carrier. A background loop measures the EVM of every carrier
and antenna from captured samples and steers the weights. The block is one flat level,
``irbis_cfr``, built for ASAP7 at 1474.56 MHz (a period of 678.168 ps, four cycles per antenna
sample at 368.64 Msps).

The derivative ``irbis_cfr_g4`` is the same block with four generators per lane and stage, built
as two levels. Section Derivative irbis_cfr_g4 gives what differs.

The ports, registers and the register ring are specified in the interface document (*irbis-cfr
interface*). This document gives the function exactly enough to build a bit-exact model from,
and the physical plan.

Terms
-----

A *cycle* is one period of ``clk``. "Cycle t" is the period that follows clock edge t, so a
register loaded at edge t holds its new value in cycle t. Every arithmetic right shift written
``>>>`` rounds toward minus infinity. ``sat16(v)`` limits v to the range -32768 to 32767.
A complex sample is ``{Q[15:0], I[15:0]}`` in two's complement, and complex products are
formed on the I and Q parts as written, with no rounding between a product and its sum.

A *unit index* L names one lane and stage: L = 2 (s - 1) + lane for stage s (1 or 2), so L0 is
lane 0 stage 1, L1 lane 1 stage 1, L2 lane 0 stage 2 and L3 lane 1 stage 2.

Data path
---------

Sample order
~~~~~~~~~~~~

Each lane carries one sample per cycle. Lane 0 holds antennas 0 to 3 in bits 31:0 of
``duc_data`` and lane 1 antennas 4 to 7 in bits 63:32. The input register samples
``duc_valid`` and ``duc_data`` at every edge. The antenna slot counter is 0 during the core
reset and until the input register first holds a valid sample; that cycle is n0. From n0 on,
the sample in the input register in cycle t belongs to antenna slot (t - n0) mod 4 of its lane,
whether valid or not. A cycle with ``duc_valid`` low enters as a zero sample and keeps its
slot. Because n0 follows the first valid sample, the DUC must hold ``duc_valid`` low from the
start of a core reset until at least 16 cycles after ``rst_n`` rises, and must then start with
antenna 0. That wait covers the reset synchronizer (which can resolve one cycle early or late on
silicon) and the reset tree, so every antenna keeps its threshold and its measurements.

The block is a fixed-rate pipeline and never stalls. Every sample leaves ``dpd_data`` exactly
582 cycles after it was in the input register (the latency, counted from input register to
output register), with its valid bit. ``dpd_data`` is zero in every cycle in which
``dpd_valid`` is low.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The sample in the input register in cycle t is in the stage 1 input register in cycle t + 2.
A stage's output register holds in cycle m + S the result for the sample in its input register
in cycle m, with S = 289. The stage 1 output register is the stage 2 input register. The
output register holds the stage 2 result two cycles after the stage 2 output register.

=======================================  ======
segment                                  cycles
=======================================  ======
input register to stage 1 input          2
stage 1 (D + 3, D = 286)                 289
stage 2                                  289
stage 2 output to output register        2
total                                    582
=======================================  ======

The limit is 600 cycles. D is the alignment delay. A 128-tap pulse is centered on its peak, so
its tap 0 must meet the sample 64 antenna samples (256 cycles) before the peak, and
D = 256 + Lp, where Lp = 30 is the latency from a stage's input register to the point where the
first tap's product is added. Lp consists of the magnitude (3 cycles), the look-ahead of four
samples of the same antenna and the compare (17, with the error formed alongside), allocation
(2), and the generator's SRAM read, complex multiply, transport and adder tree (8).

Stage function
~~~~~~~~~~~~~~

For a stage, let x(m) be the sample in its input register in cycle m, v(m) its valid bit, a(m)
its antenna and T the antenna's threshold (see Thresholds). The output register in cycle m + S
holds, for v(m) high::

    y(m + S) = sat16(x(m) - c(m))   on I and Q

and zero with valid low otherwise. The cancellation c(m) is the sum, over every pulse that is
running for antenna a(m) with tap index k = 64 + (m - p)/4 in 0 to 127, of the generator
product of that pulse at tap k, where p is the cycle in which the pulse's peak was in the input
register::

    prodI = (eI * PI[k] - eQ * PQ[k]) >>> 14
    prodQ = (eI * PQ[k] + eQ * PI[k]) >>> 14
    c     = sum of prod over the running pulses (no saturation)

Here e is the pulse's error and P the combined pulse of the bank that the pulse latched. The
products of all generators are added at full width before the subtraction. The capture port
sees ``sat16(c)`` (see Capture).

After a core reset the delay SRAM still holds old words, so each sample's valid bit travels
beside the SRAM in flip-flops that the reset clears. A sample whose valid bit is low counts as
zero for peak detection and capture, and a stage detects and captures nothing from the delay
output until new samples have passed through it.

Peak detection
~~~~~~~~~~~~~~

For each sample the magnitude squared is ``P = I*I + Q*Q`` (32 bits unsigned); a sample with
valid low has P = 0. Let P[n] be the magnitudes of one antenna's samples in order, and W the
look-ahead window (register PEAK_WINDOW, 1 to 4). Sample n is a peak when it is valid and::

    P[n] > T*T,   P[n] >= P[n - j] and P[n] > P[n + j] for j = 1 to W

Samples before the first one after a reset count as P = 0. With W = 1 this is a local maximum.
A larger W keeps only the largest maximum within W samples on each side, so the neighbouring
maxima of one peak of two carriers far apart in frequency are not each cut in full. The
threshold T and the window W of a sample are the register values in the cycle m in which the
sample is in the stage's input register.

Clipping error
~~~~~~~~~~~~~~

The error of a peak is ``e = x (1 - T/abs(x))``, formed with a reciprocal square root in fixed point.
Every step is exact as written:

1. Normalize: z is the number of leading zeros of P (32 bits), s = z with bit 0 cleared,
   k = s/2, and ``m = P << s`` (32 bits, so m >= 2^30).
2. Look up: i = m[31:26] (16 to 63) and ``y0 = isqrt(floor(2^35 / (2i + 1)))``, where isqrt is
   the integer square root rounded down. y0 is 16 bits (Q2.14).
3. Refine once: ``t = y0*y0``, ``th = t >> 12``, ``mh = m >> 14``, ``u = (mh * th) >> 18``,
   ``v = 3*2^16 - u``, ``y1 = (y0 * v) >> 17``. All are unsigned; v is never negative for a
   table value.
4. Scale: ``q = T * y1``, ``r = min(q >> (15 - k), 32768)``, ``g = 32768 - r`` (Q1.15).
5. Apply: ``eI = (I * g) >>> 15`` and ``eQ = (Q * g) >>> 15``.

y1 approximates 2^14 / sqrt(m / 2^32) to about 12 bits, and the magnitude left after the error
is taken off lies within 14 LSB of T.

Allocation
~~~~~~~~~~

Each stage has G generators (the parameter GENERATORS, 2 to 5). A generator has one slot per
antenna. A peak whose sample was in the input register in cycle p is allocated in cycle
q = p + 22 to the lowest generator whose slot for that antenna is free and which is not being
written (see Rebuild). A slot is free when the pulse that it last took was allocated 512 or
more cycles earlier. If no generator is free, or the unit has no valid pulse, the peak is
dropped. A drop for lack of a generator counts in DROP_COUNT, but a peak that finds no valid
pulse is dropped without a count, whether a generator is free or not. The pulse latches the
unit's bank select of cycle q. It reads tap k in cycle q + 1 + 4k, so the tap meets the sample
that was in the input register in cycle p + 4 (k - 64).

Thresholds
~~~~~~~~~~

There are sixteen thresholds, one for each stage, lane and antenna. A write from the ring and an
update from the DPD link both set a threshold register. A DPD update in the port register in
cycle t writes the register at edge t + 1, so it is in force from cycle t + 1 on. A ring write
in force from cycle w is performed by the register file at edge w.

A DPD update whose value is 0 writes nothing, and the threshold keeps its value. A threshold of
0 makes every local maximum a peak whose error is the whole sample, so the stage would cancel the
antenna's signal rather than its peaks, and a DPD whose link has failed can send that value.
Releases 1.0 to 1.2 wrote every DPD update, 0 included. A ring write of 0 is taken, so you can
still set a threshold to 0 over the ring.

When a ring write and a DPD update reach one threshold at the same edge, a DPD update of any
value other than 0 is kept. A DPD update of 0 writes nothing, so the ring write is kept.

Pulses
------

Carrier pulse library
~~~~~~~~~~~~~~~~~~~~~

The library SRAM (256x128) holds the 128 complex taps p_c[k] of the band-limited pulse of each
carrier c (0 to 7), four carriers a word. The word at address ``{h, k}`` (h = c div 4) holds
carrier c in bits ``32 (c mod 4) + 31`` down to ``32 (c mod 4)``. A pulse must have its peak at
tap 64 with a real center tap. The library is written only while a load is open (see
Rebuild), as a read-modify-write on the core side, because the macro has no write mask.

Combined pulse
~~~~~~~~~~~~~~

A build for unit L forms, with w_c the unit's weight of carrier c (16 bits unsigned, zero for
a disabled carrier)::

    aI[k] = (sum over c of w_c * pI_c[k]) >>> 16      (and aQ likewise)
    c0    = aI[64]
    refused when c0 < max(GAIN_FLOOR, 64)
    R     = floor(2^30 / c0)
    PI[k] = sat16((aI[k] * R) >>> 16)                  (and PQ likewise)

P therefore has a center tap near 16384, unit gain in Q2.14. A refused build, accepted in cycle
b (see Rebuild), clears the unit's valid pulse from cycle b + 48 and sets its REFUSED bit, which
stays set until a build of the unit succeeds. A peak allocated in cycle b + 47 still starts and
pulses already running finish, but no new pulse starts until a build succeeds. With every
carrier disabled, as after reset, a build is always refused.

Rebuild
~~~~~~~

Each generator's SRAM (256x32) holds two banks of 128 taps at address ``{bank, k}``. A build
writes the shadow bank (the one not selected) of all G generators of one unit, one generator at
a time, and then flips the unit's bank select, so that every pulse that starts from then on
uses the new pulse while running pulses finish on the old one.

The builder serves one unit at a time. Requests come from a commit (all four units) and from
the tracker (one unit), are kept as one pending bit per unit, and are served in round-robin
order starting after the unit served last (L0 first after reset). A request is accepted in a
cycle b in which the builder is idle and no library load is open. The exact schedule is:

1. In cycle b the builder takes a copy of the unit's eight weights, the carrier enables and
   GAIN_FLOOR.
2. The center tap decides by cycle b + 47. A refused build ends there, and the builder is idle
   from cycle b + 48.
3. For generator g = 0 to G - 1, from cycle s_0 = b + 48: from cycle s_g on, generator g takes
   no new peak. i_g is the first cycle from s_g on that follows the last read of every pulse
   of generator g (cycle q + 510 for a pulse allocated in cycle q). Tap k of the shadow bank is
   written in cycle i_g + 8 + 2k, and s_(g+1) = i_g + 263.
4. In cycle F = s_G the unit's bank select flips, its pulse becomes valid, generator G - 1
   takes peaks again, and the builder is idle.

A generator is written only while it reads nothing, so a continuous stream of peaks cannot
hold off a rebuild. Writing one generator takes at most 512 + 263 cycles, and a build at most
48 + G x 775 cycles (3,148 cycles at G = 4). During the writes the unit has one generator fewer
for new peaks. Because a generator is emptied before its shadow bank is written, a second
build right after a swap never overwrites a bank that a running pulse still reads.

Library loads and commits
~~~~~~~~~~~~~~~~~~~~~~~~~

Writing COMMAND.LOAD asks for a load. The load opens in the first cycle in which the builder is
idle, before any pending request is accepted, and while it is open the builder accepts no
request, so the pending requests wait until the commit. Writing COMMAND.COMMIT closes the load,
sets every unit's weights to WEIGHT_INIT, clears the tracker's sums, window counts and FROZEN
bits, and requests a build of all four units. A COMMIT also cancels a LOAD that has not opened
yet, and LOAD and COMMIT written together act as COMMIT. A start-up therefore needs no weight
change to build its first pulse, and a build never reads a half-loaded library.

Background loop
---------------

Capture
~~~~~~~

Each unit has a capture with two 256x64 SRAMs (ping and pong). The word of cycle tau is
``{x, sat16(c)}`` of the sample that is in the stage's output register in cycle tau (x being its
delayed input), or zero for an invalid sample. A strobe in the input register of
``sym_strobe`` in cycle t is seen by every capture in cycle t + 2. In each cycle, in this order:

1. For each strobe c seen, if carrier c is already pending the capture's SKIP_COUNT is
   incremented, and otherwise c becomes pending.
2. If no window is filling, some carrier is pending, the next bank to fill is free, and the
   sample in the output register is valid and of antenna 0, a window starts. Its tags are the
   pending carriers, which are cleared.
3. A filling window writes the word at the next address (0 to 255). After address 255 the bank
   is full and the next bank to fill is the other one.

A window thus holds 64 samples of each antenna, and one window serves every carrier that it is
tagged with. Strobes that arrive while a window fills, or while no bank is free, wait as
pending carriers for the next window. All eight strobes in one cycle give one window tagged
with all eight carriers.

Channelizer
~~~~~~~~~~~

One channelizer serves the four captures. When idle in cycle sigma, it looks at the units in
round-robin order starting after the unit served last (L0 first after reset), and serves the
first whose oldest bank is full. It makes one pass for each carrier that is tagged on the bank
and enabled in cycle sigma, in ascending order. Pass i starts in cycle
sigma + 1 + 272 i and its result reaches the tracker in cycle sigma + 272 (i + 1). The bank is
free, and the channelizer idle, from cycle sigma + 1 + 272 n for n passes.

A pass reads the bank's words j = 0 to 255, of antenna a = j mod 4 and sample n = j div 4, with
the carrier's NCO increment f (CARRIER_FREQ) and block length B (CARRIER_BLOCK, 0 meaning 64) as
they stand in the pass's first cycle::

    phase   = (f * n) mod 2^16,  theta = phase >> 8
    u       = x mixed down:  uI = (xI*cos(theta) + xQ*sin(theta)) >>> 15
                             uQ = (xQ*cos(theta) - xI*sin(theta)) >>> 15
    w       = c mixed down alike
    per antenna, over each block of B samples (n = bB to bB + B - 1, whole blocks only):
        U = sum of u,  Wsum = sum of w
        E_sig += (UI >>> 4)^2 + (UQ >>> 4)^2,   E_err += (WI >>> 4)^2 + (WQ >>> 4)^2
    result per antenna: min(E >> 12, 2^24 - 1) for E_sig and E_err

The sine table is ``S[i] = round(32767 sin(pi i / 128))`` for i = 0 to 64, with
``sin(theta) = S[r], S[64 - r], -S[r], -S[64 - r]`` for quadrant ``theta >> 6`` = 0 to 3 and
r = theta mod 64, and ``cos(theta) = sin((theta + 64) mod 256)``. Mixing and integrating over B
samples is a low-pass of bandwidth about 368.64/B MHz around the carrier. The first null is at
368.64/B MHz, so two carriers are separated when their spacing is at least 368.64/B MHz, and at
the largest block (64 samples) the narrowest spacing is 5.76 MHz.

Worst-case load: with all eight carriers enabled and strobed on every symbol, the four units
need 4 x 8 x 272 = 8,704 cycles, 66% of the shortest symbol (8.9 us, 13,124 cycles). Strobes
may cluster freely within a symbol, because pending carriers wait for the next window.

Tracker
~~~~~~~

The tracker keeps, for each unit L, carrier c and antenna a, the sum D[L][c][a] (49 bits
signed) of ``E_err * 2^16 - B2 * E_sig`` over the passes since its last decision, where B2 is
the stage's BUDGET_SQ of the carrier (the square of the stage's EVM budget in Q0.16) as it
stands in the cycle in which the pass's result reaches the tracker. D > 0 means that the
antenna's error power exceeds the budget over the summed windows, so a carrier is over budget
when any antenna's D is positive and under budget otherwise. A unit's window count rises when
one of its banks is freed, and in the cycle E in which a freed bank brings it to WINDOWS (0
meaning 1) or above, the unit decides and its sums and count are cleared. It decides with STEP,
FLOOR, the carrier's ceiling C_c (WEIGHT_CEIL) and CARRIER_ENABLE as they stand in cycle E, over
enabled carriers only::

    room = sum over under-budget c of min(STEP, max(C_c - w_c, 0))
    for each over-budget c, ascending:  d = min(STEP, max(w_c - FLOOR, 0), room);
                                        w_c -= d; room -= d; moved += d
    for each under-budget c, ascending: g = min(STEP, max(C_c - w_c, 0), moved);
                                        w_c += g; moved -= g

The sum of the weights is kept, no weight falls below the floor or rises above its ceiling
through a move, and no weight reaches zero while FLOOR is nonzero. When no enabled carrier is
under budget nothing moves and the unit's FROZEN bit is set (it stays set until a commit). The
new weights are in force, and a changed weight requests a rebuild of the unit, in cycle E + 24.
A decision that moves no weight leaves the weights in force unchanged.

Budgets of the two stages
~~~~~~~~~~~~~~~~~~~~~~~~~

The two stages' errors of one peak have the same shape, time and phase, so they add in
amplitude. Program each carrier's two stage budgets so that they themselves add up to the
carrier's budget (b1 + b2 = b), and write their squares as BUDGET_SQ. A rule on the squares
would let the output exceed the carrier's budget by up to 41%.

Registers and the ring
----------------------

All configuration lives in the register file in the ``clk`` domain. The byte-wide ring runs on
``ring_clk``, and accesses cross into ``clk`` through an eight-entry dual-clock FIFO with Gray
pointers, whose read data returns through a second one. The ring protocol, the register map and
the order of colliding requests are in the interface document.

Bits 7:4 of ID are the metal revision. Each bit is read from its own pair of tie cells beside the
register file, one high and one low, and both cells stay in every release. The RTL parameter
``METAL_REVISION`` names the value, 0 in releases 1.0 to 1.2 and 1 from release 1.3. A fix made
in metal alone raises it by moving the read logic's connection from the low cell to the high cell
of a bit, and the RTL follows with the new value, so that equivalence holds for the fixed layout.

Clocks, resets and modes
------------------------

===========  ==========  ==============================  =====================
clock        period      uncertainty (setup, hold)       relation
===========  ==========  ==============================  =====================
clk          678.168 ps  20 ps, 8 ps                     main
ring_clk     10 ns       300 ps, 8 ps                    asynchronous to clk
===========  ==========  ==============================  =====================

Every register uses a synchronous reset from its own domain's reset synchronizer (two flip-flops)
followed by a pipelined reset tree of two stages, because ASAP7's scan flip-flop has no
asynchronous reset. A reset therefore takes effect four edges after the first edge that samples
its pin low, and ends four edges after the first edge that samples it high. A clock gate's
enable includes its domain's reset, taken from the first stage of the tree, so that a closed
gate cannot block the synchronous reset.

A core reset (``rst_n``) clears the whole ``clk`` domain: the register file returns to its reset
values, no pulse is valid, the delay valid bits, captures, channelizer and tracker are cleared,
and ``dpd_valid`` is low. Threshold updates are ignored while it lasts. The ring keeps running:
a frame for the node during a core reset performs no access and returns the IN_RESET status.
A ring reset (``ring_rst_n``) clears the ring node, which forwards nothing while it lasts, and
the data path is not disturbed.

Either reset empties both FIFOs, and an access in flight is dropped. The reset state of each
side is sent to the other side first. A side whose peer is in reset reads nothing from the
FIFOs, and a side clears its own pointers only after the peer has acknowledged that it has
stopped, so a pointer can never be seen cleared before the reset that cleared it. The minimum
lengths below cover the synchronizers, the reset tree and that exchange.

=============  =========================================================
reset          minimum length
=============  =========================================================
rst_n          6 ``ring_clk`` cycles (60 ns), which also covers the 16 ``clk`` cycles of its own tree
ring_rst_n     8 ``ring_clk`` cycles (80 ns)
=============  =========================================================

In mode ``func`` both clocks run at their own periods. In mode ``shift`` both clock pins carry a
100 MHz scan clock and ``scan_en`` is high. There are 16 scan chains, 15 on ``clk`` and one on
``ring_clk``, so that no chain crosses a domain and no lockup latch is needed. No chain ends on
the first stage of a synchronizer, and each ``scan_out`` is gated by ``scan_en``, so it is low
outside shift as the RTL ties it, even where the last flop of a chain has no reset. Clock gates stop
the channelizer, tracker, pulse builder and the captures while they are idle, and each
generator while all its slots are free and no write is pending; their test enable is
``scan_en``. Synthesis adds clock gates with the same test enable for the enabled registers of
the register file, the ring CDC and node, the channelizer and each delay and allocator, 8 to 64
bits a gate. Each chain follows the clock tree leaf by leaf, so that neighbouring flops share a
clock buffer and most links need no hold buffer.

Memories
--------

==================  ================  =====  ==========================================
SRAM                macro             count  use
==================  ================  =====  ==========================================
generator pulse     fakeram7_256x32   4 G    active and shadow pulse of one generator
alignment delay     fakeram_256x64    4      one per unit, two samples a word
capture             fakeram_256x64    8      ping and pong per unit
pulse library       fakeram_256x128   1      eight carrier pulses
==================  ================  =====  ==========================================

Every macro is single ported with a read access of 218 ps (240 ps with the 10% derate that a
typical-only view takes), pins on its west edge on M4 and 50 ps of input hold. The read data is
registered next to the pins. The kit's model drives X on the read port after a cycle without
``ce_in``, so a wrapper takes ``rd_out`` only in the cycle after a read, and a read's data is in
the wrapper's register two cycles after the address. The kit's model also ORs every write into
the old word, so the project's own simulations use corrected models.

The delay SRAM holds two samples a word and is written on even and read on odd cycles, which
gives up to 512 cycles of delay from one single-ported macro.

Size
----

The first synthesis of the full RTL at GENERATORS = 4 gave 167,426 cells, and each added
generator grows the netlist by about 4,800 cells. GENERATORS = 2, the nearest to the estimate of
84,000 cells within the accepted range, gives 128,840 cells at the first synthesis (137,209 at
the frozen RTL) and 21 SRAMs: 8 generator, 4 delay, 8 capture and the library. The rest of the
excess over the estimate lies in the peak detectors (about 9,600 cells each at the frozen RTL),
the tracker (about 19,900 cells) and an inverter behind about half of the flip-flops, because
the kit's scan flip-flop has only an inverted output. With two generators per lane and stage,
up to two pulses can overlap per antenna in each stage, and the throughput is unchanged.

Floorplan
---------

The die is an exact 2:1 rectangle, long side east-west, of 346.680 by 173.340 um (60,094 um2).
The outline was fixed at the RTL freeze and is now a number in the floorplan settings, because
chip integration takes it from there. It was derived as follows.

Utilization is counted as the synthesized standard-cell area with scan flip-flops and taps,
without padding, plus the macro area, over the core area, and starts at 62%. The core keeps
margins of 2.160 um (20 sites and 8 rows) on every side and holds whole rows and sites. Over all
row counts, with the die width twice its height, the outline whose utilization comes nearest
62% was taken:

=====================  ============
quantity               frozen RTL
=====================  ============
standard cells         20,738.8 um2
scan flip-flop growth  2,386.5 um2
taps (7,960)           232.1 um2
SRAMs (21)             12,640.3 um2
core                   342.360 x 169.020 um, 626 rows, 57,865.7 um2
utilization            62.21%
=====================  ============

Lane 0 takes the north half and lane 1 the south half, stage 1 the west half and stage 2 the
east half. Each stage's SRAMs (two generators, the delay and two captures) stand in a row along
the die's outer long edge, in back-to-back pairs whose pin edges face a channel of logic, and
the library SRAM stands in the central column. The east 20 um hold no macro, so that the stage 2
combiners and the output registers sit at the east pins. ``duc_*`` pins are on the west edge,
``dpd_*`` on the east edge and all others on the south edge, with ``clk`` at the south center.
Each lane's 32 bits of DUC and DPD data lie beside its own half of the die. The order and
position of every signal pin are fixed in the committed pin order (constraints/irbis_cfr.pins),
which the floorplan places and the floorplan check holds the layout to. On the south edge the
scan inputs and ``scan_en`` come first from the west, then the ring inputs, ``ring_clk`` and the
ring outputs, the symbol strobes, ``clk`` and ``rst_n``, and last the scan outputs.

The power grid has M1 and M2 rails, M5 straps and an M8 and M9 mesh. The rails climb to the M5
straps first, because a stack straight from every rail would land on reserved M6 tracks, and the
M5 and M8 straps are centered between reserved tracks. The static IR drop must stay within 2%
of the supply on each rail, with each SRAM's power estimated at 2, 3 and 5 mW for the 256x32,
256x64 and 256x128 macros. In a hierarchy this 2% is shared between the levels, because their
drops add.

Abutted SRAMs
~~~~~~~~~~~~~

In each lane and stage the delay SRAM stands back to back with generator 0, and generator 1 with
the ping capture, while the pong capture stands alone. The eight pairs share a vertical edge over
the full macro height of 42 um with no gap, at x = 44.044 and 85.904 um in stage 1 and at 243.000
and 284.796 um in stage 2. In the kit's macro views only obstructions meet at that edge:

========  ==============================================  ==========================================
layer     shapes of each macro at the shared edge         across the edge
========  ==============================================  ==========================================
M1 to M3  obstruction over the whole macro                the obstructions touch, with no gap and no
                                                          overlap
M4        obstruction over the whole macro, and VDD and   the obstructions touch. Each supply pin
          VSS pins 0.096 um wide that end 0.048 um short  lies 0.048 um from the other macro's
          of the edge                                     obstruction and 0.096 um from a pin of
                                                          the same net at the same height
M5 to M9  none                                            nothing
========  ==============================================  ==========================================

No signal pin comes near the shared edge, because the signal pins lie on the macro's pin edge,
8.336 um (256x32) or 16.696 um (256x64) away, and no supply pin faces a pin of the other net.
The views give no abutment rule, and their obstructions stand for layout that they do not show,
so the floorplan holds only if the macro maker's rules allow the abutment. The router warns on
every routed stage that the pins or obstructions of these pairs meet, and the DRC treats the
SRAMs as black boxes and runs on a sample of windows, so no check of the block covers the shared
edges.

A metal-only release cannot move the SRAMs. If the maker's rules ask for a gap, the next release
that changes every layer will open one between the macros of each pair. The kit asks for
0.018 um of spacing on M1 to M3. On M4 it asks for 0.072 um next to a shape wider than 0.025 um,
which both the supply pins and the obstructions are, because the kit spaces obstructions by their
real width. Rounded up to whole sites, the gap is 0.108 um, two sites, which is also the grid on
which the floorplan places the macros. If the maker asks for a halo instead, the flow's own
macro halo (2.16 um) is a typical size.

Each stage's row of SRAMs spans 142.260 um between the core edge or the east keep-out and the
central column. Its five SRAMs take 66.880 um, and its three pin channels share the rest. The two
gaps of a row come out of those channels, so the outline, the pins, the core and the utilization
as counted above stay as they are, and the die need not grow. The rows cut around the macros
lose the gap over 44.28 um of height at each pair:

==========  ============  ==============  =================
gap         pin channels  row area lost   placement density
==========  ============  ==============  =================
none        25.13 um                      57.56%
0.108 um    25.06 um      38 um2          57.61%
2.16 um     23.69 um      765 um2         58.63%
==========  ============  ==============  =================

The placement density is that of release 1.2's layout, 24,086.8 um2 of placed cells with taps and
spares over 41,845.2 um2 of rows. The timing of the generators' paths in narrower channels has
not been analysed.

Timing budgets
--------------

At 678.168 ps, a register-to-register path has 658 ps after the setup uncertainty and about
620 ps after the flip-flop's setup time. An SRAM read spends 240 ps of it with the derate,
so its data is registered next to the pins. The DPD outputs have 237 ps after their 441 ps
output budget, which leaves room for the clock-to-output and the wire to the east pins only.
The DUC inputs have 408 ps after their 270 ps budget.

RTL freeze
----------

The RTL of commit 8b2b4b3 is frozen. A later change to rtl/ needs a reason from a report, a
review or a failing test, and CI runs coverage from then on. Release 1.2 changed only the ID
read, whose bits 7:4 now come from the metal revision's tie cells (commit d5a73c1), so that a
later fix can be made in metal alone. Release 1.3 changed only the threshold write, which ignores
a DPD update of 0, and raised the metal revision to 1 (commit c0503f0). It makes that change in
metal on the routed database of release 1.2, with spare cells for the zero detect on the
threshold input registers' outputs and for the gating of the write. Release 1.4 changed only the
tracker's decision engines, which copy their settings in cycle E (commit b69b1fa), because the
tracker's unit testbench failed on a setting written during a decision, and it is laid out again
from the RTL.

Derivative irbis_cfr_g4
-----------------------

``irbis_cfr_g4`` is the block at GENERATORS = 4, for radio units whose peaks cluster more
densely. Up to four pulses can overlap per antenna in each stage, and the block has all 29 SRAMs
of section Memories: sixteen 256x32 generator SRAMs, four delay and eight capture SRAMs of
256x64, and the 256x128 library. Its function, ports, registers, clocks, resets and modes are
those of ``irbis_cfr`` with G = 4, except where this section says otherwise. ``irbis_cfr`` and
its releases stay at GENERATORS = 2.

Four generators
~~~~~~~~~~~~~~~

Allocation chooses among four generators, so a peak that finds a valid pulse is dropped, and
counted in DROP_COUNT, only when every generator has a pulse running in its slot for that
antenna or is being written. The output therefore differs from that of ``irbis_cfr`` wherever
more than two pulses of one antenna overlap. A build writes four generators and takes at most
48 + 4 x 775 = 3,148 cycles, against 1,598 with two, and while a generator is written the unit
has three generators for new peaks. The combiner adds the four products in two pairs and then
adds the pairs, with as many register stages as for every other count from 2 to 5.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The latency is 582 cycles, as for ``irbis_cfr``, with the segments of section Pipeline and
latency. No delay depends on the number of generators, because the generators run in parallel
and the combiner's register stages are the same for every count, so Lp = 30 and D = 286 hold.
The block never stalls, and both lanes return one sample per cycle, which is 2,000 samples per
1,000 cycles.

ID
~~

ID reads 0x43465204 in ``irbis_cfr_g4``. Bits 31:8 are those of ``irbis_cfr``, bits 7:4 hold
the metal revision, which is 0, and bits 3:0 are 4. ``irbis_cfr`` keeps 0x43465211, so software
tells the two apart by bits 3:0.

Levels
~~~~~~

One sign-off level fits about 110,000 synthesized cells on the build machine. At four
generators the first synthesis gave 167,426 cells (run synth1), and the RTL frozen for
``irbis_cfr`` gives 172,828 (record *Synthesis sizes by unit*). The derivative is therefore a
hierarchy of two levels. The stage is hardened once as the block ``cfr_stage`` and placed four
times. The block holds one lane and stage (peak detector, allocator, four generators, delay,
combiner and capture) with its seven SRAMs, and the top level ``irbis_cfr_g4`` holds the shared
units, the library SRAM and the four copies:

============  =========================  =========================  ==========
level         design file                sign-off configuration     top module
============  =========================  =========================  ==========
cfr_stage     designs/cfr_stage.json     signoff/cfr_stage.toml     cfr_stage
irbis_cfr_g4  designs/irbis_cfr_g4.json  signoff/irbis_cfr_g4.toml  irbis_cfr
============  =========================  =========================  ==========

At the frozen RTL a stage at four generators counts 29,748 to 29,871 cells and the shared units
53,602 (record *Synthesis sizes by unit*). The estimates of the levels are 30,000 and 54,000
cells, and their locked limits allow twice that, 60,000 and 108,000 cells. The first synthesis
of the levels gave 27,814 cells for the block and 48,886 for the top's own (record *First pass
of irbis_cfr_g4*).

The top is synthesized with the copies as black boxes, timed by a model that is written from the
block's synthesized ports and functional constraints: an input must arrive by its budget after
the clock edge, an output leaves at the period less its budget, and a release passes to
``capture_full`` and ``capture_tags`` in what both budgets leave. The top's netlist then follows
the block's RTL and constraints only, not its layout. With the block's views from before and
after its spare grid changed (the change that moved the top's synthesis at frozen5), the top's
synthesized netlist came out the same (sha256 641c5eb8c2ac2a36). A path from one copy to the next
is wire alone in the top, and the model reads it as missing by both budgets together; the layout
times it on the block's routed views.

The copies are named ``u_lane0_stage1``, ``u_lane1_stage1``, ``u_lane0_stage2`` and
``u_lane1_stage2`` and override no parameter, because all four are one hardened layout. The top
module keeps the name and the ports of ``irbis_cfr``, because the testbench instantiates that
module. The level, its build folders and its views are named ``irbis_cfr_g4``.

Level settings
~~~~~~~~~~~~~~

One RTL source serves every level. GENERATORS, the ID and the metal revision are set in the
package ``cfr_level_pkg``, from which ``cfr_pkg`` takes them. Two files define that package, and
each level's design file lists exactly one of them. No level has a copy of ``cfr_pkg``.

==============================  ==========  ==========  ==============  =========================
settings file                   GENERATORS  ID reads    metal revision  chosen by
==============================  ==========  ==========  ==============  =========================
rtl/cfr_level_irbis_cfr.sv      2           0x43465211  1               design.json (irbis_cfr)
rtl/cfr_level_irbis_cfr_g4.sv   4           0x43465204  0               designs/cfr_stage.json,
                                                                        designs/irbis_cfr_g4.json
==============================  ==========  ==========  ==============  =========================

The block is therefore always built at four generators. In ``irbis_cfr`` and in the derivative,
bits 7:4 of ID come from the tie cells of section Registers and the ring, connected as the
settings file's metal revision says.

The model, its vector generator and the vector check take GENERATORS, the ID and the vector
folder from the design file that you give them (``--design``). The folder is that of the bench
runs that the design file lists, ``tests/cases`` for ``irbis_cfr`` and ``tests/cases/g4`` for
both levels of the derivative. The derivative's runs are the eleven of ``irbis_cfr`` and
``overlap``, which puts four pulses at once on one antenna and fails on three generators.

Ports of the block
~~~~~~~~~~~~~~~~~~

The block's ports are those of the stage, with the four thresholds of its unit packed into one
port and three scan chains of its own. Widths are given at four generators. Every budget counts
from the mean clock arrival at the block's registers, as at the top, and the constraints of the
block (constraints/cfr_stage.func.sdc and constraints/cfr_stage.shift.sdc) hold them.

=================================================  ====  ===========  =====  ==========  ======
ports                                              dir   widths       edge   func        shift
=================================================  ====  ===========  =====  ==========  ======
``clk``                                            in    1            south  678.168 ps  10 ns
``in_valid``, ``in_data``, ``in_antenna``          in    1, 32, 2     west   203.5 ps    3 ns
``out_valid``, ``out_data``, ``out_antenna``       out   1, 32, 2     east   203.5 ps    3 ns
``rst``, ``rst_gate``, ``threshold``,              in    1, 1, 64, 3  south  203.5 ps    3 ns
``peak_window``
``bank_select``, ``pulse_valid``, ``tap_write``,   in    1, 1, 4, 7,  south  203.5 ps    3 ns
``tap_index``, ``tap_value``                             32
``strobe``                                         in    8            south  203.5 ps    3 ns
``capture_address``                                in    8            east   203.5 ps    3 ns
``peak_dropped``, ``strobe_skipped``               out   1, 4         south  203.5 ps    3 ns
``capture_data``                                   out   64           east   203.5 ps    3 ns
``gen_drain``                                      in    4            south  237.4 ps    3.5 ns
``capture_read``, ``capture_release``              in    1, 1         east   237.4 ps    3.5 ns
``gen_idle``                                       out   4            south  237.4 ps    3.5 ns
``capture_full``, ``capture_tags``                 out   1, 8         east   237.4 ps    3.5 ns
``scan_in``, ``scan_out``                          in,   3, 3         south  339.1 ps    5 ns
                                                   out
``scan_en``                                        in    1            south  held at 0   3 ns
=================================================  ====  ===========  =====  ==========  ======

The budgets follow from the top's floorplan. A port whose far end is a register, in the top or
in the next copy, gets 30% of the period (203.5 ps), which covers that register's clock to QN at
SS with the inverter behind it (about 70 ps), a buffered wire of up to 150 um (about 85 ps at
32 ohm and 0.17 fF per um) and about 50 ps of margin. The samples cross the column from a stage 1
copy to the stage 2 copy in 57.3 um, and the west and east strips are shorter still. The ports
that a shared unit serves for all four copies reach further, because that unit stands on one side
of two of them: at the frozen layout 184 of the copies' pins reach a cell of the top more than
150 um away, the capture read port up to 233 um, the pulse taps up to 230 um and the scan chains,
which are stitched by location, up to 378 um (``make block-wires LEVEL=irbis_cfr_g4``, run
frozen22). These ports keep their budgets all the same, and the top's sign-off times them with the
block's routed views. The drain and capture
handshakes are made or taken by logic in the top after or before its register, and get 35%
(237.4 ps). A release reaches ``capture_full`` and ``capture_tags`` through the capture's bank
select inside the block, so that path keeps what the two budgets and the derate on the reference
register's clock leave, about 150 ps. The scan ports get half the period. In mode ``shift`` the
same shares apply to the 10 ns shift period, and ``scan_en`` has 3 ns as at the top's pins. The
hold budget of every port is 0. These budgets are the project's and are not locked.

Clocks of the levels
~~~~~~~~~~~~~~~~~~~~

The block has one clock, ``clk``, with the period and uncertainties of the top, in modes
``func`` and ``shift``. Its clock tree is built in the block, from its ``clk`` pin to its
registers, clock gates and SRAMs. The top builds its tree from its ``clk`` pin to its own sinks
and to the ``clk`` pin of every copy, and balances each block pin with the block's insertion
delay, which the block's timing view gives by its latest registers. The net that drives a copy's
``clk`` pin is a trunk of the top's tree, since the block's own tree starts at that pin, so it
keeps to M5 to M7 with via stacks to its pins like every other trunk. The stage 2 copies are then
clocked one buffer later than that balance. The paths from stage 1 to stage 2 run from a late
register at the east edge of a stage 1 copy to an early one behind hold buffers at the west edge
of a stage 2 copy, and the later clock gives them the setup that they lack at SS, while the paths
from stage 2 to the top have time to spare. The four sum rings of the top's tracker are clocked
one buffer later than the balance as well, since the tree builder leaves their gated subtrees
earliest of the tracker's groups. After these changes the repairs may move the clocks of single
registers within the top's skew target.

On the global routes the top's clock trees are evened out again, within 40 ps of skew as the layout
tool counts it, before the repairs there: the tree is balanced on wires estimated from the
placement, which the global routes do not bear out across the die, and the repairs after the tree
may have moved whole gated groups. Every copy is then clocked one buffer later than the evened-out
trees: the balance by the latest block registers leaves the copies' registers early, some 11 ps
before the top's on average, and one buffer takes them to within about 6 ps after. The routed ECO
gives the 16 held amounts of a tracker decision engine, where the decision datapath ends, a clock
buffer of their own, fed from the net that feeds their leaf's buffer, when the paths into them have
at least 30 ps less setup slack than the paths out of them. ``ring_clk`` stays in the top.

The skew limit on ``clk`` (60 ps) and the spread of the port registers about their mean arrival
(30 ps) apply over all registers of the die. The project's flat timing across the levels
(``make flat-timing LEVEL=irbis_cfr_g4``) measures both at SS and FF, with each copy's routed
netlist and parasitics under the top's, and the top's clock report (``make clock-report
LEVEL=irbis_cfr_g4``) measures them at SS, TT and FF with each copy's registers at its clock
pin's arrival plus the block's insertion delay.

Scan chains of the levels
~~~~~~~~~~~~~~~~~~~~~~~~~

The top keeps 16 chains at its ports, 15 on ``clk`` and one on ``ring_clk``, and no chain leaves
its clock domain. The block has three chains between ``scan_in[2:0]`` and ``scan_out[2:0]``, all
on ``clk``. Twelve of the top's ``clk`` chains pass through the copies, three through each.
Chains 0 to 5 pass the stage 1 copies and chains 9 to 14 the stage 2 copies, and each of them
enters its block chain halfway, so that flops of the top stand on both sides of the block's scan
pins at the centre channel. Chains 6 to 8 and the ``ring_clk`` chain 15 hold only flops of the
top. The top gates each copy's ``scan_in`` with ``scan_en``, as it gates every ``scan_out``, so
that the copies see 0 on their scan inputs outside shift, as the RTL ties them. The gates at the
``scan_out`` ports take ``scan_en`` through a buffer of their own beside its pin, apart from the
tree that feeds the scan enables of the flops, so that mode ``shift`` keeps the path from
``scan_en`` to ``scan_out`` within the 2 ns that its budgets leave. The top's flops
are shared out so that the whole chains on ``clk`` come out about equal, the flops of the block
chains counted.

Static drop of the levels
~~~~~~~~~~~~~~~~~~~~~~~~~

The drops of the two levels add, so the limit of 2% per rail is shared. The block's grid must
keep its drop within 1% per rail, measured with ideal sources at the block's supply pins, and
the top's grid keeps the other 1%. The SRAM power is estimated as in section Floorplan. Each copy
draws the power of the block's own sign-off run at its supply pins in the top's analysis, and the
combined drop of a rail is the top's drop at a copy's supply pins plus the block's own, which must
stay within 2%.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block ``cfr_stage`` is 144.720 by 79.920 um, drawn as the north copies are placed, with a core
10 sites and 4 rows inside its edges. Its seven SRAMs stand in a row along its north edge, from
the west generator 0, generator 1, the delay, generator 2, generator 3 and the ping and pong
captures, each with its pin edge facing west into a channel of its own (7.37 um wide). The delay
SRAM stands between the two pairs of generator SRAMs, in the middle of the four whose products
the combiner adds to the delayed sample. The combiner's own cells stand east of that middle, with
their centre 59.3 um east of the centre of the four generator SRAMs (x = 107.6 against 48.3 um in
the block, layout of g4pass2), because the placer draws them toward the capture SRAMs and the east
pins, which take every sum. The products reach it over registered wires, and the block's sign-off
times them. No two SRAMs abut. The samples enter on the west edge and
leave on the east edge at the same height, on M6 tracks between the reserved tracks and the
supply straps. A copy mirrored about the x axis can then meet the top's M6 tracks with its pins
and with its reserved tracks at once, which M4 pins cannot, because they would need an origin on
another 16 nm grid. The capture read port (83 pins) stands on the east edge too, on the same M6
tracks below the samples, so that in the stage 1 copies it opens straight into the central
column. The other 143 signal pins stand on the south edge on M5: the thresholds and window under
the peak detector, the scan ports, resets and ``clk`` near the middle, the strobes under the
capture SRAMs, and the pulse taps and the allocator at the east end. The pulse builder in the top
serves all four copies, and with these pins at the west end the stage 1 copies drew it out of the
central column into the channel. The block's supply pins are its M7 straps, which keep clear of
the reserved tracks.

The top ``irbis_cfr_g4`` keeps the quadrants of ``irbis_cfr``. Lane 0 takes the north half and lane
1 the south half, stage 1 the west half and stage 2 the east half, and each quadrant holds one copy
of the block. The copies of lane 0 are placed as drawn (R0) and those of lane 1 are mirrored about
the x axis (MX), so that the SRAM rows of all four copies stand along the die's outer long edges and
the south edges of all four face a centre channel between the lanes. The channel carries the top's
wires to the 143 south pins of each copy. Its west mouth (30 um) and the column at the channel's
height are kept free of logic, because the wires of both halves of the channel and the clock trunks
that leave the column for it on M6 meet there. Between the stage 1 and stage 2 copies a central
column holds the shared units and the library SRAM, which stands in the middle of the column against
the north edge. A strip at the west edge holds the input registers, and the east 20 um hold no block
or SRAM, so that the output registers sit at the east pins. The DPD threshold input registers stand
45 um in from the east edge, where the channel ends, because the wire from their pins keeps their
hold at FF at less cost in setup than a hold buffer would. A stage 1 copy passes its samples to the
stage 2 copy of its lane by straight wires across the column.

The sizes below are those of the floorplan settings, and the channel and column are what they
leave at the frozen outline of section Outline of the derivative:

=======================  ==================  ================================================
item                     size                reason
=======================  ==================  ================================================
centre channel           at least 19.9 um    the south pins of two copies face it
                         (25.056 um)
west strip               10.128 um           input registers at the DUC pins
east strip               20 um               output registers at the DPD pins
central column           57.264 um wide      the rest of the core width
block origins in x       on a 0.768 um grid  whole M5 tracks and reserved M7 periods, so that
                                             the blocks' pins and straps meet the top's tracks
block origins in y       on the period of    the blocks' side pins on M6 miss the top's
                         the reserved M6     reserved tracks, in the drawn and in the
                         tracks              mirrored copies
=======================  ==================  ================================================

The top's pins keep the names, edges and order of ``irbis_cfr``, spread over the longer edges
(constraints/irbis_cfr_g4.pins), with ``clk`` near the south centre. The west and east pins stand at
the positions of ``irbis_cfr`` scaled to the die. The south pins keep their pitches, but the gaps
between their groups are cut to three quarters, so that all of them stand under the central column.
The top's M8 straps are taken down to the blocks' M7 straps. Spare cell groups are placed in both
levels, no more than 40 um apart. The block has 15 groups in five columns and three rows at a pitch
of 30 um, and a halo of 1.62 um round its SRAMs, so that the groups of the top row fit the channels
between them. The top has them on a 32 um grid over its own area and the east strip, because the
grid points that fall on a block are dropped and the groups moved out of the blocks' halos leave
gaps. The register file at the top carries the metal revision field.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

Utilization is counted as for ``irbis_cfr``, over the whole die. It is the synthesized standard
cells of every level with the growth of their flip-flops into scan flip-flops and the taps,
without padding, plus all 29 SRAMs, over the core. The block counts four times, with the figures
of its own floorplan. The floorplan report of the top gives these figures at the frozen outline:

=====================  ===========  ===========  ===========
quantity               top          block x 4    die
=====================  ===========  ===========  ===========
standard cells         7,991.2      16,286.0     24,277.2
scan flip-flop growth  1,011.3      1,763.6      2,774.9
taps                   155.6        371.6        527.2
SRAMs (1 and 28)       1,404.5      14,044.8     15,449.3
total                                            43,028.5
=====================  ===========  ===========  ===========

Areas are in um2. At 62% this asks for a core of 69,400.8 um2. The die is twice as wide as high,
its height is a whole number of rows (0.27 um) and its width a whole number of sites (0.054 um),
and the core keeps the margins of ``irbis_cfr``, 2.160 um on every side. The outline is the
smallest such die at no more than 62%:

=====================  ==========================  ==========================
quantity               frozen outline              one row lower
=====================  ==========================  ==========================
die                    379.080 x 189.540 um        378.540 x 189.270 um
core                   374.760 x 185.220 um,       374.220 x 184.950 um,
                       686 rows, 69,413.0 um2      685 rows, 69,212.0 um2
utilization            61.99%                      62.17%
=====================  ==========================  ==========================

The taps of both levels change with their floorplans, so the report is read again whenever
either changes. The top's synthesized area moved with the block's timing views over the trials
(7,925 to 7,991 um2); with the model of the block's port budgets it is 7,979.0 um2 and moves only
with the block's RTL or constraints. The frozen outline holds 62% up to a total of 43,036 um2. Two copies above each
other with the centre channel between them fit this core only because the block is kept low (79.920
um) and narrow (144.720 um, 73.2% inside the block). With the block at 153.360 by 82.080 um the
top's column was 39.4 um wide, the top's logic spilled into the channel and the west strip, and the
global route overflowed by 8,687 tracks. The narrower block alone still left 1,128 nets to pass the
channel's west mouth, across which the router counted 957 tracks. The capture read port on the
block's east edge takes 166 of them off the mouth. The utilization one row lower is counted with the
same total.

The layout stands on the frozen outline. The column of 57.3 um holds the library SRAM and the
pulse builder at its north end and the ring node with its crossing beside them, and the tracker
fills its south half, the west half of the channel and the west strip. The channelizer stands in
the east strip beside the stage 2 copies' capture read ports, so that its handshakes with the
stage 1 copies cross the die. Guiding it into the channel midway between the four read ports, and
the ring to its pins at the south end, each made the layout worse: a region holds only the
registers that carry the unit's name and keeps every other cell out, so the channelizer's logic
spread around its region and global route overflowed, and with the ring guided global route missed
by 20 ps instead of 10 ps. The gates before the copies' scan inputs stand at the middle flop of
their chain for the same reason, since at the copies' pins they moved global route to -27.5 ps
(record *Closure of irbis_cfr_g4*).
