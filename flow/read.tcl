# Kit views, LVT and SLVT, at the corners named in corners (the slow one by default)
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
if {![info exists corners]} { set corners SS }

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# SRAM masters of the layout: the base's two unless a derivative names its own
set sram_masters {fakeram_256x64 fakeregfile_128x64}
if {[info exists ::env(SRAM_MASTERS)]} { set sram_masters $::env(SRAM_MASTERS) }
foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
}

# Libraries by corner
# The SRAMs have one typical view, which serves every corner under its own derate.
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {LVT SLVT} {
        foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
            read_liberty {*}$corner_option $library
        }
    }
    foreach master $sram_masters {
        read_liberty {*}$corner_option $platform/lib/NLDM/$master.lib
    }
}

# Scripts of a derivative
# A derivative keeps the scripts and settings whose rules differ from the base's in a folder of its own under
# flow/, and shares the rest. FLOW_VARIANT lists the folders to search, nearest first, so that a derivative
# of a derivative takes its parent's script before the base's.
proc flow_script {name} {
    if {[info exists ::env(FLOW_VARIANT)]} {
        foreach variant $::env(FLOW_VARIANT) {
            set own flow/$variant/$name
            if {[file exists $own]} { return $own }
        }
    }
    return flow/$name
}

# Settings that give a balance target name a balance step of the derivative's own. A missing script stops the
# stage, since a tree left unbalanced would pass unnoticed until sign-off.
proc tree_balance_script {} {
    set script [flow_script tree_balance.tcl]
    if {![file exists $script]} { error "cts: the settings give a balance target, but no tree_balance.tcl is found" }
    return $script
}

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
