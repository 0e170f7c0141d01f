Place and route on speed grade 8
================================

This is the release 3.3 record of the whole product on speed grade 8
(``SAMPLES = 64``), made with ``make full`` (its ``pnr`` step) on a clean
clone of commit 67e72ae, with the settings of the grade 7 record. ecppack
packed the committed seed's configuration into a bitstream of 1,209,407 bytes
(not committed). ``pnr_grade8.txt`` has every seed's figures and
``pnr_grade8.png`` the placement of seed 1.

Every seed meets every clock, no hold violation is reported, every routed
crossing is within its bound, no ``dp_clk`` endpoint fails and the hand-over
holds on every seed.

.. list-table::
   :header-rows: 1

   * - Seed
     - ``dp_clk``
     - Worst path
     - Hand-over least setup, hold
     - ``link_seen[0]`` tolerance
   * - 1 (committed)
     - 115.81 MHz
     - weight lane 2's clearing vote into its port B address, 8.64 ns
     - 1.54, 0.53 ns
     - 3.47 ns
   * - 2
     - 126.52 MHz
     - weight lane 0's clearing vote into its port B address, 7.90 ns
     - 1.62, 0.52 ns
     - 3.63 ns
   * - 3
     - 122.06 MHz
     - weight lane 2's clearing vote into its port B address, 8.19 ns
     - 1.14, 0.66 ns
     - 3.84 ns
   * - 4
     - 122.84 MHz
     - output link 1's request synchronizer into its write register, 8.14 ns
     - 1.30, 0.56 ns
     - 3.81 ns
