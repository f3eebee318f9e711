irbis-cfr interface
===================

This document specifies what is seen at the ports and registers of ``irbis_cfr``. The function
behind them is in the specification (*irbis-cfr specification*). The derivative ``irbis_cfr_g4``
has the same ports, registers and ring, and section Derivative irbis_cfr_g4 gives what you see
differently.

Ports
-----

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF. Budgets are
counted from the mean clock arrival at the registers.

=================  ====  =====  ==========  ======  ==========================================
port               dir   width  clock       edge    budget
=================  ====  =====  ==========  ======  ==========================================
clk                in    1                  south   678.168 ps
rst_n              in    1      async       south   synchronized, minimum length below
duc_valid          in    1      clk         west    input 270 ps
duc_data           in    64     clk         west    input 270 ps
dpd_valid          out   1      clk         east    output 441 ps (65% of the period)
dpd_data           out   64     clk         east    output 441 ps
dpd_thr_valid      in    1      clk         east    input 441 ps
dpd_thr_sel        in    4      clk         east    input 441 ps
dpd_thr_value      in    16     clk         east    input 441 ps
sym_strobe         in    8      clk         south   input 340 ps
ring_clk           in    1                  south   10 ns
ring_rst_n         in    1      async       south   synchronized, minimum length below
ring_in_valid      in    1      ring_clk    south   input 4.5 ns
ring_in_data       in    8      ring_clk    south   input 4.5 ns
ring_out_valid     out   1      ring_clk    south   output 4.5 ns
ring_out_data      out   8      ring_clk    south   output 4.5 ns
scan_en            in    1      shift       south   held at 0 in func
scan_in            in    16     shift       south
scan_out           out   16     shift       south   low unless ``scan_en`` is high
=================  ====  =====  ==========  ======  ==========================================

Sample ports
~~~~~~~~~~~~

``duc_data`` and ``dpd_data`` carry lane 0 in bits 31:0 and lane 1 in bits 63:32, each as
``{Q[15:0], I[15:0]}``. A cycle with ``duc_valid`` low enters as a zero sample. The output in
cycle t + 582 belongs to the input of cycle t, and ``dpd_data`` is zero when ``dpd_valid`` is
low. After a core reset the DUC must keep ``duc_valid`` low until at least 16 cycles after
``rst_n`` rises, and start with antenna 0 (the specification, section Sample order).

Threshold updates
~~~~~~~~~~~~~~~~~

A cycle with ``dpd_thr_valid`` high writes ``dpd_thr_value`` (unsigned magnitude) into the
threshold that ``dpd_thr_sel = {stage - 1, lane, antenna[1:0]}`` selects, the same index as the
register THRESHOLD. Updates during a core reset are ignored.

An update whose ``dpd_thr_value`` is 0 writes nothing, and the threshold keeps its value, because
a threshold of 0 would make the stage cancel the antenna's signal rather than its peaks (the
specification, section Thresholds). A write of 0 to THRESHOLD over the ring is taken. Releases
1.0 to 1.2 wrote every update, 0 included.

Symbol strobes
~~~~~~~~~~~~~~

``sym_strobe[c]`` high for one cycle marks a symbol start of carrier c. A strobe held high for
several cycles counts once per cycle.

Resets
~~~~~~

=============  ======================================  =================================
reset          minimum length                          while asserted
=============  ======================================  =================================
rst_n          60 ns (6 ``ring_clk`` cycles)           ``dpd_valid`` low, no access, frames
                                                       for the node return IN_RESET
ring_rst_n     80 ns (8 ``ring_clk`` cycles)           ``ring_out_valid`` low, data path runs
=============  ======================================  =================================

Every register returns to its reset value after a core reset. A frame whose first byte arrives
after ``rst_n`` rises is performed normally, and so is a frame that starts in the first
``ring_clk`` cycle after ``ring_rst_n`` rises.

Register ring
-------------

The ring is byte wide. A frame is a run of consecutive cycles with ``ring_in_valid`` high. A
byte on ``ring_in`` at ``ring_clk`` edge r leaves on ``ring_out`` so that the next node samples
it at edge r + 3, whether the frame is for this node or not, and ``ring_out_valid`` follows
``ring_in_valid`` with the same delay. The node never stalls the ring or adds a byte, and it drops
only bytes that arrive during a ring reset or belong to a frame that a ring reset cuts (section
Where requests meet).

Frame format
~~~~~~~~~~~~

