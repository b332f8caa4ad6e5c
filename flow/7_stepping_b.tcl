# Stepping B metal-only change

source [file join [file dirname [info script]] settings.tcl]
source $repo_dir/flow/libraries.tcl
source $repo_dir/flow/clock_query.tcl
set revision_a_dir [setting_from_env REVISION_A_DIR $repo_dir/build/pnr]
read_db $revision_a_dir/6_eco.odb
set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]

# Count port budgets from the tree's mean arrival
set ::clock_tree_built 1
source $repo_dir/flow/timing.tcl
set_propagated_clock [all_clocks]

# Time revision A on its extracted wires, so that a signal is taken only from a copy with slack to spare
foreach corner [dict keys $timing_corners] {
    read_spef -corner $corner $revision_a_dir/6_eco.spef
}
set tap_margins {40.0 25.0 10.0}
# What each um of a tap's wire costs the loads of an x1 driver at SS, in ps
set tap_wire_cost 1.5

# Note each cell's master and place, to prove at the end that none changed
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [cell_state $inst]
}

# Centre of a cell, and the point that a net starts from, in database units
proc inst_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc net_point {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [inst_point [$pin getInst]]
        }
    }
    foreach port [$net getBTerms] {
        set box [[lindex [$port getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "net [$net getName] has no driver"
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc centre {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# List the nets that carry a signal through buffers and inverters, each with its polarity
# A signal can then be taken, in either polarity, from the copy nearest the spare that reads it.
proc signal_copies {net} {
    set copies [list [list $net 0 0]]
    set queue $copies
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry current inverted depth
        foreach pin [$current getITerms] {
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {![$pin isInputSignal] || [string match spare_* [$inst getName]]
                || ![regexp {^(BUF|INV)x} $master]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} {
                continue
            }
            set copy [list $output [expr {$inverted ^ [string match INV* $master]}] [expr {$depth + 1}]]
            lappend copies $copy
            lappend queue $copy
        }
    }
    return $copies
}

# A signal is a register's output or an input port, taken true or complemented
# Registers have only QN, so the true value of a register is the complement of its QN net.
proc register_signal {name true} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no register $name"
    }
    return [list [[$inst findITerm QN] getNet] [expr {$true ? 1 : 0}]]
}
proc port_signal {name true} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    return [list [$port getNet] [expr {$true ? 0 : 1}]]
}
array set copies_of {}
proc net_slack {net} {
    set slack 1e12
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set pin_slack [get_property [sta::db_to_sta_pin $pin] slack_max]
        if {[string is double -strict $pin_slack]} {
            set slack [expr {min($slack, $pin_slack)}]
        }
    }

    # Count an output port as a load too, so that a spare never hangs on the net to a grant pin
    foreach port [$net getBTerms] {
        set port_slack [get_property [get_ports [$port getName]] slack_max]
        if {[string is double -strict $port_slack]} {
            set slack [expr {min($slack, $port_slack)}]
        }
    }
    return $slack
}
# The drive strength of a net's driver against an x1 cell, from the size in its name (xp33 is a third, x1p5 one and a
# half); a tap's wire costs its loads about the wire cost per um divided by this
proc net_drive {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set master [[[$pin getInst] getMaster] getName]
            if {[regexp {x(\d+)p(\d+)_} $master -> whole fraction]} {
                return "$whole.$fraction"
            }
            if {[regexp {xp(\d+)_} $master -> fraction]} {
                return "0.$fraction"
            }
            if {[regexp {x(\d+)[a-z]*_} $master -> whole]} {
                return $whole
            }
        }
    }
    return 1
}
proc signal_net {signal point {min_depth 0} {wire_cost ""}} {
    global copies_of tap_margins tap_wire_cost dbu_per_um
    if {$wire_cost eq ""} {
        set wire_cost $tap_wire_cost
    }
    lassign $signal root inverted
    set key [$root getName]
    if {![info exists copies_of($key)]} {
        set copies_of($key) [signal_copies $root]
    }

    # Take the nearest copy whose loads keep the margin, else the nearest that keeps a smaller one, else the copy that
    # keeps most after the cost of its wire
    # A copy must also keep the wire cost for each um of new wire, divided by its driver's strength: an INVx1 that
    # drove a 62 um tap on layout y9 lost 107 ps, 1.7 ps a um.
    set fallback ""
    set fallback_slack -1e18
    set best ""
    foreach margin $tap_margins {
        set best_distance 1e18
        foreach copy $copies_of($key) {
            lassign $copy net copy_inverted depth
            if {$copy_inverted != $inverted || $depth < $min_depth} {
                continue
            }
            set slack [net_slack $net]
            set copy_distance [distance [net_point $net] $point]
            set wire_delay [expr {$wire_cost * $copy_distance / $dbu_per_um / [net_drive $net]}]
            if {$slack - $wire_delay > $fallback_slack} {
                set fallback $net
                set fallback_slack [expr {$slack - $wire_delay}]
            }
            if {$slack < $margin + $wire_delay} {
                continue
            }
            if {$copy_distance < $best_distance} {
                set best $net
                set best_distance $copy_distance
            }
        }
        if {$best ne ""} {
            if {$margin < [lindex $tap_margins 0]} {
                puts [format "Stepping B: no copy of %s keeps %.0f ps, taking %s, which keeps %.0f ps" $key \
                    [lindex $tap_margins 0] [$best getName] $margin]
            }
            break
        }
    }
    if {$best eq "" && $fallback ne ""} {
        puts [format "Stepping B: no copy of %s keeps %.0f ps, taking %s at %.1f ps after its wire" $key \
            [lindex $tap_margins end] [$fallback getName] $fallback_slack]
        set best $fallback
    }
    if {$best eq ""} {
        error "no copy of [$root getName] with polarity $inverted"
    }
    return $best
}
proc signal_point {signal} {
    return [net_point [lindex $signal 0]]
}
proc has_polarity {signal} {
    global copies_of
    lassign $signal root inverted
    set key [$root getName]
    if {![info exists copies_of($key)]} {
        set copies_of($key) [signal_copies $root]
    }
    foreach copy $copies_of($key) {
        if {[lindex $copy 1] == $inverted} {
            return 1
        }
    }
    return 0
}
proc complement {signal} {
    return [list [lindex $signal 0] [expr {1 - [lindex $signal 1]}]]
}

