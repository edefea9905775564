signoff-20: the release run of 1.5
==================================

The release run was made from a clean clone of commit 3a091c6 in ``../rel15``, a folder beside the
project's checkout, so that the sign-off's ``lock`` check finds the locked files, with an empty build
folder and the flow's default of 8 threads::

    git clone <project> ../rel15 && cd ../rel15
    make signoff SIGNOFF_ARGS=--release

It rebuilt all five layouts, ran every own check of them, and signed off the ten levels, three at a
time with five jobs each. It took 147 min 36 s, with CI (``ci-1.5``) at low priority beside it for
its first 20 minutes, and ended with exit status 0. The verdict lines::

    SIGNOFF PASS fbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fbs_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fbs_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fbs_eco_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fbs_meco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fbs_meco_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fbs_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fbs_compact_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fbs_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fbs_wide_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``lock`` and ``record`` lines of each level::

    fbs            PASS lock 3 of 3   PASS record 21 of 21
    fbs_1g         PASS lock 3 of 3   PASS record 21 of 21
    fbs_eco        PASS lock 2 of 2   PASS record 23 of 23
    fbs_eco_1g     PASS lock 2 of 2   PASS record 23 of 23
    fbs_meco       PASS lock 2 of 2   PASS record 22 of 22
    fbs_meco_1g    PASS lock 2 of 2   PASS record 22 of 22
    fbs_compact    PASS lock 3 of 3   PASS record 22 of 22
    fbs_compact_1g PASS lock 3 of 3   PASS record 22 of 22
    fbs_wide       PASS lock 3 of 3   PASS record 22 of 22
    fbs_wide_1g    PASS lock 3 of 3   PASS record 22 of 22

So every level compared the lock and passed it, and every recorded figure of the eight released levels
and of the wide-memory derivative (``signoff-19``) came out equal. The final DEFs of the base, the ECO,
the metal-only revision and ``fbs_compact`` in this checkout are equal byte for byte to those built
from 740b926, release 1.4's commit, in another clean clone (sha256 09cf3771c4d4..., 933b58d40256...,
0eaa27d5a93e..., 540d0d3f9fdc...), and ``fbs_wide``'s to the working build's (3a9aea29375d...). Every
own check passed, the ECO spare check among them after fedccf4, and the wide derivative's source
check, pin table, bench, trace comparisons, scan shift, floorplan, spare, reset, track map and lookup
checks, and the loop slack of all five layouts at 1.25 and 1.0 ns.

Hand-off
--------

``make handoff HANDOFF_JOBS=2`` in the same checkout, beside the last levels of the release run, took
3 min 30 s and ended with exit status 0. It wrote the views, both grades' constraints and reports of
the five layouts into ``build/handoff/``. The abstracts' checks::

    fbs against fbs_eco:
    lef: same outline (179.28 BY 149.04), 960 pins with the same shapes, notch on 10 layers
    fbs against fbs_meco:
    lef: same outline (179.28 BY 149.04), 960 pins with the same shapes, notch on 10 layers
    fbs against fbs_compact, die of flow/compact/settings.tcl:
    lef: outline 160.002 BY 133.11, notch 63.99 x 59.94 um on 10 layers, 960 pins on the reference's
    edges and layers (horizontal notch edge 62, inside 2, north edge 85, south edge 520, vertical notch
    edge 10, west edge 281), 448 of them on the other layer of their edge's pair
    fbs_compact against fbs_wide:
    lef: same outline (160.002 BY 133.11), 960 pins with the same shapes, notch on 10 layers

``fbs_wide``'s port slack at 800 MHz in its ``summary.txt`` (ps; setup at SS, hold at FF and SS)::

    mode   period iface   in  out  in_setup in_hold_FF in_hold_SS out_setup out_hold_FF out_hold_SS
    func     1250 fi     260    4     326.1       16.7       38.3     386.1        59.6       114.7
    func     1250 ce       4  516     479.8       22.2       43.2     414.9        31.9        64.4
    func     1250 md       9    1     406.6       18.1       38.6     408.0        80.4       156.2
    func     1250 rp       1   61     382.4       31.8       70.4     405.5        37.8        76.1
    func     1250 apb     47   34    5436.1       16.4       41.4    5806.6        29.5        71.9

The records of this release name the clone's folder relative to the checkout (review item W1).