=====  ===========================================================================
byte   content
=====  ===========================================================================
0      hop count. The node takes the frame when it is 0, and forwards every frame
       with this byte decremented (0 becomes 255)
1      bits 7:4 command (1 read, 2 write, 3 burst write), bits 3:0 address[11:8]
2      address[7:0]
3      words minus one (burst write; 0 for read and write)
4 ...  write: 4 bytes per word, most significant first. Read: 4 gap bytes, then 4
       data bytes that the node fills, most significant first
S      status, filled by the node
=====  ===========================================================================

A read frame is 13 bytes long and a write frame 5 + 4 N bytes for N words (N = 1 for a single
write, 1 to 256 for a burst). A burst writes words N to consecutive addresses from the frame's
address. The gap gives the read 4 ``ring_clk`` cycles (40 ns) for its round trip through both
FIFOs, which takes under 30 ns.

The status byte S is byte 12 of a read and byte 4 + 4 N of a write, and the bytes after it pass
unchanged and write nothing. A frame with an unknown command, or one that ends early
(``ring_in_valid`` falls before byte S), has its status in its last byte. A frame of one byte
carries no status.

The node fills the status byte of every frame that it takes:

====  ==========  ======================================================================
bit   name        meaning
====  ==========  ======================================================================
0     DONE        the access was passed to the core (for a read, its data is in the frame)
1     IN_RESET    the core was in reset when the header arrived, or a core reset dropped
                  the access. The access has no effect, and the data bytes of a read are
                  forwarded unchanged
2     LATE        a read's data did not return in time, and the data bytes are 0xFF.
                  DONE is clear (status 0x04)
3     BAD         unknown command or a frame shorter than its command needs. Nothing was
                  accessed, except that a burst write that ends early performs each
                  whole word that at least one more byte follows. BAD takes precedence
                  over IN_RESET
====  ==========  ======================================================================

A frame that the node does not take passes with only byte 0 changed.

Register map
------------

Word addresses of 32 bits. Fields not listed read 0, and writes to read-only registers or
unlisted addresses are ignored. L is the unit index of the specification (L0 lane 0 stage 1,
L1 lane 1 stage 1, L2 lane 0 stage 2, L3 lane 1 stage 2).

=============  =================  ======  ============  ========================================
address        name               access  reset         fields
=============  =================  ======  ============  ========================================
0x000          ID                 RO      0x43465211    bits 31:8 block identifier, bits 7:4
                                                        metal revision, bits 3:0 version
0x001          COMMAND            WO      0             bit 0 LOAD (open a load), bit 1 COMMIT,
                                                        reads 0
0x002          STATUS             RO      0             bit 0 load open, bit 1 builder busy,
                                                        bits 7:4 pulse valid (L3 to L0), bits
                                                        11:8 FROZEN, bits 15:12 REFUSED, bits
                                                        19:16 build pending
0x003          PEAK_WINDOW        RW      1             bits 2:0, W (0 and 1 mean 1, above 4
                                                        means 4)
0x004          GAIN_FLOOR         RW      0x1000        bits 15:0
0x005          WEIGHT_FLOOR       RW      0x0400        bits 15:0
0x006          WEIGHT_STEP        RW      0x0100        bits 15:0
0x007          WINDOWS            RW      16            bits 6:0 (0 means 1)
0x008          CARRIER_ENABLE     RW      0             bits 7:0, one per carrier
0x010 + i      THRESHOLD[i]       RW      0xFFFF        bits 15:0, i = {stage - 1, lane, antenna}
0x020 + c      CARRIER_FREQ[c]    RW      0             bits 15:0, NCO increment per antenna
                                                        sample (2^16 is 368.64 MHz)
0x028 + c      CARRIER_BLOCK[c]   RW      0             bits 5:0, block length (0 means 64)
0x030 + c      WEIGHT_INIT[c]     RW      0x2000        bits 15:0
0x038 + c      WEIGHT_CEIL[c]     RW      0xFFFF        bits 15:0
0x040 + c      BUDGET_SQ1[c]      RW      0xFFFF        bits 15:0, stage 1, Q0.16
0x048 + c      BUDGET_SQ2[c]      RW      0xFFFF        bits 15:0, stage 2, Q0.16
0x050 + L      DROP_COUNT[L]      RC      0             bits 15:0, saturating; a write clears
0x054 + L      SKIP_COUNT[L]      RC      0             bits 15:0, saturating; a write clears
0x060+8L+c     WEIGHT[L][c]       RO      0             bits 15:0, weight in force
0x080          LAST_PASS          RO      0             bits 1:0 L, bits 4:2 carrier, bits
                                                        31:16 pass count (wraps)