# Take spares by kind, nearest first; a spare is free while its inputs sit on its tie net
# The changed registers run on the free core clock or on the fabric clock, so only spare flops on free leaves serve
# them, and those of the fabric clock are a kind of their own.
set free_spares [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_(nand2|nor2|xor2|inv|ao22|sdfh)$} [$inst getName] -> kind]} {
        continue
    }
    if {$kind eq "sdfh"} {
        set clock_pin [$inst findITerm CLK]
        if {[clock_source $clock_pin] eq "hclk"} {
            set kind sdfh_hclk
        } elseif {[clock_path_gated $clock_pin]} {
            continue
        }
    }
    set pin [expr {[string match sdfh* $kind] ? "D" : ($kind eq "ao22" ? "A1" : "A")}]
    if {[string match spare_*_low [[[$inst findITerm $pin] getNet] getName]]} {
        dict lappend free_spares $kind $inst
    }
}
foreach kind {nand2 nor2 xor2 inv ao22 sdfh sdfh_hclk} {
    puts "Stepping B: [llength [dict get $free_spares $kind]] free spare $kind cells"
}
set touched_nets [dict create]
set used_spares {}
array set gate_count {}
array set register_count {}
proc take_spare {kind point} {
    global free_spares
    set best ""
    set best_distance 1e18
    foreach inst [dict get $free_spares $kind] {
        set inst_distance [distance [inst_point $inst] $point]
        if {$inst_distance < $best_distance} {
            set best $inst
            set best_distance $inst_distance
        }
    }
    if {$best eq ""} {
        error "no free spare $kind"
    }
    dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $best]
    $best setDoNotTouch 0
    return $best
}
proc touch {net} {
    global touched_nets
    dict set touched_nets [$net getName] $net
}
proc move_pin {pin net} {
    set inst [$pin getInst]
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$pin getNet]
    if {$old ne "NULL"} {
        touch $old
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $pin disconnect
        $old setDoNotTouch $held
    }
    $pin connect $net
    $inst setDoNotTouch $inst_held
    touch $net
}

# Wire a spare gate: inputs are signals or nets, loads are pins whose places steer the choice
# Each gate gets an output net named after the change and its role.
# A gate goes near the given point, else near the middle of its inputs' drivers and its loads.
proc spare_gate {change kind role inputs {loads {}} {near {}}} {
    global used_spares gate_count
    set block [ord::get_db_block]
    set points {}
    foreach input $inputs {
        if {$input ne "tie"} {
            lappend points [expr {[llength $input] == 2 ? [signal_point $input] : [net_point $input]}]
        }
    }
    foreach load $loads {
        lappend points [inst_point [$load getInst]]
    }
    if {$near ne ""} {
        set points [list $near]
    }
    foreach input $inputs {
        if {$input ne "tie" && [llength $input] == 2 && ![has_polarity $input]} {
            add_inverted_copy $change $input
        }
    }

    # A signal whose copies would all miss setup after the wire to the gate, while a copy of its complement keeps the
    # last margin there, gets a spare inverter beside the gate
    global tap_margins
    set target [centre $points]
    foreach input $inputs {
        if {$input ne "tie" && [llength $input] == 2 && [term_score [term_copies $input] $target] < 0
            && [term_score [term_copies [complement $input]] $target] >= [lindex $tap_margins end]} {
            puts [format "Stepping B: %s keeps %.1f ps after the wire to %s, takes an inverter of the complement" \
                [[lindex $input 0] getName] [term_score [term_copies $input] $target] $role]
            add_inverted_copy $change $input $target
        }
    }
    set inst [take_spare $kind [centre $points]]
    set here [inst_point $inst]
    set pin_names [dict get {nand2 {A B} nor2 {A B} xor2 {A B} inv {A} ao22 {A1 A2 B1 B2}} $kind]
    foreach pin_name $pin_names input $inputs {
        if {$input eq "tie"} {
            continue
        }
        set net [expr {[llength $input] == 2 ? [signal_net $input $here] : $input}]
        move_pin [$inst findITerm $pin_name] $net
    }
    set output [odb::dbNet_create $block stepping_b_${change}_$role]
    move_pin [$inst findITerm Y] $output
    foreach load $loads {
        move_pin $load $output
    }
    $inst setDoNotTouch 1
    lappend used_spares [list $change [$inst getName] $role]
    incr gate_count($change)
    return $output
}

# Track the nets whose pins change from here on, for the incremental global route
global_route -start_incremental

# Give a signal a spare inverter from a copy of its complement, whose net then counts as a copy
proc add_inverted_copy {change signal {near {}}} {
    global copies_of
    set source [complement $signal]
    set net [spare_gate $change inv [string map {[ _ ] _ . _ \$ _} [[lindex $signal 0] getName]]_copy [list $source] {} \
        $near]
    lappend copies_of([[lindex $signal 0] getName]) [list $net [lindex $signal 1] 1]
}

# Form the AND of terms with NAND and NOR levels, each term taken in the polarity that it already has
# A term is a signal, or a net that holds the term's true value. The result is a net with the true value, or with
# its complement when want_true is 0.
proc and_tree {change role terms {want_true 1}} {
    lassign [and_tree_any $change $role $terms] net is_true
    if {$want_true != $is_true} {
        return [spare_gate $change inv ${role}_invert [list $net]]
    }
    return $net
}

# Where a gate of two terms goes: at the copy of either term from which both terms keep most slack after the wire of
# their taps, so that a long wire, if any, is the gate's own output rather than a tap on a copy that other paths need
proc term_copies {term} {
    global copies_of
    if {[llength $term] == 1} {
        return [list $term]
    }
    lassign $term root inverted
    set key [$root getName]
    if {![info exists copies_of($key)]} {
        set copies_of($key) [signal_copies $root]
    }
    set nets {}
    foreach copy $copies_of($key) {
        if {[lindex $copy 1] == $inverted} {
            lappend nets [lindex $copy 0]
        }
    }
    return $nets
}
proc term_score {nets point} {
    global tap_wire_cost dbu_per_um
    set score -1e18
    foreach net $nets {
        set wire_delay [expr {$tap_wire_cost * [distance [net_point $net] $point] / $dbu_per_um / [net_drive $net]}]
        set score [expr {max($score, [net_slack $net] - $wire_delay)}]
    }
    return $score
}
proc pair_point {first second} {
    set first_nets [term_copies $first]
    set second_nets [term_copies $second]
    set best_point ""
    set best_score -1e18
    foreach net [concat $first_nets $second_nets] {
        set point [net_point $net]
        set score [expr {min([term_score $first_nets $point], [term_score $second_nets $point])}]
        if {$best_point eq "" || $score > $best_score} {
            set best_point $point
            set best_score $score
        }
    }
    return $best_point
}

