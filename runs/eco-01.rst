eco-01: form of the patch, judged by the netlist update
=======================================================

The ECO stage takes the changed registers' input cones from the resynthesized patched RTL by a
netlist update on the base's routed database, which keeps every cell whose signal it still
needs. We judged three forms of the patch by what that update adds and removes, before any
placement, on the base's ``6_final.odb``.

The first form wrote the upgrade row at the walk's last clear, through a select in front of the
descriptor queue's write data, and kept the held page in 36 flops. The queue's write pins then
took new signals, so the update found the hold buffers in front of them dead and removed them,
and hold repair would have had to add them back. The second form moved the select in front of
the entry registers, which keeps the queue's pins on their nets, but still needed the held page
with an enable select on each of its 36 flops. The third form writes the upgrade row at the
walk's first hold, from the clear in T2, so the page needs no storage at all.

.. code-block:: text

   first:  Of 374225 cells 287 go and 398 come   (207 hold buffers among those that go)
   second: Of 374225 cells 29 go and 327 come
   third:  Of 374225 cells 29 go and 227 come    (170 gates and 13 flops of the new netlist)

.. list-table::
   :header-rows: 1

   * - Form
     - Flops added
     - Cells added
     - Cells removed
   * - Row at the walk's end, select at the queue pins
     - 65
     - 398
     - 287
   * - Row at the walk's end, select at the entry registers
     - 49
     - 327
     - 29
   * - Row at the first hold (kept)
     - 13
     - 227
     - 29

The kept form changes the interface rule on when an upgrade descriptor enters the queue (at
the edge after the walk's first hold, not after its last clear), which the interface document
and the plan now state.
