# Standard-cell power of one activity trace

source [file join [file dirname [info script]] read_layout.tcl]
set check "idle power"
required_env $check {CHECK_DB CHECK_SDC CHECK_VCD VCD_SCOPE CHECK_FIGURE FLOW_HOME}
set vcd_file $::env(CHECK_VCD)
set figure_file $::env(CHECK_FIGURE)
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
foreach file [concat $::env(CHECK_SDC) $vcd_file [lsearch -all -inline -not -exact [list $spef_file] placement]] {
    if {![file readable $file]} {
        fail_check $check "cannot read $file"
    }
}
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# Read the layout at the power corner, with the tree's constraints
# Both traces are judged at SS, the corner of the requirements' targets. POWER_CORNER=TT gives the typical figure
# beside it, which is sign-off's power corner.
read_layout $check $::env(CHECK_DB)
read_corner_liberty $check [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "SS"}]
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {$spef_file eq "placement"} {
    # Judge a layout before routing on the placer's wire estimate
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} elseif {$spef_file ne ""} {
    read_spef $spef_file
} else {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
}

# Annotate the activity and report power by group
puts "idle power: reading $vcd_file under $::env(VCD_SCOPE)"
read_vcd -scope $::env(VCD_SCOPE) $vcd_file
report_activity_annotation
set report [file rootname $figure_file].rpt
report_power -digits 6 > $report
puts "idle power: power report in $report"

# Take the total less the macros and pads, in mW
set groups [dict create]
set channel [open $report]
while {[gets $channel line] >= 0} {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
        if {![string is double -strict $total]} {
            close $channel
            fail_check $check "cannot read the $group line of $report: $line"
        }
        dict set groups $group $total
    }
}
close $channel
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
        fail_check $check "$report has no $group line"
    }
}
set cells_mw [expr {1000.0 * ([dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad])}]
puts [format "idle power: %s gives %.4f mW of standard cells, %.4f mW of macros" \
    [file tail $vcd_file] $cells_mw [expr {1000.0 * [dict get $groups Macro]}]]
set out [open $figure_file w]
puts $out [format "%.6f" $cells_mw]
close $out
puts "IDLE POWER FIGURE WRITTEN"

# Split the standard-cell power by instance class, counting an instance as active above 10 nW of dynamic power
set block [ord::get_db_block]
set corner [sta::cmd_corner]
set classes [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    set output_net ""
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            set output_net [$pin getNet]
        }
    }
    if {[string match ICG* $name]} {
        set class "clock gates"
    } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $name]} {
        set class "flops"
    } elseif {$output_net ne "" && [$output_net getSigType] eq "CLOCK"} {
        set class "upper clock buffers"
        foreach load [$output_net getITerms] {
            if {[$load isInputSignal] && ([[$load getMTerm] getName] in {CLK clk}
                || [[[$load getInst] getMaster] isBlock])} {
                set class "leaf clock buffers"
                break
            }
        }
    } else {
        set class "other cells"
    }
    lassign [sta::instance_power [sta::find_instance [$inst getName]] $corner] internal switching leakage total
    dict update classes $class entry {
        if {![info exists entry]} {
            set entry {0 0 0.0}
        }
        lassign $entry count active power
        incr count
        if {$internal + $switching > 1e-8} {
            incr active
        }
        set entry [list $count $active [expr {$power + $total}]]
    }
}
set out [open [file rootname $figure_file].classes w]
foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] count active power
    set line [format "%-22s %7d cells %6d active %8.4f mW" $class $count $active [expr {1000.0 * $power}]]
    puts $out $line
    puts "idle power: $line"
}
close $out
