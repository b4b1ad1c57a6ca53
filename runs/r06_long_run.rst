r06: the long run and the cost of a mode switch
===============================================

``make long-run`` replays the case ``long_run`` at the pins: four slots of
255 blocks with the minimum blank of 8, epochs of 256 blocks, a mode switch
at every boundary (100 in all) and a sample clock 500 ppm fast. The bench
reads the sample FIFO's high water through ``SMP_STATUS`` every 10 epochs.

At commit 680f82e the high water rose steadily::

    LONG RUN 100 mode changes, smp_ppm 500, high water by window: 12 14 17 20 23 26 29 32 35 38 38

The same case at 0 ppm stayed at 8, so the catch-up rounds did not drain
the fast clock's surplus together with the switches. Each switch cost about
2.3 samples: ``epoch_control`` waited for the first round of the new epoch
to be due (8 core cycles after the last round), only then moved the mux,
and then waited 8 more cycles. A slot drains 4 samples against 2.04 from the
fast clock, so one switch a slot was more than it could take.

The mux request now moves right after the epoch's last round, as the
specification's Mode switch section says, and the 8-cycle spacing counts
from that round, so the clock stop overlaps it. A switch then costs about
1.1 samples on average. A write of ``CORE_CTRL.mode`` that arrives after the
last round still switches at the first round, as before.

After the change (commit cab07bd)::

    LONG RUN 100 mode changes, smp_ppm 500, high water by window: 9 9 9 9 9 9 9 9 9 9 9
    PASS LONG RUN sample FIFO bounded, high water 9 then 9, limit 22

The eight bench runs and the switch bench pass unchanged.
