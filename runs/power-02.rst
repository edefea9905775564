power-02: SRAM clock gates
==========================

``power-01`` showed that the 17 SRAM clock pins draw 36.58 mW of the 81.06 mW, 2.15 mW each,
whatever their ports do, while the ports are enabled 0.8% to 65.8% of the workload run. We
gated each pin by its own port's enable through ``fbs_clock_gate``: the RAMs' ``clk`` by
``enable``, the register files' ``rclk`` by ``read_enable`` and ``wclk`` by ``write_enable``,
with ``scan_en`` on every gate's test enable. The RAM model leaves its output unknown after a
cycle without a read, so holding it instead changes nothing that the design reads. The tree
placed each gate beside its macro's clock pin (an ``ICGx2``) and fed the gates of a macro from a
``BUFx4`` beside them, hung on the net above the nearest register leaf.

The layout went to GDS at commit cdbe392 without the register gates of ``power-03``, and
``signoff run --only power,slack,clocks,electrical`` judged it (10 min 24 s).

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   figures: power_mw=54.662 period_ns=1.25 setup_slack_ns=0.1307 hold_slack_ns=0.004509

.. list-table:: Power at TT on the workload run (mW)
   :header-rows: 1

   * - Group
     - ``power-01`` (release 1.0.1)
     - ``power-02``
   * - SRAM clock pins
     - 36.58
     - 10.44
   * - SRAM fixed, leakage and pins
     - 34.56
     - 34.49
   * - Clock tree
     - 2.55
     - 2.44
   * - Flops
     - 6.01
     - 5.99
   * - Logic and standard-cell leakage
     - 1.36
     - 1.31
   * - Total
     - 81.06
     - 54.66

The clock pins fell by 26.14 mW, as the duties predicted (26.15 mW), and the block stood at
54.66 mW against the 65.0 mW target. Setup at SS was +130.7 ps.

Hold at FF fell to +4.5 ps, under release 1.0.1's +9.1 ps, which this release must keep. The
worst paths ran from ``fi_data`` into the fault-ingress entries. The repair on extracted wires
had a hold margin of 5 ps, and the sign-off's extraction read those paths about 4 ps worse than
the router's own, which gave +8.6 ps. The margin went to 14 ps for ``power-03``.
