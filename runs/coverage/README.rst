Line coverage of the RTL
========================

``make coverage`` builds the top-level testbench with Verilator's line
coverage, runs every case of ``tests/cases`` at ``SAMPLES = 16`` and sums the
lines of ``rtl/`` that ran at least once. It was run at commit 82428ef on the
seven cases of that commit.

.. code-block:: text

   rtl/dbfn_async_fifo.sv                       8 /     8  100.0 %
   rtl/dbfn_back_radix4.sv                     29 /    29  100.0 %
   rtl/dbfn_back_twiddle.sv                    21 /    39   53.8 %
   rtl/dbfn_clock_monitor.sv                   30 /    34   88.2 %
   rtl/dbfn_coarse_delay.sv                    37 /    37  100.0 %
   rtl/dbfn_corner_turn.sv                     18 /    18  100.0 %
   rtl/dbfn_ctl_reset_sync.sv                   3 /     3  100.0 %
   rtl/dbfn_fft64.sv                            3 /     3  100.0 %
   rtl/dbfn_fft_delay.sv                       15 /    15  100.0 %
   rtl/dbfn_fft_stage.sv                       34 /    34  100.0 %
   rtl/dbfn_fft_twiddle.sv                     22 /    39   56.4 %
   rtl/dbfn_framer.sv                         108 /   108  100.0 %
   rtl/dbfn_front_frame_delay.sv               24 /    24  100.0 %
   rtl/dbfn_gray_sync.sv                        6 /     6  100.0 %
   rtl/dbfn_mult18.sv                           4 /     4  100.0 %
   rtl/dbfn_pfb.sv                             69 /    69  100.0 %
   rtl/dbfn_regs.sv                           227 /   268   84.7 %
   rtl/dbfn_requant.sv                         42 /    42  100.0 %
   rtl/dbfn_reset_ctrl.sv                      37 /    38   97.4 %
   rtl/dbfn_router.sv                          14 /    14  100.0 %
   rtl/dbfn_router_bank.sv                      7 /     7  100.0 %
   rtl/dbfn_router_fetch.sv                   127 /   127  100.0 %
   rtl/dbfn_router_sched.sv                   408 /   436   93.6 %
   rtl/dbfn_router_writer.sv                  160 /   178   89.9 %
   rtl/dbfn_rx_core.sv                        127 /   128   99.2 %
   rtl/dbfn_rx_link.sv                         37 /    41   90.2 %
   rtl/dbfn_spatial_fft.sv                     54 /    54  100.0 %
   rtl/dbfn_spi_slave.sv                       55 /    55  100.0 %
   rtl/dbfn_sync.sv                             7 /     7  100.0 %
   rtl/dbfn_timebase.sv                       196 /   212   92.5 %
   rtl/dbfn_top.sv                             27 /    27  100.0 %
   rtl/dbfn_tx_clock.sv                        73 /    76   96.1 %
   rtl/dbfn_tx_link.sv                          7 /     7  100.0 %
   rtl/dbfn_weight.sv                         226 /   244   92.6 %
   total 2262 / 2431 lines, 93.0 %

The 93.0 % is above the release's 90 %. The lines not reached are mostly the
twiddle-table functions of ``dbfn_fft_twiddle`` and ``dbfn_back_twiddle``,
which run at elaboration, the refusal and error paths of the register file,
the schedule tables and the timebase, which only unit testbenches drive, and
the ECC injection paths. Branch and toggle coverage were not measured.
