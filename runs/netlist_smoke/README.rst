Smoke test on the synthesized netlist
=====================================

``make netlist-smoke`` synthesizes the short-frame build (``SAMPLES = 16``)
with ``synth_ecp5``, writes the flat netlist, and runs the top-level testbench
on it with the cell models that yosys ships (``lattice/cells_sim_ecp5.v``,
read where it is installed), the primitive models of ``tb/primitives`` and a
tri-state buffer model (``tb/netlist``). It was run at commit 82428ef on the
``tone_noise`` case. The build and run took 4 min 41 s.

The run fails. The grid starts at the same reference edge as in the RTL run
(549), every SPI read check passes, both links come up at the same pin time as
the RTL (50,997,500 ps after the grid cycle of each slot), and the first 192
packets of each link, the idle packets before the first schedule switch,
match the model bit for bit. From the switch on (block 6), the netlist sends
idle packets where the model expects data packets, although their schedule
identifier, sequence number and timestamp are right:

.. code-block:: text

   FAIL link 0 packet 192 word 4: got 0000, expected 8000
   FAIL link 0 packet 192 word 5: got 0000, expected 3200
   link 0: 202 packets received, 448 expected, 0 beyond the expected file
   391 passed, 512 failed

So the read side of the schedule tables returns unused entries in the
netlist. The cause was not found in this session. The candidates are a block
RAM mode of the schedule tables that the shipped DP16KD model treats
differently from the RTL array, and an uninitialised memory or register that
the RTL simulation's random initial values hide. This run is listed in the
README's known issues until it passes.
