Phase detector captures on grade 7 seed 1
=========================================

We reran the detector's setup and hold check on the routed grade 7 seed 1 of
the release 1.0 design (commit d77bea0, ``make full``, the run in
``runs/pnr_grade7``), with ``flow/clock_arrival.py`` and ``flow/detector.py``
at commit 165ce0d. The design was loaded back into nextpnr to print the new
clock cells lines, and the seed's own log and SDF gave the routed delays::

    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json grade7_seed1/routed.json \
      --no-pack --no-place --no-route --run flow/clock_arrival.py > clock_arrival.out
    python3 flow/detector.py --log grade7_seed1/nextpnr.log --arrivals clock_arrival.out \
      --sdf grade7_seed1/routed.sdf

``--post-route`` is not run when routing is skipped. The same load with
``--post-route flow/clock_arrival.py`` exited 0 and printed no clock line, so
``--run`` was used instead. The arrivals of the reloaded design are those of
the routing run (0.550 ns at ``link_toggle``, 0.150 ns at the other three
flops). The SDF is the one the routing run wrote, not one written from the
reloaded design, so the carry-half flaw of a reloaded SDF does not arise. It
would not touch these flop-to-flop paths anyway, since no carry cell is on
them. ``detector.txt`` has the script's output::

    link_toggle -> link_toggle_capture ...: setup bound 1.60 ns, routed max 1.05 ns,
      setup 0.00 ns, slack 0.55 ns; hold edge 0.00 ns, data min 0.85 ns, hold 0.27 ns,
      slack 0.98 ns
    link_toggle -> link_toggle_capture clock arrival 0.550 and 0.150 ns, assumed cells
      on the launch clock only DCCA CLKDIVF TRELLIS_ECLKBUF ECLKSYNCB ECLKBRIDGECS
      (0 to 3 ns), on the capture clock only none (0 to 0 ns)

.. list-table::
   :header-rows: 1

   * - Capture
     - Setup bound, before
     - Setup bound, now
     - Routed max
     - Setup slack
     - Hold slack
   * - ``dp_toggle`` to ``dp_half`` (falling edge)
     - 2.50 ns
     - 2.50 ns
     - 0.89 ns
     - 1.61 ns
     - 2.94 ns (not checked before)
   * - ``link_toggle`` to ``link_seen[0]``
     - 4.60 ns
     - 1.60 ns
     - 1.05 ns
     - 0.55 ns
     - 0.98 ns (not checked before)

The three assumed cell ranges (0 to 1.0 ns each for ECLKBRIDGECS, ECLKSYNCB
and CLKDIVF) take 3 ns off the ``link_clk`` capture, and it still meets its
bound. At the least end of the ranges its setup slack is 3.55 ns and its hold
slack stays 0.98 ns, since hold is worst with the launch-only cells at zero.

The same check on the routing run's own ``nextpnr.out``, written by the old
``clock_arrival.py``, fails both captures because it has no clock cells lines.
A seed routed before this change must be routed again, or loaded back as
above, before its crossing check can pass.

Not checked: the assumed figures themselves, the DCCA and TRELLIS_ECLKBUF
delays (taken as zero), the output-to-output skew of the PLL between CLKOP
and CLKOS, and a minimum for the clock routes, which nextpnr gives as one
figure. Seeds 2 to 4 and the grade 8 seeds were not rerun.
