Place and route on speed grade 8
================================

This is the release 3.4 record of the whole product on speed grade 8
(``SAMPLES = 64``), made with ``make full`` (its ``pnr`` step) on a clean
clone of commit aae7fc4, with the settings of the grade 7 record. ecppack
packed the committed seed's configuration into a bitstream of 1,208,608 bytes
(not committed). ``pnr_grade8.txt`` has every seed's figures and
``pnr_grade8.png`` the placement of seed 1.

Every seed meets every clock, no hold violation is reported, every routed
crossing is within its bound, no ``dp_clk`` endpoint fails, and the hand-over
and the phase reference capture hold on every seed.

.. list-table::
   :header-rows: 1

   * - Seed
     - ``dp_clk``
     - Worst path
     - Hand-over least setup, hold
     - Phase reference setup, hold
     - ``link_seen[0]`` tolerance
   * - 1 (committed)
     - 126.90 MHz
     - weight lane 1's bus read into its port B address, 7.89 ns
     - 1.68, 0.53 ns
     - 3.77, 4.25 ns
     - 3.68 ns
   * - 2
     - 126.82 MHz
     - weight lane 0's clearing vote into its port B address, 7.89 ns
     - 1.55, 0.40 ns
     - 3.55, 4.43 ns
     - 3.66 ns
   * - 3
     - 127.39 MHz
     - weight lane 0's clearing vote into its port B address, 7.86 ns
     - 1.25, 0.43 ns
     - 3.72, 4.30 ns
     - 3.81 ns
   * - 4
     - 121.80 MHz
     - weight lane 2's clearing vote into its port B address, 8.22 ns
     - 1.42, 0.50 ns
     - 3.85, 4.17 ns
     - 3.84 ns
