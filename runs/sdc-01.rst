sdc-01: the constraints with SRAM_MASTERS, against release 1.4's
================================================================

The constraints now take the SRAM masters of the derate from ``SRAM_MASTERS`` (review item R5). We read
the base's synthesized netlist with release 1.4's constraints (``git show 740b926:constraints/fbs.sdc``)
and with the current ones (unchanged since 6370dd1), in the modes ``func`` and ``shift``, and wrote each back as the timer holds
it (``scripts/write_constraints.tcl``, ``write_sdc -digits 4``)::

    FLOW_BUILD=build/flow SIGNOFF_MODE=func SDC_IN=old.sdc SDC_OUT=func_old.sdc \
        openroad -exit -no_init scripts/write_constraints.tcl

Both modes' files are equal but for the date line that ``write_sdc`` writes: 2,912 lines in func and 2,913 in shift, with the
derate on the two masters of the base only::

    set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
    set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
    set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
    set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]

On ``fbs_wide``'s netlist with its three masters in ``SRAM_MASTERS`` the same file carries two more
lines, for ``fakeram7_256x256``. The released layouts' final DEFs are equal byte for byte to release
1.4's (``wide-01``, and the release run ``signoff-20``). This comparison is a record, not a make target,
since it needs release 1.4's constraints from the history.
