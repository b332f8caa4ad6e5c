# Layout input of the checks

# Stop with the check's failure line
proc fail_check {check message} {
    puts "[string tolower $check]: $message"
    puts "[string toupper $check] FAIL"
    exit 1
}

# Fetch required settings from the environment
proc required_env {check names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            fail_check $check "$name is not set"
        }
    }
}

# Read a database, or a DEF with the kit's LEF
proc read_layout {check database} {
    if {![file readable $database]} {
        fail_check $check "cannot read $database"
    }
    puts "[string tolower $check]: reading $database"
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
    if {[string match *.def $database]} {
        read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
        foreach flavor {R L SL} {
            read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
        }
        foreach master {fakeregfile_128x64 fakeram_256x64} {
            read_lef $platform_dir/lef/$master.lef
        }
        read_def $database
    } else {
        read_db $database
    }
    if {[ord::get_db_block] eq "NULL"} {
        fail_check $check "$database holds no design"
    }
}

# Read one corner's Liberty of every flavor and of the macros
proc read_corner_liberty {check corner} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set count 0
    foreach flavor {R L SL} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*]
            if {[llength $files] != 1} {
                fail_check $check "expected one $corner Liberty file of $group $flavor, found [llength $files]"
            }
            read_liberty [lindex $files 0]
            incr count
        }
    }
    foreach master {fakeregfile_128x64 fakeram_256x64} {
        read_liberty $lib_dir/$master.lib
        incr count
    }
    puts "[string tolower $check]: read $count $corner Liberty files"
}

# Read the slow corner
proc read_slow_liberty {check} {
    read_corner_liberty $check SS
}
