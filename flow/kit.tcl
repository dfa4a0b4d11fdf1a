# IHP SG13G2 kit files

if {[info exists ::env(PDK_ROOT)]} {
  set kit_root $::env(PDK_ROOT)/ihp-sg13g2
} else {
  set kit_root /opt/pdk/ihp-sg13g2
}
set kit_cells $kit_root/libs.ref/sg13g2_stdcell
set kit_sram $kit_root/libs.ref/sg13g2_sram

# Views
set tech_lef $kit_cells/lef/sg13g2_tech.lef
set cell_lef $kit_cells/lef/sg13g2_stdcell.lef
set sram_name RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_lef $kit_sram/lef/$sram_name.lef
set slow_libs [list $kit_cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $kit_sram/lib/${sram_name}_slow_1p08V_125C.lib]
set fast_libs [list $kit_cells/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $kit_sram/lib/${sram_name}_fast_1p32V_m55C.lib]

# Wire values of the kit's OpenROAD platform
if {[info exists ::env(FLOW_HOME)]} {
  set kit_rc $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
} else {
  set kit_rc /opt/orfs/flow/platforms/ihp-sg13g2/setRC.tcl
}

# Capacitance factors of the extraction corners
# The kit's extraction rules are nominal, and sign-off reads the slow and fast corners at 1.12 and
# 0.88 times their capacitance, as the parasitics of each corner do (corner_spef.py).
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

# Set the platform's wire values scaled to one corner, for all scenes or with -corner for one
proc set_corner_rc {corner args} {
  set scale [dict get $::corner_capacitance $corner]
  set file [open $::kit_rc]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {[regexp {^(set_(?:layer|wire)_rc .*-capacitance )(\S+)(.*)$} $line -> head capacitance tail]} {
      {*}"$head[expr {$capacitance * $scale}]$tail" {*}$args
    } elseif {[string match "set_layer_rc -via*" $line]} {
      {*}$line {*}$args
    }
  }

  # Take the routing layers and vias from the level's own fit where one stands
  # The platform's values read Metal5 at 0.6 times and the vias at a tenth of the sign-off's
  # extraction, so the long nets between the tile's column and its channels read fast.
  set fit_file [file join $::flow_dir layer_rc_$::level.tcl]
  if {[file exists $fit_file]} {
    uplevel #0 [list source $fit_file]
    set fit_scale [expr {$scale / [dict get $::corner_capacitance slow]}]
    dict for {layer values} $::layer_rc_fit {
      lassign $values resistance capacitance
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $fit_scale}] {*}$args
    }
    foreach via {Via1 Via2 Via3 Via4} {
      set_layer_rc -via $via -resistance $::via_resistance_fit {*}$args
    }
  }
}

# Cells kept out of synthesis and repair
# Scan flip-flops come in only by the swap after the floorplan, and latches or
# tristate drivers would break the scan chains. The plain clock gates are left
# to the wrapper, and sg13g2_dfrbp_2 is barred as in the kit's own flow.
set dont_use_cells {
  sg13g2_IOPad* sg13g2_Filler* bondpad*
  sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_lgcp_1
  sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_*
}

# Repair may use the hold delay cells and the scan flip-flops already placed
set pnr_dont_use_cells {
  sg13g2_dlh* sg13g2_dll*
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_lgcp_1
  sg13g2_dfrbp_2
}

# Scan swap pairs
set scan_pairs {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
}
