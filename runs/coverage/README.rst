Line coverage of the RTL
========================

``make coverage`` builds the top-level testbench with Verilator's line
coverage, runs every case of ``tests/cases`` at ``SAMPLES = 16`` and sums the
lines of ``rtl/`` that ran at least once. The figures below are from the
release 2.0 run (``make full`` on a clean clone of commit 1a72af8, 30 cases).
Release 1.0 (commit d77bea0, 23 cases) gave 95.0 %, and the first run, at
commit 82428ef on seven cases, 93.0 %.

.. code-block:: text

   rtl/dbfn_back_radix4.sv                     29 /    29  100.0 %
   rtl/dbfn_back_twiddle.sv                    21 /    39   53.8 %
   rtl/dbfn_clock_monitor.sv                   34 /    34  100.0 %
   rtl/dbfn_coarse_delay.sv                    39 /    39  100.0 %
   rtl/dbfn_corner_turn.sv                     18 /    18  100.0 %
   rtl/dbfn_ctl_reset_sync.sv                   3 /     3  100.0 %
   rtl/dbfn_fft64.sv                            3 /     3  100.0 %
   rtl/dbfn_fft_delay.sv                       15 /    15  100.0 %
   rtl/dbfn_fft_stage.sv                       34 /    34  100.0 %
   rtl/dbfn_fft_twiddle.sv                     22 /    39   56.4 %
   rtl/dbfn_framer.sv                         113 /   113  100.0 %
   rtl/dbfn_front_frame_delay.sv               24 /    24  100.0 %
   rtl/dbfn_gray_sync.sv                        6 /     6  100.0 %
   rtl/dbfn_mult18.sv                           4 /     4  100.0 %
   rtl/dbfn_pfb.sv                             73 /    73  100.0 %
   rtl/dbfn_pfb_coeffs.svh                     65 /    65  100.0 %
   rtl/dbfn_regs.sv                           285 /   299   95.3 %
   rtl/dbfn_requant.sv                         42 /    42  100.0 %
   rtl/dbfn_reset_ctrl.sv                      51 /    51  100.0 %
   rtl/dbfn_router.sv                          17 /    17  100.0 %
   rtl/dbfn_router_bank.sv                      7 /     7  100.0 %
   rtl/dbfn_router_fetch.sv                   134 /   134  100.0 %
   rtl/dbfn_router_sched.sv                   538 /   550   97.8 %
   rtl/dbfn_router_writer.sv                  202 /   202  100.0 %
   rtl/dbfn_rx_core.sv                        142 /   143   99.3 %
   rtl/dbfn_rx_deskew.sv                      425 /   450   94.4 %
   rtl/dbfn_rx_eye.sv                         184 /   184  100.0 %
   rtl/dbfn_rx_link.sv                         46 /    50   92.0 %
   rtl/dbfn_spatial_fft.sv                     54 /    54  100.0 %
   rtl/dbfn_spi_slave.sv                       55 /    55  100.0 %
   rtl/dbfn_sync.sv                             7 /     7  100.0 %
   rtl/dbfn_timebase.sv                       255 /   273   93.4 %
   rtl/dbfn_top.sv                             27 /    27  100.0 %
   rtl/dbfn_tx_clock.sv                        98 /   100   98.0 %
   rtl/dbfn_tx_link.sv                         37 /    38   97.4 %
   rtl/dbfn_weight.sv                         263 /   266   98.9 %
   total 3384 / 3499 lines, 96.7 %

The 96.7 % is above the release's 90 %. The lines not reached are mostly the
twiddle-table functions of ``dbfn_fft_twiddle`` and ``dbfn_back_twiddle``,
which run at elaboration, and the refusal and error paths of the schedule
tables and the timebase, which only unit testbenches drive. The top-level
cases added since release 1.0 (the deskew override, train requests and board
reset, the datapath reset requests and phases, and the weight and schedule
errors) reach most of the deskew lines that release 1.0 left out. Branch and
toggle coverage were not measured.
