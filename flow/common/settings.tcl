# PLATFORM
set platform_dir $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist

set rcx_rules $platform_dir/IHP_rcx_patterns.rules
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef $sram_dir/lef/$sram_master.lef

set corner_libs [dict create \
    slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib] \
    fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]]

# The timing views also cover the typical corner, which no repair looks at.
set view_libs [dict merge $corner_libs [dict create \
    typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]]]

# Sign-off extracts once with IHP's nominal rules and scales every capacitance, coupling included, by
# the corner's factor, with the resistance left as extracted.
set capacitance_scale [dict create slow 1.12 typ 1.0 fast 0.88]

set site CoreSite
set row_height 3.78
set site_width 0.48

# Flops and their scan twins, pin for pin but for SCD and SCE.
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set clock_gate_master sg13g2_slgcp_1

# Cells that no step may add.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1 sg13g2_sdfbbp_1}

set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

# LIBRARIES
proc read_libraries {{corners {}}} {
    global tech_lef cell_lef sram_lef corner_libs
    if {![llength $corners]} { set corners $corner_libs }
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    define_corners {*}[dict keys $corners]
    dict for {corner files} $corners {
        foreach file $files { read_liberty -corner $corner $file }
    }
}

# STAGES
proc stage_dir {design stage} {
    set dir [expr {[info exists ::build_dir] ? $::build_dir : "build/$design"}]/$stage
    file mkdir $dir
    return $dir
}

proc load_stage {design stage sdc {corners {}}} {
    global platform_dir
    read_libraries $corners
    read_db build/$design/$stage/$stage.odb
    read_sdc $sdc
    source $platform_dir/setRC.tcl
}

proc save_stage {design stage} {
    set dir [stage_dir $design $stage]
    write_db $dir/$stage.odb
    write_def $dir/$stage.def
}

# ROUTER HOOKS
# The router's own steps stand in the file that the make include names.
if {[info exists env(ROUTER_HOOKS)]} {
    source $env(ROUTER_HOOKS)
}
