signoff-11: release 1.2 recorded at both grades
===============================================

``make signoff SIGNOFF_ARGS=--record`` ran on the tree of commit e569081: the RTL freeze of
release 1.2 (d1a2e7d), the flow at 1.0 ns with the SRAM gates fed one tree level higher and the
13 ps hold margin, the ECO stage with its SLVT swap, and the frozen exceptions regenerated from
the same ECO stage's output before the run. It rebuilt both revisions from synthesis, ran the own
checks of both with the loop slack and the clock arrivals once per grade, and signed off the four
levels two at a time, seven jobs each. It took 92 min 37 s.

.. code-block:: text

   fbs      scan: PASS, 8 chains of 933 934 934 933 934 934 934 279 flops shifted 950 cycles
   fbs      prove-open-run: PASS: no compared port can differ in any frame (43 s in all)
   fbs      prove-descriptor-hold: PASS: no output of fbs_ms can differ in any frame, given that read
            data change only at an edge of the gated read clock, with scan_en = 0
   fbs      trace: PASS 12 runs, 157152 core cycles equal
   fbs      loop: core_clk period 1250 ps: table 414.7 ps, t1_stage 345.3 ps (worst group)
   fbs      loop: core_clk period 1000 ps: table 164.7 ps, t1_stage 95.3 ps (worst group)
   fbs      clock-arrivals: PASS (SS, TT, FF at each period)
   fbs_eco  scan: PASS, 8 chains of 935 935 936 936 935 935 935 279 flops
   fbs_eco  loop: core_clk period 1250 ps: table 373.4 ps, to_scheduler 292.8 ps, to_replay 301.6 ps
   fbs_eco  loop: core_clk period 1000 ps: table 123.4 ps, to_scheduler 42.8 ps, to_replay 51.6 ps
   fbs_eco  eco-prove-open-run: PASS: no compared port can differ in any frame (34 s in all)
   fbs_eco  eco-except: PASS 11 flops and 33 removed cells, as the ECO stage lists them
   fbs_eco  trace: PASS 12 runs, 192704 core cycles equal
   SIGNOFF PASS fbs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fbs_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fbs_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fbs_eco_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fbs`` 1.1
     - ``fbs``
     - ``fbs_1g``
     - ``fbs_eco`` 1.1
     - ``fbs_eco``
     - ``fbs_eco_1g``
   * - Period
     - 1.25 ns
     - 1.25 ns
     - 1.0 ns
     - 1.25 ns
     - 1.25 ns
     - 1.0 ns
   * - Setup at SS
     - +158.0 ps
     - +321.0 ps
     - +71.0 ps
     - +138.4 ps
     - +282.6 ps
     - +32.6 ps
   * - Hold at SS and FF
     - +34.9, +13.5 ps
     - +33.7, +13.8 ps
     - +33.7, +13.8 ps
     - +30.6, +10.6 ps
     - +33.6, +13.6 ps
     - +33.6, +13.6 ps
   * - Power at TT, workload at the level's period
     - 53.02 mW
     - 52.98 mW
     - 57.35 mW
     - 53.06 mW
     - 53.02 mW
     - 57.40 mW
   * - IR drop, VDD and VSS
     - 0.99%, 0.78%
     - 0.72%, 0.79%
     - 0.76%, 0.87%
     - 0.99%, 0.78%
     - 0.72%, 0.79%
     - 0.76%, 0.87%
   * - Synthesized cells
     - 31,762
     - 31,069
     - 31,069
     - 31,732
     - 31,045
     - 31,045
   * - ECO cells added, moved and resized
     -
     -
     -
     - 299
     - 340
     - 340
   * - Lines and branches covered
     - 99.4%, 99.0%
     - 99.4%, 99.0%
     - 99.4%, 99.0%
     - 99.5%, 99.0%
     - 99.5%, 99.0%
     - 99.5%, 99.0%
   * - Mutants over all and in control
     - 29 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The power check's period item passed at all four levels: the 1 GHz levels ran the workload in
17,393 ns and the 800 MHz levels in 21,443 ns, each at its own period (G1). FF hold is the same at
both grades, since the layout is one, and stays above +9.1 ps (``fbs``) and +9.9 ps (``fbs_eco``)
(G2). Clock skew was 35.5 ps and port skew 19.6 ps, with a clock slew of 38.9 ps at TT, against
17.4, 8.4 and 35.7 ps in release 1.1. Cycles per fault and map-done to replay stay at 1.60 and 5.
The synthesized cells fell by 693, the 128 flops of the descriptor queue's holding register and
their select among them.
