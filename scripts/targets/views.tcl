# ---------------------------------------------------------------------
# views.tcl    Kit views and layout loading for target checks
# ---------------------------------------------------------------------

set project_root [file normalize [file join [file dirname [info script]] .. ..]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# One figure line, then the verdict, then the exit code
proc verdict {ok figure} {
    puts $figure
    puts [expr {$ok ? "PASS" : "FAIL"}]
    exit [expr {$ok ? 0 : 1}]
}

proc require_file {check file_name} {
    if {$file_name eq "" || ![file readable $file_name]} {
        verdict 0 "$check: cannot read '$file_name'"
    }
}

set level      [setting TARGET_LEVEL esp_engine]
set views_dir  [setting BLOCK_VIEWS_DIR $project_root/build/layout]
set kit_ref    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef   $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set sram_masters {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}

set lef_files [list $tech_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
foreach master $sram_masters {
    lappend lef_files $kit_ref/sg13g2_sram/lef/$master.lef
}
if {$level eq "esp_cluster"} {
    lappend lef_files $views_dir/esp_engine/esp_engine.lef
}

# Liberty of one corner, for the timing checks
proc read_views {corner} {
    set cell_corners {slow slow_1p08V_125C  typ typ_1p20V_25C  fast fast_1p32V_m40C}
    set sram_corners {slow slow_1p08V_125C  typ typ_1p20V_25C  fast fast_1p32V_m55C}
    set libs [list $::kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib]
    foreach master $::sram_masters {
        lappend libs $::kit_ref/sg13g2_sram/lib/${master}_[dict get $sram_corners $corner].lib
    }
    if {$::level eq "esp_cluster"} {
        lappend libs $::views_dir/esp_engine/esp_engine_$corner.lib
    }
    foreach lib $libs {
        require_file views $lib
        read_liberty $lib
    }
}

# Each DEF gets a database of its own, so that two stages can be compared.
proc load_block {check def_file} {
    require_file $check $def_file
    set db [odb::dbDatabase_create]
    foreach lef $::lef_files {
        require_file $check $lef
        odb::read_lef $db $lef
    }
    set chip [odb::read_def [$db getTech] $def_file]
    if {$chip eq "NULL"} {
        verdict 0 "$check: $def_file does not read"
    }
    return [$chip getBlock]
}

proc box_um {box dbu} {
    list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
         [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}
