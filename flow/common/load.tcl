set level $env(FLOW_LEVEL)
set build $env(FLOW_BUILD)
source $env(FLOW_SETTINGS)/settings.tcl

# A level that places a hardened partition reads the partition's abstract and slow timing view, which
# the top's rules write into the level's partition folder.
proc partition_view {kind} {
  if {![info exists ::partition]} {
    return {}
  }
  set suffix [dict get {lef .lef slow _slow.lib} $kind]
  return [list $::build/partition/$::partition$suffix]
}

proc read_libraries {} {
  foreach lib [concat $::env(FLOW_LIBERTY) [partition_view slow]] {
    read_liberty $lib
  }
}

proc read_views {} {
  read_lef $::env(KIT_TECH_LEF)
  foreach lef [concat $::env(KIT_CELL_LEF) $::env(FLOW_MACRO_LEF) [partition_view lef]] {
    read_lef $lef
  }
  read_libraries
}

proc read_constraints {} {
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
  source $::env(KIT_RC)
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::env(KIT_DONT_USE)
  run_hook constraints
}

proc open_stage {name} {
  read_libraries
  read_db $::build/$name.odb
  read_constraints
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# commands of the layout tool's own, kept with the tool
proc run_hook {step} {
  set hook $::env(FLOW_HOOKS)/$step.tcl
  if {[file exists $hook]} {
    source $hook
  }
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# core box in microns, as the rows made it
proc core_box {} {
  set core [[block] getCoreArea]
  return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { microns $value }]
}
