Release 3.2 run
===============

Release 3.2 was made from commit 2b15fee on a clean clone: ``make synth``,
then ``make -j10 full``. Synthesis took 3 minutes and the eleven parts 43
minutes side by side, while a ``.ci/run`` of a later commit (bdec982, which
adds unit tests and documents only) ran on the same machine. Every part
passed and ``make full`` exited 0::

  make full summary
    pnr             passed       exit 0, log build/full/pnr.log
    pnr7            passed       exit 0, log build/full/pnr7.log
    ooc             passed       exit 0, log build/full/ooc.log
    full-tb         passed       exit 0, log build/full/full-tb.log
    coverage        passed       exit 0, log build/full/coverage.log
    netlist-smoke   passed       exit 0, log build/full/netlist-smoke.log
    fourstate       passed       exit 0, log build/full/fourstate.log
    fourstate-long  passed       exit 0, log build/full/fourstate-long.log
    eclk-reach      passed       exit 0, log build/full/eclk-reach.log
    sedga           passed       exit 0, log build/full/sedga.log
    isolation       passed       exit 0, log build/full/isolation.log
  11 passed, 0 failed

A few lines from the parts::

  voter_check: 28 voted registers, 795 copy flops, 0 failures
  53 passed in 1126.79s (0:18:46)                        (full-tb, SAMPLES = 64)
  pnr: 4 of 4 seeds met every clock and hold             (grade 7 and grade 8)
  ecppack, seed 1: exit 0, 1209206 bytes                 (grade 7)
  ecppack, seed 1: exit 0, 1206566 bytes                 (grade 8)
  total 3930 / 4073 lines, 96.5 %                        (coverage)
  969 passed, 0 failed                                   (netlist-smoke)
  221805 checks, 0 unknown                               (fourstate)
  671547 checks, 0 unknown                               (fourstate-long)

The isolation figures from the pins at ``SAMPLES = 64`` are 74.53 dB
adjacent, 72.54 dB non-adjacent and 72.46 dB other beam, and
``full_schedule`` gives 2.4000, 3.2000 and 6.4000 Gb/s of payload, wire and
ADC input, as at release 3.1. The place-and-route records are in
``runs/pnr_grade7`` and ``runs/pnr_grade8``, the out-of-context tables in
``runs/ooc_grade7/ooc_grade7_release32.txt``.

Before this run, three trial runs of both grades on earlier merges decided
the last RTL step. The first, with the register file, timebase, receive
link and weight lane protection in, met grade 7 on all four seeds (109.89,
107.42, 109.27 and 106.97 MHz). The second added the router's protection and
still met, but the committed seed kept only 2.0 % (102.04 MHz, the router's
table decode from its write bypass, 9.80 ns); the control unit alone then
missed at 128.11 MHz. With the timebase's cones flattened
(``runs/ooc_control_protection``) the third trial, on the netlist of this
run, gave the figures above. Taking the clear vote off the weight lanes'
port B cone was tried alone and not kept (``runs/weight_votes``).

Not run here: the unit testbenches and the planted faults, which ``.ci/run``
runs (13 min 51 s with an empty HOME on a clean clone of commit bdec982,
exit 0).
