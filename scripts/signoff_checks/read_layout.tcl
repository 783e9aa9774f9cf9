# ============================================================================
# read_layout.tcl  Read a layout as a database or as DEF
# ============================================================================

proc read_layout {path} {
  if {![file readable $path]} {
    return -code error "cannot read $path"
  }
  if {[file extension $path] eq ".odb"} {
    read_db $path
    return
  }

  # DEF takes the kit's views, which stay where the platform keeps them.
  set lef_dir $::env(PLATFORM_DIR)/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram_256x128} {
    read_lef $lef_dir/$macro.lef
  }
  read_def $path
}
