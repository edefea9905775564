ci-1.2: CI of release 1.2 under its 20-minute aim
=================================================

Each run is ``.ci/run`` in a fresh clone with an empty ``HOME`` and an empty build folder, alone
on the machine. CI prints each step's seconds from commit f5d753e on; the two lanes run side by
side, so the longer lane sets the time.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Result
     - Time
   * - ``ci-1.2a``
     - 85c33bd
     - SRAM duty check, four-state release comparisons
     - 30 passed, 0 failed
     - 29 min 24 s
   * - ``ci-1.2b``
     - f5d753e
     - early sign-off at all four levels; step times printed
     - 31 passed, 0 failed
     - 30 min 19 s
   * - ``ci-1.2c``
     - 8ace650
     - one build of the base RTL's trace bench, copied to the three comparisons that use it;
       Verilator compiles with four jobs in place of two
     - 31 passed, 0 failed
     - 20 min 24 s
   * - ``ci-1.2``
     - 821d575
     - each revision's two early runs side by side
     - 31 passed, 0 failed
     - 16 min 8 s

Most of the time went to compiling the Verilator benches: the ECO bench took 255 to 275 s to
compile on two jobs, the base bench about 100 s, and the base RTL's bench was compiled three
times for the loop, release and ECO trace comparisons. Step times in seconds:

.. code-block:: text

   step                        ci-1.2b ci-1.2c ci-1.2
   ci-signoff                      516    517    508   (base lane)
   early                           264    239    110
   bench-bad                       326    163    133
   prove-open-run-bad              119    119     83
   eco-trace-compare               238    123    129   (ECO lane)
   eco-release-compare             557    313    301
   eco-early                       141    129     57
   trace-compare                   223     57     53
   trace-compare-bad               119     64     51
   release-compare                 220     66     49
   release-compare-bad             125     76     54

The base lane is now the longer one, and its sign-off step, whose mutant run takes about 8.5
minutes on seven jobs, is half of it.
