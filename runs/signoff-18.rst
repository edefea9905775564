signoff-18: the release run of 1.4
==================================

The release run was made from a clean clone of commit 740b926 in ``../rel14``, a folder beside the
project's checkout, so that the sign-off's ``lock`` check finds the locked files (review item L1), with an
empty build folder and the flow's default of 8 threads::

    git clone <project> ../rel14 && cd ../rel14
    make signoff SIGNOFF_ARGS=--release

It rebuilt all four layouts, ran every own check of them, and signed off the eight levels, three at a
time with five jobs each. It took 102 min 33 s, beside CI (``ci-1.4``) at low priority, and ended with
exit status 0. The verdict lines::

    SIGNOFF PASS fbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fbs_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fbs_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fbs_eco_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fbs_meco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fbs_meco_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fbs_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fbs_compact_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``lock`` and ``record`` lines of each level::

    fbs            PASS lock 3 of 3   PASS record 21 of 21
    fbs_1g         PASS lock 3 of 3   PASS record 21 of 21
    fbs_eco        PASS lock 2 of 2   PASS record 23 of 23
    fbs_eco_1g     PASS lock 2 of 2   PASS record 23 of 23
    fbs_meco       PASS lock 2 of 2   PASS record 22 of 22
    fbs_meco_1g    PASS lock 2 of 2   PASS record 22 of 22
    fbs_compact    PASS lock 3 of 3   PASS record 22 of 22
    fbs_compact_1g PASS lock 3 of 3   PASS record 22 of 22

So every level compared the lock and passed it, and every recorded figure of the six released levels
(``signoff-14``, ``signoff-15``) and of the derivative (``signoff-17``) came out equal. The four final
DEFs of this checkout are equal byte for byte to those of the working build, and the base's to the one
built from 79f3519 (``base-def-01``). Every own check passed, among them the derivative's source
comparison (56 files), scan shift (8 chains, 955 cycles), floorplan check, spare check and reset check,
and the loop slack of all four layouts at 1.25 and 1.0 ns.

``make handoff`` in the same checkout is recorded below.

Hand-off
--------

``make handoff`` in the same checkout, after the release run, took 1 min 2 s and ended with exit status
0. It wrote the views, both grades' constraints and reports of the four layouts into
``build/handoff/``. The abstracts' checks::

    fbs against fbs_eco:
    lef: same outline (179.28 BY 149.04), 960 pins with the same shapes, notch on 10 layers
    fbs against fbs_meco:
    lef: same outline (179.28 BY 149.04), 960 pins with the same shapes, notch on 10 layers
    fbs against fbs_compact, die of flow/compact/settings.tcl:
    lef: outline 160.002 BY 133.11, notch 63.99 x 59.94 um on 10 layers, 960 pins on the reference's
    edges and layers (horizontal notch edge 62, inside 2, north edge 85, south edge 520, vertical notch
    edge 10, west edge 281), 448 of them on the other layer of their edge's pair

The derivative's port slack at 800 MHz in its ``summary.txt`` (ps; setup at SS, hold at FF)::

    mode   period iface   in  out  in_setup in_hold_FF out_setup out_hold_FF
    func     1250 fi     260    4     358.7       15.4     385.6        59.1
    func     1250 ce       4  516     456.1       26.5     433.0        24.1
    func     1250 md       9    1     391.9       24.9     431.3        71.2
    func     1250 rp       1   61     368.5       25.1     448.4        29.1
    func     1250 apb     47   34    5393.8       15.4    5786.3        36.5
