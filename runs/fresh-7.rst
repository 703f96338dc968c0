Fresh build of both levels, runs part-7 and top-7
=================================================

Runs part-6 and top-6 were built stage by stage while the flow changed under
them. Runs part-7 and top-7 rebuild both levels from an empty build folder
with the committed flow, as CI does (``make gds-hif_partition views
gds-hif_top``, 15 minutes 43 seconds on four threads with other work
beside it), and were judged by sign-off's routing, slack and electrical
checks.

::

  hif_partition  PASS  slack  36 of 36 items; setup_slack_ns=0.005816 hold_slack_ns=0.007584
                 FAIL  electrical  port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], tm_rd_lane[1]
  hif_top        PASS  electrical  13 of 14 items (the fourteenth was a stale pending row)
                 fail setup/func/SS: -0.17337 ns, u_tm.queue_word[98] to u_tm.g_bank[1].u_bank.u_ram/wd_in[98]; 552 of 31356 endpoints miss
                 fail output_setup/func/SS: -0.18609 ns, u_tm.g_spine[0].spine_q[208] to scan_out[3]
                 fail hold/func/FF: -0.001062 ns, u_tm.g_bank[3].raw_q to u_tm.g_bank[3].u_bank.u_ram/wd_in[58]

================================ ============ ============ ============ ============
figure                           part-6       part-7       top-6        top-7
================================ ============ ============ ============ ============
setup WNS, sign-off SS (ps)      +6.8         +5.8         -494.1       -186.1
setup inside the top (ps)                                  -107.0       -173.4
hold WNS, sign-off (ps)          +9.9         +7.6         +10.7        -1.1
electrical                       pass         2 ports      fail         pass
router violations                0            0            0            0
cells                            91,401       91,465       99,626       100,531
================================ ============ ============ ============ ============

The two builds differ because run part-6's stages were made by several
versions of the flow. The pending list follows the fresh build, which is
what CI reproduces. The top's write data from the queue to the banks is again
its worst internal path, so the next step is a register for the write word
at each column pair, as the read side has.