# The most slack that a copy of a signal in its polarity keeps, or -1e18 when it has no copy in that polarity
proc polarity_slack {signal} {
    global copies_of
    lassign $signal root inverted
    set key [$root getName]
    if {![info exists copies_of($key)]} {
        set copies_of($key) [signal_copies $root]
    }
    set best -1e18
    foreach copy $copies_of($key) {
        if {[lindex $copy 1] == $inverted} {
            set best [expr {max($best, [net_slack [lindex $copy 0]])}]
        }
    }
    return $best
}

# The gates that a tree of NAND and NOR levels takes for its terms in each polarity, as and_tree_any builds it
proc tree_gate_count {true_count complement_count} {
    set gates 0
    while {$true_count + $complement_count > 1} {
        if {$true_count == 1 && $complement_count == 1} {
            incr gates
            set true_count 2
            set complement_count 0
        }
        set nand_count [expr {$true_count / 2}]
        set nor_count [expr {$complement_count / 2}]
        incr gates [expr {$nand_count + $nor_count}]
        set true_count [expr {$nor_count + $true_count % 2}]
        set complement_count [expr {$nand_count + $complement_count % 2}]
    }
    return $gates
}

# The AND of terms as and_tree forms it, returning the net and whether it holds the true value or the complement,
# whichever costs no inverter
# A term whose own polarity keeps less than the first margin, while a copy of its complement keeps it, enters a NOR
# level as that complement: a tap on a short copy such as a register's QN costs about 8 ps per fF there, and the
# complement costs no gate. The first level pairs the terms tightest first, and each gate goes where both of its
# terms keep most slack after their taps.
proc and_tree_any {change role terms} {
    global tap_margins
    set margin [lindex $tap_margins 0]
    set entries {}
    foreach term $terms {
        if {[llength $term] == 1} {
            lappend entries [list $term 1 1e18]
            continue
        }
        set slack [polarity_slack $term]
        set complement_slack [polarity_slack [complement $term]]
        if {$slack > -1e18 && $slack < $margin && $complement_slack >= $margin} {
            puts [format "Stepping B: %s term %s keeps %.1f ps, so the tree takes its complement, which keeps %.1f ps" \
                $role [[lindex $term 0] getName] $slack $complement_slack]
            lappend entries [list [complement $term] 0 $complement_slack]
        } elseif {$slack > -1e18} {
            lappend entries [list $term 1 $slack]
        } else {
            lappend entries [list [complement $term] 0 $complement_slack]
        }
    }

    # Take one term in its other polarity where that saves a gate: nine true terms take nine gates, and eight true
    # terms with one complement take eight
    set true_count [llength [lsearch -all -index 1 $entries 1]]
    set complement_count [expr {[llength $entries] - $true_count}]
    set flip ""
    set gates [tree_gate_count $true_count $complement_count]
    if {[tree_gate_count [expr {$true_count - 1}] [expr {$complement_count + 1}]] < $gates} {
        set flip 1
    } elseif {[tree_gate_count [expr {$true_count + 1}] [expr {$complement_count - 1}]] < $gates} {
        set flip 0
    }
    if {$flip ne ""} {
        set best -1
        set best_slack -1e18
        set index -1
        foreach entry $entries {
            incr index
            lassign $entry term is_true
            if {[llength $term] == 1 || $is_true != $flip} {
                continue
            }
            set other_slack [polarity_slack [complement $term]]
            if {$other_slack > $best_slack} {
                set best $index
                set best_slack $other_slack
            }
        }
        if {$best >= 0 && $best_slack >= [lindex $tap_margins end]} {
            lassign [lindex $entries $best] term is_true
            puts [format "Stepping B: %s term %s enters in its other polarity, which keeps %.1f ps, to save a gate" \
                $role [[lindex $term 0] getName] $best_slack]
            lset entries $best [list [complement $term] [expr {1 - $is_true}] $best_slack]
        }
    }
    set true_terms {}
    set complement_terms {}
    foreach entry [lsort -real -index 2 $entries] {
        lassign $entry term is_true slack
        if {$is_true} {
            lappend true_terms $term
        } else {
            lappend complement_terms $term
        }
    }

    set level 0
    while {[llength $true_terms] + [llength $complement_terms] > 1} {
        if {[llength $true_terms] == 1 && [llength $complement_terms] == 1} {
            lappend true_terms [spare_gate $change inv ${role}_${level}_invert $complement_terms]
            set complement_terms {}
        }
        set next_true {}
        set next_complement {}
        set index 0
        while {[llength $true_terms] >= 2} {
            set true_terms [lassign $true_terms first second]
            set near [pair_point $first $second]
            lappend next_complement [spare_gate $change nand2 ${role}_${level}_[incr index]_n [list $first $second] {} $near]
        }
        while {[llength $complement_terms] >= 2} {
            set complement_terms [lassign $complement_terms first second]
            set near [pair_point $first $second]
            lappend next_true [spare_gate $change nor2 ${role}_${level}_[incr index] [list $first $second] {} $near]
        }
        set true_terms [concat $next_true $true_terms]
        set complement_terms [concat $next_complement $complement_terms]
        incr level
    }
    if {[llength $true_terms] == 1} {
        return [list [lindex $true_terms 0] 1]
    }
    return [list [lindex $complement_terms 0] 0]
}

set renamed [dict create]

# Hand the loads of a placeholder net, made for a register's next value before its logic, to the net that drives it
proc replace_placeholder {placeholder net} {
    global touched_nets
    foreach pin [$placeholder getITerms] {
        move_pin $pin $net
    }
    dict unset touched_nets [$placeholder getName]
    odb::dbNet_destroy $placeholder
}

