mutants-02: the SRAM duty check against the tracker's enable mutant
===================================================================

The sign-off's control draw leaves two survivors in ``fbs``. The open-run mutant (103) has its
proof of port equivalence (``prove-open-run``). The other, mutant 106, is
``rtl/fbs_ms.sv:461: u_ms.track_read stuck at 1 in 'track_read | issue', in the logic of
u_ms.u_trk.u_clock_gate.enable``. In the mutated model of the release run (``signoff-12``,
``mutants/mutated.v`` of ``fbs``) the stuck input feeds the OR whose output is the tracker
wrapper's whole enable: the clock gate's ``ENA`` and the write term ``enable && issue`` both read
it. So the mutant reads the tracker in every cycle; no register takes the extra read data, and
no port shows a difference. No bench test can catch it, and the bench is locked.

The plan fixes each SRAM port's duty on the workload run (section "SRAM clock gates", table of
expected saving by SRAM port), since each port's clock gate is there to save the power of the
idle cycles. ``make sram-duty`` runs the unchanged bench's ``test=workload`` under a monitor
(``scripts/sram_duty_tb.sv``) that counts the core clock edges at which each of the 17 ports'
enables is high, and ``scripts/sram_duty.py`` holds each port to the plan's figure plus one point
(``scripts/sram_duty.tsv``). ``tests/cases/mutants/tracker_enable.patch`` holds the wrapper's
enable at 1, as mutant 106 does.

Results, on the tree of commit ce2af08 (RTL of the freeze d1a2e7d):

.. code-block:: text

   sram-duty      tracker  5035 of 17155 edges  29.35%  ceiling 30.3%   17 ports within their ceilings
   eco-sram-duty  tracker  5035 of 17155 edges  29.35%  ceiling 30.3%   17 ports within their ceilings
   sram-duty-bad  tracker_enable.patch: sram_duty: duty over ceiling: tracker 100.00% over 30.3%
                  missing_port.log: sram_duty: no duty for port tracker
                  unparsed.log: sram_duty: unparsed duty line: DUTY tracker 5035 of 17155
                  failed_bench.log: sram_duty: the bench run did not pass
                  over.log: sram_duty: duty over ceiling: dq_hi_read 16.03% over 15.7%
                  twice.log: sram_duty: port tracker reported twice

Every port's measured duty equals the plan's figure to its first decimal: fault buffer banks
19.79%, descriptor queue ports 14.68%, tracker 29.35%, table reads 65.78%, table writes 40.93%,
12.35%, 0.87% and 0.83%, in both revisions. The check catches any mutant that raises a port's
enable on the workload run past its ceiling. The sign-off's mutant run reads only the locked
bench, so its count still names mutant 106 a survivor.
