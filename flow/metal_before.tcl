# Base of the metal-only change: release 2.0's final DEF, checked against its digest, and its extracted timing
source [file join [file dirname [info script]] setup.tcl]

set level [file dirname $::env(OUTPUT)]
set revision [file tail $level]
set base_def [file join $level 6_metal_base.def]

# The bases file gives, for each revision, the compressed DEF and the SHA-256 of the DEF itself
set base ""
set handle [open $::env(METAL_BASES)]
foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+(\S+)\s+([0-9a-f]{64})$} $line -> name archive digest] && $name eq $revision} {
        set base [list $archive $digest]
    }
}
close $handle
if {$base eq ""} {
    error "$::env(METAL_BASES) names no base for $revision"
}
lassign $base archive digest
if {[file extension $archive] eq ".gz"} {
    exec gzip -dc $archive > $base_def
} else {
    file copy -force $archive $base_def
}
set found [lindex [exec sha256sum $base_def] 0]
if {$found ne $digest} {
    file delete $base_def
    error "$archive gives a DEF with SHA-256 $found, $::env(METAL_BASES) expects $digest"
}
puts "metal_before: $archive, SHA-256 $found as expected"

read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $base_def

# Sign-off's frozen check reads the base as a database, since the platform's LEF that it reads a DEF with lacks the
# kit's TopVia1 array rule of the power grid
write_db [file join $level 6_metal_base.odb]

# The spare check compares each final layout with the list that global placement wrote. A build that starts from
# the base has no such list, so it is written from the base's own spares.
set spare_list [file join $::env(REPORTS_DIR) spares_created.txt]
if {![file exists $spare_list]} {
    set handle [open $spare_list w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_c\d{3}_} [$inst getName]] && ![regexp {_tie_\d+$} [$inst getName]]} {
            puts $handle "[$inst getName] [[$inst getMaster] getName]"
        }
    }
    close $handle
}
set ::clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] figures.tcl]
set_propagated_clock [all_clocks]

# Netlist of the base, for the check of the changed registers' next state
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} \
    [file join $level 6_metal_base.v]

extracted_reports $::env(OUTPUT) metal_before {}
