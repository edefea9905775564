# Synthesis of fbs at the slow corner, with arguments: top, netlist, stages folder, reports folder, SDC, RTL files
lassign $argv top netlist stages reports sdc
set rtl_files [lrange $argv 5 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Libraries, LVT first
foreach vt {LVT SLVT} {
    foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz
                   OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
        read_liberty $libs/asap7sc7p5t_[subst $group]
    }
}
set sram_masters {fakeram_256x64 fakeregfile_128x64}
if {[info exists ::env(SRAM_MASTERS)]} { set sram_masters $::env(SRAM_MASTERS) }
foreach master $sram_masters {
    read_liberty $libs/$master.lib
}

# Cells barred
# DFFHQx4 and DFFLQx4 have no scan twin, and the fractional sizes are left out as in the kit's own flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# Registers as written
# The register check of sign-off pairs each register of the RTL with one flop, so none may be joined or dropped.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# Effort
# The base and the derivatives take the default effort. The write-upgrade ECO names its own (SYNTH_EFFORT), chosen
# for the netlist whose nets the base's routed database already holds most of (runs eco-06).
if {[info exists ::env(SYNTH_EFFORT)]} {
    synthesize -stages $stages -effort $::env(SYNTH_EFFORT)
} else {
    synthesize -stages $stages
}

report_cell_usage > $reports/cells.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 > $reports/timing.rpt
report_wns > $reports/wns.rpt
write_netlist $netlist
