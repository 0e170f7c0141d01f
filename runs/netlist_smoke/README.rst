Smoke test on the synthesized netlist
=====================================

``make netlist-smoke`` synthesizes the short-frame build (``SAMPLES = 16``)
with ``flow/synth.tcl``, the script of the placed design, writes the flat netlist, and runs the top-level testbench
on it under Verilator with yosys's shipped cell models (read in place as a
library), the primitive models of ``tb/primitives`` and the netlist models of
``tb/netlist``. The script stops if any cell type of the netlist has no
simulation model.

.. list-table::
   :header-rows: 1

   * - Run
     - ``tone_noise``
     - Time
   * - first, commit 82428ef
     - 391 passed, 512 failed: every packet from the first schedule switch
       on was idle where data was expected
     - 4 min 41 s
   * - with ``tb/netlist/DP16KD.v``, the same netlist
     - 903 passed, 0 failed, the same counts as the RTL run, and with a second
       random seed
     - 18 min 56 s
   * - release 1.0, ``make full`` on a clean clone of commit d77bea0
     - 969 passed, 0 failed, the same count as the RTL run of that commit
       (with the links' training after the board reset)
     - 51 s of simulation on the netlist, the synthesis before it not timed
   * - release 2.0, ``make full`` on a clean clone of commit 1a72af8, the
       netlist now synthesized by ``flow/synth.tcl`` with the kept lane flops
       (design review row DR-37)
     - 969 passed, 0 failed, the same count as the RTL run
     - not timed alone (it ran beside the other release runs)

Cause
-----

The ``DP16KD`` model that yosys ships in ``lattice/cells_sim_ecp5.v`` declares
the ports and parameters and drives nothing, so every block RAM read in the
netlist returned a fixed value. Idle packets need no table data, so the first
blocks matched. From the first switch on, the schedule lookups decoded those
fixed words as unused entries. Run side by side with the RTL in the router's
unit testbench, the schedule table's read register of the netlist stayed at
one value on every read.

``tb/netlist/DP16KD.v`` is a behavioural model written here for widths 1 to
36, byte enables, the three write modes, ``INITVAL`` contents in the layout
that ``synth_ecp5`` writes, chip select and resets. A read that meets a write
to the same address on the other port gives X, so the bypass logic that yosys
adds must hide it. A small Icarus testbench of the model checks contents at
widths 18 and 36, read-before-write, byte enables, width-2 addressing and the
collision X. Its output-register mode and asynchronous reset are not
exercised, because the netlist uses neither.

The build is slower with working RAMs (16 minutes of Verilator and C++
compile, 38 s of simulation). Only ``tone_noise`` has been run on the netlist.
