# Flow timing on sign-off's extraction

foreach name {CHECK_DB CHECK_SDC CHECK_SPEF SCRIPTS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flow_timing: $name is not set"
    exit 1
  }
}
foreach file [list $::env(CHECK_DB) $::env(CHECK_SDC)] {
  if {![file exists $file]} {
    puts "flow_timing: no $file"
    exit 1
  }
}

# Load the database as a flow stage does
# The stage's written constraints come first, then the flow's LAYER_PARASITICS_FILE, with the
# flow's libraries of both corners in one session.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
puts "flow_timing: [file tail $::env(CHECK_DB)] with [file tail $::env(CHECK_SDC)] and [file tail $::env(LAYER_PARASITICS_FILE)]"

# Annotate sign-off's extraction of each corner
foreach {flow_corner corner} {slow SS fast FF} {
  set spef [string map [list "{corner}" $corner] $::env(CHECK_SPEF)]
  if {![file exists $spef]} {
    puts "flow_timing: no parasitics $spef"
    exit 1
  }
  read_spef -corner $flow_corner $spef
}

# Report the worst slack of each corner over every path group
foreach corner {slow fast} {
  foreach {delay label} {max setup min hold} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path endpoint]]]
      }
    }
    if {$worst eq ""} {
      puts "flow_timing: no $label path at $corner"
      exit 1
    }
    puts [format "flow_timing: %s %s %+.1f ps to %s" $corner $label {*}$worst]
  }
}
