# Kit libraries, cell restrictions and the SRAM macros of the current memory release

set platform_dir $::env(PLATFORM_DIR)
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set extraction_rules $platform_dir/rcx_patterns.rules

# LVT first, SLVT where timing needs it
set cell_vts {LVT SLVT}
set vt_tags {LVT L SLVT SL}
set corner_tags {slow SS fast FF typical TT}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $cell_vts {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}

proc corner_cell_libs {corner} {
  global cell_vts corner_tags lib_dir
  set tag [dict get $corner_tags $corner]
  set libs {}
  foreach vt $cell_vts {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib*]]
      if {[llength $found] == 0} {
        error "no $family $vt library for the $corner corner"
      }
      lappend libs [lindex $found 0]
    }
  }
  return $libs
}

# The current memory release withdraws the single-port 256x128. Dropping it here makes a netlist
# that still uses it fail to link.
set withdrawn_macros {fakeram_256x128}
set macro_names {}
foreach lef [lsort [glob $lef_dir/fakeram*.lef]] {
  set name [file rootname [file tail $lef]]
  if {$name ni $withdrawn_macros} {
    lappend macro_names $name
  }
}

# SRAM views are typical only and serve every corner
set macro_lefs {}
set macro_libs {}
foreach name $macro_names {
  lappend macro_lefs $lef_dir/$name.lef
  lappend macro_libs $lib_dir/$name.lib
}

# Small sizes crowd pin access. Scan flops and clock gates come only from the RTL and the scan step,
# and DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Buffers and inverters that layout adds are LVT, which keeps the SLVT share for logic on late paths.
set layout_dont_use_cells [concat $dont_use_cells {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}]