# Take a spare register on a free leaf of a clock near a point, with its D from a net; its QN net is returned
# The register takes the name that synthesis gives the RTL register, so that equivalence pairs the two by name.
proc spare_register {change role point next rtl_name {clock clk}} {
    global used_spares register_count
    set inst [take_spare [expr {$clock eq "clk" ? "sdfh" : "sdfh_$clock"}] $point]
    set clock_pin [$inst findITerm CLK]
    if {[clock_source $clock_pin] ne $clock || [clock_path_gated $clock_pin]} {
        error "spare register [$inst getName] is not on a free leaf of $clock"
    }
    move_pin [$inst findITerm D] $next
    set spare_name [$inst getName]
    # The database holds synthesized names with their brackets escaped, as the DEF and the parasitics then name them,
    # so the new name escapes its brackets too; the netlist writes both the same way
    set rtl_name [string map {\\\[ \[ \\\] \]} $rtl_name]
    set rtl_name [string map {\[ \\\[ \] \\\]} $rtl_name]
    $inst rename $rtl_name
    dict set ::renamed $rtl_name $spare_name
    $inst setDoNotTouch 1
    lappend used_spares [list $change [$inst getName] $role $spare_name]
    incr register_count($change)
    set output [[$inst findITerm QN] getNet]
    touch $output
    return $output
}

# Change a: the multipliers' copies of the E3 length take the length plus 20
# Bits 1 and 0 pass unchanged and bit 2 is the complement of its stage bit. The carries into bits 4, 5 and 9 come from
# stage 1 through three spare registers, so that no ripple through spares spans more than five gates in one cycle.
# Each carry chain alternates its polarity, so that no gate needs an inverter ahead of it.
set pipe u_datapath.u_estimator_pipe
proc length_bit {stage bit true} {
    global pipe tap_margins
    set signal [register_signal "$pipe.stage_length\[[expr {14 * ($stage - 1) + $bit}]\]\$_DFF_P_" $true]

    # Take a stage-2 bit from its register's own output, or its true value from the inverter on that output, while
    # that keeps the margin: the deeper copies drive the long wires to the E3 copies and reach a spare gate 80 to 130 ps
    # later
    if {$stage == 2} {
        global copies_of
        set key [[lindex $signal 0] getName]
        if {![info exists copies_of($key)]} {
            set copies_of($key) [signal_copies [lindex $signal 0]]
        }
        foreach copy $copies_of($key) {
            lassign $copy net inverted depth
            if {$inverted == [lindex $signal 1] && $depth == $inverted
                && [net_slack $net] >= [lindex $tap_margins 0]} {
                return [list $net]
            }
        }
    }
    return $signal
}
proc copy_pins {bit} {
    global pipe
    set pins {}
    foreach copy {leaf tenant port} {
        set inst [[ord::get_db_block] findInst "$pipe.e3_length_$copy\[$bit\]\$_DFF_P_"]
        if {$inst eq "NULL"} {
            error "no register e3_length_$copy\[$bit\]"
        }
        lappend pins [$inst findITerm D]
    }
    return $pins
}
set stage_1 [centre [lmap bit {2 3 4 5 6 7 8} {signal_point [length_bit 1 $bit 0]}]]
set stage_2 [centre [lmap bit {2 3 4 5 6 7 8 9 10 11 12 13} {signal_point [length_bit 2 $bit 0]}]]

# Take the three carry registers first, so that the stage-2 gates, whose paths are the tight ones, get the spare groups
# nearest the stage-2 registers, and the stage-1 gates, which have most of a cycle to spare, take what is left
set carry_4_next [odb::dbNet_create $block stepping_b_a_carry_4_next]
set carry_5_next [odb::dbNet_create $block stepping_b_a_carry_5_next]
set carry_9_next [odb::dbNet_create $block stepping_b_a_carry_9_next]
set carry_4 [spare_register a carry_4_n $stage_2 $carry_4_next "$pipe.carry_4_n\$_DFF_P_"]
set carry_5_n [spare_register a carry_5 $stage_2 $carry_5_next "$pipe.carry_5\$_DFF_P_"]
set carry_9 [spare_register a carry_9_n $stage_2 $carry_9_next "$pipe.carry_9_n\$_DFF_P_"]

# Ripple the carries from bit 5 and from bit 9, the first of each chain taken inverted or true from its register
# Each chain alternates its polarity, so that no gate needs an inverter ahead of it. Both chains take their carry
# gates before any sum gate, one step of each in turn, so that the two chains share the spare groups nearest the
# stage-2 registers. Each carry gate goes between the driver of the carry before it and its stage-2 register.
proc carry_step {bit carry carry_inverted} {
    set next [expr {$bit + 1}]
    if {$carry_inverted} {
        return [spare_gate a nor2 carry_$next [list [length_bit 2 $bit 0] $carry]]
    }
    return [spare_gate a nand2 carry_${next}_n [list [length_bit 2 $bit 1] $carry]]
}
set carry_into [dict create 5 [list $carry_5_n 1] 9 [list $carry_9 0]]
foreach step {0 1 2} {
    foreach first {9 5} {
        set bit [expr {$first + $step}]
        lassign [dict get $carry_into $bit] carry carry_inverted
        dict set carry_into [expr {$bit + 1}] [list [carry_step $bit $carry $carry_inverted] [expr {!$carry_inverted}]]
    }
}

# Take the carry into bit 13 from the carry into bit 11 and bits 11 and 12 at once, two gates where a tree from the
# registered carry took four, so that the two saved drive port copies
# A fifth gate in the ripple missed setup by 39 ps from the spare register, which sits on a free-running tree that
# the balance leaves 51 ps later than the stage-2 registers.
lassign [dict get $carry_into 11] carry_11 carry_11_inverted
if {$carry_11_inverted} {
    error "the carry into bit 11 is inverted"
}
set high_11_12 [spare_gate a nor2 high_11_12 [list [length_bit 2 11 0] [length_bit 2 12 0]]]
dict set carry_into 13 [list [spare_gate a nand2 carry_13_n [list $carry_11 $high_11_12]] 1]

# Place a sum gate that drives all three copies at the free XOR that keeps its net shortest, else nearest its inputs
# Each um outside the box of the loads counts twenty times a um away from the inputs.
proc sum_point {inputs loads} {
    global free_spares
    set points {}
    foreach input $inputs {
        lappend points [expr {[llength $input] == 2 ? [signal_point $input] : [net_point $input]}]
    }
    set input_centre [centre $points]
    set xs [lmap pin $loads {lindex [inst_point [$pin getInst]] 0}]
    set ys [lmap pin $loads {lindex [inst_point [$pin getInst]] 1}]
    lassign [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]] x_low x_high
    lassign [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]] y_low y_high
    set best ""
    set best_score 1e18
    foreach inst [dict get $free_spares xor2] {
        lassign [inst_point $inst] x y
        set outside [expr {max(0, $x_low - $x, $x - $x_high) + max(0, $y_low - $y, $y - $y_high)}]
        set score [expr {20 * $outside + [distance [list $x $y] $input_centre]}]
        if {$score < $best_score} {
            set best [list $x $y]
            set best_score $score
        }
    }
    return $best
}

