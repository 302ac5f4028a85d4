define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB_FILE)

# each corner reads the parasitics under its own name: read once, the fast
# corner kept the slow one's
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF_FILE)
}

# The port budgets count from the register nearest the mean clock arrival at
# every corner loaded. write_sdc names that register, so the constraints can be
# read without the sign-off tool's SDC procedures.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(HANDOFF_SDC)

set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
set references {}
foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
  dict set references $pin 1
}
if {![dict size $references]} {
  utl::error FLW 960 "no port budget in $::env(HANDOFF_SDC) counts from a register"
}
foreach pin [dict keys $references] {
  utl::info FLW 961 "budgets count from $pin"
}
