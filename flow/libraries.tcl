# Library set-up

# Read physical views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $threshold_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}

# Read slow-corner timing views
set lib_dir $platform_dir/lib/NLDM
foreach flavor $threshold_flavors {
    set vt ${flavor}VT
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach file [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
            read_liberty $file
        }
    }
}
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}

set_thread_count $thread_count
