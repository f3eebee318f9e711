The derivative's top after release 1.4's tracker
================================================

Release 1.4 copies each tracker decision engine's settings in cycle E (672 registers behind four
clock gates). The derivative's top takes the same tracker, and the layout that the flow built with
it (run g4trk1, commit 8844a70) missed setup in both modes where run g4pass3 had met it. This
record follows the runs that found the causes and the pass that took the loss back, g4pass4. All
runs are ``make back-end timing-report LEVEL=irbis_cfr_g4`` on six threads, over the block's
layout and views of the same commit, which none of these changes touch; the top's setup and hold
are those of the final timing report, which times as sign-off does.

What g4trk1 showed
------------------

Built again at c3006fa, the top's final timing read g4trk1's figures (mode func -8.7 ps at SS, mode
shift -109.4 ps at ``scan_out[10]``). Its logs gave two causes that are not the tracker's logic.

- The repair after the tree started from -736.7 ps and the repair at global route from -405.9 ps,
  and both went by ``scan_out[10]`` and ``scan_out[12]`` for many of their steps: the flow frees
  ``scan_en``, so the paths from each chain's last flop through its ``scan_out`` gate to the port
  were timed at mode func's budget of half the core period, from chain ends that the scan reorder
  leaves anywhere on the die. No repair can meet that, and the repairs, which go by the worst end,
  stopped there with 1,143 ends still short after the tree (-87.1 ps) and the tracker's paths
  among them. In mode func sign-off holds ``scan_en`` at 0, so ``scan_out`` is constant and has no
  path; mode shift times these paths at 10 ns.
- In mode shift, ``scan_out_gate_10`` took ``scan_en`` from deep in the repairs' buffer tree of
  all scan enables: 37 buffers, and 2.09 ns from the pin to the port, against the about 2 ns that
  the 3 ns input budget of ``scan_en`` and the 5 ns output budget of ``scan_out`` leave of the
  10 ns period.

The clock arrivals of the tracker's gated groups on g4trk1's routed database (flow extraction, SS,
midway between early and late) put the four sum rings' subtrees, 1,536 registers each, earliest
of the tracker's groups, with means of 328 to 335 ps against 353 ps for the decision datapath
behind ``u_tracker.u_gate``. The flat timing's largest port register offset, 31.2 ps, was a ring
register on a scan chain's first or last flop (``u_tracker.gen_ring[1].rows[3][41]``, 322.9 ps
against the port registers' mean of 354.1 ps), and the next four were ring registers too; the
flat timing counts the scan chains' first and last flops as port registers, since ``scan_in`` and
``scan_out`` have budgets in mode func. On the layout of g4trk3 the four rings' subtrees were the
earliest groups of the whole die.

Runs
----

g4trk2 to g4trk7 were working builds of c3006fa with the edits named, on the way to dc98e9f.
Flat timing is ``make flat-timing`` on each layout; skew and port offset are at SS.

=========  ===============================================  ==============================================
run        edits                                            result
=========  ===============================================  ==============================================
g4trk2     chain ends untimed in the flow; ``scan_out``     after the tree +0.2 ps (was -52.5); global
           gates on an enable net of their own              route -23.3 ps, over the 3% floor: stopped
g4trk3     as g4trk2, and the edited tree handed back to    after the tree +1.7 ps; global route +6.2 ps;
           the repairs                                      final func -1.0 ps, hold +0.6 ps; shift
                                                            +116.8 ps: gate 12 sat behind the shared tree
                                                            of scan enables again, after the repairs'
                                                            buffer removal; flat setup -11.8 ps, skew
                                                            78.3 ps,
                                                            port offset 51.5 ps (ring chain heads)
g4trk4     as g4trk3, the enable buffer kept out of the     global route -7.5 ps; final func +6.9 ps, hold
           repairs                                          +0.4 ps; shift +268.1 ps, hold +0.4 ps; flat
                                                            setup +1.9 ps, skew 72.4 ps, port offset
                                                            41.3 ps (ring chain heads at 310.9 ps)
g4trk5     as g4trk2 without the tree handed back, the      global route -23.3 ps; final func -3.8 ps, hold
           floor at 6% in a work tree, to see the end       +5.4 ps; flat setup -8.2 ps, skew 69.6 ps, port
                                                            offset 35.1 ps (ring chain heads)
g4trk6     as g4trk5 with the enable buffer kept and the    global route -7.7 ps; final func -4.1 ps on the
           sum rings one LVT buffer later                   decision datapath, which the ECO did not mend
                                                            (-4.0 ps before and after), hold +0.9 ps;
                                                            shift +265.5 ps; flat setup -4.0 ps, skew
                                                            78.8 ps, port offset 18.6 ps
