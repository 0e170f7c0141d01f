Release 3.4 run
===============

Release 3.4 was made from commit aae7fc4 on a clean clone: ``make synth``,
then ``make -j10 full``, 47 minutes in all, while a ``.ci/run`` of the same
commit ran on the machine (exit 0, 23 min 10 s with an empty HOME). Ten parts
passed and ``full-tb`` failed::

  make full summary
    pnr             passed       exit 0, log build/full/pnr.log
    pnr7            passed       exit 0, log build/full/pnr7.log
    ooc             passed       exit 0, log build/full/ooc.log
    full-tb         failed       exit 2, log build/full/full-tb.log
    coverage        passed       exit 0, log build/full/coverage.log
    netlist-smoke   passed       exit 0, log build/full/netlist-smoke.log
    fourstate       passed       exit 0, log build/full/fourstate.log
    fourstate-long  passed       exit 0, log build/full/fourstate-long.log
    eclk-reach      passed       exit 0, log build/full/eclk-reach.log
    sedga           passed       exit 0, log build/full/sedga.log
    isolation       passed       exit 0, log build/full/isolation.log
  10 passed, 1 failed

The three dropout-in-probe cases failed at ``SAMPLES = 64`` on the
testbench's own probe check::

  FAIL 1700903580 ps: link 0: no probe under way at the dropout of ADC sample 42522
  3 failed, 57 passed in 1085.81s (0:18:05)

Their dropouts were placed from a block start, and a block is four times
longer at 64, so the dropout fell outside any probe. The tracking probes run
on the ADC side's own schedule, which does not depend on ``SAMPLES``, so
placing the dropout from the grid origin puts it in the same probe at both
sizes. Commit bba2849 does that and changes nothing else that a build reads.
On a clean clone of bba2849 ``make full-tb`` then passed all 60 cases in
11 min 38 s, and ``.ci/run`` passed in 12 min 58 s beside it. The
place-and-route, out-of-context, coverage, netlist and four-state figures
come from aae7fc4, whose RTL, constraints and flow equal bba2849's.

A few lines from the parts::

  voter_check: 28 voted registers, 795 copy flops, 0 failures
  pnr: 4 of 4 seeds met every clock and hold             (grade 8, dp_clk 121.80 to 127.39 MHz)
  pnr: 4 of 4 seeds met every clock and hold             (grade 7, dp_clk 106.55 to 113.70 MHz)
  ecppack, seed 1: exit 0, 1208608 bytes                 (grade 8)
  ecppack, seed 1: exit 0, 1210340 bytes                 (grade 7)
  detector phase_ref -> phase_capture: full ranges setup 3.63 ns, hold 4.28 ns; tolerance 3.93 ns against 0.30 ns assumed, target met   (grade 7, seed 1)
  total 3998 / 4148 lines, 96.4 %, target 90 % met       (coverage)
  969 passed, 0 failed                                   (netlist-smoke)
  221805 checks, 0 unknown                               (fourstate)
  671547 checks, 0 unknown                               (fourstate-long)
  60 passed in 698.73s (0:11:38)                         (full-tb at bba2849)

From the pins at ``SAMPLES = 64`` (bba2849) the isolation is 74.53 dB
adjacent, 72.54 dB non-adjacent and 72.46 dB other beam, and
``full_schedule`` gives 1.2 Gb/s of payload and 1.6 Gb/s of wire a link and
3.2 Gb/s an ADC link, as at release 3.3. ``make ooc`` passed every unit at
both grades; the receive link made 151.52 and 150.17 MHz on ``adc_clk`` at
grade 7 on seeds 1 and 3 against 150 MHz, down from 161.26 and 153.52 MHz.

A trial before the release, on the netlist of the first repairs with the
phase reference region and without the probe's side-aware compare, met grade
7 on all four seeds at 105.70 to 107.45 MHz with the reference capture's setup
slack at 3.61 to 3.72 ns; on the release 3.3 netlist the capture had sat in
mid-die with 0.47 ns (grade 7, seed 1) and 0.81 ns (grade 8, seed 1).

Grade 7 met all four seeds on this one run, where release 3.3 missed two on
the same kind of path; nothing of this release aims at those paths. The
detector's ``link_clk`` capture misses its tolerance target on every seed
(3.29 to 3.84 ns against 4.0 ns). Not rerun at bba2849: place and route,
``make ooc``, coverage, the netlist smoke test and the four-state runs.
