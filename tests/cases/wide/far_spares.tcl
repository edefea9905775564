# Bad case for the spare check's reach: every cluster west of x = 80 um taken out of the wide-memory
# derivative's layout. Environment: FLOW_BUILD, BAD_DEF_IN, BAD_DEF_OUT
source flow/read.tcl
read_def $::env(BAD_DEF_IN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set removed 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [lindex [$inst getLocation] 0] < 80 * $units} {
        foreach iterm [$inst getITerms] { $iterm disconnect }
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {$removed == 0} { error "far spares: no spare west of 80 um" }
puts "far spares: $removed spares taken out"
write_def $::env(BAD_DEF_OUT)