g4close1   g4trk4 with the sum rings one LVT buffer later   global route -18.9 ps; final func +2.5 ps, hold
           (dc98e9f)                                        +4.3 ps; shift +265.6 ps, hold +4.3 ps; flat
                                                            setup +1.4 ps, skew 86.8 ps, port offset
                                                            27.1 ps
g4trk7     g4close1 with the ring delay an SLVT buffer      global route -23.1 ps, over the 3% floor:
           (about 17 ps in place of 21 ps at SS)            stopped; not kept
=========  ===============================================  ==============================================

g4trk3 gave the best global route, and both changes of g4trk4 and g4close1 made it worse again
without a cause that the reports name: at g4close1 the worst ends there are the stage 2 copies'
``capture_read`` inputs, driven from ``u_channelizer.pass_cycle`` across the die, and the decision
datapath of engine 0. The level keeps routing at up to 3% of the period short, and the routed ECO
closes both. With the tree handed back, the repair after the tree came to +0.09% of the period
beyond its margin at g4trk3 and -1.13% at g4close1, where it moved the clocks of 43 registers,
resized 5 clock cells and added 21; without it (g4trk2) it stopped 1.75% short.

The ring delay takes the ring registers that head scan chains to within the port registers'
spread, and at g4close1 the sum rings' means were 340 to 342 ps after the tree, against 319 to
332 ps for the tracker's other gated groups but one. It also widens the skew over all registers: at
g4close1 the latest are the unit weight registers of unit L0 (mean 391.4 ps, the maximum of 393.9
ps), which stood some 30 ps behind the other units' already after the tree stage; the cause is
traced in runs/irbis_cfr_g4_skew.rst.

The check behind the untimed chain ends
---------------------------------------

The flow's timing of the top drops the paths to the ``scan_out`` ports (settings of the level,
``level_constraints``). The reason is structural: each ``scan_out`` is the AND of its chain's last
flop and ``scan_en``. ``tb/scan_out_low_tb.sv`` checks it on the routed netlist in ``make
scan-shift``: it shifts random bits, drops ``scan_en`` for half a nanosecond in every cycle with the
clocks low, and needs all of ``scan_out`` at 0 then, and every chain end seen high in shift. On
release 1.4's netlist it passed (0 of 2,256 cycles not low); with the AND gate of chain 0 made a
buffer of its chain input (fault ``out_ungated`` of ``make scan-shift-bad``), the shift bench still
passed and this bench failed in 2,224 of 2,256 cycles, as it must. On g4pass4 it passed in all
2,611 cycles. The check first stood inside the scan shift bench, which is locked, and sign-off's
lock check of the block failed on that; it is a bench of its own since.

g4pass4
-------

``make signoff LEVEL=irbis_cfr_g4 THREADS=6 SIGNOFF_ARGS=--record`` in a clean clone of 2dff1ef with
the lock beside it, 97 minutes for both levels. The block passed with 27 checks. The top passed 28
checks and is open on ir alone (1.104% on VSS at ``u_lane1_stage2``, as in g4pass3). Sign-off's
slack: mode func +2.5 ps at SS and +4.3 ps of hold at FF, which the final timing report of the same
layout places on the decision datapath of engine 0 (``amount_up_held[14]``) and on
``u_output.thr_value[15]``; mode shift +265.6 ps at SS and +4.3 ps at FF;
the clocks check passed. Both levels' final DEFs equal those of the working build g4close1 (sha256 f6599f6eab4fe7b0 for
the top, 599b5d3cf5691588 for the block).

=============================  ===========  ===========  ===========
figure                         g4pass3      g4trk1       g4pass4
=============================  ===========  ===========  ===========
top, mode func, setup at SS    +4.3 ps      -8.7 ps      +2.5 ps
top, mode func, hold at FF     +2.9 ps      +6.5 ps      +4.3 ps
top, mode shift, setup at SS   met          -109.4 ps    +265.6 ps
global route setup             within 2%    -17.0 ps     -18.9 ps
flat setup at SS               -10.0 ps     -5.8 ps      +1.4 ps
flat port offset at SS         30.1 ps      31.2 ps      27.1 ps
flat skew at SS                67.9 ps      67.0 ps      86.8 ps
top's clock report, skew SS    60.6 ps      n/a          92.6 ps
=============================  ===========  ===========  ===========

Global route read 1.9 ps worse than g4trk1 and the skew over all registers 19 ps wider than
before. runs/irbis_cfr_g4_skew.rst follows the layouts that won the skew back (g4skew1 to
g4skew15) and their sign-off run, g4pass6.
