# Corwen-SCH synthesis

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set top [setting TOP corwen_sch]
set leaves [setting LEAVES 1024]
set rtl_files [setting RTL_FILES ""]
set sdc_file [setting SDC_FILE constraints/corwen_sch_func.sdc]
set out_dir [setting SYNTH_DIR build/synth]
set threads [setting THREADS 4]
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
if {[llength $rtl_files] == 0} {
    error "RTL_FILES is empty: the design description lists no RTL"
}
file mkdir $out_dir
set_thread_count $threads

# Read slow-corner cells, the flop threshold first
# The first Liberty file also sets the units (ps, fF), so the macros, which are in ns, come last.
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    }
}
foreach macro {fakeregfile_128x64 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}

# Bar the delay cells, the weakest size of a cell that has a stronger one of the same area, and flops without a scan
# twin; the small inverting cells stay free, though layout bars them for the cells that its repairs add
# DFFASRHQNx1 stays free for the reset synchronizers, the only flops with an asynchronous reset.
set_dont_use {HB*_ASAP7* NAND2xp33_ASAP7* INVxp33_ASAP7* AOI21xp33_ASAP7* OAI21xp33_ASAP7* AOI22xp33_ASAP7*
    OAI22xp33_ASAP7* SDF*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*}

# Keep every register of the RTL, uncomplemented
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group cells by module, with logic optimised across the borders, so that each gate name carries its unit
set_keep_hierarchy -all -across

# Read the RTL
set_reset_inputs {rst_n hresetn}
set define_args {}
foreach define [setting RTL_DEFINES ""] {
    lappend define_args -D $define
}
read_slang -top $top -G LEAVES=$leaves {*}$define_args {*}$rtl_files
link_design $top

# Keep the clock gates that the RTL places, enabled or not
set clock_gates [get_cells -hierarchical *u_icg]
puts "Synthesis: keeping [llength $clock_gates] clock gates"
set_dont_touch $clock_gates

# Constrain for the functional mode
read_sdc -read_dir /opt/signoff $sdc_file

# Build, with stages for the equivalence checker
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

# Report
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 10 > $out_dir/paths.txt

write_netlist -flat -paths $out_dir/$top.v

# Count cells by unit, the first part of each instance path of the netlist, and by the part below it
# The count reads the written netlist, because the queries see no paths once modules are grouped.
set macro_masters {fakeregfile_128x64 fakeram_256x64}
set master_area [dict create]
set units [dict create]
set flavors [dict create L 0 R 0 SL 0]
set netlist [open $out_dir/$top.v r]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+([A-Za-z0-9_]+)\s+\\?(\S+)\s+\($} $line -> master name]} {
        continue
    }
    if {![dict exists $master_area $master]} {
        dict set master_area $master [get_property [get_lib_cells */$master] area]
    }
    set parts [split $name .]
    if {[llength $parts] == 1} {
        set unit_keys [list "(top)"]
    } elseif {[llength $parts] == 2} {
        set unit_keys [list [lindex $parts 0] "[lindex $parts 0].(own)"]
    } else {
        set unit_keys [list [lindex $parts 0] [regsub -all {\[[0-9]+\]} [join [lrange $parts 0 1] .] {[*]}]]
    }
    set area [dict get $master_area $master]
    foreach unit $unit_keys {
        if {![dict exists $units $unit]} {
            dict set units $unit {cells 0 registers 0 area 0.0 macros 0 macro_area 0.0}
        }
        set figures [dict get $units $unit]
        if {$master in $macro_masters} {
            dict incr figures macros
            dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
        } else {
            dict incr figures cells
            dict set figures area [expr {[dict get $figures area] + $area}]
            if {[regexp {^(DFF|SDF)} $master]} {
                dict incr figures registers
            }
        }
        dict set units $unit $figures
    }
    if {$master ni $macro_masters && [regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavor]} {
        dict incr flavors $flavor
    }
}
close $netlist

# Write the count
set keys {cells registers area macros macro_area}
set row_format "%-24s %8d %9d %12.1f %6d %12.1f"
set report [open $out_dir/cells_by_unit.txt w]
puts $report "# Cells by unit, written by tools/synth.tcl from the synthesized netlist at LEAVES=$leaves"
puts $report [format "%-24s %8s %9s %12s %6s %12s" unit cells registers area_um2 macros macro_um2]
set total {cells 0 registers 0 area 0.0 macros 0 macro_area 0.0}
foreach unit [lsort [dict keys $units]] {
    set figures [dict get $units $unit]
    set label [expr {[string first . $unit] < 0 ? $unit : "  [lindex [split $unit .] end]"}]
    puts $report [format $row_format $label {*}[lmap key $keys {dict get $figures $key}]]
    if {[string first . $unit] < 0} {
        foreach key $keys {
            dict set total $key [expr {[dict get $total $key] + [dict get $figures $key]}]
        }
    }
}
puts $report [format $row_format total {*}[lmap key $keys {dict get $total $key}]]
set cell_total [dict get $total cells]
puts $report [format "# threshold mix: LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" [dict get $flavors L] \
    [dict get $flavors R] [dict get $flavors SL] [expr {100.0 * [dict get $flavors SL] / max($cell_total, 1)}]]
close $report
puts "Synthesis: $cell_total standard cells and [dict get $total macros] macros, by unit in $out_dir/cells_by_unit.txt"
