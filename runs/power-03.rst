power-03: register clock gates
==============================

After the SRAMs, the flops draw the most that can still be saved: 6.0 mW for 6,943 flops, about
1.0 microwatt each whatever their data do, since nearly all of it is the clock pin. ``power-01``
lists the register groups. We gated the groups that load together and hold for many cycles,
with one gate for each enable:

.. list-table::
   :header-rows: 1

   * - Group
     - Enable
     - Gates
     - Flops
     - Flop power in ``power-01`` (mW)
   * - Fault-ingress entries (``u_fi.g_stream[*].g_entry[*]``)
     - stream accepts into this entry
     - 8
     - 512
     - 0.506
   * - Descriptor registers (``u_ms.g_descriptor[*]``)
     - reset, or issue to this port
     - 4
     - 512
     - 0.504
   * - Fault-buffer write line slots (``u_fb.g_write_slot[*]``)
     - fault taken into this slot
     - 4
     - 256
     - 0.257
   * - Fault-buffer read line (``u_fb.u_read_line_clock_gate``)
     - line moved or bank data returned
     - 1
     - 200
     - 0.199

A stream takes about one fault in six cycles while faults arrive and none in the idle parts
of the workload run, so each enable is high in a small part of the run. We expected about
1.3 mW from the flops and their leaves, against a few microwatts for the 17 gates. The
activity of the run below gives the enables' duties: 5.0% for each entry, 3.7% for each
descriptor register, 10.0% for each write slot and 9.8% for the read line. The
free-running bitmaps (``u_ms.free_map``, ``u_ms.issued``) have a separate enable for every bit,
and the counters and pipeline registers change too often to pay, so they stay as they are. The
hold repair on extracted wires got a margin of 14 ps (``power-02``).

The layout went to GDS at commit 1e6420e, and the whole sign-off of ``fbs`` ran on it (19 min).
Every check passed but the record, whose figures moved as expected:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1123 s
   FAIL  record       18 of 21 items passed, 0 s
           fail power_mw: 53.028, recorded as 81.061 (within 1.62)
           fail synth_cells: 31762, recorded as 33521 (within 670)
           fail wire_length_um: 2.9252e+05, recorded as 3.0699e+05 (within 6.14e+03)

.. list-table:: Power at TT on the workload run (mW)
   :header-rows: 1

   * - Group
     - ``power-02``
     - ``power-03``
   * - SRAM clock pins
     - 10.44
     - 10.44
   * - SRAM fixed, leakage and pins
     - 34.49
     - 34.49
   * - Clock tree
     - 2.44
     - 2.10
   * - Flops
     - 5.99
     - 4.70
   * - Logic and standard-cell leakage
     - 1.31
     - 1.30
   * - Total
     - 54.66
     - 53.03

The gates saved 1.63 mW: 1.28 mW in the flops and 0.34 mW in the clock tree. The gated
registers lost their load multiplexers, so synthesis gave 31,762 cells against 33,721 with the
SRAM gates alone. Setup at SS was +129.6 ps, hold +35.7 ps at SS and +14.5 ps at FF.

The project's clock report (``make clock-arrivals``) then showed the SRAM clock pins 297.5 to
315.0 ps after the clock edge at SS, while the registers came at 219.0 to 240.7 ps. The ``ICGx2``
took about 85 ps to drive a macro pin of 25 fF and its wire. Every SRAM input needed that much
more hold, and 3,808 hold buffers stood in the layout against 1,980 in release 1.0.1. The next
layout takes an ``ICGx8DC`` (about 33 ps). Hanging the gates straight on the feed net put the
SRAMs inside the registers' spread, but the long spurs on the feed nets then spread the
free-running registers to 45.6 ps, so the ``BUFx4`` stays.