# Sum each bit from 5 to 13 near the middle of its inputs and the copies that it drives, taking the stage bit in the
# polarity of the carry
# The three copies of a length bit lie up to 110 um apart, and an x1 gate reaches the slew limit at about 22 fF. The
# sums of bits 4, 5, 10, 11 and 12 stand beside their inputs and drive the leaf and tenant copies and a second gate
# beside them, which drives the port copy, about 60 um west. The sums of bits 3 and 13, which kept under the limit
# with their gates inside the box of their copies, take the free XOR inside that box.
set port_gate_bits {4 5 10 11 12}
set box_bits {3 13}
foreach bit {8 12 7 11 6 10 5 9 13} {
    lassign [dict get $carry_into $bit] carry carry_inverted
    set inputs [list [length_bit 2 $bit [expr {!$carry_inverted}]] $carry]
    if {$bit in $port_gate_bits} {
        set near [centre [lmap input $inputs {expr {[llength $input] == 2 ? [signal_point $input] : [net_point $input]}}]]
        spare_gate a xor2 sum_$bit $inputs [lrange [copy_pins $bit] 0 1] $near
    } elseif {$bit in $box_bits} {
        spare_gate a xor2 sum_$bit $inputs [copy_pins $bit] [sum_point $inputs [copy_pins $bit]]
    } else {
        spare_gate a xor2 sum_$bit $inputs [copy_pins $bit]
    }
}

# Add 5 to bits 4 to 2 of stage 2
set bit_2_point [centre [lmap pin [copy_pins 2] {inst_point [$pin getInst]}]]
set bit_2_net [signal_net [register_signal "$pipe.stage_length\[16\]\$_DFF_P_" 0] $bit_2_point]
foreach pin [copy_pins 2] {
    move_pin $pin $bit_2_net
}
set inputs [list [length_bit 2 3 1] [length_bit 2 2 1]]
spare_gate a xor2 sum_3 $inputs [copy_pins 3] [sum_point $inputs [copy_pins 3]]
set inputs [list [length_bit 2 4 0] $carry_4]
set near [centre [list [signal_point [lindex $inputs 0]] [net_point $carry_4]]]
spare_gate a xor2 sum_4 $inputs [lrange [copy_pins 4] 0 1] $near

# Drive those port copies from their sums through the AND-OR spare beside each sum gate, its AND pairs on the sum and
# on the tie, so that the carries take no more load
foreach bit $port_gate_bits {
    set sum_gate [lindex [lsearch -inline -index 2 $used_spares sum_$bit] 1]
    set sum_net [$block findNet stepping_b_a_sum_$bit]
    spare_gate a ao22 sum_${bit}_port [list $sum_net $sum_net tie tie] [lrange [copy_pins $bit] 2 2] \
        [inst_point [$block findInst $sum_gate]]
}

# Form the carries from stage 1: carry 4 = x3 & x2 and carry 9 = carry 5 & x5 & x6 & x7 & x8, both kept inverted, and
# carry 5 = x4 | x3 & x2
set carry_4_n [spare_gate a nand2 early_carry_4_n [list [length_bit 1 3 1] [length_bit 1 2 1]] {} $stage_1]
set carry_5 [spare_gate a nand2 early_carry_5 [list [length_bit 1 4 0] $carry_4_n] {} $stage_1]
set high_56_n [spare_gate a nand2 early_56_n [list [length_bit 1 5 1] [length_bit 1 6 1]] {} $stage_1]
set high_78_n [spare_gate a nand2 early_78_n [list [length_bit 1 7 1] [length_bit 1 8 1]] {} $stage_1]
set high_58 [spare_gate a nor2 early_58 [list $high_56_n $high_78_n] {} $stage_1]
set carry_9_n [spare_gate a nand2 early_carry_9_n [list $carry_5 $high_58] {} $stage_1]
replace_placeholder $carry_4_next $carry_4_n
replace_placeholder $carry_5_next $carry_5
replace_placeholder $carry_9_next $carry_9_n

# Change b: the paused-grant flag in a spare register, read as STATUS bit 7 and cleared by that read
# The read decode ANDs the address bits that tell STATUS from the other mapped words with the core's access start.
# Reset joins the flag's own terms instead, in its next value and in its read.
set status_terms {}
foreach bit {2 3 4 8 9 13 14 15} {
    set one [expr {(0x0014 >> $bit) & 1}]
    lappend status_terms [register_signal "u_handshake.access_address\[$bit\]\$_SDFFE_PP0P_" $one]
}
lappend status_terms [register_signal {u_handshake.access_start$_SDFF_PP0_} 1]
lassign [and_tree_any b status $status_terms] status_net status_is_true
set reset_released [register_signal {u_rst_sync_clk.rst_n_out$_DFF_PN0_} 1]
set reset_asserted [register_signal {u_rst_sync_clk.rst_n_out$_DFF_PN0_} 0]
set read_register [$block findInst {u_regs.access_read_data[7]$_SDFFE_PP0P_}]
set next_driver ""
foreach pin [[[$read_register findITerm D] getNet] getITerms] {
    if {[$pin isOutputSignal]} {
        set next_driver [$pin getInst]
    }
}
set next_master [expr {$next_driver eq "" ? "" : [[$next_driver getMaster] getName]}]
if {![regexp {^(AOI|OAI|AO|OA)(\d+)x} $next_master -> next_kind next_widths]} {
    error "the next value of [$read_register getName] does not come from an AND-OR or OR-AND cell"
}
set read_point [inst_point $next_driver]

