Hold probes
===========

We needed to know whether nextpnr-ecp5 checks hold at all, because a clean log
has no hold line. Its timing analyser prints ``N Hold/min time violations``
only when N is above zero, so the absence of the line means nothing until a
design that must violate hold has been seen to produce it. Both probes here
violate hold by about 4 ns on the silicon's own terms: the capture clock
reaches its flop several nanoseconds after the launch clock, and the data hop
between the two flops is one tile. ``run.sh`` builds and routes both (yosys
``synth_ecp5``, then ``nextpnr-ecp5 --85k --package CABGA554 --speed 8`` with
``probe.lpf``) in a few seconds, and ``clock_arrival.py`` prints the routed
clock path to each flop after routing.

``late_clock.sv`` takes each clock through one LUT. The launch LUT sits beside
the flops and the capture LUT at the far corner (X10/Y80), so the long route
is in the last clock net. nextpnr reports it and exits with 1::

    Info: 1 Hold/min time violations (showing 10 worst paths):
    ERROR: Hold/min time violation for path 'posedge clk_near' -> 'posedge clk_far':
    Info:   clk-skew -3.86 -3.86 Net  (60,30) -> (60,31)
    Info:   clk-to-q  0.33 -3.53 Source u_launch.Q
    Info:    routing  0.51 -3.02 Net launch (60,30) -> (60,31)
    Info:       hold -0.23 -3.25 Source u_capture.M

``lut_chain.sv`` takes the capture clock through eight LUTs placed next to the
flops. nextpnr routes it, exits with 0 and prints no hold line. Its setup
report of the same path shows why::

    Info: clk-to-clk  1.44  1.44 Net  (60,30) -> (60,31)
    Info:   clk-skew  2.46  3.90 Net  (60,30) -> (60,31)
    Info:   clk-to-q  0.40  4.30 Source u_launch.Q

The analyser adds the LUT delays of a clock derived through logic as if they
were data delay, and of the derived clock's routing it counts only the last
net. Both errors make the late capture clock look early. The routed clock
paths from ``clock_arrival.py`` give the real figures:

.. list-table::
   :header-rows: 1

   * - Probe
     - Launch clock
     - Capture clock
     - Data, min
     - Hold slack, routed clocks
     - Hold slack, nextpnr
   * - ``late_clock``
     - 4.92 ns routing, 1 LUT
     - 9.46 ns routing, 1 LUT
     - 0.33 + 0.51 ns
     - -3.93 ns
     - -3.25 ns, reported
   * - ``lut_chain``
     - 2.77 ns routing
     - 5.92 ns routing, 8 LUTs (1.44 ns)
     - 0.33 + 0.51 ns
     - -3.98 ns
     - +4.51 ns, not reported

So nextpnr 0.11.1 does compute hold on ECP5 from routed delays, clock-to-Q
minimums and the flop hold times (0.23 ns on the M input), and fails the run
on a violation. It checks paths within one clock and between clocks it finds
to share one source through logic. It does not time a clock that passes
through fabric logic correctly, and it never checks hold between clocks it
takes as unrelated (two outputs of the PLL, for example) or
between the two edges of one clock.

``flow/pnr.py`` reruns ``late_clock`` before every full run and states each
seed's hold result from the routed log. A missing hold line passes only when
the probe has just failed on its hold violation with the same nextpnr, and
only when no clock pin of the routed design is fed by a LUT, flop or carry
cell. The grade 8 design has none; every clock reaches its pins through a
DCCA, an edge-clock buffer or straight from a pin (the ``spi_cs_n`` flop).
The four grade 8 seeds of ``runs/pnr_grade8`` read as "none reported" under
these rules.

Not shown: a hold violation inside a single clock net. On one net the skew
between two sinks is bounded by roughly the route between them, so a probe
would need a forced detour. The same analyser code handles that case.
