Out-of-context timing of the deskew controller
==============================================

The deskew controller of one ADC link (``dbfn_rx_deskew`` with its eye finder)
runs on ``adc_clk`` at 100 MHz. We time it alone at 133 MHz, a third faster
than its clock, because the full device takes that margin back. ``run.sh``
synthesizes it with ``synth_ecp5 -nowidelut`` and runs ``nextpnr-ecp5 --85k
--package CABGA554 --out-of-context --freq 133`` at speeds 8 and 7 side by side,
seed 1 unless a seed is given. The script fails when either grade misses
133 MHz or a log has no ``adc_clk`` figure, and it does fail on the previous
revision (bf07ed7). The figures below are the routed ones, and the "before"
column is the same script run on that revision.

Cause
-----

Each pair had its own eye finder, and each one judged a run in the cycle of its
tap step: ``tap - 1``, the centre sums, the cut-low pairing with its own adder,
the accept compares and the width, in that order. Nine copies of it also made
the controller larger than the whole receive link was planned to be. These are
lines of the worst grade 8 path before the change, with the long net names cut
(the post-placement estimate was 57.35 MHz):

::

   clk-to-q  0.40  0.40 Source sweep_tap_TRELLIS_FF_Q.Q
   Sink g_eye[8].u_eye.close_end_LUT4_Z_D_CCU2C_S1_CIN_...$CCU2_COMB0.A
   rtl/dbfn_rx_eye.sv:59.40-59.50
   rtl/dbfn_rx_eye.sv:57.22-57.43
   rtl/dbfn_rx_eye.sv:104.29-104.51
   setup     0.00 16.17 Source g_eye[1].u_eye.width_TRELLIS_FF_Q.CE
   5.67 ns logic, 10.50 ns routing

Fix
---

One eye finder now serves the nine pairs. Their states (58 bits each) circulate
in a ring of nine registers and two pipeline stages, one pair a cycle, so a tap
step costs 11 cycles against the 48 or more between steps (a move, 3 flush and
8 checked samples). The first stage finds the closing and opening runs, every
candidate centre and the neighbour tests. The second judges the run and keeps
the run bookkeeping, and the third accepts the centre. Twice the half UI is
folded into the pass values and into the stored run end, so each stage has one
adder. The step at tap 127 closes any run still open, so a sweep needs no
finishing pass, and the sequencer waits in ``S_SWEEP_END`` until the finder is
idle.

With the eye finder fixed, three other paths of the controller came up in turn,
and each is now registered:

* The wanted data taps (frame centre plus offset, clamped) fed the step engine
  and the sequencer in one cycle. They are registered, with the range and moved
  alarms, and a new one-cycle state ``S_DATA_FOLLOW`` makes a training result
  take effect only after its offsets have passed the register.
* The probe taps took four carry chains from the frame width to the probe
  registers. They are now worked out over three cycles, which is safe because a
  probe starts at least ``PROBE_SAMPLES`` samples after the frame centre or
  width changed.
* ``settled`` compared every tap with its target and drove the sequencer. It is
  now predicted a cycle ahead from the step engine, which is exact while the
  targets hold, and it is blocked for two cycles after any target write.

The word search was also reduced to a match count and the last matching offset
per window (0xFF00 cannot match at two offsets of one cycle), and the tap
counters step through one adder.

Results
-------

=========================================  ===========  ===========
Item                                       Before       After
=========================================  ===========  ===========
LUT4 (yosys)                               2,508        1,556
CCU2C                                      743          279
TRELLIS_FF                                 1,455        1,928
Logic cells after packing (nextpnr)        3,994        2,114
``adc_clk``, grade 8                       61.85 FAIL   165.56
``adc_clk``, grade 7                       51.65 FAIL   146.82
``ctl_clk``, grade 8                       297.62       291.38
``ctl_clk``, grade 7                       286.94       259.54
=========================================  ===========  ===========

Seeds 2 and 3 (``run.sh 2``, ``run.sh 3``) gave 169.18 and 156.52 MHz at grade
8 and 144.30 and 146.26 MHz at grade 7. The flip-flop count grows by 473,
mostly the two pipeline stages of the ring and the registered wanted and probe
taps. The steps, each with seed 1:

=============================================  =====  =====  =====  =======  =======
Step                                           LUT4   CCU2C  FF     Grade 8  Grade 7
=============================================  =====  =====  =====  =======  =======
Previous revision                              2,508  743    1,455  61.85    51.65
One eye finder for the nine pairs              1,724  314    1,791  98.15    86.89
Wanted and probe taps registered               1,755  310    1,893  116.85   101.93
``settled`` predicted a cycle ahead            1,702  310    1,896  141.22   117.26
One adder a stage in the eye finder            1,780  312    1,930  165.81   149.81
Word search by match count                     1,620  312    1,930  166.14   142.90
Tap counters through one adder                 1,563  276    1,930  171.85   148.83
Tap 127 closes open runs (this revision)       1,556  279    1,928  165.56   146.82
=============================================  =====  =====  =====  =======  =======

The worst ``adc_clk`` path is now the registered settle prediction, from the
frame centre through a target compare:

::

   Info: Max frequency for clock 'adc_clk': 165.56 MHz (PASS at 133.00 MHz)
   clk-to-q  0.40  0.40 Source frame_centre_TRELLIS_FF_Q_1.Q
   setup     0.00  6.04 Source settled_next_TRELLIS_FF_DI.DI
   1.48 ns logic, 4.57 ns routing

Behaviour
---------

Every case of ``tb/unit/dbfn_rx_link`` gives the same taps, widths, offsets,
probe results and join samples as before, and the same three cases fail as
before (the two read-point edge lag cases and the pair 5 width of the cut-eye
case). Two things move:

* The pattern training result is reported 4 samples later (3 in the cut-eye
  case), for example at sample 5,247 instead of 5,243, because the last tap
  step now takes about 12 cycles more and ``S_DATA_FOLLOW`` one. The tracking
  case checks the frame tap 8 times fewer (7,046 checks), since its checks start
  at the result.
* The work of a link-start training ends 3 samples later, at sample 1,638
  instead of 1,635 with the frame pair at its nominal lead and 1,662 instead of
  1,659 at 400 ps. The training still lasts exactly 1,800 samples.

The short top-level cases (``make tb``) fail in 11 of 12 cases at the previous
revision, and they fail the same way with this change, with identical logs.

Not checked
-----------

This is the controller alone, out of context. The full-device runs (``make
pnr``) were not repeated. The controller alone still needs 1,556 LUT4 (2,114
logic cells with the carry chains), more than the 1,300 LUTs that the unit
table of the requirements leaves one whole receive link (2,600 for two links
with deskew and coarse delay), so the link stays above its budget.
