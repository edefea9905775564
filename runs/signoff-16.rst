signoff-16: the release run of release 1.3
===========================================

The release run: in a fresh clone of commit ``79f3519`` with an empty build folder,

::

    make signoff SIGNOFF_ARGS=--release

which rebuilt everything from synthesis, ran every own check of the three revisions and signed off
all six levels under the release bars, three at a time with five jobs each, in 77 min 48 s. A CI run
(``ci-1.3b``) ran beside it at a lower priority for its last 17 minutes.

::

    SIGNOFF PASS fbs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fbs_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS fbs_meco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS fbs_1g: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fbs_eco_1g: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS fbs_meco_1g: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Every recorded figure equals ``signoff-14``'s and ``signoff-15``'s (``record``: 21 of 21 items at
``fbs`` and ``fbs_1g``, 23 of 23 at ``fbs_eco`` and ``fbs_eco_1g``, 22 of 22 at ``fbs_meco`` and
``fbs_meco_1g``), so the layouts rebuilt from the committed files are the recorded ones. The clone
stood outside the project's usual folder, so the sign-off found no lock to compare and marked
``lock`` not applicable; ``signoff-14`` and ``signoff-15`` compared the lock and passed it.
Commits after ``79f3519`` change CI's lanes, the spare checks that CI runs on the placed layout,
the records and the documents; none changes the flow, the stages or the sign-off configurations.

``make handoff`` in the same checkout afterwards (``handoff-1.3``) built the views of the three
revisions at both grades in about one minute. Each revision's abstract has the base's outline
(179.28 by 149.04 um), 960 pins with the same shapes and the notch on 10 layers, and the grade
checks passed for all three. ``fbs_meco``'s hand-off carries ``change/`` with the changed masks
(M1 to M6 and V1 to V5 changed, M7 to M9 and V6 to V9 not), the spare mapping with distances, the
52 routed nets, the register pairing and the equivalence verdict (EQUIVALENT).