# The groups of the cell's inputs, A, B and C, each as its nets with their pins; a group of one input has a pin named
# by its letter alone
proc group_nets {inst prefix width} {
    set nets [dict create]
    for {set index 1} {$index <= $width} {incr index} {
        set pin [$inst findITerm [expr {$width == 1 ? $prefix : "$prefix$index"}]]
        dict lappend nets [$pin getNet] $pin
    }
    return $nets
}
proc group_slack {nets} {
    set slack 1e12
    dict for {net pins} $nets {
        foreach pin $pins {
            set pin_slack [get_property [sta::db_to_sta_pin $pin] slack_max]
            if {[string is double -strict $pin_slack]} {
                set slack [expr {min($slack, $pin_slack)}]
            }
        }
    }
    return $slack
}
set read_groups {}
foreach width [split $next_widths ""] prefix [lrange {A B C} 0 [expr {[string length $next_widths] - 1}]] {
    lappend read_groups [group_nets $next_driver $prefix $width]
}

# The read term t = read & unread sets the next value, each way through one or two gates on the inputs with most
# slack, so that the register's D takes no gate more:
#   AND-OR (AO):    every net of one group ORed with t, the group with fewest nets, then most slack
#   OR-AND (OA):    one net of every group ORed with t, the net with most slack
#   OR-AND-invert (OAI): one group of at most two nets ANDed with the complement of t in one AO22, (x1 | x2) & ~t,
#                   which then drives every pin of the group
#   AND-OR-invert (AOI): one net of every group ANDed with the complement of t
# An OR is an AO22 with both A inputs on the old net, an AND an AO22 with each pair on an old net and ~t.
proc most_slack_group {groups} {
    set best ""
    foreach group $groups {
        if {$best eq "" || [dict size $group] < [dict size $best]
            || ([dict size $group] == [dict size $best] && [group_slack $group] > [group_slack $best])} {
            set best $group
        }
    }
    return $best
}
proc most_slack_net {group} {
    set best ""
    dict for {net pins} $group {
        if {$best eq ""
            || [group_slack [dict create $net $pins]] > [group_slack [dict create $best [dict get $group $best]]]} {
            set best $net
        }
    }
    return [dict create $best [dict get $group $best]]
}
set read_nets [dict create]
switch $next_kind {
    AO {
        set read_nets [most_slack_group $read_groups]
    }
    OA - AOI {
        foreach group $read_groups {
            set read_nets [dict merge $read_nets [most_slack_net $group]]
        }
    }
    OAI {
        set small_groups [lmap group $read_groups {expr {[dict size $group] <= 2 ? $group : [continue]}}]
        if {[llength $small_groups] == 0} {
            error "no group of [$next_driver getName] has two nets or fewer"
        }
        set best ""
        foreach group $small_groups {
            if {$best eq "" || [group_slack $group] > [group_slack $best]} {
                set best $group
            }
        }
        set read_nets $best
    }
}
puts [format "Stepping B: read data bit 7 from %s, %d nets take the read term, groups keep %s ps" $next_master \
    [dict size $read_nets] [join [lmap group $read_groups {format %.1f [group_slack $group]}] ", "]]

# Put the flag register at the free spare flop nearest the read data register's next value
# The flag's read and clear then stay beside the address registers and the read data register, and only the
# registered paused grant crosses the die to it.
set flag_next [odb::dbNet_create $block stepping_b_b_flag_next]
set flag_n [spare_register b paused_grant $read_point $flag_next {u_regs.paused_grant$_SDFF_PP0_}]
set flag_point [inst_point [$block findInst {u_regs.paused_grant$_SDFF_PP0_}]]
puts "Stepping B: paused-grant flag at [lmap value $flag_point {expr {double($value) / $dbu_per_um}}] um"

# Hold the grants that a read of STATUS returned in the free spare flop nearest the flag
set offered_next [odb::dbNet_create $block stepping_b_b_offered_next]
set offered_n [spare_register b paused_offered $flag_point $offered_next {u_regs.paused_offered$_SDFF_PP0_}]

# Give the read decode its other polarity beside the flag
if {$status_is_true} {
    set status_read $status_net
    set status_read_n [spare_gate b inv status_read_n [list $status_net] {} $flag_point]
} else {
    set status_read_n $status_net
    set status_read [spare_gate b inv status_read [list $status_net] {} $read_point]
}

# Take the grant's port and valid bits from their copies at the grant counters
# The counters, about 45 um from the flag, already receive both polarities of each port bit and the valid bit from the
# grant registers, so the select adds short taps there and no wire across the die.
proc load_distance {net point} {
    set best 1e18
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && ![string match spare_* [[$pin getInst] getName]]} {
            set best [expr {min($best, [distance [inst_point [$pin getInst]] $point])}]
        }
    }
    return $best
}
proc copy_near {signal point} {
    global copies_of dbu_per_um
    lassign $signal root inverted
    set key [$root getName]
    if {![info exists copies_of($key)]} {
        set copies_of($key) [signal_copies $root]
    }
    set best ""
    set best_distance 1e18
    foreach copy $copies_of($key) {
        lassign $copy net copy_inverted depth
        if {$copy_inverted != $inverted} {
            continue
        }
        set copy_distance [load_distance $net $point]
        if {$copy_distance < $best_distance} {
            set best $net
            set best_distance $copy_distance
        }
    }
    if {$best eq ""} {
        error "no copy of $key with polarity $inverted"
    }
    puts [format "Stepping B: %s taken from %s, a load %.1f um from the flag, which keeps %.1f ps" $key \
        [$best getName] [expr {double($best_distance) / $dbu_per_um}] [net_slack $best]]
    return $best
}
set grant_nets [dict create]
set grant_signals [dict create]
set grant_points {}
foreach {role name true} [list port_low_1 {u_selector.grant_data[11]$_SDFF_PP0_} 0 \
                              port_high_1 {u_selector.grant_data[11]$_SDFF_PP0_} 1 \
                              port_low_2 {u_selector.grant_data[12]$_SDFF_PP0_} 0 \
                              port_high_2 {u_selector.grant_data[12]$_SDFF_PP0_} 1 \
                              valid {u_selector.grant_valid$_SDFF_PP0_} 1] {
    set net [copy_near [register_signal $name $true] $flag_point]
    dict set grant_nets $role $net
    dict set grant_signals $role [register_signal $name $true]
    set nearest ""
    set nearest_distance 1e18
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            set pin_distance [distance [inst_point [$pin getInst]] $flag_point]
            if {$pin_distance < $nearest_distance} {
                set nearest [inst_point [$pin getInst]]
                set nearest_distance $pin_distance
            }
        }
    }
    lappend grant_points $nearest
}
set select_point [centre $grant_points]
puts "Stepping B: pause select at [lmap value $select_point {expr {double($value) / $dbu_per_um}}] um"

