Release 3.3 run
===============

Release 3.3 was made from commit 67e72ae on a clean clone: ``make synth``,
then ``make -j10 full``, 38 minutes in all, while a ``.ci/run`` of the same
commit ran on the machine. Every part passed and ``make full`` exited 0::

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

``pnr7`` passes on its own rule (the committed seed and at least one other
meet every clock), while two of its four seeds miss ``dp_clk``.

A few lines from the parts::

  voter_check: 28 voted registers, 795 copy flops, 0 failures
  54 passed in 885.92s (0:14:45)                         (full-tb, SAMPLES = 64)
  pnr: 4 of 4 seeds met every clock and hold             (grade 8)
  pnr: 2 of 4 seeds met every clock and hold             (grade 7, seeds 2 and 3 miss dp_clk)
  ecppack, seed 1: exit 0, 1208086 bytes                 (grade 7)
  ecppack, seed 1: exit 0, 1209407 bytes                 (grade 8)
  hand-over: 10 paths, least setup slack 0.93 ns, least hold slack 0.51 ns, met   (grade 7, worst of the seeds)
  total 3972 / 4122 lines, 96.4 %                        (coverage)
  969 passed, 0 failed                                   (netlist-smoke)
  221805 checks, 0 unknown                               (fourstate)
  671547 checks, 0 unknown                               (fourstate-long)

The isolation figures from the pins at ``SAMPLES = 64`` are 74.53 dB
adjacent, 72.54 dB non-adjacent and 72.46 dB other beam (read from the
release's ``isolation_subband`` and ``isolation_beam`` packets with the
testbench's own check afterwards), and ``full_schedule`` gives 1.2 Gb/s of
payload and 1.6 Gb/s of wire a link and 3.2 Gb/s a ADC link, as at release
3.2. ``make ooc`` passed every unit at both grades, the router on seeds 1 to
3 (137.80, 144.30 and 133.55 MHz at grade 7) and the receive link on seeds 1
and 3 (161.26 and 153.52 MHz on ``adc_clk``). The place-and-route records are
in ``runs/pnr_grade7`` and ``runs/pnr_grade8``.

Three earlier runs decided the last RTL steps. The first, on commit 7bf5697,
is in ``first_attempt.rst``: the flush missed the hand-over band and the
mute decision crossed the die into the FIFO's RAM. The second, on commit
3a860e3 after the write register, the free-running FIFO and the Gray fill
compare, was stopped once ``make ooc`` had shown the receive unit at
144.26 MHz on ``adc_clk`` (seed 1, a deskew path of seven levels that none of
those changes touched); its grade 8 seeds had met at 116.25 to 125.39 MHz.
Building the Gray fill compare only where a fill is given left the receive
unit's logic the same in size but placed it at 161.26 MHz, and this run
followed. A run in between, on commit 06da310, was stopped when the transmit
unit alone missed ``tx_link_clk`` at 139.47 MHz on the subtractor of the read
side's start, which the Gray compare then removed.

The grade 7 bar of all four seeds is missed. Seeds 2 and 3 end on the weight
lane's clearing vote into its port B address and on the router's
cleared-flag vote, the two paths known issue 1 names as the least robust
out of context; the committed seed keeps 9.4 %. The detector's ``link_clk``
capture misses its tolerance target on every seed (3.47 to 3.84 ns against
4.0 ns). Not run here: the unit testbenches and the planted faults, which
``.ci/run`` ran (19 min 2 s with an empty HOME on a clean clone of commit
67e72ae beside this run, exit 0).
