signoff-13: the release form again, with the checks added after signoff-12
==========================================================================

``make signoff SIGNOFF_ARGS=--release`` ran once more in a fresh clone of commit 75c1c3a with an
empty build folder, alone on the machine. Since ``signoff-12`` (07b05ef) the target's own checks
gained the SRAM duty check and the four-state release comparison of each revision, and CI
gained the early sign-off at every level; the flow, the ECO stage and the sign-off
configurations are unchanged. All four levels ended in SIGNOFF PASS, and the record check found
every recorded figure equal to ``runs/signoff.csv``. It took 53 min 2 s; ``signoff-12`` took
87 min 7 s while other runs shared the machine.

.. code-block:: text

   fbs      scan: PASS, 8 chains of 933 934 934 933 934 934 934 279 flops shifted 950 cycles
   fbs      sram_duty: 17 ports within their ceilings
   fbs      prove-open-run: PASS: no compared port can differ in any frame (14 s in all)
   fbs      trace: PASS 12 runs, 157152 core cycles equal        (two states, then four)
   fbs_eco  scan: PASS, 8 chains of 935 935 936 936 935 935 935 279 flops shifted 952 cycles
   fbs_eco  sram_duty: 17 ports within their ceilings
   fbs_eco  eco-prove-open-run: PASS: no compared port can differ in any frame (13 s in all)
   fbs_eco  eco-except: PASS 11 flops and 33 removed cells, as the ECO stage lists them
   fbs_eco  trace: PASS 12 runs, 192704 core cycles equal        (two states, then four)
   clock-arrivals: PASS (SS, TT, FF at each period)
   PASS  record       21 of 21 items passed (fbs, fbs_1g)
   PASS  record       23 of 23 items passed (fbs_eco, fbs_eco_1g)
   SIGNOFF PASS fbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fbs_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fbs_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fbs_eco_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
