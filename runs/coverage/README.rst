Line coverage of the RTL
========================

``make coverage`` builds the top-level testbench with Verilator's line
coverage, runs every case of ``tests/cases`` at ``SAMPLES = 16`` and sums the
lines of ``rtl/`` that ran at least once. The figures below are from the
release 1.0 run (``make full`` on a clean clone of commit d77bea0, 23 cases).
The first run, at commit 82428ef on seven cases, gave 93.0 %.

.. code-block:: text

   rtl/dbfn_async_fifo.sv                       8 /     8  100.0 %
   rtl/dbfn_back_radix4.sv                     29 /    29  100.0 %
   rtl/dbfn_back_twiddle.sv                    21 /    39   53.8 %
   rtl/dbfn_clock_monitor.sv                   34 /    34  100.0 %
   rtl/dbfn_coarse_delay.sv                    37 /    37  100.0 %
   rtl/dbfn_corner_turn.sv                     18 /    18  100.0 %
   rtl/dbfn_ctl_reset_sync.sv                   3 /     3  100.0 %
   rtl/dbfn_fft64.sv                            3 /     3  100.0 %
   rtl/dbfn_fft_delay.sv                       15 /    15  100.0 %
   rtl/dbfn_fft_stage.sv                       34 /    34  100.0 %
   rtl/dbfn_fft_twiddle.sv                     22 /    39   56.4 %
   rtl/dbfn_framer.sv                         110 /   110  100.0 %
   rtl/dbfn_front_frame_delay.sv               24 /    24  100.0 %
   rtl/dbfn_gray_sync.sv                        6 /     6  100.0 %
   rtl/dbfn_mult18.sv                           4 /     4  100.0 %
   rtl/dbfn_pfb.sv                             63 /    63  100.0 %
   rtl/dbfn_pfb_coeffs.svh                     65 /    65  100.0 %
   rtl/dbfn_regs.sv                           280 /   297   94.3 %
   rtl/dbfn_requant.sv                         42 /    42  100.0 %
   rtl/dbfn_reset_ctrl.sv                      51 /    51  100.0 %
   rtl/dbfn_router.sv                          11 /    14   78.6 %
   rtl/dbfn_router_bank.sv                      7 /     7  100.0 %
   rtl/dbfn_router_fetch.sv                   125 /   125  100.0 %
   rtl/dbfn_router_sched.sv                   441 /   479   92.1 %
   rtl/dbfn_router_writer.sv                  185 /   185  100.0 %
   rtl/dbfn_rx_core.sv                        133 /   134   99.3 %
   rtl/dbfn_rx_deskew.sv                      405 /   446   90.8 %
   rtl/dbfn_rx_eye.sv                         177 /   177  100.0 %
   rtl/dbfn_rx_link.sv                         46 /    50   92.0 %
   rtl/dbfn_spatial_fft.sv                     54 /    54  100.0 %
   rtl/dbfn_spi_slave.sv                       55 /    55  100.0 %
   rtl/dbfn_sync.sv                             7 /     7  100.0 %
   rtl/dbfn_timebase.sv                       195 /   212   92.0 %
   rtl/dbfn_top.sv                             27 /    27  100.0 %
   rtl/dbfn_tx_clock.sv                        96 /    98   98.0 %
   rtl/dbfn_tx_link.sv                         35 /    38   92.1 %
   rtl/dbfn_weight.sv                         246 /   249   98.8 %
   total 3114 / 3278 lines, 95.0 %

The 95.0 % is above the release's 90 %. The lines not reached are mostly the
twiddle-table functions of ``dbfn_fft_twiddle`` and ``dbfn_back_twiddle``,
which run at elaboration, the refusal and error paths of the schedule tables
and the timebase, which only unit testbenches drive, and, in
``dbfn_rx_deskew``, the pattern-training watchdog, a failed frame training,
the clamped probe modes and wanted taps beyond the line ends in tracking, and
the tap override writes, which no top-level case reaches. The receive-link
unit testbench drives the clamped probe modes and the range alarm (rows DR-23
and DR-25 of the design review), and no test at any level writes an override
tap. Branch and
toggle coverage were not measured.