0x081 + a      LAST_SIG[a]        RO      0             bits 23:0, E_sig of antenna a
0x085 + a      LAST_ERR[a]        RO      0             bits 23:0, E_err of antenna a
0x400+128c+k   LIBRARY[c][k]      RW      unknown       ``{Q, I}`` tap k of carrier c; written
                                                        only while a load is open
=============  =================  ======  ============  ========================================

WEIGHT reads 0 until the first commit. DROP_COUNT counts a peak dropped in its allocation cycle q
(the specification, section Allocation) from cycle q + 3. SKIP_COUNT counts a skip from three
cycles after the cycle in which its capture sees the strobe (the specification, section Capture).

ID
~~

ID tells software which level and which metal revision it reads:

====================================  ==========  ==============  =========
block                                 ID          bits 7:4        bits 3:0
====================================  ==========  ==============  =========
``irbis_cfr``, releases 1.0 to 1.2    0x43465201  0               1
``irbis_cfr``, release 1.3            0x43465211  1               1
``irbis_cfr``, release 1.4            0x43465211  1               1
``irbis_cfr_g4``                      0x43465204  0               4
====================================  ==========  ==============  =========

Bits 31:8 are the same in every level. Bits 7:4 are the metal revision, which rises with each
fix that is made in metal alone, and bits 3:0 tell ``irbis_cfr`` from ``irbis_cfr_g4``.
Release 1.4 is laid out again from the RTL and keeps revision 1, so releases 1.3 and 1.4 read the
same ID.

Where requests meet
-------------------

======================================  =================================================
requests                                outcome
======================================  =================================================
ring write and DPD update of one        the DPD update is kept, unless its value is 0. A
threshold at the same edge              DPD update of 0 writes nothing, so the ring write
                                        is kept
ring write and DPD update of different  both are performed, except a DPD update of 0,
thresholds at the same edge             which writes nothing
ring access and the builder on the      the builder goes first; the ring access waits for a
library SRAM                            cycle in which the builder does not read. While a
                                        generator is written the builder reads every cycle,
                                        so a read can return LATE. Every access behind a
                                        waiting library read waits with it, and a read
                                        among them can return LATE too. Read the library
                                        with a load open or while STATUS shows the
                                        builder idle
library write while no load is open     ignored
COMMAND.LOAD while a build runs         the load opens when the builder is idle; poll
                                        STATUS bit 0 before writing the library
shadow writes and generator reads       never meet: a generator is written only after it
                                        has finished every read (specification, Rebuild)
strobe while a window fills or no bank  the carrier waits as pending for the next window;
is free                                 a strobe of a carrier already pending counts in
                                        SKIP_COUNT
tracker request during a build of the   kept pending, served after the running build in
same unit                               round-robin order
rebuild soon after a swap               the generator is emptied before it is written, so
                                        no running pulse sees a changed tap
two requests of one unit                merged into one pending build
ring frames during a core reset         no access, status IN_RESET
ring frames during a ring reset         not forwarded. A frame that a ring reset cuts
                                        performs no access, and its bytes that arrive
                                        after ``ring_rst_n`` rises are dropped
first access after each reset           performed normally
COMMIT and a tracker decision in one    the commit wins: weights become WEIGHT_INIT and the
cycle                                   tracker's decision is discarded
read of a counter in the cycle it       the order is free: the read returns the old or the
changes                                 new value
======================================  =================================================

Derivative irbis_cfr_g4
-----------------------

``irbis_cfr_g4`` has four generators per lane and stage where ``irbis_cfr`` has two. Its ports,
their widths and budgets, the register map, the ring protocol, the resets and the outcomes of
section Where requests meet are those of ``irbis_cfr``, and every sample still leaves 582 cycles
after it entered. You see these differences:

- ID reads 0x43465204 (section ID).
- Up to four pulses overlap per antenna in each stage, and a peak is dropped and counted in
  DROP_COUNT only when none of the four generators is free for its antenna. Wherever more than
  two pulses of one antenna overlap, ``dpd_data`` differs from that of ``irbis_cfr`` for the
  same input.
- A build writes four generators and takes up to 3,148 cycles, against 1,598 with two. STATUS
  therefore shows the builder busy for longer, a COMMAND.LOAD waits longer for it, and the time
  in which a library read can return LATE is longer.
