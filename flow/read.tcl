# Kit views, LVT and SLVT, at the corners named in corners (the slow one by default)
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
if {![info exists corners]} { set corners SS }

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef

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
    read_liberty {*}$corner_option $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty {*}$corner_option $platform/lib/NLDM/fakeregfile_128x64.lib
}

# Scripts of a derivative
# A derivative keeps the scripts and settings whose rules differ from the base's in a folder of its own under
# flow/, named by FLOW_VARIANT, and shares the rest.
proc flow_script {name} {
    if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
        set own flow/$::env(FLOW_VARIANT)/$name
        if {[file exists $own]} { return $own }
    }
    return flow/$name
}

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