# Then take for each bit the copy that keeps most slack after the wire from its nearest load to the select, so that a
# copy that keeps little (20 ps on layout y9) gives way to one a little farther that keeps more
dict for {role signal} $grant_signals {
    lassign $signal root inverted
    set best [dict get $grant_nets $role]
    set best_score -1e18
    foreach copy $copies_of([$root getName]) {
        lassign $copy net copy_inverted depth
        if {$copy_inverted != $inverted} {
            continue
        }
        set score [expr {[net_slack $net] - $tap_wire_cost * [load_distance $net $select_point] / $dbu_per_um
            / [net_drive $net]}]
        if {$score > $best_score} {
            set best $net
            set best_score $score
        }
    }
    if {$best ne [dict get $grant_nets $role]} {
        puts [format "Stepping B: %s taken from %s instead, which keeps %.1f ps after the wire to the select" $role \
            [$best getName] $best_score]
        dict set grant_nets $role $best
    }
}

# Invert the valid bit beside the select, since the counters receive only its true polarity
dict set grant_nets valid_n [spare_gate b inv valid_n [list [dict get $grant_nets valid]] {} $select_point]

# Sample each pause pin where its tree passes a free spare flop near the select
# The pause trees reach every status group, so a copy of each pin, some buffers and inverters deep, passes within a
# few um of the free flops between the counters and the selector. The sample takes the copy of the pin's polarity
# that passes nearest such a flop, weighed against that flop's distance from the select, among the copies that keep
# a margin plus about 1 ps for each um of the tap. A deep copy also gives the sample the hold time that the pins' first
# inverters lack at FF (10 ps short on the copies two cells from the pins).
set sample_depth 3
set sample_margin 5.0
proc free_flops {} {
    global free_spares
    return [dict get $free_spares sdfh]
}
set pause_sampled_n {}
foreach port {0 1 2 3} {
    set signal [port_signal "pause\[$port\]" 1]
    set key [[lindex $signal 0] getName]
    if {![info exists copies_of($key)]} {
        set copies_of($key) [signal_copies [lindex $signal 0]]
    }
    set best ""
    set best_score 1e18
    foreach copy $copies_of($key) {
        lassign $copy net inverted depth
        set copy_slack [net_slack $net]
        if {$inverted != 0 || $depth < $sample_depth || $copy_slack < $sample_margin} {
            continue
        }
        set points [list [net_point $net]]
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} {
                lappend points [inst_point [$pin getInst]]
            }
        }
        foreach flop [free_flops] {
            set flop_point [inst_point $flop]
            set tap 1e18
            foreach point $points {
                set tap [expr {min($tap, [distance $point $flop_point])}]
            }
            set score [expr {$tap + [distance $flop_point $select_point] / 4}]
            if {$copy_slack >= $sample_margin + $tap_wire_cost * $tap / $dbu_per_um && $score < $best_score} {
                set best [list $net $flop_point $tap]
                set best_score $score
            }
        }
    }
    if {$best eq ""} {
        error "no copy of pause\[$port\] keeps $sample_margin ps"
    }
    lassign $best copy flop_point tap
    puts [format "Stepping B: pause %d sampled from %s, %.1f um from a free flop at %s um, which keeps %.1f ps" $port \
        [$copy getName] [expr {double($tap) / $dbu_per_um}] [lmap value $flop_point {expr {double($value) / $dbu_per_um}}] \
        [net_slack $copy]]
    lappend pause_sampled_n [spare_register b pause_$port $flop_point $copy "u_regs.pause_sampled\[$port\]\$_DFF_P_"]
}

# Select the complement of the granted port's sample, port bit 12 first and bit 11, the later one at the counters,
# second, and OR it with the complement of the valid bit
set pause_02_n [spare_gate b ao22 pause_02_n [list [lindex $pause_sampled_n 0] [dict get $grant_nets port_low_2] \
    [lindex $pause_sampled_n 2] [dict get $grant_nets port_high_2]] {} $select_point]
set pause_13_n [spare_gate b ao22 pause_13_n [list [lindex $pause_sampled_n 1] [dict get $grant_nets port_low_2] \
    [lindex $pause_sampled_n 3] [dict get $grant_nets port_high_2]] {} $select_point]
set granted_pause_n [spare_gate b ao22 granted_pause_n [list $pause_02_n [dict get $grant_nets port_low_1] $pause_13_n \
    [dict get $grant_nets port_high_1]] {} $select_point]
set hit_n [spare_gate b ao22 paused_hit_n [list [dict get $grant_nets valid_n] [dict get $grant_nets valid_n] \
    $granted_pause_n $granted_pause_n] {} $select_point]

# Register the complement of the paused grant at the free spare flop nearest the middle between the select and the flag
set hit [spare_register b paused_hit_n [centre [list $select_point $flag_point]] $hit_n {u_regs.paused_hit_n$_SDFF_PP1_}]
puts "Stepping B: paused-grant register at [lmap value [inst_point [$block findInst {u_regs.paused_hit_n$_SDFF_PP1_}]] \
    {expr {double($value) / $dbu_per_um}}] um"

# Record on the fabric side whether the last read's data reached the bus
# The record's two registers take the fabric clock's spare flops nearest the bus-state registers. The record is kept
# as its complement: undelivered = request | (undelivered & ~(ready & waited & fabric reset released)), where waited
# is the complement of the ended register, which holds ready | error from the edge before.
set ready_register {u_ahb.hreadyout_register$_SDFFE_PP1P_}
set fabric_point [inst_point [$block findInst $ready_register]]
set ready_n [register_signal $ready_register 0]
set ended_next [spare_gate b nand2 ended_next [list $ready_n [register_signal {u_ahb.hresp_register$_SDFFE_PP0P_} 0]] \
    {} $fabric_point]
set waited [spare_register b ended_before $fabric_point $ended_next {u_ahb.ended_before$_SDFF_PP1_} hclk]
set fabric_released [spare_gate b nor2 fabric_ready [list $ready_n \
    [register_signal {u_rst_sync_hclk.rst_n_out$_DFF_PN0_} 0]] {} $fabric_point]
