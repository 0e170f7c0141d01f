Place and route on speed grade 7
================================

This is the release 3.4 record of the whole product on speed grade 7
(``SAMPLES = 64``), made with ``make full`` (its ``pnr7`` step) on a clean
clone of commit aae7fc4: seeds 1 to 4 side by side, static placer with the
datapath reset on a global network (``flow/reset_global.py``) and the
regions of ``flow/floorplan.py``, now with the phase reference's capture
beside the PLL, router1, no allow-fail or allow-unconstrained option, a
75-minute limit a seed. ecppack packed the committed seed's configuration into
a bitstream of 1,210,340 bytes (not committed). ``pnr_grade7.txt`` has every
seed's figures, its hold result, the phase detector captures and the phase
reference capture with their full-range slacks and tolerance, every hand-over
path, the utilisation, the worst path of every clock on seed 1 and the largest
routed delay between each pair of clock domains with its bound, and
``pnr_grade7.png`` is the placement of seed 1 (legend beside it).

Every seed meets every clock, no hold violation is reported, no ``dp_clk``
endpoint fails, every routed crossing is within its bound, and the hand-over
and the phase reference capture hold on every seed. The worst paths below
were read from each seed's nextpnr log.

.. list-table::
   :header-rows: 1

   * - Seed
     - ``dp_clk``
     - Worst path
     - Hand-over least setup, hold
     - Phase reference setup, hold
     - ``link_seen[0]`` tolerance
   * - 1 (committed)
     - 106.55 MHz (6.6 %)
     - weight lane 0's clearing vote into its port B address, 9.38 ns
     - 1.10, 0.77 ns
     - 3.63, 4.28 ns
     - 3.54 ns
   * - 2
     - 113.70 MHz
     - a schedule table word of the router into a register named after a
       receive core's cone, 8.79 ns
     - 0.92, 0.62 ns
     - 3.90, 4.05 ns
     - 3.54 ns
   * - 3
     - 112.98 MHz
     - the router's bypass flag into its copy location, 8.85 ns
     - 1.14, 0.65 ns
     - 3.63, 4.28 ns
     - 3.29 ns
   * - 4
     - 109.76 MHz
     - weight lane 3's clearing vote into its port B address, 9.11 ns
     - 0.71, 0.59 ns
     - 3.90, 4.06 ns
     - 3.54 ns

Release 3.3 missed ``dp_clk`` on seeds 2 and 3 of this grade (96.09 and
98.79 MHz) on the weight lanes' and the router's votes. None of the release
3.4 changes touches those paths, so the difference is placement: one run,
not a closure that was worked for. The committed seed keeps 6.6 %, against
9.4 % at release 3.3.
