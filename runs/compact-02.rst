compact-02: a tighter bound for the tree builder
================================================

``compact-01`` met every timing item, but its clock skew figure at the sign-off was 20.7 ps at SS
against the derivative's 20 ps. The tree builder had reported 12.7 ps by its own estimate with the base's
bound of 50 ps, so the first attempt asked it for 8 ps (``tree_max_skew`` in the derivative's settings),
with the floorplan and everything else as in ``compact-01``.

The builder did not take the bound as a skew aim. Its report (``4_cts.log``) reads:

::

    [INFO CTS-0911] The tree is balanced: 39 ps are kept back for what cells, legalizing and routing
    may add to a tree with skew on purpose (they mostly add less), which takes up the limit of 8 ps.
    [INFO CTS-0901]  Latency 235.5 - 250.2 ps, skew 14.7 ps, ...

.. list-table::
   :header-rows: 1

   * - Bound
     - Builder's latency (ps)
     - Builder's skew (ps)
     - Flow setup after the tree, SS, 1.0 ns
     - Flow setup on extracted wires
   * - 50 ps (``compact-01``)
     - 227.7 to 240.4
     - 12.7
     - +77.2 ps
     - +108.6 ps
   * - 8 ps
     - 235.5 to 250.2
     - 14.7
     - +64.6 ps
     - +110.1 ps

The tighter bound made the builder's own skew and latency worse, so it is no lever for the sign-off's
figure. The sign-off's clock check was started on this layout and stopped when the next attempt
replaced it, so no sign-off figure stands for it. The bound went back to the base's 50 ps.
