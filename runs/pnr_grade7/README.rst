Place and route on speed grade 7
================================

This is the release 3.3 record of the whole product on speed grade 7
(``SAMPLES = 64``), made with ``make full`` (its ``pnr7`` step) on a clean
clone of commit 67e72ae: seeds 1 to 4 side by side, static placer with the
datapath reset on a global network (``flow/reset_global.py``) and the
regions of ``flow/floorplan.py``, router1, no allow-fail or
allow-unconstrained option, a 75-minute limit a seed. ecppack packed the
committed seed's configuration into a bitstream of 1,208,086 bytes (not
committed). ``pnr_grade7.txt`` has every seed's figures, its hold result,
both phase detector captures with their full-range slacks and tolerance, every
hand-over path, the failing ``dp_clk`` endpoints, the utilisation, the worst
path of every clock and the largest routed delay between each pair of clock
domains with its bound, and ``pnr_grade7.png`` is the placement of seed 1
(legend beside it).

The committed seed and seed 4 meet every clock. Seeds 2 and 3 miss
``dp_clk`` (3 and 4 failing endpoints), so ``make pnr7`` passes on its rule
of the committed seed and one other, and the release bar of all four seeds
is missed (README, known issues). No seed reports a hold violation, every
routed crossing is within its bound, and the hand-over holds on every seed.

.. list-table::
   :header-rows: 1

   * - Seed
     - ``dp_clk``
     - Worst path
     - Hand-over least setup, hold
     - ``link_seen[0]`` tolerance
   * - 1 (committed)
     - 109.43 MHz (9.4 %)
     - weight lane 0's clearing vote into its port B address, 9.14 ns
     - 1.03, 0.51 ns
     - 3.71 ns
   * - 2
     - 96.09 MHz, fails
     - weight lane 2's clearing vote into its port B address, 10.41 ns
     - 1.32, 0.65 ns
     - 3.54 ns
   * - 3
     - 98.79 MHz, fails
     - the router's cleared-flag vote into its own enable, 10.12 ns
     - 1.10, 0.70 ns
     - 3.53 ns
   * - 4
     - 113.51 MHz
     - the router's injection request into the scrubber's write data, 8.81 ns
     - 0.93, 0.65 ns
     - 3.52 ns

The two failing seeds end on the paths that known issue 1 names as the
least robust of the weights and the router alone. Release 3.2 met all four
seeds of this grade at 104.77 to 115.58 MHz on a netlist without the
transmit write register, the hand-over chains and the fill check.
