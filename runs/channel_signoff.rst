Partition sign-off
==================

The partition's layout of commit ``a588c5e`` (RTL of ``1b7dc1a``, constraints
of ``8993e21``) was given to the sign-off command whole, with ``--record``.
The verdict was::

   SIGNOFF PASS btc_channel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: ... synth_cells=16095 die_area_um2=12426 core_area_um2=12186 cell_area_um2=3631
            power_mw=34.516 period_ns=0.9375 setup_slack_ns=0.003043 hold_slack_ns=0.010077

The figures of this run are in ``signoff.csv`` beside this file.

Two earlier runs decided the changes that led to it. A whole run on the layout
of ``5632983`` with the RTL of ``f02841f`` failed three checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - Cause and fix
     - After
   * - ``rtl``
     - 784 of 4519 registers differ, 883 unpaired
     - The RTL's default was 32 parked lookups and the layout had 48; the
       default is now 48 (``1b7dc1a``)
     - 6 of 6 items pass
   * - ``ir``
     - 1.33% (VDD) and 1.29% (VSS) at the FIFO and tag store pins, against
       the 1.0% share
     - Two thin straps fed each small macro; the SRAM grid's M5 straps are now
       0.216 um every 1.35 um (``a588c5e``)
     - 0.49% (3.45 mV)
   * - ``record``
     - no row in ``runs/signoff.csv``
     - this run, with ``--record``
     - written

The sign-off command does not measure the targets that the project's own
scripts must cover, and those scripts do not exist yet. From the flow's clock
report at the slow corner, ``ch_clk`` spreads over 78 to 81 ps at the
registers (budget 80 ps) and its insertion reaches 365 ps with the late derate
(budget 350 ps), so the partition is not closed against those targets. The
top has not been given to the sign-off command as a whole.
