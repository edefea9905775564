signoff-24: release run of the mended tree
==========================================

The release run was made from a clean clone of commit dd6e705 in ``../rel16``, a folder beside the
project's checkout, so that the sign-off's ``lock`` check finds the locked files, with an empty build
folder and the layouts built at 4 threads, as the working build's::

    git clone <project> ../rel16 && cd ../rel16
    FLOW_THREADS=4 make signoff SIGNOFF_ARGS=--release

The commits after dd6e705 change records and documents only. The run rebuilt all five layouts and ran
every own check of them (about an hour, beside the last two runs of ``signoff-23``); the final DEFs of
the base, the write-upgrade and the metal-only layouts are byte for byte those of the working build.
It then signed off the levels three at a time with five jobs each. At 01:35 UTC, 2 h 53 min after the
start, nine levels had ended, each with SIGNOFF PASS; ``fbs_wide_1g``, the last in the list, was still
running when the run was last read, so its verdict under the release bars is not known here
(its ``signoff-22`` run passed). The verdict lines::

    SIGNOFF PASS fbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fbs_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fbs_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fbs_eco_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fbs_meco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fbs_meco_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fbs_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fbs_compact_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fbs_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``lock`` and ``record`` lines of each level that ended::

    fbs             PASS lock 3 of 3  PASS record 21 of 21
    fbs_1g          PASS lock 3 of 3  PASS record 21 of 21
    fbs_eco         PASS lock 2 of 2  PASS record 23 of 23
    fbs_eco_1g      PASS lock 2 of 2  PASS record 23 of 23
    fbs_meco        PASS lock 2 of 2  PASS record 22 of 22
    fbs_meco_1g     PASS lock 2 of 2  PASS record 22 of 22
    fbs_compact     PASS lock 3 of 3  PASS record 22 of 22
    fbs_compact_1g  PASS lock 3 of 3  PASS record 22 of 22
    fbs_wide        PASS lock 3 of 3  PASS record 22 of 22

Every level that ended compared the lock and passed it, and every recorded figure came out equal to
``signoff-22`` (base and derivatives) and ``signoff-23`` (revisions).

``fbs_compact``'s hold at FF (+10.4 ps, 0.5 ps over its floor) runs from the input ``fi_data[26]`` to a
fault-input entry register whose clock gate hangs behind the balance step's buffer
``clkbuf_balance_6``: the capture clock reaches that register 26 ps after the clock of
``u_fi.read_pointer[1]``, to which the input delay refers, and a hold buffer stands on the path::

    u_fi.read_pointer[1]$_SDFFE_PP0P_/CLK                       0.1222  (input delay's reference)
    fi_data[26] -> input210 -> hold5119 (HB3xp67)           -> 0.1720  arrival
    clkbuf_balance_6 -> u_fi.g_stream[0].g_entry[1].u_clock_gate -> clkbuf_leaf_0__07559_
    u_fi.g_stream[0].g_entry[1].data[26]$_DFF_P_/CLK            0.1483
    hold/func/FF 0.010421 ns (at least 0)
