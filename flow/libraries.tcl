# Library set-up

# Read physical views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $threshold_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}

# Read timing views, slow for setup and fast for hold
# The macros have one view, which serves both corners.
define_corners {*}[dict keys $timing_corners]
set lib_dir $platform_dir/lib/NLDM
dict for {corner process} $timing_corners {
    foreach flavor $threshold_flavors {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            foreach file [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${process}_nldm_*.lib*] {
                read_liberty -corner $corner $file
            }
        }
    }
    foreach master $macro_masters {
        read_liberty -corner $corner $lib_dir/$master.lib
    }
}

set_thread_count $thread_count