set read_ended [spare_gate b ao22 read_ended [list $fabric_released $waited $fabric_released $waited] {} $fabric_point]
set undelivered_next [odb::dbNet_create $block stepping_b_b_undelivered_next]
set delivered [spare_register b undelivered $fabric_point $undelivered_next {u_ahb.undelivered$_DFF_P_} hclk]
set record_point [inst_point [$block findInst {u_ahb.undelivered$_DFF_P_}]]
puts "Stepping B: read record at [lmap value $record_point {expr {double($value) / $dbu_per_um}}] um"
set undelivered_kept [spare_gate b nor2 undelivered_kept [list $delivered $read_ended] {} $record_point]
set request [register_signal {u_ahb.request$_SDFFE_PP0P_} 1]
replace_placeholder $undelivered_next [spare_gate b ao22 undelivered_next_gate \
    [list $request $request $undelivered_kept $undelivered_kept] {} $record_point]

# Take the record into the core clock beside it, then mark its rise beside the flag
# A spare flop has only an inverted output, so the synchronizer's second stage takes its true value through an
# inverter, as synthesis builds the other synchronizers.
set stage_1_n [spare_register b delivered_stage_1 $record_point $delivered {u_regs.u_sync_delivered.stage1$_DFF_P_}]
set stage_1_point [inst_point [$block findInst {u_regs.u_sync_delivered.stage1$_DFF_P_}]]
set stage_1 [spare_gate b inv delivered_stage_1 [list $stage_1_n] {} $stage_1_point]
set synced_n [spare_register b delivered_synced $stage_1_point $stage_1 {u_regs.u_sync_delivered.q$_DFF_P_}]
set synced_before [spare_register b delivered_before $flag_point $synced_n {u_regs.delivered_before_n$_DFF_P_}]
set delivered_rose [spare_gate b nor2 delivered_rose [list $synced_n $synced_before] {} $flag_point]

# Set the flag on a registered paused grant and keep it until the read; hold the grants that a read returned until
# the record rises, and return them with the next access that the core takes; clear both in reset
# unread = flag | (access start & offered), both with the reset released, feeds the flag, the hold and the read.
set flag_released [spare_gate b nor2 flag_released [list $flag_n $reset_asserted] {} $flag_point]
set offered_released [spare_gate b nor2 offered_released [list $offered_n $reset_asserted] {} $flag_point]
set access_start [register_signal {u_handshake.access_start$_SDFF_PP0_} 1]
set unread [spare_gate b ao22 unread [list $flag_released $flag_released $access_start $offered_released] {} \
    $flag_point]
replace_placeholder $flag_next [spare_gate b ao22 flag_next_gate [list $hit $reset_released $unread $status_read_n] \
    {} $flag_point]
set offered_kept [spare_gate b nor2 offered_kept [list $access_start $delivered_rose] {} $flag_point]
replace_placeholder $offered_next [spare_gate b ao22 offered_next_gate \
    [list $offered_released $offered_kept $status_read $unread] {} $flag_point]

# Put the flag into the read data register's next value when STATUS is read, through the nets chosen above
set index 0
if {$next_kind in {AO OA}} {
    dict for {net pins} $read_nets {
        spare_gate b ao22 read_or_[incr index] [list $net $net $status_read $unread] $pins $read_point
    }
} else {
    set read_term_n [spare_gate b nand2 read_term_n [list $status_read $unread] {} $read_point]
    if {$next_kind eq "OAI"} {
        set nets [dict keys $read_nets]
        set pins [concat {*}[dict values $read_nets]]
        spare_gate b ao22 read_and [list [lindex $nets 0] $read_term_n [lindex $nets end] $read_term_n] $pins \
            $read_point
    } else {
        dict for {net pins} $read_nets {
            spare_gate b ao22 read_and_[incr index] [list $net $read_term_n $net $read_term_n] $pins $read_point
        }
    }
}

# Check the budget of each change and that no cell was added, moved, resized or removed
# The limit counts spare gates; the spare registers that a change takes are counted apart.
set spare_gate_limit 30
foreach change {a b} {
    puts "Stepping B: change $change takes $gate_count($change) spare gates and $register_count($change) spare registers"
    if {$gate_count($change) > $spare_gate_limit} {
        error "change $change takes $gate_count($change) spare gates, more than $spare_gate_limit"
    }
}
set record [open $pnr_dir/7_stepping_b.spares.txt w]
foreach entry $used_spares {
    puts $record [join $entry "\t"]
}
close $record
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    error "the cell count changed"
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $renamed $name]} {
        set name [dict get $renamed $name]
    }
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [cell_state $inst]} {
        error "cell $name was added, moved or resized"
    }
}

# Route the touched nets again, on the signal layers alone
# Only V1 and the metal above may change, and the router keeps to M2 and above for signals.
dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "Stepping B: [dict size $touched_nets] nets to route again"
global_route -end_incremental
set_thread_count $route_threads
detailed_route -output_drc $pnr_dir/7_stepping_b.drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

# Save the stage, with a netlist that leaves out the physical cells
set fillers {}
foreach flavor $threshold_flavors {
    foreach cell $filler_cells {
        lappend fillers ${cell}_ASAP7_75t_$flavor
    }
}
write_db $pnr_dir/7_stepping_b.odb
write_def $pnr_dir/7_stepping_b.def
write_verilog -remove_cells [concat $tap_master $fillers] $pnr_dir/7_stepping_b.v

# Report timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/7_stepping_b.spef
foreach corner [dict keys $timing_corners] {
    read_spef -corner $corner $pnr_dir/7_stepping_b.spef
}
puts "Stepping B: routed timing"
report_worst_slack -max
report_worst_slack -min
report_tns
set report $pnr_dir/7_stepping_b.timing.rpt
report_checks -corner ss -path_delay max -group_path_count 10 -digits 1 > $report
report_checks -corner ss -path_delay min -group_path_count 5 -digits 1 >> $report
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 >> $report
set report [open $pnr_dir/7_stepping_b.spares.rpt w]
foreach entry $used_spares {
    lassign $entry change inst role
    set cell [sta::db_inst_to_sta [$block findInst $inst]]
    set path [lindex [find_timing_paths -path_delay max -through [get_pins -of_objects $cell] -corner ss] 0]
    if {$path eq ""} {
        error "no timed path through spare $inst ($role)"
    }
    puts $report [format "%s %-22s %-18s %8.1f" $change $role $inst [get_property $path slack]]
}
close $report
