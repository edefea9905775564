signoff-09: release 1.1 recorded
================================

``make signoff SIGNOFF_ARGS=--record`` ran on the tree of commit e109ea7 (the clock tree with
``ICGx8DC`` SRAM gates of commit 07666c6, and the frozen exceptions regenerated from this run's
own ECO stage before the ECO's sign-off began). It rebuilt the base from synthesis, applied the
ECO to the new routed database, ran the own checks of both revisions and both whole sign-offs,
and wrote the new figures into ``runs/signoff.csv``. It took 47 minutes.

Against ``power-03``, the one change is the SRAM gate, an ``ICGx8DC`` in place of an ``ICGx2``.
The SRAM clock pins came 255.1 to 275.6 ps after the edge at SS, against 297.5 to 315.0 ps, with
the registers at 220.6 to 240.5 ps. Setup at SS rose from +129.6 to +158.0 ps, the hold buffers
fell from 3,808 to 3,288, and the power stayed at 53.02 mW (53.03 mW).

.. code-block:: text

   fbs      scan: PASS, 8 chains of 952 952 952 952 952 952 952 279 flops shifted 968 cycles
   fbs      check-reset-x: no control output unknown after reset
   fbs      prove-open-run: PASS: no compared port can differ in any frame (24 s in all)
   fbs      loop: table 450.3 ps, write_gate 895.5 ps, read_gate 283.4 ps (SS, routed)
   fbs      trace: PASS 12 runs, 157152 core cycles equal
   fbs      clock-arrivals: PASS (SS, TT, FF)
   fbs_eco  scan: PASS, 8 chains of 954 954 954 954 954 953 954 279 flops shifted 970 cycles
   fbs_eco  loop: table 256.8 ps, to_scheduler 121.0 ps, to_replay 104.4 ps (SS, routed)
   fbs_eco  eco-prove-open-run: PASS: no compared port can differ in any frame (17 s in all)
   fbs_eco  eco-except: PASS 13 flops and 28 removed cells, as the ECO stage lists them
   fbs_eco  trace: PASS 12 runs, 192704 core cycles equal
   SIGNOFF PASS fbs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fbs_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fbs`` 1.0.1 (``signoff-07``)
     - ``fbs`` 1.1
     - ``fbs_eco`` 1.0.1
     - ``fbs_eco`` 1.1
   * - Power at TT
     - 81.06 mW
     - 53.02 mW
     - 81.10 mW
     - 53.06 mW
   * - Setup at SS
     - +137.3 ps
     - +158.0 ps
     - +137.4 ps
     - +138.4 ps
   * - Hold at SS and FF
     - +28.6, +9.1 ps
     - +34.9, +13.5 ps
     - +29.4, +9.9 ps
     - +30.6, +10.6 ps
   * - IR drop, VDD and VSS
     - 1.10%, 1.09%
     - 0.99%, 0.78%
     - 1.10%, 1.09%
     - 0.99%, 0.78%
   * - Synthesized cells
     - 33,521
     - 31,762
     - 34,049
     - 31,732
   * - ECO cells added, moved and resized
     -
     -
     - 274
     - 299
   * - Lines and branches covered
     - 100%, 100%
     - 99.4%, 99.0%
     - 100%, 100%
     - 99.5%, 99.0%
   * - Mutants over all and in control
     - 30 of 30, 19 of 20
     - 29 of 30, 18 of 20
     - 30 of 30, 19 of 20
     - 29 of 30, 18 of 20

Clock skew was 17.4 ps (19.1 ps in the ECO revision) and port skew 8.4 ps, with a clock slew of
35.7 ps at TT. Cycles per fault and map-done to replay stay at 1.60 and 5. The coverage lost is
the SRAM models' idle branches, which the gated clocks no longer reach. The new survivors are
mutants that the gating made unobservable; the verification document gives each cause. Hold
at FF is no smaller than release 1.0.1's in either revision.
